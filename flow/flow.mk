# Physical flow of uta: setup, synth, floorplan, pdn, place and ci-flow

FLOW_DIR ?= build/uta
NUM_THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

FLOW_BLOCK := uta
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_ENV := BLOCK=$(FLOW_BLOCK) NUM_THREADS=$(NUM_THREADS)
FLOW_COMMON := flow/lib/common.tcl flow/$(FLOW_BLOCK)/setup.tcl $(FLOW_DIR)/memories.tcl
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The package first, then the rest of the RTL
RTL_FILES ?= rtl/uta_pkg.sv $(filter-out rtl/uta_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

.PHONY: setup synth floorplan pdn place ci-flow FORCE

setup: $(FLOW_DIR)/memories.tcl
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb

# Pull requests stop here: constraints, macros and the grid are judged by the
# stages themselves, and no withdrawn macro may reach the netlist.
ci-flow: $(FLOW_DIR)/3_place_gp.odb
	$(PYTHON) scripts/check_no_withdrawn.py $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_place_gp.odb

# Each stage depends on a stamp of its inputs' content, which is rewritten
# only when that content changes, so a new date alone reruns nothing.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD stage with its log, and show the end of the log on failure.
define openroad_stage
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(OPENROAD) -no_splash -exit -threads $(NUM_THREADS) flow/lib/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	  || (tail -n 20 $(FLOW_LOGS)/$(2).log; exit 1)
endef

$(FLOW_STAMPS)/setup.sha: scripts/memory_list.py $(wildcard $(SRAM_KIT)/lef/*.lef $(SRAM_KIT)/lib/*.lib) FORCE
	$(content_stamp)

$(FLOW_DIR)/memories.tcl: $(FLOW_STAMPS)/setup.sha
	@mkdir -p $(FLOW_LOGS)
	$(PYTHON) scripts/memory_list.py --out $(FLOW_DIR) > $(FLOW_LOGS)/0_setup.log

$(FLOW_STAMPS)/synth.sha: $(RTL_FILES) flow/lib/synth.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(YOSYS) -q -l $(FLOW_LOGS)/1_synth.log -c flow/lib/synth.tcl > /dev/null \
	  || (tail -n 20 $(FLOW_LOGS)/1_synth.log; exit 1)

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_DIR)/1_synth.v constraints/func.sdc flow/lib/floorplan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl flow/$(FLOW_BLOCK)/sram_pins.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan,2_floorplan)

$(FLOW_STAMPS)/pdn.sha: $(FLOW_DIR)/2_floorplan.odb constraints/func.sdc flow/lib/pdn.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(call openroad_stage,pdn,2_pdn)

$(FLOW_STAMPS)/place_gp.sha: $(FLOW_DIR)/2_pdn.odb constraints/func.sdc flow/lib/global_place.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/3_place_gp.odb: $(FLOW_STAMPS)/place_gp.sha
	$(call openroad_stage,global_place,3_place_gp)

$(FLOW_STAMPS)/place.sha: $(FLOW_DIR)/3_place_gp.odb constraints/func.sdc flow/lib/place.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(call openroad_stage,place,3_place)

FORCE:
