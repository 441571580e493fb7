"""Writes the bad and good cases of the metal-only ECO's own checks
(scripts/metal_splice.py, scripts/gds_layers.py) into a folder; run by
make selftest-metal.

    python3 metal_cases.py FOLDER
"""
import pathlib
import sys

import klayout.db as db

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_g000_inv INVx1_ASAP7_75t_R + FIXED ( {spare_x} 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
END PINS
"""

BASE_NETS = """NETS 3 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 ( 0 1125 ) ( 1100 * ) ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1125 ) ( 3100 * ) ;
    - spare_g000_lo ( spare_g000_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# the session's DEF: n1 held as special, the spare joined to n1's driver
ROUTED_SPECIAL = """SPECIALNETS 1 ;
    - n1 + USE SIGNAL
      + ROUTED M2 18 ( 1100 1125 ) ( 3100 1125 ) ;
END SPECIALNETS
"""
ROUTED_NETS = """NETS 4 ;
    - in ( PIN in ) ( u_a A ) ( spare_g000_inv A ) + USE SIGNAL
      + ROUTED M2 ( 0 1125 ) ( 5100 * ) ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL ;
    - spare_g000_lo + USE SIGNAL ;
    - eco_out ( spare_g000_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""
NETS_LIST = "net in\nnet spare_g000_lo\nnet eco_out\ncell spare_g000_inv INVx1_ASAP7_75t_R\n"


def write_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for (layer, datatype), box in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
    layout.write(str(path))


LEF = """VERSION 5.8 ;
MACRO case
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
{pins}  OBS
    LAYER M2 ;
      RECT 1 1 9 9 ;
  END
END case
END LIBRARY
"""
PIN = """  PIN {name}
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT {x} 0 {x2} 0.1 ;
    END
  END {name}
"""


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    base = HEADER.format(spare_x=5000) + "SPECIALNETS 0 ;\nEND SPECIALNETS\n" + BASE_NETS
    routed = HEADER.format(spare_x=5000) + ROUTED_SPECIAL + ROUTED_NETS
    (folder / "base.def").write_text(base)
    (folder / "routed.def").write_text(routed)
    (folder / "nets.txt").write_text(NETS_LIST)
    # a session that moved the spare
    (folder / "routed_moved.def").write_text(HEADER.format(spare_x=5054) + ROUTED_SPECIAL + ROUTED_NETS)
    # a session in which a held net lost a connection
    (folder / "routed_held_changed.def").write_text(
        routed.replace("    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL ;", "    - n1 ( u_a Y ) + USE SIGNAL ;"))
    # a list that leaves out a joined net
    (folder / "nets_short.txt").write_text(NETS_LIST.replace("net in\n", ""))

    pins = [PIN.format(name="a", x=1, x2=1.1), PIN.format(name="b", x=2, x2=2.1)]
    (folder / "case.lef").write_text(LEF.format(pins="".join(pins)))
    (folder / "case_reordered.lef").write_text(LEF.format(pins="".join(reversed(pins))))
    pins[1] = PIN.format(name="b", x=3, x2=3.1)
    (folder / "case_moved.lef").write_text(LEF.format(pins="".join(pins)))

    m1, v1, m2 = (19, 0), (21, 0), (20, 0)
    before = [(m1, (0, 0, 100, 18)), (v1, (40, 0, 58, 18)), (m2, (0, 0, 18, 500))]
    write_gds(folder / "before.gds", before)
    write_gds(folder / "after_m2.gds", [(m1, (0, 0, 100, 18)), (v1, (40, 0, 58, 18)), (m2, (0, 0, 18, 700))])
    write_gds(folder / "after_m1.gds", [(m1, (0, 0, 120, 18)), (v1, (40, 0, 58, 18)), (m2, (0, 0, 18, 500))])


if __name__ == "__main__":
    main()
