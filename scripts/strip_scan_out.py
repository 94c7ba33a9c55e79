#!/usr/bin/env python3
"""Copy a netlist with scan_out turned from a port into an internal wire, for equivalence with the RTL."""
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\n\s*scan_out,", "", text[:header_end])
body = text[header_end:]
body, count = re.subn(r"\n output \[7:0\] scan_out;", "\n wire [7:0] scan_out;", body, count=1)
if count != 1 or "scan_out" in header:
    sys.exit("scan_out port not found in " + sys.argv[1])
sys.stdout.write(header + body)
