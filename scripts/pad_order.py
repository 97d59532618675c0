#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_files import die_area, fail, footprint, placed_components, plain, read_lef, section

SIDES = ("south", "east", "north", "west")


def read_def(path, macros):
    """Die, ring cells and the net on the pad pin of each ring cell."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    text = Path(path).read_text()
    scale, die = die_area(text, path)

    cells = {}
    for name, master, x, y, orient, statement in placed_components(text, path, scale, cover=True):
        if master not in macros or macros[master]["size"] is None:
            continue
        cells[name] = {"master": master, "class": macros[master]["class"], "orient": orient,
                       "box": footprint(x, y, macros[master]["size"], orient), "statement": statement}

    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for statement in section(text, name, path):
            if not statement.startswith("- "):
                fail(f"{path}: net not understood: {statement[:80]}")
            head = statement.split("+")[0]
            net = plain(head.split()[1])
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if pin == "pad" and plain(inst) in cells:
                    nets[plain(inst)] = net
    header = re.findall(r"^(?:VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) .*\n",
                        text[:text.index("COMPONENTS")], re.M)
    return die, cells, nets, "".join(header)


def is_pad(cell):
    return cell["class"].startswith("PAD") and cell["class"] != "PAD SPACER"


def side_of(box, die):
    gaps = {"south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3], "west": box[0] - die[0]}
    return min(gaps, key=gaps.get)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bond_pad_of(pad, side, bond_pads):
    """The bond pad outside the pad cell, within its span along the edge."""
    x0, y0, x1, y1 = pad["box"]
    found = []
    for name, bond in bond_pads.items():
        x, y = centre(bond["box"])
        outside = {"south": x0 <= x <= x1 and y < y0, "north": x0 <= x <= x1 and y > y1,
                   "west": y0 <= y <= y1 and x < x0, "east": y0 <= y <= y1 and x > x1}[side]
        if outside:
            distance = abs(x - (x0 + x1) / 2) + abs(y - (y0 + y1) / 2)
            found.append((distance, name))
    return min(found)[1] if found else None


def ring(die, cells, nets):
    """Every pad with its side, bond pad and net, counter-clockwise from the south-west corner."""
    pads = {name: cell for name, cell in cells.items() if is_pad(cell)}
    bond_pads = {name: cell for name, cell in cells.items() if cell["class"] == "COVER"}
    if not pads:
        fail("no pad cell in the DEF")

    rows = []
    used = {}
    for name, pad in pads.items():
        side = side_of(pad["box"], die)
        bond = bond_pad_of(pad, side, bond_pads)
        if bond is None:
            fail(f"{name} on the {side} side has no bond pad beside it")
        if bond in used:
            fail(f"{bond} lies beside both {used[bond]} and {name}")
        used[bond] = name
        candidates = {nets[inst] for inst in (name, bond) if inst in nets}
        if len(candidates) != 1:
            fail(f"{name} and its bond pad {bond} are on the nets {sorted(candidates) or 'none'}")
        rows.append({"side": side, "instance": name, "net": candidates.pop(), "cell": pad["master"],
                     "bond": bond, "centre": centre(bond_pads[bond]["box"]), "pad_centre": centre(pad["box"])})
    spare = set(bond_pads) - set(used)
    if spare:
        fail(f"{len(spare)} bond pads lie beside no pad, such as {sorted(spare)[0]}")

    # COUNTER-CLOCKWISE ORDER
    along = {"south": lambda row: row["pad_centre"][0], "east": lambda row: row["pad_centre"][1],
             "north": lambda row: -row["pad_centre"][0], "west": lambda row: -row["pad_centre"][1]}
    ordered = []
    for side in SIDES:
        ordered += sorted([row for row in rows if row["side"] == side], key=along[side])
    return ordered


def write_csv(rows, path):
    with open(path, "w") as stream:
        stream.write("# position counts counter-clockwise from the south-west corner, bond pad centres in um\n")
        stream.write("position,side,instance,net,cell,bond_pad_x,bond_pad_y\n")
        for position, row in enumerate(rows, start=1):
            x, y = row["centre"]
            stream.write(f"{position},{row['side']},{row['instance']},{row['net']},{row['cell']},{x:.2f},{y:.2f}\n")


def read_spec(path):
    """Side and pad names of the specification's Pads table, in the order it gives them."""
    if not Path(path).is_file():
        fail(f"no file {path}")
    lines = Path(path).read_text().splitlines()
    start = next((number for number, line in enumerate(lines[:-1])
                  if line.strip() == "Pads" and re.fullmatch(r"[~=\-^]{4,}", lines[number + 1].strip())), None)
    if start is None:
        fail(f"{path} has no Pads section")
    table = next((number for number in range(start, len(lines)) if lines[number].strip() == ".. list-table::"), None)
    if table is None:
        fail(f"{path}: the Pads section has no list-table")

    rows = []
    for line in lines[table + 1:]:
        stripped = line.strip()
        if stripped.startswith(":") or (not stripped and not rows):
            continue
        if not stripped:
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            fail(f"{path}: Pads table line not understood: {stripped}")
    if not rows or [cell.lower() for cell in rows[0]] != ["side", "pads", "order"]:
        fail(f"{path}: the Pads table has no side, pads and order columns")

    spec = {}
    for row in rows[1:]:
        if len(row) != 3 or row[0] not in SIDES or not row[1].isdigit():
            fail(f"{path}: Pads table row not understood: {row}")
        names = []
        for entry in row[2].split(","):
            entry = entry.strip().strip("`")
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
            if bus:
                first, last = int(bus[2]), int(bus[3])
                step = -1 if first > last else 1
                names += [f"{bus[1]}[{bit}]" for bit in range(first, last + step, step)]
            elif re.fullmatch(r"\w+", entry):
                names.append(entry)
            else:
                fail(f"{path}: pad {entry!r} on the {row[0]} side not understood")
        if len(names) != int(row[1]):
            fail(f"{path}: the {row[0]} side counts {row[1]} pads but lists {len(names)}")
        spec[row[0]] = names
    return spec


def compare(rows, spec):
    """The specification gives west and east north to south, north and south west to east."""
    failures = 0
    for side in SIDES:
        layout = [row for row in rows if row["side"] == side]
        if side in ("east", "north"):
            layout.reverse()
        wanted = spec.get(side, [])
        if len(layout) != len(wanted):
            print(f"FAIL {side}: the layout has {len(layout)} pads, the specification {len(wanted)}")
            failures += 1
        for index, (row, name) in enumerate(zip(layout, wanted), start=1):
            if row["net"] != name:
                print(f"FAIL {side} pad {index}: the layout has {row['net']} ({row['instance']}), "
                      f"the specification has {name}")
                failures += 1
    return failures


def write_excerpt(header, die, cells, nets, swap, path):
    """The pad ring alone, with two pads and their bond pads trading places."""
    bond_pads = {name: cell for name, cell in cells.items() if cell["class"] == "COVER"}
    first, second = swap
    bonds = {}
    for name in swap:
        if name not in cells or not is_pad(cells[name]):
            fail(f"no pad {name} to swap")
        bonds[name] = bond_pad_of(cells[name], side_of(cells[name]["box"], die), bond_pads)
        if bonds[name] is None:
            fail(f"{name} has no bond pad beside it")
    statements = {name: cell["statement"] for name, cell in cells.items() if is_pad(cell) or cell["class"] == "COVER"}
    placement = re.compile(r"\+ (FIXED|PLACED|COVER) \( -?\d+ -?\d+ \) \S+")
    for one, other in ((first, second), (bonds[first], bonds[second])):
        place_one = placement.search(statements[one])[0]
        place_other = placement.search(statements[other])[0]
        statements[one] = statements[one].replace(place_one, place_other)
        statements[other] = statements[other].replace(place_other, place_one)
    by_net = {}
    for inst, net in nets.items():
        by_net.setdefault(net, []).append(inst)
    with open(path, "w") as stream:
        stream.write(header)
        stream.write(f"COMPONENTS {len(statements)} ;\n")
        stream.writelines(f"    {statements[name]} ;\n" for name in sorted(statements))
        stream.write(f"END COMPONENTS\nSPECIALNETS {len(by_net)} ;\n")
        for net in sorted(by_net):
            connections = " ".join(f"( {inst} pad )" for inst in sorted(by_net[net]))
            stream.write(f"    - {net} {connections} ;\n")
        stream.write("END SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the pads and bond pads")
    parser.add_argument("--csv", help="pad order table to write")
    parser.add_argument("--spec", help="specification with the Pads table to compare with")
    parser.add_argument("--swap", nargs=2, metavar="PAD", help="pads to swap in the excerpt")
    parser.add_argument("--excerpt", help="write the pad ring alone, with --swap applied")
    options = parser.parse_args()

    macros = read_lef(options.lef)
    die, cells, nets, header = read_def(options.def_file, macros)
    if options.excerpt:
        if not options.swap:
            fail("--excerpt needs --swap")
        write_excerpt(header, die, cells, nets, options.swap, options.excerpt)
        print(f"{options.swap[0]} and {options.swap[1]} swapped in {options.excerpt}")
        return 0

    rows = ring(die, cells, nets)
    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)
    print(f"{len(rows)} pads: {counts}")
    if options.csv:
        write_csv(rows, options.csv)
        print(f"pad order written to {options.csv}")
    if options.spec:
        failures = compare(rows, read_spec(options.spec))
        if failures:
            return 1
        print(f"PASS the pad order of all {len(rows)} pads matches the specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
