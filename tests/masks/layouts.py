"""Three small layouts for the mask list's test: a base, the base with one
more M2 wire and one via cell, and the base with its cell moved."""

import sys

import klayout.db as kdb

M1, M2, ACTIVE = (19, 0), (20, 0), (11, 0)


def write(path, wire, offset):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(*ACTIVE)).insert(kdb.Box(0, 0, 200, 100))
    cell.shapes(layout.layer(*M1)).insert(kdb.Box(50, 0, 68, 270))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layout.layer(*M1)).insert(kdb.Box(-9, -9, 9, 9))
    via.shapes(layout.layer(*M2)).insert(kdb.Box(-20, -9, 20, 9))
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(offset, 0)))
    top.shapes(layout.layer(*M2)).insert(kdb.Box(0, 200, 1000, 218))
    if wire:
        top.shapes(layout.layer(*M2)).insert(kdb.Box(0, 400, 1000, 418))
        top.insert(kdb.CellInstArray(via.cell_index(), kdb.Trans(59, 409)))
    layout.write(path)


write(f"{sys.argv[1]}/base.gds", False, 0)
write(f"{sys.argv[1]}/metal.gds", True, 0)
write(f"{sys.argv[1]}/moved.gds", False, 54)
