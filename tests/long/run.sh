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

# The largest file holds the bench's main process, on which gcc spends over half an hour
# at -O1, so it moves to the files built without optimisation. It is bench code and costs
# little speed.
main_class=$(basename "$(ls -S "$out"/Vbench*.cpp | head -n 1)" .cpp)
sed -i -E "/^  $main_class( \\\\)?\$/d" "$out/Vbench_classes.mk"
echo "VM_CLASSES_SLOW += $main_class" >> "$out/Vbench_classes.mk"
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
