# Global routing stage

source flow/scripts/common.tcl
# Repair constraints: the level's own where its flow constraints time a corner with another's latency
set repair_constraints [expr {[info exists repair_sdc_file] ? $repair_sdc_file : $sdc_file}]
read_corners
read_db $build_dir/4_cts.odb
read_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# Input diodes
# The level above routes to the pins without seeing the gates behind them, so each input gets a
# diode beside its pin.
set diode_master [[ord::get_db] findMaster $diode_cell]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set diode [odb::dbInst_create $block $diode_master antenna_[string map {[ _ ] {}} [$bterm getName]]]
  [$diode findITerm A] connect [$bterm getNet]
  $diode setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $diode setPlacementStatus PLACED
}
if {[file exists flow/$design/before_route.tcl]} {
  source flow/$design/before_route.tcl
}
detailed_placement
global_connect

# Routing resources
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
set congestion_options {}
set congestion_allowed [expr {[info exists allow_congestion] && $allow_congestion}]
if {$congestion_allowed} {
  lappend congestion_options -allow_congestion -congestion_iterations $congestion_iterations
}
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose {*}$congestion_options

# The constraints follow the routed clock tree.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $repair_constraints
report_corners "routed"

# Repair with routed parasitics
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_design.rpt {*}$congestion_options

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns -sequence $setup_moves
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt {*}$congestion_options

# Antennas
# With congestion left, the incremental route of the antenna repair did not end in 40 minutes at
# the top, so there the diodes go in after detailed routing, where that stage repairs antennas.
if {!$congestion_allowed} {
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
}
check_placement -verbose
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
global_connect

# Reports
estimate_parasitics -global_routing
report_design_area
report_corners "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay max -fields {fanout cap slew} -digits 3 -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

save_stage 5_1_grt.odb
