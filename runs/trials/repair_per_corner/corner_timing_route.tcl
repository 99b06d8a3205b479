# Timing of one mode at one corner on a globally routed database, from the routes that it keeps
# Run from the repository: env DESIGN=turmerica_bf ODB=build/turmerica_bf/<stage>.odb MODE=... CORNER=... openroad -no_init -threads 1 -exit runs/trials/repair_per_corner/corner_timing_route.tcl
source flow/scripts/common.tcl
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(ODB)
read_rc $corner
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc_files $::env(MODE)]
set holds 0
foreach inst [[ord::get_db_block] getInsts] { if {[string match hold* [$inst getName]]} { incr holds } }
puts [format "CG %s %s %s: setup WNS %.3f TNS %.3f; hold WNS %.3f TNS %.3f; hold buffers %d" [file tail $::env(ODB)] $::env(MODE) $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] $holds]
