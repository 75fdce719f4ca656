# Activ and GatPoly fill in tiles
# The kit's own filler applies the same rules to the whole die at once and ran for over half
# an hour on this die, so the rules are applied here tile by tile. Spacings are the kit's
# AFil and GFil values.
tiles(400.um, 400.um)
tile_borders(10.um)
threads(8)
verbose(true)

activ = input(1, 0)
gatpoly = input(5, 0)
gatpoly_fill = input(5, 22)
contact = input(6, 0)
nwell = input(31, 0)
pwell_block = input(46, 21)
trans = input(26, 0)
psd = input(14, 0)
nsd_block = input(7, 21)
salicide_block = input(28, 0)
activ_nofill = input(1, 23)
gatpoly_nofill = input(5, 23)

# inside the seal ring, clear of every cell outline
# Holes are not found tile by tile, so the frame is the die less the ring's 32 um and a
# clearance.
width, height = $die.split(",").collect { |value| value.to_f }
frame = polygon_layer
frame.insert(box(45.0, 45.0, width - 45.0, height - 45.0))
cell_outlines = input(189, 4)

activ_keepout = gatpoly.sized(1.1) | contact.sized(1.1) | activ.sized(0.42) | trans.sized(1.0) |
  (nwell.sized(1.0) - nwell.sized(-1.0)) | (pwell_block.sized(1.5) - pwell_block.sized(-1.5)) | activ_nofill
gatpoly_keepout = gatpoly_fill.sized(0.8) | activ.sized(1.1) | gatpoly.sized(1.1) | contact.sized(1.1) |
  psd.sized(1.1) | nsd_block.sized(1.1) | salicide_block.sized(1.1) | trans.sized(1.1) |
  (nwell.sized(1.1) - nwell.sized(-1.1)) | gatpoly_nofill

activ_pattern = fill_pattern("activ_fill").shape(1, 22, box(0, 0, 3.4, 3.4)).origin(-0.8, 0).dim(5.0, 3.4)
gatpoly_pattern = fill_pattern("gatpoly_fill").shape(5, 22, box(0, 0, 5.0, 1.4)).origin(0, -1.0).dim(5.0, 3.4)

(frame - cell_outlines - activ_keepout - gatpoly_keepout).fill(activ_pattern, hstep(5.0, 2.5), vstep(0, 5.0))
(frame - cell_outlines - gatpoly_keepout - activ_keepout).fill(gatpoly_pattern, hstep(10.0, 0), vstep(5.0, 2.5))
