# ----------------------------------------------------------------------------
# Makefile  Build targets of the verdict engine
# ----------------------------------------------------------------------------

include tools/flow.mk
include tools/grade_1_2.mk
include tools/release_2_0.mk
include tools/release_1_3.mk
include tools/release_1_4.mk
include tools/release_1_6.mk
include tools/release_1_7.mk

DESIGN_TOP   := verdict_engine
FLOW_DIR     := build/flow
LOG_DIR      := $(FLOW_DIR)/logs
RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC     := constraints/verdict_engine_func.sdc
SHIFT_SDC    := constraints/verdict_engine_shift.sdc
INTERFACES_SDC := constraints/verdict_engine_interfaces.sdc
SDC_FILES    := $(FUNC_SDC) $(SHIFT_SDC) $(INTERFACES_SDC)
FLOW_COMMON  := flow/settings.tcl flow/read_design.tcl flow/padding.tcl tools/flow.mk tools/layout_hooks.tcl $(SDC_FILES)

export FLOW_THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS DESIGN_TOP RTL_FILES LAYOUT_HOOKS
export SYNTH_DONT_USE
export SYNTH_LIBERTY := $(SLOW_LIBERTY)
export MACRO_LIBERTY
export PNR_LIBERTY   := $(SLOW_LIBERTY) $(MACRO_LIBERTY)
export FAST_PNR_LIBERTY := $(FAST_LIBERTY) $(MACRO_LIBERTY)
export FLOW_SDC      := $(FUNC_SDC)

.PHONY: synth floorplan place cts global-route route finish pictures views signoff ci-flow ci-checks-bad eqcheck early picture check-floorplan check-floorplan-bad FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(FLOW_DIR)/synth.v

# Each stage's inputs are hashed into a stamp that changes only with their
# content, so a stage is redone when its inputs change and not for a date.
$(FLOW_DIR)/synth.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_COMMON) --words $(RTL_FILES)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(LOG_DIR) $(FLOW_DIR)/reports
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(FLOW_DIR)/synth_stages SYNTH_REPORTS=$(FLOW_DIR)/reports SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTH_CMD) $(SYNTH_SCRIPT) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(LOG_DIR)/1_synth.log || true

# ----------------------------------------------------------------------------
# Layout stages, each from the previous database
# ----------------------------------------------------------------------------
# $(1) stage, $(2) its input, $(3) its script in flow/
define layout_stage
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(2) flow/$(3) $(FLOW_COMMON)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@mkdir -p $(LOG_DIR)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(FLOW_DIR)/$(1) $(PNR_CMD) flow/$(3) > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z_]*: " $(LOG_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,2_1_floorplan,$(FLOW_DIR)/synth.v,floorplan.tcl))
$(eval $(call layout_stage,2_2_scan_swap,$(FLOW_DIR)/2_1_floorplan.odb,scan_swap.tcl))
$(eval $(call layout_stage,2_floorplan,$(FLOW_DIR)/2_2_scan_swap.odb,pdn.tcl))
$(eval $(call layout_stage,3_1_global_place,$(FLOW_DIR)/2_floorplan.odb,global_place.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,$(FLOW_DIR)/3_1_global_place.odb,scan_stitch.tcl))
$(eval $(call layout_stage,3_3_repair_design,$(FLOW_DIR)/3_2_scan_stitch.odb,repair_design.tcl))
$(eval $(call layout_stage,3_place,$(FLOW_DIR)/3_3_repair_design.odb,detail_place.tcl))

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Layout stages from the clock tree on, at both corners
# ----------------------------------------------------------------------------
# These stages time the layout constraints, which leave scan_en free so that
# the shift paths get hold repair, and print their run time.
LAYOUT_SDC  := constraints/verdict_engine_layout.sdc
LATE_COMMON := $(FLOW_COMMON) $(LAYOUT_SDC) flow/reports.tcl

# $(1) stage, $(2) its input, $(3) its script in flow/
define late_stage
$(FLOW_DIR)/$(1).inputs: $(2) FORCE
	@$(PYTHON) scripts/stamp.py $$@ $(2) flow/$(3) $(LATE_COMMON)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@mkdir -p $(LOG_DIR)
	@start=$$$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(FLOW_DIR)/$(1) FLOW_SDC=$(LAYOUT_SDC) MODE_SDCS="$(SHIFT_SDC) $(FUNC_SDC)" \
	    $(PNR_CMD) flow/$(3) > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_]*: " $(LOG_DIR)/$(1).log; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call late_stage,4_cts,$(FLOW_DIR)/3_place.odb,cts.tcl))
$(eval $(call late_stage,5_1_global_route,$(FLOW_DIR)/4_cts.odb,global_route.tcl))
$(eval $(call late_stage,5_route,$(FLOW_DIR)/5_1_global_route.odb,route.tcl))
$(eval $(call late_stage,final,$(FLOW_DIR)/5_route.odb,finish.tcl))

cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_global_route.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Abstract LEF, SPEF, the timing models, the constraints by mode, the netlist
# and the GDS. Each model is written in a session of its own, one mode and one
# corner, from copies of the mode's constraints without the ports' driving
# cell, and reads the SPEF of the views.
LAYOUT_DIR   := $(FLOW_DIR)
VIEW_LOG_DIR := $(LAYOUT_DIR)/logs
VIEW_DIR     := build/views
VIEW_SDC_DIR := $(VIEW_DIR)/model_constraints
VIEW_SPEF    := $(VIEW_DIR)/$(DESIGN_TOP).spef
VIEW_MODELS  := func:slow func:typical func:fast shift:slow shift:fast
VIEW_INPUTS  := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds flow/views.tcl flow/extract.tcl flow/timing_model.tcl \
                flow/final_sdc.tcl flow/read_design.tcl $(SDC_FILES) scripts/abstract_lef.py flow/settings.tcl
# The layout tool's abstract, which covers every occupied layer whole. The
# hand-off LEF is written from it and the final DEF's reserved-track
# blockages, with the reserved M6 and M7 tracks and the pins' gaps open.
ABSTRACT_TOOL_LEF := $(LAYOUT_DIR)/$(DESIGN_TOP)_tool_abstract.lef

# Liberty of one corner in a shell loop, $$corner being slow, typical or fast
CORNER_LIBERTY = case $$corner in slow) libs="$(SLOW_LIBERTY)";; typical) libs="$(TYPICAL_LIBERTY)";; \
                     fast) libs="$(FAST_LIBERTY)";; *) echo "no corner $$corner"; exit 1;; esac

.PHONY: view-models model-correlation model-correlation-bad

views: $(VIEW_DIR)/$(DESIGN_TOP).stamp

$(VIEW_DIR)/$(DESIGN_TOP).stamp: $(VIEW_INPUTS)
	rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR) $(VIEW_LOG_DIR)
	cp $(LAYOUT_DIR)/final.v $(VIEW_DIR)/$(DESIGN_TOP).v
	cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(DESIGN_TOP).gds
	EXTRACT_DEF=$(LAYOUT_DIR)/final.def EXTRACT_SPEF=$(VIEW_SPEF) $(EXTRACT_CMD) flow/extract.tcl \
	    > $(VIEW_LOG_DIR)/extract.log 2>&1 || { tail -20 $(VIEW_LOG_DIR)/extract.log; exit 1; }
	@grep -h "^extract: " $(VIEW_LOG_DIR)/extract.log
	VIEW_NETLIST=$(LAYOUT_DIR)/final.v VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEW_DIR) \
	SDC_WORK_DIR=$(VIEW_LOG_DIR)/final_sdc MODE_SDCS="$(FUNC_SDC) $(SHIFT_SDC)" $(VIEW_SDC_CMD) flow/final_sdc.tcl \
	    > $(VIEW_LOG_DIR)/final_sdc.log 2>&1 || { tail -20 $(VIEW_LOG_DIR)/final_sdc.log; exit 1; }
	@grep -h "^views: " $(VIEW_LOG_DIR)/final_sdc.log
	STAGE_INPUT=$(LAYOUT_DIR)/final.odb ABSTRACT_TOOL_LEF=$(ABSTRACT_TOOL_LEF) $(PNR_CMD) flow/views.tcl \
	    > $(VIEW_LOG_DIR)/views.log 2>&1 || { tail -20 $(VIEW_LOG_DIR)/views.log; exit 1; }
	@grep -h "^views: " $(VIEW_LOG_DIR)/views.log
	$(PYTHON) scripts/abstract_lef.py $(ABSTRACT_TOOL_LEF) $(LAYOUT_DIR)/final.def $(TECH_LEF) flow/settings.tcl \
	    -o $(VIEW_DIR)/$(DESIGN_TOP).lef
	@$(MAKE) --no-print-directory view-models
	@ls $(VIEW_DIR) > $@

view-models:
	@mkdir -p $(VIEW_SDC_DIR) $(VIEW_LOG_DIR)
	@cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_SDC_DIR)/
	@sed '/^set_driving_cell /d' $(INTERFACES_SDC) > $(VIEW_SDC_DIR)/verdict_engine_interfaces.sdc
	@for model in $(VIEW_MODELS); do \
	    mode=$${model%:*}; corner=$${model#*:}; $(CORNER_LIBERTY); \
	    STAGE_INPUT=$(LAYOUT_DIR)/final.odb FLOW_SDC=$(VIEW_SDC_DIR)/$(DESIGN_TOP)_$$mode.sdc \
	    VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(VIEW_SPEF) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    PNR_LIBERTY="$$libs $(MACRO_LIBERTY)" \
	        $(PNR_CMD) flow/timing_model.tcl > $(VIEW_LOG_DIR)/model_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(VIEW_LOG_DIR)/model_$${mode}_$$corner.log; exit 1; }; \
	    grep -h "^timing_model: " $(VIEW_LOG_DIR)/model_$${mode}_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Correlation of the timing models with the flat routed block
# ----------------------------------------------------------------------------
# The flat netlist with the SPEF and a one-instance wrapper of each model are
# timed under the same plain boundary conditions, a session each, and the
# summary compares them port by port. It fails on a difference over the limit
# and on a figure that one side lacks or could not time.
CORRELATION_DIR   := $(VIEW_DIR)/correlation
CORRELATION_LIMIT := 2.0

# $(1) folder of the figures, $(2) folder of the models, $(3) the models
define correlate_models
	@for model in $(3); do \
	    mode=$${model%:*}; corner=$${model#*:}; $(CORNER_LIBERTY); \
	    for side in flat model; do \
	        CORRELATION_SIDE=$$side VIEW_MODE=$$mode VIEW_CORNER=$$corner PNR_LIBERTY="$$libs $(MACRO_LIBERTY)" \
	        CORRELATION_NETLIST=$(LAYOUT_DIR)/final.v CORRELATION_SPEF=$(VIEW_SPEF) \
	        CORRELATION_MODEL=$(2)/$(DESIGN_TOP)_$${mode}_$$corner.lib \
	        CORRELATION_FIGURES=$(1)/$${mode}_$${corner}_$$side.txt \
	            $(MODEL_TIMING_CMD) scripts/correlate_model.tcl > $(1)/$${mode}_$${corner}_$$side.log 2>&1; \
	        grep -h "^correlate_model: " $(1)/$${mode}_$${corner}_$$side.log; \
	    done; \
	done
endef

model-correlation: $(VIEW_DIR)/$(DESIGN_TOP).stamp
	@rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	$(call correlate_models,$(CORRELATION_DIR),$(VIEW_DIR),$(VIEW_MODELS))
	@$(PYTHON) scripts/correlate_model.py --dir $(CORRELATION_DIR) --design $(DESIGN_TOP) --limit $(CORRELATION_LIMIT) \
	    $(VIEW_MODELS) > $(VIEW_DIR)/model_correlation.txt; \
	    status=$$?; cat $(VIEW_DIR)/model_correlation.txt; exit $$status

# The correlation must fail on a model written from faulty constraints: the
# ports keep their driving cell and the late derates are dropped.
MODEL_BAD_CASE := tests/cases/model_correlation
MODEL_BAD_DIR  := $(CORRELATION_DIR)/bad

model-correlation-bad: $(VIEW_DIR)/$(DESIGN_TOP).stamp
	@rm -rf $(MODEL_BAD_DIR) && mkdir -p $(MODEL_BAD_DIR)/constraints
	@cp $(FUNC_SDC) $(MODEL_BAD_DIR)/constraints/
	@sed -f $(MODEL_BAD_CASE)/bad_constraints.sed $(INTERFACES_SDC) \
	    > $(MODEL_BAD_DIR)/constraints/verdict_engine_interfaces.sdc
	@cmp -s $(INTERFACES_SDC) $(MODEL_BAD_DIR)/constraints/verdict_engine_interfaces.sdc \
	    && { echo "$@: the fault no longer applies"; exit 1; } || true
	@STAGE_INPUT=$(LAYOUT_DIR)/final.odb FLOW_SDC=$(MODEL_BAD_DIR)/constraints/$(notdir $(FUNC_SDC)) \
	    VIEW_DIR=$(MODEL_BAD_DIR) VIEW_SPEF=$(VIEW_SPEF) VIEW_MODE=func VIEW_CORNER=slow \
	    PNR_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
	    $(PNR_CMD) flow/timing_model.tcl > $(MODEL_BAD_DIR)/model.log 2>&1 || { tail -20 $(MODEL_BAD_DIR)/model.log; exit 1; }
	$(call correlate_models,$(MODEL_BAD_DIR),$(MODEL_BAD_DIR),func:slow)
	@$(PYTHON) scripts/correlate_model.py --dir $(MODEL_BAD_DIR) --design $(DESIGN_TOP) --limit $(CORRELATION_LIMIT) \
	    func:slow > $(MODEL_BAD_DIR)/model_correlation.txt; \
	    [ $$? -ne 0 ] || { echo "$@: the correlation passed"; exit 1; }
	$(call expect_failures,$(MODEL_BAD_DIR)/model_correlation.txt,$(MODEL_BAD_CASE)/expected_failures.txt)

# ----------------------------------------------------------------------------
# Standalone SDC against the project's constraints
# ----------------------------------------------------------------------------
# Each mode's hand-off SDC and the project's constraints are timed at SS and
# at FF, each in a fresh session on the final netlist and the views' SPEF. It
# fails on a slack that differs by more than 1 ps and on a count that differs.
SDC_CORRELATION := $(VIEW_DIR)/sdc_correlation.txt

.PHONY: sdc-correlation sdc-correlation-bad

sdc-correlation: $(VIEW_DIR)/$(DESIGN_TOP).stamp
	@rm -f $(SDC_CORRELATION)
	@COMPARE_NETLIST=$(LAYOUT_DIR)/final.v COMPARE_SPEF=$(VIEW_SPEF) COMPARE_SDC_DIR=$(VIEW_DIR) COMPARE_SUMMARY=$(SDC_CORRELATION) \
	COMPARE_PROJECT_SDC_DIR=$(dir $(FUNC_SDC)) \
	    $(CHECK_TIMING_CMD) scripts/compare_sdc.tcl > $(VIEW_LOG_DIR)/sdc_correlation.log 2>&1; status=$$?; \
	    [ -s $(SDC_CORRELATION) ] || { echo "sdc_correlation: FAIL no summary, see $(VIEW_LOG_DIR)/sdc_correlation.log"; exit 1; }; \
	    sed -n '/worst setup slack/,/^$$/p' $(SDC_CORRELATION); grep -h ": FAIL\|^sdc_correlation: " $(SDC_CORRELATION); \
	    exit $$status

# The comparison must fail on a standalone SDC whose hold margin is raised
# and which sets a Tcl variable, at one mode and corner.
SDC_BAD_CASE := tests/cases/sdc_correlation
SDC_BAD_DIR  := $(VIEW_DIR)/sdc_correlation_bad

sdc-correlation-bad: $(VIEW_DIR)/$(DESIGN_TOP).stamp
	@rm -rf $(SDC_BAD_DIR) && mkdir -p $(SDC_BAD_DIR)
	@sed -f $(SDC_BAD_CASE)/bad_sdc.sed $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc > $(SDC_BAD_DIR)/$(DESIGN_TOP)_func.sdc
	@cmp -s $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(SDC_BAD_DIR)/$(DESIGN_TOP)_func.sdc \
	    && { echo "$@: the fault no longer applies"; exit 1; } || true
	@COMPARE_MODES=func COMPARE_CORNERS=SS COMPARE_SDC_DIR=$(SDC_BAD_DIR) COMPARE_SUMMARY=$(SDC_BAD_DIR)/sdc_correlation.txt \
	    $(CHECK_TIMING_CMD) scripts/compare_sdc.tcl > $(SDC_BAD_DIR)/compare.log 2>&1; \
	    [ $$? -ne 0 ] || { echo "$@: the comparison passed"; exit 1; }
	$(call expect_failures,$(SDC_BAD_DIR)/sdc_correlation.txt,$(SDC_BAD_CASE)/expected_failures.txt)

# ----------------------------------------------------------------------------
# Committed views and rule results of the release
# ----------------------------------------------------------------------------
# The abstract, the timing models and the standalone constraints are kept
# under views/, where sign-off compares them with the ones just built. The
# rule results are the own checks' figure lines on the same layout.
RELEASE_VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc \
                 $(foreach model,$(subst :,_,$(VIEW_MODELS)),$(DESIGN_TOP)_$(model).lib)
RULE_RESULTS  := runs/hand_off_rules.txt

.PHONY: release-views rule-results

release-views: $(VIEW_DIR)/$(DESIGN_TOP).stamp
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) views/

rule-results:
	@[ -s $(CHECK_DIR)/figures.txt ] || { echo "rule-results: no $(CHECK_DIR)/figures.txt, run make checks first"; exit 1; }
	@{ echo "# ----------------------------------------------------------------------------"; \
	   echo "# $(notdir $(RULE_RESULTS))  Rule-script results of the hand-off layout"; \
	   echo "# ----------------------------------------------------------------------------"; \
	   echo "# Generated by make rule-results from the figure lines of make checks on the"; \
	   echo "# layout of commit $$(git rev-parse --short HEAD)."; \
	   echo; cat $(CHECK_DIR)/figures.txt; } > $(RULE_RESULTS)
	@echo "rule-results: wrote $(RULE_RESULTS)"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout every stage is built from the RTL to the GDS and the
# views. The full sign-off runs first, since the clock check reads its
# slow-corner parasitics, then the project's own checks and the correlation
# of the views with the block. The target fails if any of them does. The sign-off status is kept in a file, so that its command
# stays on a line of its own that make -n only prints.
# Release 1.0 first, then each ECO on its layout, then the 1,100 MHz grade
# (release 1.2); a failure of one does not keep the others from running.
# Release 1.4's layout, whose ports, pins and outline the repairs (releases
# 1.6 and 1.7) are held to, is built next to that chain. Then the derivative
# (release 2.0), the low-power drop-in (release 1.3) and the ECO-ready base
# (release 1.4) run in a second chain, and the repairs in a third. All read
# release 1.0's final layout, which is built first. The two later chains wait
# for release 1.4's layout (the prerequisite is set after its rules, at the
# end of release 1.7's section).
.PHONY: signoff-1-x signoff-2-x signoff-3-x

signoff: $(FLOW_DIR)/final.gds
	@$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-1-x signoff-2-x signoff-3-x

signoff-2-x:
	@status=0; \
	$(MAKE) --no-print-directory signoff-2-0 || status=1; \
	$(MAKE) --no-print-directory signoff-1-3 || status=1; \
	$(MAKE) --no-print-directory signoff-1-4 || status=1; \
	exit $$status

signoff-3-x:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1-6 || status=1; \
	$(MAKE) --no-print-directory signoff-1-7 || status=1; \
	exit $$status

signoff-1-x:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1-0 || status=1; \
	$(MAKE) --no-print-directory signoff-1-1 || status=1; \
	$(MAKE) --no-print-directory signoff-1-2 || status=1; \
	exit $$status

.PHONY: signoff-1-0 signoff-1-1

signoff-1-0: finish views
	@mkdir -p $(CHECK_DIR) && rm -f $(CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine.toml || touch $(CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory checks || { echo "signoff: the project's own checks failed, see $(CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory model-correlation sdc-correlation || { echo "signoff: a view does not time like the block"; exit 1; }
	@if [ -e $(CHECK_DIR)/signoff_failed ]; then echo "signoff: sign-off did not pass"; exit 1; fi

# Pictures of the routed block and of the demand on the global routes
pictures: $(FLOW_DIR)/final.png $(FLOW_DIR)/congestion.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=640 $(PICTURE_CMD) flow/picture.tcl \
	    > $(LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(LOG_DIR)/final_picture.log; exit 1; }

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/5_1_global_route.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(FLOW_DIR)/5_1_global_route.def $(FLOW_DIR)/5_1_global_route.guide $@ $(MACRO_LEFS)

# The GDS takes each cell's layout from the kit. The macros have none and
# stay black boxes with their LEF pins.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(FLOW_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# CI: synthesis through global placement and stitching, checked in both modes
# ----------------------------------------------------------------------------
ci-flow: $(FLOW_DIR)/3_2_scan_stitch.odb
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    STAGE_INPUT=$< STAGE_OUTPUT=$(FLOW_DIR)/ci FLOW_SDC=$$sdc $(PNR_CMD) flow/ci_checks.tcl \
	        > $(LOG_DIR)/ci_checks_$$(basename $$sdc .sdc).log 2>&1; status=$$?; \
	    grep "^ci_checks" $(LOG_DIR)/ci_checks_$$(basename $$sdc .sdc).log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The checks must fail on a database and constraints with known faults.
CI_BAD_CASE := tests/cases/ci_checks

ci-checks-bad: $(FLOW_DIR)/3_2_scan_stitch.odb
	@mkdir -p $(FLOW_DIR)/bad_case
	STAGE_INPUT=$< STAGE_OUTPUT=$(FLOW_DIR)/bad_case/faulty $(PNR_CMD) $(CI_BAD_CASE)/faults.tcl \
	    > $(LOG_DIR)/ci_checks_faults.log 2>&1 || { tail -20 $(LOG_DIR)/ci_checks_faults.log; exit 1; }
	@STAGE_INPUT=$(FLOW_DIR)/bad_case/faulty.odb STAGE_OUTPUT=$(FLOW_DIR)/bad_case/ci FLOW_SDC=$(CI_BAD_CASE)/bad_func.sdc \
	    $(PNR_CMD) flow/ci_checks.tcl > $(FLOW_DIR)/bad_case/ci_checks.txt 2>&1; \
	    status=$$?; grep "^ci_checks" $(FLOW_DIR)/bad_case/ci_checks.txt | tail -3; \
	    if [ $$status -eq 0 ]; then echo "ci-checks-bad: the checks passed a faulty database"; exit 1; fi
	@while read -r pattern; do \
	    grep -q "ci_checks: FAIL $$pattern" $(FLOW_DIR)/bad_case/ci_checks.txt \
	        || { echo "ci-checks-bad: no failure reads '$$pattern'"; exit 1; }; \
	done < $(CI_BAD_CASE)/expected_failures.txt
	@echo "ci-checks-bad: the checks failed on every fault, as they must"

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the placed layout
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py
BAD_CASE        := tests/cases/check_floorplan

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(CHECK_FLOORPLAN) $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/3_place.def flow/settings.tcl \
	    $(FLOW_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The check must fail on a layout and settings with known faults, and name each.
check-floorplan-bad: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/bad_case
	sed -f $(BAD_CASE)/bad_layout.sed $(FLOW_DIR)/3_place.def > $(FLOW_DIR)/bad_case/3_place.def
	sed -f $(BAD_CASE)/bad_settings.sed flow/settings.tcl > $(FLOW_DIR)/bad_case/settings.tcl
	@$(CHECK_FLOORPLAN) $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/bad_case/3_place.def $(FLOW_DIR)/bad_case/settings.tcl \
	    $(FLOW_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) > $(FLOW_DIR)/bad_case/report.txt; \
	    status=$$?; cat $(FLOW_DIR)/bad_case/report.txt | tail -3; \
	    if [ $$status -ne 1 ]; then echo "check-floorplan-bad: the check exited $$status, not 1"; exit 1; fi
	@while read -r pattern; do \
	    grep -q "MISS $$pattern" $(FLOW_DIR)/bad_case/report.txt \
	        || { echo "check-floorplan-bad: no miss reads '$$pattern'"; exit 1; }; \
	done < $(BAD_CASE)/expected_misses.txt
	@echo "check-floorplan-bad: the check failed on every fault, as it must"

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of ci-flow with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
EQ_DIR := $(FLOW_DIR)/eq

$(FLOW_DIR)/3_2_scan_stitch.v: $(FLOW_DIR)/3_2_scan_stitch.odb
	STAGE_INPUT=$< STAGE_OUTPUT=$(FLOW_DIR)/3_2_scan_stitch $(PNR_CMD) flow/write_netlist.tcl \
	    > $(LOG_DIR)/write_netlist.log 2>&1 || { tail -20 $(LOG_DIR)/write_netlist.log; exit 1; }

eqcheck: $(FLOW_DIR)/3_2_scan_stitch.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/golden $(EQ_DIR)/candidate
	cp -r $(FLOW_DIR)/synth_stages $(EQ_DIR)/stages
	cp $(FLOW_DIR)/3_2_scan_stitch_no_scan_out.v $(EQ_DIR)/candidate/netlist.v
	@$(EQ_REF_CMD) --top $(DESIGN_TOP) $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/golden/findings.txt -o $(EQ_DIR)/golden/ref.v $(RTL_FILES) \
	    > $(LOG_DIR)/eq_reference.log 2>&1 || { tail -20 $(LOG_DIR)/eq_reference.log; exit 1; }
	@sed -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@THREADS@|$(FLOW_THREADS)|' -e 's|@WALL_S@|$(EQ_WALL_S)|' \
	    -e "s|@LIBERTY@|$(shell echo $(SLOW_LIBERTY) $(MACRO_LIBERTY) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	    $(EQ_JOB_TEMPLATE) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQ_CMD) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    tail -15 eqcheck.out; exit $$status

# ----------------------------------------------------------------------------
# Sign-off's early checks on the placed layout
# ----------------------------------------------------------------------------
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF_CMD) run signoff/verdict_engine.toml --early $(FLOW_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
picture: $(FLOW_DIR)/3_place.odb
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$(FLOW_DIR)/3_place.png $(PICTURE_CMD) flow/picture.tcl \
	    > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@echo "picture: $(FLOW_DIR)/3_place.png"

# ----------------------------------------------------------------------------
# Checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------
# They read the layout that the flow wrote last, the final one unless
# CHECK_DEF and CHECK_NETLIST name another stage's, such as the placed one:
#   make checks CHECK_DEF=build/flow/3_place.def CHECK_NETLIST=build/flow/3_2_scan_stitch.v
# A check whose input is missing fails.
include tools/checks.mk

CHECK_DIR     := build/checks
CHECK_DEF     ?= $(FLOW_DIR)/final.def
CHECK_NETLIST ?= $(FLOW_DIR)/final.v
CHECK_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt
LAYOUT_LEFS   := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
MACRO_MODELS  := $(foreach macro,$(MACROS),rtl/models/$(macro).sv)
CELL_MODELS   := $(SIM_CELL_MODELS) $(PLATFORM_DIR)/verilog/stdcell/empty.v
GATE_MODEL    := $(filter %_SEQ_RVT_TT_220101.v,$(SIM_CELL_MODELS))
CHECK_LEF     ?= $(VIEW_DIR)/$(DESIGN_TOP).lef
CHECKS        := check-rules check-cell-mix check-clock-tree check-scan check-reset-x check-abstract-lef
CHECK_CASES   := tests/cases

.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))

# Every check runs, and the figures of all stand in one file.
checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(foreach check,$(CHECKS),$(CHECK_DIR)/$(check).txt)
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory -s $$check || status=1; done; \
	    cat $(foreach check,$(CHECKS),$(CHECK_DIR)/$(check).txt) > $(CHECK_DIR)/figures.txt; \
	    echo "checks: $$(grep -c ': PASS ' $(CHECK_DIR)/figures.txt) passed, $$(grep -c ': FAIL ' $(CHECK_DIR)/figures.txt) failed," \
	        "figures in $(CHECK_DIR)/figures.txt"; \
	    exit $$status

check-rules:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_rules.py $(CHECK_DEF) flow/settings.tcl $(LAYOUT_LEFS) --clock clk --clock pclk \
	    --details $(CHECK_DIR)/rules_details.txt > $(CHECK_DIR)/$@.txt; \
	    status=$$?; cat $(CHECK_DIR)/$@.txt; exit $$status

check-cell-mix:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_cell_mix.py $(CHECK_DEF) $(LAYOUT_LEFS) > $(CHECK_DIR)/$@.txt; \
	    status=$$?; cat $(CHECK_DIR)/$@.txt; exit $$status

# The timing run is judged by its three figure lines. One that is missing
# fails, whatever the run's exit status.
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DEF=$(CHECK_DEF) CHECK_REPORT=$(CHECK_DIR)/clock_arrivals.txt FLOW_SDC=$(FUNC_SDC) \
	    $(if $(CHECK_PORT_REFERENCE_PS),CHECK_PORT_REFERENCE_PS=$(CHECK_PORT_REFERENCE_PS)) \
	    $(CHECK_TIMING_CMD) scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree.log 2>&1; run=$$?; status=$$run; \
	    grep "^[a-z_]*: \(PASS\|FAIL\|REPORT\) " $(CHECK_DIR)/clock_tree.log > $(CHECK_DIR)/$@.txt; \
	    for figure in clock_insertion clock_skew port_arrival $(if $(CHECK_PORT_REFERENCE_PS),port_reference); do \
	        grep -q "^$$figure: " $(CHECK_DIR)/$@.txt || { status=1; \
	            echo "$$figure: FAIL no figure, the timing run exited $$run, see $(CHECK_DIR)/clock_tree.log" >> $(CHECK_DIR)/$@.txt; }; \
	    done; \
	    cat $(CHECK_DIR)/$@.txt; exit $$status

check-scan:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_scan.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CELL_LEFS) $(MACRO_LEFS) \
	    --testbench tests/scan_shift_tb.sv --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --simulator "$(CHECK_SCAN_SIM)" --work $(CHECK_DIR)/scan > $(CHECK_DIR)/$@.txt; \
	    status=$$?; cat $(CHECK_DIR)/$@.txt; exit $$status

check-reset-x:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_reset_x.py tests/reset_x_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(GATE_MODEL) \
	    --simulator "$(CHECK_RESET_SIM)" --log $(CHECK_DIR)/reset_x.log > $(CHECK_DIR)/$@.txt; \
	    status=$$?; cat $(CHECK_DIR)/$@.txt; exit $$status

# The hand-off LEF leaves every reserved M6 and M7 track open and each pin a
# gap. The track grid is the same in every stage's DEF.
check-abstract-lef:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_abstract_lef.py $(CHECK_LEF) $(CHECK_DEF) flow/settings.tcl $(TECH_LEF) \
	    --details $(CHECK_DIR)/abstract_lef_details.txt > $(CHECK_DIR)/$@.txt; \
	    status=$$?; cat $(CHECK_DIR)/$@.txt; exit $$status

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------
# A check passes here only by failing, with every line that its case's
# expected_failures.txt lists.
BAD_DIR := $(CHECK_DIR)/bad

# $(1) report, $(2) expected lines
define expect_failures
	@while read -r expected; do \
	    grep -qF "$$expected" $(1) || { echo "$@: no line reads '$$expected'"; exit 1; }; \
	done < $(2)
	@echo "$@: the check failed on its bad input, as it must"
endef

checks-bad: $(addsuffix -bad,$(CHECKS))

check-rules-bad:
	@mkdir -p $(BAD_DIR)
	@$(MAKE) --no-print-directory -s check-rules CHECK_DIR=$(BAD_DIR) \
	    CHECK_DEF=$(CHECK_CASES)/layout_rules/bad_rules.def; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	@cat $(BAD_DIR)/rules_details.txt
	$(call expect_failures,$(BAD_DIR)/check-rules.txt,$(CHECK_CASES)/layout_rules/expected_failures.txt)

check-cell-mix-bad:
	@mkdir -p $(BAD_DIR)
	@$(MAKE) --no-print-directory -s check-cell-mix CHECK_DIR=$(BAD_DIR) \
	    CHECK_DEF=$(CHECK_CASES)/cell_mix/bad_cell_mix.def; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	$(call expect_failures,$(BAD_DIR)/check-cell-mix.txt,$(CHECK_CASES)/cell_mix/expected_failures.txt)

check-clock-tree-bad:
	@mkdir -p $(BAD_DIR)
	@$(MAKE) --no-print-directory -s check-clock-tree CHECK_DIR=$(BAD_DIR) FUNC_SDC=$(CHECK_CASES)/clock_tree/slow_tree.sdc \
	    CHECK_DEF=$(CHECK_CASES)/clock_tree/slow_tree.def; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	$(call expect_failures,$(BAD_DIR)/check-clock-tree.txt,$(CHECK_CASES)/clock_tree/expected_failures.txt)

# The scan faults are edits of the netlist and chain record that the check
# reads: one record entry is wrong, and one scan flop's enable is tied low.
check-scan-bad:
	@mkdir -p $(BAD_DIR)/scan_record $(BAD_DIR)/scan_netlist
	sed -f $(CHECK_CASES)/scan/bad_record.sed $(CHECK_CHAINS) > $(BAD_DIR)/scan_record/scan_chains.txt
	sed -f $(CHECK_CASES)/scan/bad_netlist.sed $(CHECK_NETLIST) > $(BAD_DIR)/scan_netlist/netlist.v
	@$(MAKE) --no-print-directory -s check-scan CHECK_DIR=$(BAD_DIR)/scan_record \
	    CHECK_CHAINS=$(BAD_DIR)/scan_record/scan_chains.txt; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed a wrong record"; exit 1; }
	@$(MAKE) --no-print-directory -s check-scan CHECK_DIR=$(BAD_DIR)/scan_netlist \
	    CHECK_NETLIST=$(BAD_DIR)/scan_netlist/netlist.v; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed a broken chain"; exit 1; }
	@cat $(BAD_DIR)/scan_record/check-scan.txt $(BAD_DIR)/scan_netlist/check-scan.txt > $(BAD_DIR)/check-scan.txt
	$(call expect_failures,$(BAD_DIR)/check-scan.txt,$(CHECK_CASES)/scan/expected_failures.txt)

# The abstract fault is the layout tool's own abstract, which covers M6 and M7
# whole and every pin. It is read with the floorplan's tracks, which CI builds.
check-abstract-lef-bad: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(BAD_DIR)
	@$(MAKE) --no-print-directory -s check-abstract-lef CHECK_DIR=$(BAD_DIR) \
	    CHECK_LEF=$(CHECK_CASES)/abstract_lef/bloat.lef CHECK_DEF=$(FLOW_DIR)/2_floorplan.def; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	$(call expect_failures,$(BAD_DIR)/check-abstract-lef.txt,$(CHECK_CASES)/abstract_lef/expected_failures.txt)

# The reset fault is an edit of a copy of the RTL: the output FIFOs lose the
# reset of their valid flag.
BAD_RTL_DIR := $(BAD_DIR)/reset_x_rtl

check-reset-x-bad:
	@mkdir -p $(BAD_RTL_DIR)
	@for file in $(RTL_FILES); do sed -f $(CHECK_CASES)/reset_x/lost_reset.sed $$file > $(BAD_RTL_DIR)/$$(basename $$file); done
	@cmp -s rtl/output_fifo.sv $(BAD_RTL_DIR)/output_fifo.sv && { echo "$@: the fault no longer applies"; exit 1; } || true
	@$(MAKE) --no-print-directory -s check-reset-x CHECK_DIR=$(BAD_DIR) \
	    RTL_FILES="$(addprefix $(BAD_RTL_DIR)/,$(notdir $(RTL_FILES)))"; \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	$(call expect_failures,$(BAD_DIR)/check-reset-x.txt,$(CHECK_CASES)/reset_x/expected_failures.txt)

# ----------------------------------------------------------------------------
# Power by level from the sign-off folders
# ----------------------------------------------------------------------------
# Sign-off's power_mw holds the specification's allowance for the drop
# analysis, 3 mW for each 256x64 bank and 2 mW for each other macro (3.3 mW
# and 2.2 mW at 1,100 MHz), on top of the power by the kit's views. The table
# gives both with the allowance, and splits the views' power into the
# macros, the clock tree and the other logic. Release 1.1's folder holds
# sign-off's power check alone, on release 1.1's layout.
POWER_LEVELS       ?= 1.0:build/signoff/verdict_engine:32 1.1:build/signoff/verdict_engine-1_1:32 \
                      1.2:build/signoff/verdict_engine_1100:35.2 2.0:build/signoff/verdict_engine_w32:24 \
                      1.3:build/signoff/verdict_engine_lp:32 1.4:build/signoff/verdict_engine_spares:32 \
                      1.6:build/signoff/verdict_engine_spares-1_6:32 1.7:build/signoff/verdict_engine_spares-1_7:32
POWER_TABLE_FORMAT ?= plain
POWER_CASE         := $(CHECK_CASES)/power_table

.PHONY: power-table power-table-bad macro-clock-power macro-clock-table

power-table:
	@$(PYTHON) scripts/power_table.py $(addprefix --level ,$(POWER_LEVELS)) --format $(POWER_TABLE_FORMAT)

# The table must fail on a level whose power_mw, less the allowance, is 1 mW
# above what its instances sum to.
power-table-bad:
	@mkdir -p $(BAD_DIR)
	@$(PYTHON) scripts/power_table.py --level bad:$(POWER_CASE):3 > $(BAD_DIR)/power-table.txt 2>&1; \
	    status=$$?; cat $(BAD_DIR)/power-table.txt; [ $$status -ne 0 ] || { echo "$@: the table passed"; exit 1; }
	$(call expect_failures,$(BAD_DIR)/power-table.txt,$(POWER_CASE)/expected_failures.txt)

# Power at each macro clock pin of one sign-off folder, with the pin's toggle
# rate against the clock's and the duty of the enable that gates the pin in
# release 1.3. The table target puts two such reports side by side.
MACRO_CLOCK_FOLDER ?= build/signoff/verdict_engine-1_1
MACRO_CLOCK_REPORT ?= build/macro_clock_power/$(notdir $(MACRO_CLOCK_FOLDER)).tsv
MACRO_CLOCK_LOG    := $(basename $(MACRO_CLOCK_REPORT)).log
MACRO_CLOCK_BEFORE ?= 1.1:build/macro_clock_power/verdict_engine-1_1.tsv
MACRO_CLOCK_AFTER  ?= 1.3:build/macro_clock_power/verdict_engine_lp.tsv

macro-clock-power:
	@case "$(MACRO_CLOCK_REPORT)" in build/*) ;; *) echo "$@: the report goes under build/"; exit 1;; esac
	@mkdir -p $(dir $(MACRO_CLOCK_REPORT)) && rm -f $(MACRO_CLOCK_REPORT)
	@MACRO_POWER_FOLDER=$(MACRO_CLOCK_FOLDER) MACRO_POWER_REPORT=$(MACRO_CLOCK_REPORT) MACRO_POWER_COUNT=12 \
	    $(MACRO_POWER_CMD) scripts/macro_clock_power.tcl > $(MACRO_CLOCK_LOG) 2>&1; status=$$?; \
	    grep "^macro_clock_power: " $(MACRO_CLOCK_LOG) || tail -20 $(MACRO_CLOCK_LOG); \
	    grep -q "^macro_clock_power: .* clock pins of " $(MACRO_CLOCK_LOG) && [ -s $(MACRO_CLOCK_REPORT) ] \
	        || { echo "$@: no report, the run exited $$status, see $(MACRO_CLOCK_LOG)"; exit 1; }; \
	    exit $$status

macro-clock-table:
	@$(PYTHON) scripts/macro_clock_table.py $(MACRO_CLOCK_BEFORE) $(MACRO_CLOCK_AFTER)

# ----------------------------------------------------------------------------
# Test: what CI runs on every landing
# ----------------------------------------------------------------------------
# The testbench, coverage and mutants; the model's tests; the flow through
# global placement with its checks and the equivalence proof; the early
# sign-off on the placed layout; the floorplan and scan targets; and each own
# check on its bad input. The bench and the mutants run as two sign-off
# calls. Run in one call from an empty build, their simulator builds failed
# on invalid precompiled headers.
CI_SIGNOFF_DIR := build/signoff/ci
CI_SCAN        := CHECK_NETLIST=$(FLOW_DIR)/3_2_scan_stitch.v CHECK_CHAINS=$(FLOW_DIR)/scan_chains.txt

# The lock check runs on every run. A released level's part runs in full only
# when what it reads differs from its release: scripts/ci_select.py compares
# the tracked files that the part reads and a dry run of its commands with the
# level's manifest in tools/ci_manifests/ (written from the release commit by make
# ci-manifests), prints one line a level with the reason, and names the parts
# to run. The shared sources and release 1.0's floorplan, which the grade and
# release 1.3 start from, come first; then the chosen parts run side by side,
# release 1.0 and the grade in turn when both run. CI_ALWAYS names a part that
# runs in full on every run (an unreleased level's; none since release 1.7).
CI_MANIFEST_DIR := tools/ci_manifests
CI_DIR          := build/ci
CI_ALWAYS       :=
CI_SELECT       := $(PYTHON) scripts/ci_select.py decide --merge test-1-0-1-2=test-1-0+grade-test

.PHONY: test test-1-0 test-1-0-1-2 ci-select ci-manifests ci-select-bad
test:
	$(SIGNOFF_CMD) lock
	@$(MAKE) --no-print-directory ci-select
	@$(MAKE) --no-print-directory ci-select-bad
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory $(FLOW_DIR)/2_1_floorplan.def
	@parts="$$(cat $(CI_DIR)/parts) $(CI_ALWAYS)"; set -- $$parts; \
	    [ $$# -gt 0 ] || { echo "test: every part is left out"; exit 0; }; \
	    echo "$(MAKE) --no-print-directory -j $$# --output-sync=target $$*"; \
	    $(MAKE) --no-print-directory -j $$# --output-sync=target $$*

ci-select:
	@mkdir -p $(CI_DIR)
	@$(CI_SELECT) --manifests $(CI_MANIFEST_DIR) --parts-out $(CI_DIR)/parts

# The manifests: each released level's release commit, the target that CI
# runs for it, and the goals whose dry run is its part. The grade's part
# starts from release 1.0's floorplan DEF, so that DEF's goal is among them.
# Release 1.0's part was the whole test target at its release. Needs git.
CI_MANIFEST := $(PYTHON) scripts/ci_select.py manifest

ci-manifests:
	@mkdir -p $(CI_MANIFEST_DIR)
	@$(CI_MANIFEST) --level 1.0 --commit 6347d4b --part test-1-0 --goals test-1-0 --release-goals test \
	    -o $(CI_MANIFEST_DIR)/release_1_0.manifest
	@$(CI_MANIFEST) --level 1.1 --commit 0d22e43 --part eco-test --goals eco-test \
	    -o $(CI_MANIFEST_DIR)/release_1_1.manifest
	@$(CI_MANIFEST) --level 1.2 --commit 16a5b91 --part grade-test --goals "$(FLOW_DIR)/2_1_floorplan.def grade-test" \
	    -o $(CI_MANIFEST_DIR)/release_1_2.manifest
	@$(CI_MANIFEST) --level 2.0 --commit 9ab3548 --part w32-test --goals w32-test \
	    -o $(CI_MANIFEST_DIR)/release_2_0.manifest
	@$(CI_MANIFEST) --level 1.3 --commit ca14cba --part lp-test --goals "$(FLOW_DIR)/2_1_floorplan.def lp-test" \
	    -o $(CI_MANIFEST_DIR)/release_1_3.manifest
	@$(CI_MANIFEST) --level 1.4 --commit 376220a --part sp-test --goals "$(FLOW_DIR)/2_1_floorplan.def sp-test" \
	    -o $(CI_MANIFEST_DIR)/release_1_4.manifest
	@$(CI_MANIFEST) --level 1.6 --commit eef8b4f --part rp-test --goals "$(FLOW_DIR)/2_1_floorplan.def rp-test" \
	    -o $(CI_MANIFEST_DIR)/release_1_6.manifest
	@$(CI_MANIFEST) --level 1.7 --commit 058627f --part hl-test --goals "$(FLOW_DIR)/2_1_floorplan.def hl-test" \
	    -o $(CI_MANIFEST_DIR)/release_1_7.manifest

# The comparison must stop CI on a manifest that is cut short, altered or
# unreadable, and must run the grade's part in full when one byte of a file
# that only the grade reads changes, and say so. Both on a scratch copy of
# the checkout.
CI_BAD_DIR    := $(CI_DIR)/bad
CI_BAD_CHANGE := flow/grade_1_2/settings.tcl

ci-select-bad:
	@rm -rf $(CI_BAD_DIR) && mkdir -p $(CI_BAD_DIR)/tree $(CI_BAD_DIR)/cut $(CI_BAD_DIR)/altered $(CI_BAD_DIR)/unreadable
	@tar cf - --exclude=./build --exclude=./.git . | tar xf - -C $(CI_BAD_DIR)/tree
	@cp $(CI_MANIFEST_DIR)/*.manifest $(CI_BAD_DIR)/cut/ && cp $(CI_MANIFEST_DIR)/*.manifest $(CI_BAD_DIR)/altered/
	@head -n 20 $(CI_MANIFEST_DIR)/release_1_2.manifest > $(CI_BAD_DIR)/cut/release_1_2.manifest
	@sed -i '0,/^cmd /s/^cmd /cmd x/' $(CI_BAD_DIR)/altered/release_1_2.manifest
	@mkdir $(CI_BAD_DIR)/unreadable/release_1_2.manifest
	@for case in cut altered unreadable; do \
	    $(CI_SELECT) --root $(CI_BAD_DIR)/tree --manifests $(CURDIR)/$(CI_BAD_DIR)/$$case \
	        > $(CI_BAD_DIR)/$$case.txt 2>&1; status=$$?; \
	    [ $$status -eq 2 ] || { cat $(CI_BAD_DIR)/$$case.txt; echo "$@: a $$case manifest exited $$status, not 2"; exit 1; }; \
	    grep -h "ERROR .*release_1_2.manifest" $(CI_BAD_DIR)/$$case.txt \
	        || { echo "$@: no error names the $$case manifest"; exit 1; }; \
	done
	@sed -i '1s/-/=/' $(CI_BAD_DIR)/tree/$(CI_BAD_CHANGE)
	@cmp -s $(CI_BAD_CHANGE) $(CI_BAD_DIR)/tree/$(CI_BAD_CHANGE) && { echo "$@: the change no longer applies"; exit 1; } || true
	@$(CI_SELECT) --root $(CI_BAD_DIR)/tree --manifests $(CURDIR)/$(CI_MANIFEST_DIR) --parts-out $(CI_BAD_DIR)/parts \
	    > $(CI_BAD_DIR)/changed.txt 2>&1 || { cat $(CI_BAD_DIR)/changed.txt; echo "$@: the comparison failed"; exit 1; }
	@grep "release 1.2 (grade-test): full, .*$(CI_BAD_CHANGE)" $(CI_BAD_DIR)/changed.txt \
	    || { cat $(CI_BAD_DIR)/changed.txt; echo "$@: one byte changed in $(CI_BAD_CHANGE) left release 1.2 out"; exit 1; }
	@grep -qw "grade-test\|test-1-0-1-2" $(CI_BAD_DIR)/parts || { echo "$@: grade-test is not among the parts to run"; exit 1; }
	@echo "$@: the comparison stopped on each bad manifest and ran release 1.2 in full on the changed byte, as it must"

test-1-0-1-2:
	$(MAKE) --no-print-directory test-1-0
	$(MAKE) --no-print-directory grade-test

test-1-0:
	$(SIGNOFF_CMD) run signoff/verdict_engine.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/bench
	$(SIGNOFF_CMD) run signoff/verdict_engine.toml --only coverage,mutants -j 8 --out $(CI_SIGNOFF_DIR)/mutants
	$(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad ci-checks-bad
	$(MAKE) --no-print-directory check-reset-x check-rules-bad check-cell-mix-bad check-clock-tree-bad check-reset-x-bad
	$(MAKE) --no-print-directory check-abstract-lef-bad
	$(MAKE) --no-print-directory check-scan check-scan-bad $(CI_SCAN)

# ----------------------------------------------------------------------------
# Release 1.1: sources of the change
# ----------------------------------------------------------------------------
# The released RTL, bench, model and tests are copied, and the patches in
# eco/ are applied to the copy in name order. The released files stay as
# they are, so that the targets above still build release 1.0.
ECO_DIR      := build/eco_1_1
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/1_1_*.patch))
ECO_BASE     := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/*.py tests/*.sv tests/cases/*.log))
ECO_DESIGN   := eco/verdict_engine_1_1.json
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-source

eco-source: $(ECO_SRC)/applied

$(ECO_DIR)/source.inputs: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_DIR)/source.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_BASE) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES)" > $@
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ----------------------------------------------------------------------------
# Release 1.1: synthesis of the changed RTL
# ----------------------------------------------------------------------------
# The same synthesis script as the release, on the patched copy. Its netlist
# is the reference that sign-off's equivalence check holds the patched layout
# to, and the source of the gate patch's function.
ECO_LOG_DIR  := $(ECO_DIR)/logs

.PHONY: eco-synth

eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.inputs: $(ECO_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON) --words $(ECO_RTL)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs
	@mkdir -p $(ECO_LOG_DIR) $(ECO_DIR)/reports
	RTL_FILES="$(ECO_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_DIR)/synth_stages SYNTH_REPORTS=$(ECO_DIR)/reports \
	SYNTH_SDC=$(FUNC_SDC) $(SYNTH_CMD) $(SYNTH_SCRIPT) > $(ECO_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(ECO_LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(ECO_LOG_DIR)/1_synth.log || true

# ----------------------------------------------------------------------------
# Release 1.1: gate patch on the routed 1.0 layout
# ----------------------------------------------------------------------------
# The stage reads the release's final database, adds the gates of the change,
# places them with every other cell locked and routes the touched nets. It
# times the result at both corners in both modes.
.PHONY: eco eco-picture

eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.inputs: $(FLOW_DIR)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/final.odb flow/eco_1_1.tcl $(LATE_COMMON)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.inputs
	@mkdir -p $(ECO_LOG_DIR)
	@start=$$(date +%s); \
	STAGE_INPUT=$(FLOW_DIR)/final.odb STAGE_OUTPUT=$(ECO_DIR)/final FLOW_SDC=$(LAYOUT_SDC) \
	MODE_SDCS="$(SHIFT_SDC) $(FUNC_SDC)" $(PNR_CMD) flow/eco_1_1.tcl > $(ECO_LOG_DIR)/eco_1_1.log 2>&1 \
	    || { tail -30 $(ECO_LOG_DIR)/eco_1_1.log; exit 1; }; \
	grep -h "^[a-z_]*: " $(ECO_LOG_DIR)/eco_1_1.log; \
	echo "eco_1_1: $$(( $$(date +%s) - start )) s"

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(ECO_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(ECO_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(ECO_LOG_DIR)/final_gds.log

# The patch's corner of the GDS, with the new gates outlined
eco-picture: $(ECO_DIR)/patch.png

$(ECO_DIR)/patch.png: $(ECO_DIR)/final.gds scripts/patch_picture.py
	$(GDS_PYTHON) scripts/patch_picture.py $(ECO_DIR)/final.gds $(ECO_DIR)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyp $@ \
	    --lef $(CELL_LEFS) --prefix u_eco_1_1_ --margin 3

# ----------------------------------------------------------------------------
# Release 1.1: views, checks and sign-off
# ----------------------------------------------------------------------------
# The view, check and correlation targets above run on the patched layout,
# with its own folders. The clock check reads the parasitics of the 1.1
# sign-off run, which must come first.
ECO_VIEW_DIR    := $(ECO_DIR)/views
ECO_CHECK_DIR   := $(ECO_DIR)/checks
ECO_SIGNOFF_DIR := build/signoff/verdict_engine-1_1
ECO_LAYOUT      := LAYOUT_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEW_DIR) VIEW_LOG_DIR=$(ECO_LOG_DIR)
ECO_CHECKS      := CHECK_DIR=$(ECO_CHECK_DIR) CHECK_DEF=$(ECO_DIR)/final.def CHECK_NETLIST=$(ECO_DIR)/final.v \
                   CHECK_LEF=$(ECO_VIEW_DIR)/$(DESIGN_TOP).lef RTL_FILES="$(ECO_RTL)" \
                   CHECK_SIGNOFF_LAYOUT=$(ECO_DIR)/final.def CHECK_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)
ECO_RELEASE_DIR := views/release_1_1

.PHONY: eco-views eco-checks eco-correlation eco-release-views eco-rule-results

eco-views: eco
	@$(MAKE) --no-print-directory views $(ECO_LAYOUT)

eco-checks:
	@$(MAKE) --no-print-directory checks $(ECO_CHECKS)

eco-correlation: eco-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(ECO_LAYOUT)

signoff-1-1: eco-synth eco-views
	@mkdir -p $(ECO_CHECK_DIR) && rm -f $(ECO_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_1.toml || touch $(ECO_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory eco-checks || { echo "signoff-1-1: the project's own checks failed, see $(ECO_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory eco-correlation || { echo "signoff-1-1: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory map-read-paths || { echo "signoff-1-1: the map read paths could not be reported"; exit 1; }
	@if [ -e $(ECO_CHECK_DIR)/signoff_failed ]; then echo "signoff-1-1: sign-off did not pass"; exit 1; fi

# The map valid bit's paths into the output FIFOs at SS, on each release's
# layout with the parasitics of its sign-off run, which must come first.
MAP_PATH_REPORTS := $(ECO_DIR)/reports/map_read_paths_1_0.txt $(ECO_DIR)/reports/map_read_paths_1_1.txt

.PHONY: map-read-paths

map-read-paths:
	@mkdir -p $(ECO_DIR)/reports
	@STAGE_INPUT=$(FLOW_DIR)/final.odb PATHS_SPEF=build/signoff/verdict_engine/parasitics/SS.spef \
	PATHS_RELEASE=1.0 PATHS_REPORT=$(word 1,$(MAP_PATH_REPORTS)) FLOW_SDC=$(FUNC_SDC) \
	    $(PNR_CMD) scripts/map_read_paths.tcl > $(ECO_LOG_DIR)/map_read_paths_1_0.log 2>&1 \
	    || { grep "^map_read_paths: " $(ECO_LOG_DIR)/map_read_paths_1_0.log || tail -20 $(ECO_LOG_DIR)/map_read_paths_1_0.log; exit 1; }
	@STAGE_INPUT=$(ECO_DIR)/final.odb PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	PATHS_RELEASE=1.1 PATHS_REPORT=$(word 2,$(MAP_PATH_REPORTS)) FLOW_SDC=$(FUNC_SDC) \
	    $(PNR_CMD) scripts/map_read_paths.tcl > $(ECO_LOG_DIR)/map_read_paths_1_1.log 2>&1 \
	    || { grep "^map_read_paths: " $(ECO_LOG_DIR)/map_read_paths_1_1.log || tail -20 $(ECO_LOG_DIR)/map_read_paths_1_1.log; exit 1; }
	@grep -h "^map_read_paths: " $(ECO_LOG_DIR)/map_read_paths_1_0.log $(ECO_LOG_DIR)/map_read_paths_1_1.log

# A view equal to release 1.0's is not kept again. The 1.1 sign-off compares
# the abstract, which the patch leaves as it was, with release 1.0's.
eco-release-views: eco-views
	@mkdir -p $(ECO_RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do \
	    if cmp -s $(ECO_VIEW_DIR)/$$view views/$$view; then \
	        rm -f $(ECO_RELEASE_DIR)/$$view; echo "eco-release-views: $$view equals release 1.0's"; \
	    else \
	        cp $(ECO_VIEW_DIR)/$$view $(ECO_RELEASE_DIR)/ && echo "eco-release-views: $$view kept for release 1.1"; \
	    fi; \
	done

eco-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(ECO_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_1_1.txt

# ----------------------------------------------------------------------------
# Release 1.1 in CI
# ----------------------------------------------------------------------------
# The patched bench, coverage and mutants, the patched model's tests, and the
# early sign-off of the changed RTL's netlist, which CI does not place. The
# gate patch itself needs the routed 1.0 layout and runs in make signoff.
.PHONY: eco-test

eco-test: eco-source eco-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_1.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/eco_bench
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_1.toml --only coverage,mutants -j 8 --out $(CI_SIGNOFF_DIR)/eco_mutants
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_1.toml --early $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# Release 1.2: the 1,100 MHz grade of release 1.1
# ----------------------------------------------------------------------------
# The grade lays out release 1.1's RTL (the patched copy of eco-source) anew
# at a core period of 909 ps, on release 1.0's die with its pins. Its
# constraints stand in constraints/release_1_2/, its settings in
# flow/grade_1_2/settings.tcl, which every stage reads after flow/settings.tcl,
# and its stage scripts in flow/grade_1_2/ where a stage differs from 1.0's.
# Releases 1.0 and 1.1 keep their own files and builds.
GRADE_DIR        := build/grade_1_2
GRADE_LOG_DIR    := $(GRADE_DIR)/logs
GRADE_SDC_DIR    := constraints/release_1_2
GRADE_FUNC_SDC   := $(GRADE_SDC_DIR)/verdict_engine_func.sdc
GRADE_SHIFT_SDC  := $(GRADE_SDC_DIR)/verdict_engine_shift.sdc
GRADE_LAYOUT_SDC := $(GRADE_SDC_DIR)/verdict_engine_layout.sdc
GRADE_SDC_FILES  := $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) $(GRADE_SDC_DIR)/verdict_engine_interfaces.sdc
GRADE_SETTINGS   := flow/grade_1_2/settings.tcl
GRADE_COMMON     := flow/settings.tcl $(GRADE_SETTINGS) flow/read_design.tcl flow/padding.tcl tools/flow.mk \
                    tools/grade_1_2.mk tools/layout_hooks.tcl $(GRADE_HOOKS) $(GRADE_SDC_FILES)
GRADE_LATE       := $(GRADE_COMMON) $(GRADE_LAYOUT_SDC) flow/reports.tcl
# The settings that the floorplan check reads: 1.0's with the grade's after
# them, the later line winning.
GRADE_ALL_SETTINGS := $(GRADE_DIR)/settings.tcl
GRADE_ENV        = LAYOUT_HOOKS=$(GRADE_HOOKS)

.PHONY: grade-synth grade-early grade-place grade-cts grade-global-route grade-route grade-finish

# ----------------------------------------------------------------------------
# Release 1.2: synthesis at 909 ps
# ----------------------------------------------------------------------------
grade-synth: $(GRADE_DIR)/synth.v

$(GRADE_DIR)/synth.inputs: $(ECO_SRC)/applied FORCE
	@mkdir -p $(GRADE_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL) $(GRADE_SYNTH_SCRIPT) $(GRADE_COMMON) --words $(ECO_RTL)

$(GRADE_DIR)/synth.v: $(GRADE_DIR)/synth.inputs
	@mkdir -p $(GRADE_LOG_DIR) $(GRADE_DIR)/reports
	RTL_FILES="$(ECO_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(GRADE_DIR)/synth_stages SYNTH_REPORTS=$(GRADE_DIR)/reports \
	SYNTH_SDC=$(GRADE_FUNC_SDC) $(SYNTH_CMD) $(GRADE_SYNTH_SCRIPT) > $(GRADE_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(GRADE_LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(GRADE_LOG_DIR)/1_synth.log || true

$(GRADE_ALL_SETTINGS): flow/settings.tcl $(GRADE_SETTINGS)
	@mkdir -p $(GRADE_DIR)
	cat flow/settings.tcl $(GRADE_SETTINGS) > $@

# ----------------------------------------------------------------------------
# Release 1.2: layout stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) its input, $(3) its script, $(4) the files that every
# stage of its kind reads, $(5) the constraints it times. Late stages time
# the layout constraints and the modes, as 1.0's do.
define grade_stage
$(GRADE_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(GRADE_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $(2) $(3) $(4) $(GRADE_DROP_IN)

$(GRADE_DIR)/$(1).odb: $(GRADE_DIR)/$(1).inputs
	@mkdir -p $(GRADE_LOG_DIR)
	@start=$$$$(date +%s); \
	$(GRADE_ENV) GRADE_DROP_IN=$(GRADE_DROP_IN) STAGE_INPUT=$(2) STAGE_OUTPUT=$(GRADE_DIR)/$(1) FLOW_SDC=$(5) \
	MODE_SDCS="$(GRADE_SHIFT_SDC) $(GRADE_FUNC_SDC)" $(PNR_CMD) $(3) > $(GRADE_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(GRADE_LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_0-9]*: " $(GRADE_LOG_DIR)/$(1).log; \
	echo "grade $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

# Stages whose script is 1.0's take it as it is; the others are the grade's.
GRADE_GLOBAL_PLACE  := flow/global_place.tcl
GRADE_REPAIR_DESIGN := flow/repair_design.tcl
GRADE_DETAIL_PLACE  := flow/detail_place.tcl
GRADE_CTS           := flow/cts.tcl
GRADE_GLOBAL_ROUTE  := flow/global_route.tcl
GRADE_ROUTE         := flow/route.tcl

# The die and the pins come from release 1.0's floorplan.
GRADE_DROP_IN := $(FLOW_DIR)/2_1_floorplan.def
$(GRADE_DROP_IN): $(FLOW_DIR)/2_1_floorplan.odb

$(eval $(call grade_stage,2_1_floorplan,$(GRADE_DIR)/synth.v,flow/grade_1_2/floorplan.tcl,$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,2_2_scan_swap,$(GRADE_DIR)/2_1_floorplan.odb,flow/scan_swap.tcl,$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,2_floorplan,$(GRADE_DIR)/2_2_scan_swap.odb,flow/pdn.tcl,$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,3_1_global_place,$(GRADE_DIR)/2_floorplan.odb,$(GRADE_GLOBAL_PLACE),$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,3_2_scan_stitch,$(GRADE_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,3_3_repair_design,$(GRADE_DIR)/3_2_scan_stitch.odb,$(GRADE_REPAIR_DESIGN),$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,3_place,$(GRADE_DIR)/3_3_repair_design.odb,$(GRADE_DETAIL_PLACE),$(GRADE_COMMON),$(GRADE_FUNC_SDC)))
$(eval $(call grade_stage,4_cts,$(GRADE_DIR)/3_place.odb,$(GRADE_CTS),$(GRADE_LATE),$(GRADE_LAYOUT_SDC)))
$(eval $(call grade_stage,5_1_global_route,$(GRADE_DIR)/4_cts.odb,$(GRADE_GLOBAL_ROUTE),$(GRADE_LATE),$(GRADE_LAYOUT_SDC)))
$(eval $(call grade_stage,5_route,$(GRADE_DIR)/5_1_global_route.odb,$(GRADE_ROUTE),$(GRADE_LATE),$(GRADE_LAYOUT_SDC)))
$(eval $(call grade_stage,final,$(GRADE_DIR)/5_route.odb,flow/finish.tcl,$(GRADE_LATE),$(GRADE_LAYOUT_SDC)))

grade-place: $(GRADE_DIR)/3_place.odb
grade-cts: $(GRADE_DIR)/4_cts.odb
grade-global-route: $(GRADE_DIR)/5_1_global_route.odb
grade-route: $(GRADE_DIR)/5_route.odb
grade-finish: $(GRADE_DIR)/final.gds

$(GRADE_DIR)/final.gds: $(GRADE_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(GRADE_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(GRADE_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(GRADE_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(GRADE_LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Release 1.2: views, checks and sign-off
# ----------------------------------------------------------------------------
# The view, check and correlation targets above run on the grade's layout,
# with its constraints and folders. The clock check reads the parasitics of
# the grade's sign-off run, which must come first, and holds every port
# register to release 1.0's mean arrival at SS, against which the chip
# balances (run 009's clock check: 238.9 ps).
GRADE_VIEW_DIR    := $(GRADE_DIR)/views
GRADE_CHECK_DIR   := $(GRADE_DIR)/checks
GRADE_SIGNOFF_DIR := build/signoff/verdict_engine_1100
GRADE_RELEASE_DIR := views/release_1_2
GRADE_REFERENCE_PS := 238.9
GRADE_SDCS        := FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
                     INTERFACES_SDC=$(GRADE_SDC_DIR)/verdict_engine_interfaces.sdc
GRADE_LAYOUT      := LAYOUT_DIR=$(GRADE_DIR) VIEW_DIR=$(GRADE_VIEW_DIR) VIEW_LOG_DIR=$(GRADE_LOG_DIR) $(GRADE_SDCS)
GRADE_CHECKS      := CHECK_DIR=$(GRADE_CHECK_DIR) CHECK_DEF=$(GRADE_DIR)/final.def CHECK_NETLIST=$(GRADE_DIR)/final.v \
                     CHECK_CHAINS=$(GRADE_DIR)/scan_chains.txt CHECK_LEF=$(GRADE_VIEW_DIR)/$(DESIGN_TOP).lef \
                     RTL_FILES="$(ECO_RTL)" CHECK_SIGNOFF_LAYOUT=$(GRADE_DIR)/final.def \
                     CHECK_SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) CHECK_PORT_REFERENCE_PS=$(GRADE_REFERENCE_PS) $(GRADE_SDCS)

.PHONY: grade-views grade-checks grade-correlation grade-release-views grade-rule-results signoff-1-2 \
        grade-check-floorplan grade-clock-reference-bad grade-pictures

grade-views: grade-finish
	@$(MAKE) --no-print-directory views $(GRADE_LAYOUT)

grade-checks:
	@$(MAKE) --no-print-directory checks $(GRADE_CHECKS)

grade-correlation: grade-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(GRADE_LAYOUT)

# The floorplan check on the grade's placed layout, with 1.0's settings and
# the grade's after them: the starting utilization on the fixed die.
grade-check-floorplan: $(GRADE_DIR)/3_place.odb $(GRADE_ALL_SETTINGS)
	$(CHECK_FLOORPLAN) $(GRADE_DIR)/2_floorplan.def $(GRADE_DIR)/3_place.def $(GRADE_ALL_SETTINGS) \
	    $(GRADE_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The reference arrival check must fail on the grade's own layout when the
# reference lies 60 ps before release 1.0's.
grade-clock-reference-bad:
	@mkdir -p $(GRADE_CHECK_DIR)/bad
	@$(MAKE) --no-print-directory -s check-clock-tree $(GRADE_CHECKS) CHECK_DIR=$(GRADE_CHECK_DIR)/bad \
	    CHECK_PORT_REFERENCE_PS=$$(awk "BEGIN { print $(GRADE_REFERENCE_PS) - 60 }"); \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	@grep -q "^port_reference: FAIL [-+][0-9]" $(GRADE_CHECK_DIR)/bad/check-clock-tree.txt \
	    || { echo "$@: no port_reference failure with a figure"; exit 1; }
	@echo "$@: the check failed on its bad input, as it must"

signoff-1-2: grade-synth grade-views
	@mkdir -p $(GRADE_CHECK_DIR) && rm -f $(GRADE_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_1100.toml || touch $(GRADE_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory grade-checks || { echo "signoff-1-2: the project's own checks failed, see $(GRADE_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory grade-clock-reference-bad || exit 1
	@$(MAKE) --no-print-directory grade-check-floorplan || { echo "signoff-1-2: the floorplan check failed"; exit 1; }
	@$(MAKE) --no-print-directory grade-correlation || { echo "signoff-1-2: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory grade-work-list grade-statistics-paths || { echo "signoff-1-2: the work list could not be reported"; exit 1; }
	@if [ -e $(GRADE_CHECK_DIR)/signoff_failed ]; then echo "signoff-1-2: sign-off did not pass"; exit 1; fi

# The grade's work list: every setup endpoint of release 1.0's layout under
# 0 ps at 909 ps (under 91 ps at 1.0 GHz), with 1.0's sign-off parasitics,
# and the same endpoints on the grade's layout with its own. The statistics
# paths of both layouts at 909 ps, with their clock arrivals and cells. Both
# sign-off runs must come first.
GRADE_REPORT_DIR := $(GRADE_DIR)/reports
GRADE_WORK_1_0   := $(GRADE_REPORT_DIR)/work_list_1_0.tsv
GRADE_WORK_1_2   := $(GRADE_REPORT_DIR)/work_list_1_2.tsv

.PHONY: grade-work-list grade-statistics-paths

grade-work-list:
	@mkdir -p $(GRADE_REPORT_DIR)
	@STAGE_INPUT=$(FLOW_DIR)/final.odb WORK_SPEF=build/signoff/verdict_engine/parasitics/SS.spef WORK_SLACK_BOUND_PS=0 \
	WORK_REPORT=$(GRADE_WORK_1_0) FLOW_SDC=$(GRADE_FUNC_SDC) $(PNR_CMD) scripts/work_list.tcl \
	    > $(GRADE_LOG_DIR)/work_list_1_0.log 2>&1 || { grep "^work_list: " $(GRADE_LOG_DIR)/work_list_1_0.log || tail -20 $(GRADE_LOG_DIR)/work_list_1_0.log; exit 1; }
	@STAGE_INPUT=$(GRADE_DIR)/final.odb WORK_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef WORK_SLACK_BOUND_PS=1000 \
	WORK_REPORT=$(GRADE_WORK_1_2) FLOW_SDC=$(GRADE_FUNC_SDC) $(PNR_CMD) scripts/work_list.tcl \
	    > $(GRADE_LOG_DIR)/work_list_1_2.log 2>&1 || { grep "^work_list: " $(GRADE_LOG_DIR)/work_list_1_2.log || tail -20 $(GRADE_LOG_DIR)/work_list_1_2.log; exit 1; }
	@grep -h "^work_list: " $(GRADE_LOG_DIR)/work_list_1_0.log $(GRADE_LOG_DIR)/work_list_1_2.log
	@$(PYTHON) scripts/work_list_table.py $(GRADE_WORK_1_0) $(GRADE_WORK_1_2) --shift 91 | tee $(GRADE_REPORT_DIR)/work_list.txt

grade-statistics-paths:
	@mkdir -p $(GRADE_REPORT_DIR)
	@STAGE_INPUT=$(FLOW_DIR)/final.odb PATHS_SPEF=build/signoff/verdict_engine/parasitics/SS.spef PATHS_LABEL=1.0_at_909 \
	PATHS_REPORT=$(GRADE_REPORT_DIR)/statistics_paths_1_0.txt FLOW_SDC=$(GRADE_FUNC_SDC) $(PNR_CMD) scripts/statistics_paths.tcl \
	    > $(GRADE_LOG_DIR)/statistics_paths_1_0.log 2>&1 || { grep "^statistics_paths: " $(GRADE_LOG_DIR)/statistics_paths_1_0.log || tail -20 $(GRADE_LOG_DIR)/statistics_paths_1_0.log; exit 1; }
	@STAGE_INPUT=$(GRADE_DIR)/final.odb PATHS_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef PATHS_LABEL=1.2 \
	PATHS_REPORT=$(GRADE_REPORT_DIR)/statistics_paths_1_2.txt FLOW_SDC=$(GRADE_FUNC_SDC) $(PNR_CMD) scripts/statistics_paths.tcl \
	    > $(GRADE_LOG_DIR)/statistics_paths_1_2.log 2>&1 || { grep "^statistics_paths: " $(GRADE_LOG_DIR)/statistics_paths_1_2.log || tail -20 $(GRADE_LOG_DIR)/statistics_paths_1_2.log; exit 1; }
	@grep -h "^statistics_paths: " $(GRADE_LOG_DIR)/statistics_paths_1_0.log $(GRADE_LOG_DIR)/statistics_paths_1_2.log

# A view equal to release 1.0's is not kept again.
grade-release-views: grade-views
	@mkdir -p $(GRADE_RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do \
	    if cmp -s $(GRADE_VIEW_DIR)/$$view views/$$view; then \
	        rm -f $(GRADE_RELEASE_DIR)/$$view; echo "grade-release-views: $$view equals release 1.0's"; \
	    else \
	        cp $(GRADE_VIEW_DIR)/$$view $(GRADE_RELEASE_DIR)/ && echo "grade-release-views: $$view kept for release 1.2"; \
	    fi; \
	done

grade-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(GRADE_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_1_2.txt

grade-pictures: grade-finish
	PICTURE_DEF=$(GRADE_DIR)/final.def PICTURE_PNG=$(GRADE_DIR)/final.png PICTURE_WIDTH=640 $(PICTURE_CMD) flow/picture.tcl \
	    > $(GRADE_LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(GRADE_LOG_DIR)/final_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Release 1.2 in CI
# ----------------------------------------------------------------------------
# The grade's lock, design and bench checks (the bench is release 1.1's), its
# flow through placement with the floorplan check on the fixed die, and the
# early sign-off of its placed layout at 909 ps.
.PHONY: grade-test

grade-test: eco-source grade-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_1100.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/grade_bench
	$(MAKE) --no-print-directory grade-check-floorplan
	$(SIGNOFF_CMD) run signoff/verdict_engine_1100.toml --early $(GRADE_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Release 2.0: the derivative with a 32-entry window
# ----------------------------------------------------------------------------
# The derivative lays out release 1.1's RTL with the top's window depth set to
# 32 (eco/2_0_rtl.patch on a copy of eco-source), at 1.0 GHz, on its own
# outline. Its constraints stand in constraints/release_2_0/, its settings in
# flow/release_2_0/settings.tcl, which every stage reads after
# flow/settings.tcl, its floorplan script in flow/release_2_0/, and its tool
# lines and macro views in tools/release_2_0.mk. The other stages take 1.0's
# scripts. Releases 1.0 to 1.2 keep their own files and builds.
W32_DIR          := build/release_2_0
W32_LOG_DIR      := $(W32_DIR)/logs
W32_SRC          := $(W32_DIR)/src
W32_PATCHES      := eco/2_0_rtl.patch
W32_RTL          := $(addprefix $(W32_SRC)/,$(RTL_FILES))
W32_SDC_DIR      := constraints/release_2_0
W32_FUNC_SDC     := $(W32_SDC_DIR)/verdict_engine_func.sdc
W32_SHIFT_SDC    := $(W32_SDC_DIR)/verdict_engine_shift.sdc
W32_LAYOUT_SDC   := $(W32_SDC_DIR)/verdict_engine_layout.sdc
W32_SDC_FILES    := $(W32_FUNC_SDC) $(W32_SHIFT_SDC) $(W32_SDC_DIR)/verdict_engine_interfaces.sdc
W32_SETTINGS     := flow/release_2_0/settings.tcl
W32_COMMON       := flow/settings.tcl $(W32_SETTINGS) flow/read_design.tcl flow/padding.tcl tools/flow.mk \
                    tools/release_2_0.mk tools/layout_hooks.tcl $(W32_HOOKS) $(W32_SDC_FILES)
W32_LATE         := $(W32_COMMON) $(W32_LAYOUT_SDC) flow/reports.tcl
# The settings that the floorplan check reads: 1.0's with the derivative's
# after them, the later line winning.
W32_ALL_SETTINGS := $(W32_DIR)/settings.tcl
# The derivative's macros, for its stages and for the view and check targets
W32_MACRO_VARS   := MACROS="$(W32_MACROS)" MACRO_LEFS="$(W32_MACRO_LEFS)" MACRO_LIBERTY="$(W32_MACRO_LIBERTY)"
W32_ENV          = LAYOUT_HOOKS=$(W32_HOOKS) MACRO_LEFS="$(W32_MACRO_LEFS)" \
                   PNR_LIBERTY="$(SLOW_LIBERTY) $(W32_MACRO_LIBERTY)" FAST_PNR_LIBERTY="$(FAST_LIBERTY) $(W32_MACRO_LIBERTY)"

.PHONY: w32-source w32-synth w32-floorplan w32-place w32-cts w32-global-route w32-route w32-finish

# ----------------------------------------------------------------------------
# Release 2.0: sources
# ----------------------------------------------------------------------------
# Release 1.1's sources as eco-source writes them, copied, with the
# derivative's patch applied to the copy.
w32-source: $(W32_SRC)/applied

$(W32_DIR)/source.inputs: $(ECO_SRC)/applied FORCE
	@mkdir -p $(W32_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCHES) $(W32_PATCHES)

$(W32_SRC)/applied: $(W32_DIR)/source.inputs
	@rm -rf $(W32_SRC) && mkdir -p $(W32_SRC)
	@cd $(ECO_SRC) && tar cf - --exclude=./applied . | tar xf - -C $(CURDIR)/$(W32_SRC)
	@for patch in $(W32_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(W32_SRC) < $$patch || { echo "w32-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES) $(W32_PATCHES)" > $@
	@echo "w32-source: $(words $(W32_PATCHES)) patch applied on release 1.1's sources in $(W32_SRC)"

# ----------------------------------------------------------------------------
# Release 2.0: synthesis
# ----------------------------------------------------------------------------
w32-synth: $(W32_DIR)/synth.v

$(W32_DIR)/synth.inputs: $(W32_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(W32_RTL) $(W32_SYNTH_SCRIPT) $(W32_COMMON) --words $(W32_RTL) $(W32_MACRO_LIBERTY)

$(W32_DIR)/synth.v: $(W32_DIR)/synth.inputs
	@mkdir -p $(W32_LOG_DIR) $(W32_DIR)/reports
	RTL_FILES="$(W32_RTL)" MACRO_LIBERTY="$(W32_MACRO_LIBERTY)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(W32_DIR)/synth_stages \
	SYNTH_REPORTS=$(W32_DIR)/reports SYNTH_SDC=$(W32_FUNC_SDC) $(SYNTH_CMD) $(W32_SYNTH_SCRIPT) > $(W32_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(W32_LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(W32_LOG_DIR)/1_synth.log || true

$(W32_ALL_SETTINGS): flow/settings.tcl $(W32_SETTINGS)
	@mkdir -p $(W32_DIR)
	cat flow/settings.tcl $(W32_SETTINGS) > $@

# ----------------------------------------------------------------------------
# Release 2.0: layout stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) its input, $(3) its script, $(4) the files that every
# stage of its kind reads, $(5) the constraints it times. Late stages time
# the layout constraints and the modes, as 1.0's do.
define w32_stage
$(W32_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(W32_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $(2) $(3) $(4) --words $(W32_MACRO_LEFS) $(W32_MACRO_LIBERTY)

$(W32_DIR)/$(1).odb: $(W32_DIR)/$(1).inputs
	@mkdir -p $(W32_LOG_DIR)
	@start=$$$$(date +%s); \
	$(W32_ENV) STAGE_INPUT=$(2) STAGE_OUTPUT=$(W32_DIR)/$(1) FLOW_SDC=$(5) \
	MODE_SDCS="$(W32_SHIFT_SDC) $(W32_FUNC_SDC)" $(PNR_CMD) $(3) > $(W32_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(W32_LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_0-9]*: " $(W32_LOG_DIR)/$(1).log; \
	echo "w32 $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

# Stages whose script is 1.0's take it as it is; the others are the
# derivative's.
W32_FLOORPLAN     := flow/release_2_0/floorplan.tcl
W32_GLOBAL_PLACE  := flow/global_place.tcl
W32_REPAIR_DESIGN := flow/repair_design.tcl
W32_DETAIL_PLACE  := flow/detail_place.tcl
W32_CTS           := flow/release_2_0/cts.tcl
W32_GLOBAL_ROUTE  := flow/global_route.tcl
W32_ROUTE         := flow/route.tcl
W32_FINISH        := flow/finish.tcl

$(eval $(call w32_stage,2_1_floorplan,$(W32_DIR)/synth.v,$(W32_FLOORPLAN),$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,2_2_scan_swap,$(W32_DIR)/2_1_floorplan.odb,flow/scan_swap.tcl,$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,2_floorplan,$(W32_DIR)/2_2_scan_swap.odb,flow/pdn.tcl,$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,3_1_global_place,$(W32_DIR)/2_floorplan.odb,$(W32_GLOBAL_PLACE),$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,3_2_scan_stitch,$(W32_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,3_3_repair_design,$(W32_DIR)/3_2_scan_stitch.odb,$(W32_REPAIR_DESIGN),$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,3_place,$(W32_DIR)/3_3_repair_design.odb,$(W32_DETAIL_PLACE),$(W32_COMMON),$(W32_FUNC_SDC)))
$(eval $(call w32_stage,4_cts,$(W32_DIR)/3_place.odb,$(W32_CTS),$(W32_LATE),$(W32_LAYOUT_SDC)))
$(eval $(call w32_stage,5_1_global_route,$(W32_DIR)/4_cts.odb,$(W32_GLOBAL_ROUTE),$(W32_LATE),$(W32_LAYOUT_SDC)))
$(eval $(call w32_stage,5_route,$(W32_DIR)/5_1_global_route.odb,$(W32_ROUTE),$(W32_LATE),$(W32_LAYOUT_SDC)))
$(eval $(call w32_stage,final,$(W32_DIR)/5_route.odb,$(W32_FINISH),$(W32_LATE),$(W32_LAYOUT_SDC)))

w32-floorplan: $(W32_DIR)/2_floorplan.odb
w32-place: $(W32_DIR)/3_place.odb
w32-cts: $(W32_DIR)/4_cts.odb
w32-global-route: $(W32_DIR)/5_1_global_route.odb
w32-route: $(W32_DIR)/5_route.odb
w32-finish: $(W32_DIR)/final.gds

$(W32_DIR)/final.gds: $(W32_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(W32_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(W32_MACRO_LEFS) --gds $(CELL_GDS) --black-box $(W32_MACROS) \
	    > $(W32_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(W32_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(W32_LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Release 2.0: views, checks and sign-off
# ----------------------------------------------------------------------------
# The view, check and correlation targets above run on the derivative's
# layout, with its constraints, macros and folders. The clock check reads the
# parasitics of the derivative's sign-off run, which must come first, and
# holds the port registers to the derivative's own mean arrival.
W32_VIEW_DIR    := $(W32_DIR)/views
W32_CHECK_DIR   := $(W32_DIR)/checks
W32_SIGNOFF_DIR := build/signoff/verdict_engine_w32
W32_RELEASE_DIR := views/release_2_0
W32_SDCS        := FUNC_SDC=$(W32_FUNC_SDC) SHIFT_SDC=$(W32_SHIFT_SDC) \
                   INTERFACES_SDC=$(W32_SDC_DIR)/verdict_engine_interfaces.sdc
W32_LAYOUT      := LAYOUT_DIR=$(W32_DIR) VIEW_DIR=$(W32_VIEW_DIR) VIEW_LOG_DIR=$(W32_LOG_DIR) $(W32_SDCS) \
                   $(W32_MACRO_VARS) LAYOUT_HOOKS=$(W32_HOOKS) CORRELATION_MACROS="$(W32_MACROS)"
W32_CHECKS      := CHECK_DIR=$(W32_CHECK_DIR) CHECK_DEF=$(W32_DIR)/final.def CHECK_NETLIST=$(W32_DIR)/final.v \
                   CHECK_CHAINS=$(W32_DIR)/scan_chains.txt CHECK_LEF=$(W32_VIEW_DIR)/$(DESIGN_TOP).lef \
                   RTL_FILES="$(W32_RTL)" CHECK_SIGNOFF_LAYOUT=$(W32_DIR)/final.def \
                   CHECK_SIGNOFF_DIR=$(W32_SIGNOFF_DIR) $(W32_SDCS) $(W32_MACRO_VARS)

.PHONY: w32-views w32-checks w32-correlation w32-release-views w32-rule-results signoff-2-0 \
        w32-check-floorplan w32-pictures w32-test

w32-views: w32-finish
	@$(MAKE) --no-print-directory views $(W32_LAYOUT)

w32-checks:
	@$(MAKE) --no-print-directory checks $(W32_CHECKS)

w32-correlation: w32-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(W32_LAYOUT)

# The floorplan check on the derivative's placed layout, with 1.0's settings
# and the derivative's after them: the outline and the start at 52%.
w32-check-floorplan: $(W32_DIR)/3_place.odb $(W32_ALL_SETTINGS)
	$(CHECK_FLOORPLAN) $(W32_DIR)/2_floorplan.def $(W32_DIR)/3_place.def $(W32_ALL_SETTINGS) \
	    $(W32_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(W32_MACRO_LEFS)

signoff-2-0: w32-synth w32-views w32-pin-plan
	@mkdir -p $(W32_CHECK_DIR) && rm -f $(W32_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_w32.toml || touch $(W32_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory w32-checks || { echo "signoff-2-0: the project's own checks failed, see $(W32_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory w32-check-floorplan || { echo "signoff-2-0: the floorplan check failed"; exit 1; }
	@$(MAKE) --no-print-directory w32-correlation || { echo "signoff-2-0: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory w32-tight-paths || { echo "signoff-2-0: the tight paths could not be reported"; exit 1; }
	@if [ -e $(W32_CHECK_DIR)/signoff_failed ]; then echo "signoff-2-0: sign-off did not pass"; exit 1; fi

# Release 1.0's final layout without its wires and its record banks, the
# start that sign-off holds the derivative's ports and pin order to.
W32_PIN_PLAN := $(W32_DIR)/pin_plan_1_0.def

.PHONY: w32-pin-plan

w32-pin-plan: $(W32_PIN_PLAN)

$(W32_PIN_PLAN): $(FLOW_DIR)/final.odb scripts/pin_plan_def.py
	@mkdir -p $(W32_DIR)
	$(PYTHON) scripts/pin_plan_def.py $(FLOW_DIR)/final.def $@ --drop-master $(filter-out $(W32_MACROS),$(MACROS))

# The plan's three tight paths on release 1.0's layout and on the
# derivative's, each with the parasitics of its sign-off run, which must
# come first.
W32_REPORT_DIR := $(W32_DIR)/reports

.PHONY: w32-tight-paths

w32-tight-paths:
	@mkdir -p $(W32_REPORT_DIR) $(W32_LOG_DIR)
	@STAGE_INPUT=$(FLOW_DIR)/final.odb PATHS_SPEF=build/signoff/verdict_engine/parasitics/SS.spef PATHS_LABEL=1.0 \
	PATHS_REPORT=$(W32_REPORT_DIR)/tight_paths_1_0.txt FLOW_SDC=$(FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(W32_LOG_DIR)/tight_paths_1_0.log 2>&1 || { grep "^tight_paths: " $(W32_LOG_DIR)/tight_paths_1_0.log || tail -20 $(W32_LOG_DIR)/tight_paths_1_0.log; exit 1; }
	@$(W32_ENV) STAGE_INPUT=$(W32_DIR)/final.odb PATHS_SPEF=$(W32_SIGNOFF_DIR)/parasitics/SS.spef PATHS_LABEL=2.0 \
	PATHS_REPORT=$(W32_REPORT_DIR)/tight_paths_2_0.txt FLOW_SDC=$(W32_FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(W32_LOG_DIR)/tight_paths_2_0.log 2>&1 || { grep "^tight_paths: " $(W32_LOG_DIR)/tight_paths_2_0.log || tail -20 $(W32_LOG_DIR)/tight_paths_2_0.log; exit 1; }
	@grep -h "^tight_paths: " $(W32_LOG_DIR)/tight_paths_1_0.log $(W32_LOG_DIR)/tight_paths_2_0.log

# The derivative's views are its own, so all of them are kept.
w32-release-views: w32-views
	@mkdir -p $(W32_RELEASE_DIR)
	cp $(addprefix $(W32_VIEW_DIR)/,$(RELEASE_VIEWS)) $(W32_RELEASE_DIR)/

w32-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(W32_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_2_0.txt

# ----------------------------------------------------------------------------
# Release 2.0: bench runs over seeds
# ----------------------------------------------------------------------------
# The locked bench, built once on the derivative's RTL with the kit's clock
# gate and the derivative's macro models, runs each run of its design file
# with seeds 1 to 6, four at a time. Each trace that the model can follow is
# compared with it, and CONFIG must give a window depth of 32.
W32_SEEDS_DESIGN := verdict_engine_w32.json
W32_SEEDS_DIR    := $(W32_DIR)/bench_seeds
W32_SEEDS_MODELS := $(GATE_MODEL) $(foreach macro,$(W32_MACROS),rtl/models/$(macro).sv)

.PHONY: w32-bench-seeds

w32-bench-seeds: w32-source
	$(PYTHON) scripts/bench_seeds.py --design $(W32_SEEDS_DESIGN) --simulator "$(BENCH_SEEDS_SIM)" \
	    --binary $(BENCH_SEEDS_BINARY) --trace-check $(W32_SRC)/tests/check_trace.py --work $(W32_SEEDS_DIR) \
	    --depth 32 --seeds 6 --jobs $(CHECK_THREADS) $(W32_SEEDS_MODELS)

w32-pictures: w32-finish
	PICTURE_DEF=$(W32_DIR)/final.def PICTURE_PNG=$(W32_DIR)/final.png PICTURE_WIDTH=640 MACRO_LEFS="$(W32_MACRO_LEFS)" \
	    $(PICTURE_CMD) flow/picture.tcl > $(W32_LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(W32_LOG_DIR)/final_picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(W32_DIR)/5_1_global_route.def $(W32_DIR)/5_1_global_route.guide \
	    $(W32_DIR)/congestion.png $(W32_MACRO_LEFS)

# ----------------------------------------------------------------------------
# Release 2.0 in CI
# ----------------------------------------------------------------------------
# The derivative's lock, design and bench checks at a depth of 32, the model
# tests of its sources, the twelve runs with seeds 1 to 6 and the model
# cross-check on their traces, its flow through placement with the floorplan
# check, and the early sign-off of its placed layout.
w32-test: w32-source w32-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_w32.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/w32_bench
	cd $(W32_SRC) && $(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory w32-bench-seeds
	$(MAKE) --no-print-directory w32-check-floorplan
	$(SIGNOFF_CMD) run signoff/verdict_engine_w32.toml --early $(W32_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Release 1.3: the low-power drop-in with gated macro clocks
# ----------------------------------------------------------------------------
# The release lays out release 1.1's RTL with a clock gate in front of each
# macro clock pin (eco/1_3_rtl.patch on a copy of eco-source) anew at 1.0 GHz,
# on release 1.0's die with its pins, as the 1,100 MHz grade does: its
# floorplan is the grade's script on 1.0's floorplan DEF. Its constraints
# stand in constraints/release_1_3/, its settings in
# flow/release_1_3/settings.tcl, which every stage reads after
# flow/settings.tcl, its tree stage in flow/release_1_3/, and its tool lines
# in tools/release_1_3.mk. Releases 1.0 to 2.0 keep their own files and
# builds.
LP_DESIGN        := verdict_engine_lp.json
LP_DIR           := build/release_1_3
LP_LOG_DIR       := $(LP_DIR)/logs
LP_SRC           := $(LP_DIR)/src
LP_PATCHES       := eco/1_3_rtl.patch
LP_RTL           := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))')
LP_SDC_DIR       := constraints/release_1_3
LP_FUNC_SDC      := $(LP_SDC_DIR)/verdict_engine_func.sdc
LP_SHIFT_SDC     := $(LP_SDC_DIR)/verdict_engine_shift.sdc
LP_LAYOUT_SDC    := $(LP_SDC_DIR)/verdict_engine_layout.sdc
LP_SDC_FILES     := $(LP_FUNC_SDC) $(LP_SHIFT_SDC) $(LP_SDC_DIR)/verdict_engine_interfaces.sdc
LP_SETTINGS      := flow/release_1_3/settings.tcl
LP_COMMON        := flow/settings.tcl $(LP_SETTINGS) flow/read_design.tcl flow/padding.tcl tools/flow.mk \
                    tools/release_1_3.mk tools/layout_hooks.tcl $(LP_HOOKS) $(LP_SDC_FILES)
LP_LATE          := $(LP_COMMON) $(LP_LAYOUT_SDC) flow/reports.tcl
# The settings that the floorplan check reads: 1.0's with the release's after
# them, the later line winning.
LP_ALL_SETTINGS  := $(LP_DIR)/settings.tcl
LP_ENV           = LAYOUT_HOOKS=$(LP_HOOKS)

.PHONY: lp-source lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-route lp-finish

# ----------------------------------------------------------------------------
# Release 1.3: sources
# ----------------------------------------------------------------------------
# Release 1.1's sources as eco-source writes them, copied, with the release's
# patch applied to the copy.
lp-source: $(LP_SRC)/applied

$(LP_DIR)/source.inputs: $(ECO_SRC)/applied FORCE
	@mkdir -p $(LP_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCHES) $(LP_PATCHES)

$(LP_SRC)/applied: $(LP_DIR)/source.inputs
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cd $(ECO_SRC) && tar cf - --exclude=./applied . | tar xf - -C $(CURDIR)/$(LP_SRC)
	@for patch in $(LP_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(LP_SRC) < $$patch || { echo "lp-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES) $(LP_PATCHES)" > $@
	@echo "lp-source: $(words $(LP_PATCHES)) patch applied on release 1.1's sources in $(LP_SRC)"

# ----------------------------------------------------------------------------
# Release 1.3: synthesis
# ----------------------------------------------------------------------------
lp-synth: $(LP_DIR)/synth.v

$(LP_DIR)/synth.inputs: $(LP_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(LP_RTL) $(LP_SYNTH_SCRIPT) $(LP_COMMON) --words $(LP_RTL)

$(LP_DIR)/synth.v: $(LP_DIR)/synth.inputs
	@mkdir -p $(LP_LOG_DIR) $(LP_DIR)/reports
	RTL_FILES="$(LP_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(LP_DIR)/synth_stages SYNTH_REPORTS=$(LP_DIR)/reports \
	SYNTH_SDC=$(LP_FUNC_SDC) $(SYNTH_CMD) $(LP_SYNTH_SCRIPT) > $(LP_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(LP_LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(LP_LOG_DIR)/1_synth.log || true

$(LP_ALL_SETTINGS): flow/settings.tcl $(LP_SETTINGS)
	@mkdir -p $(LP_DIR)
	cat flow/settings.tcl $(LP_SETTINGS) > $@

# ----------------------------------------------------------------------------
# Release 1.3: layout stages
# ----------------------------------------------------------------------------
# $(1) stage, $(2) its input, $(3) its script, $(4) the files that every
# stage of its kind reads, $(5) the constraints it times. Late stages time
# the layout constraints and the modes, as 1.0's do.
define lp_stage
$(LP_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(LP_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $(2) $(3) $(4) $(LP_DROP_IN)

$(LP_DIR)/$(1).odb: $(LP_DIR)/$(1).inputs
	@mkdir -p $(LP_LOG_DIR)
	@start=$$$$(date +%s); \
	$(LP_ENV) GRADE_DROP_IN=$(LP_DROP_IN) STAGE_INPUT=$(2) STAGE_OUTPUT=$(LP_DIR)/$(1) FLOW_SDC=$(5) \
	MODE_SDCS="$(LP_SHIFT_SDC) $(LP_FUNC_SDC)" $(PNR_CMD) $(3) > $(LP_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(LP_LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_0-9]*: " $(LP_LOG_DIR)/$(1).log; \
	echo "lp $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

# Stages whose script is 1.0's take it as it is. The floorplan is the
# grade's drop-in floorplan, and the tree stage is the release's.
LP_FLOORPLAN     := flow/grade_1_2/floorplan.tcl
LP_GLOBAL_PLACE  := flow/global_place.tcl
LP_REPAIR_DESIGN := flow/repair_design.tcl
LP_DETAIL_PLACE  := flow/detail_place.tcl
LP_CTS           := flow/release_1_3/cts.tcl
LP_GLOBAL_ROUTE  := flow/global_route.tcl
LP_ROUTE         := flow/route.tcl
LP_FINISH        := flow/finish.tcl

# The die and the pins come from release 1.0's floorplan.
LP_DROP_IN := $(FLOW_DIR)/2_1_floorplan.def

$(eval $(call lp_stage,2_1_floorplan,$(LP_DIR)/synth.v,$(LP_FLOORPLAN),$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,2_2_scan_swap,$(LP_DIR)/2_1_floorplan.odb,flow/scan_swap.tcl,$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,2_floorplan,$(LP_DIR)/2_2_scan_swap.odb,flow/pdn.tcl,$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,3_1_global_place,$(LP_DIR)/2_floorplan.odb,$(LP_GLOBAL_PLACE),$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,3_2_scan_stitch,$(LP_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,3_3_repair_design,$(LP_DIR)/3_2_scan_stitch.odb,$(LP_REPAIR_DESIGN),$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,3_place,$(LP_DIR)/3_3_repair_design.odb,$(LP_DETAIL_PLACE),$(LP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call lp_stage,4_cts,$(LP_DIR)/3_place.odb,$(LP_CTS),$(LP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call lp_stage,5_1_global_route,$(LP_DIR)/4_cts.odb,$(LP_GLOBAL_ROUTE),$(LP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call lp_stage,5_route,$(LP_DIR)/5_1_global_route.odb,$(LP_ROUTE),$(LP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call lp_stage,final,$(LP_DIR)/5_route.odb,$(LP_FINISH),$(LP_LATE),$(LP_LAYOUT_SDC)))

lp-floorplan: $(LP_DIR)/2_floorplan.odb
lp-place: $(LP_DIR)/3_place.odb
lp-cts: $(LP_DIR)/4_cts.odb
lp-global-route: $(LP_DIR)/5_1_global_route.odb
lp-route: $(LP_DIR)/5_route.odb
lp-finish: $(LP_DIR)/final.gds

$(LP_DIR)/final.gds: $(LP_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(LP_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(LP_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(LP_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(LP_LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Release 1.3: views, checks and sign-off
# ----------------------------------------------------------------------------
# The view, check and correlation targets above run on the release's layout,
# with its constraints and folders. The clock check reads the parasitics of
# the release's sign-off run, which must come first, and holds every port
# register to release 1.0's mean arrival at SS, against which the chip
# balances (run 009's clock check: 238.9 ps).
LP_VIEW_DIR      := $(LP_DIR)/views
LP_CHECK_DIR     := $(LP_DIR)/checks
LP_SIGNOFF_DIR   := build/signoff/verdict_engine_lp
LP_RELEASE_DIR   := views/release_1_3
LP_REFERENCE_PS  := 238.9
LP_SDCS          := FUNC_SDC=$(LP_FUNC_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) \
                    INTERFACES_SDC=$(LP_SDC_DIR)/verdict_engine_interfaces.sdc
LP_LAYOUT        := LAYOUT_DIR=$(LP_DIR) VIEW_DIR=$(LP_VIEW_DIR) VIEW_LOG_DIR=$(LP_LOG_DIR) $(LP_SDCS) \
                    LAYOUT_HOOKS=$(LP_HOOKS)
LP_CHECKS        := CHECK_DIR=$(LP_CHECK_DIR) CHECK_DEF=$(LP_DIR)/final.def CHECK_NETLIST=$(LP_DIR)/final.v \
                    CHECK_CHAINS=$(LP_DIR)/scan_chains.txt CHECK_LEF=$(LP_VIEW_DIR)/$(DESIGN_TOP).lef \
                    RTL_FILES="$(LP_RTL)" CHECK_SIGNOFF_LAYOUT=$(LP_DIR)/final.def \
                    CHECK_SIGNOFF_DIR=$(LP_SIGNOFF_DIR) CHECK_PORT_REFERENCE_PS=$(LP_REFERENCE_PS) $(LP_SDCS)

.PHONY: lp-views lp-checks lp-correlation lp-release-views lp-rule-results signoff-1-3 \
        lp-check-floorplan lp-clock-reference-bad lp-pictures lp-tight-paths

lp-views: lp-finish
	@$(MAKE) --no-print-directory views $(LP_LAYOUT)

lp-checks:
	@$(MAKE) --no-print-directory checks $(LP_CHECKS)

lp-correlation: lp-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(LP_LAYOUT)

# The floorplan check on the release's placed layout, with 1.0's settings and
# the release's after them: the starting utilization on the fixed die.
lp-check-floorplan: $(LP_DIR)/3_place.odb $(LP_ALL_SETTINGS)
	$(CHECK_FLOORPLAN) $(LP_DIR)/2_floorplan.def $(LP_DIR)/3_place.def $(LP_ALL_SETTINGS) \
	    $(LP_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The reference arrival check must fail on the release's own layout when the
# reference lies 60 ps before release 1.0's.
lp-clock-reference-bad:
	@mkdir -p $(LP_CHECK_DIR)/bad
	@$(MAKE) --no-print-directory -s check-clock-tree $(LP_CHECKS) CHECK_DIR=$(LP_CHECK_DIR)/bad \
	    CHECK_PORT_REFERENCE_PS=$$(awk "BEGIN { print $(LP_REFERENCE_PS) - 60 }"); \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	@grep -q "^port_reference: FAIL [-+][0-9]" $(LP_CHECK_DIR)/bad/check-clock-tree.txt \
	    || { echo "$@: no port_reference failure with a figure"; exit 1; }
	@echo "$@: the check failed on its bad input, as it must"

signoff-1-3: lp-synth lp-views
	@mkdir -p $(LP_CHECK_DIR) && rm -f $(LP_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_lp.toml || touch $(LP_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory lp-checks || { echo "signoff-1-3: the project's own checks failed, see $(LP_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory lp-clock-reference-bad || exit 1
	@$(MAKE) --no-print-directory lp-check-floorplan || { echo "signoff-1-3: the floorplan check failed"; exit 1; }
	@$(MAKE) --no-print-directory lp-correlation || { echo "signoff-1-3: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory lp-tight-paths || { echo "signoff-1-3: the tight paths could not be reported"; exit 1; }
	@if [ -e $(LP_CHECK_DIR)/signoff_failed ]; then echo "signoff-1-3: sign-off did not pass"; exit 1; fi

# The plan's three tight paths on release 1.0's layout and on the release's,
# each with the parasitics of its sign-off run, which must come first.
LP_REPORT_DIR := $(LP_DIR)/reports

lp-tight-paths:
	@mkdir -p $(LP_REPORT_DIR) $(LP_LOG_DIR)
	@STAGE_INPUT=$(FLOW_DIR)/final.odb PATHS_SPEF=build/signoff/verdict_engine/parasitics/SS.spef PATHS_LABEL=1.0 \
	PATHS_REPORT=$(LP_REPORT_DIR)/tight_paths_1_0.txt FLOW_SDC=$(FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(LP_LOG_DIR)/tight_paths_1_0.log 2>&1 || { grep "^tight_paths: " $(LP_LOG_DIR)/tight_paths_1_0.log || tail -20 $(LP_LOG_DIR)/tight_paths_1_0.log; exit 1; }
	@$(LP_ENV) STAGE_INPUT=$(LP_DIR)/final.odb PATHS_SPEF=$(LP_SIGNOFF_DIR)/parasitics/SS.spef PATHS_LABEL=1.3 \
	PATHS_REPORT=$(LP_REPORT_DIR)/tight_paths_1_3.txt FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(LP_LOG_DIR)/tight_paths_1_3.log 2>&1 || { grep "^tight_paths: " $(LP_LOG_DIR)/tight_paths_1_3.log || tail -20 $(LP_LOG_DIR)/tight_paths_1_3.log; exit 1; }
	@grep -h "^tight_paths: " $(LP_LOG_DIR)/tight_paths_1_0.log $(LP_LOG_DIR)/tight_paths_1_3.log

# A view equal to release 1.0's is not kept again.
lp-release-views: lp-views
	@mkdir -p $(LP_RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do \
	    if cmp -s $(LP_VIEW_DIR)/$$view views/$$view; then \
	        rm -f $(LP_RELEASE_DIR)/$$view; echo "lp-release-views: $$view equals release 1.0's"; \
	    else \
	        cp $(LP_VIEW_DIR)/$$view $(LP_RELEASE_DIR)/ && echo "lp-release-views: $$view kept for release 1.3"; \
	    fi; \
	done

lp-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(LP_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_1_3.txt

lp-pictures: lp-finish
	PICTURE_DEF=$(LP_DIR)/final.def PICTURE_PNG=$(LP_DIR)/final.png PICTURE_WIDTH=640 $(PICTURE_CMD) flow/picture.tcl \
	    > $(LP_LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(LP_LOG_DIR)/final_picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(LP_DIR)/5_1_global_route.def $(LP_DIR)/5_1_global_route.guide \
	    $(LP_DIR)/congestion.png $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Release 1.3: macro gate test
# ----------------------------------------------------------------------------
# Each gated wrapper kind of the release (record_bank at a window of 64,
# map_memory, counter_memory) runs beside its bare macro model on the
# free-running clock, which is what release 1.1's wrapper is, with the same
# constrained-random inputs: the read data and every memory word must be
# equal each cycle, and each gate must pass the edges of its enabled and
# test_enable cycles and no other (tests/release_1_3/macro_gate_tb.sv). The
# gates are the kit's cell model. One run per seed, each with its log; a run
# passes only with its PASS line, and its lines of counts are printed.
GATE_TEST_DIR    := $(LP_DIR)/gate_test
GATE_TEST_TB     := tests/release_1_3/macro_gate_tb.sv
GATE_TEST_MODELS := $(addprefix $(LP_SRC)/rtl/,macro_clock_gate.sv map_memory.sv counter_memory.sv \
                    $(addprefix models/,fakeram_256x64.sv fakeram7_128x64.sv fakeram7_256x32.sv fakeregfile_128x64.sv)) \
                    $(GATE_MODEL)
GATE_TEST_BAD    := tests/cases/macro_gate_bad/record_bank.sv

.PHONY: lp-gate-test lp-gate-test-bad

# $(1) work folder, $(2) the record_bank.sv that its runs take
define gate_test_files
	@rm -rf $(1) && mkdir -p $(1)
	@printf '%s\n' $(GATE_TEST_TB) $(2) $(GATE_TEST_MODELS) > $(1)/files.f
endef

lp-gate-test: lp-source
	$(call gate_test_files,$(GATE_TEST_DIR)/release,$(LP_SRC)/rtl/record_bank.sv)
	@status=0; for seed in $(GATE_TEST_SEEDS); do \
	    log=$(GATE_TEST_DIR)/release/seed_$$seed.log; start=$$(date +%s%N); \
	    $(GATE_TEST_SIM) -f $(GATE_TEST_DIR)/release/files.f $(call GATE_TEST_SEED,$$seed) > $$log 2>&1; run=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    grep "^macro_gate_tb: [a-z_]* [0-9]* cycles compared " $$log; \
	    if [ $$run -eq 0 ] && grep -q "^macro_gate_tb: PASS seed $$seed: " $$log; then \
	        echo "$$(grep "^macro_gate_tb: PASS seed $$seed: " $$log) ($$ms ms)"; \
	    else \
	        status=1; grep -m 6 "macro_gate_tb: \(MISMATCH\|GATE\|FAIL\)" $$log; \
	        echo "$@: seed $$seed failed, the simulation exited $$run, see $$log"; \
	    fi; \
	done; exit $$status

# The bad record bank's gate is enabled by write_enable alone, so its reads
# are lost: every seed's run must fail with a read data mismatch.
lp-gate-test-bad: lp-source
	@cmp -s $(LP_SRC)/rtl/record_bank.sv $(GATE_TEST_BAD) && { echo "$@: the bad record bank is the release's"; exit 1; } || true
	$(call gate_test_files,$(GATE_TEST_DIR)/bad,$(GATE_TEST_BAD))
	@for seed in $(GATE_TEST_SEEDS); do \
	    log=$(GATE_TEST_DIR)/bad/seed_$$seed.log; \
	    $(GATE_TEST_SIM) -f $(GATE_TEST_DIR)/bad/files.f $(call GATE_TEST_SEED,$$seed) > $$log 2>&1 \
	        && { echo "$@: seed $$seed passed the bad record bank, see $$log"; exit 1; }; \
	    grep -q "macro_gate_tb: MISMATCH record_bank read_data " $$log \
	        || { echo "$@: seed $$seed failed without a record bank read data mismatch, see $$log"; exit 1; }; \
	    grep -m 1 -o "macro_gate_tb: MISMATCH record_bank read_data .*" $$log; \
	    grep -o "macro_gate_tb: FAIL seed $$seed: .*" $$log || { echo "$@: seed $$seed has no FAIL line, see $$log"; exit 1; }; \
	done
	@echo "$@: the check failed on its bad input, as it must"

# ----------------------------------------------------------------------------
# Release 1.3 in CI
# ----------------------------------------------------------------------------
# The release's lock, design and bench checks (the bench is release 1.1's),
# the model tests of its sources, the macro gate test with its bad case, its
# flow through placement with the floorplan check on the fixed die, and the
# early sign-off of its placed layout.
.PHONY: lp-test

lp-test: lp-source lp-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_lp.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/lp_bench
	cd $(LP_SRC) && $(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory lp-gate-test lp-gate-test-bad lp-gate-test-open-bad
	$(MAKE) --no-print-directory lp-check-floorplan
	$(SIGNOFF_CMD) run signoff/verdict_engine_lp.toml --early $(LP_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Release 1.3: macro clock gates
# ----------------------------------------------------------------------------
# Each macro gate's cell, its delay and slew into its macro pin, and the
# setup and hold of its enable, in each mode at SS and at FF, one mode and
# corner a session, with the parasitics of the release's sign-off run, which
# must come first.
LP_GATE_CASES := func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF

.PHONY: lp-gate-timing

lp-gate-timing:
	@mkdir -p $(LP_REPORT_DIR) $(LP_LOG_DIR)
	@for case in $(LP_GATE_CASES); do \
	    mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; spef=$${rest#*:}; \
	    if [ $$corner = fast ]; then libs="$(FAST_PNR_LIBERTY)"; else libs="$(PNR_LIBERTY)"; fi; \
	    sdc=$(LP_SDC_DIR)/verdict_engine_$$mode.sdc; log=$(LP_LOG_DIR)/gate_timing_$${mode}_$$corner.log; \
	    $(LP_ENV) PNR_LIBERTY="$$libs" STAGE_INPUT=$(LP_DIR)/final.odb FLOW_SDC=$$sdc \
	    GATES_SPEF=$(LP_SIGNOFF_DIR)/parasitics/$$spef.spef GATES_LABEL="$$mode $$spef" \
	    GATES_REPORT=$(LP_REPORT_DIR)/gate_timing_$${mode}_$$corner.txt $(PNR_CMD) scripts/macro_gate_timing.tcl \
	        > $$log 2>&1 || { grep "^macro_gate_timing: " $$log || tail -20 $$log; exit 1; }; \
	    grep -h "^macro_gate_timing: " $$log; \
	done

# The clock gate cells that could drive a macro clock pin, and release 1.0's
# macro leaf buffer, each alone into the pin's load at SS.
LP_GATE_CELLS := ICGx1_ASAP7_75t_R ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L \
                 BUFx12f_ASAP7_75t_L

.PHONY: lp-gate-cells

lp-gate-cells:
	@mkdir -p $(LP_REPORT_DIR)
	@CELLS="$(LP_GATE_CELLS)" CELLS_LIBERTY="$(SLOW_LIBERTY)" CELLS_WORK=$(LP_DIR)/gate_cells \
	    sta -no_init -no_splash -exit scripts/clock_gate_cells.tcl > $(LP_REPORT_DIR)/gate_cells.txt 2>&1 \
	    || { tail -5 $(LP_REPORT_DIR)/gate_cells.txt; exit 1; }
	@grep -A$(words $(LP_GATE_CELLS)) "^cell " $(LP_REPORT_DIR)/gate_cells.txt

# The bad counter wrapper's write gate is held open by its test enable, which
# changes no read data or memory word: every seed's run must fail on the
# gate's edges alone.
GATE_TEST_OPEN := tests/cases/macro_gate_bad/counter_memory.sv

.PHONY: lp-gate-test-open-bad

lp-gate-test-open-bad: lp-source
	@rm -rf $(GATE_TEST_DIR)/open && mkdir -p $(GATE_TEST_DIR)/open
	@printf '%s\n' $(GATE_TEST_TB) $(LP_SRC)/rtl/record_bank.sv $(filter-out %/counter_memory.sv,$(GATE_TEST_MODELS)) \
	    $(GATE_TEST_OPEN) > $(GATE_TEST_DIR)/open/files.f
	@for seed in $(GATE_TEST_SEEDS); do \
	    log=$(GATE_TEST_DIR)/open/seed_$$seed.log; \
	    $(GATE_TEST_SIM) -f $(GATE_TEST_DIR)/open/files.f $(call GATE_TEST_SEED,$$seed) > $$log 2>&1 \
	        && { echo "$@: seed $$seed passed the open gate, see $$log"; exit 1; }; \
	    grep -q "macro_gate_tb: GATE counter_memory write_clk rose" $$log \
	        || { echo "$@: seed $$seed failed without a write gate edge, see $$log"; exit 1; }; \
	    grep -o "macro_gate_tb: FAIL seed $$seed: .*" $$log || { echo "$@: seed $$seed has no FAIL line, see $$log"; exit 1; }; \
	done
	@echo "$@: the check failed on its bad input, as it must"

# ----------------------------------------------------------------------------
# Release 1.4: the ECO-ready base with spare cells
# ----------------------------------------------------------------------------
# Release 1.3 laid out anew with groups of spare cells, so that a later change
# of function can be made in metal alone. Its function, netlist, constraints,
# die and pins are release 1.3's: it starts from release 1.3's synthesised
# netlist (the same RTL and synthesis script) and times release 1.3's
# constraints. Its settings stand in flow/release_1_4/settings.tcl, which every
# stage reads after 1.0's and 1.3's, its spare stage and tree stage in
# flow/release_1_4/, and its tool lines in tools/release_1_4.mk. The earlier
# releases keep their own files and builds.
SP_DESIGN        := verdict_engine_spares.json
SP_DIR           := build/release_1_4
SP_LOG_DIR       := $(SP_DIR)/logs
SP_SYNTH         := $(LP_DIR)/synth.v
SP_SETTINGS      := flow/release_1_4/settings.tcl
SP_COMMON        := flow/settings.tcl $(LP_SETTINGS) $(SP_SETTINGS) flow/read_design.tcl flow/padding.tcl tools/flow.mk \
                    tools/release_1_4.mk tools/layout_hooks.tcl $(SP_HOOKS) $(LP_SDC_FILES)
SP_LATE          := $(SP_COMMON) $(LP_LAYOUT_SDC) flow/reports.tcl
SP_ALL_SETTINGS  := $(SP_DIR)/settings.tcl
SP_ENV           = LAYOUT_HOOKS=$(SP_HOOKS)

.PHONY: sp-floorplan sp-spares sp-place sp-cts sp-global-route sp-route sp-finish

$(SP_ALL_SETTINGS): flow/settings.tcl $(LP_SETTINGS) $(SP_SETTINGS)
	@mkdir -p $(SP_DIR)
	cat flow/settings.tcl $(LP_SETTINGS) $(SP_SETTINGS) > $@

# ----------------------------------------------------------------------------
# Release 1.4: layout stages
# ----------------------------------------------------------------------------
# As release 1.3's, with the spare groups set after the power grid and before
# global placement, and the spare flops held once the chains are stitched.
define sp_stage
$(SP_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(SP_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $(2) $(3) $(4) $(LP_DROP_IN)

$(SP_DIR)/$(1).odb: $(SP_DIR)/$(1).inputs
	@mkdir -p $(SP_LOG_DIR)
	@start=$$$$(date +%s); \
	$(SP_ENV) GRADE_DROP_IN=$(LP_DROP_IN) STAGE_INPUT=$(2) STAGE_OUTPUT=$(SP_DIR)/$(1) FLOW_SDC=$(5) \
	MODE_SDCS="$(LP_SHIFT_SDC) $(LP_FUNC_SDC)" $(PNR_CMD) $(3) > $(SP_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(SP_LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_0-9]*: " $(SP_LOG_DIR)/$(1).log; \
	echo "sp $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

SP_SPARES        := flow/release_1_4/spares.tcl
SP_HOLD          := flow/release_1_4/hold_spares.tcl
SP_CTS           := flow/release_1_4/cts.tcl

$(eval $(call sp_stage,2_1_floorplan,$(SP_SYNTH),$(LP_FLOORPLAN),$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,2_2_scan_swap,$(SP_DIR)/2_1_floorplan.odb,flow/scan_swap.tcl,$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,2_3_pdn,$(SP_DIR)/2_2_scan_swap.odb,flow/pdn.tcl,$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,2_floorplan,$(SP_DIR)/2_3_pdn.odb,$(SP_SPARES),$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,3_1_global_place,$(SP_DIR)/2_floorplan.odb,$(LP_GLOBAL_PLACE),$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,3_2_scan_stitch,$(SP_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,3_2_1_hold_spares,$(SP_DIR)/3_2_scan_stitch.odb,$(SP_HOLD),$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,3_3_repair_design,$(SP_DIR)/3_2_1_hold_spares.odb,$(LP_REPAIR_DESIGN),$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,3_place,$(SP_DIR)/3_3_repair_design.odb,$(LP_DETAIL_PLACE),$(SP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call sp_stage,4_cts,$(SP_DIR)/3_place.odb,$(SP_CTS),$(SP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call sp_stage,5_1_global_route,$(SP_DIR)/4_cts.odb,$(LP_GLOBAL_ROUTE),$(SP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call sp_stage,5_route,$(SP_DIR)/5_1_global_route.odb,$(LP_ROUTE),$(SP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call sp_stage,final,$(SP_DIR)/5_route.odb,$(LP_FINISH),$(SP_LATE),$(LP_LAYOUT_SDC)))

sp-floorplan: $(SP_DIR)/2_floorplan.odb
sp-place: $(SP_DIR)/3_place.odb
sp-cts: $(SP_DIR)/4_cts.odb
sp-global-route: $(SP_DIR)/5_1_global_route.odb
sp-route: $(SP_DIR)/5_route.odb
sp-finish: $(SP_DIR)/final.gds

$(SP_DIR)/final.gds: $(SP_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(SP_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(SP_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(SP_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(SP_LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Release 1.4: views, checks and sign-off
# ----------------------------------------------------------------------------
# As release 1.3's, on the release's layout with release 1.3's constraints,
# and with the spare check among the project's checks. The clock check reads
# the parasitics of the release's sign-off run, which must come first, and
# holds every port register to release 1.0's mean arrival at SS.
SP_VIEW_DIR      := $(SP_DIR)/views
SP_CHECK_DIR     := $(SP_DIR)/checks
SP_SIGNOFF_DIR   := build/signoff/verdict_engine_spares
SP_RELEASE_DIR   := views/release_1_4
SP_LAYOUT        := LAYOUT_DIR=$(SP_DIR) VIEW_DIR=$(SP_VIEW_DIR) VIEW_LOG_DIR=$(SP_LOG_DIR) $(LP_SDCS) \
                    LAYOUT_HOOKS=$(SP_HOOKS)
SP_CHECKS        := CHECK_DIR=$(SP_CHECK_DIR) CHECK_DEF=$(SP_DIR)/final.def CHECK_NETLIST=$(SP_DIR)/final.v \
                    CHECK_CHAINS=$(SP_DIR)/scan_chains.txt CHECK_LEF=$(SP_VIEW_DIR)/$(DESIGN_TOP).lef \
                    RTL_FILES="$(LP_RTL)" CHECK_SIGNOFF_LAYOUT=$(SP_DIR)/final.def \
                    CHECK_SIGNOFF_DIR=$(SP_SIGNOFF_DIR) CHECK_PORT_REFERENCE_PS=$(LP_REFERENCE_PS) $(LP_SDCS) \
                    CHECK_SPARE_SETTINGS=$(SP_ALL_SETTINGS) CHECKS="$(CHECKS) check-spares"

.PHONY: sp-views sp-checks sp-correlation sp-release-views sp-rule-results signoff-1-4 \
        sp-check-floorplan sp-clock-reference-bad sp-pictures sp-tight-paths sp-spare-map \
        check-spares sp-spares-bad sp-check-spares-placed sp-picture sp-spare-arrivals sp-spare-arrivals-bad

sp-views: sp-finish
	@$(MAKE) --no-print-directory views $(SP_LAYOUT)

sp-checks: $(SP_ALL_SETTINGS)
	@$(MAKE) --no-print-directory checks $(SP_CHECKS)

sp-correlation: sp-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(SP_LAYOUT)

# The spare check on a layout: groups, gate and flop connections, ties, the
# reach over every row and FIXED places (scripts/check_spares.py).
check-spares:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/check_spares.py $(CHECK_DEF) $(CHECK_SPARE_SETTINGS) $(LAYOUT_LEFS) $(CHECK_SPARE_OPTIONS) > $(CHECK_DIR)/$@.txt; \
	    status=$$?; cat $(CHECK_DIR)/$@.txt; exit $$status

# The spare map of the final layout, committed as runs/spare_map_1_4.txt
sp-spare-map: $(SP_DIR)/final.odb $(SP_ALL_SETTINGS)
	$(PYTHON) scripts/check_spares.py $(SP_DIR)/final.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --map runs/spare_map_1_4.txt

# The spare check on the placed layout, before the tree, as CI runs it
sp-check-spares-placed: $(SP_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	$(PYTHON) scripts/check_spares.py $(SP_DIR)/3_place.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --placed

# The floorplan check on the release's placed layout, with the spares in the
# floorplan that it takes the starting utilization from.
sp-check-floorplan: $(SP_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	$(CHECK_FLOORPLAN) $(SP_DIR)/2_floorplan.def $(SP_DIR)/3_place.def $(SP_ALL_SETTINGS) \
	    $(SP_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The spare check must fail on each of its two bad layouts, written from the
# release's placed layout by scripts/spare_bad_cases.py: a group missing a
# cell, and a spare gate input moved from its tie to a live net.
SP_BAD_DIR := $(SP_CHECK_DIR)/bad_spares

sp-spares-bad: $(SP_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	@rm -rf $(SP_BAD_DIR) && mkdir -p $(SP_BAD_DIR)
	@$(PYTHON) scripts/spare_bad_cases.py $(SP_DIR)/3_place.def $(SP_ALL_SETTINGS) $(SP_BAD_DIR)
	@for case in missing_cell live_input; do \
	    $(PYTHON) scripts/check_spares.py $(SP_BAD_DIR)/$$case.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --placed \
	        > $(SP_BAD_DIR)/$$case.txt 2>&1; status=$$?; \
	    [ $$status -eq 1 ] || { cat $(SP_BAD_DIR)/$$case.txt; echo "$@: the $$case layout exited $$status, not 1"; exit 1; }; \
	done
	@grep -h "^spares_groups: FAIL .*lacks" $(SP_BAD_DIR)/missing_cell.txt \
	    || { echo "$@: no missing cell is named"; exit 1; }
	@grep -h "^spares_gates: FAIL .*not on its group's" $(SP_BAD_DIR)/live_input.txt \
	    || { echo "$@: no gate input off its tie is named"; exit 1; }
	@echo "$@: the check failed on both bad inputs, as it must"

sp-clock-reference-bad:
	@mkdir -p $(SP_CHECK_DIR)/bad
	@$(MAKE) --no-print-directory -s check-clock-tree $(SP_CHECKS) CHECK_DIR=$(SP_CHECK_DIR)/bad \
	    CHECK_PORT_REFERENCE_PS=$$(awk "BEGIN { print $(LP_REFERENCE_PS) - 60 }"); \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	@grep -q "^port_reference: FAIL [-+][0-9]" $(SP_CHECK_DIR)/bad/check-clock-tree.txt \
	    || { echo "$@: no port_reference failure with a figure"; exit 1; }
	@echo "$@: the check failed on its bad input, as it must"

signoff-1-4: sp-views
	@mkdir -p $(SP_CHECK_DIR) && rm -f $(SP_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_spares.toml || touch $(SP_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory sp-checks || { echo "signoff-1-4: the project's own checks failed, see $(SP_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory sp-clock-reference-bad || exit 1
	@$(MAKE) --no-print-directory sp-spares-bad || exit 1
	@$(MAKE) --no-print-directory sp-check-floorplan || { echo "signoff-1-4: the floorplan check failed"; exit 1; }
	@$(MAKE) --no-print-directory sp-correlation || { echo "signoff-1-4: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory sp-tight-paths || { echo "signoff-1-4: the tight paths could not be reported"; exit 1; }
	@$(MAKE) --no-print-directory sp-spare-arrivals || { echo "signoff-1-4: a spare flop arrives outside the registers' window"; exit 1; }
	@$(MAKE) --no-print-directory sp-spare-arrivals-bad || exit 1
	@if [ -e $(SP_CHECK_DIR)/signoff_failed ]; then echo "signoff-1-4: sign-off did not pass"; exit 1; fi

# The plan's three tight paths on the release's layout, with the parasitics
# of its sign-off run, which must come first.
SP_REPORT_DIR := $(SP_DIR)/reports

sp-tight-paths:
	@mkdir -p $(SP_REPORT_DIR) $(SP_LOG_DIR)
	@$(SP_ENV) STAGE_INPUT=$(SP_DIR)/final.odb PATHS_SPEF=$(SP_SIGNOFF_DIR)/parasitics/SS.spef PATHS_LABEL=1.4 \
	PATHS_REPORT=$(SP_REPORT_DIR)/tight_paths_1_4.txt FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(SP_LOG_DIR)/tight_paths_1_4.log 2>&1 || { grep "^tight_paths: " $(SP_LOG_DIR)/tight_paths_1_4.log || tail -20 $(SP_LOG_DIR)/tight_paths_1_4.log; exit 1; }
	@grep -h "^tight_paths: " $(SP_LOG_DIR)/tight_paths_1_4.log

# Each spare flop's clock arrival at SS against the registers' window, with
# the parasitics of the release's sign-off run, which must come first.
sp-spare-arrivals:
	@mkdir -p $(SP_REPORT_DIR) $(SP_LOG_DIR)
	@$(SP_ENV) STAGE_INPUT=$(SP_DIR)/final.odb ARRIVALS_SPEF=$(SP_SIGNOFF_DIR)/parasitics/SS.spef \
	ARRIVALS_REPORT=$(SP_REPORT_DIR)/spare_arrivals.txt $(if $(ARRIVALS_LATE_PS),ARRIVALS_LATE_PS=$(ARRIVALS_LATE_PS)) FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/spare_arrivals.tcl \
	    > $(SP_LOG_DIR)/spare_arrivals.log 2>&1; status=$$?; \
	    grep "^spare_arrivals: " $(SP_LOG_DIR)/spare_arrivals.log || { tail -20 $(SP_LOG_DIR)/spare_arrivals.log; exit 1; }; \
	    exit $$status

# The arrival report must fail when the registers' window is closed from
# above at 220 ps, below every spare flop.
sp-spare-arrivals-bad:
	@$(MAKE) --no-print-directory -s sp-spare-arrivals ARRIVALS_LATE_PS=220 SP_REPORT_DIR=$(SP_CHECK_DIR)/bad \
	    > $(SP_CHECK_DIR)/spare_arrivals_bad.txt 2>&1 && { echo "$@: the report passed"; exit 1; } || true
	@grep "^spare_arrivals: FAIL [0-9]* spare flops .* [1-9][0-9]* outside" $(SP_CHECK_DIR)/spare_arrivals_bad.txt \
	    || { cat $(SP_CHECK_DIR)/spare_arrivals_bad.txt; echo "$@: no spare flop outside the window"; exit 1; }
	@echo "$@: the report failed on its bad input, as it must"

# A view equal to release 1.0's is not kept again.
sp-release-views: sp-views
	@mkdir -p $(SP_RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do \
	    if cmp -s $(SP_VIEW_DIR)/$$view views/$$view; then \
	        rm -f $(SP_RELEASE_DIR)/$$view; echo "sp-release-views: $$view equals release 1.0's"; \
	    else \
	        cp $(SP_VIEW_DIR)/$$view $(SP_RELEASE_DIR)/ && echo "sp-release-views: $$view kept for release 1.4"; \
	    fi; \
	done

sp-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(SP_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_1_4.txt

sp-pictures: sp-finish
	PICTURE_DEF=$(SP_DIR)/final.def PICTURE_PNG=$(SP_DIR)/final.png PICTURE_WIDTH=640 $(PICTURE_CMD) flow/picture.tcl \
	    > $(SP_LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(SP_LOG_DIR)/final_picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(SP_DIR)/5_1_global_route.def $(SP_DIR)/5_1_global_route.guide \
	    $(SP_DIR)/congestion.png $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Release 1.4 in CI
# ----------------------------------------------------------------------------
# The release's lock, design and bench checks (the bench is release 1.1's),
# its flow through placement with the floorplan check on the fixed die, the
# spare check on the placed layout with its two bad cases, and the early
# sign-off of the placed layout.
.PHONY: sp-test

sp-test: lp-source lp-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_spares.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/sp_bench
	$(MAKE) --no-print-directory sp-check-floorplan
	$(MAKE) --no-print-directory sp-check-spares-placed sp-spares-bad
	$(SIGNOFF_CMD) run signoff/verdict_engine_spares.toml --early $(SP_DIR)/3_place.def

# The release's layout with every spare cell outlined
sp-picture: $(SP_DIR)/spares.png

$(SP_DIR)/spares.png: $(SP_DIR)/final.gds scripts/patch_picture.py
	$(GDS_PYTHON) scripts/patch_picture.py $(SP_DIR)/final.gds $(SP_DIR)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyp $@ \
	    --lef $(CELL_LEFS) --prefix spare_g --margin 2 --size 1000 715 --layers 19/0 30/0

# ----------------------------------------------------------------------------
# Release 1.5: map ready bits, sources
# ----------------------------------------------------------------------------
# Release 1.5 adds the MAP_READY register and its rule in the decide stage
# (eco/1_5_rtl.patch), with the model and bench patched to match
# (eco/1_5_model.patch, eco/1_5_bench.patch), on a copy of release 1.3's
# sources as lp-source writes them. Its sources are the base of release 1.6.
# Its layout was release 1.4's routed database changed in metal alone. That
# stage, its views, checks and sign-off run at the release commit 007c022;
# their scripts stay in flow/release_1_5/ and scripts/, outside this build
# and CI, since release 1.6 lays out the repaired RTL anew.
MR_DIR           := build/release_1_5
MR_SRC           := $(MR_DIR)/src
MR_PATCHES       := eco/1_5_rtl.patch eco/1_5_model.patch eco/1_5_bench.patch

.PHONY: mr-source

mr-source: $(MR_SRC)/applied

$(MR_DIR)/source.inputs: $(LP_SRC)/applied FORCE
	@mkdir -p $(MR_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCHES) $(LP_PATCHES) $(MR_PATCHES)

$(MR_SRC)/applied: $(MR_DIR)/source.inputs
	@rm -rf $(MR_SRC) && mkdir -p $(MR_SRC)
	@cd $(LP_SRC) && tar cf - --exclude=./applied . | tar xf - -C $(CURDIR)/$(MR_SRC)
	@for patch in $(MR_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(MR_SRC) < $$patch || { echo "mr-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES) $(LP_PATCHES) $(MR_PATCHES)" > $@
	@echo "mr-source: $(words $(MR_PATCHES)) patches applied on release 1.3's sources in $(MR_SRC)"

# ----------------------------------------------------------------------------
# Release 1.6: repair of the APB bridge after a presetn pulse and of a copy of
# a flushed record
# ----------------------------------------------------------------------------
# The repair patches release 1.5's sources (eco/1_6_rtl.patch), with the
# model and bench patched to match (eco/1_6_model.patch, eco/1_6_bench.patch).
# Its RTL is synthesised and laid out anew by release 1.4's stages, spare
# groups included, on release 1.0's die and pins, with release 1.3's
# constraints. Release 1.5's metal-only stage is not part of it.
RP_DESIGN        := eco/verdict_engine_1_6.json
RP_DIR           := build/release_1_6
RP_LOG_DIR       := $(RP_DIR)/logs
RP_SRC           := $(RP_DIR)/src
RP_PATCHES       := eco/1_6_rtl.patch eco/1_6_model.patch eco/1_6_bench.patch
RP_RTL           := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RP_DESIGN)"))["files"]))')
RP_COMMON        := $(SP_COMMON) tools/release_1_6.mk
RP_LATE          := $(RP_COMMON) $(LP_LAYOUT_SDC) flow/reports.tcl
RP_ENV           = LAYOUT_HOOKS=$(RP_HOOKS)

.PHONY: rp-source rp-synth

# ----------------------------------------------------------------------------
# Release 1.6: sources and synthesis
# ----------------------------------------------------------------------------
rp-source: $(RP_SRC)/applied

$(RP_DIR)/source.inputs: $(MR_SRC)/applied FORCE
	@mkdir -p $(RP_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCHES) $(LP_PATCHES) $(MR_PATCHES) $(RP_PATCHES)

$(RP_SRC)/applied: $(RP_DIR)/source.inputs
	@rm -rf $(RP_SRC) && mkdir -p $(RP_SRC)
	@cd $(MR_SRC) && tar cf - --exclude=./applied . | tar xf - -C $(CURDIR)/$(RP_SRC)
	@for patch in $(RP_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(RP_SRC) < $$patch || { echo "rp-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES) $(LP_PATCHES) $(MR_PATCHES) $(RP_PATCHES)" > $@
	@echo "rp-source: $(words $(RP_PATCHES)) patches applied on release 1.5's sources in $(RP_SRC)"

rp-synth: $(RP_DIR)/synth.v

$(RP_DIR)/synth.inputs: $(RP_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RP_RTL) $(RP_SYNTH_SCRIPT) $(LP_COMMON) tools/release_1_6.mk --words $(RP_RTL)

$(RP_DIR)/synth.v: $(RP_DIR)/synth.inputs
	@mkdir -p $(RP_LOG_DIR) $(RP_DIR)/reports
	RTL_FILES="$(RP_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(RP_DIR)/synth_stages SYNTH_REPORTS=$(RP_DIR)/reports \
	SYNTH_SDC=$(LP_FUNC_SDC) $(SYNTH_CMD) $(RP_SYNTH_SCRIPT) > $(RP_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(RP_LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(RP_LOG_DIR)/1_synth.log || true

# ----------------------------------------------------------------------------
# Release 1.6: layout stages
# ----------------------------------------------------------------------------
# Release 1.4's stages and settings on the repaired netlist: spare groups set
# after the power grid and before global placement, and spare flops held once
# the chains are stitched. The tree stage is release 1.4's with each spare
# flop held to a band around the registers' mean arrival.
RP_CTS           := flow/release_1_6/cts.tcl

define rp_stage
$(RP_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(RP_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $(2) $(3) $(4) $(LP_DROP_IN)

$(RP_DIR)/$(1).odb: $(RP_DIR)/$(1).inputs
	@mkdir -p $(RP_LOG_DIR)
	@start=$$$$(date +%s); \
	$(RP_ENV) GRADE_DROP_IN=$(LP_DROP_IN) STAGE_INPUT=$(2) STAGE_OUTPUT=$(RP_DIR)/$(1) FLOW_SDC=$(5) \
	MODE_SDCS="$(LP_SHIFT_SDC) $(LP_FUNC_SDC)" $(PNR_CMD) $(3) > $(RP_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(RP_LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_0-9]*: " $(RP_LOG_DIR)/$(1).log; \
	echo "rp $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call rp_stage,2_1_floorplan,$(RP_DIR)/synth.v,$(LP_FLOORPLAN),$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,2_2_scan_swap,$(RP_DIR)/2_1_floorplan.odb,flow/scan_swap.tcl,$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,2_3_pdn,$(RP_DIR)/2_2_scan_swap.odb,flow/pdn.tcl,$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,2_floorplan,$(RP_DIR)/2_3_pdn.odb,$(SP_SPARES),$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,3_1_global_place,$(RP_DIR)/2_floorplan.odb,$(LP_GLOBAL_PLACE),$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,3_2_scan_stitch,$(RP_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,3_2_1_hold_spares,$(RP_DIR)/3_2_scan_stitch.odb,$(SP_HOLD),$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,3_3_repair_design,$(RP_DIR)/3_2_1_hold_spares.odb,$(LP_REPAIR_DESIGN),$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,3_place,$(RP_DIR)/3_3_repair_design.odb,$(LP_DETAIL_PLACE),$(RP_COMMON),$(LP_FUNC_SDC)))
$(eval $(call rp_stage,4_cts,$(RP_DIR)/3_place.odb,$(RP_CTS),$(RP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call rp_stage,5_1_global_route,$(RP_DIR)/4_cts.odb,$(LP_GLOBAL_ROUTE),$(RP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call rp_stage,5_route,$(RP_DIR)/5_1_global_route.odb,$(LP_ROUTE),$(RP_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call rp_stage,final,$(RP_DIR)/5_route.odb,$(LP_FINISH),$(RP_LATE),$(LP_LAYOUT_SDC)))

.PHONY: rp-floorplan rp-place rp-cts rp-global-route rp-route rp-finish

rp-floorplan: $(RP_DIR)/2_floorplan.odb
rp-place: $(RP_DIR)/3_place.odb
rp-cts: $(RP_DIR)/4_cts.odb
rp-global-route: $(RP_DIR)/5_1_global_route.odb
rp-route: $(RP_DIR)/5_route.odb
rp-finish: $(RP_DIR)/final.gds

$(RP_DIR)/final.gds: $(RP_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(RP_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(RP_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(RP_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(RP_LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Release 1.6: views, checks and sign-off
# ----------------------------------------------------------------------------
# As release 1.4's, on the repaired layout with release 1.3's constraints,
# with the spare check among the project's checks. The clock check reads the
# parasitics of the release's sign-off run, which must come first, and holds
# every port register to release 1.0's mean arrival at SS.
RP_VIEW_DIR      := $(RP_DIR)/views
RP_CHECK_DIR     := $(RP_DIR)/checks
RP_REPORT_DIR    := $(RP_DIR)/reports
RP_SIGNOFF_DIR   := build/signoff/verdict_engine_spares-1_6
RP_RELEASE_DIR   := views/release_1_6
RP_LAYOUT        := LAYOUT_DIR=$(RP_DIR) VIEW_DIR=$(RP_VIEW_DIR) VIEW_LOG_DIR=$(RP_LOG_DIR) $(LP_SDCS) \
                    LAYOUT_HOOKS=$(RP_HOOKS)
RP_CHECKS        := CHECK_DIR=$(RP_CHECK_DIR) CHECK_DEF=$(RP_DIR)/final.def CHECK_NETLIST=$(RP_DIR)/final.v \
                    CHECK_CHAINS=$(RP_DIR)/scan_chains.txt CHECK_LEF=$(RP_VIEW_DIR)/$(DESIGN_TOP).lef \
                    RTL_FILES="$(RP_RTL)" CHECK_SIGNOFF_LAYOUT=$(RP_DIR)/final.def \
                    CHECK_SIGNOFF_DIR=$(RP_SIGNOFF_DIR) CHECK_PORT_REFERENCE_PS=$(LP_REFERENCE_PS) $(LP_SDCS) \
                    CHECK_SPARE_SETTINGS=$(SP_ALL_SETTINGS) CHECKS="$(CHECKS) check-spares"

.PHONY: rp-views rp-checks rp-correlation rp-release-views rp-rule-results signoff-1-6 rp-check-floorplan \
        rp-clock-reference-bad rp-spares-bad rp-check-spares-placed rp-tight-paths rp-spare-arrivals \
        rp-spare-arrivals-bad rp-spare-map rp-pictures rp-picture

rp-views: rp-finish
	@$(MAKE) --no-print-directory views $(RP_LAYOUT)

rp-checks: $(SP_ALL_SETTINGS)
	@$(MAKE) --no-print-directory checks $(RP_CHECKS)

rp-correlation: rp-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(RP_LAYOUT)

# The spare map of the final layout, committed as runs/spare_map_1_6.txt
rp-spare-map: $(RP_DIR)/final.odb $(SP_ALL_SETTINGS)
	$(PYTHON) scripts/check_spares.py $(RP_DIR)/final.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --map runs/spare_map_1_6.txt

# The spare check on the placed layout, before the tree, as CI runs it
rp-check-spares-placed: $(RP_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	$(PYTHON) scripts/check_spares.py $(RP_DIR)/3_place.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --placed

# The floorplan check on the placed layout, with the spares in the floorplan
# that it takes the starting utilization from
rp-check-floorplan: $(RP_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	$(CHECK_FLOORPLAN) $(RP_DIR)/2_floorplan.def $(RP_DIR)/3_place.def $(SP_ALL_SETTINGS) \
	    $(RP_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The spare check must fail on each of its two bad layouts, written from the
# placed layout: a group missing a cell, and a spare gate input moved from
# its tie to a live net.
RP_BAD_DIR := $(RP_CHECK_DIR)/bad_spares

rp-spares-bad: $(RP_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	@rm -rf $(RP_BAD_DIR) && mkdir -p $(RP_BAD_DIR)
	@$(PYTHON) scripts/spare_bad_cases.py $(RP_DIR)/3_place.def $(SP_ALL_SETTINGS) $(RP_BAD_DIR)
	@for case in missing_cell live_input; do \
	    $(PYTHON) scripts/check_spares.py $(RP_BAD_DIR)/$$case.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --placed \
	        > $(RP_BAD_DIR)/$$case.txt 2>&1; status=$$?; \
	    [ $$status -eq 1 ] || { cat $(RP_BAD_DIR)/$$case.txt; echo "$@: the $$case layout exited $$status, not 1"; exit 1; }; \
	done
	@grep -h "^spares_groups: FAIL .*lacks" $(RP_BAD_DIR)/missing_cell.txt \
	    || { echo "$@: no missing cell is named"; exit 1; }
	@grep -h "^spares_gates: FAIL .*not on its group's" $(RP_BAD_DIR)/live_input.txt \
	    || { echo "$@: no gate input off its tie is named"; exit 1; }
	@echo "$@: the check failed on both bad inputs, as it must"

rp-clock-reference-bad:
	@mkdir -p $(RP_CHECK_DIR)/bad
	@$(MAKE) --no-print-directory -s check-clock-tree $(RP_CHECKS) CHECK_DIR=$(RP_CHECK_DIR)/bad \
	    CHECK_PORT_REFERENCE_PS=$$(awk "BEGIN { print $(LP_REFERENCE_PS) - 60 }"); \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	@grep -q "^port_reference: FAIL [-+][0-9]" $(RP_CHECK_DIR)/bad/check-clock-tree.txt \
	    || { echo "$@: no port_reference failure with a figure"; exit 1; }
	@echo "$@: the check failed on its bad input, as it must"

signoff-1-6: rp-synth rp-views
	@mkdir -p $(RP_CHECK_DIR) && rm -f $(RP_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_6.toml || touch $(RP_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory rp-checks || { echo "signoff-1-6: the project's own checks failed, see $(RP_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory rp-clock-reference-bad || exit 1
	@$(MAKE) --no-print-directory rp-spares-bad || exit 1
	@$(MAKE) --no-print-directory rp-check-floorplan || { echo "signoff-1-6: the floorplan check failed"; exit 1; }
	@$(MAKE) --no-print-directory rp-correlation || { echo "signoff-1-6: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory rp-tight-paths || { echo "signoff-1-6: the tight paths could not be reported"; exit 1; }
	@$(MAKE) --no-print-directory rp-spare-arrivals || { echo "signoff-1-6: a spare flop arrives outside the registers' window"; exit 1; }
	@$(MAKE) --no-print-directory rp-spare-arrivals-bad || exit 1
	@if [ -e $(RP_CHECK_DIR)/signoff_failed ]; then echo "signoff-1-6: sign-off did not pass"; exit 1; fi

# The plan's three tight paths on the repaired layout, with the parasitics of
# its sign-off run, which must come first.
rp-tight-paths:
	@mkdir -p $(RP_REPORT_DIR) $(RP_LOG_DIR)
	@$(RP_ENV) STAGE_INPUT=$(RP_DIR)/final.odb PATHS_SPEF=$(RP_SIGNOFF_DIR)/parasitics/SS.spef PATHS_LABEL=1.6 \
	PATHS_REPORT=$(RP_REPORT_DIR)/tight_paths_1_6.txt FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(RP_LOG_DIR)/tight_paths_1_6.log 2>&1 || { grep "^tight_paths: " $(RP_LOG_DIR)/tight_paths_1_6.log || tail -20 $(RP_LOG_DIR)/tight_paths_1_6.log; exit 1; }
	@grep -h "^tight_paths: " $(RP_LOG_DIR)/tight_paths_1_6.log

# Each spare flop's clock arrival at SS against the registers' window, with
# the parasitics of the release's sign-off run, which must come first.
rp-spare-arrivals:
	@mkdir -p $(RP_REPORT_DIR) $(RP_LOG_DIR)
	@$(RP_ENV) STAGE_INPUT=$(RP_DIR)/final.odb ARRIVALS_SPEF=$(RP_SIGNOFF_DIR)/parasitics/SS.spef \
	ARRIVALS_REPORT=$(RP_REPORT_DIR)/spare_arrivals.txt $(if $(ARRIVALS_LATE_PS),ARRIVALS_LATE_PS=$(ARRIVALS_LATE_PS)) FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/spare_arrivals.tcl \
	    > $(RP_LOG_DIR)/spare_arrivals.log 2>&1; status=$$?; \
	    grep "^spare_arrivals: " $(RP_LOG_DIR)/spare_arrivals.log || { tail -20 $(RP_LOG_DIR)/spare_arrivals.log; exit 1; }; \
	    exit $$status

# The arrival report must fail when the registers' window is closed from
# above at 220 ps, below every spare flop.
rp-spare-arrivals-bad:
	@$(MAKE) --no-print-directory -s rp-spare-arrivals ARRIVALS_LATE_PS=220 RP_REPORT_DIR=$(RP_CHECK_DIR)/bad \
	    > $(RP_CHECK_DIR)/spare_arrivals_bad.txt 2>&1 && { echo "$@: the report passed"; exit 1; } || true
	@grep "^spare_arrivals: FAIL [0-9]* spare flops .* [1-9][0-9]* outside" $(RP_CHECK_DIR)/spare_arrivals_bad.txt \
	    || { cat $(RP_CHECK_DIR)/spare_arrivals_bad.txt; echo "$@: no spare flop outside the window"; exit 1; }
	@echo "$@: the report failed on its bad input, as it must"

# A view equal to release 1.0's is not kept again.
rp-release-views: rp-views
	@mkdir -p $(RP_RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do \
	    if cmp -s $(RP_VIEW_DIR)/$$view views/$$view; then \
	        rm -f $(RP_RELEASE_DIR)/$$view; echo "rp-release-views: $$view equals release 1.0's"; \
	    else \
	        cp $(RP_VIEW_DIR)/$$view $(RP_RELEASE_DIR)/ && echo "rp-release-views: $$view kept for release 1.6"; \
	    fi; \
	done

rp-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(RP_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_1_6.txt

rp-pictures: rp-finish
	PICTURE_DEF=$(RP_DIR)/final.def PICTURE_PNG=$(RP_DIR)/final.png PICTURE_WIDTH=640 $(PICTURE_CMD) flow/picture.tcl \
	    > $(RP_LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(RP_LOG_DIR)/final_picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(RP_DIR)/5_1_global_route.def $(RP_DIR)/5_1_global_route.guide \
	    $(RP_DIR)/congestion.png $(MACRO_LEFS)

# The release's layout with every spare cell outlined
rp-picture: $(RP_DIR)/spares.png

$(RP_DIR)/spares.png: $(RP_DIR)/final.gds scripts/patch_picture.py
	$(GDS_PYTHON) scripts/patch_picture.py $(RP_DIR)/final.gds $(RP_DIR)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyp $@ \
	    --lef $(CELL_LEFS) --prefix spare_g --margin 2 --size 1000 715 --layers 19/0 30/0

# ----------------------------------------------------------------------------
# Release 1.6 in CI
# ----------------------------------------------------------------------------
# The release's lock, design and bench checks on the repaired RTL, with
# coverage and mutants, and the patched model's tests; its flow through
# placement with the floorplan check on the fixed die, the spare check on the
# placed layout with its two bad cases, and the early sign-off of the placed
# layout.
.PHONY: rp-test

rp-test: rp-source rp-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_6.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/rp_bench
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_6.toml --only coverage,mutants -j 8 --out $(CI_SIGNOFF_DIR)/rp_mutants
	cd $(RP_SRC) && $(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory rp-check-floorplan
	$(MAKE) --no-print-directory rp-check-spares-placed rp-spares-bad
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_6.toml --early $(RP_DIR)/3_place.def --out $(CI_SIGNOFF_DIR)/rp_early

# The bench's twelve runs with seeds 1 to 3, four at a time, each with its
# trace compared with the patched model by the trace check, and CONFIG
# giving a window depth of 64.
RP_SEEDS_DIR    := $(RP_DIR)/bench_seeds
RP_SEEDS_MODELS := $(GATE_MODEL) $(MACRO_MODELS)

.PHONY: rp-bench-seeds

rp-bench-seeds: rp-source
	$(PYTHON) scripts/bench_seeds.py --design $(RP_DESIGN) --simulator "$(BENCH_SEEDS_SIM)" \
	    --binary $(BENCH_SEEDS_BINARY) --trace-check $(RP_SRC)/tests/check_trace.py --work $(RP_SEEDS_DIR) \
	    --depth 64 --seeds 3 --jobs $(CHECK_THREADS) $(RP_SEEDS_MODELS)
# Release 1.7: repair of a late verdict stored against the old head in the
# cycle in which a flush loads the new head
# ----------------------------------------------------------------------------
# The repair patches release 1.6's sources (eco/1_7_rtl.patch), with the
# model and bench patched to match (eco/1_7_model.patch, eco/1_7_bench.patch).
# Its RTL is synthesised and laid out anew by release 1.6's stages, spare
# groups included, on release 1.0's die and pins, with release 1.3's
# constraints.
HL_DESIGN        := eco/verdict_engine_1_7.json
HL_DIR           := build/release_1_7
HL_LOG_DIR       := $(HL_DIR)/logs
HL_SRC           := $(HL_DIR)/src
HL_PATCHES       := eco/1_7_rtl.patch eco/1_7_model.patch eco/1_7_bench.patch
HL_RTL           := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(HL_DESIGN)"))["files"]))')
HL_COMMON        := $(SP_COMMON) tools/release_1_7.mk
HL_LATE          := $(HL_COMMON) $(LP_LAYOUT_SDC) flow/reports.tcl
HL_ENV           = LAYOUT_HOOKS=$(HL_HOOKS)

.PHONY: hl-source hl-synth

# ----------------------------------------------------------------------------
# Release 1.7: sources and synthesis
# ----------------------------------------------------------------------------
hl-source: $(HL_SRC)/applied

$(HL_DIR)/source.inputs: $(RP_SRC)/applied FORCE
	@mkdir -p $(HL_DIR)
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCHES) $(LP_PATCHES) $(MR_PATCHES) $(RP_PATCHES) $(HL_PATCHES)

$(HL_SRC)/applied: $(HL_DIR)/source.inputs
	@rm -rf $(HL_SRC) && mkdir -p $(HL_SRC)
	@cd $(RP_SRC) && tar cf - --exclude=./applied . | tar xf - -C $(CURDIR)/$(HL_SRC)
	@for patch in $(HL_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(HL_SRC) < $$patch || { echo "hl-source: $$patch does not apply"; exit 1; }; \
	done
	@echo "$(ECO_PATCHES) $(LP_PATCHES) $(MR_PATCHES) $(RP_PATCHES) $(HL_PATCHES)" > $@
	@echo "hl-source: $(words $(HL_PATCHES)) patches applied on release 1.6's sources in $(HL_SRC)"

hl-synth: $(HL_DIR)/synth.v

$(HL_DIR)/synth.inputs: $(HL_SRC)/applied FORCE
	@$(PYTHON) scripts/stamp.py $@ $(HL_RTL) $(HL_SYNTH_SCRIPT) $(LP_COMMON) tools/release_1_7.mk --words $(HL_RTL)

$(HL_DIR)/synth.v: $(HL_DIR)/synth.inputs
	@mkdir -p $(HL_LOG_DIR) $(HL_DIR)/reports
	RTL_FILES="$(HL_RTL)" SYNTH_NETLIST=$@ SYNTH_STAGES=$(HL_DIR)/synth_stages SYNTH_REPORTS=$(HL_DIR)/reports \
	SYNTH_SDC=$(LP_FUNC_SDC) $(SYNTH_CMD) $(HL_SYNTH_SCRIPT) > $(HL_LOG_DIR)/1_synth.log 2>&1 \
	    || { tail -30 $(HL_LOG_DIR)/1_synth.log; exit 1; }
	@grep "^synth: \|FLOW-040" $(HL_LOG_DIR)/1_synth.log || true

# ----------------------------------------------------------------------------
# Release 1.7: layout stages
# ----------------------------------------------------------------------------
# Release 1.6's stages and settings on the repaired netlist: spare groups set
# after the power grid and before global placement, spare flops held once the
# chains are stitched, and release 1.6's tree stage, which holds each spare
# flop to a band around the registers' mean arrival.
HL_CTS           := $(RP_CTS)

define hl_stage
$(HL_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(HL_DIR)
	@$(PYTHON) scripts/stamp.py $$@ $(2) $(3) $(4) $(LP_DROP_IN)

$(HL_DIR)/$(1).odb: $(HL_DIR)/$(1).inputs
	@mkdir -p $(HL_LOG_DIR)
	@start=$$$$(date +%s); \
	$(HL_ENV) GRADE_DROP_IN=$(LP_DROP_IN) STAGE_INPUT=$(2) STAGE_OUTPUT=$(HL_DIR)/$(1) FLOW_SDC=$(5) \
	MODE_SDCS="$(LP_SHIFT_SDC) $(LP_FUNC_SDC)" $(PNR_CMD) $(3) > $(HL_LOG_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(HL_LOG_DIR)/$(1).log; exit 1; }; \
	grep -h "^[a-z_0-9]*: " $(HL_LOG_DIR)/$(1).log; \
	echo "hl $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call hl_stage,2_1_floorplan,$(HL_DIR)/synth.v,$(LP_FLOORPLAN),$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,2_2_scan_swap,$(HL_DIR)/2_1_floorplan.odb,flow/scan_swap.tcl,$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,2_3_pdn,$(HL_DIR)/2_2_scan_swap.odb,flow/pdn.tcl,$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,2_floorplan,$(HL_DIR)/2_3_pdn.odb,$(SP_SPARES),$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,3_1_global_place,$(HL_DIR)/2_floorplan.odb,$(LP_GLOBAL_PLACE),$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,3_2_scan_stitch,$(HL_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,3_2_1_hold_spares,$(HL_DIR)/3_2_scan_stitch.odb,$(SP_HOLD),$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,3_3_repair_design,$(HL_DIR)/3_2_1_hold_spares.odb,$(LP_REPAIR_DESIGN),$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,3_place,$(HL_DIR)/3_3_repair_design.odb,$(LP_DETAIL_PLACE),$(HL_COMMON),$(LP_FUNC_SDC)))
$(eval $(call hl_stage,4_cts,$(HL_DIR)/3_place.odb,$(HL_CTS),$(HL_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call hl_stage,5_1_global_route,$(HL_DIR)/4_cts.odb,$(LP_GLOBAL_ROUTE),$(HL_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call hl_stage,5_route,$(HL_DIR)/5_1_global_route.odb,$(LP_ROUTE),$(HL_LATE),$(LP_LAYOUT_SDC)))
$(eval $(call hl_stage,final,$(HL_DIR)/5_route.odb,$(LP_FINISH),$(HL_LATE),$(LP_LAYOUT_SDC)))

.PHONY: hl-floorplan hl-place hl-cts hl-global-route hl-route hl-finish

hl-floorplan: $(HL_DIR)/2_floorplan.odb
hl-place: $(HL_DIR)/3_place.odb
hl-cts: $(HL_DIR)/4_cts.odb
hl-global-route: $(HL_DIR)/5_1_global_route.odb
hl-route: $(HL_DIR)/5_route.odb
hl-finish: $(HL_DIR)/final.gds

$(HL_DIR)/final.gds: $(HL_DIR)/final.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py $(HL_DIR)/final.def $(KLAYOUT_TECH) $@ \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --black-box $(MACROS) \
	    > $(HL_LOG_DIR)/final_gds.log 2>&1 || { tail -20 $(HL_LOG_DIR)/final_gds.log; exit 1; }
	@tail -1 $(HL_LOG_DIR)/final_gds.log

# ----------------------------------------------------------------------------
# Release 1.7: views, checks and sign-off
# ----------------------------------------------------------------------------
# As release 1.4's, on the repaired layout with release 1.3's constraints,
# with the spare check among the project's checks. The clock check reads the
# parasitics of the release's sign-off run, which must come first, and holds
# every port register to release 1.0's mean arrival at SS.
HL_VIEW_DIR      := $(HL_DIR)/views
HL_CHECK_DIR     := $(HL_DIR)/checks
HL_REPORT_DIR    := $(HL_DIR)/reports
HL_SIGNOFF_DIR   := build/signoff/verdict_engine_spares-1_7
HL_RELEASE_DIR   := views/release_1_7
HL_LAYOUT        := LAYOUT_DIR=$(HL_DIR) VIEW_DIR=$(HL_VIEW_DIR) VIEW_LOG_DIR=$(HL_LOG_DIR) $(LP_SDCS) \
                    LAYOUT_HOOKS=$(HL_HOOKS)
HL_CHECKS        := CHECK_DIR=$(HL_CHECK_DIR) CHECK_DEF=$(HL_DIR)/final.def CHECK_NETLIST=$(HL_DIR)/final.v \
                    CHECK_CHAINS=$(HL_DIR)/scan_chains.txt CHECK_LEF=$(HL_VIEW_DIR)/$(DESIGN_TOP).lef \
                    RTL_FILES="$(HL_RTL)" CHECK_SIGNOFF_LAYOUT=$(HL_DIR)/final.def \
                    CHECK_SIGNOFF_DIR=$(HL_SIGNOFF_DIR) CHECK_PORT_REFERENCE_PS=$(LP_REFERENCE_PS) $(LP_SDCS) \
                    CHECK_SPARE_SETTINGS=$(SP_ALL_SETTINGS) CHECKS="$(CHECKS) check-spares"

.PHONY: hl-views hl-checks hl-correlation hl-release-views hl-rule-results signoff-1-7 hl-check-floorplan \
        hl-clock-reference-bad hl-spares-bad hl-check-spares-placed hl-tight-paths hl-spare-arrivals \
        hl-spare-arrivals-bad hl-spare-map hl-pictures hl-picture

hl-views: hl-finish
	@$(MAKE) --no-print-directory views $(HL_LAYOUT)

hl-checks: $(SP_ALL_SETTINGS)
	@$(MAKE) --no-print-directory checks $(HL_CHECKS)

hl-correlation: hl-views
	@$(MAKE) --no-print-directory model-correlation sdc-correlation $(HL_LAYOUT)

# The spare map of the final layout, committed as runs/spare_map_1_7.txt
hl-spare-map: $(HL_DIR)/final.odb $(SP_ALL_SETTINGS)
	$(PYTHON) scripts/check_spares.py $(HL_DIR)/final.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --map runs/spare_map_1_7.txt

# The spare check on the placed layout, before the tree, as CI runs it
hl-check-spares-placed: $(HL_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	$(PYTHON) scripts/check_spares.py $(HL_DIR)/3_place.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --placed

# The floorplan check on the placed layout, with the spares in the floorplan
# that it takes the starting utilization from
hl-check-floorplan: $(HL_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	$(CHECK_FLOORPLAN) $(HL_DIR)/2_floorplan.def $(HL_DIR)/3_place.def $(SP_ALL_SETTINGS) \
	    $(HL_DIR)/scan_chains.txt $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# The spare check must fail on each of its two bad layouts, written from the
# placed layout: a group missing a cell, and a spare gate input moved from
# its tie to a live net.
HL_BAD_DIR := $(HL_CHECK_DIR)/bad_spares

hl-spares-bad: $(HL_DIR)/3_place.odb $(SP_ALL_SETTINGS)
	@rm -rf $(HL_BAD_DIR) && mkdir -p $(HL_BAD_DIR)
	@$(PYTHON) scripts/spare_bad_cases.py $(HL_DIR)/3_place.def $(SP_ALL_SETTINGS) $(HL_BAD_DIR)
	@for case in missing_cell live_input; do \
	    $(PYTHON) scripts/check_spares.py $(HL_BAD_DIR)/$$case.def $(SP_ALL_SETTINGS) $(LAYOUT_LEFS) --placed \
	        > $(HL_BAD_DIR)/$$case.txt 2>&1; status=$$?; \
	    [ $$status -eq 1 ] || { cat $(HL_BAD_DIR)/$$case.txt; echo "$@: the $$case layout exited $$status, not 1"; exit 1; }; \
	done
	@grep -h "^spares_groups: FAIL .*lacks" $(HL_BAD_DIR)/missing_cell.txt \
	    || { echo "$@: no missing cell is named"; exit 1; }
	@grep -h "^spares_gates: FAIL .*not on its group's" $(HL_BAD_DIR)/live_input.txt \
	    || { echo "$@: no gate input off its tie is named"; exit 1; }
	@echo "$@: the check failed on both bad inputs, as it must"

hl-clock-reference-bad:
	@mkdir -p $(HL_CHECK_DIR)/bad
	@$(MAKE) --no-print-directory -s check-clock-tree $(HL_CHECKS) CHECK_DIR=$(HL_CHECK_DIR)/bad \
	    CHECK_PORT_REFERENCE_PS=$$(awk "BEGIN { print $(LP_REFERENCE_PS) - 60 }"); \
	    [ $$? -ne 0 ] || { echo "$@: the check passed"; exit 1; }
	@grep -q "^port_reference: FAIL [-+][0-9]" $(HL_CHECK_DIR)/bad/check-clock-tree.txt \
	    || { echo "$@: no port_reference failure with a figure"; exit 1; }
	@echo "$@: the check failed on its bad input, as it must"

signoff-1-7: hl-synth hl-views
	@mkdir -p $(HL_CHECK_DIR) && rm -f $(HL_CHECK_DIR)/signoff_failed
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_7.toml || touch $(HL_CHECK_DIR)/signoff_failed
	@$(MAKE) --no-print-directory hl-checks || { echo "signoff-1-7: the project's own checks failed, see $(HL_CHECK_DIR)/figures.txt"; exit 1; }
	@$(MAKE) --no-print-directory hl-clock-reference-bad || exit 1
	@$(MAKE) --no-print-directory hl-spares-bad || exit 1
	@$(MAKE) --no-print-directory hl-check-floorplan || { echo "signoff-1-7: the floorplan check failed"; exit 1; }
	@$(MAKE) --no-print-directory hl-correlation || { echo "signoff-1-7: a view does not time like the block"; exit 1; }
	@$(MAKE) --no-print-directory hl-tight-paths || { echo "signoff-1-7: the tight paths could not be reported"; exit 1; }
	@$(MAKE) --no-print-directory hl-spare-arrivals || { echo "signoff-1-7: a spare flop arrives outside the registers' window"; exit 1; }
	@$(MAKE) --no-print-directory hl-spare-arrivals-bad || exit 1
	@if [ -e $(HL_CHECK_DIR)/signoff_failed ]; then echo "signoff-1-7: sign-off did not pass"; exit 1; fi

# The plan's three tight paths on the repaired layout, with the parasitics of
# its sign-off run, which must come first.
hl-tight-paths:
	@mkdir -p $(HL_REPORT_DIR) $(HL_LOG_DIR)
	@$(HL_ENV) STAGE_INPUT=$(HL_DIR)/final.odb PATHS_SPEF=$(HL_SIGNOFF_DIR)/parasitics/SS.spef PATHS_LABEL=1.7 \
	PATHS_REPORT=$(HL_REPORT_DIR)/tight_paths_1_7.txt FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/tight_paths.tcl \
	    > $(HL_LOG_DIR)/tight_paths_1_7.log 2>&1 || { grep "^tight_paths: " $(HL_LOG_DIR)/tight_paths_1_7.log || tail -20 $(HL_LOG_DIR)/tight_paths_1_7.log; exit 1; }
	@grep -h "^tight_paths: " $(HL_LOG_DIR)/tight_paths_1_7.log

# Each spare flop's clock arrival at SS against the registers' window, with
# the parasitics of the release's sign-off run, which must come first.
hl-spare-arrivals:
	@mkdir -p $(HL_REPORT_DIR) $(HL_LOG_DIR)
	@$(HL_ENV) STAGE_INPUT=$(HL_DIR)/final.odb ARRIVALS_SPEF=$(HL_SIGNOFF_DIR)/parasitics/SS.spef \
	ARRIVALS_REPORT=$(HL_REPORT_DIR)/spare_arrivals.txt $(if $(ARRIVALS_LATE_PS),ARRIVALS_LATE_PS=$(ARRIVALS_LATE_PS)) FLOW_SDC=$(LP_FUNC_SDC) $(PNR_CMD) scripts/spare_arrivals.tcl \
	    > $(HL_LOG_DIR)/spare_arrivals.log 2>&1; status=$$?; \
	    grep "^spare_arrivals: " $(HL_LOG_DIR)/spare_arrivals.log || { tail -20 $(HL_LOG_DIR)/spare_arrivals.log; exit 1; }; \
	    exit $$status

# The arrival report must fail when the registers' window is closed from
# above at 220 ps, below every spare flop.
hl-spare-arrivals-bad:
	@$(MAKE) --no-print-directory -s hl-spare-arrivals ARRIVALS_LATE_PS=220 HL_REPORT_DIR=$(HL_CHECK_DIR)/bad \
	    > $(HL_CHECK_DIR)/spare_arrivals_bad.txt 2>&1 && { echo "$@: the report passed"; exit 1; } || true
	@grep "^spare_arrivals: FAIL [0-9]* spare flops .* [1-9][0-9]* outside" $(HL_CHECK_DIR)/spare_arrivals_bad.txt \
	    || { cat $(HL_CHECK_DIR)/spare_arrivals_bad.txt; echo "$@: no spare flop outside the window"; exit 1; }
	@echo "$@: the report failed on its bad input, as it must"

# A view equal to release 1.0's is not kept again.
hl-release-views: hl-views
	@mkdir -p $(HL_RELEASE_DIR)
	@for view in $(RELEASE_VIEWS); do \
	    if cmp -s $(HL_VIEW_DIR)/$$view views/$$view; then \
	        rm -f $(HL_RELEASE_DIR)/$$view; echo "hl-release-views: $$view equals release 1.0's"; \
	    else \
	        cp $(HL_VIEW_DIR)/$$view $(HL_RELEASE_DIR)/ && echo "hl-release-views: $$view kept for release 1.7"; \
	    fi; \
	done

hl-rule-results:
	@$(MAKE) --no-print-directory rule-results CHECK_DIR=$(HL_CHECK_DIR) RULE_RESULTS=runs/hand_off_rules_1_7.txt

hl-pictures: hl-finish
	PICTURE_DEF=$(HL_DIR)/final.def PICTURE_PNG=$(HL_DIR)/final.png PICTURE_WIDTH=640 $(PICTURE_CMD) flow/picture.tcl \
	    > $(HL_LOG_DIR)/final_picture.log 2>&1 || { tail -20 $(HL_LOG_DIR)/final_picture.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(HL_DIR)/5_1_global_route.def $(HL_DIR)/5_1_global_route.guide \
	    $(HL_DIR)/congestion.png $(MACRO_LEFS)

# The release's layout with every spare cell outlined
hl-picture: $(HL_DIR)/spares.png

$(HL_DIR)/spares.png: $(HL_DIR)/final.gds scripts/patch_picture.py
	$(GDS_PYTHON) scripts/patch_picture.py $(HL_DIR)/final.gds $(HL_DIR)/final.def $(PLATFORM_DIR)/KLayout/asap7.lyp $@ \
	    --lef $(CELL_LEFS) --prefix spare_g --margin 2 --size 1000 715 --layers 19/0 30/0

# The sign-off chains of releases 2.0 to 1.4 and of the repairs start once
# release 1.4's layout is built (make signoff).
signoff-2-x signoff-3-x: $(SP_DIR)/final.odb

# ----------------------------------------------------------------------------
# Release 1.7 in CI
# ----------------------------------------------------------------------------
# The release's lock, design and bench checks on the repaired RTL, with
# coverage and mutants, and the patched model's tests; the bench at a window
# depth of 32 and the flush run on release 1.6's RTL; its flow through
# placement with the floorplan check on the fixed die, the spare check on the
# placed layout with its two bad cases, and the early sign-off of the placed
# layout.
.PHONY: hl-test

hl-test: hl-source hl-synth
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_7.toml --only lock,design,bench -j 8 --out $(CI_SIGNOFF_DIR)/hl_bench
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_7.toml --only coverage,mutants -j 8 --out $(CI_SIGNOFF_DIR)/hl_mutants
	cd $(HL_SRC) && $(PYTHON) -m pytest -q tests
	$(MAKE) --no-print-directory hl-bench-w32 hl-bench-before
	$(MAKE) --no-print-directory hl-check-floorplan
	$(MAKE) --no-print-directory hl-check-spares-placed hl-spares-bad
	$(SIGNOFF_CMD) run signoff/verdict_engine_1_7.toml --early $(HL_DIR)/3_place.def --out $(CI_SIGNOFF_DIR)/hl_early

# The bench's twelve runs with seeds 1 to 3, four at a time, each with its
# trace compared with the patched model by the trace check, and CONFIG
# giving a window depth of 64.
HL_SEEDS_DIR    := $(HL_DIR)/bench_seeds
HL_SEEDS_MODELS := $(GATE_MODEL) $(MACRO_MODELS)

.PHONY: hl-bench-seeds hl-bench-w32 hl-bench-before

hl-bench-seeds: hl-source
	$(PYTHON) scripts/bench_seeds.py --design $(HL_DESIGN) --simulator "$(BENCH_SEEDS_SIM)" \
	    --binary $(BENCH_SEEDS_BINARY) --trace-check $(HL_SRC)/tests/check_trace.py --work $(HL_SEEDS_DIR) \
	    --depth 64 --seeds 3 --jobs $(CHECK_THREADS) $(HL_SEEDS_MODELS)

# The same runs on the repaired RTL with a window depth of 32, the top's
# depth set as release 2.0 sets it (eco/2_0_rtl.patch on a copy), with the
# 128x64 bank model. The design file names that copy.
HL_W32_DESIGN   := eco/verdict_engine_1_7_w32.json
HL_W32_SRC      := $(HL_DIR)/w32/src
HL_W32_MODELS   := $(GATE_MODEL) $(foreach macro,$(W32_MACROS),rtl/models/$(macro).sv)

$(HL_W32_SRC)/applied: $(HL_SRC)/applied eco/2_0_rtl.patch
	@rm -rf $(HL_W32_SRC) && mkdir -p $(HL_W32_SRC)
	@cd $(HL_SRC) && tar cf - --exclude=./applied . | tar xf - -C $(CURDIR)/$(HL_W32_SRC)
	@patch -p1 --quiet --no-backup-if-mismatch -d $(HL_W32_SRC) < eco/2_0_rtl.patch \
	    || { echo "hl-bench-w32: eco/2_0_rtl.patch does not apply"; exit 1; }
	@echo "eco/2_0_rtl.patch" > $@

hl-bench-w32: $(HL_W32_SRC)/applied
	$(PYTHON) scripts/bench_seeds.py --design $(HL_W32_DESIGN) --simulator "$(BENCH_SEEDS_SIM)" \
	    --binary $(BENCH_SEEDS_BINARY) --trace-check $(HL_W32_SRC)/tests/check_trace.py --work $(HL_DIR)/w32/bench_seeds \
	    --depth 32 --seeds 3 --jobs $(CHECK_THREADS) $(HL_W32_MODELS)

# The flush run of the repaired bench on release 1.6's RTL must fail at both
# depths, with a record that leaves under a tag that it was not sent with.
HL_BEFORE_DIR   := $(HL_DIR)/before
HL_BEFORE_RUN   := +test=flush,flush_copies,flush_load +seed=1 +period_ns=1

hl-bench-before: $(HL_SRC)/applied $(RP_SRC)/applied
	@for depth in 64 32; do \
	    tree=$(HL_BEFORE_DIR)/$$depth; rm -rf $$tree && mkdir -p $$tree/src $$tree/obj; \
	    (cd $(RP_SRC) && tar cf - rtl) | tar xf - -C $$tree/src; cp -r $(HL_SRC)/tb $$tree/src/; \
	    if [ $$depth = 32 ]; then \
	        patch -p1 --quiet --no-backup-if-mismatch -d $$tree/src < eco/2_0_rtl.patch || exit 1; \
	        models="$(HL_W32_MODELS)"; else models="$(HL_SEEDS_MODELS)"; fi; \
	    files="$(addprefix $(CURDIR)/,$(subst $(HL_SRC)/,$$tree/src/,$(HL_RTL)))"; \
	    (cd $$tree && $(BENCH_SEEDS_SIM) $$files $(CURDIR)/$$tree/src/tb/verdict_engine_tb.sv \
	        $$(for model in $$models; do case $$model in /*) echo $$model;; *) echo $(CURDIR)/$$model;; esac; done) \
	        > build.log 2>&1) || { tail -20 $$tree/build.log; echo "$@: the bench did not build at depth $$depth"; exit 1; }; \
	    $$tree/$(BENCH_SEEDS_BINARY) $(HL_BEFORE_RUN) > $$tree/run.log 2>&1; \
	    grep -q "^TRACE WINDOW $$depth\b\|^BENCH" $$tree/run.log || { echo "$@: no bench output at depth $$depth"; exit 1; }; \
	    grep -m 1 "^BENCH FAIL output [0-9]*: handle [0-9a-f]* left as queue [0-9]* tag [0-9]*, but was sent as" $$tree/run.log \
	        || { tail -5 $$tree/run.log; echo "$@: release 1.6's RTL did not fail at depth $$depth"; exit 1; }; \
	done
	@echo "$@: the flush run failed on release 1.6's RTL at depths 64 and 32, as it must"
