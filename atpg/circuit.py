import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import scan_chains  # noqa: E402

# OPCODES
# Shared with the fault simulator. An input pin i is pushed as INPUT + i.
NOT, AND, OR, XOR, ZERO, ONE = 1, 2, 3, 4, 5, 6
INPUT = 16

FLOP = re.compile(r"sg13g2_sdfrbpq")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
PAD_IN = re.compile(r"sg13g2_IOPadIn$")
PAD_OUT = re.compile(r"sg13g2_IOPadOut")
SRAM = re.compile(r"RM_IHPSG13_1P_")
SRAM_OUTPUT = re.compile(r"DOUT")

FLOP_PINS = ("D", "SCD", "SCE", "RESET_B", "CLK", "Q")
CLOCK_GATE_PINS = ("CLK", "GATE", "SCE", "GCLK")

# Held levels of the capture and of the shift
CAPTURE_LEVELS = {"test_mode": 1, "rst_n": 1, "rx_clk": 0, "spi_sclk": 0, "scan_en": 0, "clk": 0}
SHIFT_LEVELS = dict(CAPTURE_LEVELS, scan_en=1)
PORT_ORDER = ["rx_data", "spi_cs_n", "spi_mosi", "tx_data", "tx_clk", "irq", "spi_miso"]


def port_key(port):
    base = port.split("[")[0]
    bit = int(port.split("[")[1].rstrip("]")) if "[" in port else 0
    return (PORT_ORDER.index(base) if base in PORT_ORDER else len(PORT_ORDER), base, bit)


# LIBERTY
def compile_function(text, pins):
    """Postfix code of a Liberty function over the given pin order."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", text)
    position = 0
    code = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        parse_xor()
        while peek() in ("+", "|"):
            take()
            parse_xor()
            code.append(OR)

    def parse_xor():
        parse_and()
        while peek() == "^":
            take()
            parse_and()
            code.append(XOR)

    def parse_and():
        parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            parse_unary()
            code.append(AND)

    def parse_unary():
        if peek() == "!":
            take()
            parse_unary()
            code.append(NOT)
            return
        token = take()
        if token == "(":
            parse_or()
            if take() != ")":
                raise SystemExit(f"FAIL unbalanced function {text}")
        elif token == "0":
            code.append(ZERO)
        elif token == "1":
            code.append(ONE)
        elif token in pins:
            code.append(INPUT + pins.index(token))
        else:
            raise SystemExit(f"FAIL function {text} names {token}, which is no input pin")
        while peek() == "'":
            take()
            code.append(NOT)

    parse_or()
    if position != len(tokens):
        raise SystemExit(f"FAIL function {text} does not parse")
    return code


def read_liberty(path):
    """Input pins, output pin and function of every cell with one combinational output."""
    cells = {}
    cell = pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match[1], {"inputs": [], "outputs": {}})
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell is not None:
                pin = match[1]
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                if match[1] == "input":
                    cell["inputs"].append(pin)
                elif match[1] == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None and pin in cell["outputs"]:
                cell["outputs"][pin] = match[1]
    library = {}
    for name, cell in cells.items():
        outputs = [(pin, function) for pin, function in cell["outputs"].items() if function]
        if len(outputs) != 1 or "IQ" in outputs[0][1]:
            continue
        pin, function = outputs[0]
        library[name] = {"inputs": cell["inputs"], "output": pin,
                         "code": compile_function(function, cell["inputs"])}
    return library


def evaluate(code, values):
    """Three-valued evaluation, 2 is unknown."""
    stack = []
    for op in code:
        if op >= INPUT:
            stack.append(values[op - INPUT])
        elif op == NOT:
            value = stack.pop()
            stack.append(2 if value == 2 else 1 - value)
        elif op == ZERO:
            stack.append(0)
        elif op == ONE:
            stack.append(1)
        else:
            right, left = stack.pop(), stack.pop()
            if op == AND:
                stack.append(0 if 0 in (left, right) else (1 if left == right == 1 else 2))
            elif op == OR:
                stack.append(1 if 1 in (left, right) else (0 if left == right == 0 else 2))
            else:
                stack.append(2 if 2 in (left, right) else left ^ right)
    return stack[0]


def forced_output(code, inputs, index, value):
    """Output level forced by one input at a value, or None when the others still matter."""
    others = [pin for pin in range(inputs) if pin != index]
    results = set()
    for combination in range(1 << len(others)):
        values = [0] * inputs
        values[index] = value
        for bit, pin in enumerate(others):
            values[pin] = (combination >> bit) & 1
        results.add(evaluate(code, values))
        if len(results) > 1:
            return None
    return results.pop()


# NETLIST
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = []
    ports = {}
    for statement in scan_chains.split_statements(text):
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s*)?([\w, ]+)$", statement)
        if match:
            for name in match[3].replace(",", " ").split():
                if match[2]:
                    high, low = map(int, re.findall(r"\d+", match[2]))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match[1]
                else:
                    ports[name] = match[1]
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in scan_chains.KEYWORDS:
            continue
        connections = {}
        for pin, value in CONNECTION.findall(match[3]):
            value = value.strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in value[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    if net:
                        connections[f"{pin}[{bit}]"] = net
            elif value:
                connections[pin] = value.lstrip("\\")
        instances.append((match[2].lstrip("\\"), match[1], connections))
    return ports, instances


def chain_netlist(instances):
    """The scan chain tracer's own view of the same netlist."""
    netlist = scan_chains.Netlist.__new__(scan_chains.Netlist)
    netlist.cells, netlist.pins, netlist.driver, netlist.readers, netlist.inversions = {}, {}, {}, {}, {}
    for name, cell, connections in instances:
        scalar = {pin: net for pin, net in connections.items() if "[" not in pin}
        netlist.cells[name] = cell
        netlist.pins[name] = scalar
        for pin, net in scalar.items():
            if pin in scan_chains.OUTPUT_PINS:
                netlist.driver[net] = (name, pin)
            else:
                netlist.readers.setdefault(net, []).append((name, pin))
    return netlist


# MODEL
class Model:
    """The capture cycle as a combinational graph in topological order, with the falling-edge flops
    evaluated in a second frame after the rising-edge flops took their new values."""

    def __init__(self, netlist_path, liberty_path, chains_path=None):
        self.library = read_liberty(liberty_path)
        self.ports, self.instances = read_netlist(netlist_path)
        self.functions = []
        self.function_index = {}
        self.nodes = []            # (function or source kind, inputs)
        self.observed = []         # (node, kind, label)
        self.locations = {}        # (instance, pin) -> [(node, pin index or -1)]
        self.skipped = {}
        self.classify()
        self.trace_chains(chains_path)
        self.find_unused()
        self.build()

    # CELL KINDS
    def classify(self):
        self.kind = {}
        self.direction = {}
        self.driver = {}
        self.readers = {}
        for name, cell, connections in self.instances:
            if FLOP.match(cell):
                kind, outputs = "flop", {"Q"}
            elif CLOCK_GATE.match(cell):
                kind, outputs = "gate", {"GCLK"}
            elif PAD_IN.match(cell):
                kind, outputs = "pad_in", {"p2c"}
            elif PAD_OUT.match(cell):
                kind, outputs = "pad_out", {"pad"}
            elif SRAM.match(cell):
                kind = "sram"
                outputs = {pin for pin in connections if SRAM_OUTPUT.search(pin)}
            elif cell in self.library:
                kind, outputs = "comb", {self.library[cell]["output"]}
            else:
                self.skipped[cell] = self.skipped.get(cell, 0) + 1
                continue
            self.kind[name] = kind
            for pin, net in connections.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit(f"FAIL net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        self.cell = {name: cell for name, cell, _ in self.instances}
        self.connections = {name: connections for name, _, connections in self.instances}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)

    def output_pin(self, name):
        kind = self.kind[name]
        return {"flop": "Q", "gate": "GCLK", "pad_in": "p2c", "pad_out": "pad"}.get(kind) or \
            (self.library[self.cell[name]]["output"] if kind == "comb" else None)

    def input_pins(self, name):
        kind = self.kind[name]
        if kind == "comb":
            return [pin for pin in self.library[self.cell[name]]["inputs"] if pin in self.connections[name]]
        if kind == "flop":
            return ["D", "SCD", "SCE", "RESET_B", "CLK"]
        if kind == "gate":
            return ["CLK", "GATE", "SCE"]
        if kind == "pad_in":
            return ["pad"]
        if kind == "pad_out":
            return ["c2p"]
        return [pin for pin in self.connections[name] if not SRAM_OUTPUT.search(pin)]

    # SCAN CHAINS
    def trace_chains(self, chains_path):
        netlist = chain_netlist(self.instances)
        self.chain_netlist = netlist
        count = sum(1 for port in self.ports if port.startswith("rx_data["))
        self.chains = []
        for chain in range(count):
            flops, edges, inverted = scan_chains.trace(netlist, chain)
            links = []
            net = netlist.pins[netlist.readers[f"rx_data[{chain}]"][0][0]]["p2c"]
            for flop in flops + [None]:
                found = scan_chains.next_links(netlist, net)
                links.append(found[0][2] % 2)
                net = netlist.pins[flop]["Q"] if flop else None
            mux = scan_chains.chain_end_mux(netlist, chain)
            net = netlist.pins[netlist.readers[f"tx_data[{chain}]"][0][0]]["c2p"]
            while netlist.driver[net][0] != mux:
                name = netlist.driver[net][0]
                links[-1] ^= int(bool(scan_chains.INVERTERS.match(netlist.cells[name])))
                net = netlist.pins[name]["A"]
            self.chains.append({"flops": flops, "falling": edges, "inverted": inverted, "links": links,
                                "latency": scan_chains.latency(edges)})
        self.table_latency = None
        if chains_path:
            self.table_latency = {}
            with open(chains_path) as stream:
                for line in stream:
                    fields = line.split()
                    if fields and fields[0].isdigit():
                        self.table_latency[int(fields[0])] = (int(fields[3]), int(fields[4]))

    # UNUSED LOGIC
    def find_unused(self):
        """Pins with no structural path to an observed point: an input of a chained flop or of a memory,
        or an output port. Flops off the chains pass their inputs on to Q like any other cell."""
        on_chains = {flop for chain in self.chains for flop in chain["flops"]}
        used_pins = set()
        used_nets = {port for port, direction in self.ports.items() if direction == "output"}
        for name, kind in self.kind.items():
            if name in on_chains or kind == "sram":
                for pin in self.input_pins(name):
                    net = self.connections[name].get(pin)
                    if net is not None:
                        used_pins.add((name, pin))
                        used_nets.add(net)
        stack = list(used_nets)
        while stack:
            name = self.driver.get(stack.pop(), (None, None))[0]
            if name is None or name in on_chains or self.kind[name] == "sram":
                continue
            for pin in self.input_pins(name):
                net = self.connections[name].get(pin)
                if net is None or (name, pin) in used_pins:
                    continue
                used_pins.add((name, pin))
                if net not in used_nets:
                    used_nets.add(net)
                    stack.append(net)

        self.unused = set()
        used_cells = set()
        for name in self.kind:
            for pin, net in self.connections[name].items():
                if self.driver.get(net) == (name, pin):
                    used = net in used_nets
                else:
                    used = (name, pin) in used_pins
                if used:
                    used_cells.add(name)
                else:
                    self.unused.add((name, pin))
        self.unused_cells = set(self.kind) - used_cells

        # A flop off the chains that reaches an observed point cannot be loaded or unloaded.
        missing = [name for name, kind in self.kind.items()
                   if kind == "flop" and name not in on_chains and name in used_cells]
        if missing:
            raise SystemExit(f"FAIL {len(missing)} flops are on no chain, such as {missing[0]}")

    # CONSTANTS AND CLOCK NETWORK
    def levels(self, held):
        """Three-valued levels of every net with the held inputs and everything else unknown."""
        value = {}
        order = self.cell_order()
        for port in self.ports:
            if self.ports[port] == "input":
                value[port] = held.get(port, 2)
        for name in order:
            kind = self.kind[name]
            connections = self.connections[name]
            if kind == "comb":
                library = self.library[self.cell[name]]
                inputs = [value.get(connections.get(pin), 2) for pin in library["inputs"]]
                result = evaluate(library["code"], inputs)
            elif kind in ("pad_in", "pad_out"):
                result = value.get(connections.get("pad" if kind == "pad_in" else "c2p"), 2)
            elif kind == "gate":
                enable = evaluate([INPUT, INPUT + 1, OR], [value.get(connections.get(pin), 2) for pin in ("GATE", "SCE")])
                result = evaluate([INPUT, INPUT + 1, AND], [value.get(connections.get("CLK"), 2), enable])
            else:
                continue
            net = connections.get(self.output_pin(name))
            if net is not None:
                value[net] = result
        return value

    def cell_order(self):
        if hasattr(self, "_order"):
            return self._order
        pending = {}
        users = {}
        ready = []
        for name, kind in self.kind.items():
            if kind in ("flop", "sram") or name in self.unused_cells:
                continue
            count = 0
            for pin in self.input_pins(name):
                net = self.connections[name].get(pin)
                source = self.driver.get(net, (None, None))[0]
                if source is not None and self.kind[source] not in ("flop", "sram"):
                    count += 1
                    users.setdefault(source, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise SystemExit(f"FAIL {len(pending) - len(order)} cells lie on combinational loops")
        self._order = order
        return order

    def find_clock_network(self):
        """Nets that reach nothing but clock pins of flops and clock gates, and the pins on them."""
        clock_only = {}

        def only_clocks(net, depth=0):
            if net in clock_only:
                return clock_only[net]
            clock_only[net] = False
            readers = self.readers.get(net, [])
            result = bool(readers)
            for name, pin in readers:
                kind = self.kind[name]
                if kind in ("flop", "gate") and pin == "CLK":
                    continue
                if kind in ("comb", "pad_in") and depth < 400:
                    output = self.connections[name].get(self.output_pin(name))
                    if output is not None and only_clocks(output, depth + 1):
                        continue
                result = False
                break
            clock_only[net] = result
            return result

        clock_nets = set()
        for name, kind in self.kind.items():
            if kind in ("flop", "gate"):
                net = self.connections[name].get("CLK")
                stack = [net]
                while stack:
                    current = stack.pop()
                    if current is None or current in clock_nets or not only_clocks(current):
                        continue
                    clock_nets.add(current)
                    source = self.driver.get(current, (None, None))[0]
                    if source is not None and self.kind[source] in ("comb", "pad_in"):
                        stack.extend(self.connections[source].get(pin) for pin in self.input_pins(source))
                    elif source is not None and self.kind[source] == "gate":
                        stack.append(self.connections[source].get("CLK"))
        self.clock_nets = clock_nets
        pins = set()
        for name, kind in self.kind.items():
            connections = self.connections[name]
            if kind in ("flop", "gate"):
                pins.add((name, "CLK"))
                if kind == "gate" and connections.get("GCLK") in clock_nets:
                    pins.add((name, "GCLK"))
            elif kind in ("comb", "pad_in") and connections.get(self.output_pin(name)) in clock_nets:
                pins.update((name, pin) for pin in connections)
        self.clock_pins = pins

    def clock_path(self, flop):
        """Inversions from clk and the clock gates passed, with the inversions ahead of each."""
        net = self.connections[flop]["CLK"]
        inversions = 0
        gates = []
        for _ in range(400):
            name, pin = self.driver.get(net, (None, None))
            if name is None:
                if pin != "clk":
                    raise SystemExit(f"FAIL {flop} is clocked from {pin} in test mode")
                return inversions, [(gate, inversions - before) for gate, before in gates]
            cell = self.cell[name]
            connections = self.connections[name]
            if self.kind[name] == "gate":
                gates.append((name, inversions))
                net = connections["CLK"]
            elif self.kind[name] == "pad_in":
                net = connections["pad"]
            elif self.kind[name] == "comb" and re.match(r"sg13g2_mux2", cell):
                select = self.capture_levels.get(connections["S"], 2)
                if select == 2:
                    raise SystemExit(f"FAIL the clock mux {name} has no held select in test mode")
                net = connections["A1" if select else "A0"]
            elif self.kind[name] == "comb" and len(self.input_pins(name)) == 1:
                code = self.library[cell]["code"]
                inversions += evaluate(code, [0])
                net = connections[self.input_pins(name)[0]]
            else:
                raise SystemExit(f"FAIL the clock of {flop} passes {name} ({cell})")
        raise SystemExit(f"FAIL the clock path of {flop} is too deep")

    # GRAPH
    def function(self, code):
        key = tuple(code)
        if key not in self.function_index:
            self.function_index[key] = len(self.functions)
            self.functions.append(key)
        return self.function_index[key]

    def gate(self, code, inputs):
        self.nodes.append((self.function(code), list(inputs)))
        return len(self.nodes) - 1

    def source(self, kind):
        self.nodes.append((kind, []))
        return len(self.nodes) - 1

    def place(self, instance, pin, node, index):
        self.locations.setdefault((instance, pin), []).append((node, index))

    def build(self):
        self.capture_levels = self.levels(CAPTURE_LEVELS)
        self.find_clock_network()
        order = self.cell_order()

        # SOURCES
        self.capture_inputs = sorted((port for port, direction in self.ports.items()
                                      if direction == "input" and port not in CAPTURE_LEVELS), key=port_key)
        self.measured_outputs = sorted((port for port, direction in self.ports.items() if direction == "output"),
                                       key=port_key)
        self.input_node = {}
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            if port in self.capture_inputs:
                kind = ("pi", self.capture_inputs.index(port))
            elif port in CAPTURE_LEVELS:
                kind = ("held", port, CAPTURE_LEVELS[port])
            else:
                raise SystemExit(f"FAIL input {port} is neither a capture input nor held")
            self.input_node[port] = self.source(kind)
        missing = [port for port in CAPTURE_LEVELS if port not in self.input_node]
        if missing:
            raise SystemExit(f"FAIL the netlist has no input {missing[0]}")

        self.flops = [flop for chain in self.chains for flop in chain["flops"]]
        self.flop_index = {flop: index for index, flop in enumerate(self.flops)}
        self.ppi = {flop: self.source(("ppi", index)) for index, flop in enumerate(self.flops)}
        self.sram_outputs = {}
        for name, kind in self.kind.items():
            if kind == "sram":
                for pin, net in self.connections[name].items():
                    if SRAM_OUTPUT.search(pin):
                        node = self.source(("x", name, pin))
                        self.sram_outputs[net] = node
                        self.place(name, pin, node, -1)

        # CLOCKS
        self.edge = {}
        self.gates_of = {}
        for flop in self.flops:
            inversions, gates = self.clock_path(flop)
            self.edge[flop] = inversions % 2
            self.gates_of[flop] = gates
        for index, chain in enumerate(self.chains):
            traced = [self.edge[flop] == 1 for flop in chain["flops"]]
            if traced != list(chain["falling"]):
                raise SystemExit(f"FAIL the clock edges of chain {index} differ from the chain trace")

        # FIRST FRAME
        net_node = {}
        for port, node in self.input_node.items():
            net_node[port] = node
        net_node.update(self.sram_outputs)
        reset_code = [INPUT, INPUT + 1, AND]
        pending_q = []
        for flop in self.flops:
            net = self.connections[flop].get("Q")
            node = self.gate(reset_code, [self.ppi[flop], -1])
            pending_q.append((node, flop))
            self.place(flop, "Q", node, -1)
            self.place(flop, "RESET_B", node, 1)
            if net is not None:
                net_node[net] = node
        self.cell_node = {}
        for name in order:
            node = self.cell_gate(name, net_node, 1)
            self.cell_node[name] = node
        self.fill_reset(pending_q, net_node)
        self.frame_nodes = {1: dict(net_node)}

        # OBSERVED OUTPUTS
        for port in self.measured_outputs:
            node = net_node.get(port)
            if node is None:
                raise SystemExit(f"FAIL output {port} is not driven")
            self.observed.append((node, "measure", port))

        # ENABLES
        enable = {}

        def enable_node(gate, nodes, frame):
            key = (gate, frame)
            if key not in enable:
                connections = self.connections[gate]
                inputs = [nodes.get(connections.get(pin), self.constant(0)) for pin in ("GATE", "SCE")]
                node = self.gate([INPUT, INPUT + 1, OR], inputs)
                self.place(gate, "GATE", node, 0)
                self.place(gate, "SCE", node, 1)
                enable[key] = node
            return enable[key]

        next_code = compile_function("RESET_B*((EN*((SCE*SCD)+(!SCE*D)))+(!EN*Q))",
                                     ["D", "SCD", "SCE", "RESET_B", "EN", "Q"])
        self.next_node = {}

        def next_state(flop, nodes, q_node, frame):
            connections = self.connections[flop]
            gates = [enable_node(gate, nodes if inversions % 2 == self.edge[flop] else self.frame_nodes[1],
                                 frame if inversions % 2 == self.edge[flop] else 1)
                     for gate, inversions in self.gates_of[flop]]
            if not gates:
                en = self.constant(1)
            elif len(gates) == 1:
                en = gates[0]
            else:
                code = [INPUT]
                for index in range(1, len(gates)):
                    code += [INPUT + index, AND]
                en = self.gate(code, gates)
            inputs = [nodes.get(connections.get(pin), self.constant(0)) for pin in ("D", "SCD", "SCE", "RESET_B")]
            node = self.gate(next_code, inputs + [en, q_node])
            for index, pin in enumerate(("D", "SCD", "SCE", "RESET_B")):
                if connections.get(pin) is not None:
                    self.place(flop, pin, node, index)
            return node

        for flop in self.flops:
            if self.edge[flop] == 0:
                self.next_node[flop] = next_state(flop, net_node, net_node.get(self.connections[flop].get("Q"),
                                                                               pending_q[self.flop_index[flop]][0]), 1)

        # SECOND FRAME
        falling = [flop for flop in self.flops if self.edge[flop] == 1]
        if falling:
            second = self.second_frame(falling, order, pending_q)
            for flop in falling:
                q = second.get(("q", flop))
                self.next_node[flop] = next_state(flop, second, q, 2)
        for flop in self.flops:
            self.observed.append((self.next_node[flop], "capture", flop))

        # MEMORY INPUTS
        for name, kind in self.kind.items():
            if kind != "sram":
                continue
            for pin, net in self.connections[name].items():
                if SRAM_OUTPUT.search(pin) or net not in net_node:
                    continue
                node = self.gate([INPUT], [net_node[net]])
                self.place(name, pin, node, 0)
                self.observed.append((node, "memory", f"{name}/{pin}"))

    def constant(self, value):
        key = ("const", value)
        if not hasattr(self, "_constants"):
            self._constants = {}
        if value not in self._constants:
            self._constants[value] = self.gate([ONE if value else ZERO], [])
        return self._constants[value]

    def cell_gate(self, name, nodes, frame):
        kind = self.kind[name]
        connections = self.connections[name]
        if kind == "comb":
            library = self.library[self.cell[name]]
            pins = library["inputs"]
            code = library["code"]
        elif kind == "pad_in":
            pins, code = ["pad"], [INPUT]
        elif kind == "pad_out":
            pins, code = ["c2p"], [INPUT]
        elif kind == "gate":
            pins, code = ["CLK", "GATE", "SCE"], [INPUT, INPUT + 1, INPUT + 2, OR, AND]
        else:
            return None
        inputs = []
        for pin in pins:
            net = connections.get(pin)
            if net is None:
                raise SystemExit(f"FAIL input {pin} of {name} is open")
            if net not in nodes:
                if self.driver.get(net) is None:
                    raise SystemExit(f"FAIL net {net} at {name}/{pin} has no driver")
                raise SystemExit(f"FAIL net {net} at {name}/{pin} is used ahead of its driver")
            inputs.append(nodes[net])
        node = self.gate(code, inputs)
        output = self.output_pin(name)
        if kind == "pad_out":
            output_net = connections.get("pad")
        else:
            output_net = connections.get(output)
        if output_net is not None:
            nodes[output_net] = node
        if kind != "gate":
            for index, pin in enumerate(pins):
                self.place(name, pin, node, index)
            self.place(name, output, node, -1)
        return node

    def fill_reset(self, pending_q, nodes):
        for node, flop in pending_q:
            net = self.connections[flop].get("RESET_B")
            function, inputs = self.nodes[node]
            inputs[1] = nodes[net] if net is not None else self.constant(1)

    def second_frame(self, falling, order, pending_q):
        """Copies of the cells that feed the falling-edge flops, with the rising-edge flops updated."""
        needed_nets = set()
        stack = []
        for flop in falling:
            connections = self.connections[flop]
            stack += [connections.get(pin) for pin in ("D", "SCD", "SCE", "RESET_B", "Q")]
            for gate, inversions in self.gates_of[flop]:
                if inversions % 2 == self.edge[flop]:
                    stack += [self.connections[gate].get(pin) for pin in ("GATE", "SCE")]
        cells = set()
        while stack:
            net = stack.pop()
            if net is None or net in needed_nets:
                continue
            needed_nets.add(net)
            name = self.driver.get(net, (None, None))[0]
            if name is None or self.kind[name] in ("sram", "flop"):
                continue
            cells.add(name)
            stack += [self.connections[name].get(pin) for pin in self.input_pins(name)]
        nodes = {}
        for port, node in self.input_node.items():
            nodes[port] = node
        nodes.update(self.sram_outputs)
        reset_code = [INPUT, INPUT + 1, AND]
        self.second_reset = []
        for flop in self.flops:
            net = self.connections[flop].get("Q")
            falling_flop = self.edge[flop] == 1
            if net not in needed_nets and not falling_flop:
                continue
            if falling_flop:
                node = self.gate(reset_code, [self.ppi[flop], -1])
                self.place(flop, "RESET_B", node, 1)
                self.second_reset.append((node, flop))
                nodes[("q", flop)] = node
            else:
                node = self.gate([INPUT], [self.next_node[flop]])
            self.place(flop, "Q", node, -1)
            if net is not None:
                nodes[net] = node
        for name in order:
            if name in cells:
                self.cell_gate(name, nodes, 2)
        self.fill_reset(self.second_reset, nodes)
        self.frame_nodes[2] = nodes
        return nodes

    # ORDER
    def topological(self):
        """Renumber the nodes so that every input comes before its gate."""
        count = len(self.nodes)
        users = [[] for _ in range(count)]
        pending = [0] * count
        for node, (_, inputs) in enumerate(self.nodes):
            pending[node] = len(inputs)
            for source in inputs:
                users[source].append(node)
        ready = [node for node in range(count) if pending[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for user in users[node]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != count:
            raise SystemExit(f"FAIL {count - len(order)} nodes of the capture model lie on loops")
        new = [0] * count
        for position, node in enumerate(order):
            new[node] = position
        self.nodes = [(self.nodes[node][0], [new[source] for source in self.nodes[node][1]]) for node in order]
        self.observed = [(new[node], kind, label) for node, kind, label in self.observed]
        self.locations = {site: [(new[node], index) for node, index in places]
                          for site, places in self.locations.items()}
        self.ppi = {flop: new[node] for flop, node in self.ppi.items()}
        self.input_node = {port: new[node] for port, node in self.input_node.items()}
        self.level = [0] * count
        for node, (_, inputs) in enumerate(self.nodes):
            if inputs:
                self.level[node] = 1 + max(self.level[source] for source in inputs)
