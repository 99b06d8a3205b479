# Slew and capacitance ECO on a routed database
#
# The ECO rounds' repair_design judges the nets that it examines on their placement estimate, and
# it passed a net of the top whose route runs 1.8 mm from the south spine round a partition
# (0.54 pF extracted) with 3.47 ns of slew at slow against the 2.51 ns limit, and another whose
# driver (a one-drive buffer) carried 311.5 fF extracted against its 300 fF limit. This stage reads
# the routed database (ECO_FROM) with its extraction (ECO_SPEF), and upsizes the driver of every
# pin over its slew limit, and of every output over its capacitance limit, at any corner, within
# the driver's own cell family, one size at a time, until the extracted slew and load pass. It
# then legalizes the changed cells alone and routes their nets again, as the ECO rounds do, and
# writes ECO_TO. A violation that no size of its family mends stops it, unless it lies within the
# Liberty limit itself and only the margin is missed.
source flow/scripts/common.tcl
# Congested guides are written again unmarked before each detailed route (DRT-0352).
source flow/scripts/guides.tcl
# Repair constraints: the level's own where its flow constraints time a corner with another's latency
set repair_constraints [expr {[info exists repair_sdc_file] ? $repair_sdc_file : $sdc_file}]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_corners
read_db $build_dir/$from.odb
read_rc
set block [ord::get_db_block]
file mkdir $build_dir/reports
estimate_parasitics -placement
read_corner_spefs $build_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $repair_constraints
report_corners "$to before"

# Pins over their limit of one kind (-max_slew or -max_capacitance), from the report, with the
# smallest limit among them
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  set ::smallest_limit ""
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
      lappend pins $pin
      if {$::smallest_limit eq "" || $limit < $::smallest_limit} {
        set ::smallest_limit $limit
      }
    } elseif {[regexp {VIOLATED} $line]} {
      puts "FAIL: unparsed line of the $check report: $line"
      exit 1
    }
  }
  return [lsort -unique $pins]
}
proc slew_violators {} {
  return [limit_violators -max_slew]
}

# Margin
# The upsizing keeps the ECO rounds' slew margin ($eco_slew_margin%) below the smallest limit
# that the first report shows, as a limit on the whole design, so that the rerouted nets keep room.
# The capacitance limits are the Liberty's own for each output, with no margin: one size up
# doubles the limit of the families that the repairs use, far more than a route of the same net
# changes its load.
slew_violators
set liberty_limit $smallest_limit
if {$smallest_limit ne ""} {
  set margin_limit [expr {$smallest_limit * (1.0 - $eco_slew_margin / 100.0)}]
  set_max_transition $margin_limit [current_design]
  puts [format "%s: slew limit %.3f ns with the margin, from %.3f ns" $to $margin_limit $smallest_limit]
}

proc driver_of_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

set changed {}
set kept_pins {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
for {set pass 1} {$pass <= 4} {incr pass} {
  set pins [slew_violators]
  set loads [limit_violators -max_capacitance]
  puts "$to pass $pass: [llength $pins] pins over their slew limit, [llength $loads] outputs over their capacitance limit"
  set pins [lsort -unique [concat $pins $loads]]
  set pins [lmap pin $pins {expr {$pin in $kept_pins ? [continue] : $pin}}]
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach pin $pins {
    set driver [driver_of_pin $pin]
    if {$driver eq ""} {
      puts "FAIL: $pin is over its slew or capacitance limit and has no driving cell to upsize"
      exit 1
    }
    lappend drivers $driver
  }
  foreach driver [lsort -unique $drivers] {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
      puts "FAIL: $driver ($master) has no size to step up"
      exit 1
    }
    set next ""
    foreach candidate {2 4 8 16} {
      if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL" && $next eq ""} {
        set next $family$candidate
      }
    }
    # At the largest size of its family, a driver whose net passes the Liberty limit without the
    # margin keeps its size.
    if {$next eq ""} {
      set over [limit_violators -max_capacitance]
      if {$liberty_limit ne ""} {
        set_max_transition $liberty_limit [current_design]
        lappend over {*}[slew_violators]
        set_max_transition $margin_limit [current_design]
      }
      set output [lindex [get_pins -of_objects [get_cells $driver] -filter "direction == output"] 0]
      set net_pins [lmap pin [get_pins -of_objects [get_nets -of_objects $output]] {get_full_name $pin}]
      foreach pin $net_pins {
        if {$pin in $over} {
          puts "FAIL: $driver ($master) is over its slew or capacitance limit at the largest size of its family"
          exit 1
        }
      }
      lappend kept_pins {*}$net_pins
      puts "$to: $driver $master keeps its size, within the Liberty limit but not the margin"
      continue
    }
    puts "$to: $driver $master -> $next"
    replace_cell $driver $next
  }
}
set left [lmap pin [concat [slew_violators] [limit_violators -max_capacitance]] {expr {$pin in $kept_pins ? [continue] : $pin}}]
if {[llength $left]} {
  puts "FAIL: pins over their slew or capacitance limit after the upsizing: [lrange $left 0 4]"
  exit 1
}
report_corners "$to repaired"

# Legal placement of the changed cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$to: resized [llength $changed] cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Routing of the changed nets
# As in the ECO rounds, the nets with a non-default rule are routed again from scratch with them.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $changed]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt
if {[llength $changed]} {
  set route_options [list -output_drc $build_dir/reports/${to}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {[info exists ::env(ROUTE_END_ITER)]} {
    lappend route_options -droute_end_iter $::env(ROUTE_END_ITER)
  }
  detailed_route {*}$route_options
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
