#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy
import klayout.db as kdb

from layout_files import die_area, fail, footprint, macro_class, placed_components, read_lef, read_table, supply_pins

# The 22 one-cycle loops, each found by the names of its registers
LOOPS = [("offset accumulator", re.compile(r"u_core\.u_tx_offset\.accumulator\[(\d+)\]\[\d+\]"), 16),
         ("NCO", re.compile(r"u_core\.g_channel\[(\d+)\]\.u_channel\.u_dpll\.nco_phase\[\d+\]"), 6)]
PALETTE = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
GREY = (200, 200, 200)
RED = (230, 30, 40)


def read_def(path, macros, rail_names):
    """Die and core, SRAMs, the registers of each loop and the supply pin shapes."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    text = Path(path).read_text()
    scale, die = die_area(text, path)

    # CORE FROM THE ROWS
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        fail(f"{path} has no rows")
    heights = sorted({int(y) for _, y, _, _, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = [min(int(x) for x, *_ in rows) / scale, heights[0] / scale,
            max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / scale,
            (heights[-1] + row_height) / scale]

    srams = []
    loops = {}
    for name, master, x, y, orient, _ in placed_components(text, path, scale):
        if master not in macros:
            fail(f"{path}: {name} is a {master}, which no LEF given describes")
        box = footprint(x, y, macros[master]["size"] or (0.0, 0.0), orient)
        if macro_class(macros[master]) == "BLOCK":
            srams.append((name, box))
        for kind, pattern, _ in LOOPS:
            loop = pattern.match(name)
            if loop:
                key = (kind, int(loop[1]))
                old = loops.get(key, box)
                loops[key] = (min(old[0], x), min(old[1], y), max(old[2], box[2]), max(old[3], box[3]))
    for kind, _, count in LOOPS:
        found = sorted(index for found_kind, index in loops if found_kind == kind)
        if len(found) != count:
            fail(f"{path}: {len(found)} {kind} loops found by name, where the design has {count}")
    if not srams:
        fail(f"{path} places no SRAM")

    shapes = supply_pins(text, path, scale, rail_names)
    pins = {rail: [box for _, _, _, box in shapes[rail]] for rail in rail_names}
    return die, core, srams, loops, pins


def read_drops(path, supply, ground):
    """Location and drop of every terminal in one voltage file, in mV."""
    if not path.is_file():
        fail(f"no voltage file {path}")
    points = []
    header, rows = read_table(path)
    header = [field.strip() for field in header]
    wanted = ["X location", "Y location", "Voltage"]
    if any(name not in header for name in wanted):
        fail(f"{path}: header {header} lacks {wanted}")
    columns = [header.index(name) for name in wanted]
    for number, row in rows:
        try:
            x, y, volts = (float(row[column]) for column in columns)
        except ValueError:
            fail(f"{path} line {number}: not a number in {row}")
        points.append((x, y, 1e3 * (volts if ground else supply - volts)))
    if not points:
        fail(f"{path} holds no voltages")
    return numpy.array(points)


def colour_of(values, top):
    """Colours of the palette for drops from 0 to top mV."""
    position = numpy.clip(values / top, 0, 1) * (len(PALETTE) - 1)
    low = numpy.minimum(position.astype(int), len(PALETTE) - 2)
    fraction = (position - low)[..., None]
    palette = numpy.array(PALETTE, dtype=float)
    return (palette[low] * (1 - fraction) + palette[low + 1] * fraction).astype(numpy.uint8)


class Picture:
    def __init__(self, width, height):
        self.pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        self.pixels[max(y0, 0):y1, max(x0, 0):x1] = colour

    def frame(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1 + 1, y0 + 1, colour)
        self.fill(x0, y1, x1 + 1, y1 + 1, colour)
        self.fill(x0, y0, x0 + 1, y1 + 1, colour)
        self.fill(x1, y0, x1 + 1, y1 + 1, colour)

    def text(self, x, y, string, colour, size=10, centred=False):
        """Text from KLayout's default font, its top left corner at x, y, with coverage as alpha."""
        glyphs = kdb.TextGenerator.default_generator().text(string, 0.001, size)
        bounds = glyphs.bbox()
        width = bounds.right // 1000 + 2
        if centred:
            x -= width // 2
        coverage = numpy.array(glyphs.rasterize(kdb.Point(0, 0), kdb.Vector(1000, 1000), width, size + 1))
        alpha = (coverage[::-1] / 1e6)[..., None]
        region = self.pixels[y:y + size + 1, x:x + width]
        alpha = alpha[:region.shape[0], :region.shape[1]]
        region[:] = (region * (1 - alpha) + numpy.array(colour) * alpha).astype(numpy.uint8)
        return width

    def save(self, path):
        height, width, _ = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))


def label_of(name):
    """A short name for an SRAM, such as capture 2 or pattern high."""
    parts = [part for part in name.split(".") if part != "u_macro"]
    channel = next((match[1] for match in map(re.compile(r"g_channel\[(\d+)\]").fullmatch, parts) if match), None)
    label = re.sub(r"^u_", "", parts[-1]).replace("_", " ")
    return f"{label} {channel}" if channel is not None else label


def draw(rail, points, layout, top, supply, height, path):
    die, core, srams, loops, pins = layout
    margin, title = 12, 52
    scale = (height - title - margin) / (die[3] - die[1])
    left = margin
    panel = left + round((die[2] - die[0]) * scale) + 24
    picture = Picture(panel + 150, height)

    def to_pixel(x, y):
        return left + round((x - die[0]) * scale), title + round((die[3] - y) * scale)

    def box_pixels(box):
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        return x0, y0, x1, y1

    # DROP RASTER
    inside = ((points[:, 0] >= core[0]) & (points[:, 0] <= core[2]) &
              (points[:, 1] >= core[1]) & (points[:, 1] <= core[3]))
    core_points = points[inside]
    columns = numpy.array([to_pixel(x, y) for x, y in core_points[:, :2]])
    raster = numpy.full(picture.pixels.shape[:2], numpy.nan)
    order = numpy.argsort(core_points[:, 2])
    raster[columns[order, 1], columns[order, 0]] = core_points[order, 2]

    # Pixels between cells take the highest drop next to them, twice over, but never inside an SRAM.
    open_area = numpy.zeros(raster.shape, dtype=bool)
    x0, y0, x1, y1 = box_pixels(core)
    open_area[y0:y1 + 1, x0:x1 + 1] = True
    for _, box in srams:
        x0, y0, x1, y1 = box_pixels(box)
        open_area[y0:y1 + 1, x0:x1 + 1] = False
    for _ in range(2):
        padded = numpy.pad(raster, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:padded.shape[0] - 1 + dy, 1 + dx:padded.shape[1] - 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        neighbour = numpy.max(numpy.nan_to_num(around, nan=-1.0), axis=0)
        empty = numpy.isnan(raster) & open_area & (neighbour >= 0)
        raster[empty] = neighbour[empty]

    # DIE, CORE AND SRAMS
    picture.fill(*box_pixels(die)[:2], *(value + 1 for value in box_pixels(die)[2:]), (235, 235, 235))
    x0, y0, x1, y1 = box_pixels(core)
    picture.fill(x0, y0, x1 + 1, y1 + 1, GREY)
    known = ~numpy.isnan(raster)
    picture.pixels[known] = colour_of(raster[known], top)
    picture.frame(*box_pixels(die), BLACK)
    picture.frame(*box_pixels(core), (90, 90, 90))
    for name, box in srams:
        x0, y0, x1, y1 = box_pixels(box)
        picture.frame(x0, y0, x1, y1, BLACK)
        picture.text((x0 + x1) // 2, (y0 + y1) // 2 - 5, label_of(name), BLACK, size=9, centred=True)

    # LOOPS
    for (kind, index), box in sorted(loops.items()):
        colour = RED if kind == "NCO" else WHITE
        x0, y0, x1, y1 = box_pixels(box)
        picture.frame(x0, y0, x1, y1, colour)
        if kind == "NCO":
            picture.text(x0 + 2, y0 + 2, f"NCO {index}", colour, size=9)

    # SUPPLY PADS AND WORST POINT
    for shape in pins[rail]:
        x0, y0, x1, y1 = box_pixels(shape)
        picture.fill(x0, y0, x1 + 1, y1 + 1, BLACK)
    worst = points[numpy.argmax(points[:, 2])]
    x, y = to_pixel(worst[0], worst[1])
    picture.fill(x - 6, y, x + 7, y + 1, BLACK)
    picture.fill(x, y - 6, x + 1, y + 7, BLACK)

    # TITLE
    # KLayout's default font has capitals only, so the units are spelled out to keep mV from reading as MV.
    picture.text(left, 8, f"{rail} static drop at the virus current", BLACK, size=14)
    picture.text(left, 30, f"worst {worst[2]:.2f} millivolts, {100 * worst[2] / 1e3 / supply:.2f}% of {supply:g} volts",
                 BLACK, size=10)

    # COLOUR SCALE
    bar_top, bar_bottom = title + 20, title + 300
    picture.text(panel, title, "millivolts", BLACK, size=10)
    for row in range(bar_top, bar_bottom + 1):
        value = top * (bar_bottom - row) / (bar_bottom - bar_top)
        picture.fill(panel, row, panel + 18, row + 1, colour_of(numpy.array([value]), top)[0])
    picture.frame(panel, bar_top, panel + 17, bar_bottom, BLACK)
    step = 0.5 if top <= 5 else 1.0 if top <= 10 else 5.0
    tick = 0.0
    while tick <= top + 1e-9:
        row = bar_bottom - round(tick / top * (bar_bottom - bar_top))
        picture.fill(panel + 18, row, panel + 23, row + 1, BLACK)
        picture.text(panel + 26, row - 5, f"{tick:.1f}", BLACK, size=10)
        tick += step

    # LEGEND
    row = bar_bottom + 30
    for colour, text, filled in ((BLACK, f"{rail} pad", True), (WHITE, "offset accumulator", False),
                                 (RED, "NCO", False), (BLACK, "worst point", None), (GREY, "no data, SRAM", True)):
        if filled is None:
            picture.fill(panel, row + 5, panel + 13, row + 6, colour)
            picture.fill(panel + 6, row - 1, panel + 7, row + 12, colour)
        elif filled:
            picture.fill(panel, row, panel + 13, row + 12, colour)
        else:
            picture.fill(panel, row, panel + 13, row + 12, (120, 120, 120))
            picture.frame(panel, row, panel + 12, row + 11, colour)
        picture.text(panel + 18, row + 1, text, BLACK, size=9)
        row += 20
    picture.save(path)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell and macro placed")
    parser.add_argument("--voltages", required=True, help="folder of NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--power-map", required=True, help="PNG of the power rail")
    parser.add_argument("--ground-map", required=True, help="PNG of the ground rail")
    parser.add_argument("--height", type=int, default=600, help="pixels")
    options = parser.parse_args()

    macros = read_lef(options.lef)
    layout = read_def(options.def_file, macros, [options.power, options.ground])
    folder = Path(options.voltages)
    drops = {options.power: read_drops(folder / f"{options.power}.voltage.csv", options.supply, ground=False),
             options.ground: read_drops(folder / f"{options.ground}.voltage.csv", options.supply, ground=True)}

    # Both maps share one scale, rounded up to half a millivolt.
    top = max(0.5, numpy.ceil(2 * max(points[:, 2].max() for points in drops.values())) / 2)
    for rail, path in ((options.power, options.power_map), (options.ground, options.ground_map)):
        worst = draw(rail, drops[rail], layout, top, options.supply, options.height, path)
        print(f"{rail}: {len(drops[rail])} points, worst {worst[2]:.2f} mV at {worst[0]:.1f}, {worst[1]:.1f}, "
              f"map in {path} ({Path(path).stat().st_size // 1024} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
