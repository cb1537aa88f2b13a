#!/usr/bin/env python3
# ===========================================================================
# scan_harness.py : chain lengths and polarities for the shift bench
# ===========================================================================

import re
import sys

# The kit's scan flops have only QN, and the stitch takes each SI from the
# QN before it, so every flop on a chain inverts the data it passes on
INVERTING = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)

SLICE_CHAINS = 4

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

usage = ("usage: scan_harness.py OUTPUT NETLIST CHAINS\n"
         "       scan_harness.py OUTPUT NETLIST CHAINS SLICE_NETLIST SLICE_CHAINS")
if len(sys.argv) not in (4, 6):
    sys.exit(usage)
output = sys.argv[1]
level  = (sys.argv[2], sys.argv[3])
slice_level = (sys.argv[4], sys.argv[5]) if len(sys.argv) == 6 else None


def fail(text):
    sys.exit(f"scan_harness: {text}")


# ---------------------------------------------------------------------------
# Netlist cells and chain lists
# ---------------------------------------------------------------------------

def read_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    cells = {}
    for master, name in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = master
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        fail(f"{path} has no scan_in bus")
    return modules[0], cells, int(width.group(1)) + 1


def read_chains(path, cells):
    chains = {}
    seen   = set()
    try:
        with open(path) as handle:
            rows = handle.readlines()
    except OSError as error:
        fail(str(error))
    for number, row in enumerate(rows, 1):
        if row.startswith("#") or not row.strip():
            continue
        fields = row.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line: {row.strip()}")
        chain, position = int(fields[0]), int(fields[1])
        name = fields[2].replace("\\", "")
        if position != len(chains.setdefault(chain, [])):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        if name in seen:
            fail(f"{path}:{number}: {name} stands on a chain twice")
        if name not in cells:
            fail(f"{path}:{number}: {name} is not in the netlist")
        if not re.match(r"^SDF", cells[name]):
            fail(f"{path}:{number}: {name} is a {cells[name]}, not a scan flop")
        seen.add(name)
        chains[chain].append(INVERTING.match(cells[name]) is not None)
    if not chains:
        fail(f"{path} lists no chain")
    # Spare flops stay off the chains until a change uses them
    unstitched = [name for name, master in cells.items()
                  if master.startswith("SDF") and name not in seen and not name.startswith("spare_")]
    if unstitched:
        fail(f"{len(unstitched)} scan flops are on no chain of {path}, such as {unstitched[0]}")
    return chains


# ---------------------------------------------------------------------------
# Chains of the level
# ---------------------------------------------------------------------------

top, cells, ports = read_cells(level[0])
own = read_chains(level[1], cells)

# Chain ports 4s to 4s+3 of the top run through chains 0 to 3 of u_slice_s,
# as the top's RTL connects them
chains = dict(own)
if slice_level:
    slice_top, slice_cells, slice_ports = read_cells(slice_level[0])
    slice_own = read_chains(slice_level[1], slice_cells)
    if sorted(slice_own) != list(range(SLICE_CHAINS)) or slice_ports != SLICE_CHAINS:
        fail(f"{slice_level[1]} does not hold chains 0 to {SLICE_CHAINS - 1}")
    copies = sorted(int(name[len("u_slice_"):]) for name, master in cells.items()
                    if master == slice_top and re.fullmatch(r"u_slice_\d+", name))
    if copies != list(range(len(copies))) or not copies:
        fail(f"{level[0]} holds the slices {copies}")
    for copy in copies:
        for chain in range(SLICE_CHAINS):
            index = copy * SLICE_CHAINS + chain
            if index in chains:
                fail(f"chain {index} is both the top's own and a slice's")
            chains[index] = slice_own[chain]

if sorted(chains) != list(range(ports)):
    fail(f"{top} has {ports} chain ports and chains {sorted(chains)}")

# ---------------------------------------------------------------------------
# Bench input: chain, length, inverted
# ---------------------------------------------------------------------------

with open(output, "w") as handle:
    handle.write(f"# Generated by scripts/scan_harness.py from {level[1]}\n")
    handle.write(f"{len(chains)}\n")
    for chain in sorted(chains):
        flops = chains[chain]
        handle.write(f"{chain} {len(flops)} {sum(flops) % 2}\n")

longest = max(len(flops) for flops in chains.values())
print(f"scan_harness: {top} has {len(chains)} chains, the longest {longest} flops")
