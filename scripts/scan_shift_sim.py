#!/usr/bin/env python3
import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_steps import MACRO_MODELS, ROOT, Check  # noqa: E402
from gate_netlist import Netlist, cell_directions  # noqa: E402
from kit_cell_models import write_models  # noqa: E402
from scan_chains import CHAINS, ChainTracer  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "gate", "scan_shift_tb.v")
CLOCK_TO_QN_NS = 0.1
# Cycles of shifting after the longest chain is full: 2^-200 is the chance that a wrong length matches.
WINDOW = 200
SEED = 1
check = Check("SCAN-SIM")


def write_netlist(database, work, timeout):
    """write_verilog from the database, so the chains are read as the layout holds them."""
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    check.run(["openroad", "-no_init", "-exit", script], os.path.join(work, "write_netlist.log"), timeout)
    if not os.path.isfile(netlist):
        check.fail(f"openroad wrote no netlist from {database}")
    return netlist


def measured_chain(inputs, outputs, chain, cycles):
    """The delay in edges and the inversion with which scan_out follows scan_in, or the reason it does not."""
    sent = [word[CHAINS - 1 - chain] for word in inputs]
    seen = [word[CHAINS - 1 - chain] for word in outputs]
    # A record is taken before the next pattern bit is applied, so even a chain without flops shows a delay of 1.
    for delay in range(1, cycles - WINDOW + 1):
        if seen[delay] not in "01":
            continue
        inversion = int(seen[delay]) ^ int(sent[0])
        if all(seen[edge] in "01" and int(seen[edge]) ^ inversion == int(sent[edge - delay])
               for edge in range(delay, cycles + 1)):
            return delay, inversion, None
    tail = "".join(seen[-WINDOW:])
    if set(tail) <= {"x", "z"}:
        return None, None, f"scan_out[{chain}] is unknown in the last {WINDOW} cycles"
    if len(set(tail)) == 1:
        return None, None, f"scan_out[{chain}] is stuck at {tail[0]}"
    return None, None, f"scan_out[{chain}] follows scan_in[{chain}] at no delay up to {cycles - WINDOW} edges"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a placed or final database.")
    parser.add_argument("design", help="OpenROAD database (.odb), or a netlist (.v) written from one")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_sim"), help="folder for the netlist, bench files and logs")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for each tool")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # NETLIST
    if not os.path.isfile(arguments.design):
        check.fail(f"no database or netlist at {arguments.design}")
    if arguments.design.endswith(".odb"):
        netlist_path = write_netlist(arguments.design, arguments.work, arguments.timeout)
    elif arguments.design.endswith(".v"):
        netlist_path = os.path.abspath(arguments.design)
    else:
        check.fail(f"{arguments.design} is neither an .odb database nor a .v netlist")
    print(f"netlist: {netlist_path}")

    # CELL MODELS
    models = os.path.join(arguments.work, "cells.v")
    try:
        model_texts = [write_models(flow_home, models, CLOCK_TO_QN_NS)]
    except (OSError, ValueError) as error:
        check.fail(str(error))
    for path in MACRO_MODELS:
        with open(path) as handle:
            model_texts.append(handle.read())

    # CHAINS IN THE NETLIST
    try:
        tracer = ChainTracer(Netlist(netlist_path), cell_directions(model_texts))
    except (KeyError, ValueError, IndexError) as error:
        check.fail(f"netlist {netlist_path} not read: {error}")
    chains, scan_flops = tracer.check()
    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump([{key: value for key, value in chain.items() if key != "flops"} if chain else None for chain in chains],
                  handle, indent=1)
    print(f"netlist: {scan_flops} scan flops, {sum(chain['length'] for chain in chains if chain)} on traced chains, "
          f"{tracer.spare_count} unused spare flops outside them")
    problems = list(tracer.problems)

    # PATTERN
    known = [chain["length"] for chain in chains if chain]
    cycles = (max(known) if known else scan_flops) + WINDOW
    generator = random.Random(SEED)
    inputs = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    pattern = os.path.join(arguments.work, "scan_in.txt")
    record = os.path.join(arguments.work, "scan_out.txt")
    with open(pattern, "w") as handle:
        handle.write("\n".join(inputs) + "\n")
    if os.path.exists(record):
        os.remove(record)

    # SHIFT SIMULATION
    # Icarus, because the kit's flop and clock gate models are UDP tables.
    program = os.path.join(arguments.work, "scan_shift.vvp")
    check.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", BENCH, netlist_path, models] + MACRO_MODELS,
              os.path.join(arguments.work, "compile.log"), arguments.timeout)
    simulation_log = os.path.join(arguments.work, "simulation.log")
    check.run(["vvp", "-n", program, f"+pattern={pattern}", f"+record={record}", f"+cycles={cycles}"],
              simulation_log, arguments.timeout)
    with open(simulation_log) as handle:
        if f"SCAN-TB DONE {cycles} cycles" not in handle.read():
            check.fail(f"the shift bench did not finish (log {simulation_log})")
    with open(record) as handle:
        outputs = [line.strip().lower() for line in handle if line.strip()]
    if len(outputs) != cycles + 1 or any(len(word) != CHAINS for word in outputs):
        check.fail(f"{record} holds {len(outputs)} records, expected {cycles + 1} of {CHAINS} bits")

    # JUDGEMENT
    print(f"shift: {cycles} cycles at 10 ns, scan_en 1")
    print("chain  netlist flops  parity  shift flops  parity  result")
    for chain in range(CHAINS):
        traced = chains[chain]
        delay, inversion, reason = measured_chain(inputs, outputs, chain, cycles)
        if reason:
            problems.append(f"chain {chain}: {reason}")
        elif traced and (delay, inversion) != (traced["length"], traced["parity"]):
            problems.append(f"chain {chain}: shifts through {delay} flops with parity {inversion}, "
                            f"the netlist has {traced['length']} flops with parity {traced['parity']}")
        ok = traced and not reason and (delay, inversion) == (traced["length"], traced["parity"])
        print(f"{chain:5}  {traced['length'] if traced else '-':>13}  {traced['parity'] if traced else '-':>6}"
              f"  {delay if delay is not None else '-':>11}  {inversion if inversion is not None else '-':>6}"
              f"  {'pass' if ok else 'FAIL'}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        check.fail(f"{len(problems)} problems; files in {arguments.work}")
    print(f"SCAN-SIM PASS: {CHAINS} chains, {scan_flops} scan flops")


if __name__ == "__main__":
    main()
