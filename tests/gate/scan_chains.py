# Scan chain tracer
import argparse
import json
import re
import sys
from collections import defaultdict

from gate_netlist import NetlistError, display, read_netlist

PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class TraceError(Exception):
    pass


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pin_nets = []
        for index, (cell, name, pins) in enumerate(netlist.instances):
            directions = cells.get(cell, {}).get("pins", {})
            nets = {}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                nets[pin] = net
                if directions.get(pin) == "output":
                    self.drivers[net].append((index, pin))
                elif directions.get(pin) == "input":
                    self.loads[net].append((index, pin))
            self.pin_nets.append(nets)
        self.input_ports = set()
        self.output_ports = {}
        for port, (direction, bus) in netlist.ports.items():
            bits = [port] if bus is None else [f"{port}[{index}]" for index in range(min(bus), max(bus) + 1)]
            for bit in bits:
                if direction == "input":
                    self.input_ports.add(self.find(bit))
                elif direction == "output":
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def kind(self, index):
        return self.cells.get(self.netlist.instances[index][0], {}).get("kind", "unknown")

    def facts(self, index):
        return self.cells[self.netlist.instances[index][0]]

    def name(self, index):
        return display(self.netlist.instances[index][1])

    # Scan inputs and scan outputs that a net reaches through buffers and inverters
    def scan_sinks(self, net):
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.output_ports.get(current, []):
                if port.startswith("scan_out["):
                    sinks.append(("port", port, parity))
            for index, pin in self.loads[current]:
                kind = self.kind(index)
                facts = self.cells.get(self.netlist.instances[index][0], {})
                if kind == "scan_flop" and pin == facts["input"]:
                    sinks.append(("flop", index, parity))
                elif kind in ("buffer", "inverter") and pin == facts["input"]:
                    output = self.pin_nets[index].get(facts["output"])
                    if output is not None:
                        pending.append((output, parity ^ (kind == "inverter")))
        return sinks

    # Clock port and polarity behind a clock pin, through buffers, inverters and clock gates
    def clock_root(self, net, memo):
        path = []
        parity = 0
        while True:
            if net in memo:
                root, root_parity = memo[net]
                break
            if net in self.input_ports:
                root, root_parity = net, 0
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"clock net {display(net)} has {len(drivers)} drivers")
            index, _ = drivers[0]
            kind = self.kind(index)
            if kind not in ("buffer", "inverter", "clock_gate"):
                raise TraceError(f"clock net {display(net)} is driven by {self.name(index)} "
                                 f"({self.netlist.instances[index][0]})")
            path.append((net, parity))
            parity ^= kind == "inverter"
            net = self.pin_nets[index].get(self.facts(index)["input"])
            if net is None:
                raise TraceError(f"clock input of {self.name(index)} is unconnected")
        for step, step_parity in path:
            memo[step] = (root, root_parity ^ parity ^ step_parity)
        return root, root_parity ^ parity


def trace(design, chain_count):
    chains = []
    problems = []
    on_chain = {}
    clock_memo = {}
    for chain in range(chain_count):
        port = f"scan_in[{chain}]"
        net = design.find(port)
        flops = []
        inversions = 0
        clocks = set()
        end = None
        while True:
            sinks = design.scan_sinks(net)
            if not sinks:
                where = f"after {design.name(flops[-1])}" if flops else f"at {port}"
                problems.append(f"chain {chain} stops {where} (stage {len(flops)}): no scan input "
                                f"or scan_out is reached")
                break
            if len(sinks) > 1:
                names = [design.name(sink[1]) if sink[0] == "flop" else sink[1] for sink in sinks[:4]]
                problems.append(f"chain {chain} forks at stage {len(flops)} into {len(sinks)} loads: "
                                f"{', '.join(names)}")
                break
            kind, target, parity = sinks[0]
            inversions += parity
            if kind == "port":
                end = target
                break
            if target in on_chain:
                problems.append(f"chain {chain} reaches {design.name(target)} a second time at stage "
                                f"{len(flops)} (it is stage {on_chain[target][1]} of chain "
                                f"{on_chain[target][0]})")
                break
            on_chain[target] = (chain, len(flops))
            flops.append(target)
            facts = design.facts(target)
            inversions += facts["inverting"]
            clock_net = design.pin_nets[target].get(facts["clock"])
            if clock_net is None:
                problems.append(f"chain {chain}: {design.name(target)} has no clock")
                break
            try:
                root, parity = design.clock_root(clock_net, clock_memo)
            except TraceError as error:
                problems.append(f"chain {chain}: {design.name(target)}: {error}")
                break
            clocks.add((display(root), "falling" if parity ^ facts["clock_inverted"] else "rising"))
            net = design.pin_nets[target].get(facts["output"])
            if net is None:
                problems.append(f"chain {chain} stops at {design.name(target)}, whose output is unconnected")
                break
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} from {port} ends at {end}")
            continue
        if not flops:
            problems.append(f"chain {chain} connects {port} to {end} without a flop")
            continue
        if len(clocks) != 1:
            problems.append(f"chain {chain} mixes clocks: {sorted(clocks)}")
            continue
        (clock, edge), = clocks
        chains.append({"chain": chain, "clock": clock, "edge": edge, "length": len(flops),
                       "inversions": inversions, "inverting": inversions % 2 == 1,
                       "first": design.name(flops[0]), "last": design.name(flops[-1]),
                       "flops": [design.name(flop) for flop in flops]})
    return chains, problems, on_chain


def read_record(path):
    record = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "chain":
                continue
            if len(fields) != 5 or not fields[0].isdigit():
                raise TraceError(f"{path}: cannot parse line: {line.strip()}")
            chain, clock, length, first, last = fields
            record[int(chain)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    if not record:
        raise TraceError(f"{path}: no chains")
    return record


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--cells", required=True, help="cell table from liberty_models.py")
    parser.add_argument("--output", required=True, help="chain description to write (JSON)")
    parser.add_argument("--record", help="stitch record to compare with")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.cells) as table:
        cells = json.load(table)
    print(f"scan_chains: reading {arguments.netlist}")
    netlist = read_netlist(arguments.netlist)
    design = Design(netlist, cells)
    direction, bus = netlist.ports.get("scan_in", (None, None))
    if direction != "input" or bus is None:
        raise TraceError("the netlist has no scan_in bus")
    chain_count = abs(bus[0] - bus[1]) + 1
    scan_flops = [index for index in range(len(netlist.instances)) if design.kind(index) == "scan_flop"]
    print(f"scan_chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{chain_count} scan inputs")

    chains, problems, on_chain = trace(design, chain_count)
    for chain in chains:
        print(f"scan_chains: chain {chain['chain']}: {chain['length']} flops on {chain['edge']} "
              f"{chain['clock']}, {chain['inversions']} inversions "
              f"({'inverting' if chain['inverting'] else 'non-inverting'}), "
              f"{chain['first']} to {chain['last']}")
    if not chains:
        problems.append(f"no scan chain found in {arguments.netlist}")

    # Flops that no chain reaches
    missing = [design.name(index) for index in scan_flops if index not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {', '.join(missing[:3])}")

    # Compare with the stitch record
    if arguments.record:
        record = read_record(arguments.record)
        traced = {chain["chain"]: chain for chain in chains}
        for number, (clock, length, first, last) in sorted(record.items()):
            chain = traced.get(number)
            if chain is None:
                continue
            found = (chain["clock"], chain["length"], chain["first"], chain["last"])
            if found != (clock, length, first, last):
                problems.append(f"chain {number} is {found[0]}, {found[1]} flops, {found[2]} to {found[3]} "
                                f"in the netlist but {clock}, {length} flops, {first} to {last} in the record")
        extra = sorted(set(traced) - set(record))
        if extra:
            problems.append(f"chains {extra} are not in the record")
        print(f"scan_chains: compared {len(record)} chains with {arguments.record}")

    with open(arguments.output, "w") as output:
        json.dump({"netlist": arguments.netlist, "chains": chains}, output, indent=1)
    for problem in problems:
        print(f"scan_chains: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"scan_chains: wrote {len(chains)} chains to {arguments.output}")
    print(f"scan_chains: PASS {len(chains)} chains hold all {len(scan_flops)} scan flops")


if __name__ == "__main__":
    try:
        main()
    except (TraceError, NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        sys.exit(1)
