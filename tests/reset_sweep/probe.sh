#!/usr/bin/env bash
# ==========================================================================
# probe.sh
# Reset faults run on the old and fixed bench
# ==========================================================================
# usage: probe.sh WORK SEEDS SIMULATOR COMPILED JOBS

set -u
work=$1
seeds=$2
simulator=$3
compiled=$4
jobs=$5

table=tests/reset_sweep/README.rst
# The fixed bench adds the run with test_mode at 1 and the run that changes
# the offered load beat during a reset
tests_old=reset_core,reset_sweep,reset_fabric,reset_both
tests_fixed=$tests_old,reset_test_mode,reset_load

stop() {
  echo "reset probe: FAIL $1"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Bench of release 2.0
# --------------------------------------------------------------------------

cp tb/lysekil_awc_tb.sv "$work/release20_tb.sv"
patch -s "$work/release20_tb.sv" tests/reset_sweep/release20_bench.patch \
  || stop "the bench of release 2.0 cannot be rebuilt from its patch"

# --------------------------------------------------------------------------
# Faulty copies
# --------------------------------------------------------------------------

# Each edit is made at an anchor that must match exactly once
python3 - "$work" <<'EOF' || stop "a faulty copy could not be made"
import sys

work = sys.argv[1]

COPIES = {
    # the loader reset from the pin, past both synchronizers
    "lysekil_awc_loader_on_pin.sv": ("rtl/lysekil_awc.sv", [
        ("    .rst            (core_rst),\n    .rst_async      (core_rst_async),\n",
         "    .rst            (~rst_core_n),\n    .rst_async      (~rst_core_n),\n"),
    ]),
    # irq register cleared one fabric edge after the other registers
    "awc_ahb_slave_late_irq.sv": ("rtl/awc_ahb_slave.sv", [
        ("  always_ff @(posedge clk) begin\n    if (rst) begin\n      irq_q <= 1'b0;\n",
         "  logic rst_late;\n\n  always_ff @(posedge clk) rst_late <= rst;\n\n"
         "  always_ff @(posedge clk) begin\n    if (rst_late) begin\n      irq_q <= 1'b0;\n"),
    ]),
    # test bypass of the synchronous pairs takes the pin uninverted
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

for bench in old fixed; do
  if [ $bench = old ]; then
    bench_file=$work/release20_tb.sv
    tests=$tests_old
  else
    bench_file=tb/lysekil_awc_tb.sv
    tests=$tests_fixed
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
    ("glitch", "checkout"),
    ("release", "release"),
    ("fabric", "fabric"),
    ("test mode", "test_mode"),
    ("load beat", "load_beat"),
]
RACE = "load_ready is 1 while rst_core_n is low"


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
    for line in lines[2:]:
        if not line.strip() or line.startswith(("design file ", "simulator ")):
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
    verdicts = {}
    for kind in kinds:
        mine = {key: value for key, value in failures.items() if key[0] == kind}
        if sweep == "checkout":
            # the unchanged design is the subject, so any failure counts, and
            # every one must be the race
            others = [value for value in mine.values() if not value.endswith(": " + RACE)]
            if others:
                stop(f"the {bench} bench fails the unchanged design on another error: {others[0]}")
            verdicts[kind] = bool(mine)
        else:
            # a failure that the unchanged design does not give, or another
            # first error in the same run
            _, baseline = read_report(f"checkout_{bench}")
            verdicts[kind] = any(baseline.get(key) != value for key, value in mine.items())
    if len(set(verdicts.values())) != 1:
        stop(f"the simulators disagree on case {case} with the {bench} bench: {verdicts}")
    return "caught" if next(iter(verdicts.values())) else "missed"


# Simple table after the probe heading, with the columns Case, Old bench and
# Fixed bench
def read_table():
    lines = open(table_path).read().splitlines()
    heading = [i for i, line in enumerate(lines) if re.fullmatch(r"\d+ Probe of the fixed bench", line)]
    if len(heading) != 1:
        stop(f"{table_path} has no single section 'Probe of the fixed bench'")
    borders = [i for i in range(heading[0], len(lines)) if re.fullmatch(r"=+( +=+)+ *", lines[i])]
    if len(borders) < 3:
        stop(f"no table in the probe section of {table_path}")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        bounds = starts[1:] + [None]
        return [line[start:end].strip() for start, end in zip(starts, bounds)]

    header = cells(lines[borders[0] + 1])
    for name in ("Case", "Old bench", "Fixed bench"):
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
        old, fixed = record["Old bench"], record["Fixed bench"]
        if old not in ("caught", "missed") or fixed not in ("caught", "missed"):
            stop(f"unread result in the probe table for case {record['Case']}: '{old}', '{fixed}'")
        results[record["Case"]] = (old, fixed)
    return results


table = read_table()
if sorted(table) != sorted(case for case, _ in CASES):
    stop(f"the probe table holds the cases {sorted(table)}")

differing = []
for case, sweep in CASES:
    result = (caught_by("old", case, sweep), caught_by("fixed", case, sweep))
    print(f"probe {case}: old bench {result[0]}, fixed bench {result[1]}")
    if result != table[case]:
        differing.append(f"case {case} differs from the table (old bench {table[case][0]}, fixed bench {table[case][1]})")
for line in differing:
    print("reset probe: " + line)
if differing:
    stop(f"{len(differing)} of {len(CASES)} cases differ from the table in {table_path}")
print(f"reset probe: PASS {len(CASES)} cases as in the table of {table_path}")
EOF

python3 "$work/judge.py" "$work" "$table" || exit 1

# The comparison must fail on a table whose glitch row is changed
sed '/^glitch /s/caught/missed/' "$table" > "$work/changed_table.rst"
cmp -s "$table" "$work/changed_table.rst" && stop "the glitch row was not found in $table"
python3 "$work/judge.py" "$work" "$work/changed_table.rst" > "$work/changed_table.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^reset probe: case glitch differs from the table" "$work/changed_table.log"; then
  stop "the comparison accepted a table with a changed glitch row"
fi
echo "bad input caught: reset probe, table with a changed glitch row"
