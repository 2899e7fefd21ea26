#!/usr/bin/env python3
"""Spare cells of a layout: count of each kind and the farthest any placed cell stands from one."""
import os
import re
import sys

import numpy

DEF = os.environ["CHECK_DEF"]
LIMIT_UM = float(os.environ["SPARE_REACH_LIMIT_UM"])
REPORT = os.environ.get("CHECK_REPORT")

text = open(DEF).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nCOMPONENTS")
components = text[start:text.index("END COMPONENTS", start)]
placed = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)

spares = {}
cells = []
for name, master, x, y in placed.findall(components):
    point = (int(x) / units, int(y) / units)
    found = re.match(r"spare_r\d+_c\d+_(.+?)(?:_?\d+)?$", name)
    if found:
        spares.setdefault(found.group(1), []).append(point)
    elif not master.startswith(("FILLER", "TAPCELL", "fakeregfile")):
        cells.append(point)

lines = []
failed = []
if not spares:
    failed.append("no spare cell in the layout")
if not cells:
    failed.append("no placed cell in the layout")
    spares = {}
cells = numpy.array(cells)
for kind in sorted(spares):
    points = numpy.array(spares[kind])
    nearest = numpy.full(len(cells), numpy.inf)
    for point in points:
        nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - point[0], cells[:, 1] - point[1]))
    reach = float(nearest.max())
    far = cells[int(nearest.argmax())]
    lines.append(f"{kind:8s} {len(points):4d} spares, farthest cell {reach:5.1f} um away at ({far[0]:.1f}, {far[1]:.1f})")
    if reach > LIMIT_UM:
        failed.append(f"{kind} spares leave a cell {reach:.1f} um away (limit {LIMIT_UM:g} um)")

for line in lines:
    print("report", line)
if REPORT:
    with open(REPORT, "w") as report:
        report.write("\n".join(lines) + "\n")
if failed:
    print("FAIL spare_reach:", "; ".join(failed))
    print("spare check: FAIL")
    sys.exit(1)
print(f"PASS spare_reach: every placed cell within {LIMIT_UM:g} um of a spare of each kind, {len(cells)} cells")
print("spare check: PASS")
