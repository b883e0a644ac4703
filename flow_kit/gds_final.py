# Final GDS edits
# Run as: klayout -zz -r gds_final.py -rd gds=FILE

import sys

import pya

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, DRAWING = 16, 20

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"gds_final: expected one top cell in {gds}, found {len(tops)}")
    sys.exit(1)
top = tops[0]

# Copy the top cell's pins to the drawing layers
# The flow streams the block's pins on the pin datatype alone, and a wire that the top draws to
# a pin can then stop short of metal that the decks see.
copied = 0
for name, number in METALS.items():
    source = layout.find_layer(number, PIN)
    if source is None:
        continue
    shapes = top.shapes(source)
    top.shapes(layout.layer(number, DRAWING)).insert(shapes)
    copied += shapes.size()
    print(f"gds_final: {name} {shapes.size()} pin shapes copied to {number}/{DRAWING}")
if not copied:
    print(f"gds_final: no pin shapes in {gds}")
    sys.exit(1)

# Move the metal fill into the top cell
# The DEF reader puts the fill in a cell of its own, which the database does not hold.
fill_cells = [cell for cell in layout.each_cell() if cell.name == f"{top.name}_DEF_FILL"]
for cell in fill_cells:
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            instance.flatten()
    layout.delete_cell(cell.cell_index())
print(f"gds_final: {len(fill_cells)} fill cell moved into {top.name}")

layout.write(gds)
print(f"gds_final: wrote {gds}")
