#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def ranks(nets, key):
    ordered = sorted((net for net in nets if key in net), key=lambda net: -net[key])
    return {net["net"]: index + 1 for index, net in enumerate(ordered)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="the router's flagged nets, as the noise check lists them")
    parser.add_argument("--victims", help="with --list, the analysis's victims")
    parser.add_argument("--list", action="store_true", help="print the flagged nets that are victims, and stop")
    parser.add_argument("--reports", nargs="+", help="glitch reports of every victim, one a corner")
    parser.add_argument("--peaks", nargs="+", help="glitch reports of the flagged nets alone, in the same order")
    parser.add_argument("--table")
    arguments = parser.parse_args()

    flagged = []
    for line in Path(arguments.estimate).read_text().splitlines()[1:]:
        if line.startswith("#"):
            flagged.append((None, line.lstrip("# ")))
            continue
        fields = line.split("\t")
        if len(fields) < 3:
            print(f"GLITCH COMPARE FAIL: unparsed line {line!r}")
            return 2
        flagged.append((fields[0], float(fields[2])))
    if not flagged:
        print("GLITCH COMPARE FAIL: the estimate lists no net")
        return 2

    if arguments.list:
        rows = Path(arguments.victims).read_text().splitlines()[1:]
        victims = {row.split("\t")[0].replace("\\", "") for row in rows}
        print(" ".join(name for name, _ in flagged if name in victims))
        return 0

    reports = [json.loads(Path(path).read_text()) for path in arguments.reports]
    peaks = [{net["net"]: net for net in json.loads(Path(path).read_text())["nets"]} for path in arguments.peaks]
    corners = [report["corner"] for report in reports]
    by_net = [{net["net"]: net for net in report["nets"]} for report in reports]
    bound_rank = [ranks(report["nets"], "bound") for report in reports]
    peak_rank = [ranks(report["nets"], "peak") for report in reports]

    head = f"{'net':<22}{'estimate':>9}"
    for corner in corners:
        head += f"{corner + ' bound':>12}{'rank':>6}{corner + ' peak':>11}{'rank':>6}"
    lines = [head]
    for name, figure in flagged:
        if name is None:
            lines.append(f"  ({figure})")
            continue
        row = f"{name:<22}{figure:>9.2f}"
        for index in range(len(reports)):
            net = by_net[index].get(name)
            if net is None:
                row += f"{'not a victim: outside the core':>34}"
                break
            alone = peaks[index].get(name, {})
            peak = f"{net['peak']:.3f}" if "peak" in net else f"{alone['peak']:.3f}" if "peak" in alone else "-"
            row += (f"{net['bound']:>12.3f}{bound_rank[index][name]:>6}{peak:>11}"
                    f"{peak_rank[index].get(name, '-'):>6}")
        lines.append(row)
    for index, report in enumerate(reports):
        lines.append(f"{report['corner']}: {report['analyzed']} victims ranked by bound, "
                     f"{len(peak_rank[index])} by simulated peak; a peak without a rank was simulated for "
                     "this table alone")
    text = "\n".join(lines) + "\n"
    Path(arguments.table).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
