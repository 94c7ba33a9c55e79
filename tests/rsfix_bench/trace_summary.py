#!/usr/bin/env python3
"""Assertion lines and failing checks of each run-start point in one bench log.

A failing check counts for the point that was running when it was printed. That point's own
checks and the comparison of the run that it ended are printed then, so an effect on the run
that a point started shows at the next point.
"""

import sys

ASSERTION = "step before the group's state pairs were loaded"

points = ["first run"]
counts = {"first run": [0, 0]}
current = "first run"
for line in open(sys.argv[1], errors="replace"):
    if line.startswith("point "):
        current = line[len("point "):].rstrip("\n")
        if current not in counts:
            points.append(current)
            counts[current] = [0, 0]
    elif ASSERTION in line:
        counts[current][0] += 1
    elif line.startswith("FAIL"):
        counts[current][1] += 1

width = max(len(point) for point in points)
print("%-*s  %10s  %14s" % (width, "point", "assertions", "failing checks"))
for point in points:
    print("%-*s  %10d  %14d" % (width, point, counts[point][0], counts[point][1]))
