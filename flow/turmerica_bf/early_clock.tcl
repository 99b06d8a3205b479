# Partition trunk and early clock of the map SRAMs

# The tree builder balances the partitions' clock pins against the registers from the latency
# that their timing views state, so each pin is clocked about 1.6 ns (slow) ahead of the top's
# registers. Every net from the clock port to a partition pin is part of the trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Map SRAM tap
# The macros need up to 1.08 ns of hold on their data and mask pins, and their clock-to-output
# leaves little of the period, so their clock pins hang on the tree $sram_clock_lead ns (slow)
# ahead of the registers' mean latency. The tap is the tree buffer nearest the macros whose
# output arrives that much earlier, less the delay of the macros' own buffer.
set sram_pins {}
set sram_x 0.0
set sram_y 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend sram_pins [$inst getName]/$name
    set sram_x [expr {$sram_x + double($pin_x) / $dbu}]
    set sram_y [expr {$sram_y + double($pin_y) / $dbu}]
  }
}
set sram_x [expr {$sram_x / [llength $sram_pins]}]
set sram_y [expr {$sram_y / [llength $sram_pins]}]

# The macros' buffer goes in first, on the trunk, and moves to its tap once the latencies are
# known. An estimate of the parasitics straight after the tree build and the root buffer stops
# on an inconsistent state (EST-0104), and an inserted buffer clears it.
foreach pin $sram_pins {
  lassign [split $pin /] inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] connect $trunk_net
}
insert_buffer -buffer_cell $sram_column_buffer -load_pins [get_pins $sram_pins] \
  -location [list $sram_x $sram_y] -buffer_name sram_column_buffer -net_name sram_column_clock
set column_buffer ""
foreach iterm [$trunk_net getITerms] {
  if {[string match sram_column_buffer* [[$iterm getInst] getName]]} {
    set column_buffer [$iterm getInst]
  }
}

# Latencies at the slow corner
# A pin's arrival property is the worst over both corners, so the registers' mean and the
# buffers' arrivals are read per corner from the arrival paths, the way the port budgets count
# them (the mean of early and late). The paths give seconds.
proc slow_latency {vertex edge} {
  set times {}
  dict for {key time} [::clock_arrival::edges $vertex $edge min] {
    if {[lrange $key 0 1] eq {core_clk slow}} { lappend times $time }
  }
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    if {[lrange $key 0 1] eq {core_clk slow}} { lappend times $time }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}
# The column buffer loads the trunk until it moves to its tap, and that load held the registers'
# mean 0.28 ns (slow) above the finished tree's. The tap is therefore chosen again on the tree as
# the move leaves it, until the choice stays the same.
set tap_choice ""
for {set tap_pass 1} {$tap_pass <= 3} {incr tap_pass} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $repair_sdc_file

  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    if {[dict exists $corners slow]} {
      lappend latencies [expr {[dict get $corners slow] * 1e9}]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

  set target [expr {$register_mean - $sram_clock_lead - $sram_buffer_delay}]
  set best ""
  set best_cost 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_.*(clk_core_regs|clk_core|core_clk)$} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set arrival [slow_latency [lindex [[get_pins [$inst getName]/X] vertices] 0] rise]
    if {$arrival eq ""} {
      continue
    }
    lassign [$output getAvgXY] found x y
    set distance [expr {abs(double($x) / $dbu - $sram_x) + abs(double($y) / $dbu - $sram_y)}]
    set cost [expr {abs($arrival - $target) + $distance * $sram_tap_ps_per_um * 1e-3}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree buffer found for the SRAM tap"
  }
  [$column_buffer findITerm A] disconnect
  [$column_buffer findITerm A] connect [[$best findITerm X] getNet]
  puts [format "SRAM tap pass %d on %s at %.3f ns, %.0f um away; registers' mean latency %.3f ns" \
    $tap_pass [$best getName] $best_arrival $best_distance $register_mean]
  if {$best eq $tap_choice} {
    break
  }
  set tap_choice $best
}

# Partition trunk
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set trunk_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set net [[$inst findITerm $partition_clock_pin] getNet]
  while {$net ne "NULL" && $net ni $trunk_nets} {
    lappend trunk_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
