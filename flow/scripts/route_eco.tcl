# Timing ECO on the routed database
#
# Detailed routing sends some long nets further round the keep-out and the partitions than the
# global route had them, so setup, slew and capacitance are repaired once more against the
# extraction of the routed layout. Only new and resized cells move, and only their nets are
# routed again.
source flow/scripts/common.tcl
# Repair constraints: the level's own where its flow constraints time a corner with another's latency
set repair_constraints [expr {[info exists repair_sdc_file] ? $repair_sdc_file : $sdc_file}]
read_corners
read_db $build_dir/5_2_route.odb
read_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Parasitics of the routed layout
# Nets that the repair changes are estimated from their placement, every other net keeps its
# extracted parasitics.
estimate_parasitics -placement
read_corner_spefs $build_dir/5_2_route
set ::clock_tree_built 1
read_sdc $repair_constraints
report_corners "routed"
report_check_types -max_slew -max_capacitance -violators

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -repair_tns $repair_tns
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
report_corners "repaired"

# Legal placement of the changed cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "resized or added: [llength $changed] cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Rerouting
# The router's passes over a routed block left the trunk's nets in pieces, so the nets with a
# non-default rule are routed again from scratch with the changed ones.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
if {[llength $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "nets rerouted: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_3_eco_congestion.rpt
if {[llength $changed] > 0} {
  set route_options [list -output_drc $build_dir/reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {[info exists ::env(ROUTE_END_ITER)]} {
    lappend route_options -droute_end_iter $::env(ROUTE_END_ITER)
  }
  detailed_route {*}$route_options

  # Antennas
  set rounds 0
  while {[check_antennas] && $rounds < $antenna_rounds} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route {*}$route_options
    incr rounds
  }
}
check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt
global_connect
report_design_area
save_stage 5_3_eco.odb
