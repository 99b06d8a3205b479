# Timing ECO on the routed database
#
# Repairs electrical and setup misses that only the extracted layout shows: nets that detailed
# routing made longer than the global route had them, such as those sent round the keep-out.
# Cells that are resized or added are legalized alone, their nets are rerouted incrementally,
# and every other wire stays as it was. ECO_IN names the database (with its SPEF beside it) and
# ECO_OUT the folder that receives 6_1_eco.odb, .def, .v and .spef.
source flow/scripts/common.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
file mkdir $eco_out
read_corners
read_db $eco_in.odb
source $rc_file
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $eco_in.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
set block [ord::get_db_block]
report_corners "before"

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -sequence $setup_moves -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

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

# Rerouting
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
puts "nets rerouted: $rerouted"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $eco_out/6_1_eco_drc.rpt -verbose 1
check_antennas -report_file $eco_out/6_1_eco_antennas.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

# Database, DEF and netlist
write_db $eco_out/6_1_eco.odb
write_def $eco_out/6_1_eco.def
write_verilog -remove_cells $fill_cells $eco_out/6_1_eco.v

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_out/6_1_eco.spef
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $eco_out/6_1_eco.spef
}
read_sdc $sdc_file
report_design_area
report_corners "after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay max -fields {fanout cap slew} -digits 3 -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
