# Trial of the shot settings mend's gates on an unrouted database of the top (MEND_IN, written to
# MEND_OUT), outside the flow's stages, so that gate-level runs can be made on it; it also lists
# the clock objects that flow/turmerica_bf/settings_eco.tcl edits. Run from the project's root:
#   env DESIGN=turmerica_bf MODE_FIR_VIEWS=build/mode_fir MEND_IN=... MEND_OUT=... \
#     openroad -no_init -exit flow/turmerica_bf/eco/settings_mend_trial.tcl
source flow/scripts/common.tcl
source flow/turmerica_bf/settings_mend.tcl
set to mend_test
read_corners
read_db $::env(MEND_IN)
settings_mend
foreach name {clkbuf_3_0_0_u_engine.u_sequencer.settings_clk clkbuf_3_1_0_u_engine.u_sequencer.settings_clk delaybuf_111_core_clk u_engine.u_recombine.u_datapath_gate.u_icg} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { puts "mend_test: no $name" } else { puts "mend_test: $name [[$inst getMaster] getName]" }
}
set delay [[ord::get_db_block] findInst delaybuf_111_core_clk]
if {$delay ne "NULL"} {
  puts "mend_test: delaybuf_111_core_clk driven by [[[$delay findITerm A] getNet] getName]"
}
write_db $::env(MEND_OUT)
