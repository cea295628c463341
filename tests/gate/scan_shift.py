# Scan shift simulation of a gate netlist
import argparse
import json
import os
import re
import subprocess
import sys
import time

CHAINS = 8
RESULT = re.compile(r"scan_shift_tb: (PASS|FAIL) \d+ (?:of \d+ )?chains")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    started = time.monotonic()
    print(f"scan_shift: running {' '.join(command[:2])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                output.write(line)
                if line.startswith(("scan_shift_tb:", "FATAL")) or "error" in line.lower():
                    print(line.rstrip(), flush=True)
            process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    print(f"scan_shift: {command[0]} took {time.monotonic() - started:.0f} s", flush=True)
    return process.returncode


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every traced scan chain")
    parser.add_argument("--chains", required=True, help="chain description from scan_chains.py")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro models")
    parser.add_argument("--work", required=True, help="folder for the build and logs")
    parser.add_argument("--extra", type=int, default=64,
                        help="cycles shifted after the longest chain has filled, each one a checked bit")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the compile and for the run")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    started = time.monotonic()
    for path in [arguments.netlist, arguments.chains, arguments.testbench] + arguments.models:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    with open(arguments.chains) as source:
        chains = json.load(source)["chains"]
    numbers = sorted(chain["chain"] for chain in chains)
    if numbers != list(range(CHAINS)):
        raise CheckError(f"{arguments.chains} describes chains {numbers}, the testbench needs 0 to {CHAINS - 1}")

    falling = [chain["chain"] for chain in chains if chain["edge"] != "rising"]
    if falling:
        raise CheckError(f"chains {falling} shift on the falling edge, which the testbench does not drive")

    plusargs = [f"+extra={arguments.extra}"]
    for chain in chains:
        number = chain["chain"]
        plusargs += [f"+length{number}={chain['length']}", f"+inverting{number}={int(chain['inverting'])}",
                     f"+inversions{number}={chain['inversions']}", f"+clock{number}={chain['clock']}"]
        print(f"scan_shift: chain {number}: {chain['length']} flops on {chain['edge']} {chain['clock']}, "
              f"{chain['inversions']} inversions", flush=True)

    os.makedirs(arguments.work, exist_ok=True)
    binary = os.path.join(arguments.work, "scan_shift_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", arguments.testbench, arguments.netlist]
    if run(command + arguments.models, os.path.join(arguments.work, "compile.log"), arguments.timeout) != 0:
        raise CheckError(f"iverilog failed, see {os.path.join(arguments.work, 'compile.log')}")
    log = os.path.join(arguments.work, "run.log")
    code = run(["vvp", "-n", binary] + plusargs, log, arguments.timeout)

    with open(log) as lines:
        results = [match.group(1) for match in map(RESULT.search, lines) if match]
    print(f"scan_shift: {time.monotonic() - started:.0f} s in all")
    if results == ["PASS"] and code == 0:
        print(f"scan_shift: PASS {arguments.netlist}")
        return
    if "FAIL" not in results:
        raise CheckError(f"vvp exited with {code} and no result in {log}")
    print(f"scan_shift: FAIL {arguments.netlist}")
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
