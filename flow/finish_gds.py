# Run by klayout -n sg13g2 -zz -r flow/finish_gds.py -rd die=W,H -rd fill_script=PATH
# -rd output=PATH INPUT.gds, with PDK and KLAYOUT_PATH set for the kit's macros.
import os
import pathlib
import re

import pya

view = pya.CellView.active()
layout = view.layout()
top = layout.top_cell()

# pins on the drawing datatype
# The flow streams block pins on the pin datatype alone, which the DRC deck does not read
# as metal, so each pin shape is copied to the drawing datatype as well.
metals = [8, 10, 30, 50, 67, 126, 134]
for number in metals:
    pin_layer = layout.find_layer(number, 2)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, 0)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)

# seal ring on the die edge
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width, height = (float(value) for value in die.split(","))  # noqa: F821
seal = layout.add_pcell_variant(library, declaration.id(),
                                {"w": f"{width - 2 * edge}u", "l": f"{height - 2 * edge}u"})
top.insert(pya.CellInstArray(seal, pya.Trans()))

# metal fill from the kit, Activ and GatPoly fill in tiles
macros = pathlib.Path(os.environ["KLAYOUT_PATH"]) / "tech" / "macros"
for name in ["sg13g2_filler_Metal.lym", "sg13g2_filler_TopMetal.lym"]:
    print(f"fill: {name}")
    pya.Macro(str(macros / name)).run()
print(f"fill: {fill_script}")  # noqa: F821
pya.Macro(fill_script).run()  # noqa: F821

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821
