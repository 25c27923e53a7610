#!/usr/bin/env bash
# The test command of the README: function checks, flow to global placement, early sign-off
set -euo pipefail
cd "$(dirname "$0")/.."

# Cores, 15 on CI's machine. Global placement takes about 25 minutes, most
# of them on one thread, so the RTL checks beside it get a third of the cores
# and still end well before it.
threads=${CI_THREADS:-15}
rtl_threads=$(( threads > 2 ? threads / 3 : 1 ))
flow_threads=$(( threads > 1 ? threads - rtl_threads : 1 ))

logs=build/ci
mkdir -p "$logs"
TIMEFORMAT="took %0R s"

step() { echo; echo "== $* (at $SECONDS s)"; }

# Steps that run side by side write their own logs. Each log is shown when
# its step has ended, in the order given, and the first failing exit status
# in that order is returned once every step has ended.
declare -A pids
start() {
    local name=$1
    shift
    { time "$@"; } > "$logs/$name.log" 2>&1 &
    pids[$name]=$!
}
finish() {
    local name code status=0
    for name in "$@"; do
        code=0
        wait "${pids[$name]}" || code=$?
        step "$name, exit $code"
        cat "$logs/$name.log"
        (( status )) || status=$code
    done
    return "$status"
}

# Quick own checks, ahead of the long steps
step "reference model"
python3 -m pytest -q model/test_model.py

step "memory list from the installed kit, and from one without the 256x32"
bash tests/memory_list/run.sh

step "bench, coverage and mutants on the RTL, beside the flow through global placement"
start function signoff run signoff/uta.toml --only lock,design,bench,coverage,mutants -j "$rtl_threads" --out build/signoff/ci-function
start flow make ci-flow NUM_THREADS="$flow_threads"
finish function flow

step "constraints and taps, floorplan and scan targets on the placed database"
start early signoff run signoff/uta.toml --early build/uta/3_place_gp.odb -j "$threads"
start floorplan python3 scripts/check_floorplan.py build/uta/3_place_gp.odb
finish early floorplan
