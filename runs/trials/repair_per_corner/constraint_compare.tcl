# Timing of one database at one corner alone under one constraint file (PAR=grt: global routes, else placement)
# Run from the repository: env DESIGN=turmerica_bf ODB=<path> CORNER=... PAR=grt SDC=<file> openroad -no_init -threads 1 -exit runs/trials/repair_per_corner/constraint_compare.tcl
source flow/scripts/common.tcl
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(ODB)
read_rc $corner
if {$::env(PAR) eq "grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts [format "SD %s %s %s: setup WNS %.3f TNS %.3f; hold WNS %.3f TNS %.3f" [file tail $::env(ODB)] [file tail $::env(SDC)] $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -format end -group_path_count 4
report_checks -path_delay max -format end -group_path_count 4
