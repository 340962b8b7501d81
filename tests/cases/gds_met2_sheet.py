import sys

import klayout.db as db

# met2 over the whole of the block's boundary, which leaves met2 no clear area
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
boundary = db.Region(top.begin_shapes_rec(layout.layer(235, 4)))
if boundary.is_empty():
    sys.exit("the GDS has no boundary shape on 235/4")
top.shapes(layout.layer(69, 20)).insert(boundary)
layout.write(sys.argv[2])
