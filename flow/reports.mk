# Reports on the stage databases

# The build folder whose databases the reports read; the reports go to $(FLOW_BUILD)/reports
FLOW_REPORTS_FROM ?= $(FLOW_BUILD)
FLOW_REPORT_DIR = $(FLOW_BUILD)/reports
FLOW_CORNER_slow = slow_1p08V_125C
FLOW_CORNER_typ = typ_1p20V_25C
FLOW_CORNER_fast = fast_1p32V_m40C

# The final stage writes the nominal SPEF, which the typical corner reads, with the corner ones; the
# placement stage writes the clone step's record
ifeq ($(FLOW_REPORTS_FROM),$(FLOW_BUILD))
# Empty recipes: written as a side effect of those stages (see the final stage in flow.mk)
$(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.gds ;
$(FLOW_BUILD)/reports/4_place_clones_before.txt: $(FLOW_BUILD)/4_place.odb ;
endif

# Clock trees: insertion delay, skew and slew of each clock, one OpenROAD session for each mode and corner.
# The final layout is read with each corner's extracted SPEF (the nominal one at typical), the clock-tree
# stage with placement estimates. The summary judges the tables at the slow corner against the limits in ns,
# the specification's clock-tree targets (Clocks, resets and modes: Clock tree).
FLOW_CLOCK_MAX_INSERTION ?= 4.2
FLOW_CLOCK_MAX_SKEW ?= 1.0
FLOW_CLOCK_MAX_SLEW ?= 0.3
FLOW_CLOCK_LIMIT_CORNERS ?= $(FLOW_CORNER_slow)
FLOW_CLOCK_MODES = func shift
FLOW_CLOCK_CORNERS = slow typ fast
FLOW_CLOCK_SPEF_slow = $(FLOW_REPORTS_FROM)/final_slow.spef
FLOW_CLOCK_SPEF_typ = $(FLOW_REPORTS_FROM)/final.spef
FLOW_CLOCK_SPEF_fast = $(FLOW_REPORTS_FROM)/final_fast.spef
FLOW_CLOCK_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/clock_report.tcl
FLOW_CLOCK_LIMITS = FLOW_CLOCK_MAX_INSERTION=$(FLOW_CLOCK_MAX_INSERTION) FLOW_CLOCK_MAX_SKEW=$(FLOW_CLOCK_MAX_SKEW) \
    FLOW_CLOCK_MAX_SLEW=$(FLOW_CLOCK_MAX_SLEW) FLOW_CLOCK_LIMIT_CORNERS="$(FLOW_CLOCK_LIMIT_CORNERS)"

# Table of one stage, mode and corner: $(1) report prefix, $(2) database, $(3) mode, $(4) corner, $(5) SPEF
define flow_clock_table
$(FLOW_REPORT_DIR)/$(1)clock_$(3)_$(FLOW_CORNER_$(4)).txt: $(2) $(5) $(FLOW_CLOCK_INPUTS) $(FLOW_DIR)/stc_$(3).sdc
	$$(call flow_run,clock_report,$(1)clock_$(3)_$(4),FLOW_CLOCK_ODB=$(2) FLOW_CLOCK_SPEF=$(5) FLOW_CLOCK_MODE=$(3) FLOW_CLOCK_CORNER=$(4) FLOW_CLOCK_REPORT=$$@)
endef
FLOW_CLOCK_TABLES = $(foreach mode,$(FLOW_CLOCK_MODES),$(foreach corner,$(FLOW_CLOCK_CORNERS),$(FLOW_REPORT_DIR)/clock_$(mode)_$(FLOW_CORNER_$(corner)).txt))
FLOW_CLOCK_CTS_TABLES = $(foreach mode,$(FLOW_CLOCK_MODES),$(foreach corner,$(FLOW_CLOCK_CORNERS),$(FLOW_REPORT_DIR)/5_cts_clock_$(mode)_$(FLOW_CORNER_$(corner)).txt))
$(foreach mode,$(FLOW_CLOCK_MODES),$(foreach corner,$(FLOW_CLOCK_CORNERS),$(eval \
    $(call flow_clock_table,,$(FLOW_REPORTS_FROM)/final.odb,$(mode),$(corner),$(FLOW_CLOCK_SPEF_$(corner))))))
$(foreach mode,$(FLOW_CLOCK_MODES),$(foreach corner,$(FLOW_CLOCK_CORNERS),$(eval \
    $(call flow_clock_table,5_cts_,$(FLOW_REPORTS_FROM)/5_cts.odb,$(mode),$(corner),))))

# Summary of a set of tables: $(1) summary name, $(2) tables. It always runs, and fails while a figure is over.
define flow_clock_summary
@mkdir -p $(FLOW_LOGS)
@rm -f $(FLOW_REPORT_DIR)/$(1).txt
@env FLOW_CLOCK_STEP=summary FLOW_CLOCK_TABLES="$(2)" FLOW_CLOCK_REPORT=$(FLOW_REPORT_DIR)/$(1).txt $(FLOW_CLOCK_LIMITS) \
  $(FLOW_OPENROAD) $(FLOW_DIR)/clock_report.tcl > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
  if [ -f $(FLOW_REPORT_DIR)/$(1).txt ]; then cat $(FLOW_REPORT_DIR)/$(1).txt; fi; \
  grep -h "^Error" $(FLOW_LOGS)/$(1).log; exit $$status
endef

.PHONY: clock-report clock-report-cts clock-report-fail-demo
clock-report: $(FLOW_CLOCK_TABLES)
	$(call flow_clock_summary,clock_summary,$^)

clock-report-cts: $(FLOW_CLOCK_CTS_TABLES)
	$(call flow_clock_summary,5_cts_clock_summary,$^)

# Run a command that must fail with a given message: $(1) case, $(2) log name, $(3) message, $(4) command
define flow_expect_failure
@mkdir -p $(FLOW_LOGS)
@echo "fail demo: $(1)"
@if $(4) > $(FLOW_LOGS)/$(2).log 2>&1; then echo "fail demo: $(1) passed; a failure was expected"; exit 1; fi; \
  if ! grep -q "$(3)" $(FLOW_LOGS)/$(2).log; then tail -20 $(FLOW_LOGS)/$(2).log; \
    echo "fail demo: $(1) failed, but not with '$(3)'"; exit 1; fi; \
  grep -h "^Error" $(FLOW_LOGS)/$(2).log; echo "fail demo: $(1) failed as expected"
endef

# The clock report on bad inputs: the routed database without its SPEF, a limit below the measured skew,
# and a table with a line that the summary does not know
FLOW_CLOCK_DEMO = $(FLOW_REPORT_DIR)/clock_fail_demo
FLOW_CLOCK_DEMO_TABLE = $(FLOW_REPORT_DIR)/clock_func_$(FLOW_CORNER_slow).txt
FLOW_CLOCK_DEMO_RUN = $(FLOW_OPENROAD) $(FLOW_DIR)/clock_report.tcl
FLOW_CLOCK_DEMO_NO_SPEF = env FLOW_CLOCK_ODB=$(FLOW_REPORTS_FROM)/final.odb FLOW_CLOCK_SPEF= FLOW_CLOCK_MODE=func \
    FLOW_CLOCK_CORNER=slow FLOW_CLOCK_REPORT=$(FLOW_CLOCK_DEMO)/no_spef.txt $(FLOW_CLOCK_DEMO_RUN)
FLOW_CLOCK_DEMO_LIMIT = env FLOW_CLOCK_STEP=summary FLOW_CLOCK_TABLES=$(FLOW_CLOCK_DEMO_TABLE) FLOW_CLOCK_MAX_SKEW=0.01 \
    FLOW_CLOCK_MAX_INSERTION=10 FLOW_CLOCK_MAX_SLEW=10 \
    FLOW_CLOCK_REPORT=$(FLOW_CLOCK_DEMO)/limit_summary.txt $(FLOW_CLOCK_DEMO_RUN)
FLOW_CLOCK_DEMO_UNPARSED = env FLOW_CLOCK_STEP=summary FLOW_CLOCK_TABLES=$(FLOW_CLOCK_DEMO)/truncated_row.txt \
    FLOW_CLOCK_REPORT=$(FLOW_CLOCK_DEMO)/unparsed_summary.txt $(FLOW_CLOCK_DEMO_RUN)
clock-report-fail-demo: $(FLOW_REPORTS_FROM)/final.odb $(FLOW_CLOCK_DEMO_TABLE)
	@mkdir -p $(FLOW_CLOCK_DEMO)
	$(call flow_expect_failure,routed database without SPEF,clock_fail_no_spef,is routed and no SPEF is given,$(FLOW_CLOCK_DEMO_NO_SPEF))
	$(call flow_expect_failure,skew limit of 0.01 ns,clock_fail_limit,slow_1p08V_125C skew,$(FLOW_CLOCK_DEMO_LIMIT))
	@{ cat $(FLOW_CLOCK_DEMO_TABLE); echo "clk_core all 15946 3.528 4.028"; } > $(FLOW_CLOCK_DEMO)/truncated_row.txt
	$(call flow_expect_failure,table with a truncated row,clock_fail_unparsed,unparsed line,$(FLOW_CLOCK_DEMO_UNPARSED))

# Register clones: loads and slack of every original and copy before cloning (the clone step's record),
# at placement and on the final layout, slow corner, func
FLOW_CLONE_RECORD ?= $(FLOW_REPORTS_FROM)/reports/4_place_clones_before.txt
FLOW_CLONE_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/clone_report.tcl $(FLOW_DIR)/stc_func.sdc $(FLOW_CLONE_RECORD)
FLOW_CLONE_RUN = FLOW_CLONE_RECORD=$(FLOW_CLONE_RECORD)
.PHONY: clone-report clone-report-fail-demo
clone-report: $(FLOW_REPORT_DIR)/clone_report.txt
	@sed -n '9,10p' $<

$(FLOW_REPORT_DIR)/clone_4_place.txt: $(FLOW_REPORTS_FROM)/4_place.odb $(FLOW_CLONE_INPUTS)
	$(call flow_run,clone_report,clone_report_place,$(FLOW_CLONE_RUN) FLOW_CLONE_STEP=place FLOW_CLONE_ODB=$<)

FLOW_CLONE_FINAL_RUN = $(FLOW_CLONE_RUN) FLOW_CLONE_STEP=final FLOW_CLONE_ODB=$(FLOW_REPORTS_FROM)/final.odb \
    FLOW_CLONE_SPEF=$(FLOW_REPORTS_FROM)/final_slow.spef
$(FLOW_REPORT_DIR)/clone_report.txt: $(FLOW_REPORTS_FROM)/final.odb $(FLOW_REPORTS_FROM)/final_slow.spef \
    $(FLOW_REPORT_DIR)/clone_4_place.txt $(FLOW_CLONE_INPUTS)
	$(call flow_run,clone_report,clone_report_final,$(FLOW_CLONE_FINAL_RUN))

# The clone report on bad inputs: no record of the clone step, and a record with a line cut short
FLOW_CLONE_DEMO = $(FLOW_REPORT_DIR)/clone_fail_demo
FLOW_CLONE_DEMO_RUN = FLOW_CLONE_STEP=place FLOW_CLONE_ODB=$(FLOW_REPORTS_FROM)/4_place.odb $(FLOW_OPENROAD) \
    $(FLOW_DIR)/clone_report.tcl
FLOW_CLONE_DEMO_NO_RECORD = env FLOW_CLONE_RECORD=$(FLOW_CLONE_DEMO)/missing.txt $(FLOW_CLONE_DEMO_RUN)
FLOW_CLONE_DEMO_CUT = env FLOW_CLONE_RECORD=$(FLOW_CLONE_DEMO)/cut_record.txt $(FLOW_CLONE_DEMO_RUN)
clone-report-fail-demo: $(FLOW_CLONE_RECORD)
	@mkdir -p $(FLOW_CLONE_DEMO)
	$(call flow_expect_failure,no record,clone_fail_no_record,no record of the clone step,$(FLOW_CLONE_DEMO_NO_RECORD))
	@sed -e '0,/^  original/s/ slack .*//' $(FLOW_CLONE_RECORD) > $(FLOW_CLONE_DEMO)/cut_record.txt
	$(call flow_expect_failure,record with a line cut short,clone_fail_unparsed,unparsed line,$(FLOW_CLONE_DEMO_CUT))

# Placement picture coloured by unit, with its legend (reports/4_place_units.png and .txt)
.PHONY: unit-picture
unit-picture: $(FLOW_REPORT_DIR)/4_place_units.png

$(FLOW_REPORT_DIR)/4_place_units.png: $(FLOW_REPORTS_FROM)/4_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/unit_picture.tcl
	$(call flow_run,unit_picture,4_place_unit_picture,FLOW_PICTURE_ODB=$<)
	@sed -n '7,20p' $(FLOW_REPORT_DIR)/4_place_units.txt

# Fill timing: the fill extracted as grounded metal, against the final stage's extraction without it, in both
# modes at slow and fast, and the clock trees with it (reports/9_fill_timing.txt); fails where setup at slow or
# hold at fast is negative, or a clock-tree figure at slow is over its limit, with the fill
FLOW_FILL_RUNS = func_slow func_fast shift_slow shift_fast
FLOW_FILL_TIMING_INPUTS = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/fill_timing.tcl $(FLOW_DIR)/stc_func.sdc $(FLOW_DIR)/stc_shift.sdc
FLOW_FILL_SPEF_bare = $(FLOW_BUILD)/final_$(1).spef
FLOW_FILL_SPEF_fill = $(FLOW_BUILD)/filled_grounded_$(1).spef
$(FLOW_BUILD)/filled_grounded_slow.spef $(FLOW_BUILD)/filled_grounded_fast.spef &: $(FLOW_BUILD)/filled.odb \
    $(FLOW_DIR)/common.tcl $(FLOW_DIR)/fill_timing.tcl
	$(call flow_run,fill_timing,9_fill_extract,FLOW_FILL_STEP=extract)

# One result: $(1) bare or fill, $(2) mode, $(3) corner
define flow_fill_result
$(FLOW_REPORT_DIR)/fill_timing/$(1)_$(2)_$(3).txt: $(call FLOW_FILL_SPEF_$(1),$(3)) $(FLOW_BUILD)/final.odb $(FLOW_FILL_TIMING_INPUTS)
	@mkdir -p $$(@D)
	$$(call flow_run,fill_timing,9_fill_timing_$(1)_$(2)_$(3),FLOW_FILL_STEP=time FLOW_FILL_MODE=$(2) FLOW_FILL_CORNER=$(3) FLOW_FILL_SPEF=$(call FLOW_FILL_SPEF_$(1),$(3)) FLOW_FILL_RESULT=$$@)
endef
$(foreach kind,bare fill,$(foreach run,$(FLOW_FILL_RUNS),$(eval \
    $(call flow_fill_result,$(kind),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run)))))))
FLOW_FILL_RESULTS = $(foreach kind,bare fill,$(foreach run,$(FLOW_FILL_RUNS),$(FLOW_REPORT_DIR)/fill_timing/$(kind)_$(run).txt))

# Clock-tree tables with the fill, beside the clock report's own
FLOW_FILL_CLOCK_TABLES = $(foreach mode,$(FLOW_CLOCK_MODES),$(foreach corner,slow fast,\
    $(FLOW_REPORT_DIR)/clock_$(mode)_$(FLOW_CORNER_$(corner)).txt $(FLOW_REPORT_DIR)/fill_clock_$(mode)_$(FLOW_CORNER_$(corner)).txt))
$(foreach mode,$(FLOW_CLOCK_MODES),$(foreach corner,slow fast,$(eval \
    $(call flow_clock_table,fill_,$(FLOW_BUILD)/final.odb,$(mode),$(corner),$(call FLOW_FILL_SPEF_fill,$(corner))))))

.PHONY: fill-timing
fill-timing: $(FLOW_FILL_RESULTS) $(FLOW_FILL_CLOCK_TABLES)
	@rm -f $(FLOW_REPORT_DIR)/9_fill_timing.txt
	$(call flow_run,fill_timing,9_fill_timing,FLOW_FILL_STEP=table FLOW_FILL_RESULTS="$(FLOW_FILL_RESULTS)" FLOW_FILL_CLOCK_TABLES="$(FLOW_FILL_CLOCK_TABLES)" FLOW_FILL_REPORT=$(FLOW_REPORT_DIR)/9_fill_timing.txt)
	@cat $(FLOW_REPORT_DIR)/9_fill_timing.txt

# The fill-timing table on bad inputs: a fill result 0.1 ns short at slow, and a result line cut short
FLOW_FILL_DEMO = $(FLOW_REPORT_DIR)/fill_timing_fail_demo
FLOW_FILL_DEMO_RUN = env FLOW_FILL_STEP=table FLOW_FILL_CLOCK_TABLES="$(FLOW_FILL_CLOCK_TABLES)" $(FLOW_OPENROAD) $(FLOW_DIR)/fill_timing.tcl
.PHONY: fill-timing-fail-demo
fill-timing-fail-demo: $(FLOW_FILL_RESULTS) $(FLOW_FILL_CLOCK_TABLES)
	@mkdir -p $(FLOW_FILL_DEMO)
	@for result in $(FLOW_FILL_RESULTS); do cp $$result $(FLOW_FILL_DEMO)/; done
	@awk '$$4 == "setup" { $$5 = -0.1 } { print }' $(FLOW_REPORT_DIR)/fill_timing/fill_func_slow.txt > $(FLOW_FILL_DEMO)/fill_func_slow.txt
	$(call flow_expect_failure,setup 0.1 ns short with the fill,fill_timing_fail_short,negative slack with the fill,\
	  env FLOW_FILL_RESULTS="$(addprefix $(FLOW_FILL_DEMO)/,$(notdir $(FLOW_FILL_RESULTS)))" FLOW_FILL_REPORT=$(FLOW_FILL_DEMO)/short.txt $(FLOW_FILL_DEMO_RUN))
	@head -c 40 $(FLOW_REPORT_DIR)/fill_timing/fill_func_fast.txt > $(FLOW_FILL_DEMO)/fill_func_fast.txt
	@cp $(FLOW_REPORT_DIR)/fill_timing/fill_func_slow.txt $(FLOW_FILL_DEMO)/fill_func_slow.txt
	$(call flow_expect_failure,result line cut short,fill_timing_fail_unparsed,unparsed line,\
	  env FLOW_FILL_RESULTS="$(addprefix $(FLOW_FILL_DEMO)/,$(notdir $(FLOW_FILL_RESULTS)))" FLOW_FILL_REPORT=$(FLOW_FILL_DEMO)/unparsed.txt $(FLOW_FILL_DEMO_RUN))

# Antenna rules on the filled GDS with a diode counted only where it joins the gate at the layer checked
# (flow/antenna_strict.sh); its fail demo is one inverter with a 9,900 um2 Metal1 plate on its input
FLOW_ANTENNA_DIR = $(FLOW_REPORT_DIR)/antenna_strict
.PHONY: antenna-strict antenna-strict-fail-demo
antenna-strict: $(FLOW_BUILD)/filled.gds $(FLOW_DIR)/antenna_strict.sh $(FLOW_DIR)/antenna_report.py
	$(FLOW_DIR)/antenna_strict.sh $< stc $(FLOW_ANTENNA_DIR)

antenna-strict-fail-demo: $(FLOW_DIR)/antenna_strict.sh $(FLOW_DIR)/antenna_report.py $(FLOW_DIR)/antenna_demo_gds.py
	@mkdir -p $(FLOW_ANTENNA_DIR)_demo
	$(PYTHON_EXE) $(FLOW_DIR)/antenna_demo_gds.py $(FLOW_ANTENNA_DIR)_demo/antenna_demo.gds
	$(call flow_expect_failure,inverter with a Metal1 plate on its input,antenna_strict_fail_demo,Ant.b_Metal1,\
	  env ANTENNA_THREADS=1 $(FLOW_DIR)/antenna_strict.sh $(FLOW_ANTENNA_DIR)_demo/antenna_demo.gds antenna_demo $(FLOW_ANTENNA_DIR)_demo)
