import hashlib
import os
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


# ARGUMENTS
# The -rd input value shadows Python's built-in input(), which is still callable when the option is missing.
if callable(input) or "output" not in globals():
    fail("give -rd input=FILE.gds -rd output=FILE.gds")
if not os.path.isfile(input):
    fail(f"no file {input}")

# READ
layout = db.Layout()
try:
    layout.read(input)
except Exception as error:
    fail(f"cannot read {input}: {error}")
if not layout.top_cells():
    fail(f"{input} holds no cells")

# WRITE
# Every writer option stays at KLayout's default, as in the flow's own writes, except the BGNLIB and BGNSTR
# dates. These are written as zero, so two writes of the same layout give the same bytes.
# Reading and writing a layout again changes the order of its cells and shapes, and a second pass restores
# the first order. A GDS whose BGNLIB dates are zero already is therefore copied as it is, so that the script
# run on its own output gives the same bytes again.
with open(input, "rb") as stream:
    start = stream.read(34)
undated = start[6:10] == bytes([0, 28, 1, 2]) and not any(start[10:34])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
try:
    if not undated:
        layout.write(output, options)
    elif os.path.abspath(input) != os.path.abspath(output):
        shutil.copyfile(input, output)
except Exception as error:
    fail(f"cannot write {output}: {error}")

digest = hashlib.sha256()
with open(output, "rb") as stream:
    for block in iter(lambda: stream.read(1 << 20), b""):
        digest.update(block)
action = "Copied" if undated else "Wrote"
print(f"{action} {output}: {layout.cells()} cells, {layout.layers()} layers, database unit {layout.dbu:g} um")
print(f"sha256 {digest.hexdigest()}")
