# One more timing ECO round on a routed database
#
# A round reads a routed stage (ECO_FROM) with its extraction (ECO_SPEF), repairs against one
# set of constraints (ECO_SDC; by default the level's repair constraints, or its flow constraints
# where it has none) and writes ECO_TO. ECO_REPAIR names the repair: 'setup' repairs slew,
# capacitance and setup; 'hold' repairs hold alone. A round with ECO_ROUTE=1 ends with detailed
# routing of every net that has no wires, so that the rounds before it need only global routes.
#
# The first ECO stage (route_eco.tcl) estimates the nets that it changes from their placement;
# routed, some of them came out longer (478 fF on one of the top's coefficient address buffers),
# and a second round sees them extracted. Hold is repaired in a round of its own, against the
# shift constraints, which also time the paths of test mode; the repair constraints time the
# functional paths with each corner's own latency (constraints/turmerica_bf/repair.sdc).
source flow/scripts/common.tcl
# Congested guides are written again unmarked before each detailed route (DRT-0352).
source flow/scripts/guides.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set repair $::env(ECO_REPAIR)
set route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "1"}]
set constraints [expr {[info exists repair_sdc_file] ? $repair_sdc_file : $sdc_file}]
if {[info exists ::env(ECO_SDC)]} {
  set constraints $::env(ECO_SDC)
}
if {$repair ni {setup hold}} {
  error "ECO_REPAIR is '$repair', not setup or hold"
}
# A later round may repair with more margin than the first (ECO_SETUP_MARGIN, ECO_CAP_MARGIN),
# since the nets that it changes are again estimated from their placement.
foreach {name variable} {ECO_SETUP_MARGIN eco_setup_margin ECO_CAP_MARGIN eco_cap_margin
                         ECO_SLEW_MARGIN eco_slew_margin ECO_HOLD_MARGIN eco_hold_margin} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
puts "$to: $repair repair, margins setup $eco_setup_margin ns, hold $eco_hold_margin ns, slew $eco_slew_margin%, capacitance $eco_cap_margin%"

# Estimated nets
# The nets that the top's second round changed came out of routing with more capacitance than their
# placement estimate: 1.1 to 1.6 times for those over 150 fF, and 3.2 and 3.7 times for two that
# run round the keep-out. A round with ECO_ESTIMATE_SCALE estimates the nets that it changes with
# that many times the wire resistance and capacitance (the extracted nets are not scaled).
set estimate_scale 1.0
if {[info exists ::env(ECO_ESTIMATE_SCALE)]} {
  set estimate_scale $::env(ECO_ESTIMATE_SCALE)
}
if {$estimate_scale != 1.0} {
  rename scaled_rc corner_scaled_rc
  proc scaled_rc {arguments} {
    foreach option {-resistance -capacitance} {
      set index [lsearch -exact $arguments $option]
      if {$index >= 0} {
        lset arguments $index+1 [expr {[lindex $arguments $index+1] * $::estimate_scale}]
      }
    }
    return [corner_scaled_rc $arguments]
  }
}
puts "$to: estimated nets at $estimate_scale times the wire parasitics"

read_corners
read_db $build_dir/$from.odb
read_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Parasitics
# Nets that the repair changes are estimated from their placement; every other net keeps its
# extracted parasitics. A net that an earlier round of this stage changed keeps the extraction of
# its routed part.
estimate_parasitics -placement
read_corner_spefs $build_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $constraints
report_corners "$to before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
if {$repair eq "setup"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -repair_tns $repair_tns
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
}
report_corners "$to repaired"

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
puts "$to: resized or added [llength $changed] cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Global routes of the changed nets
set unwired 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "$to: signal nets without wires $unwired"

# Detailed routing
# The router's passes over a routed block left the trunk's nets in pieces, so the nets with a
# non-default rule are routed again from scratch with the changed ones.
if {$route && $unwired > 0} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt

if {$route && $unwired > 0} {
  set route_options [list -output_drc $build_dir/reports/${to}_drc.rpt -drc_report_iter_step 5 -verbose 1]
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
  check_antennas -report_file $build_dir/reports/${to}_antennas.rpt
}
global_connect
report_design_area
save_stage $to.odb
