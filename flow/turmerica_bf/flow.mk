# Top flow of turmerica_bf, included after flow/flow.mk

TOP_BUILD := build/turmerica_bf
TOP_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/fir/mode_fir.sv
TOP_SDC = $(sort $(wildcard constraints/turmerica_bf/*.sdc))
TOP_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(TOP_BUILD)/lib/$(TOP_SRAM)_$(corner).lib)
MODE_FIR_VIEWS ?= build/mode_fir
TOP_VIEWS = $(MODE_FIR_VIEWS)/mode_fir.lef $(MODE_FIR_VIEWS)/mode_fir_slow.lib $(MODE_FIR_VIEWS)/mode_fir_fast.lib
TOP_COMMON = flow/scripts/common.tcl flow/turmerica_bf/settings.tcl
TOP_STAGE := flow/scripts/stage.sh
TOP_THREADS ?= 12
TOP_OPENROAD := env DESIGN=turmerica_bf MODE_FIR_VIEWS=$(MODE_FIR_VIEWS) openroad -no_init -threads $(TOP_THREADS) -exit
top_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/turmerica_bf/config.mk \
	MODE_FIR_VIEWS=$(MODE_FIR_VIEWS) WORK_HOME=$(1) RESULTS_DIR=$(1) \
	LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects
TOP_ORFS = $(call top_orfs,$(TOP_BUILD)/synth)
TOP_ORFS_ECO = $(call top_orfs,$(TOP_BUILD)/synth_eco)

.PHONY: top-synth top-synth-rtl top-base-src top-synth-eco top-eco9 top-libs top-views top-floorplan top-pdn top-global-place top-scan top-place \
	top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-eco6 top-eco7 top-eco8 top-eco9 top-final top-gds top-report top-final-report top-clock-report top-image \
	top-clean

# Synthesis
# The routed top is laid out from the RTL before the shot settings mend, and the mend is made on
# the routed layout by an ECO stage (top-eco9). top-base-src copies rtl/ and takes the mend's
# patch back out of the copy, and top-synth synthesizes that copy, in a folder of its own whose
# other entries link to this checkout, so that the netlist is the one that the layout's stages were
# built from. top-synth-eco synthesizes rtl/ as it stands; that netlist is the one that sign-off's
# equivalence and structure checks compare with the RTL.
TOP_BASE_SRC := $(TOP_BUILD)/base_src
TOP_ECO_PATCHES := flow/turmerica_bf/eco/shot_settings.patch
top-base-src:
	rm -rf $(TOP_BASE_SRC)
	mkdir -p $(TOP_BASE_SRC)
	cp -r rtl $(TOP_BASE_SRC)/rtl
	for patch in $(TOP_ECO_PATCHES); do patch -R -p1 -s -d $(TOP_BASE_SRC) < $$patch || exit 1; done
	for entry in Makefile model flow constraints scripts build; do ln -s $(CURDIR)/$$entry $(TOP_BASE_SRC)/$$entry; done

top-synth: top-base-src
	$(MAKE) --no-print-directory -C $(TOP_BASE_SRC) top-synth-rtl

top-synth-rtl:
	@$(TOP_STAGE) $(TOP_BUILD)/synth/1_synth.v $(TOP_BUILD)/logs/1_synth.log \
	  $(TOP_RTL) $(TOP_SDC) $(wildcard $(TOP_VIEWS)) flow/turmerica_bf/config.mk -- \
	  $(SHELL) -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) $(TOP_BUILD)/synth/1_2_yosys.v && cp $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/synth/1_synth.v'

top-synth-eco:
	@$(TOP_STAGE) $(TOP_BUILD)/synth_eco/1_synth.v $(TOP_BUILD)/logs/1_synth_eco.log \
	  $(TOP_RTL) $(TOP_SDC) $(wildcard $(TOP_VIEWS)) flow/turmerica_bf/config.mk -- \
	  $(SHELL) -c '$(TOP_ORFS_ECO) clean_synth && $(TOP_ORFS_ECO) $(TOP_BUILD)/synth_eco/1_2_yosys.v && cp $(TOP_BUILD)/synth_eco/1_2_yosys.v $(TOP_BUILD)/synth_eco/1_synth.v'

# The map SRAM views give A_DOUT a limit of 6.4e-14 pF, which stops repair, so the flow reads
# copies with the 0.064 pF that their load tables end at.
top-libs:
	mkdir -p $(TOP_BUILD)/lib
	for lib in $(TOP_LIBS); do \
	  sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $(TOP_KIT)/lib/$$(basename $$lib) > $$lib.new || exit 1; \
	  $(call replace_changed,$$lib); \
	done

top-views:
	@for view in $(TOP_VIEWS); do \
	  test -f $$view || { echo "partition view $$view is missing"; exit 1; }; \
	done

# Floorplan, power grid and placement
top-floorplan: top-synth top-libs top-views
	@$(TOP_STAGE) $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/logs/1_floorplan.log \
	  $(TOP_BUILD)/synth/1_synth.v $(TOP_LIBS) $(TOP_VIEWS) $(TOP_SDC) $(TOP_COMMON) \
	  flow/turmerica_bf/floorplan.tcl flow/turmerica_bf/partition_straps.tcl flow/turmerica_bf/macros.tcl \
	  flow/turmerica_bf/regions.tcl \
	  flow/turmerica_bf/pins.tcl -- \
	  $(if $(TOP_DIE_WIDTH),env TOP_DIE_WIDTH=$(TOP_DIE_WIDTH)) $(TOP_OPENROAD) flow/turmerica_bf/floorplan.tcl

top-pdn: top-floorplan
	@$(TOP_STAGE) $(TOP_BUILD)/2_pdn.odb $(TOP_BUILD)/logs/2_pdn.log \
	  $(TOP_BUILD)/1_floorplan.odb $(TOP_COMMON) flow/turmerica_bf/grid.tcl flow/turmerica_bf/pdn.tcl \
	  flow/turmerica_bf/partition_straps.tcl \
	  flow/turmerica_bf/taps.tcl -- \
	  $(TOP_OPENROAD) flow/turmerica_bf/grid.tcl

top-global-place: top-pdn
	@$(TOP_STAGE) $(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/logs/3_1_global_place.log \
	  $(TOP_BUILD)/2_pdn.odb $(TOP_SDC) $(TOP_COMMON) flow/turmerica_bf/global_place.tcl -- \
	  $(TOP_OPENROAD) flow/turmerica_bf/global_place.tcl

top-scan: top-global-place
	@$(TOP_STAGE) $(TOP_BUILD)/3_2_scan_chains.odb $(TOP_BUILD)/logs/3_2_scan_chains.log \
	  $(TOP_BUILD)/3_1_global_place.odb $(TOP_COMMON) flow/turmerica_bf/scan_chains.tcl -- \
	  $(TOP_OPENROAD) flow/turmerica_bf/scan_chains.tcl

top-place: top-scan
	@$(TOP_STAGE) $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/logs/3_place.log \
	  $(TOP_BUILD)/3_2_scan_chains.odb $(TOP_SDC) $(TOP_COMMON) flow/scripts/place.tcl -- \
	  $(TOP_OPENROAD) flow/scripts/place.tcl

# Clock tree and routing
top-cts: top-place
	@$(TOP_STAGE) $(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/logs/4_1_cts.log \
	  $(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_COMMON) flow/scripts/clock_tree.tcl flow/turmerica_bf/early_clock.tcl -- \
	  $(TOP_OPENROAD) flow/scripts/clock_tree.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/logs/4_2_mirror.log \
	  $(TOP_BUILD)/4_1_cts.odb $(TOP_COMMON) flow/scripts/mirror.tcl -- \
	  $(TOP_OPENROAD) flow/scripts/mirror.tcl

top-grt: top-cts
	@$(TOP_STAGE) $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/logs/5_1_grt.log \
	  $(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_COMMON) flow/scripts/global_route.tcl flow/turmerica_bf/before_route.tcl -- \
	  $(TOP_OPENROAD) flow/scripts/global_route.tcl

# The top's detailed routing had 14,950 violations left after its second pass on a congested
# global route, so it stops after 24 passes and the rest is judged and repaired on the database.
top-route: top-grt
	@$(TOP_STAGE) $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/logs/5_2_route.log \
	  $(TOP_BUILD)/5_1_grt.odb $(TOP_COMMON) flow/scripts/detail_route.tcl -- \
	  env ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/detail_route.tcl

top-eco: top-route
	@$(TOP_STAGE) $(TOP_BUILD)/5_2_route.spef $(TOP_BUILD)/logs/5_2_extract.log \
	  $(TOP_BUILD)/5_2_route.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_2_route $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/logs/5_3_eco.log \
	  $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/5_2_route.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/route_eco.tcl \
	  flow/turmerica_bf/route_eco.tcl flow/scripts/guides.tcl -- \
	  env ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/turmerica_bf/route_eco.tcl

# Later ECO rounds estimate the nets that they change at 1.3 times their wire parasitics, the
# ratio that the second round's changed nets over 150 fF showed once routed (1.1 to 1.6).
TOP_ECO_SCALE := 1.3

# Second ECO round: the first round's changes extracted. Hold is repaired against the shift
# constraints first, which have no divided clock (see flow/scripts/eco_round.tcl), then slew,
# capacitance and setup against the flow's, with more margin, and every changed net is routed.
# The hold round keeps 0.05 ns: flat timing read a shift-mode endpoint of the top 0.030 ns worse
# than the top alone, since the partitions' registers move the clock's mean arrival that the AXI
# inputs are timed against.
top-eco2: top-eco
	@$(TOP_STAGE) $(TOP_BUILD)/5_3_eco.spef $(TOP_BUILD)/logs/5_3_extract.log \
	  $(TOP_BUILD)/5_3_eco.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_3_eco $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_4_hold.odb $(TOP_BUILD)/logs/5_4_hold.log \
	  $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/eco_round.tcl flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_3_eco ECO_TO=5_4_hold ECO_SPEF=5_3_eco ECO_SDC=constraints/turmerica_bf/shift.sdc ECO_REPAIR=hold ECO_HOLD_MARGIN=0.05 \
	  $(TOP_OPENROAD) flow/scripts/eco_round.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/logs/5_4_eco.log \
	  $(TOP_BUILD)/5_4_hold.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/eco_round.tcl flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_4_hold ECO_TO=5_4_eco ECO_SPEF=5_3_eco ECO_REPAIR=setup ECO_ROUTE=1 ECO_ESTIMATE_SCALE=$(TOP_ECO_SCALE) \
	  ECO_SETUP_MARGIN=0.1 ECO_CAP_MARGIN=20 ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/eco_round.tcl

# Third round: setup again, on the second round's extraction
top-eco3: top-eco2
	@$(TOP_STAGE) $(TOP_BUILD)/5_4_eco.spef $(TOP_BUILD)/logs/5_4_extract.log \
	  $(TOP_BUILD)/5_4_eco.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_4_eco $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_5_eco.odb $(TOP_BUILD)/logs/5_5_eco.log \
	  $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/5_4_eco.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/eco_round.tcl flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_4_eco ECO_TO=5_5_eco ECO_SPEF=5_4_eco ECO_REPAIR=setup ECO_ROUTE=1 ECO_ESTIMATE_SCALE=$(TOP_ECO_SCALE) \
	  ECO_SETUP_MARGIN=0.1 ECO_CAP_MARGIN=20 ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/eco_round.tcl

# Slew and capacitance ECO: the drivers of the pins that the third round's extraction still shows
# over their slew or capacitance limit are upsized and their nets routed again (see
# flow/scripts/slew_eco.tcl).
top-eco4: top-eco3
	@$(TOP_STAGE) $(TOP_BUILD)/5_5_eco.spef $(TOP_BUILD)/logs/5_5_extract.log \
	  $(TOP_BUILD)/5_5_eco.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_5_eco $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_6_slew.odb $(TOP_BUILD)/logs/5_6_slew.log \
	  $(TOP_BUILD)/5_5_eco.odb $(TOP_BUILD)/5_5_eco.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/slew_eco.tcl flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_5_eco ECO_TO=5_6_slew ECO_SPEF=5_5_eco ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/slew_eco.tcl

# Last hold round: the shift constraints' hold margin of 0.05 ns came out of routing as 0.046 to
# 0.047 ns at fast, the scan inputs inside the weight tables, so the routed layout is repaired
# once more against the slew ECO's extraction with 0.065 ns and the changed nets are routed.
top-eco5: top-eco4
	@$(TOP_STAGE) $(TOP_BUILD)/5_6_slew.spef $(TOP_BUILD)/logs/5_6_extract.log \
	  $(TOP_BUILD)/5_6_slew.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_6_slew $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_7_hold.odb $(TOP_BUILD)/logs/5_7_hold.log \
	  $(TOP_BUILD)/5_6_slew.odb $(TOP_BUILD)/5_6_slew.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/eco_round.tcl flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_6_slew ECO_TO=5_7_hold ECO_SPEF=5_6_slew ECO_REPAIR=hold \
	  ECO_HOLD_MARGIN=0.065 ECO_ROUTE=1 ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/eco_round.tcl

# Setup round after the last hold round: one of its delay cells, on a table write bus, came out
# of routing 0.3 ns slower than its estimate and left -0.213 ns at slow.
top-eco6: top-eco5
	@$(TOP_STAGE) $(TOP_BUILD)/5_7_hold.spef $(TOP_BUILD)/logs/5_7_extract.log \
	  $(TOP_BUILD)/5_7_hold.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_7_hold $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_8_eco.odb $(TOP_BUILD)/logs/5_8_eco.log \
	  $(TOP_BUILD)/5_7_hold.odb $(TOP_BUILD)/5_7_hold.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/eco_round.tcl flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_7_hold ECO_TO=5_8_eco ECO_SPEF=5_7_hold ECO_REPAIR=setup ECO_ROUTE=1 ECO_ESTIMATE_SCALE=$(TOP_ECO_SCALE) \
	  ECO_SETUP_MARGIN=0.1 ECO_CAP_MARGIN=20 ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/eco_round.tcl

# Wire and fanout ECO after the last setup round (see flow/scripts/wire_eco.tcl): that round left
# two buffers with a fanout of 9 against Liberty's 8, each with an antenna diode that its own
# antenna repair added, and the host's table read path at +0.091 ns at slow behind a one-drive
# NAND3 that drives 0.147 pF across the table. Sign-off then read 0.22 ns of transition at the
# clock pins of u_fir0 and u_fir1 (one sg13g2_buf_4 of the tree drives both) against the 0.2 ns
# of the partition's hand-off views, so the stage also sizes up such drivers, to 0.18 ns (the one buffer to sg13g2_buf_8: 0.123 ns).
top-eco7: top-eco6
	@$(TOP_STAGE) $(TOP_BUILD)/5_8_eco.spef $(TOP_BUILD)/logs/5_8_extract.log \
	  $(TOP_BUILD)/5_8_eco.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_8_eco $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_9_wire.odb $(TOP_BUILD)/logs/5_9_wire.log \
	  $(TOP_BUILD)/5_8_eco.odb $(TOP_BUILD)/5_8_eco.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/wire_eco.tcl \
	  flow/scripts/guides.tcl -- \
	  env ECO_FROM=5_8_eco ECO_TO=5_9_wire ECO_SPEF=5_8_eco WIRE_ECO_MARGIN=0.1 WIRE_ECO_CAP=0.1 \
	  WIRE_ECO_BUFFER=sg13g2_buf_4 WIRE_ECO_CLOCK_PIN=clk_core WIRE_ECO_CLOCK_SLEW=0.18 ROUTE_END_ITER=24 $(TOP_OPENROAD) flow/scripts/wire_eco.tcl

# Hold round after the wire ECO: its sizing of the tree buffer at the clock pins of u_fir0 and
# u_fir1 came after the last hold round and took the flow's hold at fast from that round's
# 0.065 ns margin to about +0.02 ns in trials, and sign-off read -0.053 ns. The round repairs hold again after it,
# both corners with their own latency (the repair constraints) and the same margin, and times the
# partitions by the hand-off views that sign-off reads (their arcs follow the transition at the
# clock pin; the flow's views have one value). It routes the changed nets.
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/handoff_views
top-eco8: top-eco7 fir-handoff-views
	mkdir -p $(TOP_HANDOFF_VIEWS)
	cp $(MODE_FIR_VIEWS)/mode_fir.lef $(TOP_HANDOFF_VIEWS)/mode_fir.lef.new
	$(call replace_changed,$(TOP_HANDOFF_VIEWS)/mode_fir.lef)
	for corner in slow typ fast; do \
	  cp $(FIR_HANDOFF)/mode_fir_$$corner.lib $(TOP_HANDOFF_VIEWS)/mode_fir_$$corner.lib.new || exit 1; \
	  $(call replace_changed,$(TOP_HANDOFF_VIEWS)/mode_fir_$$corner.lib); \
	done
	@$(TOP_STAGE) $(TOP_BUILD)/5_9_wire.spef $(TOP_BUILD)/logs/5_9_extract.log \
	  $(TOP_BUILD)/5_9_wire.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_9_wire $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_10_hold.odb $(TOP_BUILD)/logs/5_10_hold.log \
	  $(TOP_BUILD)/5_9_wire.odb $(TOP_BUILD)/5_9_wire.spef $(TOP_SDC) $(TOP_COMMON) flow/scripts/eco_round.tcl \
	  flow/scripts/guides.tcl $(TOP_HANDOFF_VIEWS)/mode_fir.lef \
	  $(foreach corner,slow typ fast,$(TOP_HANDOFF_VIEWS)/mode_fir_$(corner).lib) -- \
	  env DESIGN=turmerica_bf MODE_FIR_VIEWS=$(TOP_HANDOFF_VIEWS) ECO_FROM=5_9_wire ECO_TO=5_10_hold ECO_SPEF=5_9_wire \
	  ECO_REPAIR=hold ECO_HOLD_MARGIN=0.065 ECO_ROUTE=1 ROUTE_END_ITER=24 \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/scripts/eco_round.tcl

# Shot settings mend on the routed top (see flow/turmerica_bf/settings_eco.tcl): the register
# file's gates of the mend, with the clock balance at slow and a hold round on the hand-off views.
# It routes the changed nets and those of the hold round's violation report, whose routing, bound
# to 24 passes, left two shorts on Metal3, and fails if routing ends with a violation.
top-eco9: top-eco8
	@$(TOP_STAGE) $(TOP_BUILD)/5_10_hold.spef $(TOP_BUILD)/logs/5_10_extract.log \
	  $(TOP_BUILD)/5_10_hold.odb $(TOP_COMMON) flow/scripts/extract.tcl -- \
	  env EXTRACT_STAGE=5_10_hold $(TOP_OPENROAD) flow/scripts/extract.tcl
	@$(TOP_STAGE) $(TOP_BUILD)/5_11_func.odb $(TOP_BUILD)/logs/5_11_func.log \
	  $(TOP_BUILD)/5_10_hold.odb $(TOP_BUILD)/5_10_hold.spef $(TOP_BUILD)/reports/5_10_hold_drc.rpt $(TOP_SDC) $(TOP_COMMON) \
	  flow/turmerica_bf/settings_eco.tcl flow/scripts/guides.tcl $(TOP_HANDOFF_VIEWS)/mode_fir.lef \
	  $(foreach corner,slow typ fast,$(TOP_HANDOFF_VIEWS)/mode_fir_$(corner).lib) -- \
	  env DESIGN=turmerica_bf MODE_FIR_VIEWS=$(TOP_HANDOFF_VIEWS) ECO_FROM=5_10_hold ECO_TO=5_11_func ECO_SPEF=5_10_hold \
	  ECO_HOLD_MARGIN=0.065 ECO_DRC_REPORT=5_10_hold_drc.rpt \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/turmerica_bf/settings_eco.tcl

top-final: top-eco9
	@$(TOP_STAGE) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/logs/6_final.log \
	  $(TOP_BUILD)/5_11_func.odb $(TOP_SDC) $(TOP_COMMON) flow/scripts/final.tcl -- \
	  env FINAL_FROM=5_11_func $(TOP_OPENROAD) flow/scripts/final.tcl

# Layout
# The partition enters as its own GDS. KLayout finds the LEFs of a DEF relative to the DEF's
# folder, so the technology file is a copy with paths from there.
TOP_KLAYOUT := $(TOP_BUILD)/klayout
TOP_GDS_IN = $(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_KIT)/gds/$(TOP_SRAM).gds $(MODE_FIR_VIEWS)/6_final.gds
TOP_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_KIT)/lef/$(TOP_SRAM).lef \
	$(abspath $(MODE_FIR_VIEWS)/mode_fir.lef)

top-gds: top-final
	mkdir -p $(TOP_KLAYOUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/sg13g2.lyt \
	  --output $(TOP_KLAYOUT)/sg13g2.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) \
	  --map-files $(TOP_KIT)/sg13g2.map
	cp $(TOP_KIT)/sg13g2.lyp $(TOP_KLAYOUT)/sg13g2.lyp
	@$(TOP_STAGE) $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/logs/6_gds.log \
	  $(TOP_BUILD)/6_final.def $(TOP_KLAYOUT)/sg13g2.lyt $(TOP_GDS_IN) -- \
	  env GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=turmerica_bf -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file= -rd out_file=$(TOP_BUILD)/6_final.gds -rd tech_file=$(TOP_KLAYOUT)/sg13g2.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# Reports
top-final-report: top-final
	for mode in func bist shift; do \
	  env MODE=$$mode CHECK_ODB=6_final.odb CHECK_SPEF=6_final $(TOP_OPENROAD) flow/scripts/report_timing.tcl \
	    > $(TOP_BUILD)/logs/6_final_$$mode.rpt || exit 1; \
	  grep "^$$mode " $(TOP_BUILD)/logs/6_final_$$mode.rpt; \
	done

top-clock-report: top-final
	for corner in slow typ fast; do \
	  env CORNER=$$corner CHECK_ODB=6_final.odb CHECK_SPEF=6_final $(TOP_OPENROAD) flow/scripts/clock_report.tcl \
	    > $(TOP_BUILD)/logs/6_clock_$$corner.rpt || exit 1; \
	  grep "^$$corner" $(TOP_BUILD)/logs/6_clock_$$corner.rpt; \
	done

top-report: top-place
	for mode in func bist shift; do \
	  env MODE=$$mode CHECK_ODB=3_place.odb $(TOP_OPENROAD) flow/scripts/report_timing.tcl \
	    > $(TOP_BUILD)/logs/3_place_$$mode.rpt || exit 1; \
	  grep "^$$mode " $(TOP_BUILD)/logs/3_place_$$mode.rpt; \
	done
	env CHECK_ODB=3_place.odb $(TOP_OPENROAD) flow/turmerica_bf/report_regions.tcl \
	  > $(TOP_BUILD)/logs/3_place_regions.rpt
	tail -n 8 $(TOP_BUILD)/logs/3_place_regions.rpt

top-image: top-place
	echo "read_db $(TOP_BUILD)/3_place.odb" > $(TOP_BUILD)/write_def.tcl
	echo "write_def $(TOP_BUILD)/3_place.def" >> $(TOP_BUILD)/write_def.tcl
	openroad -no_init -exit $(TOP_BUILD)/write_def.tcl
	klayout -zz -rd layout=$(TOP_BUILD)/3_place.def -rd png=$(TOP_BUILD)/3_place.png \
	  -rd lefs=$(TOP_KIT)/lef/sg13g2_tech.lef,$(TOP_KIT)/lef/sg13g2_stdcell.lef,$(TOP_KIT)/lef/$(TOP_SRAM).lef,$(abspath $(MODE_FIR_VIEWS)/mode_fir.lef) \
	  -r flow/turmerica_bf/layout_image.py

# Picture of the final routed layout for the README (runs/turmerica_bf_final.png, committed)
.PHONY: top-picture
top-picture: top-gds
	klayout -zz -rd gds=$(TOP_BUILD)/6_final.gds -rd png=runs/turmerica_bf_final.png -rd width=900 \
	  -r scripts/layout_picture.py

top-clean:
	rm -rf $(TOP_BUILD)

# Hand-off views
# The timing views leave out the input driving cell, the output load and the scan enable's
# multicycle path, and time the AXI ports against clk_core: a clock generated inside the block has
# no arcs in a timing model, so with bus_clk the AXI ports would have none. With the 20 fF load
# in place, the model's output delays held it once in their base and again in their load tables.
# They are written from the layout timed on the partition's hand-off views, each corner in a
# session of its own, and each check arc is taken from the derated timing (see timing_view.tcl).
TOP_VIEW_DIR ?= $(TOP_BUILD)/views
TOP_VIEW_LIBS ?= $(TOP_BUILD)
TOP_VIEW_SDC = $(addprefix $(TOP_VIEW_DIR)/,$(notdir $(TOP_SDC)))
# The chip's drivers are taken to give at most 0.4 ns at the data inputs and 0.2 ns at the
# clock pins. Each point is a timing run of its own, 1 to 1.5 minutes at this level. With only
# the two ends of the input range, the views read up to 18 ps optimistic in input setup halfway
# along it, so the input axis has a point between them.
TOP_VIEW_TRANSITIONS = VIEW_INPUT_SLEWS='0.01 0.15 0.4' VIEW_CLOCK_SLEWS='0.01 0.2' \
	VIEW_INPUT_MAX_TRANSITION=0.4 VIEW_CLOCK_MAX_TRANSITION=0.2
TOP_VIEW_THREADS ?= 3
# The corners can be written by separate runs side by side (TOP_VIEW_CORNERS=slow:slow_1p08V_125C).
TOP_VIEW_CORNERS ?= slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF := build/handoff

.PHONY: top-abstract top-timing-views handoff

top-abstract: top-final top-timing-views
	@$(TOP_STAGE) $(TOP_BUILD)/turmerica_bf.lef $(TOP_BUILD)/logs/6_abstract.log \
	  $(TOP_BUILD)/6_final.odb $(TOP_COMMON) flow/scripts/abstract.tcl -- \
	  $(TOP_OPENROAD) flow/scripts/abstract.tcl

top-timing-views: top-final fir-handoff-views
	mkdir -p $(TOP_VIEW_DIR) $(TOP_VIEW_LIBS)/shift
	for sdc in $(TOP_SDC); do \
	  sed -e '/set_driving_cell/d' -e '/set_load/d' -e '/set_multicycle_path.*scan_en/d' \
	    -e 's/^set bus_clock_divided 1/set bus_clock_divided 0/' -e 's/^set axi_clock bus_clk/set axi_clock core_clk/' \
	    $$sdc > $(TOP_VIEW_DIR)/$$(basename $$sdc).new || exit 1; \
	  $(call replace_changed,$(TOP_VIEW_DIR)/$$(basename $$sdc)); \
	done
	for pair in $(TOP_VIEW_CORNERS); do \
	  corner=$${pair%%:*}; corner_name=$${pair#*:}; \
	  for mode in func_bist shift; do \
	    if [ $$mode = shift ]; then dir=$(TOP_VIEW_LIBS)/shift; fir=$(FIR_HANDOFF)/shift; sdc=shift.sdc; \
	      name=turmerica_bf_shift_$$corner; log=6_timing_view_shift_$$corner; \
	    else dir=$(TOP_VIEW_LIBS); fir=$(FIR_HANDOFF); sdc=flow.sdc; name=turmerica_bf_$$corner; \
	      log=6_timing_view_$$corner; fi; \
	    $(TOP_STAGE) $$dir/turmerica_bf_$$corner.lib $(TOP_VIEW_LIBS)/logs/$$log.log \
	      $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_$$corner_name.spef $(TOP_VIEW_SDC) $(TOP_LIBS) \
	      $$fir/mode_fir_$$corner.lib $(TOP_COMMON) flow/scripts/timing_view.tcl -- \
	      env CORNER=$$corner VIEW_SDC=$(TOP_VIEW_DIR)/$$sdc VIEW_LIB=$$dir/turmerica_bf_$$corner.lib VIEW_LIBRARY=$$name \
	      $(TOP_VIEW_TRANSITIONS) DESIGN=turmerica_bf MODE_FIR_VIEWS=$$fir \
	      openroad -no_init -threads $(TOP_VIEW_THREADS) -exit flow/scripts/timing_view.tcl || exit 1; \
	  done; \
	done

# The hand-off set: both levels' GDS, abstracts, Liberty per corner, netlists (without and with
# the physical cells), SPEF per corner, and the constraints of each mode, both as sources and
# written out whole. The IR and EM reports come from the sign-off runs (handoff-reports).
HANDOFF_MODES := func bist shift

handoff: top-gds top-abstract fir-gds fir-views fir-handoff-views
	mkdir -p $(HANDOFF)/sdc/source $(HANDOFF)/logs
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF)/turmerica_bf.gds
	cp $(MODE_FIR_VIEWS)/6_final.gds $(HANDOFF)/mode_fir.gds
	cp $(TOP_BUILD)/turmerica_bf.lef $(MODE_FIR_VIEWS)/mode_fir.lef $(HANDOFF)/
	for corner in slow typ fast; do \
	  cp $(TOP_VIEW_LIBS)/turmerica_bf_$$corner.lib $(FIR_HANDOFF)/mode_fir_$$corner.lib $(HANDOFF)/ || exit 1; \
	  cp $(TOP_VIEW_LIBS)/shift/turmerica_bf_$$corner.lib $(HANDOFF)/turmerica_bf_shift_$$corner.lib || exit 1; \
	  cp $(FIR_HANDOFF)/shift/mode_fir_$$corner.lib $(HANDOFF)/mode_fir_shift_$$corner.lib || exit 1; \
	done
	cp $(TOP_BUILD)/6_final.v $(HANDOFF)/turmerica_bf.v
	cp $(MODE_FIR_VIEWS)/6_final.v $(HANDOFF)/mode_fir.v
	@$(TOP_STAGE) $(HANDOFF)/turmerica_bf_physical.v $(HANDOFF)/logs/turmerica_bf_physical.log \
	  $(TOP_BUILD)/6_final.odb $(TOP_COMMON) flow/scripts/physical_netlist.tcl -- \
	  env NETLIST_OUT=$(HANDOFF)/turmerica_bf_physical.v $(TOP_OPENROAD) flow/scripts/physical_netlist.tcl
	@$(FIR_STAGE) $(HANDOFF)/mode_fir_physical.v $(HANDOFF)/logs/mode_fir_physical.log \
	  $(FIR_BUILD)/6_final.odb $(FIR_COMMON) flow/scripts/physical_netlist.tcl -- \
	  env NETLIST_OUT=$(HANDOFF)/mode_fir_physical.v $(FIR_OPENROAD) flow/scripts/physical_netlist.tcl
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cp $(TOP_BUILD)/6_final_$$corner.spef $(HANDOFF)/turmerica_bf_$$corner.spef || exit 1; \
	  cp $(MODE_FIR_VIEWS)/6_final_$$corner.spef $(HANDOFF)/mode_fir_$$corner.spef || exit 1; \
	done
	mkdir -p $(HANDOFF)/sdc/source/turmerica_bf $(HANDOFF)/sdc/source/mode_fir
	cp $(TOP_SDC) $(HANDOFF)/sdc/source/turmerica_bf/
	cp $(FIR_SDC) $(HANDOFF)/sdc/source/mode_fir/
	for mode in $(HANDOFF_MODES); do \
	  $(TOP_STAGE) $(HANDOFF)/sdc/turmerica_bf_$$mode.sdc $(HANDOFF)/logs/turmerica_bf_$$mode.sdc.log \
	    $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final_slow_1p08V_125C.spef $(TOP_SDC) $(TOP_COMMON) \
	    $(TOP_VIEWS) flow/scripts/handoff_sdc.tcl -- \
	    env MODE=$$mode SDC_OUT=$(HANDOFF)/sdc/turmerica_bf_$$mode.sdc $(TOP_OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; \
	  $(FIR_STAGE) $(HANDOFF)/sdc/mode_fir_$$mode.sdc $(HANDOFF)/logs/mode_fir_$$mode.sdc.log \
	    $(FIR_BUILD)/6_final.odb $(FIR_BUILD)/6_final_slow_1p08V_125C.spef $(FIR_SDC) $(FIR_COMMON) \
	    flow/scripts/handoff_sdc.tcl -- \
	    env MODE=$$mode SDC_OUT=$(HANDOFF)/sdc/mode_fir_$$mode.sdc $(FIR_OPENROAD) flow/scripts/handoff_sdc.tcl || exit 1; \
	done
