# Upstream traffic analyzer: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
NUM_THREADS ?= 8
export NUM_THREADS

BUILD := build
FLOW_DIR := $(BUILD)/uta

.PHONY: all test ci cases model-test lint bench signoff early check-floorplan clean

all: place

# Physical flow stages (setup, synth, floorplan, pdn, place, ci-flow and later ones)
include flow/flow.mk
-include flow/backend.mk

# Functional ECO on the released database
include flow/eco.mk

# Protocol models, run outside CI
-include formal/model.mk

# Own checks: four-state reset simulation and the fixed latencies
include tests/checks.mk

# Reference model and bench cases
cases:
	$(PYTHON) model/cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Bench on the RTL, through the sign-off command
bench:
	$(SIGNOFF) run signoff/uta.toml --only lock,design,bench

# Constraints and taps on the placed database
early: $(FLOW_DIR)/3_place_gp.odb
	$(SIGNOFF) run signoff/uta.toml --early $(FLOW_DIR)/3_place_gp.odb

check-floorplan: $(FLOW_DIR)/3_place_gp.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place_gp.odb

# The test command of the README, as CI runs it
test ci:
	bash scripts/ci.sh

# Whole sign-off from a clean checkout: the release build to GDS and the
# hand-off views, the grant-queue ECO on its database, the sign-off command
# on both configurations side by side, then our own checks on each. Every
# step runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS can add --release for a release run. A release compares its
# figures with runs/signoff.csv, so it runs without --record.
SIGNOFF_OUT ?= build/signoff/whole
ECO_SIGNOFF_OUT ?= build/signoff/eco
SIGNOFF_THREADS ?= 14
SIGNOFF_ARGS ?=
SIGNOFF_RECORD := $(if $(findstring --release,$(SIGNOFF_ARGS)),,--record)
SIGNOFF_HALF = $(shell echo $$(( $(SIGNOFF_THREADS) > 1 ? $(SIGNOFF_THREADS) / 2 : 1 )))

signoff: final gds views $(FLOW_DIR)/3_place_gp.odb eco-final eco-views
	@status=0; \
	$(SIGNOFF) run signoff/uta.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_HALF) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > build/signoff-release.log 2>&1 & release=$$!; \
	$(SIGNOFF) run signoff/uta_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_HALF) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) > build/signoff-eco.log 2>&1 & eco=$$!; \
	wait $$release || status=1; \
	wait $$eco || status=1; \
	cat build/signoff-release.log build/signoff-eco.log; \
	echo "== own checks of the release"; \
	bash tests/scan/run.sh || status=1; \
	bash tests/xprop/run.sh || status=1; \
	bash tests/latency/run.sh || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place_gp.odb || status=1; \
	$(PYTHON) scripts/check_no_withdrawn.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/handoff/uta.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.odb || status=1; \
	echo "== own checks of the ECO"; \
	NETLIST=$(ECO_FLOW)/handoff/uta.v CHAINS=$(ECO_FLOW)/reports/scan_chains.txt WORK_DIR=$(ECO_DIR)/checks/scan bash tests/scan/run.sh || status=1; \
	NETLIST=$(ECO_FLOW)/1_synth.v WORK_DIR=$(ECO_DIR)/checks/xprop bash tests/xprop/run.sh || status=1; \
	RTL_DIR=$(ECO_TREE)/rtl WORK_DIR=$(ECO_DIR)/checks/latency bash tests/latency/run.sh || status=1; \
	$(PYTHON) scripts/check_floorplan.py --routed $(ECO_FLOW)/6_final.odb || status=1; \
	$(PYTHON) scripts/check_no_withdrawn.py $(ECO_FLOW)/1_synth.v $(ECO_FLOW)/handoff/uta.v $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/uta $(BUILD)/eco $(BUILD)/signoff
