# Reset ports of turmerica_bf

if {$resets_synchronized} {
  # rst_core_n and rst_bus_n are asynchronous to clk_core and are sampled by a two-flop
  # synchronizer, in assertion as well as release.
  # The bound keeps the wire to the first stage within one core cycle, so that a reset reaches
  # its domain a fixed number of cycles after the port changes.
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [get_pins u_reset.u_core_seq.u_sync.stage*/D]
  set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_reset.u_core_seq.u_sync.stage*/D]
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_bus_n] \
    -to [get_pins u_reset.u_bus_seq.u_sync.stage*/D]
  set_false_path -hold -from [get_ports rst_bus_n] -to [get_pins u_reset.u_bus_seq.u_sync.stage*/D]

  # rst_bus_n also asserts the response valids' reset synchronizer asynchronously, which releases
  # it on bus_clk, and rst_core_n is sampled on clk_acq by the FIFO's write side. The same bound
  # holds both wires to one core cycle.
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_bus_n] \
    -to [get_pins u_axi.u_response_reset.stage*/RESET_B]
  set_false_path -hold -from [get_ports rst_bus_n] -to [get_pins u_axi.u_response_reset.stage*/RESET_B]
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [get_pins u_fifo.u_rd_port_sync.stage*/D]
  set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_fifo.u_rd_port_sync.stage*/D]

  # rst_acq_n asserts the write side's reset synchronizer asynchronously, which releases it on
  # clk_acq. The bound holds the assertion wire to one core cycle, like the other resets.
  set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_acq_n] \
    -to [get_pins u_fifo.u_wr_reset.stage*/RESET_B]
  set_false_path -hold -from [get_ports rst_acq_n] -to [get_pins u_fifo.u_wr_reset.stage*/RESET_B]
} else {
  # In test mode the reset ports drive their registers directly and are timed like other inputs
  set_input_delay {*}$core_outside -max 2.6 [get_ports {rst_core_n rst_bus_n}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {rst_core_n rst_bus_n}]
  set_input_delay {*}$acq_outside -max 2.6 [get_ports rst_acq_n]
  set_input_delay {*}$acq_outside -min 0.0 [get_ports rst_acq_n]
}
