# The shot settings mend's gates on a database of the top laid out from the RTL before the mend
# (see flow/turmerica_bf/settings_eco.tcl, which sources this file and calls settings_mend).
# ::to names the stage in messages. Every object that the mend reads must exist, or it fails.

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$::to: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$::to: [$inst getName]/$pin is missing or unconnected"
  }
  return $iterm
}

# The one register of the register file whose name starts with NAME
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "u_regs.$name" [$inst getName]] == 0 && [[$inst getMaster] findMTerm Q] ne "NULL"} {
      set rest [string range [$inst getName] [string length "u_regs.$name"] end]
      if {$rest eq "" || ![regexp {^[A-Za-z0-9_]} $rest]} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "$::to: [llength $found] registers named u_regs.$name: [lmap inst $found {$inst getName}]"
  }
  return [lindex $found 0]
}

proc eco_gate {name master inputs output near} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "$::to: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block settings_eco_n_[string range $name 13 end]]
  [$inst findITerm [lindex $output 0]] connect $out
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $out
}

proc settings_mend {} {
  set to $::to
  set settings_gate [eco_inst u_engine.u_sequencer.u_settings_gate.u_icg]
  set shot_start [[eco_iterm $settings_gate GATE] getNet]
  set len_gate [eco_inst u_regs.u_gate_shot_len.u_icg]
  set cfg_gate [eco_inst u_regs.u_gate_shot_cfg.u_icg]
  set len_iterm [eco_iterm $len_gate GATE]
  set cfg_iterm [eco_iterm $cfg_gate GATE]
  set len_write [$len_iterm getNet]
  set cfg_write [$cfg_iterm getNet]
  set orphan [[eco_iterm [eco_register orphan] Q] getNet]
  set ack_error [eco_register ack_error]
  set error_iterm [eco_iterm $ack_error D]
  set error_d [$error_iterm getNet]
  puts "$to: shot_start [$shot_start getName], shot_len_write [$len_write getName],\
    shot_cfg_write [$cfg_write getName], orphan [$orphan getName], [$ack_error getName] D [$error_d getName]"

  set not_start [eco_gate settings_eco_not_start sg13g2_inv_1 [list A $shot_start] Y $settings_gate]
  $len_iterm disconnect
  $len_iterm connect [eco_gate settings_eco_len sg13g2_and2_1 [list A $len_write B $not_start] X $len_gate]
  $cfg_iterm disconnect
  $cfg_iterm connect [eco_gate settings_eco_cfg sg13g2_and2_1 [list A $cfg_write B $not_start] X $cfg_gate]
  set either [eco_gate settings_eco_either sg13g2_or2_1 [list A $len_write B $cfg_write] X $ack_error]
  set kept [eco_gate settings_eco_kept sg13g2_nor2_1 [list A $not_start B $orphan] Y $ack_error]
  set refused [eco_gate settings_eco_refused sg13g2_and2_1 [list A $either B $kept] X $ack_error]
  $error_iterm disconnect
  $error_iterm connect [eco_gate settings_eco_error sg13g2_or2_1 [list A $error_d B $refused] X $ack_error]
}
