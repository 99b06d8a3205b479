# Repair constraints of turmerica_bf
#
# The flow's stages load the slow and the fast corner in one session, so that each repair protects
# both. The timer keeps one source latency per mode for a generated clock, not one per corner, so
# under the flow constraints the divided bus clock took one corner's latency at both, and the
# repairs saw misses that no corner has (runs/repair_per_corner.rst). These constraints time the
# same paths as the flow constraints, with the bus registers on core_clk through their gate,
# which the timer propagates per corner: each corner then has its own latency everywhere. The
# paths that bus_clk gives two core cycles get them by multicycle paths. The placement stages and
# the sign-off modes keep the generated clock.
set core_period 7.518
set core_setup_uncertainty 0.226
set bus_clock_divided 0
set resets_synchronized 1
set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir clocks.sdc]

# Test mode off, as in the flow constraints
set_case_analysis 0 [get_ports test_mode]

# Bus registers
# Every register and clock gate behind the bus clock gate, found by walking its clock net through
# the tree's buffers and the bus's own clock gates.
proc bus_clock_loads {} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst u_bus_clock.u_gate.u_icg] findITerm GCLK] getNet]]
  set loads {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set follow 1
      } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        set follow 1
        lappend loads [$inst getName]
      } else {
        set follow 0
        lappend loads [$inst getName]
      }
      if {$follow} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $loads
}
set bus_registers {}
foreach name [bus_clock_loads] {
  lappend bus_registers [get_cells [string map {[ \[ ] \]} $name]]
}
if {![llength $bus_registers]} {
  error "repair.sdc: no register behind the bus clock gate"
}
puts "repair.sdc: [llength $bus_registers] bus registers and clock gates"

# Ports
# The AXI ports are timed from the core clock's mean arrival, as the shift mode times them. Their
# hold is then the shift mode's, which is tighter than the functional mode's, where the bus
# clock's reconvergence credit reaches the ports too; the flow constraints' 0.2 ns of extra AXI
# input hold margin, which stands for the shift mode there, is therefore left out.
set axi_clock core_clk
set axi_input_budget 7.5
set axi_output_budget 6.8
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir resets.sdc]
source [file join $constraint_dir crossings.sdc]

# Two core cycles where bus_clk gives them
# bus_clk rises on every second core_clk edge, since the gate's enable (bus_phase) alternates on
# every cycle outside the bus reset, which the testbench checks on every run.
set_multicycle_path -setup 2 -from $bus_registers -to $bus_registers
set_multicycle_path -hold 1 -from $bus_registers -to $bus_registers
set_multicycle_path -setup 2 -from $axi_inputs -to $bus_registers
set_multicycle_path -hold 1 -from $axi_inputs -to $bus_registers
set_multicycle_path -setup 2 -from $bus_registers -to $axi_outputs
set_multicycle_path -hold 1 -from $bus_registers -to $axi_outputs

# Scan enable, as in the flow constraints
set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 5 -from [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_ports scan_en] -to [get_clocks acq_clk]
