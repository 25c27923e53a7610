#!/usr/bin/env bash
# Scan shift simulation of the final netlist in Icarus Verilog
set -uo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

netlist=${NETLIST:-build/uta/handoff/uta.v}
chains=${CHAINS:-build/uta/reports/scan_chains.txt}
work=${WORK_DIR:-build/checks/scan}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$netlist" "$chains" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file not found"
done

# Eight chains, whose lengths add up to the scan flops of the netlist
lengths=$(awk 'NR > 1 { printf "+length%d=%d ", $1, $3 }' "$chains")
chain_count=$(awk 'NR > 1' "$chains" | wc -l)
[ "$chain_count" -eq 8 ] || fail "$chains lists $chain_count chains, not 8"
listed=$(awk 'NR > 1 { total += $3 } END { print total }' "$chains")
flops=$(grep -cE '^\s*sky130_fd_sc_hd__se?df[a-z]+_[0-9]+ ' "$netlist")
[ "$listed" -eq "$flops" ] || fail "the chains hold $listed flops, the netlist $flops scan flops"

# Full scan: no plain flop, latch or clock gate without a test enable
plain=$(grep -cE '^\s*sky130_fd_sc_hd__(e?df[a-z]+|dl[rx][a-z]+|dlclkp)_[0-9]+ ' "$netlist")
[ "$plain" -eq 0 ] || fail "the netlist has $plain sequential cells outside the chains"

mkdir -p "$work"

# Flops get a unit clock-to-Q delay and the gates none, so that the gated
# clocks settle before any flop output moves.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$work/scan.vvp" \
  tests/scan/scan_tb.sv "$netlist" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi "error" "$work/compile.log"; then
  head -n 10 "$work/compile.log"
  fail "compile error, see $work/compile.log"
fi

timeout 600 vvp -n "$work/scan.vvp" $lengths > "$work/sim.log" 2>&1
status=$?
grep -E "^(chain|SCAN)" "$work/sim.log"
[ $status -ne 124 ] || fail "simulation timed out"
grep -q "^SCAN PASS" "$work/sim.log" && [ $status -eq 0 ] && exit 0
grep -q "^SCAN FAIL" "$work/sim.log" || fail "simulator stopped with status $status, see $work/sim.log"
exit 1
