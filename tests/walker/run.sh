#!/bin/sh
# Runs of the bench built with two monitors, one that counts the cases of the buy side's
# scrubber walk and one that counts the cases of the successor read of a dead refill beside
# the operations. Each case that a run aims at must be met at least once, and every run must
# pass.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/walker}
cd "$root"
mkdir -p "$out"

# build, with the monitor as a second top
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  --prefix Vbench -o bench --Mdir "$out" \
  --output-groups 4 --output-split-cfuncs 1000 \
  tests/long/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
  rtl/*.v model/mce_model.sv tb/mce_tb.sv tests/walker/mce_walk_monitor.sv \
  tests/walker/mce_refill_monitor.sv

make -s -C "$out" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1

failed=0

# run NAME MONITOR CASES PLUSARGS...: the run must pass and meet every case named
run() {
  name=$1
  monitor=$2
  cases=$3
  shift 3
  "$out/bench" "$@" +period_ns=1.25 > "$out/$name.log" 2>&1 || true
  last=$(grep -v '^- ' "$out/$name.log" | grep -v ' cases: ' | tail -n 1)
  counts=$(grep "^$monitor cases" "$out/$name.log" || true)
  echo "$name: $counts"
  if [ "$last" != "BENCH PASS" ]; then
    echo "FAIL $name: the last line is not BENCH PASS"
    failed=1
  fi
  for case in $cases; do
    count=$(echo "$counts" | sed -n "s/.* $case \([0-9]*\).*/\1/p")
    if [ -z "$count" ] || [ "$count" -eq 0 ]; then
      echo "FAIL $name: no $case"
      failed=1
    fi
  done
}

run walker walker "predecessor_cancels current_cancels tail_appends head_fills" +test=walker
run wrap walker "pass_steps" +test=wrap +wraps=1
run refill refill "waits parks resumes update_parks parked_more open_picks tail_appends parked_tail_appends target_waits target_evaluates landing_lookups tail_rests" +test=refill
run throughput refill "waits parks resumes parked_more open_picks" +test=throughput
# the random run meets no refill case and only has to pass
run random refill "" +test=random

if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "PASS walker and refill cases"
