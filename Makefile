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

# Whole sign-off from a clean checkout: the build to GDS and the hand-off
# views, the sign-off command, then our own checks. Every step runs, and the
# target fails at the end if any of them failed. SIGNOFF_ARGS can add
# --release for a release run. A release compares its figures with
# runs/signoff.csv, so it runs without --record.
SIGNOFF_OUT ?= build/signoff/whole
SIGNOFF_THREADS ?= 14
SIGNOFF_ARGS ?=
SIGNOFF_RECORD := $(if $(findstring --release,$(SIGNOFF_ARGS)),,--record)

signoff: final gds views $(FLOW_DIR)/3_place_gp.odb
	@status=0; \
	$(SIGNOFF) run signoff/uta.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	echo "== own checks"; \
	bash tests/scan/run.sh || status=1; \
	bash tests/xprop/run.sh || status=1; \
	bash tests/latency/run.sh || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place_gp.odb || status=1; \
	$(PYTHON) scripts/check_no_withdrawn.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/handoff/uta.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/uta $(BUILD)/signoff
