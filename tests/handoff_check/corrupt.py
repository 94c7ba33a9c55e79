#!/usr/bin/env python3
"""Copy of the hand-off views with one fault in each of five views."""

import os
import re
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target)
for name in sorted(os.listdir(source)):
    os.symlink(os.path.realpath(os.path.join(source, name)), os.path.join(target, name))


def rewrite(name, change):
    path = os.path.join(target, name)
    text = open(os.path.realpath(path)).read()
    os.remove(path)
    changed = change(text)
    if changed == text:
        sys.exit("no change made to " + name)
    open(path, "w").write(changed)


# A pin moved 10 um along the north edge
def move_pin(text):
    pin = re.search(r"PIN cmd_data\[5\].*?END cmd_data\[5\]", text, re.S)
    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                   lambda m: "RECT  %g %s %g %s" % (float(m.group(1)) + 10, m.group(2), float(m.group(3)) + 10, m.group(4)),
                   pin.group(0))
    return text[:pin.start()] + moved + text[pin.end():]


# The sample input budget 0.5 ns longer at ss than the database gives
def longer_budget(text):
    return re.sub(r"(set_input_delay -clock adc_clk -max )(\S+)", lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.5), text)


# The helper sourced again
def helper(text):
    return text.replace("\n\n", "\nsource /opt/signoff/sdc.tcl\n\n", 1)


# res_valid's clock-to-output 0.3 ns slower in the ff model
def slower_output(text):
    start = text.index('pin("res_valid")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    block = text[start:position]
    block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)",
                   lambda m: m.group(1) + re.sub(r"\d+\.\d+", lambda v: "%.5f" % (float(v.group(0)) + 0.3), m.group(2)) + m.group(3),
                   block, flags=re.S)
    return text[:start] + block + text[position:]


rewrite("e5acq.lef", move_pin)
rewrite("e5acq_func_slow.sdc", longer_budget)
rewrite("e5acq_shift_typ.sdc", helper)
rewrite("e5acq_fast.lib", slower_output)
os.remove(os.path.join(target, "e5acq_pg.v"))
