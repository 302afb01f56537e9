import sys

import klayout.db as kdb

source, target, cell, pin, action = sys.argv[1:6]
layout = kdb.Layout()
layout.read(source)
top = layout.cell(cell)
edited = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each()):
        if not shape.is_text() or shape.text_string != pin:
            continue
        if action == "drop":
            top.shapes(index).erase(shape)
        else:
            text = shape.dtext
            shape.dtext = kdb.DText(pin, kdb.DTrans(text.x, 0.0))
        edited += 1
if edited != 1:
    sys.exit(f"{pin}: {edited} labels edited, not 1")
layout.write(target)
