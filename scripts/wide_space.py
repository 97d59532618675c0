import os
import sys

import klayout.db as db

# The kit's rule TM2.bR: 5.0 um of space beside a TopMetal2 line wider than 5.0 um, where the two lines run
# side by side for more than 50 um. The kit's deck runs it as a separation between the layer and its own
# wide part, which reports nothing, so this script measures it by the rule's text.
LAYERS = ((134, 0), (134, 22))  # TopMetal2 drawing and fill
WIDTH = 5.0
RUN = 50.0
SPACE = 5.0


def fail(message):
    print(f"WIDE SPACE FAIL: {message}", flush=True)
    sys.exit(1)


def length(edges):
    return sum(edge.length() for edge in edges.each())


# ARGUMENTS
for name in ("input", "report"):
    if name not in globals():
        fail("give -rd input=LAYOUT.gds -rd report=FILE [-rd top=NAME]")
if not os.path.isfile(input):
    fail(f"no file {input}")
if not os.access(os.path.dirname(os.path.abspath(report)), os.W_OK):
    fail(f"cannot write {report}")

# LAYOUT
layout = db.Layout()
try:
    layout.read(input)
except Exception as error:
    fail(f"cannot read {input}: {error}")
top_name = globals().get("top")
if top_name:
    top = layout.cell(top_name)
    if top is None:
        fail(f"{input} has no cell {top_name}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{input} has {len(tops)} top cells; give -rd top=NAME")
    top = tops[0]
dbu = layout.dbu

metal = db.Region()
for layer, datatype in LAYERS:
    index = layout.find_layer(layer, datatype)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    fail(f"{input} has no TopMetal2 in {top.name}")

# WIDE PARTS
# Opening by half the width keeps the parts wider than 5.0 um, and their edges lie on the metal's own edges.
half = round(WIDTH / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
wide_edges = wide.edges()

# SPACES
# Every pair of facing edges closer than 5.0 um over a run of more than 50 um, kept where one of the two edges
# runs along a wide part for more than 50 um.
run = round(RUN / dbu)
close = metal.space_check(round(SPACE / dbu), False, db.Metrics.Projection, None, run + 1, None)
markers = []
for pair in close.each():
    beside_wide = [length(db.Edges([edge]) & wide_edges) for edge in (pair.first, pair.second)]
    if max(beside_wide) <= run:
        continue
    box = pair.bbox()
    centre = box.center()
    markers.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, max(beside_wide) * dbu))
markers.sort()

with open(report, "w") as out:
    out.write("x_um\ty_um\tspace_um\trun_beside_wide_um\n")
    for marker in markers:
        out.write("%.3f\t%.3f\t%.3f\t%.3f\n" % marker)

print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wide parts, {close.count()} close pairs over {RUN} um")
for x, y, space, beside in markers:
    print(f"TM2.bR at ({x:.2f}, {y:.2f}): {space:.3f} um over {beside:.1f} um beside a wide line")
if markers:
    fail(f"{len(markers)} spaces under {SPACE} um beside a TopMetal2 line wider than {WIDTH} um")
print(f"WIDE SPACE PASS: no space under {SPACE} um beside a TopMetal2 line wider than {WIDTH} um")
