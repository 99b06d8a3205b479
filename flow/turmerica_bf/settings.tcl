# turmerica_bf implementation settings

# Libraries
# The map SRAMs are read from copies that the flow makes with a usable A_DOUT capacitance limit.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set partition_master mode_fir
set partition_views build/mode_fir
if {[info exists ::env(MODE_FIR_VIEWS)]} {
  set partition_views $::env(MODE_FIR_VIEWS)
}
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/$sram_master.lef \
  $partition_views/$partition_master.lef]
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          build/turmerica_bf/lib/${sram_master}_slow_1p08V_125C.lib \
          $partition_views/${partition_master}_slow.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
          build/turmerica_bf/lib/${sram_master}_fast_1p32V_m55C.lib \
          $partition_views/${partition_master}_fast.lib]]
# The reports also read the typical corner.
set view_corner_libs [dict merge $corner_libs [dict create \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
         build/turmerica_bf/lib/${sram_master}_typ_1p20V_25C.lib \
         $partition_views/${partition_master}_typ.lib]]]
set rc_file $platform_dir/setRC.tcl
set netlist build/turmerica_bf/synth/1_synth.v
set sdc_file constraints/turmerica_bf/flow.sdc
# The repairs time each corner with its own clock latency (constraints/turmerica_bf/repair.sdc).
set repair_sdc_file constraints/turmerica_bf/repair.sdc
set mode_sdc_files [dict create \
  func constraints/turmerica_bf/func.sdc \
  bist constraints/turmerica_bf/bist.sdc \
  shift constraints/turmerica_bf/shift.sdc]

# Floorplan
# The die is given by its width, in steps of the partition's TopMetal1 pattern (50.4 um). At
# 3,144.96 um the cross holds the top's cells at 39.6% at the floorplan, and the strips beside the
# keep-out carry 72% of their tracks at the western pin corners once they hold no logic. One step
# smaller they would carry 82%, and that outline overflowed. The floorplan must come within a
# point of the utilization below.
set die_width_given 3144.96
set utilization 0.40
set aspect_ratio 1.5
set spine_min_width 200.0
set core_margin_x 4.8
set core_margin_y 3.78
set site CoreSite
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set tie_separation 5
set signal_layers Metal2-Metal5
set keepout_fraction 0.04
# Ten TopMetal1 pitches wide: at twelve, the keep-out's east end reached 79 um into the spine's
# column, over the northern and southern partitions' pin corners.
set keepout_width 756.0
set macro_edge_gap 9.6
set macro_halo_x 2.4
set macro_halo_y 3.78
set fence_density 0.6
set acquisition_units {u_fifo.* u_engine.u_pairing.* u_engine.u_gain_table.* u_engine.u_crossbar.u_gain.*}
set control_units {u_axi.* u_reset.* u_bus_clock.*}
set register_units {u_regs.*}
set envelope_units {u_engine.u_envelope.*}
set map_units {u_engine.u_map.* u_engine.u_bist.* u_engine.u_map0.* u_engine.u_map1.*}
# The two weight tables, each 32 entries of 16 bits behind one clock gate an entry, sit beside
# their readers east of the spine's column and keep their place through the free pass. Left free,
# the placer spread them over the strips beside the keep-out, and their leaf clocks, enables and
# read buses then took most of the strips' tracks and crossed the keep-out's east end.
set mode_weight_units {u_engine.u_mode_weight_table.*}
set sector_weight_units {u_engine.u_sector_weight_table.*}
# The map and its BIST engine drive only the map SRAMs, so they keep their fence's place too. With
# the partition's smaller clock tree in its views, the free pass took 22 of the engine's registers
# to the ends of the spine, and repair chained 45 buffers behind them.
set held_fences {mode_weight sector_weight map}
# The sector weight table's read multiplexers join its fence: the first four levels of logic
# behind its registers, 1,748 cells, where the fifth level already lies beyond them. Left free,
# they went into the spine's column at the band (median x 1,646 to 1,666 um against the table's
# 1,838), and the table's 512-bit bus then crossed the junction of spine and band, where global
# routing detoured the nets through it by up to 4 mm.
set sector_read_levels 4
# The multiplexers carry four times the registers' pins for their area, and the free pass holds
# them where the fenced pass put them: at the fence density of 0.6 their bins stayed over the
# placement density and the free pass diverged (GPL-0305). Their fence is filled to 0.4.
set sector_fence_density 0.4
set west_pin_layer Metal3
set south_pin_layer Metal2
set pin_pitch 0.96

# Power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.2
set strap_pitch 75.6
set sram_strap_width 4.0
set sram_strap_pitch 15.12
set column_layer TopMetal1
set column_width 30.0
set column_spacing 1.64
# The rails join TopMetal1 by stacks of 24 cuts across the strap's middle. Stacks as wide as the
# straps blocked Metal2 and Metal4 under 60% of the spine's width, and global routing overflowed
# there and over the partitions beside it.
set rail_via_columns 24
set top_layer TopMetal2
set top_width 16.0
set top_pitch 60.0
set tap_count 5
set tap_width 40.0
set tap_height 20.0
set top_wide_spacing 5.0

# Scan
# Chains by clock domain: clk_core, the bus registers included, and clk_acq.
set scan_bands 16
set scan_ports [dict create clk_core {8 9 10 11} clk_acq {12}]
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q
set clock_gate_master sg13g2_slgcp_1
set synchronizer_first_stages {*_sync.stage* *_echo.stage* *_reset.stage[[]0[]]*}

# Placement
# The cross is filled evenly to about the utilization after repair, so the target density only
# leaves the placer some slack; the free pass is routability driven as well.
set place_density 0.50
# The fenced pass runs without timing, because the resizer's buffering inside it stops on fenced
# nets (RSZ-2008). The free pass that follows is timing driven.
set global_place_options {}
# The free pass stops at an overflow of 0.15. With its timing-driven and routability inflation
# (+10.4% on the reset crossing repair's netlist) the cross has almost no room left at 0.50, and
# the overflow can stay at 0.14 until the placer diverges (GPL-0305), as it did in two of three
# runs. A target density of 0.55 diverged as well.
set free_place_options {-timing_driven -routability_driven -overflow 0.15}
set slew_margin 20
set cap_margin 20
set setup_margin 0.1
set repair_tns 100
# The top's reset, scan enable and table buses cross the die, so setup repair may buffer too.
set setup_moves unbuffer,sizeup,swap,buffer,clone,split
set port_buffer sg13g2_buf_4
# Repair strung one-drive buffers along nets of up to 2 mm round the keep-out, where each took
# 0.4 ns at slow, so the top's repairs start from the two-drive buffer.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# Clock tree
# The trunk, from the clock pin to each partition's clock pin, is drawn at twice the minimum
# width and spacing. IHP's fanout limit of 8 binds the tree too.
set clock_port clk_core
set trunk_scale 2
set trunk_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
# The trunk and branches cross up to 400 um between buffers and keep buf_16; register clusters and
# the leaves of gated clocks are driven from buf_4.
set tree_buffers $clock_buffers
set tree_root_buffer sg13g2_buf_16
set sink_buffer sg13g2_buf_4
set clock_load_buffer sg13g2_buf_16
set stray_sink_um 200.0
# Tree branches longer than 600 um get repeaters. Branches more than the window ahead of the
# latest registers (slow) get delay buffers, one buffer's delay at a time.
set clock_repeater sg13g2_buf_16
set clock_repeater_um 600.0
set clock_balance_clock core_clk
set clock_balance_window 0.35
set clock_balance_passes 5
set clock_delay_buffer sg13g2_buf_4
set clock_delay_step 0.07
set cluster_size 8
set cluster_diameter 100
# Repeaters every 400 um keep the tree over the 3 mm cross about 0.4 ns shorter than at 100 um.
set buffer_distance 400
set branch_buffer_distance 300
set early_clock_pins [dict create $sram_master {A_CLK A_BIST_CLK}]
set sram_clock_pins {A_CLK A_BIST_CLK}
set partition_clock_pin clk_core
set sram_column_buffer sg13g2_buf_16
set sram_clock_lead 1.0
set sram_buffer_delay 0.15
set sram_tap_ps_per_um 0.2
set hold_margin 0.05

# Routing
# The top's cells lie at a third of the partition's pin density, so global routing leaves the
# detailed router less room on Metal2 and Metal3 than in the partition.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1}
# Global routing of the top leaves a residue of overflow at the keep-out's edges and at the
# partitions' pins after all its iterations, which detailed routing clears, so it goes on with
# congestion. The congestion report is kept with the run.
set allow_congestion 1
set route_setup_margin 0.2
set route_slew_margin 50
set route_cap_margin 30
# The routed layout is repaired against its own extraction, with resizing and buffering only.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_setup_moves sizeup,swap,buffer
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_margin 20
set antenna_rounds 3
# The partitions' abstracts leave gaps in their obstructions where the partition has no wire,
# so the top's routing is kept off them on every signal layer. The guards stop 10 um inside the
# edge, where the abstracts' own obstructions take over, so that every pin keeps a free global
# routing cell.
set partition_guard_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set partition_guard_inset 10.0

# Fill and extraction
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set rcx_rules $platform_dir/rcx_patterns.rules
