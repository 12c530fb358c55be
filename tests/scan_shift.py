#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py
# Scan shift simulation of the routed netlist
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS = 8
CHAIN_HEADER = "# chain scan_in scan_out flops lockups inverted clocks"
ORDER_HEADER = "# chain position instance cell clock, position 0 next to scan_in"
VT_TAGS = ("R", "L", "SL")
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
GATE_SIZES = ("x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC")
LIBRARIES = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
             "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
             "SIMPLE_{vt}_TT_nldm_211120.lib.gz")


def stop(message):
    print("scan shift: FAIL " + message)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        stop(f"missing input {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        stop(f"tool {name} not found")


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        stop(f"{command[0]} exited with {result.returncode}, see {log_path}")


# --------------------------------------------------------------------------
# Chain description
# --------------------------------------------------------------------------

def read_chains(path):
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    if CHAIN_HEADER not in lines:
        stop(f"{path}: no column line '{CHAIN_HEADER}'")
    chains = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            stop(f"{path}:{number}: expected 7 fields: {line}")
        try:
            chain, flops, lockups = int(words[0]), int(words[3]), int(words[4])
        except ValueError:
            stop(f"{path}:{number}: cannot read counts: {line}")
        if words[1] != f"scan_in[{chain}]" or words[2] != f"scan_out[{chain}]":
            stop(f"{path}:{number}: chain {chain} ports are {words[1]} and {words[2]}")
        if words[5] not in ("yes", "no"):
            stop(f"{path}:{number}: inverted must be yes or no: {line}")
        inverted = words[5] == "yes"
        if inverted != (flops % 2 == 1):
            stop(f"{path}:{number}: chain {chain} has {flops} flops but inverted {words[5]}")
        if chain in chains or not 0 <= chain < CHAINS or flops < 1 or lockups < 0:
            stop(f"{path}:{number}: bad chain entry: {line}")
        chains[chain] = {"flops": flops, "lockups": lockups, "inverted": inverted}
    if sorted(chains) != list(range(CHAINS)):
        stop(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def check_order(path, chains):
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != ORDER_HEADER:
        stop(f"{path}: first line is not '{ORDER_HEADER}'")
    flops = {chain: 0 for chain in chains}
    lockups = {chain: 0 for chain in chains}
    expected = {chain: 0 for chain in chains}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit():
            stop(f"{path}:{number}: cannot read: {line}")
        chain, position = int(words[0]), int(words[1])
        if chain not in chains or position != expected[chain]:
            stop(f"{path}:{number}: chain {chain} position {position} out of order")
        expected[chain] += 1
        if words[3].startswith("SDF"):
            flops[chain] += 1
        elif words[3].startswith("DLL"):
            lockups[chain] += 1
        else:
            stop(f"{path}:{number}: {words[3]} is neither a scan flop nor a lockup latch")
    for chain, entry in chains.items():
        if (flops[chain], lockups[chain]) != (entry["flops"], entry["lockups"]):
            stop(f"chain {chain}: order lists {flops[chain]} flops and {lockups[chain]} lockups, "
                 f"description {entry['flops']} and {entry['lockups']}")


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def write_models(work, project):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    reads = []
    for vt in ("RVT", "LVT", "SLVT"):
        for name in LIBRARIES:
            path = need_file(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_" + name.format(vt=vt)))
            reads.append(f"read_liberty -ignore_miss_func {path}")
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", "; ".join(reads + [f"write_verilog -noattr {cells}"])],
        os.path.join(work, "cells.log"))

    # Liberty leaves out the clock gate, whose function is a state table
    with open(need_file(os.path.join(project, "tb", "cells", "ICGx2_ASAP7_75t_R.sv"))) as handle:
        gate = handle.read()
    gates = os.path.join(work, "gates.sv")
    with open(gates, "w") as handle:
        for vt in VT_TAGS:
            for size in GATE_SIZES:
                handle.write(gate.replace("ICGx2_ASAP7_75t_R", f"ICG{size}_ASAP7_75t_{vt}"))

    physical = os.path.join(work, "physical.v")
    with open(physical, "w") as handle:
        for vt in VT_TAGS:
            for cell in PHYSICAL_CELLS:
                handle.write(f"module {cell}_ASAP7_75t_{vt}; endmodule\n")
    return [cells, gates, physical]


# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    need_tool("yosys")
    need_tool("verilator")
    chains = read_chains(arguments.chains)
    check_order(arguments.order, chains)
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    models = write_models(work, project)
    macros = [need_file(os.path.join(project, "tb", "macros", name + ".sv"))
              for name in ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")]
    bench = need_file(os.path.join(project, "tests", "scan_shift_tb.sv"))
    netlist = os.path.abspath(need_file(arguments.netlist))

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique",
         "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
         "--Mdir", objects, "--top-module", "scan_shift_tb",
         bench, netlist, *models, *macros],
        os.path.join(work, "build.log"))

    # Random start state
    plusargs = ["+verilator+rand+reset+2", "+verilator+seed+7"]
    for chain, entry in sorted(chains.items()):
        plusargs += [f"+length{chain}={entry['flops']}", f"+invert{chain}={int(entry['inverted'])}"]
    log_path = os.path.join(work, "run.log")
    result = subprocess.run([os.path.join(objects, "Vscan_shift_tb"), *plusargs],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout)
    passed = 0
    for line in result.stdout.splitlines():
        if line.startswith("chain "):
            print(line)
            if re.match(r"chain \d+ pass: ", line):
                passed += 1
    if result.returncode != 0 or passed != CHAINS:
        stop(f"{passed} of {CHAINS} chains shift correctly, see {log_path}")
    print(f"scan shift: PASS, {CHAINS} chains of "
          f"{min(entry['flops'] for entry in chains.values())} to "
          f"{max(entry['flops'] for entry in chains.values())} flops")


if __name__ == "__main__":
    main()
