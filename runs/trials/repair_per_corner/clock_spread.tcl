# Clock arrivals of the registers by clock, and the map SRAMs' lead, at one corner on placement estimates
# Run from the repository: env DESIGN=turmerica_bf ODB=<path> CORNER=slow|fast openroad -no_init -threads 1 -exit runs/trials/repair_per_corner/clock_spread.tcl
source flow/scripts/common.tcl
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(ODB)
read_rc $corner
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/turmerica_bf/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack -max
set vals {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $ref] || $ref eq "mode_fir"} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set lat [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  if {[string match RM_* $ref]} { lappend srams [list [get_full_name $pin] $lat [get_name [lindex $clocks 0]]]; continue }
  dict lappend vals [get_name [lindex $clocks 0]] $lat
}
dict for {c v} $vals {
  set mean [expr {[tcl::mathop::+ {*}$v]/[llength $v]}]
  puts [format "%s %s: %d pins %.3f to %.3f (%.3f) mean %.3f" $corner $c [llength $v] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v] [expr {[tcl::mathfunc::max {*}$v]-[tcl::mathfunc::min {*}$v]}] $mean]
  dict set means $c $mean
}
foreach s $srams { lassign $s p l c; puts [format "%s %s: %.3f, lead %.3f" $corner $p $l [expr {[dict get $means $c]-$l}]] }
