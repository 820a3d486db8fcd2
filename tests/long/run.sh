#!/bin/sh
# Four wraps of the stamp count with the sign-off bench, about 730,000 cycles, which is
# too long for the sign-off bench budget. Extra arguments go to the bench ahead of the
# defaults, so they override them.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/long}
cd "$root"
mkdir -p "$out"

# build
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module mce_tb --prefix Vbench -o bench --Mdir "$out" \
  --output-groups 4 --output-split-cfuncs 1000 \
  tests/long/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
  rtl/*.v model/mce_model.sv tb/mce_tb.sv

make -s -C "$out" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1

# run
start=$(date +%s)
"$out/bench" "$@" +test=wrap +wraps=4 +period_ns=1.25 > "$out/wrap.log" 2>&1 || true
finish=$(date +%s)
# lines that start with a dash come from the simulator, not from the bench
last=$(grep -v '^- ' "$out/wrap.log" | tail -n 1)
grep -v '^- ' "$out/wrap.log" | tail -n 3
echo "wrap run: $((finish - start)) s"
if [ "$last" != "BENCH PASS" ]; then
  echo "FAIL long wrap: the last line is not BENCH PASS"
  exit 1
fi
echo "PASS long wrap"
