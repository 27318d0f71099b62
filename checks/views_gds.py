import collections
import sys

import klayout.db as db

gds, output = sys.argv[1:3]
layout = db.Layout()
layout.read(gds)

# One top cell, its outline in microns and the count of each cell placed in it
tops = layout.top_cells()
with open(output, "w") as facts:
    facts.write("tops %d\n" % len(tops))
    top = tops[0]
    box = top.dbbox()
    facts.write("top %s\n" % top.name)
    facts.write("outline %.3f %.3f %.3f %.3f\n" % (box.left, box.bottom, box.right, box.top))
    counts = collections.Counter(layout.cell(inst.cell_index).name for inst in top.each_inst()
                                 for _ in range(inst.size()))
    for name, count in sorted(counts.items()):
        facts.write("cell %s %d\n" % (name, count))
