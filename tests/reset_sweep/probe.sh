#!/usr/bin/env bash
# ==========================================================================
# probe.sh
# Reset faults run with and without the step-off
# ==========================================================================
# usage: probe.sh WORK SEEDS SIMULATOR COMPILED JOBS

set -u
work=$1
seeds=$2
simulator=$3
compiled=$4
jobs=$5

table=tests/reset_sweep/README.rst
tests=reset_core,reset_sweep,reset_fabric,reset_both,reset_test_mode,reset_load,reset_ready

stop() {
  echo "reset probe: FAIL $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Bench copies without the step-off
# --------------------------------------------------------------------------

# The guarded copy keeps the guard, and the unguarded copy drives every
# reset edge where its test asks for it
python3 - "$work" <<'EOF' || stop "the step-off or the guard was not found in the bench"
import sys

work = sys.argv[1]
STEP_OFF = ("    while (in_sampling_step()) #0.001;\n", "    ;\n")
EDGES = ("    while (in_sampling_step() || in_falling_step()) #0.001;\n",
         "    while (in_falling_step()) #0.001;\n")
GUARD = ('    if (in_sampling_step()) fail("bench drove a reset in a sampling step");\n', "    ;\n")

source = open("tb/lysekil_awc_tb.sv").read()
for name, edits in (("guarded", [STEP_OFF, EDGES]), ("unguarded", [STEP_OFF, EDGES, GUARD])):
    text = source
    for anchor, replacement in edits:
        if text.count(anchor) != 1:
            print(f"found {text.count(anchor)} times: {anchor.strip()}")
            sys.exit(1)
        text = text.replace(anchor, replacement)
    open(f"{work}/{name}_tb.sv", "w").write(text)
EOF

# --------------------------------------------------------------------------
# Faulty copies
# --------------------------------------------------------------------------

# Each edit is made at an anchor that must match exactly once
python3 - "$work" <<'EOF' || stop "a faulty copy could not be made"
import sys

work = sys.argv[1]

COPIES = {
    # the loader reset from the pin, past the synchronizer
    "lysekil_awc_loader_on_pin.sv": ("rtl/lysekil_awc.sv", [
        ("  awc_loader u_loader (\n    .clk            (clk_core),\n    .rst            (core_rst),\n",
         "  awc_loader u_loader (\n    .clk            (clk_core),\n    .rst            (~rst_core_n),\n"),
    ]),
    # irq register cleared one fabric edge after the other registers
    "awc_ahb_slave_late_irq.sv": ("rtl/awc_ahb_slave.sv", [
        ("  always_ff @(posedge clk) begin\n    if (rst) begin\n      irq_q <= 1'b0;\n",
         "  logic rst_late;\n\n  always_ff @(posedge clk) rst_late <= rst;\n\n"
         "  always_ff @(posedge clk) begin\n    if (rst_late) begin\n      irq_q <= 1'b0;\n"),
    ]),
    # test bypass of the synchronizers takes the pin uninverted
    "awc_reset_sync_test_uninverted.sv": ("rtl/awc_reset_sync.sv", [
        ("      .A2 (rst_pin),\n", "      .A2 (rst_n_in),\n"),
    ]),
    # beat valid taken by the ready register, not by load_ready
    "awc_loader_refused_beat.sv": ("rtl/awc_loader.sv", [
        ("    beat_valid_q <= load_valid & load_ready;\n", "    beat_valid_q <= load_valid & ready_q;\n"),
    ]),
}

for name, (original, edits) in COPIES.items():
    text = open(original).read()
    for anchor, replacement in edits:
        if text.count(anchor) != 1:
            print(f"reset probe: anchor found {text.count(anchor)} times in {original}: {anchor.strip()[:60]}")
            sys.exit(1)
        text = text.replace(anchor, replacement)
    with open(f"{work}/{name}", "w") as handle:
        handle.write(f"// Faulty copy of {original}, made by tests/reset_sweep/probe.sh\n" + text)
EOF

# --------------------------------------------------------------------------
# Sweeps
# --------------------------------------------------------------------------

compiled_option=()
if [ -n "$compiled" ]; then
  compiled_option=(--compiled "$compiled")
fi

# sweep NAME BENCH_FILE SWEEP_OPTIONS...
sweep() {
  local name=$1 bench=$2
  shift 2
  python3 tests/reset_sweep/sweep.py --seeds "$seeds" --tests "$tests" --simulator "$simulator" \
    "${compiled_option[@]}" --jobs "$jobs" --bench "$bench" --work "$work/$name" \
    --report "$work/$name.rpt" "$@" > "$work/$name.log" 2>&1
  grep -q -E "^reset sweep: (PASS [0-9]+ runs|FAIL [0-9]+ of [0-9]+ runs)" "$work/$name.log" || {
    tail -n 3 "$work/$name.log"
    stop "sweep $name did not complete, see $work/$name.log"
  }
  echo "sweep $name: $(tail -n 1 "$work/$name.log")"
}

# The guarded copy on the unchanged design marks the runs in which a reset
# edge falls in a sampling step
sweep guard_checkout "$work/guarded_tb.sv"
for bench in unguarded fixed; do
  if [ $bench = unguarded ]; then
    bench_file=$work/unguarded_tb.sv
  else
    bench_file=tb/lysekil_awc_tb.sv
  fi
  sweep checkout_$bench "$bench_file"
  sweep release_$bench "$bench_file" --replace "rtl/lysekil_awc.sv=$work/lysekil_awc_loader_on_pin.sv"
  sweep fabric_$bench "$bench_file" --replace "rtl/awc_ahb_slave.sv=$work/awc_ahb_slave_late_irq.sv"
  sweep test_mode_$bench "$bench_file" --replace "rtl/awc_reset_sync.sv=$work/awc_reset_sync_test_uninverted.sv"
  sweep load_beat_$bench "$bench_file" --replace "rtl/awc_loader.sv=$work/awc_loader_refused_beat.sv"
done

# --------------------------------------------------------------------------
# Results against the table
# --------------------------------------------------------------------------

cat > "$work/judge.py" <<'EOF'
# Written by tests/reset_sweep/probe.sh

import re
import sys

work, table_path = sys.argv[1], sys.argv[2]

# case in the table, sweep name
CASES = [
    ("race", "checkout"),
    ("release", "release"),
    ("fabric", "fabric"),
    ("test mode", "test_mode"),
    ("load beat", "load_beat"),
]
BENCHES = [("unguarded", "Unguarded bench"), ("fixed", "Bench")]
GUARD = "bench drove a reset in a sampling step"
HEADER = ("Reset sweep of ", "core period ", "bench ", "design file ", "simulator ")


def stop(message):
    print("reset probe: FAIL " + message)
    sys.exit(1)


# Failing runs of one sweep by simulator, test and seed, with the first error
def read_report(name):
    path = f"{work}/{name}.rpt"
    try:
        lines = open(path).read().splitlines()
    except OSError:
        stop(f"missing report {path}")
    rows = {}
    failures = {}
    errors_started = False
    for line in lines:
        if not line.strip() or line.startswith(HEADER):
            continue
        if line == "First error of each failing run:":
            errors_started = True
            continue
        if not errors_started:
            match = re.fullmatch(r"(event|compiled)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+.*", line)
            if not match:
                stop(f"unread line in {path}: {line}")
            kind, test, runs, passed, failed, broken = match.groups()
            rows[(kind, test)] = (int(runs), int(failed), int(broken))
        else:
            match = re.fullmatch(r"(event|compiled) (\S+) seed (\d+) (fail|broken): (.*)", line)
            if not match:
                stop(f"unread line in {path}: {line}")
            kind, test, seed, outcome, detail = match.groups()
            if outcome == "broken":
                stop(f"{name}: {kind} {test} seed {seed} could not be judged: {detail}")
            failures[(kind, test, int(seed))] = detail
    if not rows or any(broken for _, _, broken in rows.values()):
        stop(f"{path} has no result table or a broken run")
    if sum(failed for _, failed, _ in rows.values()) != len(failures):
        stop(f"{path} lists {len(failures)} first errors for {sum(f for _, f, _ in rows.values())} failing runs")
    return sorted({kind for kind, _ in rows}), failures


def caught_by(bench, case, sweep):
    kinds, failures = read_report(f"{sweep}_{bench}")
    _, guarded = read_report("guard_checkout")
    if any(not detail.endswith(": " + GUARD) for detail in guarded.values()):
        stop("the guarded bench fails the unchanged design on another error")
    verdicts = {}
    for kind in kinds:
        mine = {key: value for key, value in failures.items() if key[0] == kind}
        if sweep == "checkout":
            # the unchanged design is the subject, so any failure counts, and
            # each must be in a run whose reset trips the guard
            if bench == "fixed" and mine:
                key, value = sorted(mine.items())[0]
                stop(f"the bench fails the unchanged design: {key[1]} seed {key[2]}: {value}")
            others = [f"{key[1]} seed {key[2]}: {value}" for key, value in mine.items() if key not in guarded]
            if others:
                stop(f"the {bench} bench fails the unchanged design where no reset falls in a sampling step: "
                     f"{others[0]}")
            verdicts[kind] = bool(mine)
        else:
            # a failure that the unchanged design does not give, or another
            # first error in the same run
            _, baseline = read_report(f"checkout_{bench}")
            verdicts[kind] = any(baseline.get(key) != value for key, value in mine.items())
    if len(set(verdicts.values())) != 1:
        stop(f"the simulators disagree on case {case} with the {bench} bench: {verdicts}")
    return "caught" if next(iter(verdicts.values())) else "missed"


# Simple table after the probe heading, with the columns Case and one for
# each bench
def read_table():
    lines = open(table_path).read().splitlines()
    heading = [i for i, line in enumerate(lines) if re.fullmatch(r"\d+ Probe of the step-off", line)]
    if len(heading) != 1:
        stop(f"{table_path} has no single section 'Probe of the step-off'")
    borders = [i for i in range(heading[0], len(lines)) if re.fullmatch(r"=+( +=+)+ *", lines[i])]
    if len(borders) < 3:
        stop(f"no table in the probe section of {table_path}")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        bounds = starts[1:] + [None]
        return [line[start:end].strip() for start, end in zip(starts, bounds)]

    header = cells(lines[borders[0] + 1])
    for name in ["Case"] + [column for _, column in BENCHES]:
        if name not in header:
            stop(f"the probe table of {table_path} has no column '{name}'")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        row = cells(line)
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
        else:
            stop(f"the probe table of {table_path} begins with a continuation line")
    results = {}
    for row in rows:
        record = dict(zip(header, row))
        result = tuple(record[column] for _, column in BENCHES)
        if any(value not in ("caught", "missed") for value in result):
            stop(f"unread result in the probe table for case {record['Case']}: {result}")
        results[record["Case"]] = result
    return results


table = read_table()
if sorted(table) != sorted(case for case, _ in CASES):
    stop(f"the probe table holds the cases {sorted(table)}")

differing = []
for case, sweep in CASES:
    result = tuple(caught_by(bench, case, sweep) for bench, _ in BENCHES)
    print(f"probe {case}: unguarded bench {result[0]}, bench {result[1]}")
    if result != table[case]:
        differing.append(f"case {case} differs from the table (unguarded bench {table[case][0]}, "
                         f"bench {table[case][1]})")
for line in differing:
    print("reset probe: " + line)
if differing:
    stop(f"{len(differing)} of {len(CASES)} cases differ from the table in {table_path}")
print(f"reset probe: PASS {len(CASES)} cases as in the table of {table_path}")
EOF

python3 "$work/judge.py" "$work" "$table" || exit 1

# The comparison must fail on a table whose race row is changed
sed '/^race /s/caught/missed/' "$table" > "$work/changed_table.rst"
cmp -s "$table" "$work/changed_table.rst" && stop "the race row was not found in $table"
python3 "$work/judge.py" "$work" "$work/changed_table.rst" > "$work/changed_table.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^reset probe: case race differs from the table" "$work/changed_table.log"; then
  stop "the comparison accepted a table with a changed race row"
fi
echo "bad input caught: reset probe, table with a changed race row"
