#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_files import fail, macro_class, plain, read_lef, read_table, section

CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp")
MUX_CELLS = re.compile(r"sg13g2_mux2")


def read_def(path, macros):
    """Master of each component, and the connections of each signal net."""
    text = Path(path).read_text()
    masters = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: component not understood: {statement[:80]}")
        if words[2] not in macros:
            fail(f"{path}: {words[1]} is a {words[2]}, which no LEF given describes")
        masters[plain(words[1])] = words[2]
    nets = {}
    for statement in section(text, "NETS", path):
        words = statement.split()
        if words[0] != "-":
            fail(f"{path}: net not understood: {statement[:80]}")
        head = statement.split(" + ")[0]
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return masters, nets


def clock_cells(masters, nets, macros):
    """Every cell that drives a clock pin, directly or through the buffers, inverters, clock gates and clock
    muxes of a tree. Pads are left out, since their core supply is not on the grid."""
    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        return macros[masters[inst]]["pins"].get(pin, "")

    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    pending = [net for net, connections in nets.items()
               if any(pin in CLOCK_PINS and direction(inst, pin) == "INPUT" for inst, pin in connections)]
    if not pending:
        fail("no net reaches a clock pin")
    found = {}
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in nets[net] if direction(inst, pin) == "OUTPUT"]
        for inst, pin in drivers:
            master = masters[inst]
            if macro_class(macros[master]) == "PAD":
                continue
            found[inst] = master
            if PASS_CELLS.match(master):
                inputs = [name for name, kind in macros[master]["pins"].items() if kind == "INPUT"]
            elif GATE_CELLS.match(master):
                inputs = ["CLK"]
            elif MUX_CELLS.match(master):
                inputs = ["A0", "A1"]
            else:
                inputs = []
            pending += [net_of[(inst, name)] for name in inputs if (inst, name) in net_of]
    return found


def read_voltages(path, ground):
    """The worst voltage of each instance in one voltage file: the lowest on a power net, the highest on a
    ground net. Any row that does not parse fails the check."""
    if not path.is_file():
        fail(f"no voltage file {path}")
    worst = {}
    header, rows = read_table(path)
    header = [field.strip() for field in header]
    names = [name for name in ("Instance", "Instance name") if name in header]
    if not names or "Voltage" not in header:
        fail(f"{path}: header {header} has no Instance and Voltage columns")
    instance_column = header.index(names[0])
    voltage_column = header.index("Voltage")
    for number, row in rows:
        instance = plain(row[instance_column].strip())
        try:
            volts = float(row[voltage_column])
        except ValueError:
            fail(f"{path} line {number}: voltage {row[voltage_column]!r} is not a number")
        if not instance:
            fail(f"{path} line {number}: no instance")
        if instance not in worst or (volts > worst[instance] if ground else volts < worst[instance]):
            worst[instance] = volts
    if not worst:
        fail(f"{path} holds no voltages")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--voltages", required=True, help="folder of NET.voltage.csv")
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    options = parser.parse_args()

    for path in [options.def_file] + options.lef:
        if not Path(path).is_file():
            fail(f"no file {path}")
    macros = read_lef(options.lef)
    masters, nets = read_def(options.def_file, macros)
    cells = clock_cells(masters, nets, macros)

    folder = Path(options.voltages)
    power = read_voltages(folder / f"{options.power}.voltage.csv", ground=False)
    ground = read_voltages(folder / f"{options.ground}.voltage.csv", ground=True)

    # DROP PER CELL
    # A cell sees the droop of its power rail and the rise of its ground rail together.
    drops = []
    for inst in sorted(cells):
        if inst not in power or inst not in ground:
            fail(f"{inst} ({cells[inst]}) has no voltage on {options.power if inst not in power else options.ground}")
        power_mv = 1e3 * (options.supply - power[inst])
        ground_mv = 1e3 * ground[inst]
        drops.append((power_mv + ground_mv, power_mv, ground_mv, inst))
    drops.sort(reverse=True)

    # REPORT
    print(f"{len(drops)} clock tree cells, limit {options.limit_mv:g} mV "
          f"({100 * options.limit_mv / 1e3 / options.supply:.2f}% of {options.supply:g} V)")
    width = max([len(entry[3]) for entry in drops[:10]] + [4])
    print(f"{'cell':{width}s} {'master':16s} {'drop mV':>8s} {options.power + ' mV':>8s} {options.ground + ' mV':>8s}")
    for total, power_mv, ground_mv, inst in drops[:10]:
        print(f"{inst:{width}s} {cells[inst]:16s} {total:8.1f} {power_mv:8.1f} {ground_mv:8.1f}")
    over = [entry for entry in drops if entry[0] > options.limit_mv]
    for total, _, _, inst in over:
        print(f"FAIL {inst} ({cells[inst]}) drops {total:.1f} mV")
    if over:
        return 1
    print(f"PASS worst clock tree cell {drops[0][3]} at {drops[0][0]:.1f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
