# Hold repair of the global-route stage in a session of its own, in the flow's order: full global route, repair, incremental route
# Run from the repository: env DESIGN=turmerica_bf HOLD_FROM=<in>.odb HOLD_TO=<out>.odb HOLD_SDC=<file> [CORNER=slow|fast] openroad -no_init -threads 4 -exit runs/trials/repair_per_corner/hold_session_route.tcl
source flow/scripts/common.tcl
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
  read_db $build_dir/$::env(HOLD_FROM)
  read_rc $corner
} else {
  read_corners
  read_db $build_dir/$::env(HOLD_FROM)
  read_rc
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_iterations 40
proc hg_report {label} {
  if {[info exists ::env(CORNER)]} {
    puts [format "%s %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $label $::env(CORNER) \
      [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  } else {
    report_corners $label
  }
}
set t0 [clock seconds]
pin_access
global_route -congestion_report_file $build_dir/reports/hg_$::env(HOLD_TO).rpt -allow_congestion -congestion_iterations $congestion_iterations
puts "HG route [expr {[clock seconds] - $t0}] s"
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
hg_report "HG before"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
hg_report "HG repaired"
write_db $build_dir/$::env(HOLD_TO)
puts "HG done [expr {[clock seconds] - $t0}] s"
