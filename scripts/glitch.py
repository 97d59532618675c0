#!/usr/bin/env python3
import argparse
import heapq
import itertools
import json
import math
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
import glitch_spice  # noqa: E402

CORNERS = {"slow": (1.08, 125, 1.12), "fast": (1.32, -40, 0.88)}  # V, C, capacitance factor
IO_SUPPLY = {"slow": 3.0, "fast": 3.6}
TARGET = 0.40
SIMULATE_ABOVE = TARGET / 2
SIMULATE_AT_LEAST = 100
SLEW_SPAN = 0.6  # libraries give slews from 20% to 80% of the supply
SETTLE_NS = 3.0
BATCH = 12


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LIBERTY
def read_liberty(paths):
    """Input pin capacitance in pF, and the function and direction of every pin, by cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        for line in Path(path).read_text().splitlines():
            text = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
            if found and depth == 1:
                cell = cells.setdefault(found.group(1), {})
            found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
            if found and cell is not None and depth == 2:
                pin = cell.setdefault(found.group(1), {})
            if pin is not None and depth == 3:
                found = re.match(r"(capacitance|direction|function|state_function)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                if found:
                    pin[found.group(1)] = found.group(2).strip()
            depth += text.count("{") - text.count("}")
            if depth < 3:
                pin = None
            if depth < 2:
                cell = None
    return cells


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    for name in sorted(values, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(name)}\b", str(bool(values[name])), expression)
    return bool(eval(expression, {"__builtins__": {}}))


# SPEF
class Net:
    __slots__ = ("name", "pins", "ground", "coupling", "resistors")

    def __init__(self, name):
        self.name, self.pins, self.ground, self.coupling, self.resistors = name, [], [], [], []


def read_spef(path, victims):
    """Every net's pins, and the whole network of each victim. Capacitance in F, resistance in ohm."""
    names = {}
    pin_net = {}
    nets = {}
    c_unit = r_unit = None
    keep = False
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            head = line[0]
            if head == "*":
                words = line.split()
                key = words[0]
                if key[1:2].isdigit():
                    if section == "map" and current is None and len(words) == 2:
                        names[key] = words[1]
                    continue
                if key == "*D_NET":
                    name = plain(names.get(words[1], words[1]))
                    current = Net(name)
                    nets[name] = current
                    keep = name in victims
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    current = section = None
                elif key in ("*I", "*P") and current is not None and section == "*CONN":
                    node = resolve(words[1], names)
                    direction = words[2]
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    current.pins.append((node, key, direction, cell))
                    pin_net[node] = current.name
                elif key == "*C_UNIT":
                    c_unit = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                elif key == "*R_UNIT":
                    r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif current is None:
                    section = None
                continue
            if current is None or not keep:
                continue
            words = line.split()
            if section == "*CAP":
                if len(words) == 3:
                    current.ground.append((resolve(words[1], names), float(words[2]) * c_unit))
                else:
                    current.coupling.append((resolve(words[1], names), resolve(words[2], names),
                                             float(words[3]) * c_unit))
            elif section == "*RES":
                current.resistors.append((resolve(words[1], names), resolve(words[2], names),
                                          float(words[3]) * r_unit))
    if c_unit is None or r_unit is None:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT")
    return nets, pin_net


def resolve(node, names):
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        return plain(names.get(head, head)) + ":" + tail
    return plain(names.get(node, node))


def node_net(node, pin_net, nets):
    if node in pin_net:
        return pin_net[node]
    head = node.rsplit(":", 1)[0]
    if head in nets:
        return head
    return None


# TIMING
def read_timing(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "net":
        raise Failure(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise Failure(f"{path}: unparsed line {line!r}")
        rows[plain(fields[0])] = (fields[1], float(fields[3]), float(fields[4]), fields[5])
    return rows


def read_victims(path):
    victims = {}
    for line in Path(path).read_text().splitlines()[1:]:
        name, group = line.split("\t")
        victims[plain(name)] = group
    return victims


def read_board(path):
    drives = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"set_drive\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line.strip())
        if found:
            for port in found.group(2).split():
                drives[port] = float(found.group(1)) * 1e3
    if not drives:
        raise Failure(f"{path}: no set_drive")
    return drives


# DRIVERS
class Drivers:
    """Holding state and holding resistance of each driving cell, from its transistors."""

    def __init__(self, kit, folder, liberty, ports, board):
        self.kit, self.folder, self.liberty, self.ports, self.board = kit, Path(folder), liberty, ports, board
        self.cache = {}
        self.passed = {}

    def stimulus(self, cell, output, level, supply, tag):
        """Lines that drive the inputs of one instance so that its output holds the level after SETTLE_NS.
        The choices are every input vector that gives the level, or the cell's own sequence."""
        pins = self.ports[cell]
        if re.match(r"sg13g2_slgcp_", cell):
            clock = f"pwl(0 0 1n 0 1.05n {supply})" if level else "dc 0"
            return [[("CLK", clock), ("GATE", f"dc {supply}"), ("SCE", "dc 0")]]
        if re.match(r"sg13g2_sdfrbpq?_", cell):
            if level:
                steps = [("CLK", f"pwl(0 0 1n 0 1.05n {supply} 2n {supply} 2.05n 0)"), ("D", f"dc {supply}"),
                         ("RESET_B", f"dc {supply}"), ("SCD", "dc 0"), ("SCE", "dc 0")]
            else:
                steps = [("CLK", "dc 0"), ("D", "dc 0"), ("RESET_B", f"pwl(0 0 1n 0 1.05n {supply})"),
                         ("SCD", "dc 0"), ("SCE", "dc 0")]
            return [steps]
        inputs = [pin for pin, data in self.liberty[cell].items() if data.get("direction") == "input"]
        function = self.liberty[cell][output].get("function")
        if function is None:
            raise Failure(f"{cell}: no function for {output}, and no holding sequence")
        choices = []
        for values in itertools.product((0, 1), repeat=len(inputs)):
            state = dict(zip(inputs, values))
            if evaluate(function, state) == bool(level):
                choices.append([(pin, f"dc {supply if state[pin] else 0}") for pin in inputs])
        if not choices:
            raise Failure(f"{cell}: no input vector holds {output} at {level}")
        return choices

    def instance(self, cell, output, level, corner, node, tag, choice):
        supply = CORNERS[corner][0]
        lines = []
        if cell == "sg13g2_IOPadIn":
            ohms = max(choice, 1e-3)
            lines.append(f"x{tag} 0 vdd 0 iovdd {node} pad{tag} sg13g2_IOPadIn")
            lines.append(f"rb{tag} pad{tag} board{tag} {ohms}")
            lines.append(f"vb{tag} board{tag} 0 dc {IO_SUPPLY[corner] if level else 0}")
            return lines
        nets = []
        for pin in self.ports[cell]:
            if pin == "VDD":
                nets.append("vdd")
            elif pin == "VSS":
                nets.append("0")
            elif pin == output:
                nets.append(node)
            else:
                nets.append(f"in{tag}_{pin.lower()}")
        lines.append(f"x{tag} {' '.join(nets)} {cell}")
        driven = dict(choice)
        for pin in self.ports[cell]:
            if pin in ("VDD", "VSS", output):
                continue
            if pin not in driven:
                raise Failure(f"{cell}: pin {pin} has no holding value")
            lines.append(f"vin{tag}_{pin.lower()} in{tag}_{pin.lower()} 0 {driven[pin]}")
        return lines

    def choices(self, cell, output, level, corner, port):
        if cell == "sg13g2_IOPadIn":
            return [self.board_ohms(port, level)]
        return self.stimulus(cell, output, level, CORNERS[corner][0], "")

    def board_ohms(self, port, level):
        # The board straps test_mode and scan_en low. Where a test mode holds one high, the tester drives it,
        # and we take the weakest board driver that the integration notes allow.
        if port in self.board and not (level and self.board[port] == 0):
            return self.board[port]
        return max(self.board.values())

    def holding(self, cell, output, level, corner, port=None):
        """The weakest holding choice and its resistance: the chord from the held level to TARGET of the
        supply. A held output's current is concave in the deviation, so the chord bounds it from below
        up to the target."""
        key = (cell, output, level, corner, port)
        if key in self.cache:
            return self.cache[key]
        supply = CORNERS[corner][0]
        force = supply * (1 - TARGET) if level else supply * TARGET
        circuit = [f"holding {cell} {output} {level} {corner}"] + glitch_spice.model_lines(
            self.kit, corner, cell == "sg13g2_IOPadIn")
        circuit += [f".temp {CORNERS[corner][1]}", f"vdd vdd 0 {supply}", f"viovdd iovdd 0 {IO_SUPPLY[corner]}",
                    ".model hold_switch sw vt=0.5 vh=0.1 ron=1e-3 roff=1e12",
                    f"vclose close 0 pwl(0 0 {SETTLE_NS}n 0 {SETTLE_NS + 0.01}n 1)"]
        choices = self.choices(cell, output, level, corner, port)
        probes = []
        for index, choice in enumerate(choices):
            tag = f"h{index}"
            circuit += self.instance(cell, output, level, corner, f"out{tag}", tag, choice)
            circuit += [f"s{tag} out{tag} forced{tag} close 0 hold_switch",
                        f"vf{tag} forced{tag} 0 dc {force}"]
            probes.append(f"i(vf{tag})")
            probes.append(f"v(out{tag})")
        name = re.sub(r"\W", "_", f"holding_{cell}_{output}_{level}_{corner}_{port}")
        times, waves = glitch_spice.transient(self.kit, self.folder / "drivers", name, circuit, probes,
                                              SETTLE_NS + 2.0, 0.005)
        settled = max(index for index, time in enumerate(times) if time <= SETTLE_NS - 0.2)
        best = None
        for index, choice in enumerate(choices):
            quiet = waves[2 * index + 1][settled]
            if abs(quiet - (supply if level else 0.0)) > 0.05 * supply:
                raise Failure(f"{cell} {output}: choice {index} settles at {quiet:.3f} V, not at level {level}")
            current = abs(waves[2 * index][-1])
            if current <= 0:
                raise Failure(f"{cell} {output}: no holding current")
            ohms = abs(force - (supply if level else 0.0)) / current
            if best is None or ohms > best[1]:
                best = (choice, ohms)
        self.cache[key] = best
        return best


    def passed_on(self, cell, output, corner, deviation):
        """The largest DC deviation at the output for an input held the given share of the supply off its
        level, over every input, holding vector and level. A flop passes nothing below its pins' gain point,
        since its state changes only at a clock edge or a reset."""
        key = (cell, output, corner, round(deviation, 4))
        if key in self.passed:
            return self.passed[key]
        supply = CORNERS[corner][0]
        if cell == "sg13g2_IOPadIn" or re.match(r"sg13g2_sdfrbpq?_", cell):
            self.passed[key] = 0.0
            return 0.0
        circuit = [f"passed on {cell} {output} {corner}"] + glitch_spice.model_lines(self.kit, corner, False)
        circuit += [f".temp {CORNERS[corner][1]}", f"vdd vdd 0 {supply}"]
        probes, levels = [], []
        for level in (0, 1):
            for choice in self.stimulus(cell, output, level, supply, ""):
                for pin, value in choice:
                    gated = cell.startswith("sg13g2_slgcp_")
                    if gated and pin != "CLK":
                        continue
                    if value.startswith("dc"):
                        held = float(value.split()[1])
                        pushed = held - deviation * supply if held > 0 else deviation * supply
                        moved = f"dc {pushed}"
                    else:
                        moved = value.replace(f"1.05n {supply}", f"1.05n {supply * (1 - deviation)}")
                    tag = f"p{len(probes)}"
                    changed = [(name, moved if name == pin else other) for name, other in choice]
                    circuit += self.instance(cell, output, level, corner, f"out{tag}", tag, changed)
                    probes.append(f"v(out{tag})")
                    levels.append(level)
        if not probes:
            raise Failure(f"{cell}: no input to push")
        name = re.sub(r"\W", "_", f"passed_{cell}_{output}_{corner}")
        times, waves = glitch_spice.transient(self.kit, self.folder / "drivers", name, circuit, probes,
                                              SETTLE_NS + 1.0, 0.01)
        worst = 0.0
        for level, wave in zip(levels, waves):
            worst = max(worst, abs(wave[-1] - (supply if level else 0.0)) / supply)
        self.passed[key] = worst
        return worst


# BOUND
def wire_paths(net, driver):
    graph = {}
    for a, b, ohms in net.resistors:
        graph.setdefault(a, []).append((b, ohms))
        graph.setdefault(b, []).append((a, ohms))
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, math.inf):
            continue
        for other, ohms in graph.get(node, []):
            if here + ohms < distance.get(other, math.inf):
                distance[other] = here + ohms
                heapq.heappush(queue, (here + ohms, other))
    return distance


class Victim:
    def __init__(self, net, group, pin_net, nets, port_of_pad):
        self.net, self.group = net, group
        drivers = [pin for pin in net.pins if (pin[1] == "*I" and pin[2] == "O") or (pin[1] == "*P" and pin[2] == "I")]
        if len(drivers) != 1:
            raise Failure(f"{net.name}: {len(drivers)} drivers in the parasitics")
        self.driver_node, kind, _, cell = drivers[0]
        if kind == "*P":
            raise Failure(f"{net.name}: driven by a port without a pad")
        self.cell = cell
        self.output = self.driver_node.rsplit(":", 1)[1]
        self.port = port_of_pad.get(self.driver_node.rsplit(":", 1)[0])
        self.receivers = [(pin[0], pin[3]) for pin in net.pins if pin[1] == "*I" and pin[2] == "I"]
        if not self.receivers:
            raise Failure(f"{net.name}: no receiving pin")
        own = {pin[0] for pin in net.pins}
        self.aggressors = {}
        self.unmapped = 0
        for a, b, farads in net.coupling:
            a_own = a in own or a.rsplit(":", 1)[0] == net.name
            b_own = b in own or b.rsplit(":", 1)[0] == net.name
            if a_own and b_own:
                continue
            other = b if a_own else a
            aggressor = node_net(other, pin_net, nets)
            if aggressor is None:
                aggressor = f"?{other}"
                self.unmapped += 1
            self.aggressors[aggressor] = self.aggressors.get(aggressor, 0.0) + farads
        distance = wire_paths(net, self.driver_node)
        missing = [node for node, _ in self.receivers if node not in distance]
        if missing:
            raise Failure(f"{net.name}: receiving pin {missing[0]} not reached by the wire's resistors")
        self.wire_ohms = max(distance[node] for node, _ in self.receivers)
        self.ground = sum(farads for _, farads in net.ground)
        self.coupled = sum(self.aggressors.values())


def ramps(victim, level, timing, fastest, untimed):
    """Each switching aggressor's full ramp time in s, toward the side that pushes the victim off its level.
    An aggressor that the timing does not reach takes the fastest slew of the mode."""
    result = {}
    for aggressor, farads in victim.aggressors.items():
        row = timing.get(aggressor)
        if row is not None and row[3] in ("0", "1"):
            continue
        slew = None if row is None else (row[2] if level else row[1])
        if slew is None or slew <= 0:
            slew = fastest
            untimed.add(aggressor)
        result[aggressor] = (farads, slew * 1e-9 / SLEW_SPAN)
    return result


def bound(hold_ohms, victim, switching):
    return (hold_ohms + victim.wire_ohms) * sum(farads / ramp for farads, ramp in switching.values())


# SIMULATION
def deck_lines(drivers, victim, corner, level, choice, switching, receiver_caps, tag, settle_ns):
    supply = CORNERS[corner][0]
    nodes = {}

    def node(name):
        if name not in nodes:
            nodes[name] = f"n{tag}_{len(nodes)}"
        return nodes[name]

    lines = drivers.instance(victim.cell, victim.output, level, corner, node(victim.driver_node), tag, choice)
    for index, (a, b, ohms) in enumerate(victim.net.resistors):
        lines.append(f"r{tag}_{index} {node(a)} {node(b)} {max(ohms, 1e-3)}")
    for index, (a, farads) in enumerate(victim.net.ground):
        lines.append(f"c{tag}_{index} {node(a)} 0 {farads}")
    longest = max((ramp for _, ramp in switching.values()), default=0.1e-9)
    end = settle_ns * 1e-9 + longest
    sources = {}
    for aggressor, (_, ramp) in switching.items():
        source = f"ag{tag}_{len(sources)}"
        sources[aggressor] = source
        start, stop = (supply, 0.0) if level else (0.0, supply)
        lines.append(f"v{source} {source} 0 pwl(0 {start} {end - ramp} {start} {end} {stop})")
    own = {pin[0] for pin in victim.net.pins}
    for index, (a, b, farads) in enumerate(victim.net.coupling):
        a_own = a in own or a.rsplit(":", 1)[0] == victim.net.name
        b_own = b in own or b.rsplit(":", 1)[0] == victim.net.name
        if a_own and b_own:
            lines.append(f"cs{tag}_{index} {node(a)} {node(b)} {farads}")
            continue
        mine, other = (a, b) if a_own else (b, a)
        target = sources.get(victim.other_net[other], "0")
        lines.append(f"cc{tag}_{index} {node(mine)} {target} {farads}")
    probes = []
    for index, (pin, cell) in enumerate(victim.receivers):
        lines.append(f"cp{tag}_{index} {node(pin)} 0 {receiver_caps[index]}")
        probes.append(f"v({node(pin)})")
    return lines, probes, end


def simulate(job):
    kit, folder, name, corner, circuit, cases, stop_ns = job
    supply = CORNERS[corner][0]
    probes = [probe for case in cases for probe in case["probes"]]
    times, waves = glitch_spice.transient(kit, folder, name, circuit, probes, stop_ns, 0.002)
    results = []
    column = 0
    for case in cases:
        start = max(index for index, time in enumerate(times) if time <= case["start_ns"])
        pins = []
        for pin in case["pins"]:
            wave = waves[column]
            column += 1
            quiet = wave[start]
            if abs(quiet - (supply if case["level"] else 0.0)) > 0.05 * supply:
                raise glitch_spice.SimulationError(f"{name}: {pin} sits at {quiet:.3f} V before the aggressors")
            deviation = [(quiet - value if case["level"] else value - quiet) / supply for value in wave[start:]]
            peak = max(deviation)
            above = [times[start + index] for index, value in enumerate(deviation) if value >= peak / 2]
            width = above[-1] - above[0] if peak > 0 else 0.0
            pins.append((pin, peak, width))
        results.append((case["key"], pins))
    return results


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="extracted parasitics, one corner's capacitance")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--timing", required=True, help="folder of the net timing tables by mode")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--board", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--nets", nargs="+", help="only these victims")
    arguments = parser.parse_args()
    corner = arguments.corner
    work = Path(arguments.work)
    if not glitch_spice.available():
        raise Failure("the circuit simulator is not installed")

    victims = read_victims(Path(arguments.timing) / "victims.tsv")
    if arguments.nets:
        unknown = [name for name in arguments.nets if name not in victims]
        if unknown:
            raise Failure(f"{unknown[0]} is not a victim net")
        victims = {name: victims[name] for name in arguments.nets}
    timing = {mode: read_timing(Path(arguments.timing) / f"{corner}_{mode}.tsv") for mode in arguments.modes}
    liberty = read_liberty(arguments.liberty)
    ports = read_ports(Path(arguments.kit))
    drivers = Drivers(arguments.kit, work, liberty, ports, read_board(arguments.board))
    nets, pin_net = read_spef(arguments.spef, set(victims))
    missing = [name for name in victims if name not in nets]
    if missing:
        raise Failure(f"{len(missing)} victim nets are missing from the parasitics, {missing[0]} first")
    port_of_pad = {}
    for node, net in pin_net.items():
        instance, _, pin = node.rpartition(":")
        if instance.startswith("u_pad_") and pin == "p2c":
            port_of_pad[instance] = instance[len("u_pad_"):]

    fastest = {mode: min(min(row[1], row[2]) for row in rows.values() if min(row[1], row[2]) > 0)
               for mode, rows in timing.items()}

    # BOUNDS
    analyzed = []
    untimed = set()
    for name, group in victims.items():
        victim = Victim(nets[name], group, pin_net, nets, port_of_pad)
        victim.other_net = {}
        for a, b, _ in victim.net.coupling:
            for node in (a, b):
                owner = node_net(node, pin_net, nets)
                victim.other_net[node] = owner if owner is not None else f"?{node}"
        if victim.cell not in ports and victim.cell != "sg13g2_IOPadIn":
            raise Failure(f"{name}: driving cell {victim.cell} has no transistor netlist")
        cases = []
        for mode in arguments.modes:
            row = timing[mode].get(name)
            if row is None:
                raise Failure(f"{name}: missing from the {mode} timing table")
            levels = [int(row[3])] if row[3] in ("0", "1") else [0, 1]
            for level in levels:
                choice, ohms = drivers.holding(victim.cell, victim.output, level, corner, victim.port)
                switching = ramps(victim, level, timing[mode], fastest[mode], untimed)
                cases.append({"mode": mode, "level": level, "hold_ohms": ohms, "choice": choice,
                              "switching": switching, "bound": bound(ohms, victim, switching)})
        analyzed.append((victim, cases))

    ranked = sorted(analyzed, key=lambda item: -max(case["bound"] for case in item[1]))
    chosen = [item for index, item in enumerate(ranked)
              if index < SIMULATE_AT_LEAST or max(case["bound"] for case in item[1]) > SIMULATE_ABOVE]

    # SIMULATIONS
    jobs = []
    batch_cases, batch_lines, batch_stop = [], [], 0.0
    supply, temperature, _ = CORNERS[corner]
    pads = any(victim.cell == "sg13g2_IOPadIn" for victim, _ in chosen)

    def flush():
        nonlocal batch_cases, batch_lines, batch_stop
        if batch_cases:
            name = f"batch{len(jobs)}"
            header = [f"glitch {corner} {name}"] + glitch_spice.model_lines(arguments.kit, corner, pads)
            header += [f".temp {temperature}", f"vdd vdd 0 {supply}", f"viovdd iovdd 0 {IO_SUPPLY[corner]}"]
            jobs.append((arguments.kit, str(work / corner), name, corner, header + batch_lines, batch_cases,
                         batch_stop))
        batch_cases, batch_lines, batch_stop = [], [], 0.0

    for victim, cases in chosen:
        seen = set()
        for case in cases:
            signature = (case["level"], tuple(sorted((name, round(ramp * 1e15))
                                                     for name, (_, ramp) in case["switching"].items())))
            if signature in seen:
                continue
            seen.add(signature)
            tag = f"{len(jobs)}_{len(batch_cases)}"
            caps = [float(liberty.get(cell, {}).get(pin.rsplit(":", 1)[1], {}).get("capacitance", "nan")) * 1e-12
                    for pin, cell in victim.receivers]
            if any(math.isnan(cap) for cap in caps):
                raise Failure(f"{victim.net.name}: a receiving pin has no capacitance in the libraries")
            tau = (case["hold_ohms"] + victim.wire_ohms) * (victim.ground + victim.coupled + sum(caps))
            # A flop or clock gate takes its level from an edge at 1.05 ns, and a heavy net behind a weak cell
            # needs five time constants after it to come within 1% of its level.
            settle_ns = max(SETTLE_NS, 1.05 + 5 * tau * 1e9)
            lines, probes, end = deck_lines(drivers, victim, corner, case["level"], case["choice"],
                                            case["switching"], caps, tag, settle_ns)
            stop = end * 1e9 + max(2.0, 6 * tau * 1e9)
            start = end * 1e9 - max((ramp for _, ramp in case["switching"].values()), default=0.1e-9) * 1e9
            batch_lines += lines
            batch_cases.append({"key": (victim.net.name, case["mode"], case["level"]), "probes": probes,
                                "pins": [pin for pin, _ in victim.receivers], "level": case["level"],
                                "start_ns": start - 0.05})
            batch_stop = max(batch_stop, stop)
            if len(batch_cases) >= BATCH:
                flush()
    flush()

    simulated = {}
    with ProcessPoolExecutor(max_workers=arguments.workers) as pool:
        for results in pool.map(simulate, jobs):
            for key, pins in results:
                simulated[key] = pins

    # PASSED ON
    # A victim's driver may itself receive a glitch from the net before it. Every driving cell is pushed by
    # the largest glitch found anywhere, and the most that any passes on is added to every net's figure.
    peaks = [peak for pins in simulated.values() for _, peak, _ in pins]
    unsimulated = [max(case["bound"] for case in cases) for victim, cases in analyzed
                   if not any((victim.net.name, case["mode"], case["level"]) in simulated for case in cases)]
    largest = min(TARGET, max(peaks + unsimulated))
    passed_on = max(drivers.passed_on(cell, output, corner, largest)
                    for cell, output in {(victim.cell, victim.output) for victim, _ in analyzed})

    # REPORT
    report = {"corner": corner, "supply_v": supply, "target": TARGET, "analyzed": len(analyzed),
              "simulated_nets": len(chosen), "simulations": len(simulated),
              "untimed_aggressors": len(untimed), "fastest_slew_ns": fastest,
              "largest_glitch": round(largest, 4), "passed_on": round(passed_on, 4),
              "unmapped_couplings": sum(victim.unmapped for victim, _ in analyzed),
              "drivers": [[*key[:4], key[4] or "", round(ohms, 1)] for key, (_, ohms) in sorted(
                  drivers.cache.items(), key=lambda item: str(item[0]))],
              "nets": []}
    above_bound = 0
    over = 0
    for victim, cases in analyzed:
        worst_case = max(cases, key=lambda case: case["bound"])
        entry = {"net": victim.net.name, "group": victim.group, "driver": victim.cell,
                 "hold_ohms": round(worst_case["hold_ohms"], 1), "wire_ohms": round(victim.wire_ohms, 1),
                 "ground_ff": round(victim.ground * 1e15, 2), "coupled_ff": round(victim.coupled * 1e15, 2),
                 "unmapped": victim.unmapped, "bound": round(worst_case["bound"], 4),
                 "bound_mode": worst_case["mode"], "bound_level": worst_case["level"]}
        top = sorted(worst_case["switching"].items(), key=lambda item: -item[1][0] / item[1][1])[:3]
        entry["aggressors"] = [[name, round(farads * 1e15, 2), round(ramp * 1e9 * SLEW_SPAN, 3)]
                               for name, (farads, ramp) in top]
        peaks = []
        for case in cases:
            pins = simulated.get((victim.net.name, case["mode"], case["level"]))
            if pins:
                for pin, peak, width in pins:
                    peaks.append((peak, width, pin, case["mode"], case["level"]))
        if peaks:
            peak, width, pin, mode, level = max(peaks)
            entry.update({"peak": round(peak, 4), "width_ns": round(width, 3), "pin": pin, "peak_mode": mode,
                          "peak_level": level})
            failed = peak + passed_on > TARGET
            above_bound += peak > entry["bound"]
        else:
            failed = entry["bound"] + passed_on > TARGET
        entry["over"] = failed
        over += failed
        report["nets"].append(entry)
    report["over"] = over
    report["peaks_above_bound"] = above_bound
    Path(arguments.report).write_text(json.dumps(report, indent=1) + "\n")
    print(summary(report))
    if above_bound:
        print(f"GLITCH FAIL {corner}: {above_bound} simulated peak(s) above their closed-form bound")
        return 1
    print(f"GLITCH {'PASS' if over == 0 else 'FAIL'} {corner}: {over} net(s) over {TARGET} of the supply")
    return 0 if over == 0 else 1


def read_ports(kit):
    ports = {}
    netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    for line in netlist.read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[0].lower() == ".subckt":
            ports[words[1]] = words[2:]
    if not ports:
        raise Failure(f"{netlist}: no subcircuits")
    return ports


def summary(report):
    nets = report["nets"]
    lines = [f"{report['corner']} corner: {report['analyzed']} nets analyzed, "
             f"{sum(1 for net in nets if 'peak' not in net and net['bound'] <= SIMULATE_ABOVE)} passed by bound, "
             f"{report['simulated_nets']} simulated ({report['simulations']} cases)"]
    by_group = {}
    for net in nets:
        group = net["group"].split(" ")[0] + " " + net["group"].split(" ")[-1] if net["group"].startswith("clock") \
            else net["group"]
        by_group.setdefault(group, []).append(net)
    lines.append(f"  untimed aggressors {report['untimed_aggressors']}, unmapped couplings "
                 f"{report['unmapped_couplings']}, largest glitch {report['largest_glitch']:.3f}, passed on by "
                 f"a driver at most {report['passed_on']:.4f} of the supply")
    lines.append("  holding resistance (ohm): " + ", ".join(
        f"{cell.replace('sg13g2_', '')} {level} {port} {ohms:.0f}".replace("  ", " ")
        for cell, _, level, _, port, ohms in report["drivers"]))
    lines.append(f"  {'group':<44}{'nets':>6}{'by bound':>9}{'simulated':>10}{'worst bound':>12}{'worst peak':>11}"
                 f"{'width ns':>9}  net")
    for group, members in sorted(by_group.items()):
        if "rx_reset_synchronizer" in group:
            group = "rx_clk reset tree"
        elif "reset_synchronizer" in group:
            group = "clk reset tree"
        elif group.startswith("clock") and "tx_clk" in group:
            group = "clock tx_clk"
        simulated = [net for net in members if "peak" in net]
        worst_bound = max(net["bound"] for net in members)
        worst = max(simulated, key=lambda net: net["peak"]) if simulated else None
        lines.append(f"  {group:<44}{len(members):>6}{len(members) - len(simulated):>9}{len(simulated):>10}"
                     f"{worst_bound:>12.3f}" + (f"{worst['peak']:>11.3f}{worst['width_ns']:>9.3f}  {worst['net']}"
                                                 if worst else f"{'-':>11}{'-':>9}"))
    worst = sorted((net for net in nets if "peak" in net), key=lambda net: -net["peak"])[:10]
    for net in worst:
        lines.append(f"  peak {net['peak']:.3f} width {net['width_ns']:.3f} ns bound {net['bound']:.3f} "
                     f"{net['net']} ({net['driver']}, {net['peak_mode']}, level {net['peak_level']}) "
                     f"aggressors {net['aggressors']}")
    return "\n".join(lines)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, glitch_spice.SimulationError) as error:
        print(f"GLITCH FAIL: {error}")
        sys.exit(2)
