#!/usr/bin/env python3
"""Small DEF pairs for the spare-use check: a good change and one fault for each check."""

import os
import sys

HEADER = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 100000 ) ;
"""

# Two released cells, one spare group, and a net between the cells into which the change puts the
# group's inverter and a nand2 that also takes the data input
CELLS = {
    "u_source": ("sky130_fd_sc_hd__dfrtp_1", 10000),
    "u_sink": ("sky130_fd_sc_hd__inv_2", 40000),
    "spare_0_tie": ("sky130_fd_sc_hd__conb_1", 30000),
    "spare_0_inv_2_0": ("sky130_fd_sc_hd__inv_2", 32000),
    "spare_0_nand2_1_0": ("sky130_fd_sc_hd__nand2_1", 34000),
    "spare_0_mux2_1_0": ("sky130_fd_sc_hd__mux2_1", 36000),
}

SPARE_NETS = {
    "clk": [("PIN", "clk"), ("u_source", "CLK")],
    "reset": [("PIN", "reset"), ("u_source", "RESET_B")],
    "data": [("PIN", "data"), ("u_source", "D")],
    "link": [("u_source", "Q"), ("u_sink", "A")],
    "out": [("u_sink", "Y"), ("PIN", "out")],
    "spare_0_tie_lo": [("spare_0_tie", "LO"), ("spare_0_inv_2_0", "A"), ("spare_0_nand2_1_0", "A"),
                       ("spare_0_nand2_1_0", "B"), ("spare_0_mux2_1_0", "A0"), ("spare_0_mux2_1_0", "A1"),
                       ("spare_0_mux2_1_0", "S")],
}

CHANGED_NETS = {
    "clk": SPARE_NETS["clk"],
    "reset": SPARE_NETS["reset"],
    "data": SPARE_NETS["data"] + [("spare_0_nand2_1_0", "B")],
    "link": [("u_source", "Q"), ("spare_0_inv_2_0", "A")],
    "link_inverted": [("spare_0_inv_2_0", "Y"), ("spare_0_nand2_1_0", "A")],
    "link_again": [("spare_0_nand2_1_0", "Y"), ("u_sink", "A")],
    "out": SPARE_NETS["out"],
    "spare_0_tie_lo": [("spare_0_tie", "LO"), ("spare_0_mux2_1_0", "A0"), ("spare_0_mux2_1_0", "A1"),
                       ("spare_0_mux2_1_0", "S")],
}

# The same change in new cells of the library, with the spare group left whole
NEW_CELLS = dict(CELLS, ssb_inverter=("sky130_fd_sc_hd__inv_2", 50000), ssb_gate=("sky130_fd_sc_hd__nand2_1", 52000))

NEW_NETS = {
    "clk": SPARE_NETS["clk"],
    "reset": SPARE_NETS["reset"],
    "data": SPARE_NETS["data"] + [("ssb_gate", "B")],
    "link": [("u_source", "Q"), ("ssb_inverter", "A")],
    "link_inverted": [("ssb_inverter", "Y"), ("ssb_gate", "A")],
    "link_again": [("ssb_gate", "Y"), ("u_sink", "A")],
    "out": SPARE_NETS["out"],
    "spare_0_tie_lo": SPARE_NETS["spare_0_tie_lo"],
}


def write(path, cells, nets):
    with open(path, "w") as out:
        out.write(HEADER)
        out.write("COMPONENTS %d ;\n" % len(cells))
        for name, (master, x) in cells.items():
            out.write("    - %s %s + PLACED ( %d 10880 ) N ;\n" % (name, master, x))
        out.write("END COMPONENTS\n")
        out.write("NETS %d ;\n" % len(nets))
        for name, terms in nets.items():
            out.write("    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % term for term in terms)))
        out.write("END NETS\nEND DESIGN\n")


def moved(cells, name, x):
    cells = dict(cells)
    cells[name] = (cells[name][0], x)
    return cells


def main():
    work = sys.argv[1]
    os.makedirs(work, exist_ok=True)
    cases = {"good": (CELLS, SPARE_NETS, CELLS, CHANGED_NETS)}

    # A released cell moves
    cases["cells"] = (CELLS, SPARE_NETS, moved(CELLS, "u_sink", 44000), CHANGED_NETS)

    # The group's tie net reaches a released cell
    nets = dict(CHANGED_NETS)
    nets["reset"] = [("PIN", "reset")]
    nets["spare_0_tie_lo"] = CHANGED_NETS["spare_0_tie_lo"] + [("u_source", "RESET_B")]
    cases["tie nets"] = (CELLS, SPARE_NETS, CELLS, nets)

    # A used nand2 keeps one input on the tie net
    nets = dict(CHANGED_NETS)
    nets["data"] = SPARE_NETS["data"]
    nets["spare_0_tie_lo"] = CHANGED_NETS["spare_0_tie_lo"] + [("spare_0_nand2_1_0", "B")]
    cases["used spares"] = (CELLS, SPARE_NETS, CELLS, nets)

    # An unused mux already had its select off the tie net
    spare_nets = dict(SPARE_NETS)
    spare_nets["spare_0_tie_lo"] = [term for term in SPARE_NETS["spare_0_tie_lo"] if term != ("spare_0_mux2_1_0", "S")]
    spare_nets["data"] = SPARE_NETS["data"] + [("spare_0_mux2_1_0", "S")]
    nets = dict(CHANGED_NETS)
    nets["spare_0_tie_lo"] = [term for term in CHANGED_NETS["spare_0_tie_lo"] if term != ("spare_0_mux2_1_0", "S")]
    nets["data"] = CHANGED_NETS["data"] + [("spare_0_mux2_1_0", "S")]
    cases["ties"] = (CELLS, spare_nets, CELLS, nets)

    # The inverter and the nand2 sit 400 um from the cells they serve
    far = moved(moved(CELLS, "spare_0_inv_2_0", 432000), "spare_0_nand2_1_0", 434000)
    cases["reach"] = (far, SPARE_NETS, far, CHANGED_NETS)

    # New cells: a good change, and one that moves a spare
    cases["new cells"] = (CELLS, SPARE_NETS, NEW_CELLS, NEW_NETS)
    cases["new cells moved"] = (CELLS, SPARE_NETS, moved(NEW_CELLS, "spare_0_mux2_1_0", 38000), NEW_NETS)

    for case, (cells_before, nets_before, cells_after, nets_after) in cases.items():
        stem = case.replace(" ", "_")
        write(os.path.join(work, stem + "_spare.def"), cells_before, nets_before)
        write(os.path.join(work, stem + "_changed.def"), cells_after, nets_after)


if __name__ == "__main__":
    main()
