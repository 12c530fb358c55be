#!/usr/bin/env python3
# ==========================================================================
# trace.py
# Core reset trace on an instrumented bench copy
# ==========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys


# Each probe goes in after a line that must match exactly once
PROBES = [
    ("  task automatic drive_core_reset(logic level);\n    step_off_sampling();\n    rst_core_n = level;\n",
     "  task automatic drive_core_reset(logic level);\n    step_off_sampling();\n    rst_core_n = level;\n"
     "    trace_line($sformatf(\"driver  test process set rst_core_n=%b, core_edge %0d\", level, core_edge));\n"),
    ("    k = core_edge;\n\n    if (trigger && !trigger_last) begin\n",
     "    k = core_edge;\n"
     "    trace_line($sformatf(\"checker sample for edge %0d: rst_core_n=%b load_ready=%b, held %0d, released %0d\",\n"
     "                         k + 1, rst_core_n, load_ready, core_samples_held, core_samples_released));\n"
     "\n    if (trigger && !trigger_last) begin\n"),
]

MONITORS = """
  // trace probes
  real trace_from;
  real trace_to;
  initial begin
    if (!$value$plusargs("trace_from=%f", trace_from)) trace_from = -1.0;
    if (!$value$plusargs("trace_to=%f", trace_to)) trace_to = -1.0;
  end
  function automatic void trace_line(string what);
    if ($realtime >= trace_from && $realtime <= trace_to)
      $display("TRACE t=%0.3f ns %s", $realtime, what);
  endfunction
  always @(rst_core_n) trace_line($sformatf("port    rst_core_n is now %b", rst_core_n));
  always @(dut.u_core_rst.g_sync.stage_q)
    trace_line($sformatf("design  reset synchronizer stages are now %b", dut.u_core_rst.g_sync.stage_q));
  always @(dut.core_rst) trace_line($sformatf("design  core_rst is now %b", dut.core_rst));
  always @(load_ready) trace_line($sformatf("design  load_ready is now %b", load_ready));
  always @(posedge clk_core) trace_line($sformatf("clock   clk_core rises, edge %0d", core_edge));
  always @(core_pre) trace_line("clock   core_pre announced");
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="bench file to instrument")
    parser.add_argument("--files", required=True, help="file list of models, design and model package")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="plusargs of the run")
    parser.add_argument("--window", required=True, help="FROM,TO in ns")
    arguments = parser.parse_args()

    with open(arguments.bench) as handle:
        text = handle.read()
    for anchor, replacement in PROBES:
        if text.count(anchor) != 1:
            print(f"trace: FAIL anchor found {text.count(anchor)} times: {anchor.strip()[:60]}")
            sys.exit(1)
        text = text.replace(anchor, replacement)
    if len(re.findall(r"^endmodule", text, re.M)) != 1:
        print("trace: FAIL the bench does not end in exactly one endmodule")
        sys.exit(1)
    text = re.sub(r"^endmodule\s*$", MONITORS, text, flags=re.M)

    os.makedirs(arguments.work, exist_ok=True)
    bench = os.path.join(arguments.work, "traced_bench.sv")
    with open(bench, "w") as handle:
        handle.write(text)

    # The file list of a sweep, with its bench replaced by the traced copy
    with open(arguments.files) as source:
        names = [line.strip() for line in source if line.strip()]
    benches = [name for name in names if name.endswith("_tb.sv")]
    if len(benches) != 1:
        print(f"trace: FAIL the file list holds {len(benches)} bench files")
        sys.exit(1)
    listing = os.path.join(arguments.work, "files.f")
    with open(listing, "w") as target:
        target.write("\n".join(os.path.abspath(bench) if name == benches[0] else name for name in names) + "\n")

    start, end = arguments.window.split(",")
    command = (shlex.split(arguments.simulator) + ["-f", listing, "--top", "lysekil_awc_tb"]
               + arguments.run.split() + [f"+trace_from={start}", f"+trace_to={end}"])
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(arguments.work, "trace.log"), "w") as handle:
        handle.write(result.stdout)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("TRACE", "ERROR", "SUMMARY", "BENCH"))]
    if not any(line.startswith("TRACE") for line in lines):
        print("trace: FAIL no trace line in the window")
        sys.exit(1)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
