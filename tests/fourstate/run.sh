#!/bin/sh
# four-state simulation of the full block in Icarus: no control output may be unknown after reset
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
work=${FOURSTATE_WORK:-$root/build/fourstate}

command -v iverilog >/dev/null 2>&1 || { echo "FOURSTATE FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null 2>&1 || { echo "FOURSTATE FAIL: vvp not found"; exit 1; }
test -f "$cell_models" || { echo "FOURSTATE FAIL: missing $cell_models"; exit 1; }

rtl_files=$(sed -n '/"files"/,/]/p' "$root/design.json" | grep -o 'rtl/[^"]*')
test -n "$rtl_files" || { echo "FOURSTATE FAIL: no RTL files listed in design.json"; exit 1; }
for file in $rtl_files; do
  test -f "$root/$file" || { echo "FOURSTATE FAIL: missing $file"; exit 1; }
done

mkdir -p "$work" || exit 1

# the kit ships behavioural models of its RVT cells only, so the LVT clock gate is
# taken from the RVT model under its LVT name, in a run-time copy outside the repository
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cell_models" > "$work/asap7_seq_lvt.v" || exit 1

cd "$root" || exit 1
iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
  tests/fourstate/fourstate_tb.v \
  $rtl_files \
  tb/models/fakeram_256x64.v \
  tb/models/fakeram_256x128.v \
  "$work/asap7_seq_lvt.v" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: ifnone" "$work/compile.log"
  echo "FOURSTATE FAIL: compilation failed"
  exit 1
fi

vvp -n "$work/fourstate.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: simulator exited with $status"
  exit 1
fi
if grep -q "FOURSTATE FAIL" "$work/sim.log"; then
  exit 1
fi
if ! grep -q "^FOURSTATE PASS" "$work/sim.log"; then
  echo "FOURSTATE FAIL: no verdict in the simulation log"
  exit 1
fi
exit 0
