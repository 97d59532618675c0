from pysat.solvers import Solver

from circuit import NOT, AND, OR, ZERO, ONE, INPUT, evaluate

# MODES
# test: held inputs at their levels, memory outputs and unloadable flops unknown, memories observe nothing
# memory: memory outputs free and memory inputs observed
# free: every input free
MODES = {
    "test": {"held": False, "unknown": False, "memory": False},
    "memory": {"held": False, "unknown": True, "memory": True},
    "free": {"held": True, "unknown": True, "memory": True},
}


def constants(model, held):
    """Three-valued level of every node with the held inputs at their levels or unknown."""
    levels = [2] * len(model.nodes)
    for node, (function, inputs) in enumerate(model.nodes):
        if isinstance(function, int):
            levels[node] = evaluate(model.functions[function], [levels[source] for source in inputs])
        elif function[0] == "held" and held:
            levels[node] = function[2]
    return levels


class Graph:
    """The capture model as the encoder needs it."""

    def __init__(self, model, unknown_loads):
        self.held_levels = constants(model, True)
        self.free_levels = constants(model, False)
        self.nodes = model.nodes
        self.functions = model.functions
        self.fanout = [[] for _ in model.nodes]
        for node, (_, inputs) in enumerate(model.nodes):
            for source in inputs:
                self.fanout[source].append(node)
        self.observed = {node: kind for node, kind, _ in model.observed}
        self.unknown_loads = unknown_loads


class Encoder:
    def __init__(self, graph, mode):
        self.graph = graph
        self.mode = MODES[mode]
        self.clauses = []
        self.count = 1
        self.clauses.append([1])
        self.true = 1
        self.false = -1
        self.free = {}

    def new(self):
        self.count += 1
        return self.count

    def binary(self, pair):
        return pair[0] == -pair[1]

    def gate_and(self, left, right):
        true, false = self.true, self.false
        if left[0] == true or right[0] == true:
            return (true, false)
        if left[1] == true:
            return right
        if right[1] == true:
            return left
        if self.binary(left) and self.binary(right):
            out = self.new()
            self.clauses += [[-out, left[1]], [-out, right[1]], [out, -left[1], -right[1]]]
            return (-out, out)
        one = self.conjunction(left[1], right[1])
        zero = self.disjunction(left[0], right[0])
        return (zero, one)

    def conjunction(self, first, second):
        if first == self.false or second == self.false:
            return self.false
        if first == self.true:
            return second
        if second == self.true:
            return first
        out = self.new()
        self.clauses += [[-out, first], [-out, second], [out, -first, -second]]
        return out

    def disjunction(self, first, second):
        return -self.conjunction(-first, -second)

    def gate_or(self, left, right):
        zero, one = self.gate_and((left[1], left[0]), (right[1], right[0]))
        return (one, zero)

    def gate_xor(self, left, right):
        if self.binary(left) and self.binary(right):
            if abs(left[1]) == 1:
                return right if left[1] == self.false else (right[1], right[0])
            if abs(right[1]) == 1:
                return left if right[1] == self.false else (left[1], left[0])
            out = self.new()
            a, b = left[1], right[1]
            self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
            return (-out, out)
        one = self.disjunction(self.conjunction(left[0], right[1]), self.conjunction(left[1], right[0]))
        zero = self.disjunction(self.conjunction(left[0], right[0]), self.conjunction(left[1], right[1]))
        return (zero, one)

    def evaluate(self, code, inputs):
        stack = []
        for op in code:
            if op >= INPUT:
                stack.append(inputs[op - INPUT])
            elif op == NOT:
                zero, one = stack.pop()
                stack.append((one, zero))
            elif op == ZERO:
                stack.append((self.true, self.false))
            elif op == ONE:
                stack.append((self.false, self.true))
            else:
                right, left = stack.pop(), stack.pop()
                stack.append(self.gate_and(left, right) if op == AND else
                             self.gate_or(left, right) if op == OR else self.gate_xor(left, right))
        return stack[0]

    def source(self, node):
        kind = self.graph.nodes[node][0]
        unknown = (self.false, self.false)
        if kind[0] == "held" and not self.mode["held"]:
            return (self.true, self.false) if kind[2] == 0 else (self.false, self.true)
        if kind[0] == "x" and not self.mode["unknown"]:
            return unknown
        if kind[0] == "ppi" and kind[1] in self.graph.unknown_loads and not self.mode["unknown"]:
            return unknown
        variable = self.new()
        self.free[node] = variable
        return (-variable, variable)


def cone(graph, places):
    """Fanout cone of the fault locations in topological order."""
    seen = set()
    stack = [node for node, _ in places]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(graph.fanout[node])
    return sorted(seen)


def fanin(graph, nodes, levels):
    """Fanin of the nodes, stopping at nodes that the held inputs fix."""
    seen = set()
    starts = set(nodes)
    stack = list(nodes)
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if levels is None or levels[node] == 2 or node in starts:
            stack.extend(graph.nodes[node][1])
    return sorted(seen)


def solve(graph, places, stuck, mode, conflicts):
    """None when unsatisfiable, 'aborted' past the conflict budget, else the free inputs' values."""
    encoder = Encoder(graph, mode)
    forward = cone(graph, places)
    observed_kinds = ("measure", "capture", "memory") if encoder.mode["memory"] else ("measure", "capture")
    targets = [node for node in forward if graph.observed.get(node) in observed_kinds]
    if not targets:
        return None
    good = {}
    levels = None if encoder.mode["held"] else graph.held_levels
    for node in fanin(graph, forward, levels):
        function, inputs = graph.nodes[node]
        if levels is not None and levels[node] != 2 and not isinstance(function, int):
            good[node] = encoder.source(node)
        elif levels is not None and levels[node] != 2:
            good[node] = (encoder.true, encoder.false) if levels[node] == 0 else (encoder.false, encoder.true)
        elif not isinstance(function, int):
            good[node] = encoder.source(node)
        else:
            good[node] = encoder.evaluate(graph.functions[function], [good[source] for source in inputs])
    value = (encoder.true, encoder.false) if stuck == 0 else (encoder.false, encoder.true)
    outputs = {node for node, pin in places if pin < 0}
    pins = {}
    for node, pin in places:
        if pin >= 0:
            pins.setdefault(node, []).append(pin)
    faulty = {}
    forward_set = set(forward)
    for node in forward:
        if node in outputs:
            faulty[node] = value
            continue
        function, inputs = graph.nodes[node]
        if not isinstance(function, int):
            faulty[node] = good[node]
            continue
        values = [faulty[source] if source in forward_set else good[source] for source in inputs]
        for pin in pins.get(node, []):
            values[pin] = value
        faulty[node] = encoder.evaluate(graph.functions[function], values)
    differences = []
    for node in targets:
        if good[node] == faulty[node]:
            continue
        first, second = encoder.new(), encoder.new()
        encoder.clauses += [[-first, good[node][1]], [-first, faulty[node][0]],
                            [-second, good[node][0]], [-second, faulty[node][1]]]
        differences += [first, second]
    if not differences:
        return None
    encoder.clauses.append(differences)
    with Solver(name="g4", bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(conflicts)
        result = solver.solve_limited()
        if result is None:
            return "aborted"
        if not result:
            return None
        model = solver.get_model()
        assignment = {}
        for node, variable in encoder.free.items():
            assignment[node] = 1 if model[variable - 1] > 0 else 0
        return assignment


def classify(graph, places, stuck, conflicts, shift_only=False):
    """Class of one fault and, when detected, the values of the inputs that the test needs. A fault
    on the scan path that the capture cannot see is left to the chain flush without the free search."""
    result = solve(graph, places, stuck, "test", conflicts)
    if result == "aborted":
        return "aborted", None
    if result is not None:
        return "detected", result
    result = solve(graph, places, stuck, "memory", conflicts)
    if result == "aborted":
        return "aborted", None
    if result is not None:
        return "memory", None
    if shift_only:
        return "test_logic", None
    result = solve(graph, places, stuck, "free", conflicts)
    if result == "aborted":
        return "aborted", None
    return ("test_logic", None) if result is not None else ("redundant", None)
