# ==============================================================================
# make_case.py  TopMetal2 lines that break and keep TM2.bR
# ==============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
metal = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))


# wide pair 4 um apart over 60 um: breaks the rule
line(0, 0, 60, 6)
line(0, 10, 60, 16)

# wide pair 4 um apart over 40 um only: keeps it
line(100, 0, 140, 6)
line(100, 10, 140, 16)

# wide strap beside a narrow one, 4 um over 100 um: breaks it
line(200, 0, 300, 8)
line(200, 12, 300, 14)

# narrow pair 4 um apart over 100 um: keeps it
line(400, 0, 500, 4)
line(400, 8, 500, 12)

# wide pair exactly 5 um apart over 100 um: keeps it
line(600, 0, 700, 6)
line(600, 11, 700, 17)

layout.write(sys.argv[1])
