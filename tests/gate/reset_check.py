# Four-state reset simulation of a gate netlist
import argparse
import os
import re
import subprocess
import sys
import time

from gate_netlist import NetlistError, display, read_netlist

# Handshake and status outputs, which must be known once reset has acted
CONTROL_OUTPUTS = ["desc_ready", "axi_arvalid", "axi_rready", "cmd_valid", "reg_ack"]

# Outputs that are not checked, with the reason
LEFT_OUT = {
    "axi_araddr": "read address, qualified by axi_arvalid",
    "axi_arlen": "burst length, qualified by axi_arvalid",
    "cmd_data": "command payload, qualified by cmd_valid",
    "reg_rdata": "register read data, qualified by reg_ack",
    "scan_out": "test output, driven by the last flop of each scan chain, which need not be reset",
}

# Values held on the inputs, with both resets driven by the testbench.
# Ready inputs are held high as an idle sink would hold them, and every other input low.
CLOCKS = {"clk_core": 1250, "clk_reg": 10000}
RESETS = ["rst_core_n", "rst_reg_n"]
INPUTS = {
    "desc_valid": "0",
    "desc_data": "0",
    "axi_arready": "1",
    "axi_rvalid": "0",
    "axi_rdata": "0",
    "axi_rresp": "0",
    "axi_rlast": "0",
    "cmd_ready": "1",
    "reg_req": "0",
    "reg_write": "0",
    "reg_addr": "0",
    "reg_wdata": "0",
    "scan_en": "0",
    "scan_in": "0",
}

RTL_PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", re.M)
RESULT = re.compile(r"^reset_tb: (PASS|FAIL)\b")


class CheckError(Exception):
    pass


def rtl_ports(path):
    with open(path) as source:
        text = source.read()
    header = text.split(");", 1)[0]
    ports = {}
    for direction, msb, lsb, name in RTL_PORT.findall(header):
        ports[name] = (direction, (int(msb), int(lsb)) if msb else None)
    if not ports:
        raise CheckError(f"{path}: no ports found")
    return ports


# Hold the netlist and these tables to the RTL port list
def check_ports(rtl, netlist):
    problems = []
    for name, (direction, bus) in rtl.items():
        if netlist.get(name) != (direction, bus):
            problems.append(f"port {name} is {netlist.get(name)} in the netlist but {(direction, bus)} in the RTL")
        if direction == "output" and (name in CONTROL_OUTPUTS) == (name in LEFT_OUT):
            problems.append(f"output {name} must be either checked or left out with a reason")
        if direction == "input" and [name in CLOCKS, name in RESETS, name in INPUTS].count(True) != 1:
            problems.append(f"input {name} needs exactly one role (clock, reset or held value)")
    for name in set(netlist) - set(rtl):
        problems.append(f"port {name} of the netlist is not in the RTL")
    for name in set(CONTROL_OUTPUTS) | set(LEFT_OUT) | set(CLOCKS) | set(RESETS) | set(INPUTS):
        if name not in rtl:
            problems.append(f"port {name} of the check is not in the RTL")
    if problems:
        raise CheckError("; ".join(problems))


def width(bus):
    return "" if bus is None else f"[{bus[0]}:{bus[1]}] "


def hierarchical(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def write_testbench(path, ports, macros, arguments):
    reset_time = arguments.reset_cycles * CLOCKS["clk_reg"]
    check_time = arguments.settle_cycles * CLOCKS["clk_reg"]
    end_time = reset_time + arguments.run_cycles * CLOCKS["clk_reg"]
    lines = ["// Reset testbench, written by tests/gate/reset_check.py", "", "`timescale 1ps/1ps", "",
             "module reset_tb;", ""]
    for name, (direction, bus) in ports.items():
        kind = "logic" if direction == "input" else "wire "
        lines.append(f"  {kind} {width(bus)}{name};")
    connections = ",\n".join(f"    .{name} ({name})" for name in ports)
    lines += ["", "  conduit_icg dut (", connections, "  );", ""]

    lines += ["  // Hold the inputs idle and assert both resets",
              "  initial begin"]
    lines += [f"    {name} = '{value};" for name, value in INPUTS.items()]
    lines += [f"    {name} = 1'b0;" for name in RESETS]
    lines += [f"    #{reset_time};"]
    lines += [f"    {name} = 1'b1;" for name in RESETS]
    lines += [f"    $display(\"reset_tb: %0t ps: resets released\", $time);", "  end", ""]

    # Leave each clock unknown for a while, then start it low, offset from the other
    for index, (name, period) in enumerate(CLOCKS.items()):
        lines += [f"  // Run {name}", "  initial begin", f"    #{100 + 300 * index} {name} = 1'b0;",
                  f"    forever #{period // 2} {name} = ~{name};", "  end", ""]

    checked = " ".join(CONTROL_OUTPUTS)
    lines += ["  // Sample the control outputs on every falling edge of either clock",
              f"  localparam int OUTPUTS = {len(CONTROL_OUTPUTS)};",
              "  logic values [OUTPUTS];",
              f"  string names [OUTPUTS] = '{{{', '.join(f'{chr(34)}{name}{chr(34)}' for name in CONTROL_OUTPUTS)}}};",
              "  int unknown [OUTPUTS];",
              "  time first_unknown [OUTPUTS];",
              "  time last_unknown [OUTPUTS];",
              "  int samples;",
              "  int core_cycles;",
              "",
              "  always @(posedge clk_core) core_cycles++;",
              "",
              "  task automatic sample(input bit report);",
              "    int known;"]
    lines += [f"    values[{index}] = {name};" for index, name in enumerate(CONTROL_OUTPUTS)]
    lines += ["    known = 0;",
              "    for (int index = 0; index < OUTPUTS; index++) begin",
              "      if ($isunknown(values[index])) begin",
              "        if (unknown[index] == 0) first_unknown[index] = $time;",
              "        last_unknown[index] = $time;",
              "        unknown[index]++;",
              "      end else begin",
              "        known++;",
              "      end",
              "    end",
              f"    if ($time >= {check_time}) samples++;",
              "    if (report && core_cycles % 40 == 0) begin",
              "      $display(\"reset_tb: %0t ps: core cycle %0d, %0d of %0d control outputs known (%s = %b)\",",
              f"               $time, core_cycles, known, OUTPUTS, \"{checked}\",",
              f"               {{{', '.join(CONTROL_OUTPUTS)}}});",
              "      $fflush;",
              "    end",
              "  endtask",
              "",
              "  always @(negedge clk_core) sample(1'b1);",
              "  always @(negedge clk_reg) sample(1'b0);",
              ""]

    # The macro model takes an unknown enable as inactive, so an unknown enable is caught here instead.
    # Each pin is tested alone, because Icarus 13 once took a known concatenation of two such pins as unknown.
    lines += ["  // Sample the enables of every macro on every falling edge of the core clock",
              "  int macro_unknown;",
              "  string macro_first;",
              "",
              "  always @(negedge clk_core) begin",
              f"    if ($time >= {check_time}) begin"]
    for name in macros:
        instance = hierarchical(name)
        lines += [f"      if ($isunknown({instance}.ren_in) || $isunknown({instance}.wen_in)) begin",
                  "        macro_unknown++;",
                  f"        if (macro_first == \"\") macro_first = \"{display(name)}\";",
                  "      end"]
    lines += ["    end", "  end", ""]

    # Count the unknown bits of the outputs left out, for the record only
    lines += ["  // Report once the run is over",
              "  initial begin",
              "    int failed;",
              "    int payload;",
              f"    #{end_time};",
              "    failed = 0;",
              "    for (int index = 0; index < OUTPUTS; index++) begin",
              f"      if (unknown[index] != 0 && last_unknown[index] >= {check_time}) begin",
              "        failed++;",
              "        $display(\"reset_tb: FAIL %s is unknown in %0d samples, from %0t ps to %0t ps\",",
              "                 names[index], unknown[index], first_unknown[index], last_unknown[index]);",
              "      end else if (unknown[index] != 0) begin",
              "        $display(\"reset_tb: %s is last unknown at %0t ps\", names[index], last_unknown[index]);",
              "      end else begin",
              "        $display(\"reset_tb: %s is known throughout\", names[index]);",
              "      end",
              "    end",
              "    payload = 0;"]
    for name in LEFT_OUT:
        lines.append(f"    foreach ({name}[bit_index]) payload += $isunknown({name}[bit_index]);"
                     if ports[name][1] else f"    payload += $isunknown({name});")
    bits = sum(abs(ports[name][1][0] - ports[name][1][1]) + 1 if ports[name][1] else 1 for name in LEFT_OUT)
    lines += [f"    $display(\"reset_tb: %0d of {bits} bits of the unchecked outputs are unknown at the end\", payload);",
              "    if (macro_unknown != 0) begin",
              "      $display(\"reset_tb: FAIL %0d samples of macro enables are unknown, first in %s\",",
              "               macro_unknown, macro_first);",
              "      failed++;",
              "    end else begin",
              f"      $display(\"reset_tb: the enables of {len(macros)} macros are known from {check_time} ps\");",
              "    end",
              f"    if (samples == 0) begin",
              "      $display(\"reset_tb: FAIL no sample was taken after reset had acted\");",
              "      failed++;",
              "    end",
              "    if (failed != 0)",
              f"      $display(\"reset_tb: FAIL %0d findings after {check_time} ps\", failed);",
              "    else",
              f"      $display(\"reset_tb: PASS %0d control outputs and {len(macros)} macro enable pairs known \\",
              f"in %0d samples from {check_time} ps to {end_time} ps\", OUTPUTS, samples);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def run(command, log, timeout):
    started = time.monotonic()
    print(f"reset_check: running {' '.join(command[:2])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                output.write(line)
                if line.startswith("reset_tb:") or "error" in line.lower():
                    print(line.rstrip(), flush=True)
            process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if process.returncode != 0:
        raise CheckError(f"{command[0]} exited with {process.returncode}, see {log}")
    print(f"reset_check: {command[0]} took {time.monotonic() - started:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Simulate reset of a gate netlist from an all-unknown state")
    parser.add_argument("--rtl", required=True, help="RTL of the top module, for its port list")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the testbench, build and logs")
    parser.add_argument("--reset-cycles", type=int, default=10, help="clk_reg cycles with resets asserted")
    parser.add_argument("--settle-cycles", type=int, default=6,
                        help="clk_reg cycles after which reset has acted and checking starts")
    parser.add_argument("--run-cycles", type=int, default=24, help="clk_reg cycles after reset release")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the compile and for the run")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    if not 4 <= arguments.settle_cycles < arguments.reset_cycles or arguments.run_cycles < 1:
        raise CheckError("the settle cycles must be at least 4 and fewer than the reset cycles")

    started = time.monotonic()
    for path in [arguments.netlist, arguments.rtl] + arguments.models:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    os.makedirs(arguments.work, exist_ok=True)
    print(f"reset_check: reading {arguments.netlist}", flush=True)
    netlist = read_netlist(arguments.netlist)
    if netlist.module != "conduit_icg":
        raise CheckError(f"{arguments.netlist} holds {netlist.module}, not conduit_icg")
    rtl = rtl_ports(arguments.rtl)
    netlist_ports = {name: (direction, bus) for name, (direction, bus) in netlist.ports.items()}
    check_ports(rtl, netlist_ports)
    print(f"reset_check: {len(netlist.instances)} instances, checking {', '.join(CONTROL_OUTPUTS)}")
    for name, reason in LEFT_OUT.items():
        print(f"reset_check: not checked: {name} ({reason})")

    testbench = os.path.join(arguments.work, "reset_tb.sv")
    macros = [name for cell, name, _ in netlist.instances if cell == "fakeregfile_128x64"]
    print(f"reset_check: watching the enables of {len(macros)} macros")
    write_testbench(testbench, rtl, macros, arguments)
    binary = os.path.join(arguments.work, "reset_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    run(["iverilog", "-g2012", "-o", binary, "-s", "reset_tb", testbench, arguments.netlist] + arguments.models,
        os.path.join(arguments.work, "compile.log"), arguments.timeout)
    log = os.path.join(arguments.work, "run.log")
    run(["vvp", "-n", binary], log, arguments.timeout)

    with open(log) as lines:
        results = [match.group(1) for match in map(RESULT.match, lines) if match]
    print(f"reset_check: {time.monotonic() - started:.0f} s in all")
    if results == ["PASS"]:
        print(f"reset_check: PASS {arguments.netlist}")
        return
    if "FAIL" not in results:
        raise CheckError(f"no result in {log}")
    print(f"reset_check: FAIL {arguments.netlist}")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, NetlistError, OSError) as error:
        print(f"reset_check: FAIL {error}")
        sys.exit(1)
