# Physical flow of uta after placement: scan, cts, route, final, gds, views and scan-sim

KLAYOUT ?= klayout
BACKEND_THREADS ?= 6
BACKEND_COMMON := flow/lib/backend.tcl flow/$(FLOW_BLOCK)/clock.tcl $(FLOW_COMMON) constraints/func.sdc

.PHONY: scan cts groute route eco eco2 final gds views scan-sim

scan: $(FLOW_DIR)/4_scan.odb
cts: $(FLOW_DIR)/5_cts.odb
groute: $(FLOW_DIR)/6_groute.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
eco2: $(FLOW_DIR)/6_eco2.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
gds: $(FLOW_DIR)/6_final.gds
views: $(FLOW_DIR)/handoff/stamp

# The stages after placement share the machine, so they keep to their own
# thread count whatever the earlier stages use.
BACKEND_ENV := BLOCK=$(FLOW_BLOCK) NUM_THREADS=$(BACKEND_THREADS) $(if $(ROUTE_END_ITER),ROUTE_END_ITER=$(ROUTE_END_ITER))

define backend_stage
	@mkdir -p $(FLOW_LOGS)
	$(3) $(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	  || (tail -n 20 $(FLOW_LOGS)/$(2).log; exit 1)
endef

$(FLOW_STAMPS)/scan.sha: $(FLOW_DIR)/3_place.odb flow/lib/scan.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/4_scan.odb: $(FLOW_STAMPS)/scan.sha
	$(call backend_stage,scan,4_scan)

# Abutting cell pairs that break npc.2, from the kit's layouts
$(FLOW_DIR)/npc_pairs.tcl: scripts/npc_pairs.py
	@mkdir -p $(FLOW_LOGS)
	$(KLAYOUT) -b -zz -r scripts/npc_pairs.py -rd gds_file=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  -rd output=$@ > $(FLOW_LOGS)/npc_pairs.log 2>&1 || (tail -n 20 $(FLOW_LOGS)/npc_pairs.log; exit 1)

$(FLOW_STAMPS)/cts.sha: $(FLOW_DIR)/4_scan.odb $(FLOW_DIR)/npc_pairs.tcl flow/lib/cts.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/5_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call backend_stage,cts,5_cts)

$(FLOW_STAMPS)/groute.sha: $(FLOW_DIR)/5_cts.odb flow/lib/global_route.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_groute.odb: $(FLOW_STAMPS)/groute.sha
	$(call backend_stage,global_route,6_groute)

$(FLOW_STAMPS)/route.sha: $(FLOW_DIR)/6_groute.odb flow/lib/route.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_route.odb: $(FLOW_STAMPS)/route.sha
	$(call backend_stage,route,6_route)

# Each ECO round starts from extracted wires: the routed database feeds the
# first round, the first round's database the second, and the second
# round's database the last one, in the final stage.
$(FLOW_STAMPS)/extract_6_route.sha: $(FLOW_DIR)/6_route.odb flow/lib/extract.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_route_slow.spef: $(FLOW_STAMPS)/extract_6_route.sha
	$(call backend_stage,extract,6_route_extract,STAGE=6_route)

$(FLOW_STAMPS)/eco.sha: $(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route_slow.spef flow/lib/eco.tcl flow/$(FLOW_BLOCK)/eco.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call backend_stage,eco,6_eco,ECO_INPUT=6_route ECO_OUTPUT=6_eco)

$(FLOW_STAMPS)/extract_6_eco.sha: $(FLOW_DIR)/6_eco.odb flow/lib/extract.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_eco_slow.spef: $(FLOW_STAMPS)/extract_6_eco.sha
	$(call backend_stage,extract,6_eco_extract,STAGE=6_eco)

$(FLOW_STAMPS)/eco2.sha: $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/6_eco_slow.spef flow/lib/eco.tcl flow/$(FLOW_BLOCK)/eco.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_eco2.odb: $(FLOW_STAMPS)/eco2.sha
	$(call backend_stage,eco,6_eco2,ECO_INPUT=6_eco ECO_OUTPUT=6_eco2)

$(FLOW_STAMPS)/extract_6_eco2.sha: $(FLOW_DIR)/6_eco2.odb flow/lib/extract.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_eco2_slow.spef: $(FLOW_STAMPS)/extract_6_eco2.sha
	$(call backend_stage,extract,6_eco2_extract,STAGE=6_eco2)

$(FLOW_STAMPS)/final.sha: $(FLOW_DIR)/6_eco2.odb $(FLOW_DIR)/6_eco2_slow.spef flow/lib/final.tcl flow/$(FLOW_BLOCK)/eco.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_STAMPS)/final.sha
	$(call backend_stage,final,6_final)

# KLayout streams the DEF with the kit's cell layouts and the SRAM's.
$(FLOW_STAMPS)/gds.sha: $(FLOW_DIR)/6_final.odb scripts/stream_gds.py FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.gds: $(FLOW_STAMPS)/gds.sha
	@mkdir -p $(FLOW_LOGS)
	$(KLAYOUT) -b -zz -r scripts/stream_gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ \
	  -rd memory_list=$(FLOW_DIR)/memories.tcl > $(FLOW_LOGS)/6_gds.log 2>&1 \
	  || (tail -n 20 $(FLOW_LOGS)/6_gds.log; exit 1)

# The final stage writes the DEF and the extracted SPEF with its database.
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef: $(FLOW_DIR)/6_final.odb ;

# Hand-off views: each Liberty corner in a session of its own. Then OpenROAD
# reads back the LEF and DEF, and OpenSTA the Liberty, netlists, SPEF and SDC
# of each corner, and a read with any warning stops the target.
STA ?= sta
VIEWS_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds \
  $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_fast.spef

$(FLOW_STAMPS)/views.sha: $(VIEWS_INPUTS) flow/lib/views.tcl flow/lib/views_read_layout.tcl flow/lib/views_read_timing.tcl flow/lib/parasitics.tcl \
  constraints/shift.sdc $(BACKEND_COMMON) FORCE
	$(content_stamp)

$(FLOW_DIR)/handoff/stamp: $(FLOW_STAMPS)/views.sha
	@mkdir -p $(FLOW_LOGS) $(@D)
	for view in abstract shift slow fast; do \
	  VIEW=$$view $(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/views.tcl \
	    > $(FLOW_LOGS)/7_views_$$view.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/7_views_$$view.log; exit 1; }; \
	done
	$(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/views_read_layout.tcl \
	  > $(FLOW_LOGS)/7_read_layout.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/7_read_layout.log; exit 1; }
	for corner in slow fast; do \
	  CORNER=$$corner $(BACKEND_ENV) $(STA) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/views_read_timing.tcl \
	    > $(FLOW_LOGS)/7_read_timing_$$corner.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/7_read_timing_$$corner.log; exit 1; }; \
	done
	touch $@

# Clock insertion delay and skew of each clock at ss and ff, in func mode
.PHONY: clock-report
clock-report: $(FLOW_DIR)/reports/clock_insertion_slow.txt $(FLOW_DIR)/reports/clock_insertion_fast.txt

$(FLOW_DIR)/reports/clock_insertion_%.txt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_%.spef flow/lib/clock_report.tcl flow/lib/parasitics.tcl \
  constraints/func.sdc $(FLOW_COMMON)
	@mkdir -p $(FLOW_LOGS)
	@rm -f $@
	CORNER=$* $(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/clock_report.tcl \
	  > $(FLOW_LOGS)/clock_report_$*.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/clock_report_$*.log; exit 1; }

# SRAM read outputs at ss: the largest dout1 load and the least read slack
.PHONY: sram-read-report
sram-read-report: $(FLOW_DIR)/reports/sram_read.txt

$(FLOW_DIR)/reports/sram_read.txt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final_slow.spef flow/lib/sram_read_report.tcl $(BACKEND_COMMON)
	@mkdir -p $(FLOW_LOGS)
	@rm -f $@
	$(BACKEND_ENV) $(OPENROAD) -no_splash -exit -threads $(BACKEND_THREADS) flow/lib/sram_read_report.tcl \
	  > $(FLOW_LOGS)/sram_read_report.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/sram_read_report.log; exit 1; }

# Scan shift through every chain of the final netlist
scan-sim: $(FLOW_DIR)/handoff/stamp
	bash tests/scan/run.sh
