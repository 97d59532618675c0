#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import circuit  # noqa: E402
import faults as fault_tools  # noqa: E402

CLASSES = ["detected", "redundant", "memory", "test_logic", "chain_flush", "aborted", "unused"]
CLASS_TITLES = {
    "detected": "detected by the capture patterns",
    "redundant": "proved redundant",
    "memory": "untestable behind the memories",
    "test_logic": "untestable behind the test logic",
    "chain_flush": "detected by the chain flush",
    "aborted": "aborted",
    "unused": "unused, no path to an observed point",
}
SOURCE_CODES = {"pi": 1, "held": 2, "ppi": 3, "x": 4}


class Simulator:
    def __init__(self, program, model_path, threads):
        self.process = subprocess.Popen([program, model_path, str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1 << 20)

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()
        lines = []
        for line in self.process.stdout:
            line = line.rstrip("\n")
            if line == "done":
                return lines
            lines.append(line)
        raise SystemExit(f"FAIL the fault simulator stopped (exit {self.process.wait()})")

    def active(self, faults):
        self.send(f"active {len(faults)} " + " ".join(map(str, faults)) + "\n")

    def simulate(self, patterns):
        lines = self.send(f"simulate {len(patterns)}\n" + "".join(pattern + "\n" for pattern in patterns))
        return [tuple(map(int, line.split()[1:])) for line in lines]

    def good(self, patterns):
        lines = self.send(f"good {len(patterns)}\n" + "".join(pattern + "\n" for pattern in patterns))
        return [line.split()[1] for line in lines]

    def close(self):
        self.process.stdin.close()
        self.process.wait()


# WORKERS
GRAPH = None


def classify_fault(task):
    import sat
    fault, places, stuck, conflicts, shift_only = task
    try:
        return (fault,) + sat.classify(GRAPH, places, stuck, conflicts, shift_only)
    except Exception as error:  # a crash of one fault must not pass for a class
        return fault, "crash", repr(error)


# GENERATOR
class Generator:
    def __init__(self, options):
        self.options = options
        self.start = time.time()
        self.log_lines = []
        os.makedirs(options.dir, exist_ok=True)

        # MODEL
        self.model = circuit.Model(options.netlist, options.liberty, options.chains)
        self.model.topological()
        self.log(f"model: {len(self.model.nodes)} nodes, {len(self.model.flops)} flops, "
                 f"{sum(self.model.edge.values())} on the falling edge")

        # SHIFT MAPPING
        self.shift_cycles = max(chain["latency"] for chain in self.model.chains)
        self.loads, self.unloads = [], []
        self.unknown_loads = set()
        for index, chain in enumerate(self.model.chains):
            loads, unloads, latency = fault_tools.shift_map(chain, self.shift_cycles)
            table = self.model.table_latency.get(index) if self.model.table_latency else None
            if latency != chain["latency"] or (table and (table[0], table[1]) != (len(chain["flops"]), latency)):
                raise SystemExit(f"FAIL chain {index}: the shift model gives latency {latency}, "
                                 f"the chain table {table}")
            for position, entry in enumerate(loads):
                if entry is None:
                    self.unknown_loads.add(self.model.flop_index[chain["flops"][position]])
            self.loads.append(loads)
            self.unloads.append(unloads)
        seen = {chain["flops"][entry[0]] for index, chain in enumerate(self.model.chains)
                for entry in self.unloads[index] if entry is not None}
        self.lost = {flop for flop in self.model.flops if flop not in seen}
        self.model.observed = [(node, "lost" if kind == "capture" and label in self.lost else kind, label)
                               for node, kind, label in self.model.observed]
        self.log(f"shift model: latencies match the chain table on {len(self.model.chains)} chains, "
                 f"{len(self.unknown_loads)} flops take no load character, {len(self.lost)} are not unloaded")

        # FAULTS
        self.sites = fault_tools.fault_sites(self.model)
        self.collapse = fault_tools.Collapse(self.model, self.sites)
        self.representatives = sorted(self.collapse.classes, key=lambda fault: self.collapse.classes[fault][0])
        self.status = {}
        self.targets = []
        for fault in self.representatives:
            members = self.collapse.classes[fault]
            unused = [(name, pin) in self.model.unused for name, pin, _ in members]
            if all(unused):
                self.status[fault] = "unused"
                continue
            if any(unused):
                raise SystemExit(f"FAIL the collapsed fault {fault} joins unused and observed pins")
            if any((name, pin) in self.model.clock_pins for name, pin, _ in members):
                self.status[fault] = "clock"
                continue
            placed = [member for member in members if (member[0], member[1]) in self.model.locations]
            if not placed:
                raise SystemExit(f"FAIL the fault {fault} has no place in the capture model")
            self.targets.append(placed[0])
            self.target_of = None
        self.rep_of = {}
        for fault in self.representatives:
            for member in self.collapse.classes[fault]:
                self.rep_of[member] = fault
        self.log(f"faults: {len(self.collapse.faults)} in full, {len(self.collapse.classes)} collapsed, "
                 f"{len(self.targets)} in the capture model")
        unused_cells = {name for name, pin, _ in self.collapse.faults if (name, pin) in self.model.unused}
        unused_faults = sum(1 for status in self.status.values() if status == "unused")
        self.log(f"unused: {unused_faults} collapsed faults on {len(unused_cells)} cells")

    def log(self, text):
        line = f"[{time.time() - self.start:7.1f} s] {text}"
        print(line, flush=True)
        self.log_lines.append(line)

    # MODEL FILE
    def write_model(self):
        model = self.model
        path = os.path.join(self.options.dir, "model.txt")
        lines = [f"model {len(model.nodes)} {len(model.functions)} {len(self.targets)} "
                 f"{len(self.model.capture_inputs)} {len(model.flops)}"]
        for code in model.functions:
            lines.append(f"f {len(code)} " + " ".join(map(str, code)))
        for function, inputs in model.nodes:
            if isinstance(function, int):
                lines.append(f"n 0 {function} {len(inputs)} " + " ".join(map(str, inputs)))
            elif function[0] == "ppi" and function[1] in self.unknown_loads:
                lines.append("n 4 0 0")
            elif function[0] == "held":
                lines.append(f"n 2 {function[2]} 0")
            else:
                lines.append(f"n {SOURCE_CODES[function[0]]} {function[1] if function[0] != 'x' else 0} 0")
        kinds = {"measure": 0, "capture": 1, "memory": 2, "lost": 3}
        lines.append(f"o {len(model.observed)} " + " ".join(f"{node} {kinds[kind]}" for node, kind, _ in model.observed))
        for index, (name, pin, value) in enumerate(self.targets):
            places = model.locations[(name, pin)]
            lines.append(f"x {index} {value} {len(places)} " + " ".join(f"{node} {place}" for node, place in places))
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        return path

    # RUN
    def run(self):
        options = self.options
        simulator = Simulator(options.simulator, self.write_model(), options.threads)
        count = len(self.targets)
        self.first = [None] * count
        self.target_status = [None] * count
        patterns = []

        # RANDOM PATTERNS
        lines = simulator.send(f"random {options.random_limit} {options.seed} {options.random_least}\n")
        for line in lines:
            fields = line.split()
            if fields[0] == "pattern":
                patterns.append(fields[1])
            else:
                fault, pattern = int(fields[1]), int(fields[2])
                self.target_status[fault] = "detected"
                self.first[fault] = pattern
        random_count = len(patterns)
        detected = sum(1 for status in self.target_status if status == "detected")
        self.log(f"random patterns: {random_count} kept, {detected} of {count} faults detected")
        if options.early:
            early = patterns[:options.early]
            self.write_tester(simulator, early, os.path.join(options.dir, "early", "eisack_scan_patterns.txt"))
            self.log(f"early tester file with {len(early)} patterns")

        # DETERMINISTIC PATTERNS
        global GRAPH
        import sat
        GRAPH = sat.Graph(self.model, self.unknown_loads)
        pending = []
        implied = {"test_logic": 0, "redundant": 0}
        for fault in range(count):
            if self.target_status[fault] is not None:
                continue
            name, pin, value = self.targets[fault]
            node, place = self.model.locations[(name, pin)][0]
            site = node if place < 0 else self.model.nodes[node][1][place]
            if GRAPH.free_levels[site] == value:
                self.target_status[fault] = "redundant"
            elif GRAPH.held_levels[site] == value:
                self.target_status[fault] = "test_logic"
            else:
                pending.append(fault)
                continue
            implied[self.target_status[fault]] += 1
        self.log(f"implied by the held inputs: {implied['test_logic']} faults never activated in the capture, "
                 f"{implied['redundant']} never activated at all")
        scan_pins = fault_tools.scan_path_pins(self.model)
        self.log(f"SAT on {len(pending)} faults")
        fill = random.Random(options.seed)
        mismatches = 0
        with multiprocessing.get_context("fork").Pool(options.threads) as pool:
            position = 0
            while position < len(pending):
                batch = []
                while position < len(pending) and len(batch) < options.sat_batch:
                    fault = pending[position]
                    position += 1
                    if self.target_status[fault] is None:
                        name, pin, value = self.targets[fault]
                        batch.append((fault, self.model.locations[(name, pin)], value, options.conflicts,
                                      (name, pin) in scan_pins))
                new_patterns = []
                owners = []
                # Results are taken in the order of the faults, so that the patterns repeat from run to run.
                for fault, status, result in pool.imap(classify_fault, batch, chunksize=4):
                    if status == "crash":
                        raise SystemExit(f"FAIL SAT on fault {self.targets[fault]} crashed: {result}")
                    if status != "detected":
                        self.target_status[fault] = status
                        continue
                    new_patterns.append(self.pattern(result, fill))
                    owners.append(fault)
                if not new_patterns:
                    continue
                simulator.active([fault for fault in range(count) if self.target_status[fault] is None])
                found = simulator.simulate(new_patterns)
                for fault, index in found:
                    self.target_status[fault] = "detected"
                    self.first[fault] = len(patterns) + index
                for fault in owners:
                    if self.target_status[fault] is None:
                        mismatches += 1
                        self.target_status[fault] = "aborted"
                        self.log(f"SAT test of {'/'.join(map(str, self.targets[fault]))} not confirmed by simulation")
                patterns += new_patterns
                if position % (options.sat_batch * 20) < options.sat_batch:
                    self.log(f"SAT: {position} of {len(pending)} faults, {len(patterns)} patterns")
        self.mismatches = mismatches
        self.log(f"SAT done: {len(patterns) - random_count} patterns, {mismatches} tests not confirmed by simulation")

        # COMPACTION
        detected = [fault for fault in range(count) if self.target_status[fault] == "detected"]
        simulator.active(detected)
        reverse = patterns[::-1]
        keep = set()
        for fault, index in simulator.simulate(reverse):
            keep.add(len(patterns) - 1 - index)
        final = [patterns[index] for index in sorted(keep)]
        simulator.active(detected)
        confirmed = simulator.simulate(final)
        if len(confirmed) != len(detected):
            raise SystemExit(f"FAIL compaction lost {len(detected) - len(confirmed)} faults")
        for fault, index in confirmed:
            self.first[fault] = index
        self.patterns_before = len(patterns)
        self.random_count = random_count
        self.final = final
        self.log(f"compaction: {len(patterns)} patterns to {len(final)}, all {len(detected)} faults kept")

        self.write_tester(simulator, final, os.path.join(options.dir, "eisack_scan_patterns.txt"))
        with open(os.path.join(options.dir, "capture_patterns.txt"), "w") as stream:
            stream.write("".join(pattern + "\n" for pattern in final))
        self.simulator = simulator

    def pattern(self, assignment, fill):
        bits = [str(fill.getrandbits(1)) for _ in range(len(self.model.capture_inputs) + len(self.model.flops))]
        for node, value in assignment.items():
            kind = self.model.nodes[node][0]
            if kind[0] == "pi":
                bits[kind[1]] = str(value)
            elif kind[0] == "ppi":
                bits[len(self.model.capture_inputs) + kind[1]] = str(value)
        return "".join(bits)

    # TESTER FILE
    def observed_order(self):
        order = sorted((node, kind, label) for node, kind, label in self.model.observed if kind in ("measure", "capture"))
        return {(kind, label): position for position, (node, kind, label) in enumerate(order)}

    def write_tester(self, simulator, patterns, path):
        model = self.model
        order = self.observed_order()
        goods = simulator.good(patterns) if patterns else []
        shift = self.shift_cycles
        inputs = len(self.model.capture_inputs)
        lines = ["format eisack_scan_patterns 1", "cycle_ns 50", "input_ns 8", "strobe_ns 45",
                 f"shift_cycles {shift}"]
        for index, chain in enumerate(model.chains):
            lines.append(f"chain {index} rx_data[{index}] tx_data[{index}] {chain['latency']}")
        lines.append("inputs " + " ".join(self.model.capture_inputs))
        lines.append("outputs " + " ".join(self.model.measured_outputs))
        lines.append("hold " + " ".join(f"{port}={level}" for port, level in circuit.CAPTURE_LEVELS.items()
                                        if port in ("test_mode", "rst_n", "rx_clk", "spi_sclk")))
        lines.append(f"patterns {len(patterns)}")
        for number, (pattern, good) in enumerate(zip(patterns, goods)):
            lines.append(f"pattern {number}")
            for index, chain in enumerate(model.chains):
                load = ["0"] * shift
                for position, entry in enumerate(self.loads[index]):
                    if entry is None:
                        continue
                    character, inversion = entry
                    flop = model.flop_index[chain["flops"][position]]
                    load[character] = str(int(pattern[inputs + flop]) ^ inversion)
                lines.append(f"load {index} " + "".join(load))
            lines.append("force " + pattern[:inputs])
            lines.append("measure " + "".join(good[order[("measure", port)]] for port in self.model.measured_outputs))
            for index, chain in enumerate(model.chains):
                unload = []
                for entry in self.unloads[index]:
                    if entry is None:
                        unload.append("X")
                        continue
                    position, inversion = entry
                    value = good[order[("capture", chain["flops"][position])]]
                    unload.append(value if value == "X" else str(int(value) ^ inversion))
                lines.append(f"unload {index} " + "".join(unload))
            lines.append("end")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    # CLASSES
    def classify(self):
        model = self.model
        scan_pins = fault_tools.scan_path_pins(model)
        flushed = fault_tools.flush_both_values(self.options.vectors, len(model.chains)) \
            if self.options.vectors else [False] * len(model.chains)
        effects = fault_tools.ShiftEffects(model) if all(flushed) else None
        self.classes = {}
        target_index = {fault: index for index, fault in enumerate(self.targets)}
        placed = {}
        for fault in self.representatives:
            for member in self.collapse.classes[fault]:
                if member in target_index:
                    placed[fault] = target_index[member]
        flush_reasons = {"scan path": 0, "clock": 0, "reset": 0}
        for fault in self.representatives:
            status = self.status.get(fault) or self.target_status[placed[fault]]
            if status == "unused":  # ahead of the flush credit
                self.classes[fault] = status
                continue
            if status in ("clock", "test_logic", "memory", "redundant") and effects is not None:
                members = self.collapse.classes[fault]
                if any((name, pin) in scan_pins for name, pin, _ in members):
                    status, reason = "chain_flush", "scan path"
                elif effects.stops_clock(fault):
                    status, reason = "chain_flush", "clock"
                elif effects.holds_reset(fault):
                    status, reason = "chain_flush", "reset"
                if status == "chain_flush":
                    flush_reasons[reason] += 1
            if status == "clock":
                status = "test_logic"
            self.classes[fault] = status
        self.flush_reasons = flush_reasons
        self.flushed = flushed

    # REPORTS
    def counts(self, full):
        counts = {name: 0 for name in CLASSES}
        for fault, status in self.classes.items():
            counts[status] += len(self.collapse.classes[fault]) if full else 1
        return counts

    def write_fault_list(self):
        target_index = {fault: index for index, fault in enumerate(self.targets)}
        path = os.path.join(self.options.dir, "atpg_faults.txt")
        lines = ["# instance pin stuck class representative first_pattern"]
        for name, pin, value in self.collapse.faults:
            representative = self.rep_of[(name, pin, value)]
            status = self.classes[representative]
            first = "-"
            if status == "detected":
                for member in self.collapse.classes[representative]:
                    if member in target_index and self.first[target_index[member]] is not None:
                        first = str(self.first[target_index[member]])
            marker = "rep" if representative == (name, pin, value) else f"{representative[0]}/{representative[1]}/{representative[2]}"
            lines.append(f"{name} {pin} {value} {status} {marker} {first}")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def write_counts(self, path):
        counts = self.counts(False)
        with open(path, "w") as stream:
            for name in CLASSES:
                stream.write(f"{name} {counts[name]}\n")
            stream.write(f"total {len(self.collapse.classes)}\n")

    def write_report(self, runtime):
        collapsed, full = self.counts(False), self.counts(True)
        lines = [f"ATPG report of {self.options.netlist}", ""]
        lines.append(f"{'class':37s} {'collapsed':>10s} {'full':>10s}")
        for name in CLASSES:
            lines.append(f"{CLASS_TITLES[name]:37s} {collapsed[name]:10d} {full[name]:10d}")
        lines.append(f"{'all faults':37s} {len(self.collapse.classes):10d} {len(self.collapse.faults):10d}")
        lines.append("")
        # A fault on a scan path, on the clock of a flop or holding a flop in reset is credited to the chain
        # flush from the structure, as is usual, without a simulation of the flush. Faults behind the memories
        # and aborted ones stay in the denominator of the test coverage; unused ones stay only in that of the
        # fault coverage.
        for title, counts, total in (("collapsed", collapsed, len(self.collapse.classes)),
                                     ("full", full, len(self.collapse.faults))):
            detected = counts["detected"] + counts["chain_flush"]
            testable = total - counts["redundant"] - counts["test_logic"] - counts["unused"]
            lines.append(f"test coverage ({title}) = detected by patterns and flush / (all - redundant - untestable "
                         f"behind the test logic - unused) = {detected} / {testable} = "
                         f"{100.0 * detected / max(testable, 1):.2f} %")
            lines.append(f"fault coverage ({title}) = detected by patterns and flush / all = {detected} / {total} = "
                         f"{100.0 * detected / max(total, 1):.2f} %")
            lines.append(f"pattern coverage ({title}) = detected by patterns / (all - redundant - untestable behind "
                         f"the test logic - unused - detected by the flush) = {counts['detected']} / "
                         f"{testable - counts['chain_flush']} "
                         f"= {100.0 * counts['detected'] / max(testable - counts['chain_flush'], 1):.2f} %")
        lines.append("")
        lines.append(f"patterns: {self.random_count} random patterns kept, {self.patterns_before - self.random_count} "
                     f"from SAT, {self.patterns_before} before compaction, {len(self.final)} after")
        lines.append(f"tests from SAT not confirmed by the fault simulator: {self.mismatches}")
        lines.append(f"chain flush classes by reason: " + ", ".join(f"{key} {value}" for key, value in self.flush_reasons.items()))
        lines.append(f"collapsing merges: {self.collapse.rules['gate']} by controlling inputs and buffers, "
                     f"{self.collapse.rules['fanout-free']} by fanout-free nets")
        groups = {}
        for name, pin, _ in self.collapse.faults:
            if (name, pin) in self.model.unused:
                match = re.match(r"(.*?)_\d+(?:_|$)", name)
                cells, faults = groups.setdefault(f"{match[1]}_*" if match else name, (set(), [0]))
                cells.add(name)
                faults[0] += 1
        ranked = sorted(groups.items(), key=lambda item: (-len(item[1][0]), item[0]))
        lines.append(f"cells with unused faults, by name: {f'{len(groups)} names' if groups else 'none'}")
        if ranked:
            lines.append(f"  {'name':40s} {'cells':>6s} {'faults':>7s}")
        for prefix, (cells, faults) in ranked[:12]:
            lines.append(f"  {prefix:40s} {len(cells):6d} {faults[0]:7d}")
        if len(ranked) > 12:
            lines.append(f"  and {len(ranked) - 12} more names with "
                         f"{sum(len(cells) for _, (cells, _) in ranked[12:])} cells")
        skipped = ", ".join(f"{cell} {count}" for cell, count in sorted(self.model.skipped.items()))
        lines.append(f"cells without a logic function, left out of the fault list: {skipped or 'none'}")
        lines.append(f"run time: {runtime:.1f} s on {self.options.threads} threads")
        lines.append("")
        lines += self.log_lines
        path = os.path.join(self.options.dir, "atpg_report.txt")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines[:21]))


def check_counts(generator, expected_path):
    counts = generator.counts(False)
    counts["total"] = len(generator.collapse.classes)
    wrong = []
    given = set()
    with open(expected_path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[0] not in counts or not fields[1].isdigit():
                raise SystemExit(f"FAIL line of {expected_path} does not parse: {line.strip()}")
            given.add(fields[0])
            if counts[fields[0]] != int(fields[1]):
                wrong.append(f"{fields[0]} is {counts[fields[0]]}, expected {fields[1]}")
    missing = [name for name in counts if name not in given]
    if missing:
        raise SystemExit(f"FAIL {expected_path} gives no count for {', '.join(missing)}")
    if wrong:
        raise SystemExit("FAIL ATPG counts: " + "; ".join(wrong))
    print("ATPG counts match")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--vectors", help="flush test of the chains, as tester cycles")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-limit", type=int, default=6400)
    parser.add_argument("--random-least", type=int, default=8)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--sat-batch", type=int, default=128)
    parser.add_argument("--early", type=int, default=0, help="patterns of the early tester file")
    parser.add_argument("--expected", help="class counts that the run must give")
    options = parser.parse_args()

    start = time.time()
    generator = Generator(options)
    generator.run()
    generator.classify()
    generator.write_fault_list()
    generator.write_counts(os.path.join(options.dir, "atpg_counts.txt"))
    generator.write_report(time.time() - start)
    generator.simulator.close()
    if options.expected:
        check_counts(generator, options.expected)


if __name__ == "__main__":
    main()
