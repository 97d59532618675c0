#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

from layout_files import FILLERS, fail, macro_class, need, plain, read_lef, read_table

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MIN_CURRENT_STEP = 3e-6  # A, between the two stacks of a pair


def ends_cleanly(path):
    with open(need(path), "rb") as stream:
        stream.seek(0, 2)
        if stream.tell() == 0:
            fail(f"{path} is empty")
        stream.seek(-1, 2)
        if stream.read() != b"\n":
            fail(f"{path} ends within a line")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path} line {line}: {text!r} is not a number")


def read_tech(path):
    """Metal and cut layers bottom up, with the resistance of one cut."""
    layers = []
    cut_ohms = {}
    layer = kind = None
    with open(need(path)) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer, kind = words[1], None
            elif layer and words[:1] == ["TYPE"]:
                kind = words[1].rstrip(";")
                if kind in ("ROUTING", "CUT"):
                    layers.append((layer, kind))
            elif layer and kind == "CUT" and words[:1] == ["RESISTANCE"]:
                cut_ohms[layer] = float(words[1].rstrip(";"))
            elif words[:2] == ["END", layer]:
                layer = None
    if not any(kind == "ROUTING" for _, kind in layers):
        fail(f"{path} defines no routing layer")
    return layers, cut_ohms


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match[1]


def read_def(path, nets, strap_layer):
    """Rail grid, component masters, via arrays, and the straps and vias of each supply net, in um."""
    text = need(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    scale = int(units[1])

    # RAIL GRID FROM THE ROWS
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if len(heights) < 2:
        fail(f"{path} has fewer than two row heights")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    grid = (heights[0] / scale, pitch / scale)

    # MASTERS
    masters = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", statement)
        if match:
            masters[plain(match[1])] = match[2]
        elif statement.strip():
            fail(f"{path}: component not understood: {statement.strip()[:80]}")

    # VIA ARRAYS
    arrays = {}
    for statement in section(text, "VIAS", path).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*- (\S+) .*\+ LAYERS \S+ (\S+) \S+ .*\+ ROWCOL (\d+) (\d+)", statement)
        if not match:
            fail(f"{path}: via not understood: {statement.strip()[:80]}")
        arrays[match[1]] = (match[2], int(match[3]) * int(match[4]))

    # STRAPS AND VIAS OF EACH NET
    straps = {net: {} for net in nets}
    vias = {net: collections.defaultdict(list) for net in nets}
    specialnets = section(text, "SPECIALNETS", path)
    for statement in specialnets.split(";"):
        net = re.match(r"\s*- (\S+)", statement)
        if not net or net[1] not in straps:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\S+)(?: (\S+) (\S+) \))?",
                                statement):
            layer, width, shape, x, y, second, end_x, _ = wire.groups()
            if second in arrays:
                vias[net[1]][(int(x), int(y))].append(second)
            elif layer == strap_layer and shape == "STRIPE" and second == "(" and end_x in ("*", x):
                straps[net[1]][int(x) / scale] = int(width) / scale / 2
    for net in nets:
        if not straps[net]:
            fail(f"{path} has no {strap_layer} strap of {net}")
    return grid, masters, arrays, straps, vias, scale


def read_voltages(path, supply, ground):
    """Instance, x, y and drop in mV at every cell terminal."""
    ends_cleanly(path)
    points = []
    header, rows = read_table(need(path))
    header = [field.strip() for field in header]
    if header != VOLTAGE_HEADER:
        fail(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
    for line, row in rows:
        x, y, volts = (number(field, path, line) for field in row[3:6])
        drop = 1e3 * (volts if ground else supply - volts)
        points.append((plain(row[0]), x, y, drop))
    if not points:
        fail(f"{path} holds no voltages")
    return points


def read_stack_currents(path, straps, cut_bottom, cut_top, rail_of):
    """Current in A through the top cut of each stack, by strap and rail."""
    ends_cleanly(path)
    positions = sorted(straps)
    currents = collections.defaultdict(float)
    header, rows = read_table(need(path))
    header = [field.strip() for field in header]
    if len(header) != 7 or header[-1] != "Current":
        fail(f"{path}: header {header} is not two nodes and a current")
    for line, row in rows:
        x, y, _, _, amps = (number(field, path, line) for field in row[1:3] + row[4:])
        if {row[0], row[3]} != {cut_bottom, cut_top}:
            continue
        strap = on_strap(x, positions, straps)
        if strap is not None:
            currents[strap, rail_of(y)] += abs(amps)
    if not currents:
        fail(f"{path} has no current between {cut_bottom} and {cut_top} under a strap")
    return currents


def on_strap(x, positions, straps):
    index = bisect.bisect_left(positions, x)
    for strap in positions[max(index - 1, 0):index + 1]:
        if abs(x - strap) <= straps[strap]:
            return strap
    return None


def mean(values):
    return sum(values) / len(values)


def split_rail(net, points, currents, straps, masters, rail_of):
    """Drop at the worst cell, divided between the ring, the strap, the stack and the rail."""
    positions = sorted(straps)
    under = collections.defaultdict(list)
    for _, x, y, drop in points:
        strap = on_strap(x, positions, straps)
        if strap is not None:
            under[strap, rail_of(y)].append(drop)
    under = {key: mean(drops) for key, drops in under.items()}

    # STACK RESISTANCE
    # Stacks of one net stand on every second rail. Two neighbouring stacks see nearly the same strap voltage,
    # so the difference of their cell drops over the difference of their currents gives the stack resistance.
    pairs = []
    for (strap, rail), amps in currents.items():
        other = (strap, rail + 2)
        if (strap, rail) in under and other in under and other in currents:
            step = currents[other] - amps
            if abs(step) > MIN_CURRENT_STEP:
                pairs.append((step, 1e-3 * (under[other] - under[strap, rail])))
    if not pairs:
        fail(f"{net}: no pair of neighbouring stacks to fit the stack resistance")
    ohms = sum(step * volts for step, volts in pairs) / sum(step * step for step, _ in pairs)

    # STRAP VOLTAGE ABOVE EACH STACK
    node = {key: under[key] - 1e3 * amps * ohms for key, amps in currents.items() if key in under}

    # WORST CELL AND ITS STACK
    functional = [point for point in points
                  if not FILLERS.search(point[0]) and not FILLERS.search(masters.get(point[0], ""))]
    if not functional:
        fail(f"{net}: no functional cell in the voltage file")
    name, x, y, worst = max(functional, key=lambda point: point[3])
    rail = rail_of(y)
    feeding = sorted((strap for strap in positions if (strap, rail) in node), key=lambda strap: abs(strap - x))
    if not feeding:
        fail(f"{net}: no stack on the rail of {name} at y {y:.2f}")
    # Of the two nearest stacks on the rail, follow the one whose cells sit closest in drop to the worst cell.
    # A break in the analysis network between the cell and the other stack would otherwise count as rail drop.
    strap = max(feeding[:2], key=lambda strap: under[strap, rail])
    ends = sorted(key[1] for key in node if key[0] == strap)
    ring = mean([node[strap, ends[0]], node[strap, ends[-1]]])
    stack = 1e3 * currents[strap, rail] * ohms
    parts = [ring, node[strap, rail] - ring, stack, worst - under[strap, rail]]
    return {"name": name, "x": x, "y": y, "worst": worst, "strap": strap, "rail": rail, "ends": ends,
            "end_drops": (node[strap, ends[0]], node[strap, ends[-1]]), "amps": currents[strap, rail],
            "ohms": ohms, "pairs": len(pairs), "parts": parts}


def kit_ohms(stack_vias, arrays, cut_ohms, path):
    """Stack resistance from the cut resistance of the kit, cuts in parallel and layers in series."""
    total = 0.0
    for via in stack_vias:
        cut, count = arrays[via]
        if cut not in cut_ohms:
            fail(f"{path} gives no resistance for {cut}")
        total += cut_ohms[cut] / count
    return total


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the pads and macros")
    parser.add_argument("--supply", type=float, default=1.08, help="volts")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--strap-layer", default="TopMetal1")
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    nets = (options.power, options.ground)
    folder = Path(options.signoff) / "ir"
    files = {net: (folder / f"{net}.voltage.csv", folder / f"{net}.current.csv") for net in nets}
    for path in [options.def_file, options.tech_lef] + options.lef + [path for pair in files.values() for path in pair]:
        need(path)

    # Voltages first, as they are the likeliest to be cut short
    voltages = {net: read_voltages(files[net][0], options.supply, net == options.ground) for net in nets}

    layers, cut_ohms = read_tech(options.tech_lef)
    metals = [layer for layer, kind in layers if kind == "ROUTING"]
    if options.strap_layer not in metals[1:]:
        fail(f"{options.tech_lef} has no routing layer {options.strap_layer} above another")
    rail_layer = metals[0]
    cut_bottom = metals[metals.index(options.strap_layer) - 1]
    names = [layer for layer, _ in layers]
    stack_cuts = names[names.index(rail_layer):names.index(options.strap_layer)]
    grid, masters, arrays, straps, vias, scale = read_def(options.def_file, nets, options.strap_layer)

    def rail_of(y):
        return round((y - grid[0]) / grid[1])

    # COMPLETENESS
    # The files carry no trailer, so a file cut at the end of a line is only found by what it lacks. Every
    # component but the bond pads (class COVER) has a supply terminal, and every stack a current in its top cut.
    classes = {name: macro_class(macro) for name, macro in read_lef(options.lef).items()}
    for net in nets:
        seen = {name for name, _, _, _ in voltages[net]}
        missing = sorted(name for name, master in masters.items()
                         if name not in seen and classes.get(master) != "COVER")
        if missing:
            fail(f"{files[net][0]} has no voltage for {len(missing)} components, {missing[0]} among them")

    # SPLIT PER NET
    results = {}
    for net in nets:
        currents = read_stack_currents(files[net][1], straps[net], cut_bottom, options.strap_layer, rail_of)
        top_cut = names[names.index(options.strap_layer) - 1]
        stacks = {(x / scale, rail_of(y / scale)) for (x, y), placed in vias[net].items()
                  if x / scale in straps[net] and any(arrays[via][0] == top_cut for via in placed)}
        missing = sorted(stacks - set(currents))
        if missing:
            fail(f"{files[net][1]} has no current for {len(missing)} stacks, "
                 f"the first at x {missing[0][0]:.2f} on rail {missing[0][1]}")
        result = split_rail(net, voltages[net], currents, straps[net], masters, rail_of)
        point = (round(result["strap"] * scale), round((grid[0] + result["rail"] * grid[1]) * scale))
        if not vias[net].get(point):
            fail(f"{options.def_file}: no via of {net} at {point} under the strap")
        stack_vias = [via for via in vias[net][point] if arrays[via][0] in stack_cuts]
        result["kit"] = kit_ohms(stack_vias, arrays, cut_ohms, options.tech_lef)
        results[net] = result

    # TABLES
    labels = ["pads and core ring, up to the ends of the strap", "TopMetal straps", f"via stack down to {rail_layer}",
              f"{rail_layer} rail"]
    rows = [["part"] + [heading for net in nets for heading in (f"{net} uV", "share")]]
    for index, label in enumerate(labels):
        row = [label]
        for net in nets:
            part = results[net]["parts"][index]
            row += [f"{1e3 * part:,.0f}", f"{100 * part / results[net]['worst']:.1f}%"]
        rows.append(row)
    rows.append(["worst cell"] + [cell for net in nets for cell in (f"{1e3 * results[net]['worst']:,.0f}", "")])

    path_rows = [["path"] + list(nets)]
    columns = []
    for net in nets:
        result = results[net]
        south, north = result["ends"][0], result["ends"][-1]
        columns.append([
            result["name"],
            f"{result['x']:.2f}, {result['y']:.2f}",
            f"{result['strap']:.2f}",
            f"{abs(result['x'] - result['strap']):.1f}",
            f"{grid[0] + south * grid[1]:.2f}, {grid[0] + north * grid[1]:.2f}",
            ", ".join(f"{1e3 * drop:,.0f}" for drop in result["end_drops"]),
            f"{1e6 * result['amps']:.1f}",
            f"{result['ohms']:.2f}",
            f"{result['pairs']:,}",
            f"{result['kit']:.2f}"])
    labels = ["worst cell", "terminal x, y um", "feeding strap x um", "distance along the rail um",
              "strap ends y um", "drop at the strap ends uV", "stack current uA", "stack resistance fitted ohm",
              "pairs of stacks in the fit", "stack resistance of the kit ohm"]
    for index, label in enumerate(labels):
        path_rows.append([label] + [column[index] for column in columns])

    lines = [f"IR drop split at the worst cell, sign-off run in {Path(options.signoff)}",
             f"Static drop at the virus current, supply {options.supply:g} V", ""]
    lines += table(rows) + [""] + table(path_rows)
    Path(options.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
