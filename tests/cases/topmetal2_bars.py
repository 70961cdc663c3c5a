import sys

import klayout.db as db

# Pairs of TopMetal2 lines, each given as two boxes in um. Only the first
# pair breaks TM2.bR: two 10 um bars 3 um apart over a 200 um run.
PAIRS = [
    ((0, 0, 200, 10), (0, 13, 200, 23)),
    ((0, 100, 200, 110), (0, 115, 200, 125)),
    ((300, 0, 500, 4), (300, 7, 500, 11)),
    ((300, 100, 340, 110), (300, 113, 340, 123)),
]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("topmetal2_bars")
topmetal2 = layout.layer(134, 0)
for pair in PAIRS:
    for box in pair:
        cell.shapes(topmetal2).insert(db.DBox(*box))
layout.write(sys.argv[1])
