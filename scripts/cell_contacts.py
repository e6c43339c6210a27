# Cell contacts from the GDS

import pya

layout = pya.Layout()
layout.read(gds)
layer = layout.find_layer(67, 44)
scale = 1000 * layout.dbu
count = 0

# Write each cell's mcon shapes, flattened, in nanometres of the cell's own frame
with open(out, "w") as table:
    for cell in layout.each_cell():
        if not cell.name.startswith("sky130_fd_sc_hd__") or layer is None:
            continue
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            table.write(f"{cell.name}\t{round(box.left * scale)}\t{round(box.bottom * scale)}\t"
                        f"{round(box.right * scale)}\t{round(box.top * scale)}\n")
            count += 1
            shapes.next()
print(f"cell_contacts: {count} mcon shapes written to {out}")
