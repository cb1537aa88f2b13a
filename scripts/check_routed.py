#!/usr/bin/env python3
# ===========================================================================
# check_routed.py : routed slack and router markers against the pending list
# ===========================================================================

import re
import sys

FIGURES = {
    "setup_wns_ps": "routed_setup_wns",
    "hold_wns_ps": "routed_hold_wns",
    "router_violations": "router_violations",
}

if len(sys.argv) != 4:
    sys.exit("usage: check_routed.py LEVEL SUMMARY PENDING")
level, summary, pending = sys.argv[1:]

# Summary written by the finish stage
try:
    with open(summary) as handle:
        lines = [line.strip() for line in handle if line.strip()]
except OSError as error:
    sys.exit(f"FAIL {level}: cannot read {summary}: {error}")

values = {}
for line in lines:
    match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line)
    if not match or match.group(1) not in FIGURES:
        sys.exit(f"FAIL {level}: unparsed line in {summary}: {line!r}")
    values[match.group(1)] = float(match.group(2))

missing = sorted(set(FIGURES) - set(values))
if missing:
    sys.exit(f"FAIL {level}: {summary} lacks {', '.join(missing)}")

# Own rows of the pending list
try:
    with open(pending) as handle:
        rows = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
except OSError as error:
    sys.exit(f"FAIL {level}: cannot read {pending}: {error}")

status = 0
for figure, suffix in FIGURES.items():
    key = f"{level}_{suffix}"
    value = values[figure]
    missed = value > 0 if figure == "router_violations" else value < 0
    if not missed:
        if key in rows:
            print(f"FAIL {key}: {value:g} meets the target, so the pending row must be removed")
            status = 1
        else:
            print(f"PASS {key}: {value:g}")
    elif key in rows:
        print(f"OPEN {key}: {value:g}, listed in {pending}")
    else:
        print(f"FAIL {key}: {value:g} and not listed in {pending}")
        status = 1
sys.exit(status)
