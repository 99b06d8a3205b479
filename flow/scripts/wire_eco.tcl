# Wire and fanout ECO on a routed database
#
# The last repair round can leave two kinds of miss that its own repair does not mend:
# - A one-drive gate whose cell has no larger size (sg13g2_nand3_1 in the host's table read
#   multiplexer) driving a net of about 0.145 pF that runs some 500 um across the table: 1.6 ns of
#   delay and 2.0 ns of slew, which slows the next gate too. On the worst path of every endpoint
#   with less than WIRE_ECO_MARGIN ns of setup slack at slow, a buffer (WIRE_ECO_BUFFER) is put
#   beside each such driver (not a buffer or a register) whose net carries more than WIRE_ECO_CAP
#   pF to at most two loads. The buffer drives the loads and the net's old route; the gate drives
#   the buffer alone.
# - A buffer of the round left with more loads than Liberty's fanout limit, as the timer reports
#   it. The loads over the limit, and one more, those with the most setup slack at slow, get a
#   buffer of their own, placed among them. An antenna diode counts as a load, and stays where it is:
#   the antenna repair of an earlier round adds them after that round's fanout repair.
# - A partition's clock pin over the transition limit of the partition's hand-off views, behind a
#   clock tree buffer of the top: the buffer is sized up.
# The stage reads a routed stage (ECO_FROM) with its extraction (ECO_SPEF) and writes ECO_TO. Only
# the new buffers move at legalisation, and only the changed nets are routed again.
source flow/scripts/common.tcl
source flow/scripts/guides.tcl
set repair_constraints [expr {[info exists repair_sdc_file] ? $repair_sdc_file : $sdc_file}]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set margin $::env(WIRE_ECO_MARGIN)
set cap_limit $::env(WIRE_ECO_CAP)
set buffer_cell $::env(WIRE_ECO_BUFFER)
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

# Drivers to buffer
set targets [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$net eq "" || [string match "*buf*" $cell] || [string match "*df*" $cell]} {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
    if {[llength $loads] <= 2 && $cap > $cap_limit} {
      dict set targets [get_full_name $net] [list [get_full_name $pin] $cell $cap \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}
puts "$to: [dict size $targets] long nets to buffer"

# Nets over the fanout limit: the drivers that the timer reports, with every load that it counts
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set fanout_targets [dict create]
foreach line [split $fanout_report "\n"] {
  if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+.*\(VIOLATED\)} $line -> driver limit fanout]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $driver]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != $fanout} {
    error "$to: $driver reported with a fanout of $fanout, but its net has [llength $loads] loads"
  }
  set slacks {}
  foreach pin $loads {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $diode_cell} {
      lappend slacks [list $pin [get_property $pin slack_max]]
    }
  }
  set moved {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $slacks] 0 [expr {$fanout - $limit}]] {
    lappend moved [lindex $entry 0]
  }
  dict set fanout_targets [get_full_name $net] $moved
}
if {[regexp {max fanout} $fanout_report] && [dict size $fanout_targets] == 0} {
  error "$to: fanout violations reported but none read:\n$fanout_report"
}
puts "$to: [dict size $fanout_targets] nets over their fanout limit"

# Buffers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion
set index 0
dict for {net_name target} $targets {
  lassign $target pin_name cell cap endpoint slack
  set driver [[[sta::sta_to_db_pin [get_pins $pin_name]] getInst] getLocation]
  set x [expr {[lindex $driver 0] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $driver 1] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -net $net_name -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name wire_eco_buf$index -net_name wire_eco_net$index
  puts [format "%s: buffer wire_eco_buf%d after %s (%s, %.4f pF) at %.1f %.1f, worst endpoint %s %.3f ns" \
    $to $index $pin_name $cell $cap $x $y $endpoint $slack]
  incr index
}
dict for {net_name moved} $fanout_targets {
  set xs 0.0
  set ys 0.0
  foreach pin $moved {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set xs [expr {$xs + [lindex $location 0]}]
    set ys [expr {$ys + [lindex $location 1]}]
  }
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set x [expr {$xs / [llength $moved] / $units}]
  set y [expr {$ys / [llength $moved] / $units}]
  set names {}
  foreach pin $moved {
    lappend names [format "%s (%.3f ns)" [get_full_name $pin] [get_property $pin slack_max]]
  }
  insert_buffer -load_pins $moved -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name wire_eco_buf$index -net_name wire_eco_net$index
  puts [format "%s: buffer wire_eco_buf%d on %s for %s at %.1f %.1f" $to $index $net_name [join $names ", "] $x $y]
  incr index
}
# Clock pins of the hardened partitions
# The partition's hand-off views limit its clock pin to WIRE_ECO_CLOCK_LIMIT ns of transition,
# which the flow's own views do not carry. The driver of every partition clock pin over
# WIRE_ECO_CLOCK_SLEW ns at slow is sized up within its family until the pin is under it.
set clock_slew $::env(WIRE_ECO_CLOCK_SLEW)
set clock_pin $::env(WIRE_ECO_CLOCK_PIN)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm $clock_pin] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/$clock_pin"]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  while {[set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]] > $clock_slew} {
    set name [get_property $cell ref_name]
    if {![regexp {^(.*_)(\d+)$} $name -> family size]} {
      error "$to: [get_full_name $pin] at $slew ns, driven by $name, which has no size to grow"
    }
    set bigger ""
    foreach next {2 4 8 16} {
      if {$next > $size && [get_lib_cells -quiet */$family$next] ne ""} {
        set bigger $family$next
        break
      }
    }
    if {$bigger eq ""} {
      error "$to: [get_full_name $pin] at $slew ns, driven by $name, the largest of its family"
    }
    replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
    puts [format "%s: %s at %.3f ns: %s %s -> %s" $to [get_full_name $pin] $slew [get_full_name $cell] $name $bigger]
  }
  puts [format "%s: %s at %.3f ns" $to [get_full_name $pin] $slew]
}

report_corners "$to buffered"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legal placement of the new buffers alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$to: added or resized [llength $changed] cells"
if {[llength $changed] == 0} {
  error "$to: nothing to mend: no long net on a path under $margin ns, no net over its fanout limit and no partition clock pin over $clock_slew ns"
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Routing of the changed nets, and of the nets with a non-default rule, as in the ECO rounds
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt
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
global_connect
report_design_area
save_stage $to.odb
