# Physical flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The synthesis settings also name the SRAM views and the build folder
include $(FLOW_DIR)/config.mk

FLOW_ORFS_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
FLOW_PLACE_DENSITY ?= 0.60
# Setup-repair passes on each failing endpoint at placement
FLOW_REPAIR_PASSES ?= 6
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_LOGS = $(FLOW_BUILD)/logs

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SYNTH_ODB=$(FLOW_BUILD)/1_synth.odb \
    FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) FLOW_REPAIR_PASSES=$(FLOW_REPAIR_PASSES) FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS) QT_QPA_PLATFORM=offscreen
FLOW_OPENROAD = env $(FLOW_ENV) openroad -no_init -threads 4 -exit

# Inputs of each stage
FLOW_SYNTH_INPUTS = $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/stc_func.sdc
FLOW_COMMON = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/stc_func.sdc
FLOW_FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.odb $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl \
    $(FLOW_DIR)/make_tracks.tcl $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/pdn.tcl
FLOW_SCAN_INPUTS = $(FLOW_BUILD)/2_floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/scan.tcl
FLOW_PLACE_INPUTS = $(FLOW_BUILD)/3_scan.odb $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/fastroute.tcl \
    $(FLOW_DIR)/fanout_trees.tcl $(FLOW_DIR)/clone.tcl
FLOW_CTS_INPUTS = $(FLOW_BUILD)/4_place.odb $(FLOW_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/cts_shift.tcl \
    $(FLOW_DIR)/stc_shift.sdc
FLOW_GRT_INPUTS = $(FLOW_BUILD)/5_cts.odb $(FLOW_COMMON) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/fastroute.tcl
FLOW_ROUTE_INPUTS = $(FLOW_BUILD)/6_grt.odb $(FLOW_COMMON) $(FLOW_DIR)/route.tcl
FLOW_ECO_INPUTS = $(FLOW_BUILD)/7_route.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl \
    $(FLOW_DIR)/pull_registers.tcl $(FLOW_DIR)/fastroute.tcl
FLOW_ECO2_INPUTS = $(FLOW_BUILD)/7_eco.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl \
    $(FLOW_DIR)/pull_registers.tcl $(FLOW_DIR)/fastroute.tcl
FLOW_ECO3_INPUTS = $(FLOW_BUILD)/7_eco2.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl \
    $(FLOW_DIR)/pull_registers.tcl $(FLOW_DIR)/fastroute.tcl
FLOW_ECO4_INPUTS = $(FLOW_BUILD)/7_eco3.odb $(FLOW_COMMON) $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco4.tcl \
    $(FLOW_DIR)/clock_ports.tcl $(FLOW_DIR)/fastroute.tcl
FLOW_FINAL_INPUTS = $(FLOW_BUILD)/7_eco4.odb $(FLOW_COMMON) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/stream.sh
FLOW_FILL_INPUTS = $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef $(FLOW_COMMON) $(FLOW_DIR)/fill.tcl \
    $(FLOW_DIR)/stream.sh $(FLOW_DIR)/flatten_fill.py
# The router's thread count, pinned: detailed routing repeats exactly only at a fixed count
FLOW_ROUTE_THREADS ?= 8
FLOW_REPORT_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/unit_slack.tcl \
    $(FLOW_DIR)/stc_func.sdc $(FLOW_DIR)/stc_shift.sdc

# Stamps: the hashes of a stage's inputs and its settings, rewritten only when they differ,
# so that a stage reruns when an input's content changes and not when only its date does
define flow_stamp
$(FLOW_STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_HOME)))
$(eval $(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),))
$(eval $(call flow_stamp,scan,$(FLOW_SCAN_INPUTS),$(FLOW_PLACE_DENSITY)))
$(eval $(call flow_stamp,place,$(FLOW_PLACE_INPUTS),$(FLOW_PLACE_DENSITY) $(FLOW_REPAIR_PASSES)))
$(eval $(call flow_stamp,cts,$(FLOW_CTS_INPUTS),$(FLOW_REPAIR_PASSES)))
$(eval $(call flow_stamp,grt,$(FLOW_GRT_INPUTS),$(FLOW_REPAIR_PASSES)))
$(eval $(call flow_stamp,route,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTE_THREADS)))
$(eval $(call flow_stamp,eco,$(FLOW_ECO_INPUTS),$(FLOW_REPAIR_PASSES) $(FLOW_ROUTE_THREADS)))
$(eval $(call flow_stamp,eco2,$(FLOW_ECO2_INPUTS),$(FLOW_REPAIR_PASSES) $(FLOW_ROUTE_THREADS)))
$(eval $(call flow_stamp,eco3,$(FLOW_ECO3_INPUTS),$(FLOW_REPAIR_PASSES) $(FLOW_ROUTE_THREADS)))
$(eval $(call flow_stamp,eco4,$(FLOW_ECO4_INPUTS),$(FLOW_REPAIR_PASSES) $(FLOW_ROUTE_THREADS)))
$(eval $(call flow_stamp,final,$(FLOW_FINAL_INPUTS),))
$(eval $(call flow_stamp,fill,$(FLOW_FILL_INPUTS),))
$(eval $(call flow_stamp,report,$(FLOW_REPORT_INPUTS),))

# Run one OpenROAD script with its log. If it fails: print the log's end, and remove the target,
# which the script may have written before it stopped.
define flow_run
@mkdir -p $(FLOW_LOGS)
@echo "flow: $(1) started, log $(FLOW_LOGS)/$(2).log"
@start=$$(date +%s); \
  if ! $(3) $(FLOW_OPENROAD) $(FLOW_DIR)/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1; then \
    tail -40 $(FLOW_LOGS)/$(2).log; rm -f $@; echo "flow: $(1) failed"; exit 1; fi; \
  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis (ORFS)
.PHONY: synth floorplan scan place cts grt route eco eco2 eco3 eco4 final fill ci-flow early-flow clean-flow
synth: $(FLOW_BUILD)/1_synth.odb

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/synth.sha256
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: synth started, log $(FLOW_LOGS)/1_synth.log"
	@start=$$(date +%s); \
	  { $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk clean_synth && \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk synth; } \
	    > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -40 $(FLOW_LOGS)/1_synth.log; rm -f $@; echo "flow: synth failed"; exit 1; }; \
	  echo "flow: synth done in $$(( $$(date +%s) - start )) s"
	cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(FLOW_ORFS_RESULTS)/1_synth.odb $@
	@grep -E "Chip area|cells$$" $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt | head -2

# Floorplan: outline, macros, pins, scan replacement, power grid
floorplan: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/reports/2_floorplan_func.txt $(FLOW_BUILD)/reports/2_floorplan_shift.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	$(call flow_run,floorplan,2_floorplan)
	@cat $(FLOW_BUILD)/reports/2_floorplan.txt

# Scan: global placement, then eight chains stitched by location
scan: $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/reports/3_scan_func.txt $(FLOW_BUILD)/reports/3_scan_shift.txt

$(FLOW_BUILD)/3_scan.odb: $(FLOW_STAMPS)/scan.sha256
	$(call flow_run,scan,3_scan)
	@cat $(FLOW_BUILD)/reports/3_scan_chains.txt $(FLOW_BUILD)/reports/3_scan_route.txt

# Placement: reset and scan-enable trees, timing-driven global placement with the chains, electrical and
# setup repair, legalisation; then the failing endpoints by unit
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/reports/4_place_func.txt $(FLOW_BUILD)/reports/4_place_shift.txt
	@cat $(FLOW_BUILD)/reports/4_place_func_units.txt

$(FLOW_BUILD)/4_place.odb: $(FLOW_STAMPS)/place.sha256
	$(call flow_run,place,4_place)
	@cat $(FLOW_BUILD)/reports/4_place.txt $(FLOW_BUILD)/reports/4_place_route.txt

# Clock tree: trees for both clocks, the SDC again on the tree, setup and hold repair
cts: $(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/reports/5_cts_func.txt $(FLOW_BUILD)/reports/5_cts_shift.txt
	@cat $(FLOW_BUILD)/reports/5_cts_func_units.txt

$(FLOW_BUILD)/5_cts.odb: $(FLOW_STAMPS)/cts.sha256
	$(call flow_run,cts,5_1_cts)
	$(call flow_run,cts_shift,5_cts)
	@cat $(FLOW_BUILD)/reports/5_cts.txt

# Global route: antenna cells at the SRAMs, routes, antenna and timing repair on them
grt: $(FLOW_BUILD)/6_grt.odb

$(FLOW_BUILD)/6_grt.odb: $(FLOW_STAMPS)/grt.sha256
	$(call flow_run,grt,6_grt)
	@cat $(FLOW_BUILD)/reports/6_grt.txt

# Detailed route: fill cells, routes on Metal2 to Metal5, antenna rounds
route: $(FLOW_BUILD)/7_route.odb

$(FLOW_BUILD)/7_route.odb: $(FLOW_STAMPS)/route.sha256
	$(call flow_run,route,7_route)

# ECO: extraction of the routed database, then repair on it and routing of the changed nets
eco: $(FLOW_BUILD)/7_eco.odb

$(FLOW_BUILD)/7_eco.odb: $(FLOW_STAMPS)/eco.sha256
	$(call flow_run,extract,7_extract)
	$(call flow_run,eco,7_eco)

# ECO, second round: extraction of the first round's database, repair on it, routing of what changed
eco2: $(FLOW_BUILD)/7_eco2.odb

$(FLOW_BUILD)/7_eco2.odb: $(FLOW_STAMPS)/eco2.sha256
	$(call flow_run,extract,7_extract2,FLOW_EXTRACT_FROM=7_eco)
	$(call flow_run,eco,7_eco2,FLOW_ECO_FROM=7_eco FLOW_ECO_TO=7_eco2)

# ECO, third round: extraction of the second round's database, repair on it, routing of what changed.
# R12's second round found no setup miss in its own view, and its extraction read -0.191 ns on 13 endpoints
# of a CORDIC stage. eco.tcl serves the first three rounds and extract.tcl every round (FLOW_ECO_FROM, FLOW_ECO_TO,
# FLOW_EXTRACT_FROM).
eco3: $(FLOW_BUILD)/7_eco3.odb

$(FLOW_BUILD)/7_eco3.odb: $(FLOW_STAMPS)/eco3.sha256
	$(call flow_run,extract,7_extract3,FLOW_EXTRACT_FROM=7_eco2)
	$(call flow_run,eco,7_eco3,FLOW_ECO_FROM=7_eco2 FLOW_ECO_TO=7_eco3)

# ECO, fourth round: extraction of the third round's database; repeaters on the clock port nets that run far
# from their loads (flow/clock_ports.tcl), setup repaired to a margin for the metal fill, hold; routing of what
# changed (flow/eco4.tcl)
eco4: $(FLOW_BUILD)/7_eco4.odb

$(FLOW_BUILD)/7_eco4.odb: $(FLOW_STAMPS)/eco4.sha256
	$(call flow_run,extract,7_extract4,FLOW_EXTRACT_FROM=7_eco3)
	$(call flow_run,eco4,7_eco4)

# Final: database, DEF, netlist, extracted timing, GDS
final: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_STAMPS)/final.sha256
	$(call flow_run,final,8_final)
	$(FLOW_DIR)/stream.sh $(FLOW_BUILD)

# The final stage writes the database, DEF, netlist and SPEF with the GDS. Files written as a side effect get
# an empty recipe: make reads the date of a target without a recipe only once, before its prerequisite is
# remade, and so left the views of R12's second-round layout in place over its third-round database.
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_slow.spef $(FLOW_BUILD)/final_fast.spef: $(FLOW_BUILD)/final.gds ;

# Fill: metal fill on Metal1 to Metal5 and TopMetal1 to the kit's density rules, clear of the clock trees and
# the critical nets, with its timing measured (reports/9_fill.txt, reports/9_fill_timing.txt); the filled
# database and GDS are what sign-off reads and what make views hands off
fill: $(FLOW_BUILD)/filled.gds

$(FLOW_BUILD)/filled.gds: $(FLOW_STAMPS)/fill.sha256 $(FLOW_DIR)/flatten_fill.py
	$(call flow_run,fill,9_fill)
	$(FLOW_DIR)/stream.sh $(FLOW_BUILD) filled || { rm -f $@; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/flatten_fill.py $@ || { rm -f $@; exit 1; }

$(FLOW_BUILD)/filled.odb: $(FLOW_BUILD)/filled.gds ;

# Timing reports by stage and mode, at the slow corner; they fail on a name that matches nothing
# or an unconstrained endpoint
$(FLOW_BUILD)/reports/%_func.txt: $(FLOW_BUILD)/%.odb $(FLOW_STAMPS)/report.sha256
	$(call flow_run,report,$*_func_report,FLOW_REPORT_STAGE=$* FLOW_REPORT_MODE=func)
	@sed -n '2,7p' $@

$(FLOW_BUILD)/reports/%_shift.txt: $(FLOW_BUILD)/%.odb $(FLOW_STAMPS)/report.sha256
	$(call flow_run,report,$*_shift_report,FLOW_REPORT_STAGE=$* FLOW_REPORT_MODE=shift)
	@sed -n '2,7p' $@

# CI: through global placement; fails on an unconstrained endpoint, a name that matches nothing,
# an illegal macro, an unconnected supply or a missed floorplan or scan target
ci-flow: $(FLOW_BUILD)/reports/3_scan_func.txt $(FLOW_BUILD)/reports/3_scan_shift.txt
	@echo "flow: check_floorplan started, log $(FLOW_LOGS)/check_floorplan.log"
	@env FLOW_CHECK_FLOORPLAN=$(FLOW_BUILD)/2_floorplan.odb FLOW_CHECK_ODB=$(FLOW_BUILD)/3_scan.odb \
	  $(FLOW_OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|note)|passed, |^Error" $(FLOW_LOGS)/check_floorplan.log; exit $$status

# Sign-off's early checks on the database that CI places, at 4 threads, without make's flags (as function)
early-flow: $(FLOW_BUILD)/3_scan.odb
	env -u MAKEFLAGS -u MFLAGS signoff run signoff/stc.toml -j 4 --early $(FLOW_BUILD)/3_scan.odb \
	  --out build/signoff-early-flow

# Congestion map of the global route (reports/6_grt_congestion.png)
.PHONY: congestion-map
congestion-map: $(FLOW_BUILD)/6_grt.odb
	$(call flow_run,congestion_map,6_grt_congestion_map)

# Hand-off views and reports on the databases
include $(FLOW_DIR)/views.mk
include $(FLOW_DIR)/reports.mk

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:
