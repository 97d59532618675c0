#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 16
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.readers = {}
        self.inversions = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in split_statements(text):
            self.add(statement)

    def add(self, statement):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match[1] in KEYWORDS:
            return
        cell, name, body = match[1], match[2].lstrip("\\"), match[3]
        pins = {}
        for pin, net in connections(body):
            pins[pin] = net
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                if net in self.driver:
                    raise SystemExit(f"FAIL net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.readers.setdefault(net, []).append((name, pin))
        self.cells[name] = cell
        self.pins[name] = pins


def split_statements(text):
    """Statements end at a semicolon outside an escaped name."""
    position = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match[0] == ";":
            yield text[position:match.start()]
            position = match.end()
    if text[position:].strip() not in ("", "endmodule"):
        raise SystemExit("FAIL the netlist ends inside a statement")


def connections(body):
    """Pin and net of each named connection. A bus pin gives no single net and is left out."""
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            return
        match = re.match(r"\.(\w+)\s*\(", body[start:])
        if not match:
            index = start + 1
            continue
        pin = match[1]
        cursor = start + match.end()
        depth = 1
        value = []
        while depth:
            if cursor >= len(body):
                raise SystemExit(f"FAIL unbalanced connection of pin {pin}")
            char = body[cursor]
            if char == "\\":
                end = cursor
                while end < len(body) and not body[end].isspace():
                    end += 1
                value.append(body[cursor:end])
                cursor = end
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if not depth:
                    break
            value.append(char)
            cursor += 1
        net = "".join(value).strip()
        index = cursor + 1
        if net.startswith("{"):
            continue
        yield pin, (net.lstrip("\\") if net else None)


def clock_inversions(netlist, net, seen=()):
    """Inverters between the clk pad and a clock pin, through buffers, clock gates and the test clock muxes."""
    if net in netlist.inversions:
        return netlist.inversions[net]
    netlist.inversions[net] = count = count_inversions(netlist, net, seen)
    return count


def count_inversions(netlist, net, seen):
    if net in seen or len(seen) > 200:
        raise SystemExit(f"FAIL the clock net {net} loops or runs too deep")
    if net not in netlist.driver:
        raise SystemExit(f"FAIL the clock net {net} has no driver")
    name, _ = netlist.driver[net]
    cell = netlist.cells[name]
    pins = netlist.pins[name]
    seen = seen + (net,)
    if cell.startswith("sg13g2_IOPadIn"):
        if name != "u_pad_clk":
            raise SystemExit(f"FAIL a scan flop is clocked from {name} and not from clk in test mode")
        return 0
    if PASS_CELLS.match(cell):
        return clock_inversions(netlist, pins["A"], seen)
    if INVERTERS.match(cell):
        return 1 + clock_inversions(netlist, pins["A"], seen)
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return clock_inversions(netlist, pins["CLK"], seen)
    if cell.startswith("sg13g2_mux2"):
        # In test mode the clock muxes pass clk, which is their A1 input.
        return clock_inversions(netlist, pins["A1"], seen)
    raise SystemExit(f"FAIL the clock net {net} is driven by {name} ({cell}), which the trace does not pass")


def next_links(netlist, net):
    """Scan inputs and scan-mux pins that the net reaches through buffers and inverters, with the inversions."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for name, pin in netlist.readers.get(current, []):
            cell = netlist.cells[name]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append((name, pin, inversions))
            elif pin == "A1" and ".u_scan_mux." in name:
                found.append((name, pin, inversions))
            elif pin == "A" and PASS_CELLS.match(cell):
                pending.append((netlist.pins[name]["X"], inversions))
            elif pin == "A" and INVERTERS.match(cell):
                pending.append((netlist.pins[name]["Y"], inversions + 1))
    return found


def chain_end_mux(netlist, chain):
    """The scan mux that drives the tx_data pad of the chain, through buffers and inverters."""
    net = netlist.pins[f"u_pad_tx_data_{chain}"]["c2p"]
    for _ in range(50):
        if net not in netlist.driver:
            raise SystemExit(f"FAIL the net {net} before tx_data[{chain}] has no driver")
        name, _ = netlist.driver[net]
        cell = netlist.cells[name]
        if cell.startswith("sg13g2_mux2"):
            return name
        if not (PASS_CELLS.match(cell) or INVERTERS.match(cell)):
            raise SystemExit(f"FAIL tx_data[{chain}] is driven by {name} ({cell}) and not by a scan mux")
        net = netlist.pins[name]["A"]
    raise SystemExit(f"FAIL tx_data[{chain}] has no mux within 50 cells")


def latency(edges):
    """Cycles from a bit set up after a rising edge of clk to its sample before a later rising edge.
    Times count in half periods, with the rising edges even. A flop clocked through an inverter takes
    its bit on the next falling edge."""
    time = 0
    for falling in edges:
        time += 1
        if (time % 2 == 1) != falling:
            time += 1
    return time // 2


def trace(netlist, chain):
    mux = chain_end_mux(netlist, chain)
    net = netlist.pins[f"u_pad_rx_data_{chain}"]["p2c"]
    flops = []
    edges = []
    inversions = 0
    while True:
        links = next_links(netlist, net)
        if len(links) != 1:
            names = ", ".join(f"{name}/{pin}" for name, pin, _ in links) or "nothing"
            after = flops[-1] if flops else f"rx_data[{chain}]"
            raise SystemExit(f"FAIL chain {chain}: after {after} the scan path reaches {names}")
        name, pin, steps = links[0]
        inversions += steps
        if name == mux:
            return flops, edges, inversions % 2
        if ".u_scan_mux." in name:
            raise SystemExit(f"FAIL chain {chain} ends on {name}, which drives another tx_data pad")
        if name in flops:
            raise SystemExit(f"FAIL chain {chain} passes {name} twice")
        flops.append(name)
        edges.append(clock_inversions(netlist, netlist.pins[name]["CLK"]) % 2 == 1)
        net = netlist.pins[name].get("Q")
        if net is None:
            raise SystemExit(f"FAIL chain {chain}: the output of {name} is open")


def write_cut(netlist_path, flop, path):
    """A copy of the netlist with the scan input of one flop left open."""
    with open(netlist_path) as stream:
        text = stream.read()
    start = text.find(f"\\{flop} ")
    end = text.find(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.SCD\((\\\S+ |[^()]*)\)", ".SCD()", statement)
    if start < 0 or cut == statement:
        raise SystemExit(f"FAIL no scan input of {flop} to cut")
    with open(path, "w") as stream:
        stream.write(text[:start] + cut + text[end:])


# FLUSH TEST
SETUP_CYCLES = 2
MARKER_ONES = 8
FLUSH = (0, 0, 1, 1)
PERIOD_NS = 50
CLOCK_FALL_NS = 25
INPUT_NS = 8
STROBE_NS = 45


def flush_stream(chain, flush_bits):
    """Eight ones, the chain number and its complement, then the flush pattern."""
    number = [(chain >> shift) & 1 for shift in (3, 2, 1, 0)]
    marker = [1] * MARKER_ONES + number + [1 - bit for bit in number]
    return marker + [FLUSH[index % len(FLUSH)] for index in range(flush_bits)]


def write_vectors(path, chains, netlist_name):
    latencies = [latency(edges) for _, edges, _ in chains]
    longest = max(len(flops) for flops, _, _ in chains)
    flush_bits = -(-longest // len(FLUSH)) * len(FLUSH)
    streams = [flush_stream(chain, flush_bits) for chain in range(CHAINS)]
    stream_bits = len(streams[0])
    cycles = SETUP_CYCLES + stream_bits + max(latencies)

    lines = [
        f"# Scan chain flush test of eisack, {CHAINS} chains, traced in {netlist_name}",
        f"# One line per tester cycle of {PERIOD_NS} ns. Columns:",
        "#   cycle      tester cycle, from 0",
        "#   test_mode  level driven on test_mode",
        "#   scan_en    level driven on scan_en",
        "#   rst_n      level driven on rst_n",
        f"#   clk        1 is a pulse, rising at 0 ns and falling at {CLOCK_FALL_NS} ns. 0 keeps clk low.",
        "#   rx_data    hex value driven on rx_data[15:0], bit i into chain i",
        "#   tx_data    hex value expected on tx_data[15:0], bit i out of chain i",
        "#   mask       hex, bit i set where tx_data[i] is compared, clear where it is don't care",
        f"# Inputs change {INPUT_NS} ns after the cycle start and tx_data is strobed at {STROBE_NS} ns.",
        "# rx_clk, spi_sclk and spi_mosi are held low and spi_cs_n high throughout.",
        f"# Each chain receives {MARKER_ONES} ones, its number and the complement in 4 bits each (MSB first),",
        f"# then 0011 repeated over {flush_bits} bits. A bit driven in cycle n is expected in cycle n + latency.",
        "# Latency in cycles, chains 0 to 15: " + " ".join(map(str, latencies)),
        "# cycle test_mode scan_en rst_n clk rx_data tx_data mask",
    ]
    for cycle in range(cycles):
        position = cycle - SETUP_CYCLES
        clock = int(cycle >= SETUP_CYCLES)
        driven = expected = mask = 0
        for chain in range(CHAINS):
            if 0 <= position < stream_bits:
                driven |= streams[chain][position] << chain
            shifted = position - latencies[chain]
            if 0 <= shifted < stream_bits:
                mask |= 1 << chain
                expected |= (streams[chain][shifted] ^ chains[chain][2]) << chain
        lines.append(f"{cycle:5d} 1 1 1 {clock} {driven:04x} {expected:04x} {mask:04x}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return cycles


def write_table(path, chains):
    rows = [("chain", "scan_in", "scan_out", "length", "latency", "first_flop", "last_flop")]
    for chain, (flops, edges, _) in enumerate(chains):
        rows.append((str(chain), f"rx_data[{chain}]", f"tx_data[{chain}]", str(len(flops)), str(latency(edges)),
                     flops[0], flops[-1]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    with open(path, "w") as stream:
        for row in rows:
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="file for the chain table")
    parser.add_argument("--vectors", help="file for the flush test as tester cycles")
    parser.add_argument("--cut", nargs=2, metavar=("CHAIN", "FILE"), help="write a copy with one scan input open")
    options = parser.parse_args()

    netlist = Netlist(options.netlist)
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    plain_flops = [name for name, cell in netlist.cells.items() if re.match(r"sg13g2_(df|dlh|dll)", cell)]
    if plain_flops:
        raise SystemExit(f"FAIL {len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")

    # CHAINS
    chains = [trace(netlist, chain) for chain in range(CHAINS)]
    on_chains = [flop for flops, _, _ in chains for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        raise SystemExit("FAIL a flop lies on two chains")
    missing = scan_flops - set(on_chains)

    # A spare flop holds its data, scan and reset inputs at a tie cell's output and drives nothing, so it
    # belongs to no chain.
    def tied(net):
        return net is not None and netlist.cells.get(netlist.driver.get(net, ("", ""))[0], "").startswith("sg13g2_tie")

    spares = {flop for flop in missing
              if all(tied(netlist.pins[flop].get(pin)) for pin in ("D", "SCD", "SCE", "RESET_B"))
              and not netlist.readers.get(netlist.pins[flop].get("Q"))}
    if spares:
        print(f"{len(spares)} spare flops, every input but the clock tied and the output open, are on no chain")
    missing -= spares
    if missing:
        raise SystemExit(f"FAIL {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    # REPORT
    print("chain  flops  falling  inverted  latency")
    for chain, (flops, edges, inverted) in enumerate(chains):
        print(f"{chain:5d}  {len(flops):5d}  {sum(edges):7d}  {inverted:8d}  {latency(edges):7d}")
    print(f"{len(on_chains)} scan flops on {CHAINS} chains")

    if options.table:
        write_table(options.table, chains)
        print(f"chain table in {options.table}")
    if options.vectors:
        cycles = write_vectors(options.vectors, chains, os.path.basename(options.netlist))
        print(f"{cycles} tester cycles in {options.vectors}")
    if options.cut:
        chain = int(options.cut[0])
        flops = chains[chain][0]
        flop = flops[len(flops) // 2]
        write_cut(options.netlist, flop, options.cut[1])
        print(f"scan input of {flop} on chain {chain} left open in {options.cut[1]}")


if __name__ == "__main__":
    sys.exit(main())
