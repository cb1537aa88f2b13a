#!/usr/bin/env python3
# ===========================================================================
# abstract_pins.py : moves a block's own pin metal from OBS into its pins
# ===========================================================================
#
# The block's abstract keeps the real shapes near its edge as obstructions,
# and among them the block's own wire on each signal pin: the stretch of
# metal that covers the pin, or runs on from it into the block. A top wire
# that lands on the pin then ends on an obstruction of the same layer, which
# a design-rule check of the top reads as an end-of-line keep-out fault at
# every pin. Metal on a pin's layer that touches the pin is that pin's net,
# so each such shape leaves OBS and joins the pin's port, and shapes that
# repeat the pin's own rectangle are dropped. Other layers stay as they are.
#
# usage: abstract_pins.py RAW.lef OUT.lef
#
# Exits non-zero on a line it can't read, or when no pin has any such shape.

import re
import sys
from collections import defaultdict

# A pin's own metal, taken shape by shape from the pin, reaches at most this
# far from the pin's rectangle, in microns. A shape that runs further, such
# as the closed inside of the block where the pin's wire enters it, stays an
# obstruction.
REACH_UM = 2.5
# Index bin width, in microns
BIN_UM = 1.0

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def fail(message):
    sys.exit(f"abstract_pins: {message}")


def touches(a, b):
    """True if two rectangles overlap or abut."""
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def bins(rect):
    first = int(rect[0] // BIN_UM)
    last = int(rect[2] // BIN_UM)
    return range(first, last + 1)


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_pins.py RAW.lef OUT.lef")
    raw, out = sys.argv[1:]
    try:
        with open(raw) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {raw}: {error}")

    # -----------------------------------------------------------------
    # Pins and obstructions, with the line of each rectangle
    # -----------------------------------------------------------------
    pins = []          # [name, use, [(layer, rect)], port end line]
    obs = []           # (layer, rect, line)
    section = None
    layer = None
    pin = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        text = line.strip()
        if section is None:
            match = re.match(r"^PIN\s+(\S+)$", text)
            if match:
                pin = [match.group(1), "SIGNAL", [], None]
                section = "pin"
                layer = None
            elif text == "OBS":
                section = "obs"
                obs_start = number
                layer = None
            continue
        if section == "pin":
            if text.startswith("USE "):
                pin[1] = text.split()[1]
            elif text == "END" and pin[3] is None:
                pin[3] = number
            elif text == f"END {pin[0]}":
                pins.append(pin)
                section = None
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                if layer is None:
                    fail(f"line {number + 1}: RECT before LAYER in pin {pin[0]}")
                rect = tuple(float(value) for value in RECT.match(line).groups()[1:])
                pin[2].append((layer, rect))
            elif text and not re.match(r"^(DIRECTION|PORT|SHAPE)\b", text):
                fail(f"line {number + 1}: unread line in pin {pin[0]}: {text!r}")
        elif section == "obs":
            if text == "END":
                obs_end = number
                section = None
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                if layer is None:
                    fail(f"line {number + 1}: RECT before LAYER in OBS")
                rect = tuple(float(value) for value in RECT.match(line).groups()[1:])
                obs.append((layer, rect, number))
            elif text:
                fail(f"line {number + 1}: unread line in OBS: {text!r}")
    if section is not None:
        fail(f"{raw} ends inside a {section} section")
    if not pins or obs_start is None:
        fail(f"{raw} has no pins or no OBS section")

    index = defaultdict(list)
    for entry, (layer, rect, _) in enumerate(obs):
        for column in bins(rect):
            index[(layer, column)].append(entry)

    # -----------------------------------------------------------------
    # Each signal pin's own metal, shape by shape on the pin's layer
    # -----------------------------------------------------------------
    taken = {}         # obstruction entry -> pin name
    added = defaultdict(list)
    dropped = 0
    moved = 0
    for name, use, shapes, _ in pins:
        if use in ("POWER", "GROUND"):
            continue
        for layer, pin_rect in shapes:
            reach = (pin_rect[0] - REACH_UM, pin_rect[1] - REACH_UM,
                     pin_rect[2] + REACH_UM, pin_rect[3] + REACH_UM)
            front = [pin_rect]
            while front:
                rect = front.pop()
                for column in bins(rect):
                    for entry in index[(layer, column)]:
                        if entry in taken:
                            continue
                        other = obs[entry][1]
                        if not touches(rect, other):
                            continue
                        if not (reach[0] <= other[0] and reach[1] <= other[1]
                                and other[2] <= reach[2] and other[3] <= reach[3]):
                            # The closed inside of the block, which the pin's
                            # wire enters, or another long shape: it stays
                            continue
                        taken[entry] = name
                        if other == pin_rect or other in [s[1] for s in shapes if s[0] == layer]:
                            dropped += 1
                        else:
                            added[(name, layer)].append(other)
                            moved += 1
                        front.append(other)
    if not taken:
        fail("no signal pin has metal of its own among the obstructions")
    grown = len(added)

    # -----------------------------------------------------------------
    # Rewrite: new port rectangles after each pin's last, taken OBS gone
    # -----------------------------------------------------------------
    skip = {obs[entry][2] for entry in taken}
    after = defaultdict(list)
    for name, use, shapes, port_end in pins:
        for layer in sorted({layer for layer, _ in shapes}):
            if added[(name, layer)]:
                after[port_end].append(f"      LAYER {layer} ;")
                for rect in added[(name, layer)]:
                    after[port_end].append("        RECT  %g %g %g %g ;" % rect)
    result = []
    for number, line in enumerate(lines):
        if number in skip:
            continue
        if number in after:
            result.extend(after[number])
        result.append(line)
    if result and result[0].startswith("# generated-by"):
        result.insert(1, "# signal pins' own metal moved from OBS into the pins by scripts/abstract_pins.py")
    with open(out, "w") as handle:
        handle.write("\n".join(result))
    print(f"abstract_pins: {len(taken)} obstruction shapes on signal pins, "
          f"{dropped} repeating a pin dropped, {moved} moved into {grown} pins")


if __name__ == "__main__":
    main()
