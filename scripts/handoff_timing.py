#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold", "recovery", "removal")
KIND_OF_RECORD = {"setup": "setup", "output setup": "setup", "recovery": "recovery",
                  "hold": "hold", "output hold": "hold", "removal": "removal"}
LATE_KINDS = {"setup", "recovery"}

# Interfaces by port name. In shift mode every timed port belongs to the tester.
INTERFACES = {
    "shift": [("tester inputs", r"rx_data\[\d+\]|rst_n|spi_cs_n|spi_mosi"),
              ("tester outputs", r"tx_data\[\d+\]|tx_clk|irq|spi_miso")],
    "default": [("receive line", r"rx_data\[\d+\]"), ("transmit line", r"tx_data\[\d+\]|tx_clk"),
                ("SPI", r"spi_\w+"), ("interrupt", r"irq"), ("reset", r"rst_n")],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path


def read_slacks(path):
    """Worst slack of each timed endpoint, with its startpoint, and the run's own worst figures."""
    slacks = {kind: [] for kind in KINDS}
    worst = {}
    with open(need(path)) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7 or fields[2] not in KIND_OF_RECORD:
                    fail(f"{path} line {number}: slack record not understood: {line.strip()[:100]}")
                try:
                    value = float(fields[4])
                except ValueError:
                    fail(f"{path} line {number}: slack {fields[4]!r} is not a number")
                slacks[KIND_OF_RECORD[fields[2]]].append((value, fields[5], fields[6]))
            elif fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    fail(f"{path} line {number}: worst record not understood: {line.strip()[:100]}")
                worst[fields[1]] = float(fields[2])
    if not any(slacks.values()):
        fail(f"{path} holds no slack records")
    if set(worst) != {"max", "min"}:
        fail(f"{path} has no worst max and min records")

    # The worst records must agree with the endpoints read.
    for limit, kinds in (("max", LATE_KINDS), ("min", set(KINDS) - LATE_KINDS)):
        values = [entry[0] for kind in kinds for entry in slacks[kind]]
        if not values or abs(min(values) - worst[limit]) > 1e-6:
            fail(f"{path}: the worst {limit} slack {worst[limit]} is not the least endpoint slack read")
    return slacks


def read_paths(path, late):
    """Each path of a path report, with its kind, slack and text."""
    text = need(path).read_text()
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        fail(f"{path}: text before the first path: {blocks[0].strip()[:80]}")
    paths = []
    for block in blocks[1:]:
        endpoint = re.search(r"^Endpoint: \S+\s*\(([^)]*)\)", block, re.M)
        path_type = re.search(r"^Path Type: (max|min)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (endpoint and path_type and slack):
            fail(f"{path}: path not understood: {block.strip()[:80]}")
        if (path_type[1] == "max") != late:
            fail(f"{path}: a {path_type[1]} path in a {'setup' if late else 'hold'} report")
        # A path that a maximum delay bounds names no check at its endpoint, so a reset pin is known by the
        # library's recovery or removal time in the path.
        check = endpoint[1]
        if "recovery check" in check or re.search(r"library recovery time$", block, re.M):
            kind = "recovery"
        elif "removal check" in check or re.search(r"library removal time$", block, re.M):
            kind = "removal"
        else:
            kind = "setup" if late else "hold"
        paths.append((float(slack[1]), kind, block.rstrip() + "\n"))
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def read_budgets(path):
    """Input and output delays and the port-based maximum delays of the mode's constraints."""
    text = need(path).read_text().replace("\\\n", " ")
    budgets = {}
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if not words or words[0] not in ("set_input_delay", "set_output_delay", "set_max_delay"):
            continue
        if words[0] == "set_max_delay":
            if "get_ports" not in line:
                continue
            match = re.fullmatch(r"set_max_delay( -ignore_clock_latency)? +-from \[get_ports \{(\S+)\}\] +(\S+)",
                                 " ".join(words))
            if not match:
                fail(f"{path} line {number}: maximum delay not understood: {line.strip()[:100]}")
            budgets[match[2]] = {"direction": "max", "clock": "none", "max": float(match[3]), "min": None}
            continue
        match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)? "
                             r"-(min|max) -add_delay \[get_ports \{(\S+)\}\]", " ".join(words))
        if not match:
            fail(f"{path} line {number}: port delay not understood: {line.strip()[:100]}")
        direction, value, clock, fall, limit, port = match.groups()
        if fall:
            clock += " falling"
        entry = budgets.setdefault(port, {"direction": direction, "clock": clock, "max": None, "min": None})
        if entry["clock"] != clock:
            fail(f"{path} line {number}: {port} is timed from two edges or clocks")
        entry[limit] = float(value)
    if not budgets:
        fail(f"{path} gives no port budget")
    return budgets


def describe(entry):
    if entry["direction"] == "max":
        return f"at most {entry['max']:g} ns"
    return f"{entry['direction']} {entry['min']:g} to {entry['max']:g} ns"


def ports_text(ports):
    """Bus bits are folded into a range when they are contiguous."""
    buses = {}
    singles = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            buses.setdefault(match[1], []).append(int(match[2]))
        else:
            singles.append(port)
    names = []
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if bits == list(range(bits[0], bits[-1] + 1)):
            names.append(f"{bus}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{bus}[{bits[0]}]")
        else:
            names += [f"{bus}[{bit}]" for bit in bits]
    return ", ".join(names + sorted(singles))


def port_slacks(slacks, budgets):
    """Worst late and early slack of each budgeted port, as start or end of a timed path."""
    found = {port: {"late": None, "early": None} for port in budgets}
    for kind, entries in slacks.items():
        side = "late" if kind in LATE_KINDS else "early"
        for value, endpoint, startpoint in entries:
            for port in (endpoint, startpoint):
                if port in found and (found[port][side] is None or value < found[port][side][0]):
                    found[port][side] = (value, port)
    return found


def interface_rows(mode, budgets, found):
    """One row for each interface and budget."""
    groups = INTERFACES.get(mode, INTERFACES["default"])
    members = {}
    for port in budgets:
        names = [name for name, pattern in groups if re.fullmatch(pattern, port)]
        if len(names) != 1:
            fail(f"{mode}: port {port} has a budget but {'no' if not names else 'more than one'} interface")
        members.setdefault((names[0], describe(budgets[port]), budgets[port]["clock"]), []).append(port)

    rows = []
    order = [name for name, _ in groups]
    for (name, budget, clock), ports in sorted(members.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        worst = {}
        for side in ("late", "early"):
            values = [found[port][side] for port in ports if found[port][side]]
            worst[side] = slack_text(min(values)) if values else "none"
        untimed = [port for port in ports if not found[port]["late"] and not found[port]["early"]]
        rows.append((name, ports_text(ports), clock, budget, worst["late"], worst["early"], untimed))
    return rows


def slack_text(entry):
    return f"{entry[0]:.3f} ({entry[1]})"


def table(header, rows, numeric=()):
    """Columns as wide as their widest entry, numbers to the right."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [f"{str(cell):>{width}s}" if column in numeric else f"{str(cell):{width}s}"
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="folder of MODE/CORNER reports of the sign-off run")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--count", type=int, default=3, help="paths of each kind")
    options = parser.parse_args()

    folder = Path(options.timing)
    slack_rows = []
    budget_rows = []
    untimed_lines = []
    path_lines = []

    for mode in options.modes:
        for corner in options.corners:
            scenario = folder / mode / corner
            if not scenario.is_dir():
                fail(f"no reports for mode {mode} at corner {corner} ({scenario})")
            slacks = read_slacks(scenario / "sta.tsv")
            paths = read_paths(scenario / "setup.rpt", late=True) + read_paths(scenario / "hold.rpt", late=False)
            budgets = read_budgets(scenario / "effective.sdc")

            # SLACK BY CHECK
            for kind in KINDS:
                entries = sorted(slacks[kind])
                reported = sorted(entry for entry in paths if entry[1] == kind)
                if not entries:
                    fail(f"{scenario / 'sta.tsv'} holds no {kind} endpoint")
                if not reported:
                    fail(f"{mode} {corner}: {len(entries)} {kind} endpoints but no {kind} path in the reports")
                if abs(reported[0][0] - entries[0][0]) > 6e-5:
                    fail(f"{mode} {corner}: the worst {kind} path has slack {reported[0][0]}, "
                         f"the worst endpoint {entries[0][0]}")
                negative = sum(value for value, _, _ in entries if value < 0)
                slack_rows.append((mode, corner, kind, len(entries), f"{entries[0][0]:.3f}", f"{negative:.3f}",
                                   entries[0][1]))
                shown = reported[:options.count]
                for number, (value, _, text) in enumerate(shown, start=1):
                    path_lines += [f"=== {mode} {corner} {kind} path {number} of {len(shown)}, slack {value:.4f}", text]

            # PORT BUDGETS
            for name, ports, clock, budget, late, early, untimed in interface_rows(mode, budgets,
                                                                                   port_slacks(slacks, budgets)):
                budget_rows.append((mode, corner, name, ports, clock, budget, late, early))
                if untimed:
                    untimed_lines.append(f"{mode} {corner}: {ports_text(untimed)} ({name})")

    summary = [f"Timing of the sign-off run in {folder}, slacks in ns.",
               "Setup and hold include the output ports. TNS sums the negative slacks of the timed endpoints.", "",
               "WORST AND TOTAL NEGATIVE SLACK"]
    summary += table(("mode", "corner", "check", "endpoints", "WNS", "TNS", "worst endpoint"), slack_rows,
                     numeric=(3, 4, 5))
    summary += ["", "PORT BUDGETS", "Worst slack of the endpoints whose worst path starts or ends at a port."]
    summary += table(("mode", "corner", "interface", "ports", "clock", "budget", "setup or recovery",
                      "hold or removal"), budget_rows)
    if untimed_lines:
        summary += ["", "PORTS ON NO WORST PATH", "No endpoint's worst path starts or ends at these ports, "
                    "so the endpoint list gives them no slack."] + untimed_lines
    summary.append("")

    Path(options.summary).write_text("\n".join(summary))
    Path(options.paths).write_text("\n".join(path_lines))
    print(f"{len(options.modes) * len(options.corners)} modes and corners read, summary in {options.summary}, "
          f"{sum(line.startswith('===') for line in path_lines)} paths in {options.paths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
