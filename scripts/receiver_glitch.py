#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

CORNERS = {"slow": ("mos_ss", 1.08, 125), "fast": ("mos_ff", 1.32, -40)}
WIDTHS = (0.1, 0.2, 0.5, 1.0, 2.0)  # ns, full width at half height
STEPS = 7
ALIGNMENTS = 7
SETTLE = 0.5  # ns
RESOLVE = 1.5  # ns
CLOCK_RAMP = 0.05  # ns
TIME_STEP = 0.02  # ns
OUTPUT_LIMIT = 0.1  # of the supply


@dataclass
class Case:
    label: str
    cell: str
    pin: str
    quiet: int
    levels: dict  # other pins at 0, 1, "clock" or "glitch"
    stages: tuple  # cell nodes driven straight from the pin
    dc_node: tuple  # node, level before the glitch
    tran_node: tuple  # node, level before the glitch, "state" or "output"
    nodeset: dict = field(default_factory=dict)

    @property
    def sampled(self):
        return "clock" in self.levels.values()


# CASES
FLOP_ONE = {"net2": 0, "net5": 1, "net4": 1, "net6": 0, "q": 1}
FLOP_ZERO = {node: 1 - level for node, level in FLOP_ONE.items()}
RESET = dict(pin="RESET_B", quiet=1, stages=("net2", "net6", "dbbb"), dc_node=("q", 1), tran_node=("q", 1, "state"),
             nodeset=FLOP_ONE)
CLOCK_LOW = {"CLK": 0, "D": 1, "SCD": 0, "SCE": 0}
CLOCK_HIGH = {**CLOCK_LOW, "CLK": 1}
DATA_ONE = {"D": 1, "SCD": 0, "SCE": 0, "RESET_B": 1}
MASTER_ONE = {**FLOP_ZERO, "net4": 1, "net6": 0}  # slave still holds Q=0
FLOP_CLOCK = dict(pin="CLK", levels=DATA_ONE, stages=("clkneg",), tran_node=("q", 0, "state"))
GATE_CLOCK = dict(pin="CLK", levels={"GATE": 1, "SCE": 0}, stages=("clkb", "net5"))

# The scan input stage and master latch of sdfrbpq_2 are those of sdfrbpq_1, so SCE is run on sdfrbpq_1 only.
CASES = [
    Case("sdfrbpq_1 RESET_B, CLK low", "sg13g2_sdfrbpq_1", levels=CLOCK_LOW, **RESET),
    Case("sdfrbpq_1 RESET_B, CLK high", "sg13g2_sdfrbpq_1", levels=CLOCK_HIGH, **RESET),
    Case("sdfrbpq_2 RESET_B, CLK low", "sg13g2_sdfrbpq_2", levels=CLOCK_LOW, **RESET),
    Case("sdfrbpq_2 RESET_B, CLK high", "sg13g2_sdfrbpq_2", levels=CLOCK_HIGH, **RESET),
    Case("sdfrbpq_1 SCE, sampled", "sg13g2_sdfrbpq_1", "SCE", 0, {"CLK": "clock", "D": 0, "SCD": 1, "RESET_B": 1},
         ("sceb", "db"), ("net4", 0), ("q", 0, "state"), FLOP_ZERO),
    Case("mux2_1 S, A0=0 A1=1", "sg13g2_mux2_1", "S", 0, {"A0": 0, "A1": 1}, ("sb", "net6"), ("x", 0),
         ("x", 0, "output")),
    Case("mux2_1 S, A0=1 A1=0", "sg13g2_mux2_1", "S", 0, {"A0": 1, "A1": 0}, ("sb", "net6"), ("x", 1),
         ("x", 1, "output")),
    Case("slgcp_1 SCE, sampled", "sg13g2_slgcp_1", "SCE", 0, {"CLK": "clock", "GATE": 0}, ("net1",),
         ("int_gate", 0), ("gclk", 0, "output")),
    Case("and2_1 A, B high", "sg13g2_and2_1", "A", 0, {"B": 1}, ("net4",), ("x", 0), ("x", 0, "output")),
    Case("and2_1 B, A high", "sg13g2_and2_1", "B", 0, {"A": 1}, ("net4",), ("x", 0), ("x", 0, "output")),
    Case("and2_1 A and B together", "sg13g2_and2_1", "A", 0, {"B": "glitch"}, ("net4",), ("x", 0),
         ("x", 0, "output")),
    Case("buf_4 A, reset tree", "sg13g2_buf_4", "A", 1, {}, ("net1",), ("x", 1), ("x", 1, "output")),
    Case("buf_8 A, reset tree", "sg13g2_buf_8", "A", 1, {}, ("net1",), ("x", 1), ("x", 1, "output")),

    # Clock pins
    Case("sdfrbpq_1 CLK, quiet low", "sg13g2_sdfrbpq_1", quiet=0, dc_node=("q", 0), nodeset=MASTER_ONE,
         **FLOP_CLOCK),
    # With CLK quiet high the glitch flips the master, and Q follows only when CLK returns.
    Case("sdfrbpq_1 CLK, quiet high", "sg13g2_sdfrbpq_1", quiet=1, dc_node=("net4", 0), nodeset=FLOP_ZERO,
         **FLOP_CLOCK),
    Case("slgcp_1 CLK, quiet low", "sg13g2_slgcp_1", quiet=0, dc_node=("gclk", 0), tran_node=("gclk", 0, "output"),
         **GATE_CLOCK),
    Case("slgcp_1 CLK, quiet high", "sg13g2_slgcp_1", quiet=1, dc_node=("gclk", 1), tran_node=("gclk", 1, "output"),
         nodeset={"net6": 0, "int_gate": 1}, **GATE_CLOCK),
    Case("inv_4 A, clock tree low", "sg13g2_inv_4", "A", 0, {}, ("y",), ("y", 1), ("y", 1, "output")),
    Case("inv_4 A, clock tree high", "sg13g2_inv_4", "A", 1, {}, ("y",), ("y", 0), ("y", 0, "output")),
    Case("buf_8 A, clock tree low", "sg13g2_buf_8", "A", 0, {}, ("net1",), ("x", 0), ("x", 0, "output")),
]
OUTPUTS = ("q", "x", "y", "gclk")


class Failure(Exception):
    pass


STOP = threading.Event()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def kit_ports(netlist, cells):
    ports = {}
    for line in netlist.read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[0].lower() == ".subckt" and words[1] in cells:
            ports[words[1]] = words[2:]
    missing = set(cells) - set(ports)
    if missing:
        fail(f"{netlist} has no subcircuit {', '.join(sorted(missing))}")
    return ports


def lead_times(width):
    step = max(0.05, width / 12)
    return [index * step for index in range(ALIGNMENTS)]


# DECKS
class Deck:
    def __init__(self, kit, ports, case, corner):
        self.kit, self.ports, self.case = kit, ports, case
        self.section, self.supply, self.temperature = CORNERS[corner]
        self.quiet = case.quiet * self.supply

    def header(self, title):
        return [title,
                f".lib {self.kit}/libs.tech/ngspice/models/cornerMOSlv.lib {self.section}",
                f".include {self.kit}/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
                f".temp {self.temperature}",
                f"vdd vdd 0 {self.supply}"]

    def instance(self, copy):
        nets = []
        for port in self.ports[self.case.cell]:
            level = self.case.levels.get(port)
            if port in ("VDD", "VSS"):
                nets.append("vdd" if port == "VDD" else "0")
            elif port == self.case.pin or level == "glitch":
                nets.append(f"glitch{copy}")
            elif level == "clock":
                nets.append("clock")
            elif level is not None:
                nets.append("vdd" if level else "0")
            else:
                nets.append(f"{port.lower()}{copy}")
        lines = [f"xcell{copy} {' '.join(nets)} {self.case.cell}"]
        if self.case.nodeset:
            levels = " ".join(f"{self.node(node, copy)}={level * self.supply}"
                              for node, level in self.case.nodeset.items())
            lines.append(f".nodeset {levels}")
        return lines

    def node(self, name, copy):
        return f"v({name}{copy})" if name in OUTPUTS else f"v(xcell{copy}.{name})"

    def control(self, analysis, data, vectors):
        return [".control", "set num_threads=1", "set wr_singlescale", "set wr_vecnames", analysis,
                f"wrdata {data} {' '.join(vectors)}", "quit", ".endc", ".end"]

    def dc(self, data):
        lines = self.header(f"{self.case.label}, DC sweep")
        lines.append(f"vglitch0 glitch0 0 {self.quiet}")
        if self.case.sampled:
            lines.append("vclock clock 0 0")
        lines += self.instance(0)
        vectors = ["v(glitch0)"] + [self.node(name, 0) for name in self.case.stages + self.case.dc_node[:1]]
        step = self.supply / 1000 * (1 if self.case.quiet == 0 else -1)
        lines += self.control(f"dc vglitch0 {self.quiet} {self.supply - self.quiet} {step}", data, vectors)
        return "\n".join(lines) + "\n"

    def tran(self, data, width, height):
        lines = self.header(f"{self.case.label}, {width} ns glitch of {height:.4f}")
        peaks = [SETTLE + width]
        stop = SETTLE + 2 * width + RESOLVE
        if self.case.sampled:
            edge = SETTLE + width + max(lead_times(width))
            peaks = [edge - lead for lead in lead_times(width)]
            stop = edge + RESOLVE
            lines.append(f"vclock clock 0 pwl(0 0 {edge - CLOCK_RAMP / 2:.4f}n 0 {edge + CLOCK_RAMP / 2:.4f}n "
                         f"{self.supply})")

        tip = self.quiet + (height if self.case.quiet == 0 else -height) * self.supply
        vectors = []
        for copy, peak in enumerate(peaks):
            lines.append(f"vglitch{copy} glitch{copy} 0 pwl(0 {self.quiet} {peak - width:.4f}n {self.quiet} "
                         f"{peak:.4f}n {tip:.5f} {peak + width:.4f}n {self.quiet})")
            lines += self.instance(copy)
            vectors.append(self.node(self.case.tran_node[0], copy))
        lines.append(".save " + " ".join(vectors))
        lines += self.control(f"tran {TIME_STEP}n {stop:.4f}n", data, vectors)
        return "\n".join(lines) + "\n"


# SIMULATION AND MEASUREMENT
def run(text, folder, name):
    if STOP.is_set():
        raise Failure("stopped")
    deck, data, log = (folder / f"{name}.{kind}" for kind in ("cir", "dat", "log"))
    deck.write_text(text)
    data.unlink(missing_ok=True)
    try:
        done = subprocess.run(["ngspice", "-b", deck.name], cwd=folder, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise Failure(f"{deck}: ngspice timed out")
    log.write_text(done.stdout + done.stderr)
    fatal = re.search(r"^.*(error|too small|aborted|not found|no such).*$", log.read_text(), re.I | re.M)
    if done.returncode != 0 or fatal:
        reason = fatal[0].strip() if fatal else f"exit code {done.returncode}"
        raise Failure(f"{deck}: ngspice failed ({reason}), see {log}")
    if not data.is_file():
        raise Failure(f"{deck}: ngspice wrote no data")

    rows = data.read_text().splitlines()
    names = rows[0].split() if rows else []
    table = []
    for row in rows[1:]:
        try:
            values = [float(word) for word in row.split()]
        except ValueError:
            raise Failure(f"{data}: line not understood: {row[:60]}")
        if len(values) != len(names):
            raise Failure(f"{data}: {len(values)} values under {len(names)} names")
        table.append(values)
    if len(table) < 10:
        raise Failure(f"{data}: only {len(table)} rows")
    return table


def crossing(xs, ys, limit):
    for index in range(1, len(ys)):
        if ys[index] >= limit:
            share = (limit - ys[index - 1]) / (ys[index] - ys[index - 1])
            return xs[index - 1] + share * (xs[index] - xs[index - 1])
    return None


def check_start(deck, trace, node, level):
    if abs(trace[0] - level * deck.supply) > OUTPUT_LIMIT * deck.supply:
        raise Failure(f"{deck.case.label}: {node} starts at {trace[0]:.3f} V, not at level {level}")


def dc_points(deck, folder):
    case, supply = deck.case, deck.supply
    table = run(deck.dc("dc.dat"), folder, "dc")
    drive = [row[1] for row in table]
    depth = [abs(volts - deck.quiet) / supply for volts in drive]
    gains = {}
    for column, stage in enumerate(case.stages, 2):
        node = [row[column] for row in table]
        slope = [abs((node[i + 1] - node[i - 1]) / (drive[i + 1] - drive[i - 1])) if 0 < i < len(node) - 1 else 0.0
                 for i in range(len(node))]
        point = crossing(depth, slope, 1.0)
        if point is not None:
            gains[stage] = point
    if not gains:
        raise Failure(f"{case.label}: no stage reaches a gain of -1")
    stage = min(gains, key=gains.get)

    node, level = case.dc_node
    watched = [row[-1] for row in table]
    check_start(deck, watched, node, level)
    flip = crossing(depth, [abs(value - level * supply) for value in watched], supply / 2)
    if flip is None:
        raise Failure(f"{case.label}: {node} never crosses half supply")
    return gains[stage], stage, flip


def upsets(deck, folder, width, height, name):
    supply = deck.supply
    table = run(deck.tran(f"{name}.dat", width, height), folder, name)
    node, level, kind = deck.case.tran_node
    traces = [[row[column] for row in table] for column in range(1, len(table[0]))]
    for trace in traces:
        check_start(deck, trace, node, level)
    if kind == "state":
        return any(abs(trace[-1] - level * supply) > supply / 2 for trace in traces)
    return any(abs(value - level * supply) > OUTPUT_LIMIT * supply for trace in traces for value in trace)


def search(deck, folder, width):
    tag = f"w{width}".replace(".", "p")
    low, high = 0.0, 1.0
    for step in range(STEPS):
        middle = (low + high) / 2
        if upsets(deck, folder, width, middle, f"{tag}_step{step}"):
            high = middle
        else:
            low = middle
    if high == 1.0 and not upsets(deck, folder, width, 1.0, f"{tag}_full"):
        return None
    return high


def prepare(kit, ports, case, corner, build):
    folder = build / corner / re.sub(r"\W+", "_", case.label).strip("_")
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(kit / "libs.tech/ngspice/.spiceinit", folder / ".spiceinit")
    return Deck(kit, ports, case, corner), folder


def table(corner, results):
    section, supply, temperature = CORNERS[corner]
    lines = [f"{corner} corner ({section}, {supply} V, {temperature} C), glitch as a fraction of the supply "
             "from the quiet level",
             f"{'pin':<30}{'gain -1':>8}  {'stage':<6}{'DC flip':>8}" + "".join(f"{width:>7} ns" for width in WIDTHS)]
    for case in CASES:
        gain, stage, flip = results[case.label, corner, "dc"]
        heights = [results[case.label, corner, width] for width in WIDTHS]
        cells = "".join(f"{'>1.00' if height is None else f'{height:.2f}':>10}" for height in heights)
        lines.append(f"{case.label:<30}{gain:>8.2f}  {stage:<6}{flip:>8.2f}{cells}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build/receiver_glitch")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        fail("use 1 to 4 jobs")

    # KIT AND SIMULATOR
    if shutil.which("ngspice") is None:
        fail("ngspice not found")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    netlist = kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    for path in (netlist, kit / "libs.tech/ngspice/models/cornerMOSlv.lib", kit / "libs.tech/ngspice/.spiceinit"):
        if not path.is_file():
            fail(f"no file {path}")
    os.environ["PDK"] = "ihp-sg13g2"
    ports = kit_ports(netlist, {case.cell for case in CASES})
    build = Path(args.build)

    # SIMULATION
    start = time.time()
    jobs = {}
    results = {}
    with ThreadPoolExecutor(args.jobs) as pool:
        for case in sorted(CASES, key=lambda case: not case.sampled):
            for corner in CORNERS:
                deck, folder = prepare(kit, ports, case, corner, build)
                jobs[case.label, corner, "dc"] = pool.submit(dc_points, deck, folder)
                for width in WIDTHS:
                    jobs[case.label, corner, width] = pool.submit(search, deck, folder, width)
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except Failure as error:
                STOP.set()
                pool.shutdown(cancel_futures=True)
                fail(str(error))

    # REPORT
    for corner in CORNERS:
        print(table(corner, results))
        print()
    print(f"Heights are the lowest seen to upset, by bisection to 1/{2 ** STEPS} of the supply, and >1.00 is no "
          "upset at full swing.")
    print(f"{len(jobs)} sweeps and searches in {time.time() - start:.0f} s, decks and logs in {build}")


if __name__ == "__main__":
    main()
