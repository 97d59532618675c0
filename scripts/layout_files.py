import csv
import re
import sys
from pathlib import Path

FILLERS = re.compile(r"sg13g2_(fill|decap|antenna)|TAP|Filler", re.I)
TURNED = {"W", "E", "FW", "FE"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    """Class, size and pin directions of every macro. The class keeps all its words, such as PAD SPACER."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no file {path}")
        macro = pin = None
        in_pin = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": "", "size": None, "pins": {}}
                    in_pin = False
                elif macro and words[0] in ("PIN", "OBS"):
                    in_pin = True
                    pin = words[1] if words[0] == "PIN" else None
                elif macro and not in_pin and words[0] == "CLASS":
                    macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and not in_pin and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return macros


def macro_class(macro):
    """First word of the class, such as PAD for PAD INOUT."""
    return macro["class"].partition(" ")[0]


def footprint(x, y, size, orient):
    width, height = size
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


# DEF
def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return [statement.strip() for statement in match[1].split(";") if statement.strip()]


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    return int(match[1]) if match else None


def die_area(text, path):
    """Database units per um, and the die in um."""
    scale = units(text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if scale is None or not die:
        fail(f"{path} has no UNITS or no rectangular DIEAREA")
    return scale, tuple(int(value) / scale for value in die.groups())


def placed_components(text, path, scale, cover=False):
    """Name, master, origin in um, orientation and statement of every placed component. Unplaced ones are
    skipped, anything else fails."""
    status = "FIXED|PLACED|COVER" if cover else "FIXED|PLACED"
    placement = re.compile(rf"- (\S+) (\S+) .*?\+ (?:{status}) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in section(text, "COMPONENTS", path):
        match = placement.match(statement)
        if not match:
            if re.match(r"- \S+ \S+\s*(\+ (SOURCE|WEIGHT) \S+\s*)*$", statement):
                continue
            fail(f"{path}: component not understood: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        yield plain(name), master, int(x) / scale, int(y) / scale, orient, statement


def supply_pins(text, path, scale, rails):
    """Layer, origin and box in um of every pin shape of each supply net."""
    pins = {rail: [] for rail in rails}
    for statement in section(text, "PINS", path):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net[1] not in pins:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                            r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shapes:
            fail(f"{path}: supply pin not understood: {statement[:80]}")
        for layer, x0, y0, x1, y1, x, y, orient in shapes:
            if orient != "N":
                fail(f"{path}: supply pin of {net[1]} in orientation {orient}")
            pins[net[1]].append((layer, int(x) / scale, int(y) / scale,
                                 tuple(value / scale for value in (int(x) + int(x0), int(y) + int(y0),
                                                                   int(x) + int(x1), int(y) + int(y1)))))
    for rail, shapes in pins.items():
        if not shapes:
            fail(f"{path} has no pin of {rail}")
    return pins


# CSV
def read_table(path, delimiter=","):
    """Header and numbered rows of a CSV file from the sign-off run. A row whose width differs from the
    header fails when it is reached, so that a file cut short is never read as complete."""
    stream = open(path, newline="")
    rows = csv.reader(stream, delimiter=delimiter)
    header = next(rows, [])

    def numbered():
        with stream:
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    fail(f"{path} line {number}: {len(row)} fields where the header has {len(header)}")
                yield number, row

    return header, numbered()
