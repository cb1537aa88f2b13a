#!/usr/bin/env python3
# ===========================================================================
# port_picks_summary.py : worst port slack over every reference pick
# ===========================================================================

import argparse
import csv
import sys
from pathlib import Path

EXTRACTIONS = ("signoff", "flow")
SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
GROUPS = {"func": ("canvas", "point", "tap"), "shift": ("scan",)}
CHECK = {"SS": "setup", "FF": "hold"}

# Aims for the canvas stream, in ps
CANVAS_AIMS = {"setup": 5.0, "hold": 8.0}
EXTRACTION_AIM = 5.0


def read_table(path):
    """Rows of one session, by group and direction: the SDC's own pick and every other."""
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["group", "direction", "clock", "pick", "net", "slack", "startpoint", "endpoint"]
        if reader.fieldnames != expected:
            raise ValueError(f"{path}: columns {reader.fieldnames}, not {expected}")
        for line, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{line}: unreadable slack {row['slack']!r}")
            entry = rows.setdefault((row["group"], row["direction"]), {"sdc": None, "picks": []})
            if row["pick"] == "sdc":
                entry["sdc"] = (slack, row)
            else:
                entry["picks"].append((slack, row))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    lines = []
    failed = []

    def say(text):
        lines.append(text)
        print(text)

    results = {}
    for extraction in EXTRACTIONS:
        for mode, corner in SESSIONS:
            tag = f"{extraction}_{mode}_{corner}"
            path = args.folder / f"port_picks_{tag}.tsv"
            if not path.is_file():
                failed.append(f"no table for {tag} at {path}")
                continue
            try:
                rows = read_table(path)
            except ValueError as error:
                failed.append(str(error))
                continue
            for group in GROUPS[mode]:
                found = [key for key in rows if key[0] == group]
                if not found:
                    failed.append(f"{tag}: no {group} rows")
                for key in found:
                    entry = rows[key]
                    if entry["sdc"] is None or not entry["picks"]:
                        failed.append(f"{tag}: {key[0]} {key[1]} lacks the SDC's pick or the others")
                        continue
                    results[(extraction, mode, corner) + key] = entry

    say("Port slack in ps against every register within 1 ps of the mean clock arrival")
    say("(setup at SS, hold at FF; inputs and outputs of each interface apart)")
    say("")
    say(f"  {'extraction':10} {'mode':5} {'corner':6} {'ports':6} {'dir':6} {'picks':>5} "
        f"{'SDC pick':>9} {'worst':>8} {'best':>8} {'spread':>7}  worst pick, path")
    worst = {}
    for key in sorted(results):
        extraction, mode, corner, group, direction = key
        entry = results[key]
        picks = sorted(entry["picks"] + [entry["sdc"]], key=lambda item: item[0])
        low, high = picks[0], picks[-1]
        spread = high[0] - low[0]
        say(f"  {extraction:10} {mode:5} {corner:6} {group:6} {direction:6} {len(picks):5d} "
            f"{entry['sdc'][0]:9.1f} {low[0]:8.1f} {high[0]:8.1f} {spread:7.1f}  "
            f"{low[1]['pick']}, {low[1]['startpoint']} -> {low[1]['endpoint']}")
        side = (extraction, group, CHECK[corner])
        if side not in worst or low[0] < worst[side][0]:
            worst[side] = (low[0], spread, key)

    say("")
    say("Worst over picks, both directions")
    for (extraction, group, check), (slack, spread, key) in sorted(worst.items()):
        say(f"  {extraction:10} {group:6} {check:5} {slack:8.1f}")

    # Limits and aims
    say("")
    for (extraction, group, check), (slack, spread, key) in sorted(worst.items()):
        if extraction != "signoff":
            continue
        if slack < 0:
            failed.append(f"{group} {check} {slack:.1f} ps against one of the picks")
    for check, aim in CANVAS_AIMS.items():
        side = ("signoff", "canvas", check)
        if side in worst:
            slack = worst[side][0]
            say(f"INFO port_picks_canvas_{check}_ps: {slack:.1f} ps over every pick "
                f"(aim {aim:+.0f} ps, {'met' if slack >= aim else 'missed'})")
    for check in ("setup", "hold"):
        spreads = [value[1] for side, value in worst.items() if side[0] == "signoff" and side[2] == check
                   and side[1] == "canvas"]
        if spreads:
            say(f"INFO port_picks_canvas_{check}_spread_ps: {max(spreads):.1f} ps between picks")
    for group in ("canvas", "point", "tap", "scan"):
        for check in ("setup", "hold"):
            pair = [worst.get((extraction, group, check)) for extraction in EXTRACTIONS]
            if None in pair:
                continue
            difference = pair[1][0] - pair[0][0]
            say(f"INFO port_picks_{group}_{check}_extraction_ps: flow minus sign-off {difference:+.1f} ps "
                f"(aim within {EXTRACTION_AIM:.0f} ps, {'met' if abs(difference) <= EXTRACTION_AIM else 'missed'})")

    canvas = worst.get(("signoff", "canvas", "setup"))
    if canvas is not None:
        (args.folder / "port_picks_canvas_setup_ps.txt").write_text(f"port_picks_canvas_setup_ps {canvas[0]:.1f}\n")

    say("")
    for reason in failed:
        say(f"FAIL port picks: {reason}")
    if failed:
        (args.folder / "port_picks.rpt").write_text("\n".join(lines) + "\n")
        return 1
    say("PASS port_picks_ps: every interface meets setup and hold against every pick on sign-off's extraction")
    (args.folder / "port_picks.rpt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
