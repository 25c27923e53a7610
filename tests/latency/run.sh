#!/usr/bin/env bash
# Context loop and FCS update latency on the RTL in Verilator
set -uo pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "LATENCY FAIL: $*"
  exit 1
}

rtl=${RTL_DIR:-rtl}
work=${WORK_DIR:-build/checks/latency}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "$rtl/uta_pkg.sv" "$rtl/uta.sv" "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "$file not found"
done

# The package first, then the rest of the RTL. The clock gate cell comes from the kit's models.
rtl_files="$rtl/uta_pkg.sv $(ls $rtl/*.sv | grep -v '/uta_pkg.sv$')"
mkdir -p "$work"

timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module latency_tb -Mdir "$work/obj" -o latency_sim \
  $rtl_files "$sram_model" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/latency/latency_tb.sv \
  > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 10 "%Error" "$work/build.log"
  fail "build error, see $work/build.log"
fi

timeout 300 "$work/obj/latency_sim" ${PLUSARGS:-} > "$work/sim.log" 2>&1
status=$?
grep -E "^(ERROR|note|spacing|slot|long|FIGURE|LATENCY)" "$work/sim.log"
[ $status -ne 124 ] || fail "simulation timed out"
grep -q "^LATENCY PASS" "$work/sim.log" && [ $status -eq 0 ] && exit 0
grep -q "^LATENCY FAIL" "$work/sim.log" || fail "simulator stopped with status $status, see $work/sim.log"
exit 1
