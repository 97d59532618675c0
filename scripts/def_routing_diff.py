#!/usr/bin/env python3
import argparse
import hashlib
import sys


def read_nets(path):
    nets = {}
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return nets
            if not inside:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                split = text.find("+ ROUTED")
                pins = text if split < 0 else text[:split]
                wires = "" if split < 0 else text[split:]
                nets[name] = (hashlib.sha256(pins.encode()).hexdigest(), hashlib.sha256(wires.encode()).hexdigest())
    sys.exit(f"FAIL {path} has no complete NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    options = parser.parse_args()
    start = read_nets(options.start)
    final = read_nets(options.final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rewired = sorted(name for name in final if name in start and final[name][0] != start[name][0])
    rerouted = sorted(name for name in final if name in start and final[name][0] == start[name][0]
                      and final[name][1] != start[name][1])
    print(f"{len(added)} nets added, {len(removed)} removed, {len(rewired)} with other pins, {len(rerouted)} with "
          f"the same pins routed again")
    for title, names in (("added", added), ("removed", removed), ("other pins", rewired),
                         ("routed again", rerouted)):
        for name in names:
            print(f"{title}: {name}")


if __name__ == "__main__":
    main()
