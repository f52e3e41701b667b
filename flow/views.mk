# Hand-off views

# Every view comes from the final stage's database and SPEF and the fill stage's GDS (the final layout with
# metal fill), or from those named on the command line.
# Each OpenROAD step is a session of its own, so that no two corners are ever loaded together.
FLOW_VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
FLOW_VIEWS_GDS ?= $(dir $(FLOW_VIEWS_ODB))filled.gds
FLOW_VIEWS_SPEF_SLOW ?= $(FLOW_VIEWS_ODB:.odb=_slow.spef)
FLOW_VIEWS_SPEF_FAST ?= $(FLOW_VIEWS_ODB:.odb=_fast.spef)
FLOW_VIEW_DIR = $(FLOW_BUILD)/views
FLOW_VIEWS_INPUTS = $(FLOW_VIEWS_ODB) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl
FLOW_VIEWS_RUN = FLOW_VIEWS_ODB=$(abspath $(FLOW_VIEWS_ODB))

# Views that are committed in views/ and held to the rebuilt ones by sign-off ([[rebuilt]])
VIEWS_COMMITTED = stc.lef stc_slow_1p08V_125C.lib stc_fast_1p32V_m40C.lib \
    stc_shift_slow_1p08V_125C.lib stc_shift_fast_1p32V_m40C.lib
VIEWS_DIR = $(STC_ROOT)/views

.PHONY: views views-commit view-tables check-topmetal2
views: $(addprefix $(FLOW_VIEW_DIR)/,stc.gds stc.lef stc.v stc_pg.v stc_func.sdc stc_shift.sdc \
    stc_slow_1p08V_125C.lib stc_fast_1p32V_m40C.lib stc_shift_slow_1p08V_125C.lib stc_shift_fast_1p32V_m40C.lib \
    stc_slow_1p08V_125C.spef stc_fast_1p32V_m40C.spef)
	@ls -l $^

# Abstract and netlists, then each signal pin's antenna values added to the abstract
$(FLOW_VIEW_DIR)/stc.lef $(FLOW_VIEW_DIR)/stc.v $(FLOW_VIEW_DIR)/stc_pg.v &: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/lef_antenna.py
	$(call flow_run,views,views_netlist,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=netlist)
	openroad -python -exit -no_splash $(FLOW_DIR)/lef_antenna.py $(abspath $(FLOW_VIEWS_ODB)) $(FLOW_VIEW_DIR)/stc.lef \
	  > $(FLOW_LOGS)/views_lef_antenna.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_lef_antenna.log; rm -f $(FLOW_VIEW_DIR)/stc.lef; exit 1; }
	@grep '^lef_antenna:' $(FLOW_LOGS)/views_lef_antenna.log

# Constraints by mode, resolved on the slow corner's extracted tree
$(FLOW_VIEW_DIR)/stc_func.sdc $(FLOW_VIEW_DIR)/stc_shift.sdc: $(FLOW_VIEW_DIR)/stc_%.sdc: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_%.sdc $(FLOW_VIEWS_SPEF_SLOW)
	$(call flow_run,views,views_sdc_$*,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=sdc FLOW_VIEWS_MODE=$* FLOW_VIEWS_SPEF=$(abspath $(FLOW_VIEWS_SPEF_SLOW)))

# Timing models, one corner a session, each on its own corner's SPEF: functional mode, then scan shift
$(FLOW_VIEW_DIR)/stc_slow_1p08V_125C.lib: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_func.sdc $(FLOW_VIEWS_SPEF_SLOW)
	$(call flow_run,views,views_liberty_slow,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=liberty FLOW_VIEWS_MODE=func FLOW_VIEWS_CORNER=slow FLOW_VIEWS_SPEF=$(abspath $(FLOW_VIEWS_SPEF_SLOW)))
$(FLOW_VIEW_DIR)/stc_fast_1p32V_m40C.lib: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_func.sdc $(FLOW_VIEWS_SPEF_FAST)
	$(call flow_run,views,views_liberty_fast,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=liberty FLOW_VIEWS_MODE=func FLOW_VIEWS_CORNER=fast FLOW_VIEWS_SPEF=$(abspath $(FLOW_VIEWS_SPEF_FAST)))
$(FLOW_VIEW_DIR)/stc_shift_slow_1p08V_125C.lib: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_shift.sdc $(FLOW_VIEWS_SPEF_SLOW)
	$(call flow_run,views,views_liberty_shift_slow,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=liberty FLOW_VIEWS_MODE=shift FLOW_VIEWS_CORNER=slow FLOW_VIEWS_SPEF=$(abspath $(FLOW_VIEWS_SPEF_SLOW)))
$(FLOW_VIEW_DIR)/stc_shift_fast_1p32V_m40C.lib: $(FLOW_VIEWS_INPUTS) $(FLOW_DIR)/stc_shift.sdc $(FLOW_VIEWS_SPEF_FAST)
	$(call flow_run,views,views_liberty_shift_fast,$(FLOW_VIEWS_RUN) FLOW_VIEWS_STEP=liberty FLOW_VIEWS_MODE=shift FLOW_VIEWS_CORNER=fast FLOW_VIEWS_SPEF=$(abspath $(FLOW_VIEWS_SPEF_FAST)))

# Parasitics per corner and the layout: the final stage's own files, copied under the views' names
$(FLOW_VIEW_DIR)/stc_slow_1p08V_125C.spef: $(FLOW_VIEWS_SPEF_SLOW)
	@mkdir -p $(@D)
	cp $< $@
$(FLOW_VIEW_DIR)/stc_fast_1p32V_m40C.spef: $(FLOW_VIEWS_SPEF_FAST)
	@mkdir -p $(@D)
	cp $< $@
$(FLOW_VIEW_DIR)/stc.gds: $(FLOW_VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Refresh the committed views from this build, then the integration tables drawn from them
views-commit: $(addprefix $(FLOW_VIEW_DIR)/,$(VIEWS_COMMITTED))
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/
	$(MAKE) --no-print-directory view-tables

# Integration tables (doc/views_*.inc) from the committed abstract and timing models of both modes
view-tables: $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(FLOW_DIR)/view_tables.tcl
	tclsh $(FLOW_DIR)/view_tables.tcl $(VIEWS_DIR) $(STC_ROOT)/doc

# TopMetal2 wide-line spacing (TM2.bR) of the filled GDS, which the requirements ask the project to measure
check-topmetal2: $(FLOW_BUILD)/filled.gds
	$(PYTHON_EXE) $(FLOW_DIR)/check_topmetal2.py $<
