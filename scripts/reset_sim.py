#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_steps import MACRO_MODELS, ROOT, Check  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "gate", "reset_tb.v")
# Minimum reset length from 'Clocks and reset' of the interface specification, in clk cycles.
RESET_CYCLES = 8
# The cache sweep after reset takes 256 cycles; the check runs well past its end.
CHECK_CYCLES = 400
RUNS = [("phase0", ["+phase=0"]), ("phase1", ["+phase=1"]), ("phase0_data_x", ["+phase=0", "+data_x"])]
check = Check("RESET-SIM")


def rtl_files(replacements):
    """The RTL that design.json lists, in its order, with any file swapped for a scratch copy."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        for path in sorted(glob.glob(os.path.join(ROOT, pattern))):
            relative = os.path.relpath(path, ROOT)
            if relative not in files:
                files.append(relative)
    for original, copy in replacements.items():
        if original not in files:
            check.fail(f"{original} is not one of the RTL files of design.json")
        files[files.index(original)] = os.path.abspath(copy)
    return files


def flatten(files, work, timeout):
    """A flat netlist of generic gates: Icarus 13 does not read the RTL's named struct assignment patterns.

    dffunmap turns enable and reset flops into plain flops behind multiplexers, so an unknown enable
    gives an unknown register in Icarus instead of holding the old value.
    """
    netlist = os.path.join(work, "mre_flat.v")
    script = os.path.join(work, "flatten.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {' '.join(MACRO_MODELS)}\n")
        handle.write(f"read_slang {' '.join(files)} --top mre\n")
        handle.write("hierarchy -check -top mre\n")
        handle.write("synth -top mre -flatten -noabc\n")
        handle.write("dffunmap\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    # The RTL paths count from the project root.
    check.run(["yosys", "-q", "-l", os.path.join(work, "flatten.log"), script], os.path.join(work, "flatten.out"), timeout,
              cwd=ROOT)
    if not os.path.isfile(netlist):
        check.fail("yosys wrote no netlist")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_sim"), help="folder for the netlist and logs")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate a scratch copy in place of one RTL file")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    replacements = dict(item.split("=", 1) for item in arguments.replace)

    # FLAT NETLIST
    netlist = flatten(rtl_files(replacements), arguments.work, arguments.timeout)
    print(f"netlist: {netlist}")

    # SIMULATION
    program = os.path.join(arguments.work, "reset.vvp")
    check.run(["iverilog", "-g2012", "-o", program, "-s", "reset_tb", BENCH, netlist] + MACRO_MODELS,
              os.path.join(arguments.work, "compile.log"), arguments.timeout)
    failures = []
    for name, plusargs in RUNS:
        log = os.path.join(arguments.work, f"{name}.log")
        check.run(["vvp", "-n", program, f"+reset_cycles={RESET_CYCLES}", f"+check_cycles={CHECK_CYCLES}"] + plusargs,
                  log, arguments.timeout)
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("RESET-TB")]
        for line in lines:
            print(f"{name}: {line}")
        if not any(line.startswith("RESET-TB PASS") for line in lines) or any("FAIL" in line for line in lines):
            failures.append(name)

    if failures:
        check.fail(f"runs {', '.join(failures)}; logs in {arguments.work}")
    print(f"RESET-SIM PASS: {len(RUNS)} runs, reset {RESET_CYCLES} cycles, {CHECK_CYCLES} cycles checked after it")


if __name__ == "__main__":
    main()
