# Timing of one database with both corners in one session under one constraint file
# Run from the repository: env DESIGN=turmerica_bf ODB=<path> PAR=grt SDC=<file> openroad -no_init -threads 1 -exit runs/trials/repair_per_corner/constraint_compare_both.tcl
source flow/scripts/common.tcl
read_corners
read_db $::env(ODB)
read_rc
if {$::env(PAR) eq "grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corners "ST [file tail $::env(ODB)] [file tail $::env(SDC)] both"
