import json
import re
import time

import pya

layout = pya.CellView.active().layout()
top = layout.top_cell()
start = time.time()
with open(keepouts) as source:  # noqa: F821
    floorplan = json.load(source)


def dbu(value):
    return int(round(value / layout.dbu))


def report(message):
    print(f"{time.time() - start:6.1f} s  {message}", flush=True)


# seal ring on the die edge
# The PCell's l runs along x and its w along y, both without the edge box on either side.
die = pya.DBox(*floorplan["die"])
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
seal = layout.cell(layout.add_pcell_variant(library, declaration.id(),
                                            {"l": f"{die.width() - 2 * edge}u", "w": f"{die.height() - 2 * edge}u"}))
seal_box = seal.dbbox().moved(die.left, die.bottom)
report(f"seal ring {seal_box} on die {die}")
if not die.contains(seal_box.p1) or not die.contains(seal_box.p2):
    raise RuntimeError(f"seal ring {seal_box} leaves the die {die}")

# fill areas
# Fill stays 5 um inside the seal ring (Seal.b asks 4.9 um for Activ) and 5 um off a macro
# that has no layout yet, such as the dose monitor. Pads and SRAMs are in the GDS, so 1 um off
# their outlines is enough and the spacing rules below do the rest. Activ and GatPoly fill
# also stay out of the rows, where the filler cells carry the wells and rails.
seal_ring = pya.Region(seal.begin_shapes_rec(layout.layer(39, 0))).moved(dbu(die.left), dbu(die.bottom))

# Sign-off holds the GDS to the database cell by cell, so the ring goes in as shapes of the
# top cell and its own cell is dropped.
for layer in layout.layer_indexes():
    shapes = pya.Region(seal.begin_shapes_rec(layer))
    if not shapes.is_empty():
        top.shapes(layer).insert(shapes.moved(dbu(die.left), dbu(die.bottom)))
layout.delete_cell(seal.cell_index())
frame = seal_ring.holes().sized(-dbu(5.0))
outlines = pya.Region()
blocked = pya.Region()
for macro in floorplan["macros"]:
    box = pya.DBox(*macro["box"]).to_itype(layout.dbu)
    cell = layout.cell(macro["master"])
    margin = 5.0 if cell is None or cell.is_empty() else 1.0
    outlines.insert(box)
    blocked.insert(box.enlarged(dbu(margin), dbu(margin)))
for pad in floorplan["pads"]:
    box = pya.DBox(*pad).to_itype(layout.dbu)
    outlines.insert(box)
    blocked.insert(box.enlarged(dbu(1.0), dbu(1.0)))
rows = pya.Region()
for box in floorplan["rows"]:
    rows.insert(pya.DBox(*box).to_itype(layout.dbu))
metal_area = frame - blocked
feol_area = metal_area - rows
report(f"fill area {metal_area.area() * layout.dbu ** 2:.0f} um2 for metal, "
       f"{feol_area.area() * layout.dbu ** 2:.0f} um2 for Activ and GatPoly")


# Only shapes within reach of the fill area are read, which leaves out the SRAMs and pads.
def nearby(number, datatype, area, reach):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(pya.RecursiveShapeIterator(layout, top, index, area.sized(dbu(reach)), True))


def ring(region, distance):
    return region.sized(dbu(distance)) - region.sized(-dbu(distance))


# fill_region hands back the unfilled parts of the polygons that took at least one cell, and the
# polygons that took none separately; both are left for the outline fill. Flow run 25 dropped
# the second kind, which on Metal2 were most of the gaps between routed wires: 22.8% of the
# 800 um window at the core's centre, where the fill then reached 23.6% against 25%.
def fill(area, name, shapes, pitch_x, pitch_y, margin=0.0):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, 22)).insert(pya.DBox(*box))
    rest = pya.Region()
    unfilled = pya.Region()
    top.fill_region(area, cell.cell_index(), cell.bbox(), pya.Vector(dbu(pitch_x), 0), pya.Vector(0, dbu(pitch_y)),
                    pya.Point(), rest, pya.Vector(dbu(margin), dbu(margin)), unfilled)
    return rest + unfilled


# Activ and GatPoly, with the spacings of the kit's filler
activ = nearby(1, 0, feol_area, 2.0)
gatpoly = nearby(5, 0, feol_area, 2.0)
contact = nearby(6, 0, feol_area, 2.0)
nwell = nearby(31, 0, feol_area, 2.0)
trans = nearby(26, 0, feol_area, 2.0)
activ_keepout = (gatpoly.sized(dbu(1.1)) + contact.sized(dbu(1.1)) + activ.sized(dbu(0.42))
                 + nearby(1, 22, feol_area, 2.0).sized(dbu(0.42)) + trans.sized(dbu(1.0)) + ring(nwell, 1.0)
                 + ring(nearby(46, 21, feol_area, 2.0), 1.5) + nearby(1, 23, feol_area, 2.0))
gatpoly_keepout = (nearby(5, 22, feol_area, 2.0).sized(dbu(0.8)) + activ.sized(dbu(1.1))
                   + gatpoly.sized(dbu(1.1)) + contact.sized(dbu(1.1))
                   + nearby(14, 0, feol_area, 2.0).sized(dbu(1.1)) + nearby(7, 21, feol_area, 2.0).sized(dbu(1.1))
                   + nearby(28, 0, feol_area, 2.0).sized(dbu(1.1)) + trans.sized(dbu(1.1)) + ring(nwell, 1.1)
                   + nearby(5, 23, feol_area, 2.0))
feol = feol_area - activ_keepout - gatpoly_keepout

# The kit's pattern (Activ 46%, GatPoly 28%) leaves both below their global minimum here,
# because the pad ring, macros and rows take most of the die. Each 5 um cell holds a 3.75 x 4 um
# Activ square under a GatPoly bar that overhangs it by 0.2 um (GFil.j) and stays 0.85 um from
# the next bar (GFil.c), for 60% Activ and 50% GatPoly.
fill(feol, "escalante_fill_feol", [(1, (0.625, 0.5, 4.375, 4.5)), (5, (0.425, 1.0, 4.575, 4.0))], 5.0, 5.0)
report("Activ and GatPoly filled")

# Metal1 to Metal5
# Squares go in first: 4.5 um at 0.8 um on Metal1 and Metal2, denser than the kit's filler, to
# stay above 35% beside the pad ring, and the kit's 4 um at 2 um above. The gaps between routed
# wires are then filled with their own outline, at least 1 um wide and cut into cells of 4.5 um
# 0.5 um apart, because squares rarely fit there and left logic under the 25% window minimum.
die_box = die.to_itype(layout.dbu)
cuts = pya.Region()
for position in range(die_box.left, die_box.right, dbu(5.0)):
    cuts.insert(pya.Box(position + dbu(4.5), die_box.bottom, position + dbu(5.0), die_box.top))
for position in range(die_box.bottom, die_box.top, dbu(5.0)):
    cuts.insert(pya.Box(die_box.left, position + dbu(4.5), die_box.right, position + dbu(5.0)))
for index, number, size, space in [(1, 8, 4.5, 0.8), (2, 10, 4.5, 0.8), (3, 30, 4.0, 2.0), (4, 50, 4.0, 2.0),
                                   (5, 67, 4.0, 2.0)]:
    metal_keepout = (nearby(number, 0, metal_area, 1.0).sized(dbu(0.42))
                     + nearby(number, 22, metal_area, 1.0).sized(dbu(0.42))
                     + nearby(26, 0, metal_area, 1.0).sized(dbu(1.0)) + nearby(number, 23, metal_area, 1.0)
                     + nearby(number, 24, metal_area, 1.0) + nearby(160, 0, metal_area, 1.0))
    rest = fill(metal_area - metal_keepout, f"escalante_fill_metal{index}_square", [(number, (0, 0, size, size))],
                size + space, size + space, space)
    pieces = (rest - cuts).sized(-dbu(0.5)).sized(dbu(0.5))
    pieces = pieces.not_interacting(pieces.width_check(dbu(1.0)).polygons() + pieces.space_check(dbu(0.5)).polygons())
    cell = layout.create_cell(f"escalante_fill_metal{index}_outline")
    cell.shapes(layout.layer(number, 22)).insert(pieces)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    report(f"Metal{index} filled")

# TopMetal1 and TopMetal2
# Cells stand 3.05 um apart, as in the kit's filler, whose notes say that the 3 um minimum gives
# random TM1Fil.b errors.
for index, number in [(1, 126), (2, 134)]:
    metal_keepout = (nearby(number, 0, metal_area, 5.0).sized(dbu(3.0))
                     + nearby(number, 22, metal_area, 5.0).sized(dbu(3.0))
                     + nearby(26, 0, metal_area, 5.0).sized(dbu(4.9)) + nearby(number, 23, metal_area, 5.0)
                     + nearby(number, 24, metal_area, 5.0) + nearby(160, 0, metal_area, 5.0))
    fill(metal_area - metal_keepout, f"escalante_fill_topmetal{index}", [(number, (0, 0, 5.0, 10.0))], 8.05, 13.05)
    report(f"TopMetal{index} filled")

# fill against the keep-outs
fill_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("escalante_fill_")]
for number in [1, 5, 8, 10, 30, 50, 67, 126, 134]:
    shapes = top.begin_shapes_rec(layout.layer(number, 22))
    shapes.unselect_all_cells()
    shapes.select_cells(fill_cells)
    placed = pya.Region(shapes)
    stray = placed.interacting(outlines).count() + placed.not_inside(frame).count()
    report(f"{number}/22: {placed.count()} fill shapes, {placed.area() * layout.dbu ** 2:.0f} um2")
    if stray:
        raise RuntimeError(f"{stray} fill shapes on {number}/22 touch a pad or macro or cross the seal ring")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
report(f"written {output}")  # noqa: F821
