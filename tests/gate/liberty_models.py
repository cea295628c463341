# Cell models from Liberty
import argparse
import gzip
import json
import os
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
INLINE_GROUP = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{.*\}\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")
PIN_ATTRIBUTES = {"function", "direction", "clock_gate_clock_pin", "clock_gate_enable_pin",
                  "clock_gate_test_pin", "clock_gate_out_pin"}
STORAGE_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
                      "clear_preset_var2", "enable", "data_in"}


class LibertyError(Exception):
    pass


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


# Join lines continued with a backslash, keeping the number of the first
def joined_lines(library):
    pending = ""
    first = 0
    for number, line in enumerate(library, 1):
        if not pending:
            first = number
        stripped = line.rstrip("\n").rstrip()
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        yield first, pending + line
        pending = ""
    if pending:
        yield first, pending


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    target = None
    in_comment = False
    with opener(path, "rt") as library:
        for number, line in joined_lines(library):
            # Drop comments, which can span lines
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            while "/*" in line:
                head, tail = line.split("/*", 1)
                if "*/" in tail:
                    line = head + tail.split("*/", 1)[1]
                else:
                    line = head
                    in_comment = True
            opens = line.count("{")
            closes = line.count("}")
            # Take a group that closes on its own line as a whole, such as a statetable
            if opens == 1 and closes == 1:
                match = INLINE_GROUP.match(line)
                if not match:
                    raise LibertyError(f"{path}:{number}: cannot parse group line: {line.strip()}")
                if len(stack) == 2 and cell is not None and match.group(1) == "statetable":
                    cell["statetable"] = True
                    table = re.search(r'table\s*:\s*"(.*?)"', line)
                    cell["table"] = (match.group(2), table.group(1) if table else None)
                continue
            if opens:
                match = GROUP.match(line)
                if not match or opens != 1 or closes:
                    raise LibertyError(f"{path}:{number}: cannot parse group line: {line.strip()}")
                kind, name = match.group(1), match.group(2).replace('"', "").strip()
                stack.append(kind)
                if len(stack) == 2 and kind == "cell":
                    cell = {"name": name, "pins": [], "storage": None, "statetable": False,
                            "clock_gate": None}
                    cells[name] = cell
                    target = None
                elif len(stack) == 3 and cell is not None and kind == "pin":
                    target = {"name": name, "direction": None, "function": None}
                    cell["pins"].append(target)
                elif len(stack) == 3 and cell is not None and kind in ("ff", "latch"):
                    if cell["storage"] is not None:
                        raise LibertyError(f"{path}:{number}: cell {cell['name']} has two storage groups")
                    variables = [part.strip() for part in name.split(",")]
                    target = {"kind": kind, "variables": variables}
                    cell["storage"] = target
                elif len(stack) == 3 and cell is not None and kind == "statetable":
                    cell["statetable"] = True
                    target = None
                elif len(stack) == 3:
                    target = None
                continue
            if closes:
                if line.strip() != "}" or not stack:
                    raise LibertyError(f"{path}:{number}: cannot parse closing line: {line.strip()}")
                stack.pop()
                if len(stack) < 3:
                    target = None
                if len(stack) < 2:
                    cell = None
                continue
            if len(stack) == 2 and cell is not None:
                match = ATTRIBUTE.match(line)
                if match and match.group(1) == "clock_gating_integrated_cell":
                    cell["clock_gate"] = unquote(match.group(2))
                continue
            if len(stack) == 3 and target is not None:
                match = ATTRIBUTE.match(line)
                if match and (match.group(1) in PIN_ATTRIBUTES or match.group(1) in STORAGE_ATTRIBUTES):
                    target[match.group(1)] = unquote(match.group(2))
    if stack or in_comment:
        raise LibertyError(f"{path}: unbalanced groups or comment at end of file")
    return cells


# Liberty expressions, with ! and ' above ^, then & (also * and a space), then | (also +)
def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif symbol and not symbol.isspace():
            tokens.append(("symbol", symbol))
        position = match.end()
    if text[position:].strip():
        raise LibertyError(f"cannot parse expression: {text}")
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_xor_and()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, parse_xor_and())
        return node

    def parse_xor_and():
        node = parse_xor()
        while True:
            kind, value = peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                take()
                node = ("and", node, parse_xor())
            elif kind in ("name", "constant") or (kind, value) in (("symbol", "("), ("symbol", "!")):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        kind, value = peek()
        if (kind, value) == ("symbol", "!"):
            take()
            node = ("not", parse_unary())
        elif (kind, value) == ("symbol", "("):
            take()
            node = parse_or()
            if take() != ("symbol", ")"):
                raise LibertyError(f"unbalanced parentheses in expression: {text}")
        elif kind == "name":
            node = ("name", take()[1])
        elif kind == "constant":
            node = ("constant", take()[1])
        else:
            raise LibertyError(f"cannot parse expression: {text}")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        raise LibertyError(f"cannot parse expression: {text}")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "constant":
        return "1'b" + node[1]
    if kind == "not":
        return "~" + to_verilog(node[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + to_verilog(node[1]) + operator + to_verilog(node[2]) + ")"


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return int(node[1])
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Edge and level updates that keep the stored value only when an unknown clock or
# enable cannot change it
FLOP_BODY = """\
  always @({events}) begin
    {asynchronous}if (clock_previous === 1'b0 && {clock} === 1'b1)
      {state} <= next_state;
    else if (clock_previous !== 1'b1 && {clock} !== 1'b0 && {state} !== next_state)
      {state} <= 1'bx;
    clock_previous = {clock};
  end
"""

LATCH_BODY = """\
  always @({events}) begin
    if ({enable} === 1'b1)
      {state} <= next_state;
    else if ({enable} !== 1'b0 && {state} !== next_state)
      {state} <= 1'bx;
  end
"""

ASYNCHRONOUS = """\
if (clear === 1'b1 && preset === 1'b1)
      {state} <= {both};
    else if (clear === 1'b1)
      {state} <= 1'b0;
    else if (preset === 1'b1)
      {state} <= 1'b1;
    else if ((clear !== 1'b0 && {state} !== 1'b0) || (preset !== 1'b0 && {state} !== 1'b1))
      {state} <= 1'bx;
    else """


# Clock gate with its latch open while the clock is low and the test pin ORed ahead of it.
# Blocking updates keep the gated clock in the same region as the clock it follows, so that
# flops behind the gate sample their inputs before any nonblocking update.
CLOCK_GATE_BODY = """\
  reg IQ;
  wire enable = {enable} | {test};
  always @({clock} or enable) begin
    if ({clock} === 1'b0)
      IQ = enable;
    else if ({clock} !== 1'b1 && IQ !== enable)
      IQ = 1'bx;
  end
  assign {output} = {clock} & IQ;
"""


def clock_gate_pins(cell):
    roles = {}
    for role in ("clock", "enable", "test", "out"):
        names = [pin["name"] for pin in cell["pins"] if pin.get(f"clock_gate_{role}_pin") == "true"]
        if len(names) > 1 or (role != "test" and not names):
            raise LibertyError(f"cell {cell['name']}: {len(names)} clock gate {role} pins")
        roles[role] = names[0] if names else None
    return roles


# Hold the statetable of a clock gate to the model, row by row
def check_clock_gate_table(cell, roles):
    heading, table = cell.get("table") or (None, None)
    if not heading or not table:
        raise LibertyError(f"cell {cell['name']}: clock gate without a statetable")
    inputs = heading.replace('"', "").split(",")[0].split()
    for row in table.split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise LibertyError(f"cell {cell['name']}: cannot parse statetable row '{row.strip()}'")
        levels = dict(zip(inputs, fields[0]))
        clock = levels.get(roles["clock"])
        enable = levels.get(roles["enable"], "-")
        test = levels.get(roles["test"], "L") if roles["test"] else "L"
        if clock == "H":
            expected = "N"
        elif "H" in (enable, test):
            expected = "H"
        elif enable == "L" and test == "L":
            expected = "L"
        else:
            expected = None
        if clock not in ("L", "H") or fields[2] != [expected]:
            raise LibertyError(f"cell {cell['name']}: statetable row '{row.strip()}' does not match "
                               f"a latch that is open while the clock is low")


def write_clock_gate(cell):
    if cell["clock_gate"] != "latch_posedge_precontrol":
        raise LibertyError(f"cell {cell['name']}: clock gate style {cell['clock_gate']} is not modeled")
    roles = clock_gate_pins(cell)
    check_clock_gate_table(cell, roles)
    ports = [pin["name"] for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    inputs = [pin["name"] for pin in cell["pins"] if pin["direction"] == "input"]
    lines = [f"module {cell['name']} ({', '.join(ports)});",
             f"  input {', '.join(inputs)};",
             f"  output {roles['out']};",
             CLOCK_GATE_BODY.format(clock=roles["clock"], enable=roles["enable"],
                                    test=roles["test"] or "1'b0", output=roles["out"]).rstrip("\n"),
             "endmodule"]
    return "\n".join(lines) + "\n"


def write_cell(cell):
    if cell["clock_gate"]:
        return write_clock_gate(cell)
    inputs = [pin["name"] for pin in cell["pins"] if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
    ports = [pin["name"] for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    if outputs:
        lines.append(f"  output {', '.join(pin['name'] for pin in outputs)};")

    storage = cell["storage"]
    if storage:
        state, inverse = storage["variables"]
        lines.append(f"  reg {state};")
        if any(inverse in names_in(parse_expression(pin["function"])) for pin in outputs):
            lines.append(f"  wire {inverse} = ~{state};")
        if storage["kind"] == "ff":
            next_state = parse_expression(storage["next_state"])
            clock = parse_expression(storage["clocked_on"])
            lines.append("  reg clock_previous;")
            clock_name = to_verilog(clock) if clock[0] == "name" else "clock"
            if clock_name == "clock":
                lines.append(f"  wire clock = {to_verilog(clock)};")
        else:
            next_state = parse_expression(storage["data_in"])
            clock = parse_expression(storage["enable"])
            clock_name = to_verilog(clock) if clock[0] == "name" else "enable"
            if clock_name == "enable":
                lines.append(f"  wire enable = {to_verilog(clock)};")
        lines.append(f"  wire next_state = {to_verilog(next_state)};")

        events = [clock_name]
        asynchronous = ""
        if "clear" in storage or "preset" in storage:
            if storage["kind"] != "ff":
                raise LibertyError(f"cell {cell['name']}: latch with clear or preset is not modeled")
            lines.append(f"  wire clear = {to_verilog(parse_expression(storage.get('clear', '0')))};")
            lines.append(f"  wire preset = {to_verilog(parse_expression(storage.get('preset', '0')))};")
            both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'bx"}
            asynchronous = ASYNCHRONOUS.format(state=state,
                                               both=both[storage.get("clear_preset_var1", "X")])
            events += ["clear", "preset"]
            # The complement is modeled as ~state, which is wrong only when both are asserted
            for pin in outputs:
                if inverse in names_in(parse_expression(pin["function"])) and "clear" in storage \
                        and "preset" in storage:
                    raise LibertyError(f"cell {cell['name']}: output uses {inverse} with clear and preset")
        if storage["kind"] == "ff":
            lines.append(FLOP_BODY.format(events=" or ".join(events), asynchronous=asynchronous,
                                          clock=clock_name, state=state).rstrip("\n"))
        else:
            lines.append(LATCH_BODY.format(events=" or ".join(events + ["next_state"]),
                                           enable=clock_name, state=state).rstrip("\n"))

    for pin in outputs:
        lines.append(f"  assign {pin['name']} = {to_verilog(parse_expression(pin['function']))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Pin facts that the chain tracer needs: buffers, inverters and scan flops
def describe_cell(cell):
    pins = {pin["name"]: pin["direction"] for pin in cell["pins"]
            if pin["direction"] in ("input", "output")}
    facts = {"pins": pins, "kind": "other"}
    outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
    inputs = [name for name, direction in pins.items() if direction == "input"]
    storage = cell["storage"]
    if storage is None and len(outputs) == 1 and len(inputs) == 1 and outputs[0]["function"]:
        tree = parse_expression(outputs[0]["function"])
        if tree == ("name", inputs[0]):
            facts.update(kind="buffer", input=inputs[0], output=outputs[0]["name"])
        elif tree == ("not", ("name", inputs[0])):
            facts.update(kind="inverter", input=inputs[0], output=outputs[0]["name"])
    elif storage and storage["kind"] == "ff" and "SI" in pins and "SE" in pins and len(outputs) == 1:
        clock = parse_expression(storage["clocked_on"])
        next_state = parse_expression(storage["next_state"])
        output = parse_expression(outputs[0]["function"])
        state, inverse = storage["variables"]
        scan_values = []
        for value in (0, 1):
            values = {name: 0 for name in pins}
            values.update(SE=1, SI=value)
            stored = evaluate(next_state, values)
            values.update({state: stored, inverse: 1 - stored})
            scan_values.append(evaluate(output, values))
        if scan_values in ([0, 1], [1, 0]) and len(names_in(clock)) == 1:
            facts.update(kind="scan_flop", input="SI", output=outputs[0]["name"],
                         inverting=scan_values == [1, 0], clock=names_in(clock).pop(),
                         clock_inverted=clock[0] == "not")
    elif cell["clock_gate"]:
        roles = clock_gate_pins(cell)
        facts.update(kind="clock_gate", input=roles["clock"], output=roles["out"])
    return facts


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of standard cells from Liberty")
    parser.add_argument("--verilog", required=True, help="model file to write")
    parser.add_argument("--cells", required=True, help="JSON table of cell pins to write")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.libraries:
        library = read_library(path)
        print(f"liberty_models: {os.path.basename(path)}: {len(library)} cells")
        for name, cell in library.items():
            cells.setdefault(name, cell)
    if not cells:
        raise LibertyError("no cells in the libraries")

    modeled = []
    skipped = []
    for name in sorted(cells):
        cell = cells[name]
        outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
        if cell["clock_gate"] == "latch_posedge_precontrol":
            modeled.append(name)
        elif cell["statetable"] or any(not pin["function"] for pin in outputs):
            skipped.append(name)
        else:
            modeled.append(name)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.verilog)), exist_ok=True)
    with open(arguments.verilog, "w") as verilog:
        verilog.write("// Cell models written by tests/gate/liberty_models.py from\n")
        for path in arguments.libraries:
            verilog.write(f"// {os.path.basename(path)}\n")
        verilog.write("`timescale 1ps/1ps\n\n")
        for name in modeled:
            verilog.write(write_cell(cells[name]) + "\n")
    with open(arguments.cells, "w") as table:
        json.dump({name: dict(describe_cell(cells[name]), modeled=name in modeled) for name in cells},
                  table, indent=1, sort_keys=True)
    print(f"liberty_models: wrote {len(modeled)} models to {arguments.verilog}")
    if skipped:
        print(f"liberty_models: no model for {len(skipped)} cells without a function: {' '.join(skipped)}")


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError) as error:
        print(f"liberty_models: FAIL {error}")
        sys.exit(1)
