import re

from circuit import INPUT, AND, OR, SHIFT_LEVELS, evaluate, forced_output
import scan_chains


# FAULT SITES
def fault_sites(model):
    """Every connected pin of every cell with a function, SRAM bus pins bit by bit."""
    sites = []
    for name, _, connections in model.instances:
        kind = model.kind.get(name)
        if kind is None:
            continue
        if kind == "comb":
            library = model.library[model.cell[name]]
            pins = library["inputs"] + [library["output"]]
        elif kind == "flop":
            pins = ["D", "SCD", "SCE", "RESET_B", "CLK", "Q"]
        elif kind == "gate":
            pins = ["CLK", "GATE", "SCE", "GCLK"]
        elif kind == "pad_in":
            pins = ["pad", "p2c"]
        elif kind == "pad_out":
            pins = ["c2p", "pad"]
        else:
            pins = sorted(connections)
        sites += [(name, pin) for pin in pins if connections.get(pin) is not None]
    return sites


# COLLAPSING
class Collapse:
    """Equivalence classes of the stuck-at faults of the sites."""

    def __init__(self, model, sites):
        self.parent = {}
        self.faults = [(name, pin, value) for name, pin in sites for value in (0, 1)]
        for fault in self.faults:
            self.parent[fault] = fault
        self.rules = {"gate": 0, "fanout-free": 0}
        forced = {}

        # cell inputs at a controlling value
        for name, kind in model.kind.items():
            if kind not in ("comb", "pad_in", "pad_out"):
                continue
            if kind == "comb":
                library = model.library[model.cell[name]]
                pins, output, code = library["inputs"], library["output"], library["code"]
            else:
                pins = ["pad"] if kind == "pad_in" else ["c2p"]
                output = "p2c" if kind == "pad_in" else "pad"
                code = [INPUT]
            if (name, output, 0) not in self.parent:
                continue
            for index, pin in enumerate(pins):
                for value in (0, 1):
                    key = (tuple(code), len(pins), index, value)
                    if key not in forced:
                        forced[key] = forced_output(code, len(pins), index, value)
                    result = forced[key]
                    if result is not None and (name, pin, value) in self.parent:
                        self.rules["gate"] += self.union((name, pin, value), (name, output, result))

        # fanout-free nets
        for net, (driver, driver_pin) in model.driver.items():
            readers = model.readers.get(net, [])
            if driver is None or len(readers) != 1:
                continue
            reader, reader_pin = readers[0]
            for value in (0, 1):
                if (driver, driver_pin, value) in self.parent and (reader, reader_pin, value) in self.parent:
                    self.rules["fanout-free"] += self.union((driver, driver_pin, value), (reader, reader_pin, value))

        self.classes = {}
        for fault in self.faults:
            self.classes.setdefault(self.find(fault), []).append(fault)

    def find(self, fault):
        root = fault
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[fault] != root:
            self.parent[fault], fault = root, self.parent[fault]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return 0
        self.parent[second] = first
        return 1


# SCAN PATHS
def scan_path_pins(model):
    """Pins on the buffered scan paths from rx_data through every chain to tx_data."""
    netlist = model.chain_netlist
    pins = set()
    for chain, info in enumerate(model.chains):
        pad = netlist.readers[f"rx_data[{chain}]"][0][0]
        pins.update({(pad, "pad"), (pad, "p2c")})
        net = netlist.pins[pad]["p2c"]
        targets = [(flop, "SCD") for flop in info["flops"]]
        mux = scan_chains.chain_end_mux(netlist, chain)
        targets.append((mux, "A1"))
        sources = [None] + info["flops"]
        for source, target in zip(sources, targets):
            if source is not None:
                pins.add((source, "Q"))
                net = netlist.pins[source]["Q"]
            path = find_path(netlist, net, target)
            if path is None:
                raise SystemExit(f"FAIL no buffered path from {net} to {target[0]}/{target[1]}")
            pins.update(path)
        out_pad = netlist.readers[f"tx_data[{chain}]"][0][0]
        pins.update({(out_pad, "c2p"), (out_pad, "pad"), (mux, "X")})
        net = netlist.pins[out_pad]["c2p"]
        while netlist.driver[net][0] != mux:
            name = netlist.driver[net][0]
            pins.update({(name, "A"), (name, "X" if "X" in netlist.pins[name] else "Y")})
            net = netlist.pins[name]["A"]
    return pins


def find_path(netlist, net, target, depth=0):
    if depth > 60:
        return None
    for name, pin in netlist.readers.get(net, []):
        if (name, pin) == target:
            return [target]
        cell = netlist.cells[name]
        if pin == "A" and (scan_chains.PASS_CELLS.match(cell) or scan_chains.INVERTERS.match(cell)):
            output = "X" if scan_chains.PASS_CELLS.match(cell) else "Y"
            rest = find_path(netlist, netlist.pins[name][output], target, depth + 1)
            if rest is not None:
                return [(name, "A"), (name, output)] + rest
    return None


def flush_both_values(vectors_path, chains):
    """Chains whose compared flush strobes expect both levels on tx_data."""
    seen = [set() for _ in range(chains)]
    with open(vectors_path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            expected, mask = int(fields[6], 16), int(fields[7], 16)
            for chain in range(chains):
                if mask >> chain & 1:
                    seen[chain].add(expected >> chain & 1)
    return [len(values) == 2 for values in seen]


# SHIFT-MODE EFFECTS
class ShiftEffects:
    """Three-valued levels of the shift with clk low and high, and what a fault does to the flop clocks
    and resets there."""

    def __init__(self, model):
        self.model = model
        self.base = [model.levels(dict(SHIFT_LEVELS, clk=0)), model.levels(dict(SHIFT_LEVELS, clk=1))]
        self.flops_on = {"CLK": {}, "RESET_B": {}}
        for flop in model.flops:
            for pin in ("CLK", "RESET_B"):
                self.flops_on[pin].setdefault(model.connections[flop].get(pin), []).append(flop)

    def cell_output(self, name, values, forced_pin, forced_value):
        model = self.model
        kind = model.kind[name]
        connections = model.connections[name]

        def level(pin):
            if pin == forced_pin:
                return forced_value
            return values.get(connections.get(pin), 2)

        if kind == "comb":
            library = model.library[model.cell[name]]
            return evaluate(library["code"], [level(pin) for pin in library["inputs"]])
        if kind == "pad_in":
            return level("pad")
        if kind == "pad_out":
            return level("c2p")
        if kind == "gate":
            enable = evaluate([INPUT, INPUT + 1, OR], [level("GATE"), level("SCE")])
            return evaluate([INPUT, INPUT + 1, AND], [level("CLK"), enable])
        return None

    def propagate(self, fault, frame):
        """Nets whose level the fault changes, as a dictionary over the base levels."""
        model = self.model
        name, pin, value = fault
        base = self.base[frame]
        changed = {}

        def current(net):
            return changed.get(net, base.get(net, 2))

        view = _View(base, changed)
        pending = []
        kind = model.kind[name]
        is_output = pin == model.output_pin(name) if kind != "sram" else bool(re.search("DOUT", pin))
        pins = {}
        if is_output:
            net = model.connections[name].get(pin)
            if net is not None and value != current(net):
                changed[net] = value
                pending.append(net)
        else:
            pins[(name, pin)] = value
            if kind in ("comb", "pad_in", "pad_out", "gate"):
                net = model.connections[name].get(model.output_pin(name))
                result = self.cell_output(name, view, pin, value)
                if net is not None and result != current(net):
                    changed[net] = result
                    pending.append(net)
        while pending:
            net = pending.pop()
            for reader, _ in model.readers.get(net, []):
                if model.kind[reader] not in ("comb", "pad_in", "pad_out", "gate"):
                    continue
                out = model.connections[reader].get(model.output_pin(reader))
                if out is None:
                    continue
                result = self.cell_output(reader, view, None, None)
                if result != current(out):
                    changed[out] = result
                    pending.append(out)
        return changed, pins

    def stops_clock(self, fault):
        """Some scan flop whose clock toggles in the shift sees no edge under the fault."""
        model = self.model
        effects = [self.propagate(fault, frame) for frame in (0, 1)]
        for flop in self.touched(effects, "CLK"):
            net = model.connections[flop].get("CLK")
            good = [self.base[frame].get(net, 2) for frame in (0, 1)]
            if 2 in good or good[0] == good[1]:
                continue
            faulty = []
            for frame in (0, 1):
                changed, pins = effects[frame]
                faulty.append(pins.get((flop, "CLK"), changed.get(net, good[frame])))
            if faulty != good:
                return True
        return False

    def touched(self, effects, pin):
        flops = set()
        for changed, pins in effects:
            for net in changed:
                flops.update(self.flops_on[pin].get(net, []))
            flops.update(flop for flop, faulty_pin in pins if faulty_pin == pin and flop in self.model.flop_index)
        return sorted(flops)

    def holds_reset(self, fault):
        """Some scan flop is held in reset through the shift under the fault."""
        model = self.model
        effects = [self.propagate(fault, frame) for frame in (0, 1)]
        for flop in self.touched(effects, "RESET_B"):
            net = model.connections[flop].get("RESET_B")
            if net is None:
                continue
            if any(self.base[frame].get(net, 2) != 1 for frame in (0, 1)):
                continue
            if all(effects[frame][1].get((flop, "RESET_B"), effects[frame][0].get(net, 1)) == 0 for frame in (0, 1)):
                return True
        return False


class _View(dict):
    def __init__(self, base, changed):
        super().__init__()
        self.base, self.changed = base, changed

    def get(self, net, default=None):
        if net in self.changed:
            return self.changed[net]
        return self.base.get(net, default)


# SHIFT MAPPING
def shift_map(chain, shift_cycles):
    """Load character and inversion held by each flop after the load, and the flop and inversion seen
    at each unload strobe, by stepping the chain through the tester cycles."""
    falling = chain["falling"]
    links = chain["links"]
    count = len(falling)

    def step(state, before, after):
        state = list(state)
        for edge in (0, 1):
            new = list(state)
            for index in range(count):
                if falling[index] != edge:
                    continue
                source = (before if edge == 0 else after) if index == 0 else state[index - 1]
                new[index] = None if source is None else (source[0], source[1] ^ links[index])
            state = new
        return state

    # load
    state = [None] * count
    drive = None
    for cycle in range(shift_cycles + 1):
        after = (("load", cycle), 0) if cycle < shift_cycles else None
        if cycle >= 1:
            state = step(state, drive, after)
        drive = after
    loads = [None if entry is None else (entry[0][1], entry[1]) for entry in state]

    # unload
    state = [(("flop", index), 0) for index in range(count)]
    drive = None
    unloads = []
    for cycle in range(shift_cycles):
        if cycle >= 1:
            state = step(state, drive, None)
        entry = state[-1]
        unloads.append(None if entry is None else (entry[0][1], entry[1] ^ links[-1]))

    # latency of a continuous shift
    state = [None] * count
    drive = None
    latency = None
    for cycle in range(3 * shift_cycles):
        after = (("bit", cycle), 0)
        if cycle >= 1:
            state = step(state, drive, after)
        drive = after
        entry = state[-1]
        if entry is not None:
            latency = cycle - entry[0][1]
            break
    unloads = [entry if position < latency else None for position, entry in enumerate(unloads)]
    return loads, unloads, latency
