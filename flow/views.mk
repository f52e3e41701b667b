# Hand-off views

# Hand-off views: abstract, netlists, constraints by mode, timing models by corner, parasitics.
# Each comes from an OpenROAD session of its own, so that no two corners are ever loaded together.
FLOW_VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
FLOW_VIEW_DIR = $(FLOW_BUILD)/views
# Parasitics of each corner's model: the final stage's SPEF of that corner where it exists, else estimated
FLOW_VIEWS_SPEF_SLOW ?= $(wildcard $(FLOW_BUILD)/final_slow.spef)
FLOW_VIEWS_SPEF_FAST ?= $(wildcard $(FLOW_BUILD)/final_fast.spef)
FLOW_VIEWS_INPUTS = $(FLOW_VIEWS_ODB) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl
FLOW_VIEWS_RUN = FLOW_VIEWS_ODB=$(abspath $(FLOW_VIEWS_ODB))
.PHONY: views check-topmetal2
views: $(FLOW_VIEW_DIR)/stc.lef $(FLOW_VIEW_DIR)/stc_func.sdc $(FLOW_VIEW_DIR)/stc_shift.sdc \
    $(FLOW_VIEW_DIR)/stc_slow_1p08V_125C.lib $(FLOW_VIEW_DIR)/stc_fast_1p32V_m40C.lib $(FLOW_VIEW_DIR)/stc.spef
$(FLOW_VIEW_DIR)/stc.lef $(FLOW_VIEW_DIR)/stc.v $(FLOW_VIEW_DIR)/stc_pg.v &: $(FLOW_VIEWS_INPUTS)
	$(call flow_run,views,views_netlist,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=netlist)
$(FLOW_VIEW_DIR)/stc_func.sdc $(FLOW_VIEW_DIR)/stc_shift.sdc: $(FLOW_VIEW_DIR)/stc_%.sdc: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_%.sdc
	$(call flow_run,views,views_sdc_$*,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=sdc FLOW_VIEWS_MODE=$*)
$(FLOW_VIEW_DIR)/stc_slow_1p08V_125C.lib: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_func.sdc $(FLOW_VIEWS_SPEF_SLOW)
	$(call flow_run,views,views_liberty_slow,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=liberty FLOW_VIEWS_CORNER=slow FLOW_VIEWS_SPEF=$(FLOW_VIEWS_SPEF_SLOW))
$(FLOW_VIEW_DIR)/stc_fast_1p32V_m40C.lib: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_func.sdc $(FLOW_VIEWS_SPEF_FAST)
	$(call flow_run,views,views_liberty_fast,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=liberty FLOW_VIEWS_CORNER=fast FLOW_VIEWS_SPEF=$(FLOW_VIEWS_SPEF_FAST))
# Parasitics need a routed database: this step stops on one without wires
$(FLOW_VIEW_DIR)/stc.spef: $(FLOW_VIEWS_INPUTS)
	$(call flow_run,views,views_spef,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=spef)
# TopMetal2 wide-line spacing (TM2.bR) of the final GDS, which the requirements ask the project to measure
check-topmetal2: $(FLOW_BUILD)/final.gds
	$(PYTHON_EXE) $(FLOW_DIR)/check_topmetal2.py $<

