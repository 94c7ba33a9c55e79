#!/usr/bin/env python3
"""Small released and spare DEFs for the spare check: a good pair and one fault per case."""

import sys
from pathlib import Path

HD = "sky130_fd_sc_hd__"
WIDTHS = {"dfrtp_1": 9200, "mux2_1": 4140, "xor2_1": 3220, "a21oi_1": 1840, "o21ai_1": 1840,
          "nand2_1": 1380, "nor2_1": 1380, "buf_2": 1840, "inv_2": 1380, "conb_1": 1380}
INPUTS = {"dfrtp_1": ["CLK", "D", "RESET_B"], "mux2_1": ["A0", "A1", "S"], "xor2_1": ["A", "B"],
          "a21oi_1": ["A1", "A2", "B1"], "o21ai_1": ["A1", "A2", "B1"], "nand2_1": ["A", "B"],
          "nor2_1": ["A", "B"], "buf_2": ["A"], "inv_2": ["A"]}
MIX = [("dfrtp_1", 2), ("mux2_1", 2), ("xor2_1", 2), ("a21oi_1", 2), ("o21ai_1", 2),
       ("nand2_1", 3), ("nor2_1", 3), ("buf_2", 2), ("inv_2", 2)]
SITE = 460
ROW = 2720
CORE_Y = 16320


def row_y(row):
    return CORE_Y + row * ROW


def group(number, x, row):
    """Cells of one group along two rows from (x, row), a free site between cells."""
    cells = {"spare_%d_tie" % number: ["conb_1", x + SITE, row_y(row), "N"]}
    position, line = x + 3 * SITE + WIDTHS["conb_1"], row
    for kind, count in MIX:
        for index in range(count):
            if position > x + 60000:
                position, line = x, line + 1
            cells["spare_%d_%s_%d" % (number, kind, index)] = [
                kind, position, row_y(line), "N" if line % 2 == 0 else "FS"]
            position += WIDTHS[kind] + SITE
    return cells


def write_def(path, components, nets):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN e5acq ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2859000 2200000 ) ;",
             "COMPONENTS %d ;" % len(components)]
    for name, (master, x, y, orient) in components.items():
        master = master if master.startswith("sky130_") else HD + master
        state = "FIXED" if "sram" in master else "PLACED"
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, state, x, y, orient))
    lines.append("END COMPONENTS")
    lines.append("PINS 2 ;")
    for name, x in (("cmd_valid", 614700), ("res_valid", 612000)):
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        lines.append("      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( %d 2199500 ) N ;" % x)
    lines.append("END PINS")
    lines.append("BLOCKAGES 1 ;")
    lines.append("    - PLACEMENT + SOFT RECT ( 1392240 1109160 ) ( 1427380 1525700 ) ;")
    lines.append("END BLOCKAGES")
    lines.append("NETS %d ;" % len(nets))
    for name, pins in nets.items():
        lines.append("    - %s %s ;" % (name, " ".join("( %s %s )" % pin for pin in pins)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    Path(path).write_text("\n".join(lines) + "\n")


def case(fault):
    register_x = 1500000 if fault == "control reach" else 1030000
    released = {
        "u_detector.mem": ["sky130_sram_1kbyte_1rw1r_32x256_8", 20520, 1783700, "FN"],
        "u_cmd_dec.state\\[0\\]$_DFF_PP0_": ["sdfrtp_1", register_x, row_y(360), "N"],
        "u_lane.cell_1": ["nand2_1", 1200000, row_y(300), "N"],
        "TAP_1": ["tapvpwrvgnd_1", 1100000, row_y(300), "N"],
        "FILLER_300_1": ["fill_8", 1000000, row_y(300), "N"],
    }
    nets = {"n_lane": [("u_lane.cell_1", "Y"), ("u_cmd_dec.state\\[0\\]$_DFF_PP0_", "D")]}
    spare = {name: list(c) for name, c in released.items() if not name.startswith("FILLER")}
    spare.update(group(0, 1000000, 360))
    spare.update(group(1, 1600000, 200))
    for number in (0, 1):
        pins = [("spare_%d_tie" % number, "LO")]
        for name, (kind, *_) in spare.items():
            if name.startswith("spare_%d_" % number) and kind in INPUTS:
                pins += [(name, pin) for pin in INPUTS[kind]]
        nets["spare_%d_tie_lo" % number] = pins

    if fault == "released cells":
        spare["u_lane.cell_1"][1] += SITE
    elif fault == "new cells":
        spare["eco_gate"] = ["nand2_1", 1300000, row_y(300), "N"]
    elif fault == "groups":
        spare["spare_1_mux2_1_0"][0] = "mux4_1"
    elif fault == "ties":
        nets["n_lane"].append(("spare_0_nand2_1_0", "Y"))
    elif fault == "places":
        spare["spare_1_inv_2_1"][1:3] = [2700000, row_y(20)]
    elif fault == "tie padding":
        tie = spare["spare_0_tie"]
        spare["spare_0_inv_2_1"][1:4] = [tie[1] + WIDTHS["conb_1"], tie[2], tie[3]]
    return released, spare, nets


def main():
    work = Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    summary = ("tie nets routed 2 of 2, other nets whose wire length changed 0, router markers {markers}\n"
               "antenna nets 0\n"
               "final setup_ss {setup} hold_ff 0.131 slew_violations 0 cap_violations 0\n"
               "unconstrained endpoints 0, unclocked register pins 0\n")
    (work / "summary.txt").write_text(summary.format(markers=0, setup="0.097"))
    (work / "summary_routing.txt").write_text(summary.format(markers=2, setup="0.097"))
    (work / "summary_timing.txt").write_text(summary.format(markers=0, setup="-0.012"))
    for fault in ("good", "released cells", "new cells", "groups", "ties", "places", "tie padding", "control reach"):
        released, spare, nets = case(fault)
        stem = fault.replace(" ", "_")
        write_def(work / ("%s_released.def" % stem), released, {"n_lane": nets["n_lane"][:2]})
        write_def(work / ("%s_spare.def" % stem), spare, nets)


if __name__ == "__main__":
    main()
