import os
import sys
import time
from collections import Counter

import klayout.db as db

TILE = 250.0  # um


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def load(path, top_name):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops) or "none"
        fail(f"{path} needs exactly one top cell, it has {len(tops)} ({names}); give -rd top=NAME")
    return layout, tops[0]


def label_layers(layout):
    found = set()
    for cell in layout.each_cell():
        for index in layout.layer_indexes():
            if index not in found and not cell.shapes(index).is_empty():
                if next(iter(cell.each_shape(index, db.Shapes.STexts)), None) is not None:
                    found.add(index)
    return found


def labels(layout, top, index, layers):
    if index not in layers:
        return Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    scale = layout.dbu / dbu
    if scale == 1:
        return Counter([(text.string, text.x, text.y) for text in texts.each()])
    return Counter([(text.string, round(text.x * scale), round(text.y * scale)) for text in texts.each()])


def microns(box):
    return " ".join(f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top))


# ARGUMENTS
for name in ("first", "second", "report"):
    if name not in globals():
        fail("give -rd first=A.gds -rd second=B.gds -rd report=FILE [-rd threads=N] [-rd top=NAME]")
try:
    thread_count = int(globals().get("threads", 4))
except ValueError:
    thread_count = 0
if thread_count < 1:
    fail("threads must be a positive whole number")
top_name = globals().get("top")
if not os.access(os.path.dirname(os.path.abspath(report)), os.W_OK):
    fail(f"cannot write {report}")

# LAYOUTS
started = time.time()
layout_first, top_first = load(first, top_name)
layout_second, top_second = load(second, top_name)
dbu = min(layout_first.dbu, layout_second.dbu)
read_seconds = time.time() - started

keys = set()
for layout in (layout_first, layout_second):
    keys.update((info.layer, info.datatype) for info in layout.layer_infos())
keys = sorted(keys)

# XOR
# All layers share one pass over the tiles. Each tile's result is clipped to the tile, and merging at
# the end joins the pieces of a difference that crosses tile edges again.
processor = db.TilingProcessor()
processor.threads = thread_count
processor.dbu = dbu
processor.tile_size(TILE, TILE)
processor.frame = top_first.dbbox() + top_second.dbbox()
results = []
for number, (layer, datatype) in enumerate(keys):
    index_first = layout_first.layer(layer, datatype)
    index_second = layout_second.layer(layer, datatype)
    processor.input(f"first{number}", layout_first, top_first.cell_index(), index_first)
    processor.input(f"second{number}", layout_second, top_second.cell_index(), index_second)
    difference = db.Region()
    results.append((layer, datatype, index_first, index_second, difference))
    processor.output(f"xor{number}", difference)
    processor.queue(f"_output(xor{number}, first{number} ^ second{number})")
try:
    processor.execute("XOR")
except Exception as error:
    fail(f"XOR did not complete: {error}")
xor_seconds = time.time() - started - read_seconds
started = time.time()

# TEXTS
# Labels are not part of the XOR, so each layer's labels are compared by string and position. Flattening a
# layer is slow even when it holds no label, so only layers with a label in some cell are flattened.
layers_first = label_layers(layout_first)
layers_second = label_layers(layout_second)
rows = []
for layer, datatype, index_first, index_second, difference in results:
    difference.merge()
    texts_first = labels(layout_first, top_first, index_first, layers_first)
    texts_second = labels(layout_second, top_second, index_second, layers_second)
    unmatched = Counter()
    if texts_first != texts_second:
        unmatched = (texts_first - texts_second) + (texts_second - texts_first)
    bbox = difference.bbox()
    for string, x, y in unmatched:
        bbox += db.Box(x, y, x, y)
    rows.append((f"{layer}/{datatype}", difference.count(), difference.area() * dbu * dbu,
                 sum(unmatched.values()), microns(bbox) if not bbox.empty() else "-"))
text_seconds = time.time() - started

# REPORT
differing = sum(1 for row in rows if row[1] or row[3])
lines = [
    f"first   {first} (top cell {top_first.name}, database unit {layout_first.dbu:g} um)",
    f"second  {second} (top cell {top_second.name}, database unit {layout_second.dbu:g} um)",
    f"{len(keys)} layers, {TILE:g} um tiles, {thread_count} threads, read {read_seconds:.0f} s, "
    f"XOR {xor_seconds:.0f} s, texts {text_seconds:.0f} s",
    "",
    f"{'layer':>8s} {'polygons':>9s} {'area um2':>14s} {'texts':>6s}  bounding box of differences um",
]
for key, polygons, area, text_changes, bbox in rows:
    lines.append(f"{key:>8s} {polygons:9d} {area:14.6f} {text_changes:6d}  {bbox}")
lines.append("")
lines.append(f"XOR: {differing} layers differ" if differing else "XOR: no difference")
text = "\n".join(lines) + "\n"
try:
    with open(report, "w") as stream:
        stream.write(text)
except OSError as error:
    fail(f"cannot write {report}: {error}")
print(text, end="")
