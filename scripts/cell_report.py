# Cell and utilization report
import collections
import os
import sys
import traceback

import odb

SLVT_LIMIT = 25.0
FLOORPLAN_TOLERANCE = 1.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "tap", "CORE_ANTENNACELL": "antenna"}

lines = []
failures = []


def say(text=""):
    print(f"cell report: {text}")
    lines.append(text)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise ValueError(f"{name} is not set")
    return value


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    return chip.getBlock()


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def physical_kind(master):
    kind = master.getType()
    if kind in PHYSICAL_CLASSES:
        return PHYSICAL_CLASSES[kind]
    if kind.startswith("ENDCAP"):
        return "endcap"
    return None


def flavour(name):
    suffix = name.rsplit("_", 1)[-1]
    if suffix not in FLAVOURS:
        raise ValueError(f"master {name} has no threshold-voltage suffix (_SL, _L, _R or _SRAM)")
    return FLAVOURS[suffix]


def synthesized_area(path):
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area(master, dbu)
        else:
            cells += area(master, dbu)
    return cells, macros


def main():
    odb_file = setting("CELL_ODB")
    setting("CELL_REPORT")
    target = float(setting("FLOORPLAN_UTILIZATION"))

    print(f"cell report: reading {odb_file}")
    block = load(odb_file)
    dbu = block.getDbUnitsPerMicron()

    # Count every instance by kind and flavour
    counted = collections.Counter()
    counted_area = collections.Counter()
    physical = collections.Counter()
    physical_area = collections.Counter()
    slvt_masters = collections.Counter()
    macro_count = 0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_count += 1
            macro_area += area(master, dbu)
            continue
        kind = physical_kind(master)
        if kind:
            physical[kind] += 1
            physical_area[kind] += area(master, dbu)
            continue
        vt = flavour(master.getName())
        counted[vt] += 1
        counted_area[vt] += area(master, dbu)
        if vt == "SLVT":
            slvt_masters[master.getName()] += 1
    cells = sum(counted.values())
    cell_area = sum(counted_area.values())
    if not cells:
        raise ValueError("no standard cell found")

    say(f"Cells and utilization of {os.path.basename(odb_file)}")
    say()
    say("Counted cells are the standard cells with logic function, tie cells included. Taps, fill,")
    say("decap, endcap and antenna cells (LEF class CORE WELLTAP, CORE SPACER, ENDCAP and CORE ANTENNACELL)")
    say("are physical-only and are not counted, and neither are the macros. The flavour is read from the")
    say("suffix of the master name (_SL, _L, _R, _SRAM).")
    say()
    say(f"{'flavour':<10} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for vt in FLAVOURS.values():
        if counted[vt]:
            say(f"{vt:<10} {counted[vt]:>8} {100.0 * counted[vt] / cells:>6.1f}% "
                f"{counted_area[vt]:>10.1f} {100.0 * counted_area[vt] / cell_area:>6.1f}%")
    say(f"{'total':<10} {cells:>8} {'':>7} {cell_area:>10.1f}")
    say()
    say(f"{'not counted':<22} {'cells':>8} {'area um2':>10}")
    for kind in sorted(physical):
        say(f"{kind:<22} {physical[kind]:>8} {physical_area[kind]:>10.1f}")
    say(f"{'macros':<22} {macro_count:>8} {macro_area:>10.1f}")

    # Check the SLVT share
    share = 100.0 * counted["SLVT"] / cells
    say()
    say(f"SLVT share {share:.1f}% of counted cells ({counted['SLVT']} of {cells}), limit {SLVT_LIMIT:g}%")
    if slvt_masters:
        say("Most used SLVT masters: " + ", ".join(f"{name} {count}" for name, count in slvt_masters.most_common(6)))
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1f}% is above {SLVT_LIMIT:g}%")

    # Find the area at the floorplan
    synth_odb = os.environ.get("CELL_SYNTH_ODB", "")
    if synth_odb and os.path.isfile(synth_odb):
        print(f"cell report: reading {synth_odb}")
        plan_cells, plan_macros = synthesized_area(synth_odb)
        source = f"the synthesized netlist {os.path.basename(synth_odb)}"
    elif os.environ.get("FLOORPLAN_CELL_AREA") and os.environ.get("FLOORPLAN_MACRO_AREA"):
        plan_cells = float(os.environ["FLOORPLAN_CELL_AREA"])
        plan_macros = float(os.environ["FLOORPLAN_MACRO_AREA"])
        source = ("the floorplan sizing record (FLOORPLAN_CELL_AREA and FLOORPLAN_MACRO_AREA), because no synthesized "
                  f"netlist {synth_odb} was found" if synth_odb else
                  "the floorplan sizing record (FLOORPLAN_CELL_AREA and FLOORPLAN_MACRO_AREA), as no synthesized netlist was given")
    else:
        raise ValueError("neither CELL_SYNTH_ODB nor the floorplan sizing areas are available")

    # Check the utilization
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= macro_area:
        raise ValueError(f"core area {core_area:.1f} um2 is not larger than the macro area {macro_area:.1f} um2")
    tap_area = physical_area["tap"]
    floorplan = 100.0 * (plan_cells + plan_macros) / core_area
    final = 100.0 * (cell_area + macro_area) / core_area
    final_taps = 100.0 * (cell_area + tap_area + macro_area) / core_area
    density = 100.0 * (cell_area + tap_area) / (core_area - macro_area)
    say()
    say("Utilization is standard-cell and macro area over the core area, as the floorplan was sized.")
    say(f"The floorplan figure is measured from {source}.")
    rows = core.dy() / block.getRows()[0].getSite().getHeight()
    rounding = target * ((rows / (rows - 4)) ** 2 - 1)
    say(f"It must be {target:g}% within {FLOORPLAN_TOLERANCE:.1f} point. The floorplan rounds the core height to the nearest")
    say("row count that keeps the north macros on the M4 track period of 8 rows, which is up to 4 rows")
    say(f"of the {rows:.0f} here and moves the figure by up to {rounding:.2f} point.")
    say()
    say(f"{'core area':<44} {core_area:>10.1f} um2 ({core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um)")
    say(f"{'macro area':<44} {macro_area:>10.1f} um2")
    say(f"{'standard-cell area, counted cells':<44} {cell_area:>10.1f} um2")
    say(f"{'tap area':<44} {tap_area:>10.1f} um2")
    say(f"{'fill and decap area (not counted)':<44} {physical_area['fill and decap']:>10.1f} um2")
    say(f"{'standard-cell area at the floorplan':<44} {plan_cells:>10.1f} um2")
    say()
    say(f"{'utilization at the floorplan':<44} {floorplan:>9.1f}%")
    say(f"{'utilization of this design':<44} {final:>9.1f}% ({final - floorplan:+.1f} points)")
    say(f"{'  with taps':<44} {final_taps:>9.1f}%")
    say(f"{'  cells and taps over the core less macros':<44} {density:>9.1f}%")
    if abs(floorplan - target) > FLOORPLAN_TOLERANCE:
        failures.append(f"utilization at the floorplan {floorplan:.1f}% is not {target:g}% within {FLOORPLAN_TOLERANCE:.1f} point")


def write_report():
    report_file = os.environ.get("CELL_REPORT", "")
    if report_file:
        with open(report_file, "w") as report:
            report.write("\n".join(lines) + "\n")
        print(f"cell report: report in {report_file}")


try:
    main()
except Exception as error:
    traceback.print_exc()
    say(f"ERROR {error}")
    write_report()
    sys.exit(1)
say()
for failure in failures:
    say(f"FAIL {failure}")
say("FAILED" if failures else "passed")
write_report()
sys.exit(1 if failures else 0)
