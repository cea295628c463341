# Conduit-ICG floorplan
import math
import os
import re
import sys

from openroad import Design, Tech

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_PATTERN = re.compile(r"g_(rb|sb|of)_ram\\?\[(\d+)\\?\]")
GROUP_SIZES = {"rb": 4, "sb": 8, "of": 4}


def setting(name):
    if name not in os.environ:
        sys.exit(f"floorplan: {name} is not set (run from the flow, which exports flow/config.mk)")
    return os.environ[name]


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def snap_down(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def size(synth_odb, output_mk):
    tech, design, block = load(synth_odb)
    dbu = block.getDbUnitsPerMicron()

    # Sum standard cells and macros from synthesis
    cell_area = 0.0
    macro_area = 0.0
    macro_height = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            macro_height = master.getHeight()
        else:
            cell_area += area

    # Size the core to the utilization and outline of the plan
    utilization = float(setting("FLOORPLAN_UTILIZATION")) / 100.0
    aspect = float(setting("FLOORPLAN_ASPECT"))
    margin = float(setting("FLOORPLAN_MARGIN"))
    height = math.sqrt((cell_area + macro_area) / utilization / aspect)

    # Keep the core of the RTL freeze when one is given
    fixed = os.environ.get("FLOORPLAN_CORE_SIZE", "").split()
    if fixed:
        width, height = (float(value) for value in fixed)
        if abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6 or \
           abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6:
            sys.exit("floorplan: FLOORPLAN_CORE_SIZE is off the site and row grid")
        write_size(output_mk, width, height, margin, cell_area, macro_area)
        return

    # Take the row count nearest the target at which the north macros sit on a row within one
    # row of the edge and on the M4 tracks, which meet the rows every 8 rows (2.16 um).
    row = round(ROW_HEIGHT * dbu)
    period = 8 * row
    if round(margin * dbu) % period:
        sys.exit(f"floorplan: FLOORPLAN_MARGIN must be a multiple of {period / dbu} um")
    target = height / ROW_HEIGHT
    candidates = range(math.floor(target) - 8, math.ceil(target) + 9)
    rows = min((count for count in candidates if (count * row - macro_height) % period < row),
               key=lambda count: abs(count - target))
    height = rows * ROW_HEIGHT
    width = round(aspect * height / SITE_WIDTH) * SITE_WIDTH

    write_size(output_mk, width, height, margin, cell_area, macro_area)


def write_size(output_mk, width, height, margin, cell_area, macro_area):
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = (margin, margin, margin + width, margin + height)
    with open(output_mk, "w") as out:
        out.write("# Floorplan size, written by flow/floorplan.py\n")
        out.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % die)
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % core)
        out.write("export FLOORPLAN_CELL_AREA = %.1f\n" % cell_area)
        out.write("export FLOORPLAN_MACRO_AREA = %.1f\n" % macro_area)
    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, utilization {100 * (cell_area + macro_area) / (width * height):.1f}%")


def find_macros(block, master_name):
    groups = {name: {} for name in GROUP_SIZES}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = MACRO_PATTERN.search(inst.getName())
        if not match:
            sys.exit(f"floorplan: macro {inst.getName()} is in no memory of the plan")
        groups[match.group(1)][int(match.group(2))] = inst
    for name, count in GROUP_SIZES.items():
        if sorted(groups[name]) != list(range(count)):
            sys.exit(f"floorplan: expected {name} 0 to {count - 1}, found {sorted(groups[name])}")
    return groups


def row(groups, name, numbers):
    return [groups[name][number] for number in numbers], [f"{name.upper()}{number}" for number in numbers]


def place_row(macros, labels, column, y, channel, dbu, core_x, lines):
    """Place macros in back-to-back pairs, R0 (pins west) beside MY (pins east), with equal channels."""
    width = macros[0].getMaster().getWidth() / dbu
    pair = 2 * math.ceil(width / SITE_WIDTH - 1e-6) * SITE_WIDTH
    pairs = len(macros) // 2
    gap = (column[1] - column[0] - pairs * pair) / (pairs + 1)
    if gap < channel:
        sys.exit(f"floorplan: the row of {labels[0]} leaves {gap:.2f} um channels, under the {channel} um of the plan")
    for index, inst in enumerate(macros):
        number = index // 2
        left = snap_down(column[0] + gap * (number + 1) + pair * number, SITE_WIDTH, core_x)
        x = left if index % 2 == 0 else left + pair / 2
        orient = "R0" if index % 2 == 0 else "MY"
        inst.setOrient(orient)
        inst.setLocation(round(x * dbu), round(y * dbu))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        lines.append(f"{labels[index]:<4} {inst.getName():<48} {orient:<3} x {box.xMin() / dbu:8.3f} y {box.yMin() / dbu:8.3f}")
    return gap


def place(floorplan_odb, record):
    tech, design, block = load(floorplan_odb)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_x, core_y = core.xMin() / dbu, core.yMin() / dbu
    core_w, core_h = core.dx() / dbu, core.dy() / dbu
    channel = float(setting("MACRO_CHANNEL"))
    groups = find_macros(block, setting("MACRO_NAME"))

    # Split the core into the three columns of the plan
    fractions = [float(value) for value in setting("FLOORPLAN_COLUMNS").split()]
    edges = [core_x]
    for fraction in fractions:
        edges.append(edges[-1] + fraction * core_w)
    west, middle, east = (edges[0], edges[1]), (edges[1], edges[2]), (edges[2], edges[3])

    # Put south rows on the core edge and the north row on the highest row that keeps M4 pins on track
    macro_h = groups["sb"][0].getMaster().getHeight() / dbu
    period = 8 * ROW_HEIGHT
    south = core_y
    north = snap_down(core_y + core_h - macro_h, period, core_y)

    lines = [
        "Conduit-ICG floorplan, written by flow/floorplan.py",
        f"die            {block.getDieArea().dx() / dbu:.3f} x {block.getDieArea().dy() / dbu:.3f} um",
        f"core           {core_w:.3f} x {core_h:.3f} um at ({core_x:.3f}, {core_y:.3f})",
        f"aspect         {core_w / core_h:.3f}",
        f"columns        west {west[1] - west[0]:.2f}, middle {middle[1] - middle[0]:.2f}, east {east[1] - east[0]:.2f} um",
        f"north gap      {core_y + core_h - north - macro_h:.3f} um",
    ]
    gaps = [
        place_row(*row(groups, "rb", range(4)), west, south, channel, dbu, core_x, lines),
        place_row(*row(groups, "sb", range(4)), middle, north, channel, dbu, core_x, lines),
        place_row(*row(groups, "sb", range(4, 8)), middle, south, channel, dbu, core_x, lines),
        place_row(*row(groups, "of", range(4)), east, south, channel, dbu, core_x, lines),
    ]
    lines.insert(6, "channels       " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um (RB, SB north, SB south, OF)")

    # Utilization from the sizing step
    cell_area = float(setting("FLOORPLAN_CELL_AREA"))
    macro_area = float(setting("FLOORPLAN_MACRO_AREA"))
    lines.insert(4, f"utilization    {100 * (cell_area + macro_area) / (core_w * core_h):.1f}% "
                    f"({cell_area:.1f} um2 cells, {macro_area:.1f} um2 macros)")

    design.writeDb(floorplan_odb)
    with open(record, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("size", "place"):
        sys.exit("usage: floorplan.py size SYNTH_ODB OUTPUT_MK | place FLOORPLAN_ODB RECORD")
    {"size": size, "place": place}[sys.argv[1]](*sys.argv[2:])
