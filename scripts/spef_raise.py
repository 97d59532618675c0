#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--net", required=True)
    parser.add_argument("--aggressor", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Name map first, so that the victim's section and the aggressor's nodes are known by index
    names = {}
    with open(arguments.spef) as spef:
        lines = spef.readlines()
    in_map = False
    for line in lines:
        words = line.split()
        if words[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and len(words) == 2 and words[0][1:2].isdigit():
            names[words[1].replace("\\", "")] = words[0]
        elif in_map and words and not words[0][1:2].isdigit():
            in_map = False
    victim = names.get(arguments.net, arguments.net)
    aggressor = names.get(arguments.aggressor, arguments.aggressor)
    aggressor_instances = set()

    # Pins of the aggressor net name instances, so its coupling can be found at pin nodes too
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            current = words[1]
        elif current == aggressor and words[:1] in (["*I"], ["*P"]):
            aggressor_instances.add(words[1])
        elif words[:1] == ["*END"]:
            current = None

    raised = 0
    section = None
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            current = words[1]
        elif words[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
            section = words[0]
        elif words[:1] == ["*END"]:
            current = section = None
        elif current == victim and section == "*CAP" and len(words) == 4:
            if any(node.split(":")[0] == aggressor or node in aggressor_instances for node in words[1:3]):
                words[3] = f"{float(words[3]) * arguments.factor:g}"
                lines[index] = " ".join(words) + "\n"
                raised += 1
    if raised == 0:
        print(f"no coupling between {arguments.net} and {arguments.aggressor}")
        return 1
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    print(f"{raised} coupling capacitor(s) between {arguments.net} and {arguments.aggressor} raised by "
          f"{arguments.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
