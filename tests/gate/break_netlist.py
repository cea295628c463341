# Broken copies of a gate netlist
import argparse
import json
import re
import sys

from gate_netlist import NetlistError, display, read_netlist


class BreakError(Exception):
    pass


def instance_pattern(cell, name):
    if name.startswith("\\"):
        written = re.escape(name) + r"\s"
    else:
        written = re.escape(name) + r"(?=[\s(])"
    return re.compile(r"(?:^|\s)" + re.escape(cell) + r"\s+" + written + r"\s*\(")


# Reconnect one pin of one instance in the netlist text
def reconnect(text, cell, name, pin, net):
    matches = list(instance_pattern(cell, name).finditer(text))
    if len(matches) != 1:
        raise BreakError(f"found {len(matches)} instances {display(name)} of {cell}")
    start = matches[0].end()
    end = text.index(";", start)
    body = text[start:end]
    connection = re.compile(r"\.(" + re.escape(pin) + r")\s*\(([^()]*)\)")
    found = list(connection.finditer(body))
    if len(found) != 1:
        raise BreakError(f"pin {pin} of {display(name)} is connected {len(found)} times")
    before = found[0].group(2).strip()
    body = body[:found[0].start()] + f".{pin}({net})" + body[found[0].end():]
    print(f"break_netlist: {display(name)} ({cell}) pin {pin} moved from {before or 'nothing'} to {net}")
    return text[:start] + body + text[end:]


# Declare a net that nothing drives, right after the port list
def add_wire(text, net):
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if not header:
        raise BreakError("no module header")
    return text[:header.end()] + f"\n  wire {net};" + text[header.end():]


class Design:
    def __init__(self, path, cells):
        self.netlist = read_netlist(path)
        self.cells = cells
        self.parent = {}
        for left, right in self.netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        for index, (cell, _, pins) in enumerate(self.netlist.instances):
            directions = cells.get(cell, {}).get("pins", {})
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                table = self.drivers if directions.get(pin) == "output" else self.loads
                table.setdefault(self.find(bits[0]), []).append((index, pin))

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def kind(self, index):
        return self.cells.get(self.netlist.instances[index][0], {}).get("kind")


# Leave the data input of the first synchronizer flop behind a reset port floating
def float_reset(text, design, port):
    pending = [design.find(port)]
    seen = set()
    flops = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in design.loads.get(net, []):
            cell, name, pins = design.netlist.instances[index]
            facts = design.cells.get(cell, {})
            if facts.get("kind") in ("buffer", "inverter") and pin == facts["input"]:
                pending += [design.find(bit) for bit in pins.get(facts["output"], [])]
            elif "D" in facts.get("pins", {}) and pin == "D" and "CLK" in facts["pins"]:
                flops.append((cell, name))
    if not flops:
        raise BreakError(f"no flop takes {port} on its D input")
    text = add_wire(text, "broken_reset_floating")
    for cell, name in flops:
        text = reconnect(text, cell, name, "D", "broken_reset_floating")
    return text


# Cut the driver of an output port, so that the port floats
def cut_driver(text, design, port):
    for left, right in design.netlist.aliases:
        if left == port:
            pattern = re.compile(r"^\s*assign\s+\\?" + re.escape(port) + r"\s*=[^;]*;\n", re.M)
            text, count = pattern.subn("", text)
            if count != 1:
                raise BreakError(f"found {count} assigns to {port}")
            print(f"break_netlist: removed the assign that drives {port} from {right}")
            return text
    drivers = design.drivers.get(design.find(port), [])
    if len(drivers) != 1:
        raise BreakError(f"port {port} has {len(drivers)} drivers")
    index, pin = drivers[0]
    cell, name, _ = design.netlist.instances[index]
    text = add_wire(text, "broken_output_cut")
    return reconnect(text, cell, name, pin, "broken_output_cut")


# Feed one scan flop from the scan input of the flop before it, which drops that flop from the chain
def skip_flop(text, design, chains_path, chain, stage):
    with open(chains_path) as source:
        chains = {entry["chain"]: entry for entry in json.load(source)["chains"]}
    if chain not in chains or not 1 <= stage < chains[chain]["length"]:
        raise BreakError(f"chain {chain} has no stage {stage}")
    names = {display(name): (cell, name, pins) for cell, name, pins in design.netlist.instances}
    skipped = names[chains[chain]["flops"][stage - 1]]
    target = names[chains[chain]["flops"][stage]]
    scan_input = skipped[2].get("SI")
    if not scan_input or len(scan_input) != 1:
        raise BreakError(f"{display(skipped[1])} has no scan input net")
    net = scan_input[0]
    written = net if not net.startswith("\\") else net + " "
    print(f"break_netlist: chain {chain} stage {stage - 1} ({display(skipped[1])}) is skipped")
    return reconnect(text, target[0], target[1], "SI", written)


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a gate netlist")
    parser.add_argument("--cells", required=True, help="cell table from liberty_models.py")
    parser.add_argument("--output", required=True)
    parser.add_argument("--float-reset", metavar="PORT", help="float the D input of the flops behind this reset")
    parser.add_argument("--cut-output", metavar="PORT", help="cut the driver of this output port")
    parser.add_argument("--skip-flop", nargs=3, metavar=("CHAINS", "CHAIN", "STAGE"),
                        help="chain file, chain and stage whose predecessor is skipped")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.cells) as table:
        cells = json.load(table)
    with open(arguments.netlist) as source:
        text = source.read()
    design = Design(arguments.netlist, cells)
    if arguments.float_reset:
        text = float_reset(text, design, arguments.float_reset)
    if arguments.cut_output:
        text = cut_driver(text, design, arguments.cut_output)
    if arguments.skip_flop:
        chains_path, chain, stage = arguments.skip_flop
        text = skip_flop(text, design, chains_path, int(chain), int(stage))
    if not (arguments.float_reset or arguments.cut_output or arguments.skip_flop):
        raise BreakError("nothing to break")
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"break_netlist: wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (BreakError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"break_netlist: FAIL {error!r}")
        sys.exit(1)
