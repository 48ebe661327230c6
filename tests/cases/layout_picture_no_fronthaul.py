# ==============================================================================
# layout_picture_no_fronthaul.py : block GDS without fronthaul pin labels
# ==============================================================================

import sys

import klayout.db as db

if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["--fronthaul"]):
    sys.exit("usage: layout_picture_no_fronthaul.py OUT.gds [--fronthaul]")

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("txnc")
die_area = layout.layer(235, 0)
boundary = layout.layer(100, 0)
m4_label = layout.layer(40, 2)

die = db.DBox(0, 0, 249.858, 178.47)
core = db.DBox(3.078, 2.16, 246.780, 176.31)
top.shapes(die_area).insert(die)

# ------------------------------------------------------------------------------
# Macros as empty cells, like the merged GDS
# ------------------------------------------------------------------------------

# Master, lower-left corner (um), mirrored, width and height (um)
placements = [
    ("fakeram_256x128",     23.078,  92.304, True,  16.720, 84.000),
    ("fakeram_256x128",     59.798,  92.304, False, 16.720, 84.000),
    ("fakeram_256x64",     210.060, 134.304, False, 16.720, 42.000),
    ("fakeram_256x64",     210.060,  88.272, False, 16.720, 42.000),
    ("fakeregfile_128x64",  80.518, 142.704, True,   8.360, 33.600),
    ("fakeregfile_64x64",  189.700, 148.272, False,  8.360, 28.000),
    ("fakeram7_256x32",     23.078,   2.160, True,   8.360, 42.000),
]

macros = db.Region()
for master, x, y, mirrored, width, height in placements:
    cell = layout.cell(master) or layout.create_cell(master)
    if mirrored:
        trans = db.DCplxTrans(1, 180, True, x + width, y)
    else:
        trans = db.DCplxTrans(x, y)
    top.insert(db.DCellInstArray(cell.cell_index(), trans))
    macros.insert(db.DBox(x - 2, y - 2, x + width + 2, y + height + 2).to_itype(layout.dbu))

# ------------------------------------------------------------------------------
# Rows as blocks of cell boundaries, clear of the macro halos
# ------------------------------------------------------------------------------

block = layout.create_cell("FILLER_BLOCK")
block.shapes(boundary).insert(db.DBox(0, 0, 4.86, 2.16))
column = 4.86
row = 2.16
y = core.bottom
while y + row <= core.top:
    x = core.left
    while x + column <= core.right:
        spot = db.DBox(x, y, x + column, y + row).to_itype(layout.dbu)
        if db.Region(spot).overlapping(macros).is_empty():
            top.insert(db.DCellInstArray(block.cell_index(), db.DCplxTrans(x, y)))
        x += column
    y += row

# ------------------------------------------------------------------------------
# Pin labels
# ------------------------------------------------------------------------------

top.shapes(m4_label).insert(db.DText("tx_i[0]", db.DTrans(0, 40.0)))
if sys.argv[2:] == ["--fronthaul"]:
    for bit in range(4):
        y = 93.0 + bit * 27.0
        top.shapes(m4_label).insert(db.DText(f"fhi_data[{bit}]", db.DTrans(die.left, y)))
        top.shapes(m4_label).insert(db.DText(f"fho_data[{bit}]", db.DTrans(die.right, y)))

layout.write(sys.argv[1])
