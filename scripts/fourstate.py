#!/usr/bin/env python3
# Power-on unknowns check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


# Run one simulation and count its pass and fail lines
def simulate(label, command, log_path):
    print(f"fourstate: {label}: simulating, log in {log_path}", flush=True)
    with open(os.path.dirname(log_path) + f"/{label}_command.txt", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    passed = 0
    failed = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            result = re.match(r"^fourstate: (PASS|FAIL) ", line)
            if result:
                passed += result.group(1) == "PASS"
                failed += result.group(1) == "FAIL"
            if line.startswith("fourstate:") or "error" in line.lower():
                print(f"{label}: {line.rstrip()}", flush=True)
        status = process.wait()
    if passed + failed == 0:
        failed = 1
        print(f"fourstate: {label}: FAIL no results, simulator exit {status}", flush=True)
    elif status != 0 and failed == 0:
        failed = 1
        print(f"fourstate: {label}: FAIL simulator exit {status}", flush=True)
    return passed, failed


# Write the module that gives the testbench each listed register.
# Probes are (register, reference, inverted).
def write_registers(path, probes):
    lines = ["// Registers of the four-state run, written by scripts/fourstate.py", "",
             "module fourstate_registers;", "",
             f"    logic [{max(len(probes), 1) - 1}:0] value;", ""]
    if not probes:
        lines.append("    assign value = 1'b0;")
    for index, (register, reference, inverted) in enumerate(probes):
        lines.append(f"    assign value[{index}] = {'~' if inverted else ''}({reference});")
    lines += ["", "    function automatic int size();", f"        return {len(probes)};", "    endfunction", "",
              "    function automatic string name(int index);", "        case (index)"]
    for index, (register, reference, inverted) in enumerate(probes):
        lines.append(f'            {index}: return "{register}";')
    lines += ['            default: return "";', "        endcase", "    endfunction", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Find the flop that holds each register in the top netlist, by the
# register's name and the suffix that synthesis may add, and its output pin
def netlist_probes(path, registers):
    with open(path) as handle:
        text = handle.read()
    probes = []
    for register in registers:
        pattern = re.compile(r"^\s*\w+\s+(\\" + re.escape(register) + r"(?:\$\S*|_reg\S*)?)\s+\((.*?)\);",
                             re.MULTILINE | re.DOTALL)
        found = pattern.findall(text)
        if len(found) != 1:
            return None, f"{register} matches {len(found)} cells in {path}"
        instance, pins = found[0]
        output = re.search(r"\.(QN?)\s*\(", pins)
        if not output:
            return None, f"{register}: cell {instance} has no Q or QN pin"
        probes.append((register, f"fourstate_tb.dut.{instance} .{output.group(1)}", output.group(1) == "QN"))
    return probes, None


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of csr_indexer from power-on")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM models for the RTL run")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="run the RTL with a copy in place of one of its files")
    parser.add_argument("--simulator", required=True, help="simulator command for the RTL, without sources")
    parser.add_argument("--netlist", nargs="*", default=[], help="synthesized netlists, top level last")
    parser.add_argument("--netlist-models", nargs="*", default=[], help="SRAM models for the netlist run")
    parser.add_argument("--netlist-simulator", help="simulator command for the netlist, without sources")
    parser.add_argument("--register", action="append", default=[],
                        help="register that must be known after reset, by its RTL path under the top")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True, help="folder for the logs")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Swap any replaced RTL file for its copy
    with open(options.design) as handle:
        sources = json.load(handle)["files"]
    for entry in options.replace:
        original, copy = entry.split("=", 1)
        if original not in sources:
            sys.exit(f"fourstate: {original} is not among the RTL files")
        sources[sources.index(original)] = copy
        print(f"fourstate: RTL runs with {copy} in place of {original}", flush=True)

    # Probe the listed registers by their RTL names
    rtl_registers = os.path.join(options.work, "rtl_registers.sv")
    write_registers(rtl_registers, [(register, f"fourstate_tb.dut.{register}", False)
                                    for register in options.register])
    print(f"fourstate: {len(options.register)} registers checked besides the ports", flush=True)

    # The ports close through the two-register reset pipeline, so both runs
    # hold them to the third edge that samples the reset.
    runs = [("rtl", shlex.split(options.simulator) + options.models + sources
             + [rtl_registers, options.testbench, "+first_edge=3"])]
    if options.netlist:
        missing = [path for path in options.netlist if not os.path.exists(path)]
        if missing or not options.netlist_simulator:
            print(f"fourstate: FAIL netlist run impossible, missing {' '.join(missing) or 'simulator'}")
            print("0 passed, 1 failed")
            return 1
        probes, problem = netlist_probes(options.netlist[-1], options.register)
        if problem:
            print(f"fourstate: FAIL netlist run impossible, {problem}")
            print("0 passed, 1 failed")
            return 1
        netlist_registers = os.path.join(options.work, "netlist_registers.sv")
        write_registers(netlist_registers, probes)
        runs.append(("netlist", shlex.split(options.netlist_simulator) + options.netlist_models
                     + options.netlist + [netlist_registers, options.testbench, "+first_edge=3"]))

    passed = 0
    failed = 0
    for label, command in runs:
        run_passed, run_failed = simulate(label, command, os.path.join(options.work, f"{label}.log"))
        print(f"fourstate: {label}: {run_passed} passed, {run_failed} failed", flush=True)
        passed += run_passed
        failed += run_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
