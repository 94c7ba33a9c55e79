#!/usr/bin/env python3
"""Hold the routed design's checks to zero, or to a row of signoff/pending."""
import argparse
import json
import re
import sys
from pathlib import Path

FLOW = Path("build/flow")
PENDING = Path("signoff/pending")


def pending_keys():
    keys = set()
    if PENDING.exists():
        for line in PENDING.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def eco_route_figures(log):
    """Router markers and antenna nets at the end of the ECO's last routing."""
    text = log.read_text()
    markers = re.findall(r"Number of violations = (\d+)", text)
    antennas = re.findall(r"ANT-0002\] Found (\d+) net violations", text)
    if not markers or not antennas:
        raise SystemExit("FAIL     no router or antenna counts in %s" % log)
    return float(markers[-1]), float(antennas[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="base", choices=["base", "eco"])
    args = parser.parse_args()
    report = FLOW / "reports/sky130hd/e5acq" / args.variant / "6_route_check.txt"

    figures = {}
    for line in report.read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    if args.variant == "base":
        route = json.loads((FLOW / "logs/sky130hd/e5acq/base/5_2_route.json").read_text())
        figures["router_violations"] = float(route["detailedroute__route__drc_errors"])
        figures["antenna_nets"] = float(route["detailedroute__antenna__violating__nets"])
    else:
        log = FLOW / "logs/sky130hd/e5acq/eco/5_eco.log"
        figures["router_violations"], figures["antenna_nets"] = eco_route_figures(log)

    # Each item: figure, pending key, and whether the figure passes
    items = [
        ("placement_errors", "flow-placement", lambda v: v == 0),
        ("grid_errors_VDD", "flow-grid", lambda v: v == 0),
        ("grid_errors_VSS", "flow-grid", lambda v: v == 0),
        ("unconnected_supply_pins", "flow-grid", lambda v: v == 0),
        ("unrouted_nets", "flow-unrouted", lambda v: v == 0),
        ("unconstrained_endpoints", "flow-unconstrained", lambda v: v == 0),
        ("router_violations", "flow-drc", lambda v: v == 0),
        ("antenna_nets", "flow-antenna", lambda v: v == 0),
        ("setup_slack", "flow-setup", lambda v: v >= 0),
        ("hold_slack", "flow-hold", lambda v: v >= 0),
    ]
    listed = pending_keys()
    failed = 0
    for name, key, good in items:
        if name not in figures:
            print("FAIL     %-24s missing from the reports" % name)
            failed += 1
            continue
        value = figures[name]
        if good(value):
            state = "pass"
        elif key in listed:
            state = "pending"
        else:
            state = "FAIL"
            failed += 1
        print("%-8s %-24s %g" % (state, name, value))
    for key in sorted(k for k in listed if k.startswith("flow-")):
        if all(good(figures.get(name, -1)) for name, item_key, good in items if item_key == key):
            print("FAIL     %-24s listed in signoff/pending but nothing fails under it" % key)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
