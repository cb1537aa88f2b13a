#!/usr/bin/env python3
# ===========================================================================
# flat_summary.py : flat timing figures over both corners
# ===========================================================================

import pathlib
import re
import sys

CORNERS = ("SS", "FF")
KEYS = ("flat_wns_ps", "flat_whs_ps")


def read_figure(folder, key, corner):
    path = folder / f"{key}_{corner}.txt"
    try:
        text = path.read_text()
    except OSError as error:
        raise SystemExit(f"FAIL flat timing: no figure for {corner}: {error}")
    match = re.fullmatch(rf"{key} (-?\d+(?:\.\d+)?)\s*", text)
    if not match:
        raise SystemExit(f"FAIL flat timing: cannot read {path}: {text.strip()!r}")
    return float(match.group(1))


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: flat_summary.py MEASURE_DIR")
    folder = pathlib.Path(sys.argv[1])
    for key in KEYS:
        (folder / f"{key}.txt").unlink(missing_ok=True)

    # Per-corner reports in one file
    reports = []
    for corner in CORNERS:
        path = folder / f"flat_timing_{corner}.rpt"
        try:
            reports.append(path.read_text())
        except OSError as error:
            raise SystemExit(f"FAIL flat timing: no report for {corner}: {error}")
    (folder / "flat_timing.rpt").write_text("\n\n".join(reports) + "\n")

    status = 0
    for key in KEYS:
        values = {corner: read_figure(folder, key, corner) for corner in CORNERS}
        worst = min(values, key=values.get)
        (folder / f"{key}.txt").write_text(f"{key} {values[worst]:.1f}\n")
        verdict = "PASS" if values[worst] >= 0 else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {key}: {values[worst]:.1f} ps (at {worst})")

    # The slices' mean register clock arrival against the top's, which has
    # no limit and is only reported. Timing with ideal clocks has none.
    offset = folder / "flat_arrival_offset_ps_SS.txt"
    (folder / "flat_arrival_offset_ps.txt").unlink(missing_ok=True)
    if offset.exists():
        value = read_figure(folder, "flat_arrival_offset_ps", "SS")
        (folder / "flat_arrival_offset_ps.txt").write_text(f"flat_arrival_offset_ps {value:.1f}\n")
        print(f"INFO flat_arrival_offset_ps: {value:+.1f} ps (slices' registers minus the top's, at SS)")
    else:
        print("INFO flat_arrival_offset_ps: not measured (clocks ideal)")
    return status


if __name__ == "__main__":
    sys.exit(main())
