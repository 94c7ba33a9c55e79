#!/usr/bin/env python3
"""Small released databases for the digest test, good and with one fault each."""

import hashlib
import json
import os
import shutil
import struct
import sys

RELEASED = (2026, 12, 24, 7, 58, 12)
REBUILT = (2026, 12, 24, 10, 35, 2)
UNITS = bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54")


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def name(text):
    raw = text.encode()
    return raw + b"\0" * (len(raw) % 2)


def box(layer, x0, y0, x1, y1):
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]
    return (record(0x08, 0) + record(0x0D, 2, struct.pack(">h", layer)) + record(0x0E, 2, struct.pack(">h", 20))
            + record(0x10, 3, b"".join(struct.pack(">ii", x, y) for x, y in points)) + record(0x11, 0))


def gds(stamp, corner=4000):
    dates = struct.pack(">6h", *stamp) * 2
    cell = record(0x05, 2, dates) + record(0x06, 6, name("tie_cell")) + box(68, 0, 0, 460, 2720) + record(0x07, 0)
    top = (record(0x05, 2, dates) + record(0x06, 6, name("e5acq"))
           + record(0x0A, 0) + record(0x12, 6, name("tie_cell")) + record(0x10, 3, struct.pack(">ii", 1000, 1000))
           + record(0x11, 0) + box(69, 0, 0, corner, 3000) + record(0x07, 0))
    return (record(0x00, 2, struct.pack(">h", 600)) + record(0x01, 2, dates) + record(0x02, 6, name("LIB"))
            + record(0x03, 5, UNITS) + cell + top + record(0x04, 0))


DEF = """VERSION 5.8 ;
DESIGN e5acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 3000 ) ;
COMPONENTS 1 ;
    - tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
"""

NETLIST = """module e5acq (tie_hi);
  output tie_hi;
  sky130_fd_sc_hd__conb_1 tie_0 (.HI(tie_hi));
endmodule
"""

FILES = {"def": "layout/e5acq.def", "gds": "layout/e5acq.gds", "synth": "synth/e5acq.v"}


def write_case(folder, gds_bytes=None, def_text=DEF, netlist=NETLIST):
    for path, content in ((FILES["def"], def_text), (FILES["synth"], netlist)):
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        open(os.path.join(folder, path), "w").write(content)
    open(os.path.join(folder, FILES["gds"]), "wb").write(gds_bytes if gds_bytes is not None else gds(RELEASED))


def write_report(folder, release=True, verdict="PASS"):
    inputs = {}
    for path in FILES.values():
        inputs[path] = hashlib.sha256(open(os.path.join(folder, path), "rb").read()).hexdigest()
    report = {"version": "test", "name": "e5acq-test", "verdict": verdict, "release": release, "inputs": inputs}
    json.dump(report, open(os.path.join(folder, "report.json"), "w"), indent=1)
    with open(os.path.join(folder, "config.toml"), "w") as config:
        config.write("[files]\n" + "".join(f'{kind} = "{path}"\n' for kind, path in FILES.items()))


def main():
    work = sys.argv[1]
    shutil.rmtree(work, ignore_errors=True)

    # The released database, and release reports of it that the writer must refuse
    write_case(f"{work}/good")
    write_report(f"{work}/good")
    for case, release, verdict in (("not_release", False, "PASS"), ("verdict_fail", True, "FAIL")):
        write_case(f"{work}/{case}")
        write_report(f"{work}/{case}", release, verdict)

    # Rebuilds: the same layout with a later stamp, and one fault each
    write_case(f"{work}/restamped", gds(REBUILT))
    write_case(f"{work}/def_changed", def_text=DEF.replace("( 1000 1000 )", "( 1460 1000 )"))
    write_case(f"{work}/netlist_changed", netlist=NETLIST.replace("HI(tie_hi)", "LO(tie_hi)"))
    write_case(f"{work}/gds_changed", gds(REBUILT, corner=4005))
    write_case(f"{work}/gds_truncated", gds(RELEASED)[:-4])
    write_case(f"{work}/netlist_missing")
    os.remove(f"{work}/netlist_missing/{FILES['synth']}")

    # Each rebuild's writer sees the released report
    for case in ("restamped", "gds_changed"):
        shutil.copy(f"{work}/good/report.json", f"{work}/{case}/report.json")
        shutil.copy(f"{work}/good/config.toml", f"{work}/{case}/config.toml")


if __name__ == "__main__":
    main()
