#!/usr/bin/env bash
# The test command of the README: function checks, flow to global placement, early sign-off
set -euo pipefail
cd "$(dirname "$0")/.."

step() { echo; echo "== $*"; }

step "reference model"
python3 -m pytest -q model/test_model.py

step "bench, coverage and mutants on the RTL"
signoff run signoff/uta.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

step "flow through global placement"
make ci-flow

step "constraints and taps on the placed database"
signoff run signoff/uta.toml --early build/uta/3_place_gp.odb

step "floorplan and scan targets"
python3 scripts/check_floorplan.py build/uta/3_place_gp.odb
