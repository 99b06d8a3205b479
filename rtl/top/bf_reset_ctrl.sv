// Core and bus domain resets on clk_core

module bf_reset_ctrl (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_bus_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic core_block,
  output logic core_down,
  output logic bus_rst_n,
  output logic bus_block,
  output logic bus_down
);

  // A coefficient write started as core_down rises is acknowledged 18 cycles later at most
  // (16 in the partition and two register stages), so the core block waits that long and a
  // SLVERR from a core reset always means the write was not done.
  bf_reset_seq #(
    .LEAD (18)
  ) u_core_seq (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .block      (core_block),
    .down       (core_down)
  );

  // The AXI ready flops update every second cycle, so two cycles of down keep the block free of
  // handshakes
  bf_reset_seq #(
    .LEAD (2)
  ) u_bus_seq (
    .clk        (clk_core),
    .rst_port_n (rst_bus_n),
    .test_mode  (test_mode),
    .rst_n      (bus_rst_n),
    .block      (bus_block),
    .down       (bus_down)
  );

endmodule
