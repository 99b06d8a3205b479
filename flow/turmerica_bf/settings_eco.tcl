# Shot settings mend and clock balance on the routed top (stage 5_11_func)
#
# The routed top is laid out from the RTL before the shot settings mend (see top-base-src in
# flow/turmerica_bf/flow.mk). This stage makes the mend on the routed database, as the patch
# flow/turmerica_bf/eco/shot_settings.patch makes it in the RTL: a SHOT_LEN or SHOT_CFG write
# started in the engine's shot_start cycle is refused. In the register file (u_regs) that is
#   shot_len_write' = shot_len_write & !shot_start    (GATE of u_gate_shot_len)
#   shot_cfg_write' = shot_cfg_write & !shot_start    (GATE of u_gate_shot_cfg)
#   ack_error D'    = ack_error D | ((shot_len_write | shot_cfg_write) & shot_start & !orphan)
# since such a write is a register write of the old logic, which responds at once and, unless the
# access is an orphan, loads respond_error (0 for a register write, 1 for a refused one) into
# ack_error. shot_start is taken at the GATE pin of the sequencer's settings clock gate, whose
# enable it is. The gates are new cells named settings_eco_*, their nets settings_eco_n_*.
#
# The stage also evens the top's clock at slow, whose registers the repair's layout spread over
# 0.9 ns (the plan asks 0.5 ns): the branch of the recombination datapath's clock gate, the
# earliest, gets a buffer ahead of the gate's clock pin; the two tree buffers ahead of the
# sequencer's settings clock gate, on the latest branch, are sized up; and one delay buffer of the
# core clock's tree, on a late branch, is taken out, its loads joined to its input net. Every
# named object must exist, or the stage fails. Hold is then repaired with the last round's margin
# on the hand-off views, and the changed nets are routed, with the nets named in the last round's
# violation report (ECO_DRC_REPORT), whose routing it left with shorts. The stage fails if the
# routing ends with a violation.
source flow/scripts/common.tcl
source flow/scripts/guides.tcl
source flow/turmerica_bf/settings_mend.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set constraints [expr {[info exists repair_sdc_file] ? $repair_sdc_file : $sdc_file}]
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
read_corners
read_db $build_dir/$from.odb
read_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $build_dir/reports
estimate_parasitics -placement
read_corner_spefs $build_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $constraints
report_corners "$to before"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Clock balance
set early_gate u_engine.u_recombine.u_datapath_gate.u_icg
set early [eco_inst $early_gate]
lassign [$early getLocation] x y
insert_buffer -load_pins [get_pins $early_gate/CLK] -buffer_cell sg13g2_buf_16 \
  -location [list [expr {$x / $units}] [expr {$y / $units}]] \
  -buffer_name settings_eco_clock_delay -net_name settings_eco_n_clock_delay
puts "$to: sg13g2_buf_16 settings_eco_clock_delay ahead of $early_gate/CLK"
foreach name {clkbuf_3_0_0_u_engine.u_sequencer.settings_clk clkbuf_3_1_0_u_engine.u_sequencer.settings_clk} {
  set inst [eco_inst $name]
  set old [[$inst getMaster] getName]
  if {$old ne "sg13g2_buf_4"} {
    error "$to: $name is $old, not the sg13g2_buf_4 that this stage sizes up"
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */sg13g2_buf_16] 0]
  puts "$to: $name $old -> sg13g2_buf_16"
}
report_corners "$to clock balanced"

# Hold
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
report_corners "$to hold repaired"

# Delay buffer out of the core clock's tree (after the resizer's edits, which would not see it)
set delay [eco_inst delaybuf_111_core_clk]
set delay_in [[eco_iterm $delay A] getNet]
set delay_out [[eco_iterm $delay X] getNet]
if {[$delay_in getName] ne "delaynet_110_core_clk"} {
  error "$to: delaybuf_111_core_clk is driven by [$delay_in getName], not delaynet_110_core_clk"
}
set moved 0
foreach iterm [$delay_out getITerms] {
  if {[$iterm getInst] ne $delay} {
    $iterm disconnect
    $iterm connect $delay_in
    incr moved
  }
}
odb::dbInst_destroy $delay
if {[llength [$delay_out getITerms]] + [llength [$delay_out getBTerms]] == 0} {
  odb::dbNet_destroy $delay_out
}
puts "$to: delaybuf_111_core_clk taken out, its $moved loads on delaynet_110_core_clk"

# The mend's gates
settings_mend
report_corners "$to mended"
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

# Nets to route: those of the changed cells, the delay buffer's input net, the nets that the last
# round's violation report names, and the nets with a non-default rule
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set reroute [$net getName] 1
    }
  }
}
dict set reroute [$delay_in getName] 1
set report_file $build_dir/reports/$::env(ECO_DRC_REPORT)
set file [open $report_file]
set named 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set reroute $name 1
          incr named
          puts "$to: [$net getName] named in $report_file"
        }
      }
    }
  }
}
close $file
puts "$to: $named signal nets named in $report_file"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set reroute [$net getName] 1
  }
}
set unwired 0
dict for {name value} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "$to: $unwired nets to route"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/${to}_congestion.rpt
set drc_report $build_dir/reports/${to}_drc.rpt
set route_options [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $build_dir/reports/${to}_antennas.rpt
set violations [detailed_route_num_drvs]
puts "$to: $violations routing violations"
if {$violations > 0} {
  error "$to: detailed routing left $violations violations ($drc_report)"
}
global_connect
report_design_area
save_stage $to.odb
