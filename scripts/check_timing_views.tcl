# Port timing of a level's Liberty view against its routed layout, at one corner

foreach name {VIEWS_LEVEL CORNER VIEWS_STEP} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(VIEWS_LEVEL)
set corner $::env(CORNER)
set step $::env(VIEWS_STEP)
set out_dir [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/checks/views"}]
set spef_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
if {$level ni {mode_fir turmerica_bf} || $corner ni [dict keys $spef_corners] || $step ni {layout view}} {
  puts "FAIL: VIEWS_LEVEL $level, CORNER $corner or VIEWS_STEP $step unknown"
  exit 1
}
# A path may hold {corner} for the extraction's corner name (6_final_{corner}.spef) and {view}
# for the view's (mode_fir_{view}.lib).
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  set path [string map [list "{corner}" [dict get $::spef_corners $::corner] "{view}" $::corner] $::env($name)]
  if {![file exists $path]} {
    puts "FAIL: $name names $path, which does not exist"
    exit 1
  }
  return $path
}
set corner_dir $out_dir/$corner
set record_file $corner_dir/layout.txt
set layout_sdc $corner_dir/layout.sdc
file mkdir $corner_dir

# Limits
# A port's slack in the view must lie within 10 ps of the layout's. The view's check arcs are
# tables over the input and clock transitions, and its output arcs tables over the clock
# transition and the load on the output driver's own axis, which follow the layout's delay
# calculation within 2 ps between no load and 20 fF at slow.
set tolerance 0.010
# The outside of a port (input arrival, output required time) is made the same in both
# sessions, so a difference beyond rounding means that the wrapper's constraints are wrong.
set outside_tolerance 0.001
set ports_shown 10

set failures 0
proc judge {condition text} {
  set passed [uplevel 1 [list expr $condition]]
  puts [expr {$passed ? "pass: $text" : "FAIL: $text"}]
  if {!$passed} {
    incr ::failures
  }
}

# Worst slack of every port, by check and transition
# An input is timed from the port, an output to it. Each figure holds the slack, the outside
# figure (the arrival at an input, the required time at an output) and the endpoint or
# startpoint of the worst path.
proc port_figures {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set figures [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} {
      continue
    }
    set option [expr {$direction eq "input" ? "from" : "to"}]
    foreach side {max min} {
      foreach transition {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${transition}_$option $port -path_delay $side \
                       -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {[llength $worst] && $slack >= [lindex $worst 0]} {
            continue
          }
          set points [get_property $end points]
          if {$direction eq "input"} {
            set outside [get_property [lindex $points 0] arrival]
            set other [get_full_name [get_property $end endpoint]]
          } else {
            set outside [sta::time_sta_ui [$end data_required_time]]
            set other [get_full_name [get_property $end startpoint]]
          }
          set worst [list $slack $outside $other]
        }
        if {[llength $worst]} {
          dict set figures "$name $side $transition" $worst
        }
      }
    }
  }
  return $figures
}

proc port_list {} {
  set ports {}
  foreach port [get_ports *] {
    lappend ports [get_full_name $port] [get_property $port direction]
  }
  return $ports
}

# Declared transition limits of the view's input pins
# Every input and clock pin must state one. The ports are timed at an ideal edge and at both ends
# of each pin's range: the views' lowest table point, 0.01 ns, and its max_transition, on the
# data inputs and the clock pins in each combination.
set lowest_transition 0.01
proc view_limits {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set limits [dict create]
  set inputs {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus|pg_pin)\("([^"]+)"\)} $line -> group name]} {
      set pin [expr {$group eq "pin" ? $name : ""}]
    }
    if {$pin eq ""} {
      continue
    }
    if {[regexp {^\s*direction\s*:\s*input\s*;} $line]} {
      lappend inputs $pin
    }
    if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> limit]} {
      dict set limits $pin $limit
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set pin ""
    }
  }
  return [list $limits [lsort -unique $inputs]]
}

# Conditions: name, then the clock pins' and the data inputs' transition, each ideal, low, mid
# (half the limit) or max. Between the table points a view interpolates, so the condition in the
# middle of both ranges shows the tables' resolution and is reported but not judged.
set conditions {
  ideal ideal ideal
  {clocks low, inputs low} low low
  {clocks low, inputs max} low max
  {clocks max, inputs low} max low
  {clocks max, inputs max} max max
  {clocks mid, inputs mid} mid mid
}
set reported_only {{clocks mid, inputs mid}}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Each input port gets its transition for one condition
proc apply_condition {clock_end input_end limits} {
  set clock_names [clock_port_names]
  set groups [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set end [expr {$name in $clock_names ? $clock_end : $input_end}]
    if {$end eq "low"} {
      set value $::lowest_transition
    } elseif {$end eq "max"} {
      set value [dict get $limits $name]
    } elseif {$end eq "mid"} {
      set value [expr {[dict get $limits $name] / 2.0}]
    } else {
      set value 0
    }
    dict lappend groups $value $port
  }
  dict for {value ports} $groups {
    set_input_transition $value $ports
  }
}

proc condition_figures {limits} {
  set figures [dict create]
  foreach {name clock_end input_end} $::conditions {
    apply_condition $clock_end $input_end $limits
    dict set figures $name [port_figures]
  }
  apply_condition ideal ideal $limits
  return $figures
}

if {$step eq "layout"} {
  # Libraries
  # The flow's own list for the corner, so that the layout is timed on exactly the cells,
  # SRAM copies and partition view that the timing model was written from.
  if {$level eq "turmerica_bf"} {
    set ::env(MODE_FIR_VIEWS) [input FIR_VIEWS]
  }
  source flow/$level/settings.tcl
  foreach lib [dict get $view_corner_libs $corner] {
    if {![file exists $lib]} {
      puts "FAIL: no Liberty $lib"
      exit 1
    }
    read_liberty $lib
  }

  # Layout
  set prefix [dict get {mode_fir FIR turmerica_bf TOP} $level]
  set netlist [input ${prefix}_NETLIST]
  set spef [input ${prefix}_SPEF]
  set views_sdc [input VIEWS_SDC]
  read_verilog $netlist
  link_design $level
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  puts "layout at $corner: $netlist, $spef, $views_sdc"

  # Reference pins
  # The views constraints count the port budgets from the register nearest each clock's mean
  # arrival. The wrapper has no such register, so its arrival here is handed to the view step.
  set references [dict create]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set name [get_full_name $pin]
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set references $name "$side $edge" [get_property $pin arrival_${side}_$edge]
      }
    }
    puts [format "note: %s counts from %s, arrival %.4f ns late and %.4f ns early" [lindex [split $key ,] 0] \
      $name [dict get $references $name "max rise"] [dict get $references $name "min rise"]]
  }
  write_sdc -digits 6 $layout_sdc

  # Transition limits of the view
  set view_lib [input VIEWS_LIB]
  lassign [view_limits $view_lib] limits view_inputs
  set unlimited [lmap name $view_inputs {expr {[dict exists $limits $name] ? [continue] : $name}}]
  judge {![llength $unlimited]} [string trimright "[llength $unlimited] input pins of the view without max_transition (limit 0) [lrange $unlimited 0 [expr {$ports_shown - 1}]]"]
  set unknown [lmap port [all_inputs] {expr {[dict exists $limits [get_full_name $port]] ? [continue] : [get_full_name $port]}}]
  if {[llength $unknown]} {
    puts "FAIL: [llength $unknown] layout inputs have no max_transition in $view_lib, so their range is unknown: [lrange $unknown 0 [expr {$ports_shown - 1}]]"
    exit 1
  }
  set clock_names [clock_port_names]
  set by_limit [dict create]
  dict for {name limit} $limits {
    dict lappend by_limit "[expr {$name in $clock_names ? "clock" : "input"}] $limit" $name
  }
  dict for {class names} $by_limit {
    puts "note: [lindex $class 0] pins at max_transition [lindex $class 1] ns: [llength $names] ([lrange $names 0 3][expr {[llength $names] > 4 ? " ..." : ""}])"
  }

  set figures [condition_figures $limits]
  set count [tcl::mathop::+ {*}[lmap {name found} $figures {dict size $found}]]
  judge {$count} "$count port figures found in the layout under [dict size $figures] transition conditions"
  set timed [dict create]
  foreach key [dict keys [dict get $figures ideal]] {
    dict set timed [lindex $key 0] 1
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set timed [get_full_name $source] 1
    }
  }
  set untimed [lmap {name direction} [port_list] {expr {[dict exists $timed $name] ? [continue] : $name}}]
  puts "note: ports without timing in the layout: $untimed"
  set sources [dict create]
  foreach file [list $netlist $spef $views_sdc {*}[dict get $view_corner_libs $corner]] {
    dict set sources $file [file mtime $file]
  }
  set channel [open $record_file w]
  puts $channel [list corner $corner sources $sources references $references ports [port_list] limits $limits figures $figures]
  close $channel
  puts "$failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# Layout figures
if {![file exists $record_file] || ![file exists $layout_sdc]} {
  puts "FAIL: no layout figures in $corner_dir (run VIEWS_STEP=layout first)"
  exit 1
}
set channel [open $record_file]
set record [read $channel]
close $channel
set stale {}
dict for {file time} [dict get $record sources] {
  if {![file exists $file] || [file mtime $file] != $time} {
    lappend stale $file
  }
}
if {[dict get $record corner] ne $corner || [llength $stale]} {
  puts "FAIL: $record_file is from another corner or older than [join $stale {, }] (run VIEWS_STEP=layout again)"
  exit 1
}
set references [dict get $record references]
set layout_figures [dict get $record figures]
set limits [dict get $record limits]

# View and its wrapper
# The wrapper ties every pin of the view's cell to a port of the same name.
set view_lib [input VIEWS_LIB]
set newer [dict keys [dict filter [dict get $record sources] script {file time} {expr {$time > [file mtime $view_lib]}}]]
if {[llength $newer]} {
  puts "FAIL: $view_lib is older than [join $newer {, }], so it was not written from this layout"
  exit 1
}
if {[lindex [view_limits $view_lib] 0] ne $limits} {
  puts "FAIL: $view_lib declares other transition limits than the layout step timed (run VIEWS_STEP=layout again)"
  exit 1
}
read_liberty $view_lib
set cells [get_lib_cells -quiet */$level]
if {[llength $cells] != 1} {
  puts "FAIL: $view_lib holds [llength $cells] cells named $level"
  exit 1
}
set names {}
set declarations {}
set connections {}
foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
  if {[$pin is_bus_bit]} {
    continue
  }
  set name [get_name $pin]
  set range ""
  if {[$pin is_bus]} {
    regexp {\[\d+:\d+\]$} [$pin bus_name] range
  }
  lappend names $name
  lappend declarations "  [get_property $pin direction] $range $name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $corner_dir/wrapper.v
set channel [open $wrapper w]
puts $channel "// Generated by scripts/check_timing_views.tcl from $view_lib"
puts $channel "module ${level}_view ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_view (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level}_view
puts "view at $corner: $view_lib in $wrapper"

set view_ports [port_list]
set missing {}
foreach {name direction} [dict get $record ports] {
  if {![dict exists $view_ports $name] || [dict get $view_ports $name] ne $direction} {
    lappend missing $name
  }
}
judge {![llength $missing]} [string trimright "[llength $missing] layout ports missing from the view or of another direction (limit 0) [lrange $missing 0 [expr {$ports_shown - 1}]]"]
set extra {}
dict for {name direction} $view_ports {
  if {![dict exists [dict get $record ports] $name]} {
    lappend extra $name
  }
}
judge {![llength $extra]} [string trimright "[llength $extra] view pins that the layout's netlist has no port for (limit 0) [lrange $extra 0 [expr {$ports_shown - 1}]]"]

# Supply pins
# The netlist carries no supply ports, so the view must declare its supplies as pg_pins, which
# the reader keeps apart from the signal pins.
set channel [open $view_lib]
set liberty_text [read $channel]
close $channel
set supply_types [lsort [lmap {match name type} [regexp -all -inline {pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{[^\}]*pg_type\s*:\s*(\w+)} $liberty_text] {set type}]]
judge {$supply_types eq {primary_ground primary_power}} "supply pins of the view by type: [expr {[llength $supply_types] ? $supply_types : {none}}] (one primary_ground and one primary_power)"

# Wrapper constraints
# The layout's constraints, as its session wrote them, are read back in a safe interpreter in
# which every object query returns a tagged name, so that each command can be judged by the
# objects it names. Port delays lose their reference pin and take its arrival in the layout
# instead: inputs add the late (max) or early (min) arrival, outputs subtract it, as the layout
# counted them. Exceptions from ports keep their port objects and lose the internal ones. Every
# other command that names an internal pin, cell or net has no counterpart in the wrapper.
set parser [interp create -safe]
foreach {query kind} {get_ports port get_pins pin get_cells cell get_clocks clock get_nets net} {
  interp alias $parser $query {} sdc_objects $kind
}
interp alias $parser current_design {} sdc_design
interp alias $parser unknown {} sdc_command
set commands {}
proc sdc_objects {kind args} {
  set names [lindex [lsearch -all -inline -not -glob $args -*] 0]
  return [join [lmap name $names {string cat @ $kind : $name}]]
}
proc sdc_design {args} {
  if {[llength $args]} {
    return
  }
  return @design:
}
proc sdc_command {command args} {
  lappend ::commands [list $command $args]
}
set channel [open $layout_sdc]
set text [read $channel]
close $channel
if {[catch {$parser eval $text} message]} {
  puts "FAIL: $layout_sdc could not be read back: $message"
  exit 1
}
interp delete $parser

# A list of objects comes back as tags, or as lists of tags from [list ...].
proc is_objects {word} {
  set tags [concat {*}$word]
  expr {[llength $tags] && [llength [lsearch -all -not -glob $tags @*]] == 0}
}
proc internal {objects} {
  lsearch -all -inline -regexp $objects {^@(pin|cell|net):}
}
proc render {objects} {
  set groups [dict create]
  foreach object $objects {
    regexp {^@([a-z]+):(.*)$} $object -> kind name
    dict lappend groups $kind $name
  }
  set parts {}
  dict for {kind names} $groups {
    set names [expr {[llength $names] == 1 ? [lindex $names 0] : $names}]
    lappend parts [expr {$kind eq "design" ? "\[current_design\]" : "\[get_${kind}s [list $names]\]"}]
  }
  return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
}

proc describe {words} {
  set text {}
  foreach word $words {
    if {![is_objects $word]} {
      lappend text $word
      continue
    }
    set groups [dict create]
    foreach object $word {
      regexp {^@([a-z]+):(.*)$} $object -> kind name
      dict lappend groups $kind $name
    }
    set parts {}
    dict for {kind names} $groups {
      set count [llength $names]
      lappend parts [expr {$count == 1 && $kind in {port clock} ? [lindex $names 0] : "$count $kind[expr {$count == 1 ? "" : "s"}]"}]
    }
    lappend text [join $parts " and "]
  }
  return [join $text]
}

set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set wrapper_commands {}
set dropped {}
foreach entry $commands {
  lassign $entry command words
  set words [lmap word $words {expr {[is_objects $word] ? [concat {*}$word] : $word}}]
  if {$command in {set_input_delay set_output_delay}} {
    set reference [lsearch -exact $words -reference_pin]
    if {$reference >= 0} {
      set pin [string range [lindex $words $reference+1 0] 5 end]
      if {![dict exists $references $pin]} {
        puts "FAIL: $command counts from $pin, whose arrival the layout step did not record"
        incr failures
        continue
      }
      set words [lreplace $words $reference $reference+1]
      set edge [expr {"-clock_fall" in $words ? "fall" : "rise"}]
      set sides [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "max min")}]
      set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
      set value_index [lsearch -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      foreach side $sides {
        set value [expr {[lindex $words $value_index] + $sign * [dict get $references $pin "$side $edge"]}]
        lappend wrapper_commands [list $command [linsert [lreplace $words $value_index $value_index [format %.6f $value]] end -$side]]
      }
      continue
    }
  }
  set objects [concat {*}[lmap word $words {expr {[is_objects $word] ? $word : [continue]}}]]
  if {![llength [internal $objects]]} {
    lappend wrapper_commands [list $command $words]
    continue
  }
  if {$command in $exceptions} {
    set kept {}
    set from_ports 0
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge point]} {
        set ports [lsearch -all -inline -not -regexp [lindex $words $index+1] {^@(pin|cell|net):}]
        incr index
        if {$point eq "from"} {
          set from_ports [expr {[llength $ports] && ![llength [lsearch -all -not -glob $ports @port:*]]}]
        }
        if {[llength $ports]} {
          lappend kept $word $ports
        }
        continue
      }
      lappend kept $word
    }
    if {$from_ports} {
      lappend wrapper_commands [list $command $kept]
      puts "note: $command narrowed to the ports it starts from: [describe $kept]"
      continue
    }
  }
  lappend dropped "$command [describe $words]"
}
puts "note: [llength $dropped] commands start or end only inside the block and have no counterpart in the wrapper"
foreach line [lsort -unique $dropped] {
  puts "note:   [llength [lsearch -all -exact $dropped $line]] x $line"
}

set sdc $corner_dir/wrapper.sdc
set channel [open $sdc w]
puts $channel "# Generated by scripts/check_timing_views.tcl from $layout_sdc"
foreach entry $wrapper_commands {
  lassign $entry command words
  set line [list $command]
  foreach word $words {
    lappend line [expr {[is_objects $word] ? [render $word] : [list $word]}]
  }
  puts $channel [join $line]
}
close $channel
read_sdc $sdc

# Comparison, condition by condition
# The port budgets count from a register's clock arrival, which in the layout moves with the
# clock pin's transition and in the wrapper stays at its ideal-edge value. The chip's side of a
# port does not move with the block's tree, so each slack is compared with the outside held at
# the wrapper's value, and the outsides themselves must agree at the ideal edge.
set all_figures [condition_figures $limits]
set channel [open $corner_dir/differences.txt w]
puts $channel "# condition, port check transition: layout slack, view slack, view minus layout (ns)"
set worst_overall 0.0
foreach {condition clock_end input_end} $conditions {
  set view_figures [dict get $all_figures $condition]
  set condition_layout [dict get $layout_figures $condition]
  set outside_errors {}
  set no_arc {}
  set extra_arcs {}
  set differences {}
  set worst_difference 0.0
  set shifts {}
  dict for {key layout} $condition_layout {
    if {![dict exists $view_figures $key]} {
      lappend no_arc $key
      continue
    }
    set view [dict get $view_figures $key]
    lassign $key name side
    set shift [expr {[lindex $view 1] - [lindex $layout 1]}]
    if {$condition eq "ideal" && abs($shift) > $outside_tolerance} {
      lappend outside_errors [format "%s (%.4f, layout %.4f)" $key [lindex $view 1] [lindex $layout 1]]
    }
    lappend shifts $shift
    set sign [expr {([dict get $view_ports $name] eq "input") == ($side eq "max") ? 1 : -1}]
    set difference [expr {[lindex $view 0] - [lindex $layout 0] + $sign * $shift}]
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    lappend differences [list $key $difference [lindex $layout 0] [lindex $view 0] [lindex $layout 2]]
  }
  dict for {key view} $view_figures {
    if {![dict exists $condition_layout $key]} {
      lappend extra_arcs $key
    }
  }
  foreach entry [lsort -index 0 $differences] {
    lassign $entry key difference layout view
    puts $channel [format "%s, %s: %.4f %.4f %+.4f" $condition $key $layout $view $difference]
  }

  puts "condition $condition"
  if {$condition eq "ideal"} {
    judge {![llength $outside_errors]} [string trimright "$condition: [llength $outside_errors] ports whose outside differs between the sessions by over [format %.3f $outside_tolerance] ns (limit 0) [lrange $outside_errors 0 [expr {$ports_shown - 1}]]"]
  } elseif {[llength $shifts]} {
    puts [format "note: %s: the layout's reference registers move the outside by %+.4f to %+.4f ns, which the comparison takes out" \
      $condition [expr {-[tcl::mathfunc::max {*}$shifts]}] [expr {-[tcl::mathfunc::min {*}$shifts]}]]
  }
  judge {![llength $no_arc]} [string trimright "$condition: [llength $no_arc] layout figures without an arc in the view (limit 0) [lrange $no_arc 0 [expr {$ports_shown - 1}]]"]
  judge {![llength $extra_arcs]} [string trimright "$condition: [llength $extra_arcs] view figures that the layout does not time (limit 0) [lrange $extra_arcs 0 [expr {$ports_shown - 1}]]"]

  # Differences by class of check
  set classes [dict create]
  foreach entry $differences {
    lassign $entry key difference
    lassign $key name side transition
    set class "[dict get {input from output to} [dict get $view_ports $name]] $side"
    dict lappend classes $class $difference
  }
  foreach class [lsort [dict keys $classes]] {
    set values [dict get $classes $class]
    set over [llength [lmap value $values {expr {abs($value) > $tolerance ? 1 : [continue]}}]]
    puts [format "note: %s ports, %s: %d figures, view minus layout %+.4f to %+.4f ns, %d over %.3f ns" \
      [lindex $class 0] [dict get {max setup min hold} [lindex $class 1]] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $tolerance]
  }

  set over {}
  foreach entry $differences {
    if {abs([lindex $entry 1]) > $tolerance} {
      lappend over [list [expr {abs([lindex $entry 1])}] {*}$entry]
    }
  }
  set over [lsort -real -decreasing -index 0 $over]
  if {$condition in $reported_only} {
    puts [format "note: %s, %s: worst slack difference %.4f ns over %d figures, %d over %.3f ns (not judged)" \
      $corner $condition $worst_difference [llength $differences] [llength $over] $tolerance]
    continue
  }
  judge {$worst_difference <= $tolerance} [format "%s, %s: worst slack difference %.4f ns over %d figures, %d over (limit <= %.3f ns)" \
    $corner $condition $worst_difference [llength $differences] [llength $over] $tolerance]
  foreach entry [lrange $over 0 [expr {$ports_shown - 1}]] {
    lassign $entry size key difference layout view other
    lassign $key name side transition
    puts [format "note:   %s %s %s: layout %.4f ns, view %.4f ns, difference %+.4f ns (worst path %s)" $name \
      [dict get {max setup min hold} $side] $transition $layout $view $difference $other]
  }
  set worst_overall [expr {max($worst_overall, $worst_difference)}]
}
close $channel
puts [format "note: %s: worst slack difference %.4f ns over the %d judged conditions" $corner $worst_overall \
  [expr {[llength $conditions] / 3 - [llength $reported_only]}]]

puts "$failures failures"
exit [expr {$failures ? 1 : 0}]
