# Hold repair of the clock tree stage in a session of one corner, one mode (attempt 3)
# Run from the repository: env DESIGN=turmerica_bf HOLD_FROM=<in>.odb HOLD_TO=<out>.odb MODE=func CORNER=slow|fast openroad -no_init -threads 4 -exit runs/trials/repair_per_corner/hold_corner_placement.tcl
source flow/scripts/common.tcl
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build_dir/$::env(HOLD_FROM)
read_rc $corner
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc_files $::env(MODE)]
puts [format "HC before %s %s: setup %.3f hold %.3f" $::env(MODE) $corner [sta::worst_slack -max] [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
detailed_placement
estimate_parasitics -placement
puts [format "HC after %s %s: setup %.3f hold %.3f" $::env(MODE) $corner [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $build_dir/$::env(HOLD_TO)
