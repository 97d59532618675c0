import time

import klayout.db as db

# FILL RULES
# Each fill lies inside the seal ring. Metal fill keeps the kit's 0.42 um from drawn metal of its layer and a
# width of 1 to 5 um. Large squares go where they fit, then 1 um bars along the layer's routing direction,
# long and short, into the channels between wires, and 1 um squares into what is left. Fills keep 0.6 um
# between them. Metal2, whose wires leave the narrowest channels, takes the kit's least spacing of 0.42 um,
# and Metal5, already dense with the SRAM straps, keeps its large squares 1.2 um apart to stay below the
# density limit. The pads are filled like the core, as the kit's own fill does, and the SRAMs get none on
# the metals they use.
# The fill raster is placed to fit each region best, which can put it off the kit's 5 nm manufacturing grid.
# Every fill is moved onto that grid at the end, and the spacings below carry one grid step more, so that
# the move cannot bring a fill too close to a wire or to another fill.
GRID = 0.005
EDGE_SEAL = (39, 0)
SEAL_MARGIN = 2.0
METAL_SPACE = 0.42
LARGE = 3.0
BARS = (5.0, 2.0)
SMALL = 1.0
METALS = [
    # layer, drawn, fill, routing direction, space between large squares, space between the others
    ("Metal1", (8, 0), (8, 22), "horizontal", 0.6, 0.6),
    ("Metal2", (10, 0), (10, 22), "vertical", 0.42, 0.42),
    ("Metal3", (30, 0), (30, 22), "horizontal", 0.6, 0.6),
    ("Metal4", (50, 0), (50, 22), "vertical", 0.6, 0.6),
    ("Metal5", (67, 0), (67, 22), "horizontal", 1.2, 0.6),
]
SRAM_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}
NO_FILL = [(26, 0), (160, 0)]  # TRANS and NoMetFiller
TRANS_SPACE = 1.0
TOP_METALS = [
    # layer, drawn, fill, width, height, space to metal and between fills
    ("TopMetal1", (126, 0), (126, 22), 5.0, 10.0, 3.05),
    ("TopMetal2", (134, 0), (134, 22), 5.0, 10.0, 3.05),
]

# Activ and GatPoly fill lie only between the placed cells, pads and SRAMs, never over one. Each tile holds
# one Activ square and, 1.1 um above it, one GatPoly bar, so that the two fills keep the kit's spacing to
# each other. Tiles keep 2 um from every cell outline, which covers the spacing of fill to the cells' own
# Activ, GatPoly, contacts and wells.
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
FRONT_TILE = (5.0, 8.2)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
GATPOLY_BOX = (0.0, 4.5, 4.0, 7.1)
CELL_MARGIN = 2.0

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


def fill_cell(name, fill_layer, boxes):
    cell = layout.create_cell(name)
    for box in boxes:
        cell.shapes(layout.layer(*fill_layer)).insert(db.DBox(*box))
    return cell


def square_millimetres(region):
    return region.area() * dbu * dbu / 1e6


def report(name, area, left, started):
    print(f"{name}: {square_millimetres(area):.3f} mm2 open to fill, {square_millimetres(left):.3f} mm2 left unfilled, "
          f"{time.time() - started:.0f} s", flush=True)


# FILL AREA
seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    raise RuntimeError("the layout has no seal ring")
seal = db.Region(top.begin_shapes_rec(seal_layer)).merged()
if db.Region(top.begin_shapes_rec(layout.layer(39, 4))).bbox() != top.bbox():
    raise RuntimeError("the seal ring does not span the die")
inside = seal.holes().sized(-microns(SEAL_MARGIN))
if inside.is_empty():
    raise RuntimeError("the seal ring encloses nothing")

cells = db.Region()
srams = db.Region()
for inst in top.each_inst():
    cell = inst.cell
    if cell.name.startswith("VIA_") or cell.name == "sealring" or cell.is_pcell_variant():
        continue
    cells.insert(inst.bbox())
    if cell.name.startswith("RM_IHPSG13_"):
        srams.insert(inst.bbox())
cells.merge()
srams.merge()

no_fill = db.Region()
for layer in NO_FILL:
    index = layout.find_layer(*layer)
    if index is not None:
        no_fill += db.Region(top.begin_shapes_rec(index))
no_fill = no_fill.merged().sized(microns(TRANS_SPACE))

# ACTIV AND GATPOLY
started = time.time()
area = inside - cells.sized(microns(CELL_MARGIN))
tile = fill_cell("eisack_fill_activ", ACTIV_FILL, [ACTIV_BOX])
tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.DBox(*GATPOLY_BOX))
left = db.Region()
top.fill_region(area, tile.cell_index(), db.DBox(0, 0, *FRONT_TILE).to_itype(dbu), None, left, db.Vector(), None)
report("Activ and GatPoly", area, left, started)

# METALS
for name, drawn, fill, direction, large_space, space in METALS:
    started = time.time()
    metal = db.Region(top.begin_shapes_rec(layout.layer(*drawn)))
    area = inside - no_fill - metal.sized(microns(METAL_SPACE + GRID))
    if name in SRAM_METALS:
        area -= srams
    passes = [(LARGE, LARGE, large_space)]
    for length in BARS:
        passes.append((SMALL, length, space) if direction == "vertical" else (length, SMALL, space))
    passes.append((SMALL, SMALL, space))
    left = area
    for width, height, gap in passes:
        cell = fill_cell(f"eisack_fill_{name}_{width:g}x{height:g}", fill, [(0, 0, width, height)])
        footprint = db.DBox(0, 0, width + gap + GRID, height + gap + GRID).to_itype(dbu)
        rest = db.Region()
        margin = microns(gap + GRID)
        top.fill_region(left, cell.cell_index(), footprint, None, rest, db.Vector(margin, margin), None)
        left = rest
    report(name, area, left, started)

for name, drawn, fill, width, height, space in TOP_METALS:
    started = time.time()
    metal = db.Region(top.begin_shapes_rec(layout.layer(*drawn)))
    area = inside - no_fill - metal.sized(microns(space + GRID))
    cell = fill_cell(f"eisack_fill_{name}", fill, [(0, 0, width, height)])
    left = db.Region()
    footprint = db.DBox(0, 0, width + space + GRID, height + space + GRID).to_itype(dbu)
    top.fill_region(area, cell.cell_index(), footprint, None, left, db.Vector(), None)
    report(name, area, left, started)

# GRID
# Array steps are multiples of the grid already, so moving each placement moves the whole array onto it.
step = microns(GRID)
moved = 0
for inst in top.each_inst():
    if not inst.cell.name.startswith("eisack_fill_"):
        continue
    trans = inst.trans
    x = round(trans.disp.x / step) * step
    y = round(trans.disp.y / step) * step
    if (x, y) != (trans.disp.x, trans.disp.y):
        inst.trans = db.Trans(trans.rot, trans.is_mirror(), x, y)
        moved += 1
    if inst.is_regular_array() and (inst.a.x % step or inst.a.y % step or inst.b.x % step or inst.b.y % step):
        raise RuntimeError(f"fill array {inst.cell.name} steps off the grid")
print(f"Fill placements moved onto the {GRID * 1000:g} nm grid: {moved}", flush=True)

layout.write(output)
