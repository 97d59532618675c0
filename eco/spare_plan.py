import argparse
import re
import sys

import numpy

CLUSTER = [
    ("flop_0", "sg13g2_sdfrbpq_1"), ("flop_1", "sg13g2_sdfrbpq_1"),
    ("mux", "sg13g2_mux2_1"), ("xor", "sg13g2_xor2_1"), ("buf", "sg13g2_buf_4"),
    ("a21oi", "sg13g2_a21oi_1"), ("o21ai", "sg13g2_o21ai_1"),
    ("nand_0", "sg13g2_nand2_1"), ("nand_1", "sg13g2_nand2_1"),
    ("nor_0", "sg13g2_nor2_1"), ("nor_1", "sg13g2_nor2_1"),
    ("inv_0", "sg13g2_inv_2"), ("inv_1", "sg13g2_inv_2"),
    ("tie", "sg13g2_tielo"),
]
SITES = {"sg13g2_sdfrbpq_1": 35, "sg13g2_mux2_1": 10, "sg13g2_xor2_1": 8, "sg13g2_buf_4": 8,
         "sg13g2_a21oi_1": 5, "sg13g2_o21ai_1": 5, "sg13g2_nand2_1": 4, "sg13g2_nor2_1": 4,
         "sg13g2_inv_2": 4, "sg13g2_tielo": 4}
REFILL = [("sg13g2_decap_8", 7), ("sg13g2_decap_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]

LOOP_REGISTERS = re.compile(r"u_tx_offset\.(accumulator|offset_increment|offset_decrement)|u_dpll\.nco_phase")
RECEIVE_REGISTERS = re.compile(r"^u_core\.u_rx_(capture|align|descramble|pointer|demap)\.")
REGISTER_MASTER = re.compile(r"^sg13g2_s?df")

# A Metal1 shape of another net must keep this far from a spare's outline, so that the spare's own Metal1
# needs no wire moved. It is the widest Metal1 spacing of the technology with margin.
METAL1_CLEARANCE_UM = 0.3
WINDOW_UM = 40.0
CANDIDATE_STEP_UM = 20.0
LOOP_REACH_UM = 150.0
LOGIC_REACH_UM = 300.0
TILES = (4, 5)


def read_layout(path):
    layout = {"rows": [], "spacers": {}, "metal1": [], "cells": []}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "units":
                layout["units"] = int(fields[1])
            elif kind == "site":
                layout["site"] = int(fields[1])
            elif kind == "core":
                layout["core"] = [int(value) for value in fields[1:5]]
            elif kind == "row":
                index, y, height, orient = fields[1:5]
                if int(index) != len(layout["rows"]):
                    sys.exit(f"spare plan: row {index} out of order in {path}")
                layout["rows"].append((int(y), int(height), orient, []))
            elif kind == "segment":
                layout["rows"][int(fields[1])][3].append((int(fields[2]), int(fields[3])))
            elif kind == "spacer":
                row, name, master, low, high = fields[1:6]
                layout["spacers"].setdefault(int(row), []).append((int(low), int(high), name, master))
            elif kind == "metal1":
                layout["metal1"].append([int(value) for value in fields[1:5]])
            elif kind == "cell":
                name, master, x, y = fields[1:5]
                layout["cells"].append((name, master, int(x), int(y)))
            else:
                sys.exit(f"spare plan: unparsed line in {path}: {line.strip()}")
    for key in ("units", "site", "core"):
        if key not in layout:
            sys.exit(f"spare plan: {path} gives no {key}")
    if not layout["rows"] or not layout["spacers"] or not layout["cells"]:
        sys.exit(f"spare plan: {path} lacks rows, spacers or cells")
    return layout


def subtract(intervals, low, high):
    result = []
    for start, end in intervals:
        if end <= low or start >= high:
            result.append((start, end))
            continue
        if start < low:
            result.append((start, low))
        if end > high:
            result.append((high, end))
    return result


class Rows:
    def __init__(self, layout):
        self.layout = layout
        self.site = layout["site"]
        units = layout["units"]
        clearance = round(METAL1_CLEARANCE_UM * units)
        spacing = round(0.22 * units)
        self.gaps = {}
        for row, spacers in layout["spacers"].items():
            spacers.sort()
            gaps = []
            for low, high, name, master in spacers:
                if gaps and gaps[-1][1] == low:
                    gaps[-1][1] = high
                    gaps[-1][2].append((low, high, name, master))
                else:
                    gaps.append([low, high, [(low, high, name, master)]])
            self.gaps[row] = gaps
        self.free = {row: [(gap[0], gap[1]) for gap in gaps] for row, gaps in self.gaps.items()}
        starts = numpy.array([row[0] for row in layout["rows"]])
        for low_x, low_y, high_x, high_y in layout["metal1"]:
            first = max(numpy.searchsorted(starts, low_y - spacing, side="right") - 1, 0)
            for row in range(first, len(starts)):
                y, height = layout["rows"][row][0], layout["rows"][row][1]
                if y >= high_y + spacing:
                    break
                if y + height <= low_y - spacing or row not in self.free:
                    continue
                self.free[row] = subtract(self.free[row], low_x - clearance, high_x + clearance)
        for row, intervals in self.free.items():
            snapped = []
            for start, end in intervals:
                origin = [low for low, high in layout["rows"][row][3] if low <= start < high]
                if not origin:
                    sys.exit(f"spare plan: free space at {start} lies in no segment of row {row}")
                start = origin[0] + -(-(start - origin[0]) // self.site) * self.site
                end = origin[0] + ((end - origin[0]) // self.site) * self.site
                if end > start:
                    snapped.append((start, end))
            self.free[row] = snapped

    def pack(self, rows, center):
        window = round(WINDOW_UM * self.layout["units"])
        def clip(start, end):
            low = start + max(-(-(center - window - start) // self.site), 0) * self.site
            high = end - max(-(-(end - center - window) // self.site), 0) * self.site
            return (low, high)

        spaces = {row: [clip(start, end) for start, end in self.free.get(row, [])
                        if end > center - window and start < center + window]
                  for row in rows}
        placed = []
        for role, master in CLUSTER:
            width = SITES[master] * self.site
            best = None
            for row, intervals in spaces.items():
                for start, end in intervals:
                    if end - start < width:
                        continue
                    x = min(max(center - width // 2, start), end - width)
                    x = start + ((x - start) // self.site) * self.site
                    distance = abs(x + width // 2 - center)
                    if best is None or distance < best[0]:
                        best = (distance, row, x)
            if best is None:
                return None
            _, row, x = best
            spaces[row] = subtract(spaces[row], x, x + width)
            placed.append((role, master, row, x, x + width))
        return placed


def centre(layout, placed):
    low_x = min(cell[3] for cell in placed)
    high_x = max(cell[4] for cell in placed)
    rows = [cell[2] for cell in placed]
    low_y = layout["rows"][min(rows)][0]
    high_y = layout["rows"][max(rows)][0] + layout["rows"][max(rows)][1]
    return ((low_x + high_x) / 2, (low_y + high_y) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    options = parser.parse_args()

    layout = read_layout(options.layout)
    units = layout["units"]
    rows = Rows(layout)

    # CANDIDATES
    low_x, low_y, high_x, high_y = layout["core"]
    step = round(CANDIDATE_STEP_UM * units)
    candidates = []
    for row in range(0, len(layout["rows"]) - 1):
        for x in range(low_x + step // 2, high_x, step):
            placed = rows.pack((row, row + 1), x)
            if placed:
                candidates.append((row, x, placed, centre(layout, placed)))
    if not candidates:
        sys.exit("spare plan: no place holds a cluster")
    points = numpy.array([candidate[3] for candidate in candidates]) / units
    print(f"spare plan: {len(candidates)} candidate places")

    # LOGIC TO REACH
    cells = layout["cells"]
    positions = numpy.array([(cell[2], cell[3]) for cell in cells], dtype=float) / units
    critical = numpy.array([bool(REGISTER_MASTER.match(cell[1])) and
                            bool(LOOP_REGISTERS.search(cell[0]) or RECEIVE_REGISTERS.search(cell[0]))
                            for cell in cells])
    loops = sum(1 for cell in cells if REGISTER_MASTER.match(cell[1]) and LOOP_REGISTERS.search(cell[0]))
    print(f"spare plan: {len(cells)} logic cells, {int(critical.sum())} registers of the loops and the receive "
          f"units ({loops} of the loops)")
    if loops == 0 or critical.sum() == loops:
        sys.exit("spare plan: the loop or receive register patterns match nothing")

    rows_of = numpy.array([candidate[0] for candidate in candidates])
    xs_of = numpy.array([candidate[1] for candidate in candidates])
    chosen = []
    available = numpy.ones(len(candidates), dtype=bool)

    def take(index, reason):
        row, x = candidates[index][0], candidates[index][1]
        chosen.append((index, reason))
        available[(numpy.abs(rows_of - row) <= 2) & (numpy.abs(xs_of - x) < 2 * round(WINDOW_UM * units) + step)] = False

    def within(first, second, reach):
        return (numpy.abs(first[:, None, 0] - second[None, :, 0]) +
                numpy.abs(first[:, None, 1] - second[None, :, 1])) <= reach

    def cover(targets, reach, reason, limit=None):
        uncovered = targets.copy()
        while len(uncovered) and (limit is None or len(chosen) < limit):
            gain = numpy.full(len(candidates), -1)
            for start in range(0, len(candidates), 1000):
                block = slice(start, start + 1000)
                gain[block] = numpy.where(available[block], within(points[block], uncovered, reach).sum(axis=1), -1)
            best = int(numpy.argmax(gain))
            if gain[best] <= 0:
                # No free place reaches these, so no count of clusters meets the rule, and the spare check
                # reports them.
                print(f"spare plan: {len(uncovered)} cells lie beyond {reach} um of every free place ({reason})")
                break
            take(best, reason)
            uncovered = uncovered[~within(points[best:best + 1], uncovered, reach)[0]]

    def reached(targets, reach):
        if not chosen:
            return numpy.zeros(len(targets), dtype=bool)
        return within(points[[index for index, _ in chosen]], targets, reach).any(axis=0)

    # REACH FIRST
    # Registers are taken at their own place, other cells by 20 um bins, whose centre lies up to 20 um from
    # a cell's. Where the count cannot reach every register, fewer clusters go to the registers, as many as
    # still leave enough to reach every logic cell.
    registers = positions[critical]
    bins = numpy.unique(numpy.floor(positions / 20.0) * 20.0 + 10.0, axis=0)
    logic_reach = LOGIC_REACH_UM - 22.0
    cover(registers, LOOP_REACH_UM - 2.0, "loop and receive registers")
    after_registers = len(chosen)
    cover(bins[~reached(bins, logic_reach)], logic_reach, "logic cells")
    print(f"spare plan: the reach rules take {len(chosen)} clusters, {after_registers} of them for the registers")

    # Where the count falls short of the rules, each cluster goes where it reaches the largest share of the
    # registers still out of reach plus the largest share of the logic cells still out of reach.
    if len(chosen) > options.clusters:
        chosen.clear()
        available[:] = True
        bins, weights = numpy.unique(numpy.floor(positions / 20.0) * 20.0 + 10.0, axis=0, return_counts=True)
        register_open = numpy.ones(len(registers), dtype=bool)
        bin_open = numpy.ones(len(bins), dtype=bool)
        while len(chosen) < options.clusters:
            gain = numpy.full(len(candidates), -1.0)
            for start in range(0, len(candidates), 1000):
                block = slice(start, start + 1000)
                share = (within(points[block], registers[register_open], LOOP_REACH_UM - 2.0).sum(axis=1) /
                         len(registers) +
                         (within(points[block], bins[bin_open], logic_reach) * weights[bin_open]).sum(axis=1) /
                         weights.sum())
                gain[block] = numpy.where(available[block], share, -1.0)
            best = int(numpy.argmax(gain))
            if gain[best] <= 0:
                break
            take(best, "largest share out of reach")
            register_open &= ~within(points[best:best + 1], registers, LOOP_REACH_UM - 2.0)[0]
            bin_open &= ~within(points[best:best + 1], bins, logic_reach)[0]
        print(f"spare plan: {len(chosen)} clusters leave {int(weights[bin_open].sum())} logic cells beyond "
              f"{LOGIC_REACH_UM} um")
    distance = numpy.full(len(registers), numpy.inf)
    for index, _ in chosen:
        distance = numpy.minimum(distance, numpy.abs(registers - points[index]).sum(axis=1))
    print(f"spare plan: {int((distance > LOOP_REACH_UM).sum())} of {len(registers)} loop and receive registers lie "
          f"beyond {LOOP_REACH_UM} um of every cluster, the furthest {distance.max():.1f} um")

    # SPREAD BY CELL COUNT
    columns, tile_rows = TILES
    width = (high_x - low_x) / units / columns
    height = (high_y - low_y) / units / tile_rows

    def tile(point):
        column = min(int((point[0] - low_x / units) // width), columns - 1)
        return min(int((point[1] - low_y / units) // height), tile_rows - 1) * columns + column

    counts = numpy.zeros(columns * tile_rows)
    for point in positions:
        counts[tile(point)] += 1
    while len(chosen) < options.clusters:
        have = numpy.zeros(columns * tile_rows)
        for index, _ in chosen:
            have[tile(points[index])] += 1
        deficit = options.clusters * counts / counts.sum() - have
        placed = False
        for region in numpy.argsort(-deficit, kind="stable"):
            members = [index for index in range(len(candidates)) if available[index] and tile(points[index]) == region]
            if not members:
                continue
            centres = points[[index for index, _ in chosen]]
            spread = [min(numpy.abs(centres - points[index]).sum(axis=1)) for index in members]
            take(members[int(numpy.argmax(spread))], "spread by cell count")
            placed = True
            break
        if not placed:
            sys.exit("spare plan: no free place left for the spread")

    # PLAN
    plan = []
    report = ["# cluster row x_um y_um reason"]
    used = {}
    for number, (index, reason) in enumerate(chosen):
        row, x, placed, point = candidates[index]
        report.append(f"{number:02d} {row} {point[0] / units:.2f} {point[1] / units:.2f} {reason}")
        for role, master, cell_row, start, end in placed:
            orient = layout["rows"][cell_row][2]
            plan.append(f"spare SPARE_{number:02d}_{role} {master} {start} {layout['rows'][cell_row][0]} {orient} "
                        f"{number:02d}")
            used.setdefault(cell_row, []).append((start, end))

    # Each spacer under a spare goes, and what is left of its extent is filled again.
    refill = 0
    removed = 0
    for row, spans in used.items():
        orient = layout["rows"][row][2]
        y = layout["rows"][row][0]
        for gap_low, gap_high, spacers in rows.gaps[row]:
            hit = [spacer for spacer in spacers if any(start < spacer[1] and end > spacer[0] for start, end in spans)]
            if not hit:
                continue
            for spacer in hit:
                plan.append(f"remove {spacer[2]} {spacer[3]}")
                removed += 1
            free = [(spacer[0], spacer[1]) for spacer in hit]
            for start, end in spans:
                free = [piece for low, high in free for piece in subtract([(low, high)], start, end)]
            merged = []
            for low, high in sorted(free):
                if merged and merged[-1][1] == low:
                    merged[-1] = (merged[-1][0], high)
                else:
                    merged.append((low, high))
            for low, high in merged:
                sites = (high - low) // layout["site"]
                x = low
                for master, size in REFILL:
                    while sites >= size:
                        plan.append(f"refill SPARE_REFILL_{refill} {master} {x} {y} {orient}")
                        refill += 1
                        x += size * layout["site"]
                        sites -= size
    print(f"spare plan: {len(chosen)} clusters, {removed} spacers removed, {refill} put back")
    with open(options.plan, "w") as stream:
        stream.write("\n".join(plan) + "\n")
    with open(options.report, "w") as stream:
        stream.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
