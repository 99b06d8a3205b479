# Turmerica-BF build: model, bench, flow of both levels, sign-off and hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

include model/model.mk
-include flow/flow.mk
-include flow/turmerica_bf/flow.mk

.PHONY: help ci bench-top bench-fir

help:
	@echo "make model-test   reference model self-checks"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make ci           the landing checks (what .ci/run calls)"
	@echo "make signoff      both levels from their sources to GDS, the sign-off command and the own checks"

bench-top:
	signoff run signoff/turmerica_bf.toml --only design,bench --out build/so_bench_top

bench-fir:
	signoff run signoff/mode_fir.toml --only design,bench --out build/so_bench_fir

# Three lanes side by side on the 15 cores: the partition's mutants are the longest step, so its
# run keeps 8 jobs and the top's gets 6, beside the flow lane's 6 placement threads.
ci:
	scripts/ci_steps.sh \
	  "fir:signoff_fir=signoff run signoff/mode_fir.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/so_fir" \
	  "top:signoff_top=signoff run signoff/turmerica_bf.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/so_top" \
	  "flow:model=make model-test" \
	  "flow:lock=signoff lock" \
	  "flow:four_state=tests/four_state_reset.sh" \
	  "flow:compare_builds=tests/compare/compare_builds.sh" \
	  "flow:views_earliest=tests/views/earliest_arcs.sh" \
	  "flow:fir_flow=make fir-ci" \
	  "flow:early_fir=signoff run signoff/mode_fir.toml --early build/mode_fir/3_2_scan_chains.odb -j 4 --out build/ci/early_fir" \
	  "flow:top_synth=make top-synth" \
	  "flow:top_synth_eco=make top-synth-eco" \
	  "flow:early_top=signoff run signoff/turmerica_bf.toml --early build/turmerica_bf/synth_eco/1_synth.v -j 4 --out build/ci/early_top"

# Scan shift simulation on the final netlists (SCAN_ARGS="--netlist FILE" for another netlist or .odb)
.PHONY: scan-fir scan-top

scan-fir:
	scripts/scan_shift.py mode_fir $(SCAN_ARGS)

scan-top:
	scripts/scan_shift.py turmerica_bf $(SCAN_ARGS)

# Own checks on the final databases
# The flat timing times each level alone and then flat, at each corner in a session of its own.
# Without a top SPEF (CHECK_TOP_SPEF=) it takes the top as placed. A SPEF path may hold {corner}
# for extractions made per corner, such as sign-off's parasitics/{corner}.spef.
CHECK_OUT := build/checks
CHECK_FIR_NETLIST ?= build/mode_fir/6_final.v
CHECK_FIR_SPEF ?= build/mode_fir/6_final_{corner}.spef
CHECK_FIR_VIEWS ?= build/mode_fir
CHECK_TOP_NETLIST ?= build/turmerica_bf/6_final.v
CHECK_TOP_SPEF ?= build/turmerica_bf/6_final_{corner}.spef
CHECK_STA := sta -no_init -no_splash -threads 4 -exit
CHECK_PYTHON := openroad -no_init -threads 4 -python -exit
CHECK_INPUTS = FIR_NETLIST=$(CHECK_FIR_NETLIST) FIR_SPEF='$(CHECK_FIR_SPEF)' FIR_VIEWS=$(CHECK_FIR_VIEWS) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF='$(CHECK_TOP_SPEF)'

.PHONY: flat-timing check-layout-fir check-layout-top check-clock-fir check-clock-top

flat-timing:
	mkdir -p $(CHECK_OUT)/flat
	failed=0; \
	for mode in func bist shift; do for corner in slow fast; do for view in partition top flat; do \
	  env $(CHECK_INPUTS) FLAT_OUT=$(CHECK_OUT)/flat FLAT_VIEW=$$view MODE=$$mode CORNER=$$corner \
	    $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_OUT)/flat/$${view}_$${mode}_$${corner}.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	done; done; done; \
	exit $$failed

check-layout-fir:
	env LAYOUT_ODB=build/mode_fir/6_final.odb UTILIZATION_ODB=build/mode_fir/1_floorplan.odb $(CHECK_PYTHON) scripts/check_layout.py

check-layout-top:
	env LAYOUT_ODB=build/turmerica_bf/6_final.odb UTILIZATION_ODB=build/turmerica_bf/1_floorplan.odb $(CHECK_PYTHON) scripts/check_layout.py

check-clock-fir:
	failed=0; \
	for corner in slow fast; do \
	  env $(CHECK_INPUTS) CLOCK_LEVEL=mode_fir CORNER=$$corner $(CHECK_STA) scripts/check_clock.tcl || failed=1; \
	done; \
	exit $$failed

check-clock-top:
	failed=0; \
	for corner in slow fast; do \
	  env $(CHECK_INPUTS) CLOCK_LEVEL=turmerica_bf CORNER=$$corner $(CHECK_STA) scripts/check_clock.tcl || failed=1; \
	done; \
	exit $$failed

# Liberty views against the layout they were written from. Each corner is timed twice, the layout
# first and then its view in a wrapper, each in a session of its own. The top's layout is timed on
# the partition's hand-off views, which its own views are written from.
CHECK_VIEWS_FIR_SDC ?= $(FIR_HANDOFF)/sdc/flow.sdc
CHECK_VIEWS_FIR_LIB ?= $(FIR_HANDOFF)/mode_fir_{view}.lib
CHECK_VIEWS_TOP_SDC ?= $(TOP_VIEW_DIR)/flow.sdc
CHECK_VIEWS_TOP_LIB ?= $(TOP_VIEW_LIBS)/turmerica_bf_{view}.lib
CHECK_VIEWS_TOP_FIR ?= $(FIR_HANDOFF)
check_views = mkdir -p $(CHECK_OUT)/views/$(1)/$(4); \
	failed=0; \
	for corner in slow typ fast; do \
	  for step in layout view; do \
	    env $(CHECK_INPUTS) FIR_VIEWS=$(5) VIEWS_LEVEL=$(1) VIEWS_SDC=$(2) VIEWS_LIB='$(3)' \
	      VIEWS_OUT=$(CHECK_OUT)/views/$(1)/$(4) VIEWS_STEP=$$step CORNER=$$corner $(CHECK_STA) scripts/check_timing_views.tcl 2>&1 \
	      | tee $(CHECK_OUT)/views/$(1)/$(4)/$${corner}_$$step.log; \
	    test $${PIPESTATUS[0]} -eq 0 || { failed=1; test $$step = view || break; }; \
	  done; \
	done; \
	exit $$failed

# The func and bist views, then the shift views
.PHONY: check-views-fir check-views-top
check-views-fir:
	status=0; \
	( $(call check_views,mode_fir,$(CHECK_VIEWS_FIR_SDC),$(CHECK_VIEWS_FIR_LIB),func_bist,) ) || status=1; \
	( $(call check_views,mode_fir,$(FIR_HANDOFF)/sdc/shift.sdc,$(FIR_HANDOFF)/shift/mode_fir_{view}.lib,shift,) ) || status=1; \
	exit $$status

check-views-top:
	status=0; \
	( $(call check_views,turmerica_bf,$(CHECK_VIEWS_TOP_SDC),$(CHECK_VIEWS_TOP_LIB),func_bist,$(CHECK_VIEWS_TOP_FIR)) ) || status=1; \
	( $(call check_views,turmerica_bf,$(TOP_VIEW_DIR)/shift.sdc,$(TOP_VIEW_LIBS)/shift/turmerica_bf_{view}.lib,shift,$(CHECK_VIEWS_TOP_FIR)/shift) ) || status=1; \
	exit $$status

# Merged grid of both levels
# Each partition instance gets its own routed grid, cells and macros back in the top's layout, with
# the workload power of the top's sign-off run for the top's cells and that of each copy's own
# activity for the partitions. Every strap and via and the drop of both levels together are judged
# on one solve per net from the top's taps.
CHECK_GRID_TOP_ODB ?= build/turmerica_bf/6_final.odb
CHECK_GRID_FIR_ODB ?= build/mode_fir/6_final.odb
CHECK_GRID_TOP_POWER ?= $(SIGNOFF_OUT)/turmerica_bf/power/instances.tsv
CHECK_GRID_COPIES := u_fir0 u_fir1 u_fir2 u_fir3
COPY_POWER_OUT ?= $(CHECK_OUT)/copy_power
CHECK_GRID_FIR_POWER ?= $(foreach copy,$(CHECK_GRID_COPIES),$(copy)=$(COPY_POWER_OUT)/$(copy).instances.tsv)
CHECK_GRID_OUT ?= $(CHECK_OUT)/grid
.PHONY: check-grid-merged
check-grid-merged: $(filter $(COPY_POWER_OUT)/%,$(foreach entry,$(CHECK_GRID_FIR_POWER),$(lastword $(subst =, ,$(entry)))))
	mkdir -p $(CHECK_GRID_OUT)
	$(CHECK_PYTHON) scripts/merged_grid.py --top $(CHECK_GRID_TOP_ODB) --partition $(CHECK_GRID_FIR_ODB) \
	  --top-power $(CHECK_GRID_TOP_POWER) --partition-power $(CHECK_GRID_FIR_POWER) --out $(CHECK_GRID_OUT) \
	  2>&1 | tee $(CHECK_GRID_OUT)/merged_grid.log; exit $${PIPESTATUS[0]}

# Power of each partition copy
# The top's workload test runs with every copy as the partition's final netlist, and each copy's pin
# activity over the top's power window gives its own per-instance power at the typical corner. This
# run's trigger falls elsewhere than in sign-off's runs, so the full-tap start is given from it.
COPY_POWER_WINDOW ?= shot_start_ns+767377:shot_end_ns
COPY_POWER_ARGS ?=
COPY_POWER_FILES := $(foreach copy,$(CHECK_GRID_COPIES),$(COPY_POWER_OUT)/$(copy).instances.tsv)
.PHONY: copy-power
copy-power: $(COPY_POWER_FILES)

$(COPY_POWER_FILES) &: build/mode_fir/6_final.v build/mode_fir/6_final.odb build/mode_fir/6_final_typ_1p20V_25C.spef \
	  scripts/copy_power.py scripts/copy_power.tcl scripts/copy_power_main.cpp design.json
	mkdir -p $(COPY_POWER_OUT)
	scripts/copy_power.py --out $(COPY_POWER_OUT) --copies $(CHECK_GRID_COPIES) \
	  --window $(COPY_POWER_WINDOW) $(COPY_POWER_ARGS) 2>&1 | tee $(COPY_POWER_OUT)/copy_power.log; exit $${PIPESTATUS[0]}

# The fixed start of the sign-off power window against the trigger of each level's activity run
.PHONY: power-window
power-window:
	status=0; \
	for level in mode_fir turmerica_bf; do \
	  scripts/power_window.py signoff/$$level.toml $(SIGNOFF_OUT)/$$level/activity/run.log || status=1; \
	done; \
	exit $$status

# Trunk of the top, from the clock pin to the partitions' clock pins
.PHONY: top-trunk
top-trunk:
	env TRUNK_ODB=build/turmerica_bf/6_final.odb TRUNK_TO=mode_fir/clk_core openroad -no_init -python -exit scripts/check_clock_trunk.py

# Sign-off
# Both levels from their sources to GDS and the hand-off views, then the command at each level and
# the own checks. The current density is judged on the currents of the command's own static
# analysis. TopMetal2 is checked in the top's GDS, partitions included, since the partition itself
# has none.
SIGNOFF_OUT := build/signoff
SIGNOFF_STEPS = env STEPS_LOG=$(SIGNOFF_OUT)/logs scripts/ci_steps.sh
.PHONY: signoff
# In two parts: while the top is built, the partition's sign-off and checks run beside it; then
# the top's sign-off, which reads the partition's report, beside the checks of the top, and last
# the checks that read the top's sign-off (current density, merged grid, hand-off reports). The
# top's build starts with the synthesis of rtl/ as it stands (top-synth-eco), the netlist that the
# top's sign-off compares with the RTL and the layout; the layout itself is built from top-synth.
signoff: fir-gds fir-views fir-handoff-views
	status=0; \
	$(SIGNOFF_STEPS) \
	  "fir:signoff_fir=signoff run signoff/mode_fir.toml -j 4 --out $(SIGNOFF_OUT)/mode_fir" \
	  "fir:scan_fir=make scan-fir" \
	  "fir:layout_fir=make check-layout-fir" \
	  "fir:clock_fir=make check-clock-fir" \
	  "fir:views_fir=make check-views-fir" \
	  "fir:trunk_fir=make fir-trunk" \
	  "fir:current_fir=make current-fir" \
	  "top:top_build=make top-synth-eco top-gds handoff" || status=1; \
	$(SIGNOFF_STEPS) \
	  "top:signoff_top=signoff run signoff/turmerica_bf.toml -j 8 --out $(SIGNOFF_OUT)/turmerica_bf" \
	  "top:current_top=make current-top" \
	  "top:grid_merged=make check-grid-merged" \
	  "top:handoff_reports=make handoff-reports" \
	  "checks:flat_timing=make flat-timing" \
	  "checks:views_top=make check-views-top" \
	  "checks:clock_top=make check-clock-top" \
	  "checks:layout_top=make check-layout-top" \
	  "checks:trunk_top=make top-trunk" \
	  "checks:tm2_top=scripts/tm2_spacing.py build/turmerica_bf/6_final.gds" \
	  "checks:scan_top=make scan-top" \
	  "checks:four_state=tests/four_state_reset.sh" \
	  "checks:power_window=make power-window" || status=1; \
	exit $$status

# IR and EM reports of the hand-off
# Each level's current density is judged on the currents of its sign-off run's static analysis
# and written into the hand-off with the drop of that run; the merged grid's report joins them,
# with the current of each supply tap from its solve.
HANDOFF_REPORTS := build/handoff/reports
current_density = mkdir -p $(HANDOFF_REPORTS); \
	scripts/current_density.py $(SIGNOFF_OUT)/$(1)/layout/final.odb VDD=$(SIGNOFF_OUT)/$(1)/ir/VDD.current.csv \
	  VSS=$(SIGNOFF_OUT)/$(1)/ir/VSS.current.csv 2>&1 | tee $(HANDOFF_REPORTS)/$(1)_em.rpt; exit $${PIPESTATUS[0]}

.PHONY: current-fir current-top handoff-reports
current-fir:
	$(call current_density,mode_fir)

current-top:
	$(call current_density,turmerica_bf)

handoff-reports:
	mkdir -p $(HANDOFF_REPORTS)
	for level in mode_fir turmerica_bf; do \
	  test -s $(HANDOFF_REPORTS)/$${level}_em.rpt || { echo "FAIL: no EM report of $$level (make current-fir, current-top)"; exit 1; }; \
	  grep -q "^current_density: PASS" $(HANDOFF_REPORTS)/$${level}_em.rpt || { echo "FAIL: EM report of $$level does not pass"; exit 1; }; \
	  scripts/ir_report.py $(SIGNOFF_OUT)/$$level/report.json > $(HANDOFF_REPORTS)/$${level}_ir.rpt || { cat $(HANDOFF_REPORTS)/$${level}_ir.rpt; exit 1; }; \
	  cat $(HANDOFF_REPORTS)/$${level}_ir.rpt; \
	done
	cp $(CHECK_GRID_OUT)/merged_grid.rpt $(HANDOFF_REPORTS)/merged_grid.rpt
	grep -q "^merged_grid: PASS" $(HANDOFF_REPORTS)/merged_grid.rpt || { echo "FAIL: the merged grid's report does not pass"; exit 1; }
	scripts/tap_currents.py --lef $(HANDOFF)/turmerica_bf.lef --grid $(CHECK_GRID_OUT) | tee $(HANDOFF_REPORTS)/tap_currents.rpt; \
	  exit $${PIPESTATUS[0]}
