# Broken copies of a layout for the report tests
import os
import re
import sys

import odb

CLOCK_PORTS = ("clk_core", "clk_reg")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB|ICG)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
LOWER_LAYER = {"M6": "M4", "M7": "M5"}
LIFTED = set()


def counted(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")


def swap_to_slvt(database, block):
    cells = [inst for inst in block.getInsts() if counted(inst)]
    goal = int(0.30 * len(cells))
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if slvt >= goal:
            break
        name = inst.getMaster().getName()
        if not name.endswith("_L"):
            continue
        twin = database.findMaster(name[:-2] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
    print(f"break: {slvt} of {len(cells)} counted cells are SLVT")
    return slvt >= goal


def wide_core(database, block):
    # Widen the core by a tenth, as a floorplan sized for a lower utilization would be
    core = block.getCoreArea()
    wider = odb.Rect(core.xMin(), core.yMin(), core.xMax() + core.dx() // 10, core.yMax())
    block.setCoreArea(wider)
    print(f"break: core widened from {core.dx()} to {block.getCoreArea().dx()} dbu")
    return block.getCoreArea().dx() > core.dx()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trunk_nets(block):
    """Clock nets that drive only buffers, inverters and clock gates."""
    trunks = []
    seen = set()
    queue = [block.findBTerm(port).getNet() for port in CLOCK_PORTS if block.findBTerm(port) is not None]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        registers = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isBlock() or REGISTER.match(master.getName()):
                registers += 1
            elif TREE_CELL.match(master.getName()):
                queue.append(output_net(iterm.getInst()))
        if not registers:
            trunks.append(net)
    return trunks


def decode(wire):
    """Segments ('segment', layer, start, end) and vias ('via', via, point) of a wire."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple((decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())[:2])
            if last is not None and point != last:
                items.append(("segment", decoder.getLayer(), last, point))
            last = point
        elif opcode == odb.dbWireDecoder.TECH_VIA and last is not None:
            items.append(("via", decoder.getTechVia(), last))
        elif opcode == odb.dbWireDecoder.VIA and last is not None:
            items.append(("via", decoder.getVia(), last))
        opcode = decoder.next()
    return items


def rebuild(block, net, items):
    """Write a net's wire again, one path for each segment and via."""
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for item in items:
        if item[0] == "segment":
            _, layer, start, end = item
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(*start)
            encoder.addPoint(*end)
        else:
            _, via, point = item
            encoder.newPath(via.getBottomLayer(), "ROUTED")
            encoder.addPoint(*point)
            if isinstance(via, odb.dbTechVia):
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
    encoder.end()


def access_distance(block):
    """Pin access reach of the clock wire report, one gcell pitch unless CLOCK_PIN_ACCESS is set."""
    if os.environ.get("CLOCK_PIN_ACCESS"):
        return round(float(os.environ["CLOCK_PIN_ACCESS"]) * block.getDbUnitsPerMicron())
    grid = block.getGCellGrid().getGridX()
    return grid[1] - grid[0]


def near_one_pin(net, start, end, distance):
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        if all(box.xMin() - distance <= x <= box.xMax() + distance and box.yMin() - distance <= y <= box.yMax() + distance
               for x, y in (start, end)):
            return True
    return False


def lift_trunks(database, block):
    # Move every trunk segment off M6 and M7 that is not pin access up to M6 or M7 by its direction,
    # which gives a layout that meets the rule as the base of the broken cases
    distance = access_distance(block)
    upper = {True: database.getTech().findLayer("M6"), False: database.getTech().findLayer("M7")}
    lifted = 0
    nets = 0
    for net in trunk_nets(block):
        if net.getWire() is None:
            continue
        items = decode(net.getWire())
        moved = 0
        for index, item in enumerate(items):
            if item[0] != "segment" or item[1].getName() in LOWER_LAYER or near_one_pin(net, item[2], item[3], distance):
                continue
            items[index] = ("segment", upper[item[2][1] == item[3][1]], item[2], item[3])
            LIFTED.add((net.getName(), item[2], item[3]))
            moved += 1
        if moved:
            rebuild(block, net, items)
            lifted += moved
            nets += 1
    print(f"break: lifted {lifted} trunk segments of {nets} nets to M6 and M7")
    return True


def far_from_pins(net, start, end, distance):
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        for x, y in (start, end):
            if box.xMin() - distance <= x <= box.xMax() + distance and box.yMin() - distance <= y <= box.yMax() + distance:
                return False
    return True


def move_trunk(database, block, move):
    # Take the longest M6 or M7 trunk segment that lies over 2 um from every pin of its net, and that
    # was routed there rather than lifted
    distance = 2 * block.getDbUnitsPerMicron()
    best = None
    for net in trunk_nets(block):
        if net.getWire() is None:
            continue
        items = decode(net.getWire())
        for index, item in enumerate(items):
            if item[0] != "segment" or item[1].getName() not in LOWER_LAYER or (net.getName(), item[2], item[3]) in LIFTED:
                continue
            length = abs(item[3][0] - item[2][0]) + abs(item[3][1] - item[2][1])
            if (best is None or length > best[0]) and far_from_pins(net, item[2], item[3], distance):
                best = (length, net, items, index)
    if best is None:
        print("break: no routed trunk segment on M6 or M7 away from the pins")
        return False
    length, net, items, index = best
    _, layer, start, end = items[index]
    dbu = block.getDbUnitsPerMicron()
    if move:
        lower = database.getTech().findLayer(LOWER_LAYER[layer.getName()])
        items[index] = ("segment", lower, start, end)
        print(f"break: moved the {layer.getName()} segment of {net.getName()}, {length / dbu:.3f} um from "
              f"({start[0] / dbu:.3f}, {start[1] / dbu:.3f}), to {lower.getName()}")
    else:
        print(f"break: rebuilt the wire of {net.getName()} with its {length / dbu:.3f} um {layer.getName()} segment in place")
    rebuild(block, net, items)
    return True


def unrouted(database, block):
    count = 0
    for net in trunk_nets(block):
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            count += 1
    print(f"break: removed the wires of {count} trunk nets")
    return count > 0


def guide_wires(database, block):
    # Draw wires along the global-route guides of the clock nets, for a test before detailed routing
    # A guide on M2 to M5 over a pin of the net becomes a jog from the pin to the guide's centre, as
    # pin access, and every other guide a wire along its centre line.
    drawn = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is not None or not len(net.getGuides()):
            continue
        pins = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
        wire = odb.dbWire.create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        paths = 0
        for guide in net.getGuides():
            layer = guide.getLayer()
            box = guide.getBox()
            if layer.getName() == "M1":
                continue
            middle = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            pin = next((pin for pin in pins if pin.xMin() <= box.xMax() and pin.xMax() >= box.xMin()
                        and pin.yMin() <= box.yMax() and pin.yMax() >= box.yMin()), None)
            if pin is not None and layer.getName() not in LOWER_LAYER:
                start = (min(max(middle[0], pin.xMin()), pin.xMax()), min(max(middle[1], pin.yMin()), pin.yMax()))
                points = [start, (middle[0], start[1]), middle]
            elif layer.getDirection() == "HORIZONTAL":
                points = [(box.xMin(), middle[1]), (box.xMax(), middle[1])]
            else:
                points = [(middle[0], box.yMin()), (middle[0], box.yMax())]
            points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]
            if len(points) < 2:
                continue
            encoder.newPath(layer, "ROUTED")
            for point in points:
                encoder.addPoint(*point)
            paths += 1

        # Join the pins of a net that lies in one gcell on M2, as the detailed router would
        if not paths:
            centres = [((pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2) for pin in pins]
            for centre in centres[1:]:
                points = [centres[0], (centre[0], centres[0][1]), centre]
                points = [point for index, point in enumerate(points) if index == 0 or point != points[index - 1]]
                if len(points) > 1:
                    encoder.newPath(database.getTech().findLayer("M2"), "ROUTED")
                    for point in points:
                        encoder.addPoint(*point)
        encoder.end()
        drawn += 1
    print(f"break: drew wires along the guides of {drawn} clock nets")
    return drawn > 0


CASES = {
    "slvt": swap_to_slvt,
    "wide_core": wide_core,
    "rebuilt_trunk": lambda database, block: move_trunk(database, block, False),
    "trunk_off_layer": lambda database, block: move_trunk(database, block, True),
    "unrouted": unrouted,
    "guide_wires": guide_wires,
    "lift_trunks": lift_trunks,
}


def main():
    cases = sys.argv[1].split(",") if len(sys.argv) == 4 else []
    if not cases or any(case not in CASES for case in cases):
        sys.exit(f"usage: break_layout.py CASE[,CASE...] SOURCE_ODB TARGET_ODB, with CASE one of {', '.join(CASES)}")
    source, target = sys.argv[2:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    for case in cases:
        if not CASES[case](database, block):
            print(f"break: could not make case {case}")
            sys.exit(1)
    odb.write_db(database, target)
    print(f"break: wrote {target}")


main()
