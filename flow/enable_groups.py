#!/usr/bin/env python3
# ==========================================================================
# enable_groups.py
# Enable groups of the flops and their workload write rates
# ==========================================================================

import argparse
import collections
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

PROBE_PREFIX = "enable_probe_"


def stop(message):
    print("enable groups: FAIL " + message)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        stop(f"{name} not found")


def run(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(f"{os.path.basename(command[0])} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def synthesize(root, rtl, design, work):
    cells = sorted(os.path.join(root, "tb", "cells", name) for name in os.listdir(os.path.join(root, "tb", "cells"))
                   if name.endswith(".sv"))
    macros = [need_file(os.path.join(root, "tb", "macros", name + ".sv")) for name in design["macros"]]
    sources = [need_file(os.path.join(rtl, os.path.basename(name))) for name in design["files"]]
    if not cells:
        stop("no cell models in tb/cells")

    scripts = tempfile.mkdtemp(prefix="yosys_", dir=work)
    netlist = os.path.join(work, "flat.json")
    script = os.path.join(scripts, "enable_groups.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -sv -lib {' '.join(macros + cells)}\n")
        handle.write(f"read_slang --top {design['top']} {' '.join(sources)}\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        handle.write("opt\n")
        handle.write("memory\n")
        handle.write("opt\n")
        handle.write("opt_dff\n")
        handle.write("wreduce\n")
        handle.write("opt_clean\n")
        handle.write("stat\n")
        handle.write(f"write_json {netlist}\n")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), script], os.path.join(work, "yosys.out"))

    with open(need_file(netlist)) as handle:
        netlist_data = json.load(handle)
    if design["top"] not in netlist_data.get("modules", {}):
        stop(f"{netlist} holds no module {design['top']}")
    return netlist_data, scripts


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name.startswith(PROBE_PREFIX):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index, len(net["bits"])))
    return names


def best_name(bit, names, source=None):
    """Name of a net bit, preferring the instance whose source file made the flop."""
    candidates = names.get(bit)
    if not candidates:
        return None
    instance = None
    if source:
        module_name = re.sub(r"\.sv$", "", os.path.basename(source.split(":")[0]))
        instance = "u_" + re.sub(r"^awc_", "", module_name)

    def rank(candidate):
        path = candidate[0].split(".")
        owner = len(path) > 1 and path[-2] == instance
        return (not owner, len(path), len(candidate[0]), candidate[0])
    return min(candidates, key=rank)


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                driven[bit] = (name, cell)
    return driven


def describe_bit(bit, names, driven, depth=0, source=None):
    named = best_name(bit, names, source)
    if named:
        name, index, width = named
        return name if width == 1 else f"{name}[{index}]"
    if bit not in driven:
        return f"net {bit}"
    name, cell = driven[bit]
    operator = cell["type"].lstrip("$")
    source = cell.get("attributes", {}).get("src", "")
    if source:
        where = re.sub(r"^.*/", "", source.split("|")[0])
        return f"{operator} at " + re.sub(r"\.\d+(-\d+\.\d+)?$", "", where)
    if depth > 0:
        return operator
    inputs = []
    for port, direction in sorted(cell.get("port_directions", {}).items()):
        if direction == "input":
            inputs += [describe_bit(item, names, driven, depth + 1, source) if isinstance(item, int) else item
                       for item in cell["connections"][port]]
    return f"{operator} of " + ", ".join(dict.fromkeys(inputs))


def clock_root(bit, driven):
    gated = False
    while bit in driven:
        _, cell = driven[bit]
        if cell["type"].startswith("$") or "CLK" not in cell["connections"]:
            break
        bit = cell["connections"]["CLK"][0]
        gated = True
    return bit, gated


def find_groups(module):
    groups = collections.OrderedDict()
    for name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if not (kind.startswith("$") and "dff" in kind and "EN" in cell["connections"]):
            continue
        parameters = cell["parameters"]
        if number(parameters.get("CLK_POLARITY", 1)) != 1:
            stop(f"{name} ({kind}) is clocked on the falling edge, which the counters do not cover")
        clock = cell["connections"]["CLK"][0]
        enable = cell["connections"]["EN"][0]
        polarity = number(parameters["EN_POLARITY"]) & 1
        if not isinstance(clock, int) or not isinstance(enable, int):
            stop(f"{name} ({kind}) has a constant clock or enable")
        group = groups.setdefault((clock, enable, polarity),
                                  {"clock": clock, "enable": enable, "polarity": polarity,
                                   "bits": [], "kinds": collections.Counter(), "resets": set()})
        group["bits"] += cell["connections"]["Q"]
        group.setdefault("sources", []).extend([cell.get("attributes", {}).get("src", "")] * len(cell["connections"]["Q"]))
        group["kinds"][kind] += len(cell["connections"]["Q"])
        # Reset of a $sdffe wins over its enable, so the flop is written on either.
        if kind == "$sdffe":
            reset = cell["connections"]["SRST"][0]
            if not isinstance(reset, int):
                stop(f"{name} has a constant synchronous reset")
            group["resets"].add((reset, number(parameters["SRST_POLARITY"]) & 1))
    if not groups:
        stop("no flop with an enable found in the netlist")
    return list(groups.values())


# --------------------------------------------------------------------------
# Names and units
# --------------------------------------------------------------------------

UNITS = [
    ("u_sequencer.", "sequencer"),
    ("u_window.", "window"),
    ("u_fir.", "FIR"),
    ("u_gain.", "gain"),
    ("u_crossbar.", "crossbar"),
    ("u_bank_array.", "bank array"),
    ("u_loader.", "loader"),
    ("u_ahb_slave.", "AHB"),
    ("u_cdc.", "CDC"),
    ("u_channel.", "channel other"),
]

CHANNEL = re.compile(r"g_channel\[(\d+)\]\.")


def unit_of(name):
    if re.search(r"(^|\.)u_\w*rst\w*\.", name):
        return "reset"
    for key, unit in UNITS:
        if key in name:
            return unit
    return "top"


def register_names(group, names):
    ranges = collections.OrderedDict()
    unnamed = 0
    for bit, source in zip(group["bits"], group["sources"]):
        named = best_name(bit, names, source)
        if named is None:
            unnamed += 1
            continue
        name, index, width = named
        ranges.setdefault((name, width), set()).add(index)
    listed = [f"(unnamed x{unnamed})"] if unnamed else []
    for (name, width), indices in ranges.items():
        if width == 1:
            listed.append(name)
        elif len(indices) == width:
            listed.append(f"{name}[*]")
        elif max(indices) - min(indices) + 1 == len(indices):
            listed.append(f"{name}[{max(indices)}:{min(indices)}]")
        else:
            listed.append(f"{name}[{len(indices)} of {width}]")
    return sorted(set(listed))


# --------------------------------------------------------------------------
# Instrumented simulation
# --------------------------------------------------------------------------

def instrument(netlist_data, top, groups, clocks, work, scripts):
    module = netlist_data["modules"][top]
    for group_index, group in enumerate(groups):
        module["netnames"][f"{PROBE_PREFIX}{group_index}"] = {"bits": [group["enable"]], "hide_name": 0,
                                                          "attributes": {"keep": "00000000000000000000000000000001"}}
        for index, (bit, _) in enumerate(sorted(group["resets"])):
            module["netnames"][f"reset_probe_{group_index}_{index}"] = {
                "bits": [bit], "hide_name": 0, "attributes": {"keep": "00000000000000000000000000000001"}}
    for index, clock in enumerate(clocks):
        module["netnames"][f"clock_probe_{index}"] = {"bits": [clock], "hide_name": 0,
                                                      "attributes": {"keep": "00000000000000000000000000000001"}}
    probed = os.path.join(work, "probed.json")
    with open(probed, "w") as handle:
        json.dump(netlist_data, handle)

    verilog = os.path.join(work, "probed.v")
    script = os.path.join(scripts, "write_probed.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {probed}\n")
        handle.write("bmuxmap\n")
        handle.write("bwmuxmap\n")
        handle.write("demuxmap\n")
        handle.write(f"write_verilog -noattr {verilog}\n")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys_write.log"), script], os.path.join(work, "yosys_write.out"))

    lines = ["", "  // Enable counters", "  reg [31:0] core_cycles = 32'd0;", "  reg [31:0] fabric_cycles = 32'd0;",
             "  always @(posedge clk_core) core_cycles <= core_cycles + 32'd1;",
             "  always @(posedge clk_fabric) fabric_cycles <= fabric_cycles + 32'd1;"]
    for group_index, group in enumerate(groups):
        clock = f"clock_probe_{clocks.index(group['clock'])}"
        active = f"({PROBE_PREFIX}{group_index} == 1'b{group['polarity']})"
        lines.append(f"  reg [31:0] enable_count_{group_index} = 32'd0;")
        lines.append(f"  always @(posedge {clock}) if {active} enable_count_{group_index} <= enable_count_{group_index} + 32'd1;")
        if group["resets"]:
            terms = [active] + [f"(reset_probe_{group_index}_{index} == 1'b{polarity})"
                                for index, (_, polarity) in enumerate(sorted(group["resets"]))]
            lines.append(f"  reg [31:0] write_count_{group_index} = 32'd0;")
            lines.append(f"  always @(posedge {clock}) if ({' || '.join(terms)}) "
                         f"write_count_{group_index} <= write_count_{group_index} + 32'd1;")
    lines.append("  final begin")
    lines.append("    $display(\"CYCLES core %0d\", core_cycles);")
    lines.append("    $display(\"CYCLES fabric %0d\", fabric_cycles);")
    for group_index, group in enumerate(groups):
        lines.append(f"    $display(\"ENABLE {group_index} %0d\", enable_count_{group_index});")
        if group["resets"]:
            lines.append(f"    $display(\"WRITE {group_index} %0d\", write_count_{group_index});")
    lines.append("  end")

    with open(need_file(verilog)) as handle:
        text = handle.read()
    header = re.search(rf"^module {re.escape(top)}\(", text, re.M)
    if header is None:
        stop(f"module {top} not found in {verilog}")
    end = text.find("\nendmodule", header.end())
    if end < 0:
        stop(f"end of module {top} not found in {verilog}")
    for probe in (f"{PROBE_PREFIX}{len(groups) - 1}", "clock_probe_0"):
        if not re.search(rf"\b(wire|reg)\b[^;]*\b{probe}\b", text):
            stop(f"probe wire {probe} was not written to {verilog}")
    with open(verilog, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + text[end:])
    return verilog


def simulate(root, rtl, design, verilog, work, threads, plusargs, timeout):
    need_tool("verilator")
    bench = design["bench"]
    models = sorted(os.path.join(root, "tb", "cells", name) for name in os.listdir(os.path.join(root, "tb", "cells"))
                    if name.endswith(".sv"))
    models += [need_file(os.path.join(root, "tb", "macros", name + ".sv")) for name in design["macros"]]
    package = need_file(os.path.join(rtl, os.path.basename(design["files"][0])))
    sources = models + [package, verilog] + [need_file(os.path.join(root, name)) for name in bench["files"]]

    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(threads), "--build-jobs", str(threads),
               "--Mdir", objects, "--top-module", bench["top"], *sources]

    # The build is reused when the command and every source are unchanged.
    digest = hashlib.sha256(" ".join(command).encode())
    for name in sources:
        with open(name, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(objects, "inputs.sha256")
    binary = os.path.join(objects, "V" + bench["top"])
    reused = os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest()
    if not reused:
        shutil.rmtree(objects, ignore_errors=True)
        run(command, os.path.join(work, "verilator.log"))
        need_file(binary)
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())

    log_path = os.path.join(work, "simulation_" + re.sub(r"\W+", "_", " ".join(plusargs)).strip("_") + ".log")
    run([binary, *plusargs], log_path, cwd=work, timeout=timeout)
    return log_path, reused


def read_counts(log_path, groups):
    counts = {}
    writes = {}
    cycles = {}
    passed = False
    with open(need_file(log_path)) as handle:
        for line in handle:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("ENABLE", "WRITE", "CYCLES"):
                if not fields[2].isdigit():
                    stop(f"unparsed counter line in {log_path}: {line}")
                table = {"ENABLE": counts, "WRITE": writes, "CYCLES": cycles}[fields[0]]
                key = fields[1] if fields[0] == "CYCLES" else int(fields[1])
                table[key] = int(fields[2])
    if not passed:
        stop(f"the bench did not print BENCH PASS with the probed design, see {log_path}")
    for clock in ("core", "fabric"):
        if not cycles.get(clock):
            stop(f"{clock} cycle count missing or zero in {log_path}")
    missing = [index for index in range(len(groups)) if index not in counts]
    missing += [index for index, group in enumerate(groups) if group["resets"] and index not in writes]
    if missing:
        stop(f"{len(missing)} group counters missing from {log_path} (first: group {missing[0]})")

    # A log of other RTL shows up as counters that no group here has.
    extra = sorted(set(counts) - set(range(len(groups))))
    extra += sorted(set(writes) - {index for index, group in enumerate(groups) if group["resets"]})
    if extra:
        stop(f"{len(extra)} counters in {log_path} belong to no group of this RTL (first: {extra[0]})")
    return counts, writes, cycles


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def significant(value):
    return f"{value:.4g}" if value else "0"


def main():
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=project, help="project checkout")
    parser.add_argument("--rtl", help="RTL folder, default the checkout's rtl")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--out", required=True, help="table to write (.rst)")
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    parser.add_argument("--log", help="count from a simulation log of the same RTL instead of running the bench")
    arguments = parser.parse_args()

    started = datetime.datetime.now()
    root = os.path.abspath(arguments.root)
    rtl = os.path.abspath(arguments.rtl or os.path.join(root, "rtl"))
    work = os.path.abspath(arguments.work)
    threads = max(1, min(arguments.threads, 4))
    need_tool("yosys")
    with open(need_file(os.path.join(root, "design.json"))) as handle:
        design = json.load(handle)
    if not design.get("files") or not design.get("bench", {}).get("files") or not design.get("clocks"):
        stop("design.json lists no design files, bench files or clocks")
    os.makedirs(work, exist_ok=True)

    # Flops and their enables
    netlist_data, scripts = synthesize(root, rtl, design, work)
    module = netlist_data["modules"][design["top"]]
    names = bit_names(module)
    driven = drivers(module)
    groups = find_groups(module)
    clocks = sorted({group["clock"] for group in groups})
    all_flop_bits = sum(len(cell["connections"]["Q"]) for cell in module["cells"].values()
                        if cell["type"].startswith("$") and "dff" in cell["type"])

    # Workload with one counter per enable
    plusargs = arguments.plusargs.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    if arguments.log:
        log_path = os.path.abspath(arguments.log)
        reused = None
    else:
        verilog = instrument(netlist_data, design["top"], groups, clocks, work, scripts)
        log_path, reused = simulate(root, rtl, design, verilog, work, threads, plusargs, arguments.timeout)
    counts, writes, cycles = read_counts(log_path, groups)

    digest = hashlib.sha256()
    for name in design["files"]:
        with open(os.path.join(rtl, os.path.basename(name)), "rb") as handle:
            digest.update(handle.read())
    rtl_digest = digest.hexdigest()
    inside = os.path.commonpath([rtl, root]) == root
    rtl_label = os.path.relpath(rtl, root) + "/" if inside else "a copy of rtl/"

    # Groups
    listed = []
    for index, group in enumerate(groups):
        registers = register_names(group, names)
        enable = describe_bit(group["enable"], names, driven, source=group["sources"][0])
        if group["polarity"] == 0:
            enable = "not " + enable
        root_clock, gated = clock_root(group["clock"], driven)
        clock = best_name(root_clock, names)[0] if best_name(root_clock, names) else f"net {root_clock}"
        if clock not in ("clk_core", "clk_fabric"):
            stop(f"clock of group {index} traces to {clock}, not to a clock port")
        base = cycles["fabric"] if clock == "clk_fabric" else cycles["core"]
        clock = clock.replace("clk_", "") + (" gated" if gated else "")
        listed.append({"registers": registers, "enable": enable, "clock": clock, "width": len(group["bits"]),
                       "channels": {match.group(1) for name in registers for match in CHANNEL.finditer(name)},
                       "count": counts[index], "rate": counts[index] / base,
                       "write_rate": writes.get(index, counts[index]) / base})

    # Rows, one per register set, with the channels and the entries of an array folded
    folded = collections.OrderedDict()
    for group in listed:
        registers = tuple(sorted({re.sub(r"\[[^\]]*\]$", "[*]", CHANNEL.sub("g_channel[*].", name))
                                  for name in group["registers"]}))
        enable = re.sub(r"\[\d+(:\d+)?\]", "[*]", CHANNEL.sub("g_channel[*].", group["enable"]))
        key = (registers, enable, group["clock"], group["width"])
        folded.setdefault(key, []).append(group)

    rows = []
    for (registers, enable, clock, width), members in folded.items():
        channels = set().union(*(member["channels"] for member in members))
        per_channel = len(members) // max(1, len(channels))
        if len(channels) > 1 and per_channel * len(channels) == len(members):
            copies = f"{per_channel} x{len(channels)}" if per_channel > 1 else f"x{len(channels)}"
        else:
            copies = str(len(members))
        rates = [member["rate"] for member in members]
        rate = significant(max(rates))
        if min(rates) != max(rates):
            rate = f"{significant(min(rates))} to {rate}"
        write_rate = max(member["write_rate"] for member in members)
        with_reset = significant(write_rate) if write_rate != max(rates) else ""
        short = [name.replace("g_channel[*].u_channel.", "ch[*].") for name in registers]
        prefixes = {name.rpartition(".")[0] for name in short}
        if len(short) > 1 and len(prefixes) == 1 and prefixes != {""}:
            text = f"{prefixes.pop()}.{{{', '.join(name.rpartition('.')[2] for name in short)}}}"
        else:
            text = ", ".join(short)
        total = width * len(members)
        rows.append((total, width, [unit_of(" ".join(registers)), text,
                                    enable.replace("g_channel[*].u_channel.", "ch[*]."), clock, str(width), copies,
                                    str(total), rate, with_reset, str(max(member["count"] for member in members))]))
    rows.sort(key=lambda row: (-row[0], -row[1], row[2][1]))

    # Summary
    enabled_bits = sum(group["width"] for group in listed)
    wide = [group for group in listed if group["width"] >= 8]
    candidates = [group for group in wide if group["rate"] < 0.25]
    candidates_reset = [group for group in wide if group["write_rate"] < 0.25]
    elapsed = (datetime.datetime.now() - started).total_seconds()

    # Report
    header = ["Unit", "Registers", "Enable", "Clock", "Bits", "Copies", "Total", "Write rate", "With reset", "Writes"]
    lines = [".. Generated by flow/enable_groups.py, do not edit", "",
             "Enable groups of the flops", "==========================", "",
             f"The flattened RTL holds {all_flop_bits} flop bits, of which {enabled_bits} are written under "
             f"an enable, in {len(groups)} groups of one clock and one enable. The RTL was read from "
             f"{rtl_label} (SHA-256 of its {len(design['files'])} files in design.json order {rtl_digest[:16]}). "
             f"The workload ({' '.join(plusargs)}) ran {cycles['core']} core cycles and "
             f"{cycles['fabric']} fabric cycles.",
             "",
             "A write rate is the fraction of clock cycles (core or fabric) in which the group's enable was "
             "active at the rising edge. Groups of the same registers and enable in every channel, or in "
             "every entry of an array, share one row. Bits is the width of one group and Copies their "
             "number (per channel, times the channels). The rate is the range over the copies, and Writes "
             "is the count of the busiest copy. A synchronous reset that overrides the enable also writes "
             "the flops, so the rate of enable or reset is given where it differs. A gated clock counts "
             "only the cycles in which its gate is open, against the cycles of the clock that it gates.",
             "",
             "The groups are listed below by total width.",
             ""]
    lines += rst_table(header, [row[2] for row in rows])
    lines += ["",
              f"Summary: {enabled_bits} flop bits with an enable, {len(wide)} groups of 8 bits or more, "
              f"{len(candidates)} of them with a write rate below 0.25 "
              f"({sum(group['width'] for group in candidates)} bits). "
              f"Counting the synchronous resets as writes, {len(candidates_reset)} groups "
              f"({sum(group['width'] for group in candidates_reset)} bits) stay below 0.25.",
              ""]
    shutil.rmtree(scripts, ignore_errors=True)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"enable groups: PASS {len(groups)} groups counted in {elapsed:.0f} s"
          f"{' (build reused)' if reused else ''}, table in {arguments.out}")


if __name__ == "__main__":
    main()
