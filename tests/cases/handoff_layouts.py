"""Small layouts for the hand-off check: one sound, and one for each fault
that the check must name."""
import pathlib
import sys

import klayout.db as db

folder = pathlib.Path(sys.argv[1])


def layout(macro="defined", inverter=True, spare=False, stray=False):
    result = db.Layout()
    result.dbu = 0.00025
    metal = result.layer(19, 0)
    top = result.create_cell("rob_case")
    top.shapes(metal).insert(db.Box(0, 0, 80000, 40000))
    cells = {}
    if inverter:
        cells["INVx1_ASAP7_75t_R"] = result.create_cell("INVx1_ASAP7_75t_R")
        cells["INVx1_ASAP7_75t_R"].shapes(metal).insert(db.Box(0, 0, 400, 1080))
    cells["rob_case_macro"] = result.create_cell("rob_case_macro")
    if macro == "defined":
        cells["rob_case_macro"].shapes(metal).insert(db.Box(0, 0, 8000, 8000))
    else:
        cells["rob_case_macro"].ghost_cell = True
    cells["fakeregfile_128x64"] = result.create_cell("fakeregfile_128x64")
    cells["fakeregfile_128x64"].ghost_cell = True
    if spare:
        cells["rob_case_spare"] = result.create_cell("rob_case_spare")
    for index, cell in enumerate(cells.values()):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(4000 + 16000 * index, 4000)))
    if stray:
        result.create_cell("rob_case_stray").shapes(metal).insert(db.Box(0, 0, 400, 400))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return result, options


for name, settings in {
    "good": {},
    "unnamed_empty": {"spare": True},
    "unresolved": {"macro": "undefined"},
    "dropped": {"inverter": False},
    "two_tops": {"stray": True},
}.items():
    result, options = layout(**settings)
    result.write(str(folder / f"{name}.gds"), options)
