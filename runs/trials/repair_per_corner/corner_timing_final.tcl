# Timing of one mode at one corner on a final database with its extraction, one corner loaded
# Run from the repository: env DESIGN=turmerica_bf BUILD=<build folder> MODE=func|bist|shift CORNER=slow|fast openroad -no_init -threads 1 -exit runs/trials/repair_per_corner/corner_timing_final.tcl
source flow/scripts/common.tcl
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(BUILD)/turmerica_bf/6_final.odb
read_spef $::env(BUILD)/turmerica_bf/6_final_[dict get $corner_spef_names $corner].spef
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc_files $::env(MODE)]
puts [format "CF %s %s %s: setup WNS %.3f TNS %.3f; hold WNS %.3f TNS %.3f" $::env(BUILD) $::env(MODE) $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
