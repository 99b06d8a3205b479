# Hold repair of the clock tree stage in a session of its own, both corners, one constraint file (attempt 3)
# Run from the repository: env DESIGN=turmerica_bf HOLD_FROM=<in>.odb HOLD_TO=<out>.odb HOLD_SDC=<file> openroad -no_init -threads 4 -exit runs/trials/repair_per_corner/hold_session_placement.tcl
source flow/scripts/common.tcl
read_corners
read_db $build_dir/$::env(HOLD_FROM)
read_rc
set_dont_use $dont_use_cells
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
report_corners "hold session before"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_corners "hold session repaired"
write_db $build_dir/$::env(HOLD_TO)
