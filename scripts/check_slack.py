#!/usr/bin/env python3
# ===========================================================================
# check_slack.py : placed slack against the pending list
# ===========================================================================

import re
import sys

# ---------------------------------------------------------------------------
# Arguments: LEVEL REPORT PENDING
# ---------------------------------------------------------------------------

if len(sys.argv) != 4:
    sys.exit("usage: check_slack.py LEVEL REPORT PENDING")
level, report, pending = sys.argv[1:]
key = f"{level}_placed_wns"

# ---------------------------------------------------------------------------
# Worst slack of the functional mode at the slow corner
# ---------------------------------------------------------------------------

try:
    with open(report) as handle:
        first = handle.readline()
except OSError as error:
    sys.exit(f"FAIL {key}: cannot read {report}: {error}")

match = re.fullmatch(r"wns (-?\d+(?:\.\d+)?) ps\s*", first)
if not match:
    sys.exit(f"FAIL {key}: first line of {report} is not 'wns N ps': {first.strip()!r}")
wns = float(match.group(1))

# ---------------------------------------------------------------------------
# A negative slack passes only while the pending list names it
# ---------------------------------------------------------------------------

try:
    with open(pending) as handle:
        rows = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
except OSError as error:
    sys.exit(f"FAIL {key}: cannot read {pending}: {error}")

if wns >= 0:
    if key in rows:
        sys.exit(f"FAIL {key}: slack is {wns} ps, so the pending row must be removed")
    print(f"PASS {key}: {wns} ps")
elif key in rows:
    print(f"OPEN {key}: {wns} ps, listed in {pending}")
else:
    sys.exit(f"FAIL {key}: {wns} ps and not listed in {pending}")
