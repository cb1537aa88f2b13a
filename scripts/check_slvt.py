#!/usr/bin/env python3
# ===========================================================================
# check_slvt.py : SLVT share of standard cells at each level
# ===========================================================================

import argparse
import pathlib
import re
import sys

LIMIT_PCT = 32.0
SLVT_SUFFIX = "_SL"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify"}


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Cell classes from LEF
# ---------------------------------------------------------------------------

def lef_classes(paths):
    classes = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        found = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S)
        if not found:
            raise Unreadable(f"{path} defines no MACRO")
        for name, body in found:
            match = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not match:
                raise Unreadable(f"{path}: {name} has no CLASS")
            classes[name] = " ".join(match.group(1).split())
    return classes


def kind_of(cls):
    if cls.startswith("BLOCK"):
        return "macro"
    if cls in ("CORE SPACER", "CORE WELLTAP") or cls.startswith("ENDCAP"):
        return "filler"
    if cls.startswith("CORE"):
        return "cell"
    return None


# ---------------------------------------------------------------------------
# Instances of one module in a structural netlist
# ---------------------------------------------------------------------------

def statements(text):
    """Statements split at semicolons, with escaped names kept whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for piece in re.finditer(r"\\\S+\s|;|[^\\;]+", text):
        token = piece.group(0)
        if token == ";":
            yield "".join(current)
            current = []
        else:
            current.append(token)
    if "".join(current).strip():
        yield "".join(current)


def instances(path, module):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    masters = {}
    inside = False
    seen = False
    closed = False
    identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in statements(text):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1].split("(")[0] == module
            seen = seen or inside
            continue
        if words[0] == "endmodule":
            closed = closed or inside
            inside = False
            words = words[1:]
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == module
                seen = seen or inside
                continue
        if not inside or words[0] in KEYWORDS:
            continue
        match = re.match(rf"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?({identifier})\s*(?:\[[^\]]*\]\s*)?\(",
                         statement, re.S)
        if not match:
            raise Unreadable(f"{path}: cannot read the statement {statement.strip()[:80]!r}")
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not seen:
        raise Unreadable(f"{path} holds no module {module}")
    if not closed:
        raise Unreadable(f"{path}: module {module} has no endmodule")
    if not masters:
        raise Unreadable(f"{path}: module {module} has no instances")
    return masters


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------

def count(masters, classes, block):
    cells = slvt = blocks = macros = fillers = 0
    unknown = []
    for master, number in masters.items():
        if master == block:
            blocks += number
            continue
        kind = kind_of(classes.get(master, ""))
        if kind == "cell":
            cells += number
            if master.endswith(SLVT_SUFFIX):
                slvt += number
        elif kind == "macro":
            macros += number
        elif kind == "filler":
            fillers += number
        else:
            unknown.append(master)
    if unknown:
        raise Unreadable(f"{len(unknown)} masters have no known class: {', '.join(sorted(unknown)[:5])}")
    if cells == 0:
        raise Unreadable("no standard cells")
    return {"cells": cells, "slvt": slvt, "blocks": blocks, "macros": macros, "fillers": fillers}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slice", required=True, help="netlist of pfn_slice")
    parser.add_argument("--top", required=True, help="netlist of jacana_pfn")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    keys = ["pfn_slice_slvt_pct", "jacana_pfn_slvt_pct", "chip_slvt_pct"]
    for key in keys:
        (out / f"{key}.txt").unlink(missing_ok=True)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(status):
        (out / "slvt.rpt").write_text("\n".join(lines) + "\n")
        sys.exit(status)

    try:
        classes = lef_classes(args.lef)
        slice_count = count(instances(args.slice, "pfn_slice"), classes, "pfn_slice")
        top_count = count(instances(args.top, "jacana_pfn"), classes, "pfn_slice")
        if slice_count["blocks"] or slice_count["macros"] == 0:
            raise Unreadable(f"{args.slice} is not a slice with its SRAMs")
        if top_count["blocks"] == 0:
            raise Unreadable(f"{args.top} instantiates no pfn_slice")
    except Unreadable as error:
        say(f"FAIL chip_slvt_pct: {error}")
        finish(1)

    copies = top_count["blocks"]
    chip = {"cells": top_count["cells"] + copies * slice_count["cells"],
            "slvt": top_count["slvt"] + copies * slice_count["slvt"]}

    say(f"slice netlist  {args.slice}")
    say(f"top netlist    {args.top}")
    say()
    say("Standard cells, without fill, decap, tap cells and macros")
    say(f"  {'level':<24} {'cells':>8} {'SLVT':>8} {'share':>8}")
    rows = [("pfn_slice", slice_count, keys[0]),
            ("jacana_pfn, own cells", top_count, keys[1]),
            (f"chip, top and {copies} slices", chip, keys[2])]
    failed = False
    verdicts = []
    for label, figures, key in rows:
        share = 100.0 * figures["slvt"] / figures["cells"]
        (out / f"{key}.txt").write_text(f"{key} {share:.2f}\n")
        say(f"  {label:<24} {figures['cells']:>8} {figures['slvt']:>8} {share:>7.2f}%")
        ok = share <= LIMIT_PCT
        failed = failed or not ok
        verdicts.append(f"{'PASS' if ok else 'FAIL'} {key}: {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    say()
    for verdict in verdicts:
        say(verdict)
    finish(1 if failed else 0)


if __name__ == "__main__":
    main()
