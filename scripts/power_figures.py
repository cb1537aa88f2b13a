#!/usr/bin/env python3
# ===========================================================================
# power_figures.py : sign-off power of each level as a table
# ===========================================================================

import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys
import tomllib

TYPES = (("internal", 2), ("switching", 3), ("leakage", 4))


class FigureError(Exception):
    pass


def read_json(path):
    try:
        return json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise FigureError(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise FigureError(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")
    return digest.hexdigest()


def figure(report, key, where):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        raise FigureError(f"{where} has no figure {key}")
    return float(value)


def item(report, check, name, where):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    raise FigureError(f"{where} has no item {check}:{name}")


# ---------------------------------------------------------------------------
# One level
# ---------------------------------------------------------------------------

def level_figures(level, folder, config_path, allow_other, hardened_runs):
    where = folder / "report.json"
    report = read_json(where)
    config = read_toml(config_path)

    total = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item(report, "power", "total", where))
    annotated = re.search(r"of (\d+) pins", item(report, "power", "annotated", where))
    if not total or not annotated:
        raise FigureError(f"cannot read the power items of {where}")
    workload, mode, corner = total.groups()
    wanted = config.get("power", {}).get("workload")
    if wanted and wanted != workload:
        raise FigureError(f"{where} ran {workload}, but {config_path} asks for {wanted}")

    # Annotated pins, counted by the power run itself
    log = folder / "power" / "power.log"
    try:
        pins = re.search(r"^PINS (\d+)$", log.read_text(), re.M)
        missing = [line for line in (folder / "power" / "unannotated.txt").read_text().splitlines() if line.strip()]
    except OSError as error:
        raise FigureError(f"cannot read the power run: {error}")
    if not pins or int(pins.group(1)) != int(annotated.group(1)):
        raise FigureError(f"{log} does not count the {annotated.group(1)} pins of {where}")
    pin_count = int(pins.group(1))

    # Layout judged against the one handed off
    files = config.get("files", {})
    layout = []
    for key in ("def", "gds"):
        path = files.get(key)
        judged = report.get("inputs", {}).get(path)
        if not path or not judged:
            raise FigureError(f"{where} records no hash of the {key} file")
        now = sha256(path)
        if now == judged:
            layout.append(f"{path}, as handed off")
        elif level in allow_other:
            layout.append(f"{path} of sha256 {judged[:12]}, not the {now[:12]} handed off")
        else:
            raise FigureError(f"{where} judged another {path} (sha256 {judged[:12]}, now {now[:12]})")

    # Instances: cell power from Liberty, by type, and the macros among them
    macros = {entry["name"]: entry for entry in config.get("macro", [])}
    abstract = {name for name, entry in macros.items() if "gds" not in entry}
    sums = {name: 0.0 for name, _ in TYPES}
    from_macros = {name: 0.0 for name, _ in TYPES}
    cell_total = 0.0
    counts = {}
    table = folder / "power" / "instances.tsv"
    try:
        with open(table, newline="") as handle:
            rows = csv.reader(handle, delimiter="\t")
            if next(rows, None) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise FigureError(f"{table} has an unknown header")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    raise FigureError(f"{table}:{number}: {len(row)} fields")
                try:
                    watts = [float(value) for value in row[2:]]
                except ValueError:
                    raise FigureError(f"{table}:{number}: cannot read {row[2:]}")
                cell_total += watts[3]
                if row[1] in macros:
                    counts[row[1]] = counts.get(row[1], 0) + 1
                for name, column in TYPES:
                    sums[name] += watts[column - 2]
                    if row[1] in abstract:
                        from_macros[name] += watts[column - 2]
    except OSError as error:
        raise FigureError(f"cannot read {table}: {error}")

    # Power added per macro instance: configured, or a hardened block's own run
    added = {}
    configured = config.get("power", {}).get("macro_mw", {})
    for name, count in counts.items():
        if name in configured:
            added[name] = (count, float(configured[name]), "added as configured (macro_mw)")
        elif name not in abstract:
            if name not in hardened_runs:
                raise FigureError(f"{level} holds {count} {name}, whose own run is not given")
            added[name] = (count, hardened_runs[name]["power_mw"], "from its own sign-off run")

    figures = {key: figure(report, f"{key}_power_mw", where)
               for key in ("internal", "switching", "leakage", "clock", "macro")}
    figures["total"] = figure(report, "power_mw", where)
    for name, _ in TYPES:
        if abs(sums[name] * 1000 - figures[name]) > 0.001 * max(1.0, figures[name]):
            raise FigureError(f"{table} sums to {sums[name] * 1000:.3f} mW of {name} power, "
                              f"the report to {figures[name]:.3f} mW")
    expected = cell_total * 1000 + sum(count * each for count, each, _ in added.values())
    if abs(expected - figures["total"]) > 0.001 * figures["total"]:
        raise FigureError(f"cells and macros add to {expected:.2f} mW, the report gives {figures['total']:.2f} mW")

    # Figures that rest on abstract SRAM views, directly or through a block
    estimate = {name: from_macros[name] > 0 for name, _ in TYPES}
    estimate["clock"] = False
    estimate["macro"] = any(name in abstract or hardened_runs.get(name, {}).get("estimate") for name in counts)
    estimate["total"] = any(estimate.values())

    start = figure(report, "bench_peak_start_ns", where)
    end = figure(report, "bench_peak_end_ns", where)
    length = figure(report, "workload_ns", where)
    period = figure(report, "period_ns", where)
    if abs(end - start - length) > 1e-6:
        raise FigureError(f"{where} counts {length} ns of power, not the window {start} to {end} ns")

    return {
        "level": level,
        "verdict": report.get("verdict", "?"),
        "condition": f"corner {corner}, mode {mode}",
        "workload": f"{workload}, peak window {start:g} to {end:g} ns "
                    f"({length:g} ns, {length / period:.1f} cycles of {period * 1000:g} ps)",
        "pins": f"{pin_count - len(missing)} of {pin_count} ({100.0 * (pin_count - len(missing)) / pin_count:.2f}%)",
        "layout": layout,
        "figures": figures,
        "estimate": estimate,
        "counts": counts,
        "abstract": abstract,
        "added": added,
        "macro_liberty": from_macros,
        "power_mw": figures["total"],
    }


def render(result):
    lines = [result["level"], "=" * len(result["level"]), ""]
    rows = [("Sign-off verdict", result["verdict"]), ("Condition", result["condition"]),
            ("Workload", result["workload"]), ("Annotated pins", result["pins"])]
    rows += [("Layout judged" if number == 0 else "", text) for number, text in enumerate(result["layout"])]
    lines += [f"{name:<18}  {value}" for name, value in rows]
    lines += ["", f"{'Power':<12}  {'mW':>8}", f"{'-' * 12}  {'-' * 8}"]
    for key in ("total", "internal", "switching", "leakage", "clock", "macro"):
        note = "  estimate" if result["estimate"][key] else ""
        lines.append(f"{key.capitalize():<12}  {result['figures'][key]:8.2f}{note}")
    lines.append("")
    for name, count in sorted(result["counts"].items()):
        if name in result["added"]:
            _, each, source = result["added"][name]
            lines.append(f"{name}: {count} instances, {each:.2f} mW each {source}")
        else:
            lines.append(f"{name}: {count} instances, Liberty power only")
    sram = [name for name in result["counts"] if name in result["abstract"]]
    if sram:
        liberty = sum(result["macro_liberty"].values()) * 1000
        count = sum(result["counts"][name] for name in sram)
        lines.append(f"SRAMs: {count} instances, whose abstract Liberty views give {liberty:.2f} mW in all "
                     f"before the configured power is added.")
        lines.append("The configuration gives each SRAM an active figure only, and no idle figure.")
    if any(result["estimate"].values()):
        lines.append("Figures marked estimate rest on the abstract SRAM models.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the whole sign-off runs, one per level")
    parser.add_argument("--config-dir", default="signoff")
    parser.add_argument("--level", action="append", required=True, help="levels, blocks before their parents")
    parser.add_argument("--allow-other-layout", action="append", default=[], metavar="LEVEL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = []
    hardened = {}
    try:
        for level in args.level:
            result = level_figures(level, pathlib.Path(args.signoff) / level,
                                   pathlib.Path(args.config_dir) / f"{level}.toml",
                                   args.allow_other_layout, hardened)
            hardened[level] = {"power_mw": result["power_mw"], "estimate": result["estimate"]["total"]}
            texts.append(render(result))
    except FigureError as error:
        print(f"power_figures: FAIL, {error}")
        return 1
    pathlib.Path(args.out).write_text("\n".join(texts))
    print(f"power_figures: {args.out}: " + ", ".join(f"{name} {value['power_mw']:.1f} mW"
                                                   for name, value in hardened.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
