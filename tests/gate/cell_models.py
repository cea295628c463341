# Cell models for one netlist
import argparse
import json
import re
import sys
from collections import Counter

from gate_netlist import NetlistError, read_netlist

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\n", re.M | re.S)


def modules_in(path):
    with open(path) as source:
        return {match.group(1): match.group(0) for match in MODULE.finditer(source.read())}


def main():
    parser = argparse.ArgumentParser(description="Collect a model for every cell of a netlist")
    parser.add_argument("--cells", required=True, help="cell table from liberty_models.py")
    parser.add_argument("--library", required=True, help="model file from liberty_models.py")
    parser.add_argument("--models", nargs="*", default=[], help="hand-written models, which take precedence")
    parser.add_argument("--output", required=True, help="model file to write for this netlist")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.cells) as table:
        cells = json.load(table)
    generated = modules_in(arguments.library)
    written = {}
    for path in arguments.models:
        found = modules_in(path)
        if not found:
            raise ValueError(f"{path} holds no module")
        written.update({name: path for name in found})

    # Sort every cell of the netlist by where its model comes from
    netlist = read_netlist(arguments.netlist)
    counts = Counter(cell for cell, _, _ in netlist.instances)
    connected = {cell for cell, _, pins in netlist.instances if any(pins.values())}
    from_models = sorted(cell for cell in counts if cell in written)
    from_liberty = sorted(cell for cell in counts if cell not in written and cell in generated)
    physical = sorted(cell for cell in counts if cell not in written and cell not in generated
                      and not cells.get(cell, {}).get("pins") and cell not in connected)
    missing = sorted(set(counts) - set(from_models) - set(from_liberty) - set(physical))

    print(f"cell_models: {netlist.module} has {len(netlist.instances)} instances of {len(counts)} cells")
    print(f"cell_models: {len(from_liberty)} cells modeled from Liberty")
    for cell in from_models:
        print(f"cell_models: {cell} ({counts[cell]} instances) from {written[cell]}")
    for cell in physical:
        print(f"cell_models: {cell} ({counts[cell]} instances) has no signal pin and is left empty")
    if missing:
        for cell in missing:
            print(f"cell_models: FAIL no model for {cell} ({counts[cell]} instances)")
        sys.exit(1)

    # Write the Liberty models that the netlist uses and empty physical-only cells
    with open(arguments.output, "w") as output:
        output.write("// Cell models for one netlist, written by tests/gate/cell_models.py\n")
        output.write("`timescale 1ps/1ps\n\n")
        for cell in from_liberty:
            output.write(generated[cell] + "\n")
        for cell in physical:
            output.write(f"module {cell};\nendmodule\n\n")
    print(f"cell_models: wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError) as error:
        print(f"cell_models: FAIL {error}")
        sys.exit(1)
