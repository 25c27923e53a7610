# Functional ECO of uta on the released database. The patches in eco/
# apply to a copy of the sources under build/eco/tree, whose own build
# folder takes the ECO's databases, so that the release's stage scripts run
# there unchanged.

ECO_NAME := grant_aged
ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_FLOW := $(ECO_TREE)/build/uta
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(RTL_FILES) $(wildcard model/*.py) $(shell find tb tests/cases -type f | sort)
ECO_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_SRAM_LIB := $(FLOW_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: eco-tree eco-synth eco-function eco-final eco-views eco-scan-sim

eco-tree: $(ECO_TREE)/stamp
eco-synth: $(ECO_FLOW)/1_synth.v
eco-function: $(ECO_FLOW)/6_route.odb
eco-final: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds
eco-views: $(ECO_FLOW)/handoff/stamp

# Patched copy of the RTL, the model, the bench and the cases, with the
# bench configuration pointed at it
$(ECO_STAMPS)/tree.sha: $(ECO_SOURCES) $(ECO_PATCHES) design.json FORCE
	$(content_stamp)

$(ECO_TREE)/stamp: $(ECO_STAMPS)/tree.sha
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/model $(ECO_TREE)/tb $(ECO_TREE)/tests
	mkdir -p $(ECO_TREE)/tests $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp -r rtl model tb $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --forward -d $(ECO_TREE) < $$patch || exit 1; done
	for folder in flow constraints scripts; do ln -sfn $(CURDIR)/$$folder $(ECO_TREE)/$$folder; done
	$(PYTHON) scripts/eco_design.py --design design.json --tree $(ECO_TREE) --out $(ECO_DIR)/design.json
	cp $< $@

# The patched RTL through the release's synthesis script
$(ECO_STAMPS)/synth.sha: $(ECO_TREE)/stamp flow/lib/synth.tcl $(FLOW_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/1_synth.v: $(ECO_STAMPS)/synth.sha
	cp $(FLOW_DIR)/memories.tcl $(ECO_FLOW)/memories.tcl
	ln -sfn $(CURDIR)/$(FLOW_DIR)/views $(ECO_FLOW)/views
	cd $(ECO_TREE) && $(FLOW_ENV) $(YOSYS) -q -l build/uta/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null \
	  || (tail -n 20 build/uta/logs/1_synth.log; exit 1)

# Changed cones between the released and the patched netlist
$(ECO_STAMPS)/nets.sha: $(FLOW_DIR)/6_final.odb flow/lib/eco_nets.tcl FORCE
	$(content_stamp)

$(ECO_DIR)/layout_nets.txt: $(ECO_STAMPS)/nets.sha
	ECO_START=$(FLOW_DIR)/6_final.odb ECO_NETS=$@ $(BACKEND_ENV) $(OPENROAD) -no_splash -exit flow/lib/eco_nets.tcl \
	  > $(ECO_DIR)/layout_nets.log 2>&1 || (tail -n 20 $(ECO_DIR)/layout_nets.log; exit 1)

$(ECO_STAMPS)/edits.sha: $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v $(ECO_DIR)/layout_nets.txt scripts/eco_cones.py FORCE
	$(content_stamp)

$(ECO_FLOW)/eco_edits.tcl: $(ECO_STAMPS)/edits.sha
	$(PYTHON) scripts/eco_cones.py --old $(FLOW_DIR)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  --liberty $(ECO_SLOW_LIB) $(ECO_SRAM_LIB) --layout-nets $(ECO_DIR)/layout_nets.txt \
	  --out $@ --report $(ECO_FLOW)/reports/eco_cones.txt

# Stages in the copy, on the copy's databases
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	cd $(ECO_TREE) && $(3) $(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/$(1).tcl \
	  > build/uta/logs/$(2).log 2>&1 || (tail -n 20 build/uta/logs/$(2).log; exit 1)
endef

ECO_START_FILES := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef $(FLOW_DIR)/reports/scan_chains.txt

$(ECO_STAMPS)/function.sha: $(ECO_FLOW)/eco_edits.tcl $(ECO_START_FILES) $(FLOW_DIR)/npc_pairs.tcl flow/lib/eco_function.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_route.odb: $(ECO_STAMPS)/function.sha
	cp $(FLOW_DIR)/npc_pairs.tcl $(ECO_FLOW)/npc_pairs.tcl
	$(call eco_stage,eco_function,6_route,ECO_START_DIR=$(CURDIR)/$(FLOW_DIR))

# Then the release's timing rounds, final stage, GDS and views
$(ECO_STAMPS)/extract_6_route.sha: $(ECO_FLOW)/6_route.odb flow/lib/extract.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_route_slow.spef: $(ECO_STAMPS)/extract_6_route.sha
	$(call eco_stage,extract,6_route_extract,STAGE=6_route)

$(ECO_STAMPS)/eco.sha: $(ECO_FLOW)/6_route.odb $(ECO_FLOW)/6_route_slow.spef flow/lib/eco.tcl flow/$(FLOW_BLOCK)/eco.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_eco.odb: $(ECO_STAMPS)/eco.sha
	$(call eco_stage,eco,6_eco,ECO_INPUT=6_route ECO_OUTPUT=6_eco)

$(ECO_STAMPS)/extract_6_eco.sha: $(ECO_FLOW)/6_eco.odb flow/lib/extract.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_eco_slow.spef: $(ECO_STAMPS)/extract_6_eco.sha
	$(call eco_stage,extract,6_eco_extract,STAGE=6_eco)

$(ECO_STAMPS)/eco2.sha: $(ECO_FLOW)/6_eco.odb $(ECO_FLOW)/6_eco_slow.spef flow/lib/eco.tcl flow/$(FLOW_BLOCK)/eco.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_eco2.odb: $(ECO_STAMPS)/eco2.sha
	$(call eco_stage,eco,6_eco2,ECO_INPUT=6_eco ECO_OUTPUT=6_eco2)

$(ECO_STAMPS)/extract_6_eco2.sha: $(ECO_FLOW)/6_eco2.odb flow/lib/extract.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_eco2_slow.spef: $(ECO_STAMPS)/extract_6_eco2.sha
	$(call eco_stage,extract,6_eco2_extract,STAGE=6_eco2)

$(ECO_STAMPS)/final.sha: $(ECO_FLOW)/6_eco2.odb $(ECO_FLOW)/6_eco2_slow.spef flow/lib/final.tcl flow/$(FLOW_BLOCK)/eco.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/6_final.odb: $(ECO_STAMPS)/final.sha
	$(call eco_stage,final,6_final)

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final_slow.spef $(ECO_FLOW)/6_final_fast.spef: $(ECO_FLOW)/6_final.odb ;

$(ECO_STAMPS)/gds.sha: $(ECO_FLOW)/6_final.odb scripts/stream_gds.py FORCE
	$(content_stamp)

$(ECO_FLOW)/6_final.gds: $(ECO_STAMPS)/gds.sha
	cd $(ECO_TREE) && $(KLAYOUT) -b -zz -r scripts/stream_gds.py -rd def_file=build/uta/6_final.def -rd gds_file=build/uta/6_final.gds \
	  -rd memory_list=build/uta/memories.tcl > build/uta/logs/6_gds.log 2>&1 \
	  || (tail -n 20 build/uta/logs/6_gds.log; exit 1)

ECO_VIEWS_INPUTS := $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds \
  $(ECO_FLOW)/6_final_slow.spef $(ECO_FLOW)/6_final_fast.spef

$(ECO_STAMPS)/views.sha: $(ECO_VIEWS_INPUTS) flow/lib/views.tcl flow/lib/views_read_layout.tcl flow/lib/views_read_timing.tcl flow/lib/parasitics.tcl \
  constraints/shift.sdc $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(ECO_FLOW)/handoff/stamp: $(ECO_STAMPS)/views.sha
	@mkdir -p $(ECO_FLOW)/logs $(@D)
	for view in abstract shift slow fast; do \
	  cd $(CURDIR)/$(ECO_TREE) && VIEW=$$view $(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/views.tcl \
	    > build/uta/logs/7_views_$$view.log 2>&1 || { tail -n 20 build/uta/logs/7_views_$$view.log; exit 1; }; \
	done
	cd $(ECO_TREE) && $(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/views_read_layout.tcl \
	  > build/uta/logs/7_read_layout.log 2>&1 || { tail -n 20 build/uta/logs/7_read_layout.log; exit 1; }
	for corner in slow fast; do \
	  cd $(CURDIR)/$(ECO_TREE) && CORNER=$$corner $(BACKEND_ENV) $(STA) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/views_read_timing.tcl \
	    > build/uta/logs/7_read_timing_$$corner.log 2>&1 || { tail -n 20 build/uta/logs/7_read_timing_$$corner.log; exit 1; }; \
	done
	touch $@

# The ECO configuration's frozen table and goals, committed with this generator
.PHONY: eco-frozen
eco-frozen: $(ECO_FLOW)/6_final.def
	$(PYTHON) scripts/eco_frozen.py --cones $(ECO_FLOW)/reports/eco_cones.txt --stage $(ECO_FLOW)/reports/eco_function.txt \
	  --start $(FLOW_DIR)/6_final.odb --start-def $(FLOW_DIR)/6_final.def --final-def $(ECO_FLOW)/6_final.def \
	  --out signoff/uta_eco.frozen.toml
