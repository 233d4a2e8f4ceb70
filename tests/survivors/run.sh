#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-$ROOT/build/survivors}
THREADS=${THREADS:-3}
TESTS="workload core_reset axi_reset both_resets delay_limit drops clamp traffic registers drop_limit element_clamps reset_sweep"
cd "$ROOT"

# SOURCES
mkdir -p "$WORK/logs"
rm -f "$WORK"/logs/*.log
python3 tests/survivors/miter.py "$WORK"
make -s build/xcheck/kit_cells.v
FILES="$(python3 -c "import json; print(' '.join(json.load(open('designs/whitby_bf.json'))['files']))") \
  $(ls "$WORK"/rtl_m/*.sv) $(ls models/*.v) build/xcheck/kit_cells.v $WORK/miter_tb.sv"

# BUILDS
# The random starts run without the RTL's assertions, as the mutated netlist of the sign-off has none.
verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
  --top-module whitby_bf_miter -Mdir "$WORK/obj" -o sim $FILES > "$WORK/build.log" 2>&1 \
  || { tail -n 20 "$WORK/build.log"; exit 1; }
verilator --binary --timing --timescale 1ns/1ps -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -DSYNTHESIS \
  --top-module whitby_bf_miter -Mdir "$WORK/obj_noassert" -o sim $FILES > "$WORK/build_noassert.log" 2>&1 \
  || { tail -n 20 "$WORK/build_noassert.log"; exit 1; }

# RUNS
{
  for mutant in none 91 100 102 108 112 113; do
    for test in $TESTS; do
      echo "$WORK/obj/sim +test=$test +mutant$mutant > $WORK/logs/$mutant.zero.$test.log 2>&1"
      echo "$WORK/obj_noassert/sim +test=$test +mutant$mutant +verilator+rand+reset+2 +verilator+seed+7 > $WORK/logs/$mutant.random.$test.log 2>&1"
    done
  done
  for case in none:3 108:1 108:2 91:2 91:3; do
    for test in $TESTS; do
      echo "$WORK/obj/sim +test=$test +mutant${case%:*} +early_seeds=${case#*:} > $WORK/logs/${case%:*}.early${case#*:}.$test.log 2>&1"
    done
  done
} | xargs -P "$THREADS" -I{} sh -c "{}"

python3 tests/survivors/summary.py "$WORK/logs"
