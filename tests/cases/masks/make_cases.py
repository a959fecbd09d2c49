# ------------------------------------------------------------------
# make_cases.py   small GDS pairs for the mask comparison's own test
# ------------------------------------------------------------------
#
# usage: make_cases.py OUTDIR
#
# Writes OUTDIR/base.gds, one OUTDIR/NAME.gds for each case below and
# OUTDIR/cases.txt with the case, the exit status that
# tests/masks/compare_masks.py must give on base.gds against it, and what
# the case changes. Every file names this script in its GDS library name.

import os
import sys

import klayout.db as db

SCRIPT = "tests/cases/masks/make_cases.py"

# GDS layer/datatype pairs of the kit (sg13g2.lyp)
ACTIV, GATPOLY, CONT, NWELL, PSD = (1, 0), (5, 0), (6, 0), (31, 0), (14, 0)
METAL1, METAL1_PIN, METAL1_TEXT = (8, 0), (8, 2), (8, 25)
VIA1, METAL2, METAL2_TEXT, VIA2, METAL3 = (19, 0), (10, 0), (10, 25), (29, 0), (30, 0)
TOPMETAL1, TOPMETAL2, TEXT, BOUNDARY = (126, 0), (134, 0), (63, 0), (189, 4)

# name, exit status, change against base.gds
CASES = [
    ("same", 0, "written again from the same description"),
    ("metal_fix", 0, "top Metal2 wire moved, Metal2 pin label moved, Via1 via added on a cell's Metal1 pin"),
    ("metal_in_macro", 0, "Metal3 wire of the macro cell moved, inside both macro instances"),
    ("activ_moved", 1, "one inverter of the top moved by 0.48 um"),
    ("gatpoly_cell", 1, "GatPoly of the inverter cell widened, in every instance"),
    ("topmetal2", 1, "top TopMetal2 strap widened"),
    ("text_label", 1, "top TEXT label renamed, shapes equal"),
    ("text_in_block", 1, "TEXT label added to the macro cell, shapes equal"),
    ("unmapped_datatype", 1, "shape added on 8/77, a Metal1 datatype the kit does not name"),
    ("unmapped_layer", 1, "shape added on 250/0, a layer the kit does not name"),
]


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Box(x1, y1, x2, y2))


def label(cell, layer, text, x, y):
    cell.shapes(cell.layout().layer(*layer)).insert(db.Text(text, db.Trans(x, y)))


def build(case):
    layout = db.Layout()
    layout.dbu = 0.001

    inv = layout.create_cell("sg13g2_inv_1")
    box(inv, BOUNDARY, 0, 0, 960, 3780)
    box(inv, NWELL, -150, 1800, 1110, 3930)
    box(inv, PSD, 0, 0, 960, 1500)
    box(inv, ACTIV, 200, 300, 760, 1200)
    box(inv, ACTIV, 200, 2200, 760, 3400)
    box(inv, GATPOLY, 430, 150, 560 if case == "gatpoly_cell" else 530, 3600)
    box(inv, CONT, 250, 600, 410, 760)
    box(inv, CONT, 600, 2600, 760, 2760)
    box(inv, METAL1, 0, -150, 960, 150)
    box(inv, METAL1, 0, 3630, 960, 3930)
    box(inv, METAL1, 150, 1500, 450, 2200)
    box(inv, METAL1_PIN, 150, 1500, 450, 2200)
    label(inv, METAL1_TEXT, "A", 300, 1850)

    fill = layout.create_cell("sg13g2_fill_2")
    box(fill, BOUNDARY, 0, 0, 960, 3780)
    box(fill, METAL1, 0, -150, 960, 150)
    box(fill, METAL1, 0, 3630, 960, 3930)

    via1 = layout.create_cell("VIA_Via1_YX")
    box(via1, VIA1, -95, -95, 95, 95)
    box(via1, METAL1, -145, -145, 145, 145)
    box(via1, METAL2, -145, -145, 145, 145)

    via2 = layout.create_cell("VIA_Via2_YX")
    box(via2, VIA2, -95, -95, 95, 95)
    box(via2, METAL2, -145, -145, 145, 145)
    box(via2, METAL3, -145, -145, 145, 145)

    # A block like the hardened cluster: a row array of inverters, fill and routing
    macro = layout.create_cell("block")
    macro.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0), db.Vector(960, 0), db.Vector(0, 3780), 8, 2))
    macro.insert(db.CellInstArray(fill.cell_index(), db.Trans(7680, 0)))
    macro.insert(db.CellInstArray(via2.cell_index(), db.Trans(300, 2000)))
    shift = 400 if case == "metal_in_macro" else 0
    box(macro, METAL3, 155 + shift, 1000, 445 + shift, 7000)
    box(macro, METAL2, 155, 1855, 3000, 2145)
    if case == "text_in_block":
        label(macro, TEXT, "block", 500, 500)

    top = layout.create_cell("chip")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Trans.M90, 40000, 0)))
    moved = 480 if case == "activ_moved" else 0
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(10000 + moved, 10000)))
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(db.Trans.R180, 20000, 13780)))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(0, 10000), db.Vector(960, 0), db.Vector(0, 0), 10, 1))
    top.insert(db.CellInstArray(via1.cell_index(), db.Trans(10300, 11850)))
    if case == "metal_fix":
        top.insert(db.CellInstArray(via1.cell_index(), db.Trans(19700, 11930)))
    wire_end = 19845 if case == "metal_fix" else 15000
    box(top, METAL2, 10155, 11705, wire_end, 11995)
    label(top, METAL2_TEXT, "net_a", 12000 if case == "metal_fix" else 11000, 11850)
    box(top, TOPMETAL1, 0, 20000, 40000, 22000)
    box(top, TOPMETAL2, 0, 24000, 40000, 26000 if case != "topmetal2" else 26500)
    label(top, TEXT, "chip_r2" if case == "text_label" else "chip", 1000, 30000)
    if case == "unmapped_datatype":
        box(top, (8, 77), 1000, 1000, 2000, 2000)
    if case == "unmapped_layer":
        box(top, (250, 0), 1000, 1000, 2000, 2000)
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_libname = SCRIPT
    options.gds2_write_timestamps = False
    layout.write(path, options)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(build("base"), os.path.join(out, "base.gds"))
    with open(os.path.join(out, "cases.txt"), "w") as listing:
        listing.write(f"# written by {SCRIPT}: case, exit status, change against base.gds\n")
        for name, status, change in CASES:
            write(build(name), os.path.join(out, f"{name}.gds"))
            listing.write(f"{name} {status} {change}\n")


main()
