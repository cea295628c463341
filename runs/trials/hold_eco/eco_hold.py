"""Conduit-ICG trial: route the changed nets of a hold fix with every other wire held.

Not part of the build; it did not finish (runs/trials/hold_eco/README.rst). Run by
eco_hold.tcl beside it, as
    openroad -python -no_init -threads N eco_hold.py route
    openroad -python -no_init -threads N eco_hold.py splice
with the flow's RESULTS_DIR, REPORTS_DIR, TECH_LEF, SC_LEF and ADDITIONAL_LEFS in the
environment.

route reads the kit's LEFs and 5_2_hold_apply.def into a scratch database. Every routed
signal net that is not in 5_2_hold_nets.txt becomes special: its wire is read shape by shape
(wire rectangles with their end extensions, vias, patches) into special wires of the same
shapes and then deleted, so that the detailed router takes the net as fixed metal and routes
only the changed nets, within their guides (5_2_hold_apply.guide, cut to those nets). It
writes the changed nets' wires as decoder records to 5_2_hold_routes.json. The scratch
database is read from DEF, because the same routing on the .odb crashed in the router's
write-back of pin access points (runs/trials/hold_special_nets.tcl).

splice reads 5_2_hold_apply.odb, encodes the changed nets' wires from the records, and writes
5_2_route.odb.

Either step stops with an error, rather than doing less, on a net or via that it cannot find,
a wire record that it cannot encode, a special-wire shape that does not match the wire shape
that it copies, or a violation left by the router.
"""

import json
import os
import sys

import odb

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
NETS_FILE = os.path.join(RESULTS, "5_2_hold_nets.txt")
ROUTES_FILE = os.path.join(RESULTS, "5_2_hold_routes.json")


def fail(text):
    print("eco_hold: " + text)
    sys.exit(1)


def changed_nets():
    with open(NETS_FILE) as handle:
        return [line.strip() for line in handle if line.strip()]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def raw_rects(wire):
    """The patch rectangles of a wire, relative to the point before each, in wire order.

    The decoder's getRect has no Python binding that returns values, so the four operands are
    read from the wire's own records: a RECT record (low five bits 14) and three operands.
    """
    rects = []
    index = 0
    size = wire.length()
    while index < size:
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return rects


def hold_net(net):
    """Turn a routed net into special wires of the same shapes and delete its wire."""
    wire = net.getWire()
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                block_via = shape.getVia() if via is None else None
                if via is None and block_via is None:
                    fail(f"a via of {net.getName()} has no master")
                shapes.append(("via", via or block_via, path_shape.point.getX(),
                               path_shape.point.getY(), box_of(shape)))
            else:
                shapes.append(("wire", shape.getTechLayer(), box_of(shape)))
    # Patches (RECT records) are not path shapes: read them from the decoder, on its current layer
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    rects = raw_rects(wire)
    used = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            last = tuple(decoder.getPoint())[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            last = tuple(decoder.getPoint_ext())[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            if used >= len(rects):
                fail(f"{net.getName()}: more patches in the decoder than in the wire's records")
            x1, y1, x2, y2 = rects[used]
            used += 1
            shapes.append(("wire", decoder.getLayer(),
                           (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
    if used != len(rects):
        fail(f"{net.getName()}: {len(rects)} patches in the wire's records, {used} decoded")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for entry in shapes:
        if entry[0] == "via":
            _, via, x, y, box = entry
            made = odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            _, layer, box = entry
            made = odb.dbSBox_create(swire, layer, *box, "NONE")
        if (made.xMin(), made.yMin(), made.xMax(), made.yMax()) != box:
            fail(f"a special shape of {net.getName()} is {made.xMin()} {made.yMin()} {made.xMax()} "
                 f"{made.yMax()}, its wire shape {box}")
    return len(shapes)


def record_wire(net):
    """The decoder records of a net's wire, for the encoder."""
    records = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    rects = raw_rects(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            records.append(["path", decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.JUNCTION:
            records.append(["junction", decoder.getJunctionValue(), decoder.getLayer().getName()])
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            records.append(["point", decoder.getJunctionId(), x, y])
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            records.append(["point_ext", decoder.getJunctionId(), x, y, ext])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            records.append(["tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.VIA:
            records.append(["via", decoder.getJunctionId(), decoder.getVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            if not rects:
                fail(f"{net.getName()}: more patches in the decoder than in the wire's records")
            records.append(["rect", *rects.pop(0)])
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            records.append(["iterm", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == odb.dbWireDecoder.BTERM:
            records.append(["bterm", decoder.getBTerm().getName()])
        else:
            fail(f"{net.getName()}: wire record {opcode} is not one that splice encodes")
    return records


def route():
    from openroad import Design, Tech

    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split():
        tech.readLef(lef)
    for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.path.join(RESULTS, "5_2_hold_apply.def"))
    block = design.getBlock()
    changed = changed_nets()
    for name in changed:
        if block.findNet(name) is None:
            fail(f"no net {name} in the DEF")
    held = 0
    shapes = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getName() in changed or net.getWire() is None:
            continue
        shapes += hold_net(net)
        held += 1
    print(f"eco_hold: {held} nets held as {shapes} special shapes, {len(changed)} nets to route")

    guide_in = os.path.join(RESULTS, "5_2_hold_apply.guide")
    sections = {}
    with open(guide_in) as source:
        lines = source.read().split("\n")
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            fail(f"cannot read the guide file at line {index + 2}")
        end = lines.index(")", index + 2)
        sections[name] = "\n".join(lines[index:end + 1]) + "\n"
        index = end + 1

    def read_guides(names, label):
        path = os.path.join(RESULTS, f"5_2_hold_{label}.guide")
        missing = [name for name in names if name not in sections]
        if missing:
            fail(f"the guide file has no guides for {missing[:3]}")
        with open(path, "w") as target:
            target.write("".join(sections[name] for name in names))
        design.evalTclString(f"read_guides {path}")

    drc = os.path.join(REPORTS, "5_2_eco_hold_drc.rpt")
    threads = os.environ.get("NUM_CORES", "8")
    design.evalTclString(f"set_thread_count {threads}")

    def detailed_route(iterations):
        design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {iterations}")
        return int(design.evalTclString("drt::detailed_route_num_drvs") or 0)

    read_guides(changed, "changed")
    count = detailed_route(20)
    if count:
        # A violation against a held net cannot be mended by moving it: release the held nets
        # that the report names, with their guides, and route again.
        offenders = set()
        with open(drc) as report:
            for line in report:
                if "srcs:" in line:
                    offenders.update(word[4:] for word in line.split() if word.startswith("net:"))
        released = []
        for name in sorted(offenders):
            net = block.findNet(name)
            if net is None or not net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for swire in list(net.getSWires()):
                odb.dbSWire_destroy(swire)
            net.clearSpecial()
            released.append(name)
        print(f"eco_hold: {count} violations after the first pass; {len(released)} held nets named "
              f"in them released: {released}")
        if not released:
            fail(f"the detailed router left {count} violations on changed nets only ({drc})")
        changed.extend(released)
        read_guides(released, "released")
        count = detailed_route(40)
    if count:
        fail(f"the detailed router left {count} violations ({drc})")
    with open(NETS_FILE, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    routes = {}
    for name in changed:
        net = block.findNet(name)
        if net.getWire() is None:
            fail(f"{name} was not routed")
        routes[name] = record_wire(net)
    with open(ROUTES_FILE, "w") as handle:
        json.dump(routes, handle)
    print(f"eco_hold: {len(routes)} nets routed with 0 violations, wires in {ROUTES_FILE}")


def splice():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(RESULTS, "5_2_hold_apply.odb"))
    block = db.getChip().getBlock()
    tech = db.getTech()
    with open(ROUTES_FILE) as handle:
        routes = json.load(handle)
    if sorted(routes) != sorted(changed_nets()):
        fail("the routed wires are not those of the changed nets")
    for name, records in routes.items():
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        if net.getWire() is not None:
            # a held net that the route step released because a violation named it
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        ids = {}
        for record in records:
            kind = record[0]
            if kind == "path":
                encoder.newPath(tech.findLayer(record[1]), "ROUTED")
            elif kind == "junction":
                if record[1] not in ids:
                    fail(f"{name}: junction {record[1]} before its point")
                encoder.newPath(ids[record[1]], "ROUTED")
            elif kind == "point":
                ids[record[1]] = encoder.addPoint(record[2], record[3])
            elif kind == "point_ext":
                ids[record[1]] = encoder.addPoint(record[2], record[3], record[4])
            elif kind == "tech_via":
                via = tech.findVia(record[2])
                if via is None:
                    fail(f"{name}: no technology via {record[2]}")
                ids[record[1]] = encoder.addTechVia(via)
            elif kind == "via":
                via = block.findVia(record[2])
                if via is None:
                    fail(f"{name}: no block via {record[2]} in the database")
                ids[record[1]] = encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(*record[1:5])
            elif kind == "iterm":
                inst = block.findInst(record[1])
                iterm = inst.findITerm(record[2]) if inst is not None else None
                if iterm is None:
                    fail(f"{name}: no pin {record[1]}/{record[2]}")
                encoder.addITerm(iterm)
            elif kind == "bterm":
                bterm = block.findBTerm(record[1])
                if bterm is None:
                    fail(f"{name}: no port {record[1]}")
                encoder.addBTerm(bterm)
            else:
                fail(f"{name}: unknown record {kind}")
        encoder.end()
    odb.write_db(db, os.path.join(RESULTS, "5_2_route.odb"))
    print(f"eco_hold: wires of {len(routes)} nets copied into 5_2_route.odb")


if __name__ == "__main__":
    if len(sys.argv) != 2 or sys.argv[1] not in ("route", "splice"):
        fail("usage: eco_hold.py route|splice")
    route() if sys.argv[1] == "route" else splice()
