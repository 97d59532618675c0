#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

from layout_files import (FILLERS, TURNED, fail, macro_class, need, placed_components, plain, read_lef,
                          read_table, supply_pins, units)

SPACING_UM = 100.0
WORST_POINTS = 5


def read_pad_masters(paths):
    """Size of each master of class PAD. The IR analysis leaves out their own power."""
    for path in paths:
        need(path)
    masters = {name: macro["size"] for name, macro in read_lef(paths).items()
               if macro_class(macro) == "PAD" and macro["size"] is not None}
    if not masters:
        fail("no pad cell in the LEF given")
    return masters


def read_def(path, rails):
    """Master and origin of every component, and the pin shapes of the supply nets in um."""
    text = need(path).read_text()
    scale = units(text)
    if scale is None:
        fail(f"{path} has no UNITS")
    components = {name: (master, x, y, orient)
                  for name, master, x, y, orient, _ in placed_components(text, path, scale)}
    return components, supply_pins(text, path, scale, rails)


def read_power(path, pad_masters):
    """Core and pad power in W from the per-instance power of the virus run."""
    core = pads = 0.0
    header, rows = read_table(need(path), delimiter="\t")
    if header[:2] != ["instance", "cell"] or "total_w" not in header:
        fail(f"{path}: header {header} lacks instance, cell and total_w")
    column = header.index("total_w")
    for number, row in rows:
        try:
            watts = float(row[column])
        except ValueError:
            fail(f"{path} line {number}: power {row[column]!r} is not a number")
        if row[1] in pad_masters:
            pads += watts
        else:
            core += watts
    if core <= 0:
        fail(f"{path} gives no core power")
    return core, pads


def read_voltages(path, supply, ground):
    """Drop in mV at every terminal of one voltage file."""
    points = []
    header, rows = read_table(need(path))
    header = [field.strip() for field in header]
    wanted = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    if header != wanted:
        fail(f"{path}: header {header}, expected {wanted}")
    for number, row in rows:
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            fail(f"{path} line {number}: not a number in {row}")
        drop = 1e3 * (volts if ground else supply - volts)
        points.append((drop, x, y, row[2], plain(row[0]), row[1]))
    if not points:
        fail(f"{path} holds no voltages")
    return points


def pad_currents(path, shapes):
    """Current in A into the grid at each pin shape: the sum over the resistors that leave the shape."""
    currents = [0.0] * len(shapes)
    header, rows = read_table(need(path))
    header = [field.strip() for field in header]
    if len(header) != 7 or header[-1] != "Current":
        fail(f"{path}: header {header} is not two nodes and a current")
    for number, row in rows:
        try:
            x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
        except ValueError:
            fail(f"{path} line {number}: not a number in {row}")
        for index, (_, _, _, box) in enumerate(shapes):
            first = box[0] <= x0 <= box[2] and box[1] <= y0 <= box[3]
            second = box[0] <= x1 <= box[2] and box[1] <= y1 <= box[3]
            if first != second:
                currents[index] += abs(amps)
    return currents


def nearest_pad(x, y, components, pad_masters):
    """The pad cell whose centre is closest to a pin shape, to name it."""
    pads = []
    for name, (master, left, bottom, orient) in components.items():
        if master in pad_masters:
            width, height = pad_masters[master]
            if orient in TURNED:
                width, height = height, width
            pads.append((math.hypot(left + width / 2 - x, bottom + height / 2 - y), name))
    return min(pads)[1]


def hot_spots(points, components):
    """The worst point of each hot spot, skipping cells that only fill."""
    chosen = []
    for point in sorted(points, reverse=True):
        master = components.get(point[4], ("",))[0]
        if FILLERS.search(point[4]) or FILLERS.search(master):
            continue
        if all(math.hypot(point[1] - other[1], point[2] - other[2]) >= SPACING_UM for other in chosen):
            chosen.append(point)
        if len(chosen) == WORST_POINTS:
            break
    return chosen


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(f"{str(cell):{width}s}" for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]


def clock_section(path):
    """The header, table and verdict of the clock tree drop check, as it wrote them."""
    lines = need(path).read_text().splitlines()
    head = next((number for number, line in enumerate(lines) if re.match(r"\d+ clock tree cells, limit ", line)), None)
    verdict = next((line for line in lines if re.match(r"(PASS|FAIL) ", line)), None)
    if head is None or verdict is None:
        fail(f"{path} has no clock tree summary or no PASS or FAIL line")
    rows = []
    for line in lines[head + 2:]:
        if re.match(r"(PASS|FAIL) ", line):
            break
        if not re.fullmatch(r"\S+\s+\S+\s+-?\d+\.\d\s+-?\d+\.\d\s+-?\d+\.\d", line.strip()):
            fail(f"{path}: line not understood: {line}")
        rows.append(line)
    if not rows:
        fail(f"{path} lists no clock tree cell")
    worst = float(rows[0].split()[2])
    return lines[head:head + 2] + rows + [verdict], worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the pads")
    parser.add_argument("--clock-log", required=True, help="output of the clock tree drop check")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--limit-percent", type=float, required=True, help="per rail, at the scaled current")
    parser.add_argument("--clock-limit-percent", type=float, required=True, help="at the scaled current")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the virus current")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    folder = Path(options.signoff)
    rails = (options.power, options.ground)
    pad_masters = read_pad_masters(options.lef)
    core_watts, pad_watts = read_power(folder / "power" / "instances.tsv", pad_masters)
    components, pins = read_def(options.def_file, rails)
    clock_lines, clock_worst = clock_section(options.clock_log)
    virus_amps = core_watts / options.supply
    scale = options.scale
    limit_mv = options.limit_percent / 100 * options.supply * 1e3

    lines = [f"Static IR drop at the power virus, from the sign-off run in {folder}", ""]
    lines += textwrap.wrap(
        f"The virus draws {1e3 * (core_watts + pad_watts):.2f} mW, {1e3 * pad_watts:.2f} mW of it in the pad cells, "
        f"whose supply the analysis leaves out. The core draws {1e3 * core_watts:.2f} mW, or {1e3 * virus_amps:.2f} mA "
        f"at {options.supply:g} V. Static drop is linear in current, so the drop at {scale:g} times the virus current "
        f"is {scale:g} times the drop at the virus current. The limit is {options.limit_percent:g}% "
        f"({limit_mv:.2f} mV) "
        f"per rail at {scale:g} times the virus current, or {options.limit_percent / scale:g}% "
        f"({limit_mv / scale:.2f} mV) at the virus current.", 100)
    lines.append("")

    # DROP PER RAIL
    rail_rows = []
    spots = {}
    supply_rows = []
    totals = {}
    for rail in rails:
        points = read_voltages(folder / "ir" / f"{rail}.voltage.csv", options.supply, ground=rail == options.ground)
        worst = max(points)
        spots[rail] = hot_spots(points, components)
        percent = 100 * worst[0] / 1e3 / options.supply
        rail_rows.append((rail, f"{worst[0]:.2f}", f"{percent:.2f}", f"{scale * worst[0]:.2f}",
                          f"{scale * percent:.2f}", f"{limit_mv:.2f}", f"{limit_mv - scale * worst[0]:.2f}"))

        # Current into the grid at each pin shape of the rail
        shapes = pins[rail]
        currents = pad_currents(folder / "ir" / f"{rail}.current.csv", shapes)
        totals[rail] = sum(currents)
        for amps, (layer, x, y, _) in sorted(zip(currents, shapes), reverse=True):
            supply_rows.append((rail, nearest_pad(x, y, components, pad_masters), f"{x:.1f}", f"{y:.1f}", layer,
                                f"{1e3 * amps:.2f}", f"{100 * amps / totals[rail]:.1f}"))

    lines += ["DROP PER RAIL"]
    lines += table(("rail", "drop mV", "% of supply", f"at {scale:g}x mV", f"at {scale:g}x %",
                    f"limit at {scale:g}x mV", "margin mV"), rail_rows)
    lines += ["", "CURRENT AT EACH SUPPLY PAD",
              "Current into the grid at each pin shape, at the virus current. The drop is referred to these shapes."]
    lines += table(("rail", "pad", "x um", "y um", "layer", "mA", "share %"), supply_rows)
    lines += [""] + textwrap.wrap(
        "The pads deliver " + " and ".join(f"{1e3 * amps:.2f} mA on {rail}" for rail, amps in totals.items())
        + f", against the {1e3 * virus_amps:.2f} mA that the power report gives for the core.", 100)

    # WORST POINTS
    lines += ["", "WORST POINTS",
              f"The worst point of each hot spot, at least {SPACING_UM:g} um apart, filler and decap cells left out."]
    spot_rows = []
    for rail in rails:
        for drop, x, y, layer, instance, terminal in spots[rail]:
            master = components.get(instance, ("unknown",))[0]
            spot_rows.append((rail, f"{drop:.3f}", f"{x:.2f}", f"{y:.2f}", layer, f"{instance}/{terminal}", master))
    lines += table(("rail", "drop mV", "x um", "y um", "layer", "terminal", "cell"), spot_rows)

    # CLOCK TREE CELLS
    clock_limit_mv = options.clock_limit_percent / 100 * options.supply * 1e3
    lines += ["", "CLOCK TREE CELLS", f"From {options.clock_log}, VDD and VSS drops added, at the virus current:", ""]
    lines += clock_lines
    lines += ["", f"At {scale:g} times the virus current the worst cell drops {scale * clock_worst:.1f} mV, "
              f"against {clock_limit_mv:.2f} mV ({options.clock_limit_percent:g}% of {options.supply:g} V).", ""]

    Path(options.report).write_text("\n".join(lines))
    for row in rail_rows:
        print(f"{row[0]}: {row[1]} mV at the virus current, {row[3]} mV at {scale:g} times it")
    print(f"report in {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
