"""Small DEF cases for the spare check, written into the folder given. The
DEF files are committed, so run it again after a change."""
import pathlib
import sys

ROLES = [
    ("nand2", "NAND2x1", 324, ["A", "B"], "Y"),
    ("nor2", "NOR2x1", 324, ["A", "B"], "Y"),
    ("and2", "AND2x2", 324, ["A", "B"], "Y"),
    ("or2", "OR2x2", 324, ["A", "B"], "Y"),
    ("aoi21", "AOI21x1", 432, ["A1", "A2", "B"], "Y"),
    ("oai21", "OAI21x1", 432, ["A1", "A2", "B"], "Y"),
    ("xor2", "XOR2x1", 648, ["A", "B"], "Y"),
    ("inv", "INVx1", 162, ["A"], "Y"),
    ("buf", "BUFx2", 270, ["A"], "Y"),
    ("dff", "DFFHQNx1", 1080, ["CLK", "D"], "QN"),
    ("tiehi", "TIEHIx1", 162, [], "H"),
    ("tielo", "TIELOx1", 162, [], "L"),
]
ROW_HEIGHT = 270
SITE = 54

# group number, row and first site of the three groups
GROUPS = [(1, 0, 100), (2, 2, 600), (3, 1, 1100)]

FUNCTIONAL = [
    ("tap_0", "TAPCELL_ASAP7_75t_R", "FIXED", 0, 0, "N"),
    ("u_flop", "SDFHx1_ASAP7_75t_R", "PLACED", 10800, 0, "N"),
    ("u_inv", "INVx1_ASAP7_75t_R", "PLACED", 21600, 270, "FS"),
    ("u_buf", "BUFx2_ASAP7_75t_R", "PLACED", 43200, 540, "N"),
]
FUNCTIONAL_NETS = {
    "clk": ("CLOCK", [("PIN", "clk"), ("u_flop", "CLK")]),
    "scan_in": ("SIGNAL", [("PIN", "scan_in"), ("u_flop", "SI")]),
    "scan_en": ("SIGNAL", [("PIN", "scan_en"), ("u_flop", "SE")]),
    "data_in": ("SIGNAL", [("PIN", "data_in"), ("u_flop", "D")]),
    "n1": ("SIGNAL", [("u_flop", "QN"), ("u_inv", "A")]),
    "n2": ("SIGNAL", [("u_inv", "Y"), ("u_buf", "A")]),
    "data_out": ("SIGNAL", [("u_buf", "Y"), ("PIN", "data_out")]),
}


def spare_cells():
    cells = {}
    for number, row, site in GROUPS:
        x = site * SITE
        for role, master, width, _, _ in ROLES:
            cells[f"spare_g{number:03d}_{role}"] = {
                "master": f"{master}_ASAP7_75t_R", "status": "FIXED", "x": x, "y": row * ROW_HEIGHT,
                "orient": "N" if row % 2 == 0 else "FS"}
            x += width
    return cells


def spare_nets():
    nets = {}
    for number, _, _ in GROUPS:
        pins = [(f"spare_g{number:03d}_tielo", "L")]
        for role, _, _, inputs, _ in ROLES:
            pins += [(f"spare_g{number:03d}_{role}", pin) for pin in inputs]
        nets[f"spare_g{number:03d}_lo"] = ("SIGNAL", pins)
    return nets


def write(path, cells, nets, columns=1300, routed=False, extra=()):
    lines = ["# written by tests/cases/spares_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN rob_case ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {columns * SITE} {4 * ROW_HEIGHT} ) ;"]
    for row in range(4):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orient} DO {columns} BY 1 STEP {SITE} 0 ;")
    lines += [f"COMPONENTS {len(FUNCTIONAL) + len(cells)} ;"]
    for name, master, status, x, y, orient in FUNCTIONAL:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    for name, cell in cells.items():
        lines.append(f"    - {name} {cell['master']} + SOURCE DIST")
        lines.append(f"      + {cell['status']} ( {cell['x']} {cell['y']} ) {cell['orient']} ;")
    lines += ["END COMPONENTS", "PINS 5 ;"]
    for pin in ("clk", "scan_in", "scan_en", "data_in", "data_out"):
        lines.append(f"    - {pin} + NET {pin} + DIRECTION {'OUTPUT' if pin == 'data_out' else 'INPUT'} "
                     f"+ USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, (use, pins) in nets.items():
        joined = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        if routed:
            lines.append(f"    - {name} {joined} + USE {use}")
            lines.append("      + ROUTED M1 ( 1000 1135 ) ( 5000 * )")
            lines.append("      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;")
        else:
            lines.append(f"    - {name} {joined} + USE {use} ;")
    lines += ["END NETS", *extra, "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    folder = pathlib.Path(sys.argv[1])
    nets = {**FUNCTIONAL_NETS, **spare_nets()}
    write(folder / "spares_good.def", spare_cells(), nets)
    write(folder / "spares_routed.def", spare_cells(), nets, routed=True)

    cells = spare_cells()
    del cells["spare_g002_xor2"]
    broken = {name: (use, [pin for pin in pins if pin[0] != "spare_g002_xor2"]) for name, (use, pins) in nets.items()}
    write(folder / "spares_missing_role.def", cells, broken, routed=True)

    write(folder / "spares_none.def", {}, dict(FUNCTIONAL_NETS), routed=True)

    broken = dict(nets)
    broken["n2"] = ("SIGNAL", nets["n2"][1] + [("spare_g001_nand2", "Y")])
    write(folder / "spares_output_connected.def", spare_cells(), broken, routed=True)

    broken = {name: (use, [pin for pin in pins if pin != ("spare_g002_inv", "A")]) for name, (use, pins) in nets.items()}
    broken["n1"] = ("SIGNAL", nets["n1"][1] + [("spare_g002_inv", "A")])
    write(folder / "spares_functional_input.def", spare_cells(), broken, routed=True)

    broken = {name: (use, [pin for pin in pins if pin != ("spare_g002_dff", "CLK")]) for name, (use, pins) in nets.items()}
    broken["clk"] = ("CLOCK", nets["clk"][1] + [("spare_g002_dff", "CLK")])
    write(folder / "spares_clock_tree.def", spare_cells(), broken, routed=True)

    cells = spare_cells()
    cells["spare_g001_dff"]["master"] = "SDFHx1_ASAP7_75t_R"
    broken = dict(nets)
    broken["scan_in"] = ("SIGNAL", nets["scan_in"][1] + [("spare_g001_dff", "SI")])
    write(folder / "spares_scan_flop.def", cells, broken, routed=True)

    broken = dict(nets)
    broken["spare_g003_lo"] = ("SIGNAL", nets["spare_g003_lo"][1] + [("u_buf", "A")])
    write(folder / "spares_shared_tie.def", spare_cells(), broken, routed=True)

    cells = spare_cells()
    for name in cells:
        if name.startswith("spare_g003_"):
            cells[name]["x"] += 10 * SITE
    write(folder / "spares_moved.def", cells, nets, routed=True)

    cells = spare_cells()
    cells["spare_g001_buf"]["master"] = "BUFx4_ASAP7_75t_R"
    write(folder / "spares_resized.def", cells, nets, routed=True)

    cells = spare_cells()
    cells["spare_g003_inv"]["master"] = "INVx1_ASAP7_75t_SL"
    write(folder / "spares_slvt.def", cells, nets, routed=True)

    cells = spare_cells()
    cells["spare_g001_or2"]["x"] += SITE
    write(folder / "spares_apart.def", cells, nets, routed=True)

    cells = spare_cells()
    cells["spare_g002_and2"]["status"] = "PLACED"
    write(folder / "spares_placed.def", cells, nets, routed=True)

    cells = spare_cells()
    cells["spare_extra_inv"] = {"master": "INVx1_ASAP7_75t_R", "status": "FIXED", "x": 50000, "y": 810,
                                "orient": "FS"}
    write(folder / "spares_stray.def", cells, nets, routed=True)

    # the same three groups on a die of 2,400 sites a row, whose east end is
    # over 60 um from the last group
    write(folder / "spares_beyond_reach.def", spare_cells(), nets, columns=2400)


if __name__ == "__main__":
    main()
