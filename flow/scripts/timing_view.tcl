# Hand-off timing view of one level at one corner

source flow/scripts/common.tcl
set corner $::env(CORNER)
set view_sdc $::env(VIEW_SDC)
set view_lib $::env(VIEW_LIB)
set written_lib [file rootname $view_lib].written.lib
foreach lib [dict get $view_corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_corner_spefs $build_dir/6_final $corner
set ::clock_tree_built 1
read_sdc $view_sdc

# Model as the writer makes it
# write_timing_model sets the derates aside while it works, so its check arcs leave out the 5%
# of the block's own data path and clock tree. A parent's -cell_delay derate reaches the model's
# delay arcs but not its check arcs, so the delay arcs stay as written and every check arc is
# found again below from the derated timing of the layout.
write_timing_model -library_name ${design}_$corner -cell_name $design $written_lib

# Latency-free bounds from ports
# A set_max_delay -ignore_clock_latency from a port is written as a setup arc with the clock tree
# taken off. Its arc is the bound's own path and check instead, which a parent meets when it
# applies the same bound to the pin, or times the pin on the clock.
set sdc_copy [file rootname $view_lib].written.sdc
write_sdc -digits 6 $sdc_copy
set channel [open $sdc_copy]
set sdc_text [string map [list "\\\n" " "] [read $channel]]
close $channel
set bounds [dict create]
foreach line [split $sdc_text \n] {
  if {![regexp {^set_max_delay .*-ignore_clock_latency .*-from (.*) -to .* (\S+)$} $line -> from bound]} {
    continue
  }
  foreach {match port} [regexp -all -inline {get_ports \{?([^\}\]]+)\}?\]} $from] {
    dict set bounds $port $bound
  }
}

# Check margins of one input, as write_timing_model finds them
# For each capturing clock edge, side and input transition, the largest of data delay minus
# clock latency plus check (setup), or clock latency minus data delay plus check (hold). The
# data delay counts from the port, so the input delays of the constraints drop out.
proc margins {port derated} {
  set name [get_full_name $port]
  set found [dict create]
  foreach side {max min} {
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1]
      set starts [dict create]
      foreach end $ends {
        set edge [$end target_clk_edge]
        if {$edge in {"" NULL}} {
          continue
        }
        set launch [get_property $end startpoint_clock]
        set launch [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]
        if {![dict exists $starts $launch]} {
          dict set starts $launch [get_property [lindex [get_property $end points] 0] arrival]
        }
        set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [dict get $starts $launch]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
          set margin [expr {$data - $latency + $check}]
          if {$derated && [$end is_path_delay] && [dict exists $::bounds $name]} {
            set required [expr {[sta::time_sta_ui [$end data_required_time]] - [dict get $starts $launch]}]
            if {abs($required + $check - [dict get $::bounds $name]) > 1e-4} {
              puts "FAIL: $name: path delay to [get_full_name [get_property $end endpoint]] is not the latency-free bound [dict get $::bounds $name] ns"
              exit 1
            }
            set margin [expr {$data + $check}]
          }
        } else {
          set margin [expr {$latency - $data + $check}]
        }
        set clock_edge [dict get {^ rise v fall} [$edge transition]]
        foreach source [get_property [$edge clock] sources] {
          set key [list $name [get_full_name $source] $side $clock_edge $transition]
          if {![dict exists $found $key] || $margin > [dict get $found $key]} {
            dict set found $key $margin
          }
        }
      }
    }
  }
  return $found
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_sources ? [continue] : $port}}]
set derated_margins [dict create]
foreach port $inputs {
  set derated_margins [dict merge $derated_margins [margins $port 1]]
}

# The same search without derates must give the writer's own arcs, which shows that it follows
# the paths that the writer took.
unset_timing_derate
set written_margins [dict create]
foreach port $inputs {
  set written_margins [dict merge $written_margins [margins $port 0]]
}

# Supply pins
set supplies [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies [$bterm getName] [dict get {POWER primary_power GROUND primary_ground} $type]
  }
}

# Rewrite
# Each check value of the written model is compared with the search and replaced by its derated
# figure. The supply pins become pg_pins on a voltage map of the corner's voltage.
set channel [open $written_lib]
set lines [split [read $channel] \n]
close $channel
set output {}
set failures 0
set replaced [dict create]
set corrections [dict create]
set pin ""
set related ""
set check_type ""
set transition ""
set skip_depth 0
foreach line $lines {
  if {$skip_depth} {
    incr skip_depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*comment\s*:} $line]} {
    lappend output "  comment : \"Written by flow/scripts/timing_view.tcl: write_timing_model on the final layout, check arcs from its derated timing\";"
    continue
  }
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
    lappend output $line
    dict for {supply type} $supplies {
      lappend output "  voltage_map ($supply, [expr {$type eq "primary_power" ? $voltage : 0.0}]);"
    }
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin]} {
    set check_type ""
    if {[dict exists $supplies $pin]} {
      lappend output "${indent}pg_pin(\"$pin\") \{" "$indent  pg_type : [dict get $supplies $pin];" \
        "$indent  voltage_name : \"$pin\";" "$indent\}"
      set skip_depth 1
      continue
    }
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set check_type ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> kind edge]} {
    set check_type [list [dict get {setup max hold min} $kind] [dict get {rising rise falling fall} $edge]]
  }
  regexp {^\s*(rise|fall)_constraint\(} $line -> transition
  if {$check_type ne "" && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head value tail]} {
    set key [list $pin $related {*}$check_type $transition]
    if {![dict exists $derated_margins $key] || ![dict exists $written_margins $key]} {
      puts "FAIL: $key: the written model has an arc that the derated search did not find"
      incr failures
    } elseif {abs([dict get $written_margins $key] - $value) > 0.001} {
      puts [format "FAIL: %s: the search without derates gives %.5f ns, the writer %s ns" $key [dict get $written_margins $key] $value]
      incr failures
    } else {
      set margin [dict get $derated_margins $key]
      set line [format "%s%.5f%s" $head $margin $tail]
      dict set replaced $key 1
      dict lappend corrections [lindex $check_type 0] [list [expr {$margin - $value}] $key]
    }
  }
  lappend output $line
}
dict for {key margin} $derated_margins {
  if {![dict exists $replaced $key]} {
    puts "FAIL: $key: the derated search finds an arc that the written model does not have"
    incr failures
  }
}
set supply_types [lsort [dict values $supplies]]
if {$supply_types ne {primary_ground primary_power} || [llength [lsearch -all $output "*pg_pin(*"]] != 2} {
  puts "FAIL: supply pins [dict keys $supplies] are not all in the model"
  incr failures
}

puts "[dict size $replaced] check arcs replaced, supplies [dict keys $supplies] as pg_pins"
dict for {side entries} $corrections {
  set entries [lsort -real -index 0 $entries]
  puts [format "note: %s arcs, derated minus written: %+.4f to %+.4f ns (largest %s)" \
    [dict get {max setup min hold} $side] [lindex $entries 0 0] [lindex $entries end 0] [lindex $entries end 1]]
}
dict for {port bound} $bounds {
  dict for {key margin} $derated_margins {
    if {[lindex $key 0] eq $port} {
      puts [format "note: %s bound %s ns: arc %.5f ns, written %.5f ns" $key $bound $margin [dict get $written_margins $key]]
    }
  }
}
if {$failures} {
  puts "$failures failures, $view_lib not written"
  exit 1
}
set channel [open $view_lib w]
puts -nonewline $channel [join $output \n]
close $channel
