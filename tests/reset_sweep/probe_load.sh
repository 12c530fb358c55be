#!/usr/bin/env bash
# ==========================================================================
# probe_load.sh
# Loader faults around resets run on the load tests
# ==========================================================================
# usage: probe_load.sh WORK SEEDS SIMULATOR COMPILED JOBS

set -u
work=$1
seeds=$2
simulator=$3
compiled=$4
jobs=$5

table=tests/reset_sweep/README.rst
cases="write_gate first_after refused_at_release same_word write_register write_clear write_reset write_held"

stop() {
  echo "load probe: FAIL $1"
  exit 1
}

[ -n "$compiled" ] || stop "no compiled simulator given"
rm -rf "$work"
mkdir -p "$work"

# --------------------------------------------------------------------------
# Faulty copies
# --------------------------------------------------------------------------

# Each edit is made at an anchor that must match exactly once
python3 - "$work" <<'EOF' || stop "a faulty copy could not be made"
import sys

work = sys.argv[1]

BEAT_VALID = "  always_ff @(posedge clk) begin\n    beat_valid_q <= load_valid & load_ready;\n  end\n"
WRITE_VALID = "  always_ff @(posedge clk) begin\n    write_valid_q <= beat_valid_q;\n  end\n"
WRITE_DATA = "    if (beat_valid_q) begin\n      write_addr_q <= beat_addr_q;\n"

COPIES = {
    # bank write enable gated by the core reset, which drops the beats taken
    # at the two edges after the reset pin falls
    "write_gate": [
        ("  assign wr_valid  = write_valid_q;\n", "  assign wr_valid  = write_valid_q & ~rst;\n"),
    ],
    # beat valid held clear by the core reset delayed two edges, which drops
    # the first beat taken after the reset
    "first_after": [
        (BEAT_VALID,
         "  logic [1:0] rst_delay_q;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    rst_delay_q <= {rst_delay_q[0], rst};\n"
         "  end\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (rst_delay_q[1]) begin\n"
         "      beat_valid_q <= 1'b0;\n"
         "    end else begin\n"
         "      beat_valid_q <= load_valid & load_ready;\n"
         "    end\n"
         "  end\n"),
    ],
    # beat valid opens at the first edge after the core reset ends, one edge
    # before load_ready rises, so the beat refused there is written
    "refused_at_release": [
        (BEAT_VALID,
         "  logic rst_q;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    rst_q <= rst;\n"
         "  end\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    beat_valid_q <= load_valid & (load_ready | (rst_q & ~rst & channels_idle));\n"
         "  end\n"),
    ],
    # a beat in the pin register on the word being written is forwarded into
    # that write, qualified without the reset gate, so a beat refused at a
    # core reset replaces the data of the last beat taken before it
    "same_word": [
        (BEAT_VALID,
         BEAT_VALID + "\n"
         "  logic beat_offered_q;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    beat_offered_q <= load_valid & ready_q;\n"
         "  end\n"),
        ("  assign wr_data   = write_data_q;\n",
         "  assign wr_data   = (beat_offered_q && beat_addr_q == write_addr_q) ? beat_data_q : write_data_q;\n"),
    ],
    # the first beat after a core reset to the word still held in the write
    # register is taken for a resend of the beat before the reset and dropped.
    # written_q starts at 0, so that the power-up reset arms nothing and the
    # compiled simulator's random start of the write register drops no beat.
    "write_register": [
        (WRITE_VALID,
         "  logic after_reset_q;\n"
         "  logic written_q = 1'b0;\n\n"
         "  always @(posedge clk) begin\n"
         "    if (load_valid & load_ready) begin\n"
         "      written_q <= 1'b1;\n"
         "    end\n"
         "  end\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (rst) begin\n"
         "      after_reset_q <= written_q;\n"
         "    end else if (beat_valid_q) begin\n"
         "      after_reset_q <= 1'b0;\n"
         "    end\n"
         "  end\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    if (beat_valid_q && after_reset_q && beat_addr_q == write_addr_q) begin\n"
         "      write_valid_q <= 1'b0;\n"
         "    end else begin\n"
         "      write_valid_q <= beat_valid_q;\n"
         "    end\n"
         "  end\n"),
    ],
    # write valid bit cleared by the core reset
    "write_clear": [
        (WRITE_VALID,
         "  always_ff @(posedge clk) begin\n"
         "    if (rst) begin\n"
         "      write_valid_q <= 1'b0;\n"
         "    end else begin\n"
         "      write_valid_q <= beat_valid_q;\n"
         "    end\n"
         "  end\n"),
    ],
    # write register address and data reset with the core
    "write_reset": [
        (WRITE_DATA,
         "    if (rst) begin\n"
         "      write_addr_q <= '0;\n"
         "      write_data_q <= '0;\n"
         "    end else if (beat_valid_q) begin\n"
         "      write_addr_q <= beat_addr_q;\n"),
    ],
    # write valid bit held while the core reset is asserted
    "write_held": [
        (WRITE_VALID,
         "  always_ff @(posedge clk) begin\n"
         "    if (!rst) begin\n"
         "      write_valid_q <= beat_valid_q;\n"
         "    end\n"
         "  end\n"),
    ],
}

original = "rtl/awc_loader.sv"
source = open(original).read()
for name, edits in COPIES.items():
    text = source
    for anchor, replacement in edits:
        if text.count(anchor) != 1:
            print(f"load probe: anchor found {text.count(anchor)} times in {original}: {anchor.strip()[:60]}")
            sys.exit(1)
        text = text.replace(anchor, replacement)
    with open(f"{work}/awc_loader_{name}.sv", "w") as handle:
        handle.write(f"// Faulty copy of {original}, made by tests/reset_sweep/probe_load.sh\n" + text)
EOF

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# The runs of the bench list that end in a load phase
mapfile -t runs < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    if {"+then=reset_load", "+then=reset_ready"} & set(plusargs.split()):
        print(plusargs)
')
[ ${#runs[@]} -eq 4 ] || stop "design.json lists ${#runs[@]} runs with a load phase, not 4"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# reset_load and reset_ready over the seeds in both simulators, which leaves
# the file list and the compiled bench for the sign-off runs
sweep() {
  local name=$1
  shift
  python3 tests/reset_sweep/sweep.py --seeds "$seeds" --require "$seeds" --tests reset_load,reset_ready \
    --simulator "$simulator" --compiled "$compiled" --jobs "$jobs" --work "$work/$name" \
    --report "$work/$name.rpt" "$@" > "$work/$name.log" 2>&1
  grep -q -E "^reset sweep: (PASS [0-9]+ runs|FAIL [0-9]+ of [0-9]+ runs)" "$work/$name.log" || {
    tail -n 3 "$work/$name.log"
    stop "load test sweep of $name did not complete, see $work/$name.log"
  }
}

# one_run NAME KIND INDEX
one_run() {
  local name=$1 kind=$2 index=$3
  local -a words command
  read -r -a words <<< "${runs[$index]}"
  local log=$work/$name/runs/${kind}_$index.log
  if [ "$kind" = event ]; then
    read -r -a command <<< "$simulator"
    command+=(-f "$work/$name/files.f" --top "$top")
  else
    command=("$work/$name/compiled/bench" +verilator+seed+1)
  fi
  timeout 300 "${command[@]}" "${words[@]}" "+period_ns=$period" > "$log" 2>&1
  echo "exit $?" >> "$log"
}

for name in checkout $cases; do
  if [ "$name" = checkout ]; then
    sweep "$name"
  else
    sweep "$name" --replace "rtl/awc_loader.sv=$work/awc_loader_$name.sv"
  fi
  mkdir -p "$work/$name/runs"
  for kind in event compiled; do
    for index in "${!runs[@]}"; do
      one_run "$name" $kind $index &
      while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
    done
  done
  wait
  printf '%s\n' "${runs[@]}" > "$work/$name/runs/plusargs.txt"
done

# --------------------------------------------------------------------------
# Results against the table
# --------------------------------------------------------------------------

cat > "$work/judge.py" <<'EOF'
# Written by tests/reset_sweep/probe_load.sh

import re
import sys

work, table_path, cases = sys.argv[1], sys.argv[2], sys.argv[3].split()
KINDS = ("event", "compiled")
TESTS = ("reset_load", "reset_ready")
COLUMNS = ("reset_load", "reset_ready", "Sign-off runs")


def stop(message):
    print("load probe: FAIL " + message)
    sys.exit(1)


def first_error(text):
    match = re.search(r"^ERROR t=\S+ ns core edge \d+: (.*)$", text, re.M)
    return match.group(1) if match else "no ERROR line"


# Failing seeds of each load test by simulator, with their first errors
def read_sweep(name):
    path = f"{work}/{name}.rpt"
    try:
        lines = open(path).read().splitlines()
    except OSError:
        stop(f"missing report {path}")
    seeds = {(kind, test): 0 for kind in KINDS for test in TESTS}
    counted = dict(seeds)
    failures = {key: {} for key in seeds}
    for line in lines:
        match = re.fullmatch(r"(event|compiled)\s+(reset_load|reset_ready)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+.*", line)
        if match:
            kind, test, runs, passed, failed, broken = match.groups()
            if int(broken):
                stop(f"{path}: {broken} {kind} {test} runs could not be judged")
            seeds[(kind, test)] = int(runs)
            counted[(kind, test)] = int(failed)
            continue
        match = re.fullmatch(r"(event|compiled) (reset_load|reset_ready) seed (\d+) (fail|broken): (.*)", line)
        if match:
            kind, test, seed, outcome, detail = match.groups()
            if outcome == "broken":
                stop(f"{path}: {kind} {test} seed {seed} could not be judged: {detail}")
            failures[(kind, test)][int(seed)] = re.sub(r"^ERROR t=\S+ ns core edge \d+: ", "", detail)
    if not all(seeds.values()):
        stop(f"{path} has no result for both tests in both simulators")
    if any(counted[key] != len(failures[key]) for key in seeds):
        stop(f"{path} lists another number of first errors than failing runs")
    return seeds, failures


# Outcome of the sign-off runs with a load phase, by simulator and run
def read_runs(name):
    plusargs = open(f"{work}/{name}/runs/plusargs.txt").read().splitlines()
    results = {kind: {} for kind in KINDS}
    for kind in KINDS:
        for index, words in enumerate(plusargs):
            path = f"{work}/{name}/runs/{kind}_{index}.log"
            try:
                text = open(path).read()
            except OSError:
                stop(f"missing log {path}")
            test = re.search(r"\+test=(\S+)", words).group(1)
            seed = re.search(r"\+seed=(\d+)", words).group(1)
            summaries = re.findall(rf"^SUMMARY test={test} seed={seed} errors=(\d+) ", text, re.M)
            verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
            status = re.findall(r"^exit (\d+)$", text, re.M)
            if len(summaries) != 1 or len(verdicts) != 1 or status[-1:] not in (["0"], ["1"]):
                stop(f"{kind} run '{words}' of {name} could not be judged, see {path}")
            passed = verdicts[0] == "PASS" and summaries[0] == "0" and status[-1] == "0"
            results[kind][test] = None if passed else first_error(text)
    return results


def judge(name):
    seeds, failures = read_sweep(name)
    runs = read_runs(name)
    verdicts = {}
    for kind in KINDS:
        verdicts[kind] = tuple(bool(failures[(kind, test)]) for test in TESTS) + (any(runs[kind].values()),)
    if verdicts["event"] != verdicts["compiled"]:
        stop(f"the simulators disagree on {name}: {verdicts}")
    counts = []
    for kind in ("compiled", "event"):
        parts = [f"{test} {len(failures[(kind, test)])} of {seeds[(kind, test)]}" for test in TESTS]
        failing_runs = sum(1 for value in runs[kind].values() if value)
        counts.append(f"{kind} " + ", ".join(parts) + f", sign-off runs {failing_runs} of {len(runs[kind])}")
    message = ""
    for kind in ("compiled", "event"):
        for test in TESTS:
            if failures[(kind, test)]:
                seed = min(failures[(kind, test)])
                message = f"{kind} {test} seed {seed}: {failures[(kind, test)][seed]}"
                break
        if not message:
            failing = [(test, value) for test, value in runs[kind].items() if value]
            if failing:
                message = f"{kind} {failing[0][0]}: {failing[0][1]}"
        if message:
            break
    return verdicts["compiled"], "; ".join(counts), message


# Simple table after the heading 'Load beat faults', with the columns Case,
# reset_load, reset_ready and Sign-off runs
def read_table():
    lines = open(table_path).read().splitlines()
    heading = [i for i, line in enumerate(lines) if re.fullmatch(r"\d+ Load beat faults", line)]
    if len(heading) != 1:
        stop(f"{table_path} has no single section 'Load beat faults'")
    borders = [i for i in range(heading[0], len(lines)) if re.fullmatch(r"=+( +=+)+ *", lines[i])]
    if len(borders) < 3:
        stop(f"no table in the section 'Load beat faults' of {table_path}")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        bounds = starts[1:] + [None]
        return [line[start:end].strip() for start, end in zip(starts, bounds)]

    header = cells(lines[borders[0] + 1])
    for name in ("Case",) + COLUMNS:
        if name not in header:
            stop(f"the load beat table of {table_path} has no column '{name}'")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        row = cells(line)
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
        else:
            stop(f"the load beat table of {table_path} begins with a continuation line")
    results = {}
    for row in rows:
        record = dict(zip(header, row))
        expected = tuple(record[column] for column in COLUMNS)
        if any(value not in ("caught", "missed") for value in expected):
            stop(f"unread result in the load beat table for case {record['Case']}: {expected}")
        results[record["Case"]] = expected
    return results


table = read_table()
if sorted(table) != sorted(cases):
    stop(f"the load beat table holds the cases {sorted(table)}")

baseline = judge("checkout")
if any(baseline[0]):
    stop(f"the unchanged design fails: {baseline[2]}")

differing = []
for name in cases:
    verdict, counts, message = judge(name)
    result = tuple("caught" if value else "missed" for value in verdict)
    overall = "caught" if any(verdict) else "missed"
    print(f"probe load {name}: {overall} ({counts} fail" + (f"; first: {message}" if message else "") + ")")
    if result != table[name]:
        differing.append(f"case {name} differs from the table ("
                         + ", ".join(f"{column} {value}" for column, value in zip(COLUMNS, table[name])) + ")")
for line in differing:
    print("load probe: " + line)
if differing:
    stop(f"{len(differing)} of {len(cases)} cases differ from the table in {table_path}")
print(f"load probe: PASS {len(cases)} cases as in the table of {table_path}")
EOF

python3 "$work/judge.py" "$work" "$table" "$cases" || exit 1

# The comparison must fail on a table whose first row is changed
first=${cases%% *}
python3 - "$table" "$work/changed_table.rst" "$first" <<'EOF' || stop "the $first row was not found in $table"
import re
import sys

source, target, name = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)
# the row of the case table, the first table after the heading
heading = [i for i, line in enumerate(lines) if re.fullmatch(r"\d+ Load beat faults\n", line)]
rows = [i for i, line in enumerate(lines) if line.startswith(name + " ") and heading and i > heading[0]]
if len(heading) != 1 or not rows:
    sys.exit(1)
swap = {"caught": "missed", "missed": "caught"}
lines[rows[0]] = re.sub(r"\b(caught|missed)\b", lambda match: swap[match.group(1)], lines[rows[0]], count=1)
open(target, "w").write("".join(lines))
EOF
python3 "$work/judge.py" "$work" "$work/changed_table.rst" "$cases" > "$work/changed_table.log" 2>&1
if [ $? -eq 0 ] || ! grep -q "^load probe: case $first differs from the table" "$work/changed_table.log"; then
  stop "the comparison accepted a table with a changed $first row"
fi
echo "bad input caught: load probe, table with a changed $first row"
