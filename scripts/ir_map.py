#!/usr/bin/env python3
# ===========================================================================
# ir_map.py : static IR drop map of one rail as PNG
# ===========================================================================

import argparse
import csv
import json
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy as np
import klayout.db as kdb
import klayout.lay as klay

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Viridis, sampled at five points
RAMP = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
LEVELS = 32

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (236, 236, 236)
MACRO = (196, 196, 196)
EDGE = (70, 70, 70)
MARK = (230, 20, 20)


class MapError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sign-off data
# ---------------------------------------------------------------------------

def read_report(folder, net):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise MapError(f"cannot read {path}: {error}")

    def item(check, name):
        for entry in report.get("checks", {}).get(check, {}).get("items", []):
            if entry.get("name") == name:
                return entry.get("text", "")
        raise MapError(f"{path} has no item {check}:{name}")

    drop = re.search(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item("ir", f"drop/{net}"))
    if not drop:
        raise MapError(f"cannot read the {net} drop in {path}")
    total = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item("power", "total"))
    if not total:
        raise MapError(f"cannot read the power condition in {path}")
    figures = report.get("figures", {})
    for key in ("die_width_um", "die_height_um", "bench_peak_start_ns", "bench_peak_end_ns"):
        if key not in figures:
            raise MapError(f"{path} has no figure {key}")
    return {
        "name": report.get("name", "?"),
        "verdict": report.get("verdict", "?"),
        "drop_pct": float(drop.group(1)),
        "drop_mv": float(drop.group(2)),
        "pct_step": rounding(drop.group(1)),
        "mv_step": rounding(drop.group(2)),
        "worst_at": drop.group(3),
        "worst_xy": (float(drop.group(4)), float(drop.group(5))),
        "workload": total.group(1),
        "mode": total.group(2),
        "corner": total.group(3),
        "width": figures["die_width_um"],
        "height": figures["die_height_um"],
        "window": (figures["bench_peak_start_ns"], figures["bench_peak_end_ns"]),
    }


def rounding(text):
    """Half a unit of the last digit that the report printed."""
    decimals = len(text.partition(".")[2])
    return 0.5 * 10 ** -decimals + 1e-9


def read_supply(folder):
    path = folder / "ir" / "VDD.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not match:
        raise MapError(f"{path} gives no supply voltage")
    return float(match.group(1))


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != VOLTAGE_HEADER:
                raise MapError(f"{path} does not start with {','.join(VOLTAGE_HEADER)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != 6:
                    raise MapError(f"{path}:{number}: {len(row)} fields")
                try:
                    x, y, volt = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    raise MapError(f"{path}:{number}: cannot read {row}")
                names.append(row[0])
                xs.append(x)
                ys.append(y)
                volts.append(volt)
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if not volts:
        raise MapError(f"{path} holds no voltage")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_sources(path, net):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise MapError(f"cannot read {path}: {error}")
    points = config.get("power", {}).get("sources", {}).get(net, [])
    if not points:
        raise MapError(f"{path} gives no power.sources.{net}")
    return [(float(x), float(y)) for _, x, y in points]


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise MapError(f"cannot read {path}: {error}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
        if not sizes:
            raise MapError(f"{path} gives no macro size")
    return sizes


def read_macros(path, sizes):
    """Outlines of the placed macros in um, and the die."""
    placed = []
    scale = die = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        with open(path) as handle:
            for line in handle:
                if not inside:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        scale = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                        die = numbers[:4]
                    elif line.startswith("COMPONENTS"):
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = pattern.match(line)
                if not match or match.group(2) not in sizes:
                    continue
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = float(match.group(3)) / scale, float(match.group(4)) / scale
                placed.append((match.group(1), x, y, x + width, y + height))
    except OSError as error:
        raise MapError(f"cannot read {path}: {error}")
    if scale is None or die is None or not inside:
        raise MapError(f"{path} has no units, die area or components")
    return placed, [value / scale for value in die]


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.empty((height, width, 3), np.uint8)
        self.pixels[:] = WHITE

    def box(self, left, top, right, bottom, colour):
        height, width, _ = self.pixels.shape
        left, right = max(0, int(left)), min(width, int(right))
        top, bottom = max(0, int(top)), min(height, int(bottom))
        if left < right and top < bottom:
            self.pixels[top:bottom, left:right] = colour

    def frame(self, left, top, right, bottom, colour, thickness=1):
        self.box(left, top, right, top + thickness, colour)
        self.box(left, bottom - thickness, right, bottom, colour)
        self.box(left, top, left + thickness, bottom, colour)
        self.box(right - thickness, top, right, bottom, colour)

    def ring(self, x, y, radius, colour, thickness=2.5):
        height, width, _ = self.pixels.shape
        rows, cols = np.ogrid[:height, :width]
        distance = np.hypot(cols - x, rows - y)
        self.pixels[np.abs(distance - radius) < thickness / 2] = colour

    def text(self, x, y, text, size=2, colour=BLACK, anchor="left"):
        """Text with its baseline at y, in the viewer's bitmap font of that size."""
        ink, baseline = glyphs(text, size)
        rows, columns = ink.shape
        if anchor == "centre":
            x -= columns / 2
        elif anchor == "right":
            x -= columns
        left, top = int(round(x)), int(round(y)) - baseline
        height, width, _ = self.pixels.shape
        clip_top, clip_left = max(0, -top), max(0, -left)
        clip_bottom, clip_right = min(rows, height - top), min(columns, width - left)
        if clip_top < clip_bottom and clip_left < clip_right:
            target = self.pixels[top + clip_top:top + clip_bottom, left + clip_left:left + clip_right]
            target[ink[clip_top:clip_bottom, clip_left:clip_right]] = colour
        return columns

    def png(self, path, notes):
        height, width, _ = self.pixels.shape
        raw = self.pixels.reshape(height, width * 3).astype(np.int16)
        above = np.vstack([np.zeros((1, width * 3), np.int16), raw[:-1]])
        filtered = ((raw - above) % 256).astype(np.uint8)
        data = np.hstack([np.full((height, 1), 2, np.uint8), filtered]).tobytes()

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        blob = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
        for key, value in notes.items():
            blob += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace"))
        blob += chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b"")
        pathlib.Path(path).write_bytes(blob)


def render_text(text, size):
    """Ink of a text as the layout viewer draws it, in a buffer 80 pixels high."""
    width = 24 * len(text) + 24
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TEXT")
    layer = layout.layer(1, 0)
    cell.shapes(layer).insert(kdb.Text(text, kdb.Trans(kdb.Point(2000, 0))))
    # The viewer draws no text on a layer without a shape, so a blank box holds it
    cell.shapes(layer).insert(kdb.Box(0, -40000, width * 1000, 40000))
    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.add_missing_layers()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"), ("text-visible", "true"),
                       ("grid-visible", "false"), ("text-lazy-rendering", "false"),
                       ("bitmap-oversampling", "1"), ("default-font-size", str(size))):
        view.set_config(key, value)
    entry = view.begin_layers()
    style = entry.current()
    style.fill_color = style.frame_color = 0xffffff
    style.dither_pattern = 1
    view.set_layer_properties(entry, style)
    view.max_hier()
    view.zoom_box(kdb.DBox(0, -40, width, 40))
    buffer = view.get_pixels_with_options(width, 80, 0, 1, 0.0)
    pixels = np.frombuffer(buffer.to_bytes(), np.uint32)[2:].reshape(buffer.height(), buffer.width())
    return (pixels & 0xff) < 128


FRAMES = {}


def glyphs(text, size):
    """Ink of a text, cropped to the rows that the font can use, and its baseline row."""
    if size not in FRAMES:
        rows = np.nonzero(render_text("H", size).any(axis=1))[0]
        tall = np.nonzero(render_text("Hjg|_()", size).any(axis=1))[0]
        if rows.size == 0:
            raise MapError(f"the layout viewer draws no text of size {size}")
        FRAMES[size] = (tall.min(), tall.max() + 1, rows.max() - tall.min())
    first, last, baseline = FRAMES[size]
    ink = render_text(text, size)
    columns = np.nonzero(ink.any(axis=0))[0]
    if columns.size == 0:
        raise MapError(f"the layout viewer drew no text for {text!r}")
    return ink[first:last, 2:columns.max() + 1], baseline


def group(points, reach):
    """Points joined into groups of neighbours closer than reach."""
    points = np.array(points)
    owner = list(range(len(points)))

    def root(index):
        while owner[index] != index:
            owner[index] = owner[owner[index]]
            index = owner[index]
        return index

    for index, point in enumerate(points):
        near = np.nonzero(np.hypot(*(points[index + 1:] - point).T) < reach)[0] + index + 1
        for other in near:
            owner[root(other)] = root(index)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(points[index])
    return list(groups.values())


def ramp(fraction):
    fraction = np.clip(fraction, 0, 1) * (len(RAMP) - 1)
    low = np.minimum(fraction.astype(int), len(RAMP) - 2)
    part = (fraction - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).round().astype(np.uint8)


def nice_step(span, count):
    raw = span / count
    power = 10 ** np.floor(np.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def label(value, step):
    decimals = max(0, -int(np.floor(np.log10(step) + 1e-9)))
    return f"{value:.{decimals}f}"


def draw(args, report, supply, names, xs, ys, volts, sources, macros, die):
    net = args.net
    drops = (supply - volts if net != "VSS" else volts) * 1000.0
    worst = int(np.argmax(drops))
    if names[worst] != report["worst_at"] or abs(drops[worst] - report["drop_mv"]) > report["mv_step"]:
        raise MapError(f"the worst {net} point of the voltage data, {drops[worst]:.3f} mV at {names[worst]}, "
                       f"is not the report's {report['drop_mv']} mV at {report['worst_at']}")
    percent = drops[worst] / (supply * 1000.0) * 100.0
    if abs(percent - report["drop_pct"]) > report["pct_step"]:
        raise MapError(f"{drops[worst]:.3f} mV is {percent:.4f}% of {supply} V, not the report's {report['drop_pct']}%")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(die_width - report["width"]) > 1e-3 or abs(die_height - report["height"]) > 1e-3:
        raise MapError(f"the layout's die {die_width} x {die_height} um is not the report's")

    margin, title_height, legend_height = 20, 74, 92
    scale = (args.width - 2 * margin) / die_width
    plot_width = args.width - 2 * margin
    plot_height = int(round(die_height * scale))
    canvas = Canvas(args.width, title_height + plot_height + legend_height)
    top = title_height

    def to_pixel(x, y):
        return margin + (x - die[0]) * scale, top + (die[3] - y) * scale

    # Worst drop of each pixel, spread a little into empty neighbours
    columns = np.clip(((xs - die[0]) * scale).astype(int), 0, plot_width - 1)
    rows = np.clip(((die[3] - ys) * scale).astype(int), 0, plot_height - 1)
    grid = np.full((plot_height, plot_width), -1.0)
    np.maximum.at(grid, (rows, columns), drops)
    for _ in range(args.fill):
        empty = grid < 0
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + plot_height, 1 + dx:1 + dx + plot_width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]

    span = nice_step(drops[worst], 6) * np.ceil(drops[worst] / nice_step(drops[worst], 6))

    def shade(drop):
        return ramp((np.floor(np.clip(drop / span, 0, 0.9999) * LEVELS) + 0.5) / LEVELS)

    colours = shade(grid)
    colours[grid < 0] = EMPTY
    canvas.pixels[top:top + plot_height, margin:margin + plot_width] = colours

    # Macros, with the drop at their own supply pin
    for name, left, bottom, right, upper in macros:
        x0, y0 = to_pixel(left, upper)
        x1, y1 = to_pixel(right, bottom)
        canvas.box(x0, y0, x1, y1, MACRO)
        canvas.frame(x0, y0, x1, y1, EDGE)
    placed = {macro[0] for macro in macros}
    for name, x, y, drop in zip(names, xs, ys, drops):
        if name in placed:
            px, py = to_pixel(x, y)
            canvas.box(px - 6, py - 6, px + 7, py + 7, BLACK)
            canvas.box(px - 5, py - 5, px + 6, py + 6, tuple(shade(np.array(drop))))

    # Feed points, or the bumps that hold them
    bumps = group(sources, args.pad / 2) if args.pad else []
    for points in bumps:
        px, py = to_pixel(*np.mean(points, axis=0))
        half = args.pad * scale / 2
        canvas.frame(px - half - 1, py - half - 1, px + half + 1, py + half + 1, WHITE, 3)
        canvas.frame(px - half, py - half, px + half, py + half, BLACK)
    if not bumps:
        for x, y in sources:
            px, py = to_pixel(x, y)
            canvas.box(px - 1, py - 1, px + 2, py + 2, BLACK)

    # Macro names where they fit
    for name, left, bottom, right, upper in macros:
        x0, y0 = to_pixel(left, upper)
        x1, y1 = to_pixel(right, bottom)
        short = name.removesuffix("/u_macro")
        if len(short) * 9 + 8 < x1 - x0:
            ink, _ = glyphs(short, 1)
            canvas.box((x0 + x1 - ink.shape[1]) / 2 - 3, y1 - 22, (x0 + x1 + ink.shape[1]) / 2 + 3, y1 - 4, MACRO)
            canvas.text((x0 + x1) / 2, y1 - 8, short, 1, EDGE, "centre")

    # Worst point and outline
    wx, wy = to_pixel(xs[worst], ys[worst])
    canvas.ring(wx, wy, 11, WHITE, 5)
    canvas.ring(wx, wy, 11, MARK, 2.5)
    canvas.frame(margin - 1, top - 1, margin + plot_width + 1, top + plot_height + 1, BLACK)

    # Title
    run = f", sign-off run {args.run}" if args.run else ""
    start, end = report["window"]
    canvas.text(margin, 24, f"{report['name']} {net} static IR drop{run}", 4)
    canvas.text(margin, 45, f"Corner {report['corner']} at {supply:.2f} V, mode {report['mode']}, "
                f"power of {report['workload']} from {start:g} to {end:g} ns", 2)
    canvas.text(margin, 63, f"Worst {drops[worst]:.2f} mV ({percent:.3f}%) at "
                f"{names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f})", 2)

    # Scale in mV above and percent of the supply below
    bar_left, bar_top = margin + 10, top + plot_height + 34
    bar_width, bar_height = 440, 14
    fractions = (np.floor(np.linspace(0, 0.9999, bar_width) * LEVELS) + 0.5) / LEVELS
    canvas.pixels[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = ramp(fractions)[None, :, :]
    canvas.frame(bar_left - 1, bar_top - 1, bar_left + bar_width + 1, bar_top + bar_height + 1, BLACK)
    step = nice_step(span, 6)
    for value in np.arange(0, span + step / 1000, step):
        px = bar_left + value / span * bar_width
        canvas.box(px, bar_top - 5, px + 1, bar_top, BLACK)
        canvas.text(px, bar_top - 8, label(value, step), 2, BLACK, "centre")
    canvas.text(bar_left + bar_width + 24, bar_top - 8, "mV", 2)
    span_pct = span / (supply * 1000.0) * 100.0
    step = nice_step(span_pct, 6)
    for value in np.arange(0, span_pct + step / 1000, step):
        px = bar_left + value / span_pct * bar_width
        canvas.box(px, bar_top + bar_height, px + 1, bar_top + bar_height + 5, BLACK)
        canvas.text(px, bar_top + bar_height + 21, label(value, step), 2, BLACK, "centre")
    canvas.text(bar_left + bar_width + 24, bar_top + bar_height + 21, f"% of {supply:.2f} V", 2)

    # Key
    key_left = bar_left + bar_width + 175
    if bumps:
        canvas.frame(key_left - 6, bar_top - 19, key_left + 7, bar_top - 6, BLACK)
        canvas.text(key_left + 14, bar_top - 8, f"bump ({len(bumps)}, {len(sources)} feed points)", 2)
    else:
        canvas.box(key_left - 1, bar_top - 14, key_left + 2, bar_top - 11, BLACK)
        canvas.text(key_left + 14, bar_top - 8, f"feed point ({len(sources)})", 2)
    canvas.ring(key_left, bar_top + 8, 6, MARK, 2.5)
    canvas.text(key_left + 14, bar_top + 13, "worst point", 2)
    canvas.box(key_left - 6, bar_top + 27, key_left + 7, bar_top + 40, MACRO)
    canvas.frame(key_left - 6, bar_top + 27, key_left + 7, bar_top + 40, EDGE)
    canvas.text(key_left + 14, bar_top + 38, "macro, drop at its pin", 2)

    notes = {
        "Title": f"{report['name']} {net} static IR drop{run}",
        "Software": "scripts/ir_map.py",
        "Source": f"{args.signoff}/ir/{net}.voltage.csv",
    }
    canvas.png(args.out, notes)
    return drops[worst], percent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the level's whole sign-off run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--run", default="")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--fill", type=int, default=3, help="pixels that each reading spreads over")
    parser.add_argument("--pad", type=float, default=0.0, help="bump size in um, to draw bumps for feed points")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.signoff)
    try:
        report = read_report(folder, args.net)
        supply = read_supply(folder)
        names, xs, ys, volts = read_voltages(folder / "ir" / f"{args.net}.voltage.csv")
        sources = read_sources(args.config, args.net)
        macros, die = read_macros(folder / "layout" / "final.def", read_macro_sizes(args.macro_lef))
        worst, percent = draw(args, report, supply, names, xs, ys, volts, sources, macros, die)
    except MapError as error:
        print(f"ir_map: FAIL, {error}")
        return 1
    print(f"ir_map: {args.out}: {report['name']} {args.net} worst {worst:.3f} mV ({percent:.4f}%), "
          f"{len(volts)} readings, {len(sources)} feed points, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
