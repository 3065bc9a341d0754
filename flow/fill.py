# ----------------------------------------------------------------------------
# fill.py    Activ and Metal1 to Metal5 density fill
# ----------------------------------------------------------------------------

import sys
import time

import pya

start_time = time.time()

source_file = globals().get("input")
output_file = globals().get("output")
if not source_file or not output_file:
    print("error: set -rd input=IN.gds -rd output=OUT.gds")
    sys.exit(1)

layout = pya.Layout()
try:
    layout.read(source_file)
except RuntimeError as error:
    print(f"error: cannot read {source_file}: {error}")
    sys.exit(1)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------------
# Rules and fill settings (um)
# ----------------------------------------------------------------------------

threads     = int(globals().get("threads", 4))
tile        = 20.0
tile_border = 2.0
edge_margin = 1.0
window      = 800.0
window_step = 400.0

# Free room is cut by lanes of 0.5 um, which also keep the fill shapes
# 0.5 um apart. Metal fill must fit a 5 um box, so its lanes run both ways
# at a 5 um pitch. Activ:filler is only limited in width, so its lanes run
# across the die's long side at 5 um and along it at the tile pitch only.
# Every tile edge lies on a lane, so no tile needs its neighbour's fill.
metal_cuts  = (5.0, 5.0)
activ_cuts  = (5.0, tile)
cut_lane    = 0.5
fill_width  = 1.0
fill_space  = 0.5

# Activ:filler stays off every cell. Each outline grows by the margin that
# its cell's device layers need, so those layers are read from the top cell
# only. Outlines grow by at least half the fill space, because a via cell
# left as a narrow hole in a fill shape would break the space rule.
#                 layer  datatype  space
activ_spaces = [
    ("Activ",        1,    0,      0.42),
    ("GatPoly",      5,    0,      1.10),
    ("Cont",         6,    0,      1.10),
    ("NWell",       31,    0,      1.00),
    ("nBuLay",      32,    0,      1.00),
    ("TRANS",       26,    0,      1.00),
    ("PWell:block", 46,   21,      1.50),
]

# Fill keeps a wider space to signal metal than the rule's 0.42 um, to
# limit the coupling that extraction from the database does not see.
metal_trans_space = 1.0
metal_macro_space = 1.0

#             name       layer  metal space  global min  global max  window min  window max
metals = [
    ("Metal1",   8,     0.60,        0.35,       0.60,       0.25,       0.75),
    ("Metal2",  10,     0.50,        0.35,       0.60,       0.25,       0.75),
    ("Metal3",  30,     0.50,        0.35,       0.60,       0.25,       0.75),
    ("Metal4",  50,     0.60,        0.35,       0.60,       0.25,       0.75),
    ("Metal5",  67,     0.80,        0.35,       0.60,       0.25,       0.75),
]
activ_limits = (0.35, 0.55, 0.25, 0.65)

filler_datatype = 22

# ----------------------------------------------------------------------------
# Outlines, cut raster and empty layers
# ----------------------------------------------------------------------------

# Outlines and the raster go to a layout of their own, so the design keeps
# exactly its cells and layers. The flow's metal fill cell spans the die
# and holds no device layer, so it is left out.
scratch = pya.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("outlines")
cell_layer = scratch.layer(1, 0)
macro_layer = scratch.layer(2, 0)
cut_layer = scratch.layer(3, 0)
activ_cut_layer = scratch.layer(4, 0)
empty_layer = scratch.layer(5, 0)

skipped = {cell.cell_index() for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")}
macros = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_")}


def cell_margin(cell):
    """Growth of the outline that keeps Activ:filler clear of the cell's layers."""
    outline = cell.bbox()
    margin = to_dbu(fill_space / 2)
    for name, layer, datatype, space in activ_spaces:
        index = layout.find_layer(layer, datatype)
        if index is None or cell.bbox(index).empty():
            continue
        shapes = cell.bbox(index)
        inset = min(shapes.left - outline.left, outline.right - shapes.right,
                    shapes.bottom - outline.bottom, outline.top - shapes.top)
        margin = max(margin, to_dbu(space) - inset)
    return margin


margins = {}
cell_shapes = scratch_top.shapes(cell_layer)
macro_shapes = scratch_top.shapes(macro_layer)
for instance in top.each_inst():
    index = instance.cell_index
    if index in skipped:
        continue
    if index not in margins:
        margins[index] = cell_margin(layout.cell(index))
    cell_shapes.insert(instance.bbox().enlarged(margins[index], margins[index]))
    if index in macros:
        macro_shapes.insert(instance.bbox())
print(f"cell margins for Activ:filler {min(margins.values()) * dbu:.2f}"
      f" to {max(margins.values()) * dbu:.2f} um")

die_box = top.bbox()
die_area = die_box.area()
die_inner = pya.Region(die_box).sized(-to_dbu(edge_margin))

lane = to_dbu(cut_lane)


def cut_raster(name, layer, column_pitch, row_pitch):
    """Lanes centred on multiples of the pitches from the die's corner."""
    column_pitch = to_dbu(column_pitch)
    row_pitch = to_dbu(row_pitch)
    column = scratch.create_cell(f"{name}_column")
    column.shapes(layer).insert(
        pya.Box(-lane // 2, die_box.bottom - row_pitch, lane // 2, die_box.top + row_pitch))
    row = scratch.create_cell(f"{name}_row")
    row.shapes(layer).insert(
        pya.Box(die_box.left - column_pitch, -lane // 2, die_box.right + column_pitch, lane // 2))
    scratch_top.insert(pya.CellInstArray(column.cell_index(), pya.Trans(pya.Vector(die_box.left, 0)),
                                         pya.Vector(column_pitch, 0), pya.Vector(0, 0),
                                         die_box.width() // column_pitch + 2, 1))
    scratch_top.insert(pya.CellInstArray(row.cell_index(), pya.Trans(pya.Vector(0, die_box.bottom)),
                                         pya.Vector(0, 0), pya.Vector(0, row_pitch),
                                         1, die_box.height() // row_pitch + 2))


cut_raster("metal", cut_layer, *metal_cuts)
cut_raster("activ", activ_cut_layer, *activ_cuts)


def design_shapes(layer, datatype, top_only=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return scratch_top.begin_shapes_rec(empty_layer)
    shapes = top.begin_shapes_rec(index)
    if top_only:
        shapes.max_depth = 0
    return shapes


class TileArea(pya.TileOutputReceiver):
    """Keeps the material area of each tile for the window densities."""

    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile_box, area, dbu_unit, clip):
        self.areas[(tile_box.left, tile_box.bottom)] = area


# ----------------------------------------------------------------------------
# Tiled fill
# ----------------------------------------------------------------------------

processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.frame = die_box.to_dtype(dbu)
processor.tile_origin(die_box.left * dbu, die_box.bottom * dbu)
processor.tile_size(tile, tile)
processor.tile_border(tile_border, tile_border)

processor.input("cells", scratch_top.begin_shapes_rec(cell_layer))
processor.input("macros", scratch_top.begin_shapes_rec(macro_layer))
processor.input("metal_cuts", scratch_top.begin_shapes_rec(cut_layer))
processor.input("activ_cuts", scratch_top.begin_shapes_rec(activ_cut_layer))
processor.input("trans", design_shapes(26, 0))
processor.var("die", die_inner)
processor.var("half_width", to_dbu(fill_width / 2))
processor.var("fill_space", to_dbu(fill_space))

# Pieces narrower than the minimum width go with the opening, and a neck
# that the opening removes can leave two pieces closer than the minimum
# space, so pieces at such a gap are dropped.
fill_script = """
var pieces = ((_tile & die) - keep - cuts).sized(-half_width).sized(half_width);
var close = pieces.space_check(fill_space).polygons(0) + pieces.width_check(2 * half_width).polygons(0);
var fill = pieces - pieces.interacting(close);
_output({key}_fill_out, fill, false);
_output({key}_area, (material & _tile).area + fill.area);
"""

# Activ
processor.input("activ", design_shapes(1, 0))
processor.input("activ_mask", design_shapes(1, 20))
processor.input("activ_fill", design_shapes(1, filler_datatype))
processor.input("activ_nofill", design_shapes(1, 23))
activ_keep = ["cells", "activ_nofill", "activ_fill.sized(fill_space)"]
for name, layer, datatype, space in activ_spaces:
    key = f"device_{layer}_{datatype}"
    processor.input(key, design_shapes(layer, datatype, top_only=True))
    processor.var(f"{key}_space", to_dbu(space))
    activ_keep.append(f"{key}.sized({key}_space)")

fill_shapes = {"Activ": pya.Region()}
tile_areas = {"Activ": TileArea()}
processor.output("activ_fill_out", fill_shapes["Activ"])
processor.output("activ_area", tile_areas["Activ"])
processor.queue(f"""
var keep = {" + ".join(activ_keep)};
var material = activ + activ_mask + activ_fill;
var cuts = activ_cuts;
""" + fill_script.format(key="activ"))

# Metal1 to Metal5
processor.var("trans_space", to_dbu(metal_trans_space))
processor.var("macro_space", to_dbu(metal_macro_space))
for name, layer, space, *limits in metals:
    key = name.lower()
    processor.input(f"{key}", design_shapes(layer, 0))
    processor.input(f"{key}_pin", design_shapes(layer, 2))
    processor.input(f"{key}_fill", design_shapes(layer, filler_datatype))
    processor.input(f"{key}_nofill", design_shapes(layer, 23))
    processor.input(f"{key}_slit", design_shapes(layer, 24))
    processor.var(f"{key}_space", to_dbu(space))
    fill_shapes[name] = pya.Region()
    tile_areas[name] = TileArea()
    processor.output(f"{key}_fill_out", fill_shapes[name])
    processor.output(f"{key}_area", tile_areas[name])
    processor.queue(f"""
var keep = ({key} + {key}_pin + {key}_nofill + {key}_slit).sized({key}_space)
         + {key}_fill.sized(fill_space)
         + trans.sized(trans_space)
         + macros.sized(macro_space);
var material = ({key} + {key}_fill) - {key}_slit;
var cuts = metal_cuts;
""" + fill_script.format(key=key))

processor.execute("Density fill")
print(f"fill computed in {time.time() - start_time:.0f} s")

# Two pieces that touch only at a corner pass the checks above, which read
# them as one shape, and break the deck's fill width and space rules
# (M3Fil.a1 and M3Fil.b at one such corner). Every piece that touches
# another is dropped; the densities below still count it.
for name, region in fill_shapes.items():
    pieces = region.merged(True, 0)
    joined = region.merged(False, 0)
    dropped = pieces.interacting(joined.interacting(pieces, 2))
    if not dropped.is_empty():
        print(f"{name}: {dropped.count()} fill pieces that touch another dropped,"
              f" {dropped.area() * dbu * dbu:.1f} um2")
        fill_shapes[name] = pieces - dropped
        fill_shapes[name].min_coherence = True

# ----------------------------------------------------------------------------
# Densities
# ----------------------------------------------------------------------------

tile_dbu = to_dbu(tile)
window_dbu = to_dbu(window)
step_dbu = to_dbu(window_step)


def window_origins(low, high):
    """Window starts as the kit's deck places them, flush with the far edge."""
    count = max(1 + (high - low - window_dbu) // step_dbu, 1)
    origins = [low + k * step_dbu for k in range(count)]
    if high - low > window_dbu + (count - 1) * step_dbu:
        origins.append(high - window_dbu)
    return origins


def window_densities(areas):
    """Density of every window, from tile sums; edges snap to the tile raster."""
    results = []
    for x0 in window_origins(die_box.left, die_box.right):
        for y0 in window_origins(die_box.bottom, die_box.top):
            area = 0
            for (left, bottom), value in areas.items():
                if x0 - tile_dbu / 2 <= left < x0 + window_dbu - tile_dbu / 2 \
                        and y0 - tile_dbu / 2 <= bottom < y0 + window_dbu - tile_dbu / 2:
                    area += value
            width = min(x0 + window_dbu, die_box.right) - x0
            height = min(y0 + window_dbu, die_box.top) - y0
            results.append((area / (width * height), x0 * dbu, y0 * dbu))
    return results


failures = 0
print()
print(f"{'layer':<8} {'drawn um2':>12} {'added um2':>12} {'global':>8} {'limits':>14}"
      f" {'worst window low':>26} {'high':>8}")
layers = [("Activ", 1, activ_limits)]
layers += [(name, layer, tuple(limits)) for name, layer, space, *limits in metals]
for name, layer, (global_min, global_max, window_min, window_max) in layers:
    total_area = sum(tile_areas[name].areas.values())
    added_area = fill_shapes[name].area()
    drawn_area = total_area - added_area
    density = total_area / die_area
    windows = window_densities(tile_areas[name].areas)
    low = min(windows)
    high = max(windows)
    print(f"{name:<8} {drawn_area * dbu * dbu:12.0f} {added_area * dbu * dbu:12.0f}"
          f" {density:8.2%} {global_min:6.0%} to {global_max:3.0%}"
          f" {low[0]:8.2%} at ({low[1]:7.2f},{low[2]:7.2f}) {high[0]:8.2%}")
    if not global_min <= density <= global_max:
        print(f"error: {name} global density {density:.2%} is outside its limits")
        failures += 1
    if low[0] < window_min or high[0] > window_max:
        print(f"error: {name} window density outside {window_min:.0%} to {window_max:.0%}")
        failures += 1

if failures:
    sys.exit(1)

# ----------------------------------------------------------------------------
# Fill shapes into the top cell
# ----------------------------------------------------------------------------

for name, layer, limits in layers:
    top.shapes(layout.layer(layer, filler_datatype)).insert(fill_shapes[name])

layout.write(output_file)
print()
print(f"written: {output_file} in {time.time() - start_time:.0f} s")
