#!/usr/bin/env bash
# Four-state reset check of the synthesized netlist in Icarus Verilog
set -uo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

netlist=${NETLIST:-build/uta/1_synth.v}
work=${WORK_DIR:-build/checks/xprop}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file not found"
done

# A netlist older than the RTL is checked all the same, so say so
newer=$(find rtl -name '*.sv' -newer "$netlist" | head -n 1)
[ -z "$newer" ] || echo "note: $newer is newer than $netlist"

mkdir -p "$work"

# Flops get a unit clock-to-Q delay and the gates none, so that the gated clocks
# settle before any flop output moves.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xprop_tb -o "$work/xprop.vvp" \
  tests/xprop/xprop_tb.sv "$netlist" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi "error" "$work/compile.log"; then
  head -n 10 "$work/compile.log"
  fail "compile error, see $work/compile.log"
fi

timeout 300 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^(ERROR|read|XPROP)" "$work/sim.log"
[ $status -ne 124 ] || fail "simulation timed out"
grep -q "^XPROP PASS" "$work/sim.log" && [ $status -eq 0 ] && exit 0
grep -q "^XPROP FAIL" "$work/sim.log" || fail "simulator stopped with status $status, see $work/sim.log"
exit 1
