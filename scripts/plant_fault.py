#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO"}


def find_instance(text, instance):
    """Start and end of the statement of an instance, by its plain or escaped name."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
        pattern = r"^\s*\w+\s+" + re.escape(instance) + r"\s*\("
    else:
        pattern = r"^\s*\w+\s+\\" + re.escape(instance) + r"\s+\("
    starts = [match.start() for match in re.finditer(pattern, text, re.M)]
    if len(starts) != 1:
        raise SystemExit(f"FAIL instance {instance} found {len(starts)} times")
    end = text.find(";", starts[0])
    if end < 0:
        raise SystemExit(f"FAIL the statement of {instance} has no end")
    return starts[0], end


def connection(statement, pin):
    """Span of the net connected to a pin. An escaped net name ends at white space."""
    matches = list(re.finditer(r"\." + re.escape(pin) + r"\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement))
    if len(matches) != 1:
        raise SystemExit(f"FAIL pin {pin} found {len(matches)} times on the instance")
    net = matches[0][1].strip()
    if not net:
        raise SystemExit(f"FAIL pin {pin} is open")
    if net.startswith("{"):
        raise SystemExit(f"FAIL pin {pin} carries {net}, and only single nets are supported")
    return matches[0].start(1), matches[0].end(1), net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, choices=("0", "1"))
    options = parser.parse_args()

    with open(options.netlist) as stream:
        text = stream.read()
    start, end = find_instance(text, options.instance)
    statement = text[start:end]
    net_start, net_end, net = connection(statement, options.pin)
    constant = f"1'b{options.value}"

    # An input pin is tied to the constant. An output pin is moved to a new open net and its old net is
    # driven by the constant, so every reader of the net sees the fault.
    if options.pin in OUTPUT_PINS:
        open_net = "planted_fault_open"
        if re.search(r"\b" + open_net + r"\b", text):
            raise SystemExit(f"FAIL the netlist already holds {open_net}")
        statement = statement[:net_start] + open_net + " " + statement[net_end:]
        module_end = text.rfind("endmodule")
        if module_end < end:
            raise SystemExit("FAIL no endmodule after the instance")
        planted = (text[:start] + statement + text[end:module_end] + f" assign {net} = {constant};\n"
                   + text[module_end:])
        planted = re.sub(r"^(\s*wire\s)", f" wire {open_net};\n\\1", planted, count=1, flags=re.M)
        described = f"output {options.pin} of {options.instance} disconnected, net {net} driven {constant}"
    else:
        statement = statement[:net_start] + constant + " " + statement[net_end:]
        planted = text[:start] + statement + text[end:]
        described = f"input {options.pin} of {options.instance} tied to {constant}, net {net} before"

    with open(options.output, "w") as stream:
        stream.write(planted)
    print(f"stuck-at-{options.value}: {described}, in {options.output}")


if __name__ == "__main__":
    sys.exit(main())
