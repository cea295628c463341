# Conduit-ICG probe: causes of trunk wire off M6 and M7
#
# Not part of the build. Reads a routed database (IN_ODB) and the clock-wire report that
# scripts/clock_wires.tcl wrote for it (IN_REPORT), and sorts every failing trunk segment by what
# its two ends touch: a segment whose ends lie within one gcell pitch of two different pins of its
# net joins those pins directly on a lower layer. It also sets the trunk pins that lie under an M6
# or M7 power strap against the others.
#
# Run from the project's root on the eleventh layout:
#   IN_ODB=build/flow/lanes2/results/asap7/conduit_icg/base/6_final.odb \
#   IN_REPORT=build/flow/lanes2/reports/clock_wires.txt \
#     openroad -python -exit runs/trials/clock_wire_causes.py
import bisect
import collections
import os
import re
import sys

import odb

odb_file = os.environ["IN_ODB"]
report_file = os.environ["IN_REPORT"]

# Load the database
print(f"clock_wire_causes: reading {odb_file}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
grid_x = block.getGCellGrid().getGridX()
grid_y = block.getGCellGrid().getGridY()
pitch = (grid_x[1] - grid_x[0]) / dbu

# Read the failing segments and the trunk nets of the report
failure = re.compile(r"FAIL trunk segment of (\S+) on (M\d), ([\d.]+) um from \(([\d.]+), ([\d.]+)\) "
                     r"to \(([\d.]+), ([\d.]+)\)")
segments = []
trunk_nets = set()
for line in open(report_file):
    match = failure.match(line)
    if match:
        segments.append((match.group(1), match.group(2), float(match.group(3)),
                         *(float(match.group(index)) for index in range(4, 8))))
        continue
    fields = line.split()
    if len(fields) > 3 and fields[0] in ("clk_core", "clk_reg") and fields[2] in ("trunk", "access"):
        trunk_nets.add(fields[1])
if not segments or not trunk_nets:
    sys.exit(f"clock_wire_causes: no failing segments or trunk nets in {report_file}")
print(f"clock_wire_causes: {len(segments)} failing segments on {len(trunk_nets)} trunk nets")


def nearest_pin(net, x, y):
    best = (float("inf"), None)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        gap = max(box.xMin() / dbu - x, x - box.xMax() / dbu, box.yMin() / dbu - y, y - box.yMax() / dbu, 0)
        if gap < best[0]:
            best = (gap, iterm)
    return best


def gcell(x, y):
    return (bisect.bisect_right(grid_x, round(x * dbu)) - 1, bisect.bisect_right(grid_y, round(y * dbu)) - 1)


# Sort the segments by what their ends touch
kinds = collections.Counter()
lengths = collections.Counter()
separation_count = collections.Counter()
separation_length = collections.Counter()
nearest_pins = collections.Counter()
for name, layer, length, x0, y0, x1, y1 in segments:
    net = block.findNet(name)
    gap0, pin0 = nearest_pin(net, x0, y0)
    gap1, pin1 = nearest_pin(net, x1, y1)
    if gap0 <= pitch and gap1 <= pitch and pin0.getId() != pin1.getId():
        kind = "joins two pins"
        cell0 = gcell(x0, y0)
        cell1 = gcell(x1, y1)
        separation = max(abs(cell0[0] - cell1[0]), abs(cell0[1] - cell1[1]))
        separation_count[separation] += 1
        separation_length[separation] += length
    elif gap0 <= pitch or gap1 <= pitch:
        kind = "one end at a pin"
    else:
        kind = "neither end at a pin"
    kinds[(kind, layer)] += 1
    lengths[(kind, layer)] += length
    nearest_pins[(pin0 if gap0 <= gap1 else pin1).getId()] += length

print("clock_wire_causes: failing segments by their ends")
print(f"  {'ends':22s} {'layer':5s} {'segments':>8s} {'length':>8s}")
for kind, layer in sorted(kinds):
    print(f"  {kind:22s} {layer:5s} {kinds[(kind, layer)]:8d} {lengths[(kind, layer)]:8.1f}")
totals = collections.Counter()
for (kind, layer), length in lengths.items():
    totals[kind] += length
for kind in sorted(totals):
    print(f"  {kind:22s} total {totals[kind]:15.1f}")
print("clock_wire_causes: segments that join two pins, by gcells between their ends")
for separation in sorted(separation_count):
    print(f"  {separation} gcells: {separation_count[separation]:3d} segments, {separation_length[separation]:6.1f} um")

# Collect the straps of the power grid on M6 (horizontal) and M7 (vertical)
straps = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() in ("M6", "M7"):
                straps[box.getTechLayer().getName()].append(box)


def under_strap(iterm):
    pin = iterm.getBBox()
    for box in straps["M6"]:
        if box.yMin() <= pin.yMax() and pin.yMin() <= box.yMax() and box.xMin() <= pin.xMin() <= box.xMax():
            return True
    for box in straps["M7"]:
        if box.xMin() <= pin.xMax() and pin.xMin() <= box.xMax() and box.yMin() <= pin.yMin() <= box.yMax():
            return True
    return False


# Compare the trunk pins under a strap with the others
pins = {"under an M6 or M7 strap": [0, 0, 0.0], "clear of the straps": [0, 0, 0.0]}
for name in trunk_nets:
    for iterm in block.findNet(name).getITerms():
        entry = pins["under an M6 or M7 strap" if under_strap(iterm) else "clear of the straps"]
        entry[0] += 1
        if iterm.getId() in nearest_pins:
            entry[1] += 1
            entry[2] += nearest_pins[iterm.getId()]
print("clock_wire_causes: trunk pins nearest a failing segment")
for label, (count, failing, length) in pins.items():
    print(f"  {label:24s} {count:5d} pins, {failing:4d} nearest a failing segment "
          f"({100.0 * failing / max(count, 1):.1f}%), {length:6.1f} um")
