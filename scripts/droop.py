#!/usr/bin/env python3
import argparse
import bisect
import csv
import hashlib
import json
import math
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import glitch_spice  # noqa: E402
from glitch import read_liberty  # noqa: E402

SUPPLY = 1.08
TEMPERATURE = 125
PERIOD_NS = 8.5734
FREQUENCY = 1e9 / PERIOD_NS
HALF_FREQUENCY = FREQUENCY / 2
FRAME_CYCLES = 14580
IDLE_CYCLES = 400            # idle ahead of the step, long enough for the package to settle
ALTERNATE_CYCLES = 600
SLOTS = 16                   # current points per cycle
SUPPLY_PADS = 5              # per rail
PAD_OHMS = 0.1
INDUCTANCES_NH = (1.0, 3.0, 5.0)
SWEEP_NH = tuple(round(1.0 + 0.25 * step, 2) for step in range(17))        # transients
RESONANCE_NH = tuple(round(1.0 + 0.05 * step, 2) for step in range(81))    # impedance only
DROOP_LIMIT = 0.05 * SUPPLY
CLEARANCE = 0.10             # resonance kept more than 10% away from the clock and half the clock
DECAP_CELLS = ("sg13g2_decap_8", "sg13g2_decap_4")
OUTSIDE_CORE = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad)")
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")


class Failure(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} {path} is missing or empty")
    return path


# LAYOUT
def read_masters(def_path):
    counts = {}
    declared = None
    inside = False
    with open(need(def_path, "layout")) as lines:
        for line in lines:
            if not inside:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared, inside = int(found.group(1)), True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                counts[found.group(2)] = counts.get(found.group(2), 0) + 1
    total = sum(counts.values())
    if declared is None or total != declared:
        raise Failure(f"{def_path}: COMPONENTS declares {declared}, read {total}")
    return counts


# CELL CAPACITANCE
def read_subckts(kit):
    cells = {}
    name = None
    path = Path(kit) / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    for line in need(path, "cell netlist").read_text().splitlines():
        fields = line.split()
        if fields and fields[0].lower() == ".subckt":
            name = fields[1]
            cells[name] = {"ports": fields[2:], "devices": 0}
        elif fields and fields[0].lower() == ".ends":
            name = None
        elif name and fields and fields[0][0] in "XxMmDdRrCc":
            cells[name]["devices"] += 1
    return cells


def model_lines(kit):
    models = f"{kit}/libs.tech/ngspice/models"
    lines = glitch_spice.model_lines(kit, "slow", False)
    # Antenna cells hold the kit's diodes, which the logic-only model set leaves out.
    return lines[:1] + [f".lib {models}/cornerDIO.lib dio_ss"] + lines[1:]


def cell_deck(kit, master, ports, directions):
    """The cell between a 1.08 V supply with an AC source and ground, every input held at VSS, outputs open."""
    nodes = []
    for port in ports:
        if port == "VDD":
            nodes.append("vdd")
        elif port == "VSS":
            nodes.append("0")
        elif directions.get(port, "input") == "output":
            nodes.append(f"open_{port.lower()}")
        else:
            nodes.append("0")
    return [f"* {master} between the rails", *model_lines(kit), f".temp {TEMPERATURE}",
            f"vsupply vdd 0 dc {SUPPLY} ac 1", f"xcell {' '.join(nodes)} {master}"]


def kit_digest(kit):
    digest = hashlib.sha256()
    models = Path(kit) / "libs.tech/ngspice/models"
    for path in (Path(kit) / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice", models / "cornerMOSlv.lib",
                 models / "sg13g2_moslv_mod.lib", models / "sg13g2_moslv_parm.lib", models / "cornerDIO.lib",
                 models / "diodes.lib"):
        digest.update(need(path, "kit file").read_bytes())
    return digest.hexdigest()


def simulate_cell(job):
    kit, work, master, deck, kit_key = job
    key = hashlib.sha256(("\n".join(deck) + kit_key).encode()).hexdigest()[:16]
    cache = work / f"{master}.json"
    if cache.exists():
        stored = json.loads(cache.read_text())
        if stored.get("key") == key:
            return master, complex(*stored["admittance"])
    _, values = glitch_spice.ac(kit, work / "decks", master, deck, ["-i(vsupply)"], FREQUENCY, FREQUENCY, 1)
    admittance = values[0][0]
    # A cell that conducts between the rails at its operating point is not quiet, so its figure is no use.
    if not admittance.imag > 0 or admittance.real > admittance.imag:
        raise Failure(f"{master}: supply admittance {admittance} S at {FREQUENCY / 1e6:.2f} MHz is not capacitive")
    cache.write_text(json.dumps({"key": key, "admittance": [admittance.real, admittance.imag]}) + "\n")
    return master, admittance


def series_rc(admittance):
    impedance = 1 / admittance
    return -1 / (2 * math.pi * FREQUENCY * impedance.imag), impedance.real


def cell_admittances(kit, work, masters, liberty, jobs):
    subckts = read_subckts(kit)
    kit_key = kit_digest(kit)
    work.mkdir(parents=True, exist_ok=True)
    todo, skipped = [], {}
    for master in sorted(masters):
        if OUTSIDE_CORE.match(master) or SRAM_CELLS.match(master):
            continue
        if master not in subckts:
            raise Failure(f"{master} is placed but has no subcircuit in the kit's cell netlist")
        if subckts[master]["devices"] == 0:
            skipped[master] = "no devices"
            continue
        if master not in liberty:
            raise Failure(f"{master} is not in the slow Liberty")
        directions = {pin: values.get("direction", "input") for pin, values in liberty[master].items()}
        todo.append((kit, work, master, cell_deck(kit, master, subckts[master]["ports"], directions), kit_key))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(simulate_cell, todo)), skipped


def lump(counts, admittances):
    """Admittances at the clock frequency summed over every instance, then one series RC."""
    groups = {}
    for master, count in counts.items():
        if master in admittances:
            group = "decap" if master in DECAP_CELLS else "logic"
            groups[group] = groups.get(group, 0) + count * admittances[master]
    total = sum(groups.values())
    capacitance, resistance = series_rc(total)
    parts = {name: series_rc(value)[0] for name, value in groups.items()}
    return {"capacitance_f": capacitance, "esr_ohm": resistance, "parts_f": parts}


# GRID RESISTANCE
def read_power(signoff):
    path = need(Path(signoff) / "power/instances.tsv", "sign-off power table")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            raise Failure(f"{path}: columns {header}, expected {wanted}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line")
            power[fields[0].replace("\\", "")] = (fields[1], *values)
    return power


def grid_resistance(signoff, rail, power):
    """Current-weighted mean static drop at the cells' supply pins over the rail's total current."""
    path = need(Path(signoff) / f"ir/{rail}.voltage.csv", "static analysis")
    terminals = {"VDD": ("VDD", "VDD!", "VDDARRAY!"), "VSS": ("VSS", "VSS!")}[rail]
    drops = {}
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != 6:
                raise Failure(f"{path}: unparsed line {row}")
            if row[1] not in terminals:
                continue
            volts = float(row[5])
            drops.setdefault(row[0].replace("\\", ""), []).append(SUPPLY - volts if rail == "VDD" else volts)
    current = weighted = missing = 0.0
    for name, (cell, *_, total) in power.items():
        if OUTSIDE_CORE.match(cell):
            continue
        amps = total / SUPPLY
        if name not in drops:
            missing += amps
            continue
        current += amps
        weighted += amps * sum(drops[name]) / len(drops[name])
    if current <= 0 or missing > 0.01 * current:
        raise Failure(f"{path}: {missing * 1e3:.2f} mA of core current has no supply pin in the analysis")
    return {"ohm": weighted / current ** 2, "mean_drop_v": weighted / current, "current_a": current}


# TIMING AND IDLE POWER
STA_SCRIPT = """\
foreach path {{{liberty}}} {{ read_liberty $path }}
read_verilog {netlist}
link_design {top}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}

puts "LATENCY BEGIN"
report_clock_latency -clock clk
puts "LATENCY END"

puts "ARRIVAL BEGIN"
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -path_group clk
puts "ARRIVAL END"

# Data inputs still, so only the clocks switch.
set_power_activity -input -activity 0
puts "POWER BEGIN"
report_power -instances [get_cells *] -digits 6
puts "POWER END"
"""


def run_timing(layout, liberty, sdc, work):
    work.mkdir(parents=True, exist_ok=True)
    script = work / "timing.tcl"
    script.write_text(STA_SCRIPT.format(liberty=" ".join(str(path) for path in liberty),
                                        netlist=need(Path(layout) / "final.v", "netlist"), top="eisack",
                                        spef=need(Path(layout) / "final.spef", "parasitics"), sdc=sdc))
    log = work / "timing.log"
    with open(log, "w") as output:
        done = subprocess.run(["sta", "-no_splash", "-exit", str(script)], stdout=output, stderr=subprocess.STDOUT,
                              timeout=1800)
    text = log.read_text()
    if done.returncode != 0 or "POWER END" not in text:
        raise Failure(f"timing run failed, see {log}")
    return parse_timing(text, log)


def section(text, name, log):
    found = re.search(rf"^{name} BEGIN$(.*?)^{name} END$", text, re.S | re.M)
    if not found:
        raise Failure(f"{log}: no {name.lower()} section")
    return found.group(1)


def parse_timing(text, log):
    latency = {}
    edge = None
    for line in section(text, "LATENCY", log).splitlines():
        found = re.match(r"(rise|fall) -> ", line)
        if found:
            edge = found.group(1)
        found = re.match(r"\s+([\d.]+)\s+([\d.]+)\s+latency$", line)
        if found and edge:
            latency[edge] = (float(found.group(1)), float(found.group(2)))
    if set(latency) != {"rise", "fall"}:
        raise Failure(f"{log}: clock latency not read")

    arrivals = []
    for line in section(text, "ARRIVAL", log).splitlines():
        found = re.match(r"\S+/D \(\S+\)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \((MET|VIOLATED)\)$", line)
        if found:
            arrivals.append(float(found.group(1)))
    if len(arrivals) < 100:
        raise Failure(f"{log}: only {len(arrivals)} register data arrivals read")

    idle = {}
    for line in section(text, "POWER", log).splitlines():
        fields = line.split()
        if len(fields) == 5:
            try:
                idle[fields[4].replace("\\", "")] = float(fields[3])
            except ValueError:
                continue
    if len(idle) < 1000:
        raise Failure(f"{log}: only {len(idle)} instance powers read")
    return {"latency": latency, "arrivals": sorted(arrivals), "idle_w": idle}


# ACTIVITY
def read_activity(toggles_path, log_path):
    found = re.search(r"FIGURE capture_all_ns (\d+)", need(log_path, "activity log").read_text())
    if not found:
        raise Failure(f"{log_path}: no capture_all_ns, the virus run did not reach capture")
    capture_ps = int(found.group(1)) * 1000
    cycles = []
    with open(need(toggles_path, "activity")) as table:
        if table.readline().split() != ["cycle", "time_ps", "toggles"]:
            raise Failure(f"{toggles_path}: unexpected header")
        for line in table:
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{toggles_path}: unparsed line {line!r}")
            cycles.append((int(fields[1]), int(fields[2])))
    start = next((index for index, (time, _) in enumerate(cycles) if time >= capture_ps), None)
    if start is None or len(cycles) - start < FRAME_CYCLES:
        raise Failure(f"{toggles_path}: fewer than {FRAME_CYCLES} cycles after capture")
    after = [count for _, count in cycles[start:]]
    densest = max(range(len(after)), key=after.__getitem__)
    # One frame around the densest cycle of the run after capture.
    first = min(max(0, densest - FRAME_CYCLES // 2), len(after) - FRAME_CYCLES)
    return {"capture_cycle": start, "first": first, "toggles": after[first:first + FRAME_CYCLES],
            "densest": densest - first, "after": len(after)}


# CURRENT
def cycle_shape(timing):
    """Fractions of a cycle's clock and data charge in each slot. Clock charge falls evenly over the tree's
    insertion window after each clk edge, half on each edge. Data charge is spread from the earliest clock
    arrival to each register's data arrival, so slot weight follows the share of paths still switching."""
    slot_ns = PERIOD_NS / SLOTS
    rise_max = timing["latency"]["rise"][1]
    fall_max = timing["latency"]["fall"][1]
    launch = timing["latency"]["rise"][0]
    arrivals = timing["arrivals"]
    clock = [0.0] * SLOTS
    data = [0.0] * SLOTS
    for slot in range(SLOTS):
        start, end = slot * slot_ns, (slot + 1) * slot_ns
        for begin, finish in ((0.0, rise_max), (PERIOD_NS / 2, PERIOD_NS / 2 + fall_max)):
            overlap = max(0.0, min(end, finish) - max(start, begin))
            clock[slot] += 0.5 * overlap / (finish - begin)
        middle = (start + end) / 2
        if middle > launch:
            still = len(arrivals) - bisect.bisect_left(arrivals, middle)
            data[slot] = still / len(arrivals)
    # Clock charge past the cycle end folds back to its start, as it does in steady running.
    spill = 1.0 - sum(clock)
    clock[0] += max(0.0, spill)
    total = sum(data)
    return clock, [value / total for value in data]


def burst_shape(timing):
    """Bound on the shape: the whole charge of a cycle within the insertion window of the rising edge."""
    slot_ns = PERIOD_NS / SLOTS
    rise_max = timing["latency"]["rise"][1]
    weights = [max(0.0, min((slot + 1) * slot_ns, rise_max) - slot * slot_ns) for slot in range(SLOTS)]
    total = sum(weights)
    return [value / total for value in weights], [value / total for value in weights]


def charges(power, timing):
    core = clock = leakage = unmatched = 0.0
    for name, (cell, internal, switching, leak, total) in power.items():
        if OUTSIDE_CORE.match(cell):
            continue
        core += total
        leakage += leak
        idle = timing["idle_w"].get(name)
        if idle is None:
            unmatched += total
            continue
        # An instance's idle power cannot exceed what it draws under the virus.
        clock += max(0.0, min(idle, total) - leak)
    # Physical-only cells are in the sign-off table with no power and not in the netlist.
    if unmatched > 0.01 * core:
        raise Failure(f"{unmatched * 1e3:.3f} mW of sign-off power is on instances missing from the timing run")
    to_charge = 1 / SUPPLY / FREQUENCY
    return {"core_w": core, "clock_c": clock * to_charge, "leakage_a": leakage / SUPPLY,
            "data_c": (core - clock - leakage) * to_charge}


def write_current(path, cycle_data, parts, shape):
    """Per-cycle data charge in coulombs to a current waveform, one point in the middle of every slot."""
    clock_shape, data_shape = shape
    slot_ns = PERIOD_NS / SLOTS
    with open(path, "w") as out:
        out.write("time_ns,current_A\n")
        out.write(f"0,{parts['leakage_a'] + parts['clock_c'] * clock_shape[0] / (slot_ns * 1e-9):.6e}\n")
        for cycle, data in enumerate(cycle_data):
            for slot in range(SLOTS):
                amps = parts["leakage_a"] + (parts["clock_c"] * clock_shape[slot] + data * data_shape[slot]) / (
                    slot_ns * 1e-9)
                out.write(f"{(cycle * SLOTS + slot + 0.5) * slot_ns:.4f},{amps:.6e}\n")
        out.write(f"{len(cycle_data) * PERIOD_NS:.4f},{amps:.6e}\n")


def read_current(path, cycles):
    times, amps = [], []
    with open(need(path, "current file")) as table:
        if table.readline().strip() != "time_ns,current_A":
            raise Failure(f"{path}: header is not time_ns,current_A")
        for number, line in enumerate(table, start=2):
            fields = line.strip().split(",")
            try:
                time, value = float(fields[0]), float(fields[1])
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            if len(fields) != 2 or not math.isfinite(value) or (times and time <= times[-1]):
                raise Failure(f"{path}:{number}: bad point {line.strip()!r}")
            times.append(time)
            amps.append(value)
    needed = cycles * PERIOD_NS
    if not times or times[-1] < needed - 1e-3:
        raise Failure(f"{path}: current ends at {times[-1] if times else 0:.1f} ns, the run needs {needed:.1f} ns")
    return times, amps


# SUPPLY NETWORK
def network(die, grid, inductance_nh):
    return [f"vboard board 0 dc {SUPPLY}",
            f"lvdd board vdd_package {inductance_nh / SUPPLY_PADS}n",
            f"rvdd vdd_package vdd_pad {PAD_OHMS / SUPPLY_PADS}",
            f"lvss vss_package 0 {inductance_nh / SUPPLY_PADS}n",
            f"rvss vss_pad vss_package {PAD_OHMS / SUPPLY_PADS}",
            f"rgrid_vdd vdd_pad vdd_die {grid['VDD']['ohm']:.6g}",
            f"rgrid_vss vss_die vss_pad {grid['VSS']['ohm']:.6g}",
            f"cdie vdd_die die_esr {die['capacitance_f']:.6g}",
            f"resr die_esr vss_die {die['esr_ohm']:.6g}"]


def transient(kit, work, name, die, grid, inductance_nh, current_path, cycles):
    times, amps = read_current(current_path, cycles)
    source = work / f"{name}.current"
    source.write_text("".join(f"{time * 1e-9:.6e} {value:.6e}\n" for time, value in zip(times, amps)))
    circuit = [f"* {name}", *network(die, grid, inductance_nh),
               "adrive %v([drive]) virus",
               f'.model virus filesource (file="{source.name}" amploffset=[0] amplscale=[1] timeoffset=0 '
               "timescale=1 timerelative=false amplstep=false)",
               "rdrive drive 0 1meg",
               "gload vdd_die vss_die drive 0 1",
               ".options interp"]
    step_ns = PERIOD_NS / SLOTS / 4
    stop_ns = cycles * PERIOD_NS
    time_ns, waves = glitch_spice.transient(kit, work, name, circuit, ["v(vdd_die,vss_die)"], stop_ns, step_ns)
    return time_ns, [SUPPLY - value for value in waves[0]]


def impedance(kit, work, name, die, grid, inductance_nh):
    circuit = [f"* {name}", *network(die, grid, inductance_nh), "iprobe vss_die vdd_die dc 0 ac 1"]
    frequencies, values = glitch_spice.ac(kit, work, name, circuit, ["v(vdd_die,vss_die)"], 1e6, 3e9, 400)
    magnitudes = [abs(value) for value in values[0]]
    peak = max(range(len(magnitudes)), key=magnitudes.__getitem__)
    if peak in (0, len(magnitudes) - 1):
        raise Failure(f"{name}: no impedance peak between 1 MHz and 3 GHz")
    return {"resonance_hz": frequencies[peak], "peak_ohm": magnitudes[peak]}


def clear(resonance_hz):
    return all(abs(resonance_hz - line) > CLEARANCE * line for line in (FREQUENCY, HALF_FREQUENCY))


# RESULTS
def first_droop(time_ns, droop):
    step_end = (IDLE_CYCLES + 64) * PERIOD_NS
    worst_step = worst = None
    for time, value in zip(time_ns, droop):
        if time < IDLE_CYCLES * PERIOD_NS:
            continue
        if time < step_end and (worst_step is None or value > worst_step[1]):
            worst_step = (time, value)
        if worst is None or value > worst[1]:
            worst = (time, value)
    return {"step_mv": worst_step[1] * 1e3, "step_cycle": window_cycle(worst_step[0]),
            "window_mv": worst[1] * 1e3, "window_cycle": window_cycle(worst[0])}


def window_cycle(time_ns):
    return int(time_ns // PERIOD_NS) - IDLE_CYCLES


def ripple(time_ns, droop):
    settled = [value for time, value in zip(time_ns, droop) if time >= (ALTERNATE_CYCLES - 100) * PERIOD_NS]
    return (max(settled) - min(settled)) * 1e3


def die_model(path, name, die, grid):
    path.write_text("\n".join([
        f"* {name} die supply model, slow corner, {SUPPLY} V",
        "* VDD and VSS are the pad side. The core current is drawn from VDD_CORE to VSS_CORE, for the virus from",
        f"* the current file (time_ns, current_A), which begins with {IDLE_CYCLES} idle cycles.",
        f"* Die capacitance and its series resistance are taken at {FREQUENCY / 1e6:.2f} MHz.",
        f".subckt {name} VDD VSS VDD_CORE VSS_CORE",
        f"rgrid_vdd VDD VDD_CORE {grid['VDD']['ohm']:.6g}",
        f"rgrid_vss VSS_CORE VSS {grid['VSS']['ohm']:.6g}",
        f"cdie VDD_CORE die_esr {die['capacitance_f']:.6g}",
        f"resr die_esr VSS_CORE {die['esr_ohm']:.6g}",
        f".ends {name}",
        ""]))


def report_text(results):
    lines = []
    add = lines.append
    add("Die supply and droop under the power virus, slow corner 1.08 V 125 C, clk 116.64 MHz")
    add("")
    add(f"Package: {SUPPLY_PADS} VDD and {SUPPLY_PADS} VSS pads, each L (nH) and {PAD_OHMS} ohm, in parallel per rail.")
    add("")
    add("Die capacitance between the rails (AC of each cell at 116.64 MHz, admittances summed)")
    add(f"{'layout':<8}{'logic nF':>10}{'decap nF':>10}{'total nF':>10}{'ESR mohm':>10}")
    for layout in ("before", "after"):
        die = results[layout]["die"]
        parts = die["parts_f"]
        add(f"{layout:<8}{parts.get('logic', 0) * 1e9:>10.3f}{parts.get('decap', 0) * 1e9:>10.3f}"
            f"{die['capacitance_f'] * 1e9:>10.3f}{die['esr_ohm'] * 1e3:>10.2f}")
    add("")
    grid = results["grid"]
    add(f"Grid resistance: VDD {grid['VDD']['ohm'] * 1e3:.4f} mohm (mean drop {grid['VDD']['mean_drop_v'] * 1e3:.3f} mV), "
        f"VSS {grid['VSS']['ohm'] * 1e3:.4f} mohm (mean drop {grid['VSS']['mean_drop_v'] * 1e3:.3f} mV), "
        f"core current {grid['VDD']['current_a'] * 1e3:.2f} mA")
    parts = results["charges"]
    add(f"Charge per cycle: clock {parts['clock_c'] * 1e12:.1f} pC, data (mean) {parts['data_c'] * 1e12:.1f} pC, "
        f"leakage {parts['leakage_a'] * 1e3:.3f} mA, core virus power {parts['core_w'] * 1e3:.2f} mW")
    activity = results["activity"]
    add(f"Window: {activity['cycles']} cycles starting {activity['first']} cycles after capture (of "
        f"{activity['after']} run), densest cycle {activity['densest']} of the window at "
        f"{activity['peak_ratio']:.3f} times the mean data charge")
    add("")
    add("Droop (fall of VDD_die plus rise of VSS_die) and resonance")
    add(f"{'layout':<8}{'L nH':>6}{'step mV':>9}{'cycle':>7}{'window mV':>11}{'cycle':>7}"
        f"{'f0 MHz':>9}{'Zpeak ohm':>11}{'ripple mV':>11}{'burst mV':>10}")
    for layout in ("before", "after"):
        for row in results[layout]["rows"]:
            add(f"{layout:<8}{row['inductance_nh']:>6.2f}{row['step_mv']:>9.1f}{row['step_cycle']:>7d}"
                f"{row['window_mv']:>11.1f}{row['window_cycle']:>7d}{row['resonance_hz'] / 1e6:>9.1f}"
                f"{row['peak_ohm']:>11.3f}{row['ripple_mv']:>11.1f}{row['burst_mv']:>10.1f}")
    add("Burst: the same cycles with each cycle's whole charge inside the rising edge's insertion window.")
    add("")
    add(f"Loop inductance per pad below which the first droop stays within {DROOP_LIMIT * 1e3:.0f} mV and the "
        f"resonance is more than {CLEARANCE:.0%} away from 116.64 MHz and 58.32 MHz:")
    for layout in ("before", "after"):
        add(f"  {layout}: {results[layout]['limit']}")
    add("")
    for note in results["notes"]:
        add(note)
    return "\n".join(lines) + "\n"


def passing_bands(droops, resonances):
    """Inductance bands where the droop is within the limit and the resonance is clear. Between two transient
    points the larger droop of the pair is taken."""
    coarse = sorted(droops)
    bands = []
    for inductance in sorted(resonances):
        above = next((value for value in coarse if value >= inductance - 1e-9), coarse[-1])
        below = max((value for value in coarse if value <= inductance + 1e-9), default=coarse[0])
        droop = max(droops[above], droops[below])
        if droop <= DROOP_LIMIT * 1e3 and clear(resonances[inductance]):
            if bands and abs(bands[-1][1] - (inductance - 0.05)) < 1e-6:
                bands[-1][1] = inductance
            else:
                bands.append([inductance, inductance])
    return bands


def limit_text(bands):
    if not bands or bands[0][0] > RESONANCE_NH[0] + 1e-6:
        below = "no inductance in 1 to 5 nH achieves this"
    elif bands[0][1] >= RESONANCE_NH[-1] - 1e-6:
        below = "every inductance up to 5 nH"
    else:
        below = f"{bands[0][1]:.2f} nH"
    ranges = ", ".join(f"{low:.2f} to {high:.2f} nH" if high > low else f"{low:.2f} nH only"
                       for low, high in bands) or "none"
    return f"{below} (passing ranges: {ranges})"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="layout folder without the decoupling cells")
    parser.add_argument("--after", required=True, help="layout folder with the decoupling cells")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--activity", required=True, help="toggle counts per clk cycle of the virus run")
    parser.add_argument("--activity-log", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--current", help="read this current file instead of writing one")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = arguments.kit
    if not glitch_spice.available():
        raise Failure("the circuit simulator is not installed")
    notes = []

    # Inputs
    layouts = {name: Path(getattr(arguments, name)) for name in ("before", "after")}
    for folder in layouts.values():
        for name in ("final.def", "final.v", "final.spef"):
            need(folder / name, "layout file")
    window_cycles = IDLE_CYCLES + FRAME_CYCLES
    if arguments.current:
        read_current(arguments.current, window_cycles)
    masters = {name: read_masters(folder / "final.def") for name, folder in layouts.items()}
    power = read_power(arguments.signoff)
    liberty = read_liberty(arguments.liberty)

    # Capacitance
    union = set(masters["before"]) | set(masters["after"])
    admittances, skipped = cell_admittances(kit, out / "cells", union, liberty, arguments.jobs)
    sram_names = sorted(name for name in union if SRAM_CELLS.match(name))
    notes.append(f"Macros left out of the die capacitance: {', '.join(sram_names)}. An AC run of the smaller one "
                 "from its CDL finds no quiet operating point within 15 minutes.")
    if skipped:
        notes.append(f"Cells without devices: {', '.join(sorted(skipped))}.")
    notes.append("Wells left out: the kit's diode models have no NWell to substrate diode for the standard cells.")
    notes.append("Pad cells, corner cells, pad fillers and bond pads are outside the core supply.")
    notes.append("Idle draws the clock part and leakage only, every data input still.")
    for name in DECAP_CELLS:
        if name in admittances:
            capacitance, resistance = series_rc(admittances[name])
            notes.append(f"{name}: {capacitance * 1e15:.2f} fF with {resistance:.1f} ohm in series.")
    results = {"notes": notes}
    for name in ("before", "after"):
        results[name] = {"die": lump(masters[name], admittances), "rows": []}
    (out / "cells.json").write_text(json.dumps(
        {master: series_rc(value) for master, value in sorted(admittances.items())}, indent=1) + "\n")

    # Grid
    grid = {rail: grid_resistance(arguments.signoff, rail, power) for rail in ("VDD", "VSS")}
    results["grid"] = grid

    # Current
    timing = run_timing(layouts["after"], arguments.liberty, arguments.sdc, out / "timing")
    parts = charges(power, timing)
    results["charges"] = parts
    activity = read_activity(arguments.activity, arguments.activity_log)
    toggles = activity["toggles"]
    mean = sum(toggles) / len(toggles)
    cycle_data = [parts["data_c"] * count / mean for count in toggles]
    results["activity"] = {"cycles": len(toggles), "densest": activity["densest"], "first": activity["first"],
                           "peak_ratio": max(toggles) / mean, "capture_cycle": activity["capture_cycle"],
                           "after": activity["after"]}
    shape = cycle_shape(timing)
    current_path = Path(arguments.current) if arguments.current else out / "virus_current.csv"
    if not arguments.current:
        write_current(current_path, [0.0] * IDLE_CYCLES + cycle_data, parts, shape)
    burst_path = out / "burst_current.csv"
    write_current(burst_path, [0.0] * IDLE_CYCLES + cycle_data, parts, burst_shape(timing))
    alternate_path = out / "alternate_current.csv"
    write_current(alternate_path, [parts["data_c"] if cycle % 2 == 0 else 0.0 for cycle in range(ALTERNATE_CYCLES)],
                  parts, shape)

    # Simulation
    work = out / "spice"
    work.mkdir(parents=True, exist_ok=True)
    jobs = [(name, "window", inductance) for name in ("before", "after")
            for inductance in sorted(set(SWEEP_NH) | set(INDUCTANCES_NH))]
    jobs += [(name, "impedance", inductance) for name in ("before", "after") for inductance in RESONANCE_NH]

    def run(job):
        name, kind, inductance = job
        die = results[name]["die"]
        tag = f"{name}_{inductance:.2f}nH".replace(".", "p")
        if kind == "impedance":
            return name, kind, inductance, impedance(kit, work, f"z_{tag}", die, grid, inductance)
        row = {"inductance_nh": inductance}
        time_ns, droop = transient(kit, work, f"window_{tag}", die, grid, inductance, current_path, window_cycles)
        row.update(first_droop(time_ns, droop))
        if inductance in INDUCTANCES_NH:
            time_ns, droop = transient(kit, work, f"alternate_{tag}", die, grid, inductance, alternate_path,
                                       ALTERNATE_CYCLES)
            row["ripple_mv"] = ripple(time_ns, droop)
            time_ns, droop = transient(kit, work, f"burst_{tag}", die, grid, inductance, burst_path, window_cycles)
            row["burst_mv"] = first_droop(time_ns, droop)["window_mv"]
        return name, kind, inductance, row

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, kind, inductance, row in pool.map(run, jobs):
            results[name].setdefault(kind, {})[inductance] = row
    for name in ("before", "after"):
        windows, impedances = results[name]["window"], results[name]["impedance"]
        for inductance in INDUCTANCES_NH:
            results[name]["rows"].append({**windows[inductance], **impedances[inductance]})
        bands = passing_bands({value: row["window_mv"] for value, row in windows.items()},
                              {value: row["resonance_hz"] for value, row in impedances.items()})
        results[name]["bands"] = bands
        results[name]["limit"] = limit_text(bands)

    # Outputs
    die_model(out / "eisack_die.sp", "eisack_die", results["after"]["die"], grid)
    die_model(out / "eisack_die_before.sp", "eisack_die_before", results["before"]["die"], grid)
    (out / "droop.json").write_text(json.dumps(results, indent=1, default=str) + "\n")
    (out / "eisack_droop.txt").write_text(report_text(results))
    print(report_text(results), end="")
    before = next(row for row in results["before"]["rows"] if row["inductance_nh"] == 3.0)
    after = next(row for row in results["after"]["rows"] if row["inductance_nh"] == 3.0)
    print(f"DROOP DONE: first droop {before['window_mv']:.1f} mV before, {after['window_mv']:.1f} mV after at 3 nH")


if __name__ == "__main__":
    try:
        main()
    except (Failure, glitch_spice.SimulationError) as error:
        print(f"DROOP FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"DROOP FAIL: {type(error).__name__}: {error}")
        raise
