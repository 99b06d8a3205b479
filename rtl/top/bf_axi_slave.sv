// AXI4-Lite slave. It holds one write and one read and passes them one at a time, the write
// first, to the register file over a four-phase req/ack handshake. Every bus_clk edge is a
// clk_core edge, so the handshake crosses without synchronizers and each path gets a full core
// period. Ready stays low while either domain is down, and a transfer still waiting on the core
// side when the core domain blocks ends with SLVERR. The response valids are also masked from the
// fall of rst_bus_n on, as AXI asks of a slave during reset.

module bf_axi_slave (
  input  logic        bus_clk,
  input  logic        bus_rst_n,
  input  logic        rst_port_n,
  input  logic        test_mode,
  input  logic        bus_block,
  input  logic        bus_down,
  input  logic        core_block,
  input  logic        core_down,
  input  logic        scan_en,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_full_strobe,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic        w_full_strobe;
  logic [15:0] ar_addr;
  logic        bresp_error;
  logic        rresp_error;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_waiting;
  logic        read_waiting;
  logic        finish;
  logic        issue;
  logic        write_end;
  logic        read_end;
  logic        write_good;
  logic        read_good;
  logic        accept;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        bvalid;
  logic        rvalid;
  logic        response_rst_n;

  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        r_clk;

  // Channel handshakes
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // Transfers not yet passed to the core
  assign write_waiting = (aw_held || aw_take) && (w_held || w_take) && !(req && req_write);
  assign read_waiting  = (ar_held || ar_take) && !(req && !req_write);

  // Core handshake, ignored while the bus domain is blocked
  assign finish     = req && (ack || core_block) && !bus_block;
  assign issue      = !req && !ack && !core_block && !bus_down && (write_waiting || read_waiting);
  assign write_end  = (finish && req_write) || (write_waiting && core_block && !bus_block);
  assign read_end   = (finish && !req_write) || (read_waiting && core_block && !bus_block);
  assign write_good = finish && req_write && ack && !ack_error;
  assign read_good  = finish && !req_write && ack && !ack_error;

  // Channel state after this edge
  assign accept       = !bus_down && !core_down;
  assign aw_held_next = (aw_held || aw_take) && !write_end;
  assign w_held_next  = (w_held || w_take) && !write_end;
  assign ar_held_next = (ar_held || ar_take) && !read_end;
  assign bvalid_next  = (bvalid && !s_axi_bready) || write_end;
  assign rvalid_next  = (rvalid && !s_axi_rready) || read_end;

  always_ff @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      bvalid        <= 1'b0;
      rvalid        <= 1'b0;
      bresp_error   <= 1'b0;
      req           <= 1'b0;
      req_write     <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      ar_held       <= ar_held_next;
      s_axi_awready <= accept && !aw_held_next && !bvalid_next;
      s_axi_wready  <= accept && !w_held_next && !bvalid_next;
      s_axi_arready <= accept && !ar_held_next && !rvalid_next;
      bvalid        <= bvalid_next;
      rvalid        <= rvalid_next;

      if (write_end) begin
        bresp_error <= !write_good;
      end

      if (issue) begin
        req       <= 1'b1;
        req_write <= write_waiting;
      end else if (finish) begin
        req <= 1'b0;
      end
    end
  end

  // Response valids
  // The sequencer resets the valid registers only at the fifth edge of a bus reset, so a reset
  // synchronizer on the port itself masks them from the fall of rst_bus_n on. It runs on bus_clk
  // like the valid registers, so the outputs keep the bus registers' two-cycle timing.
  bf_reset_sync u_response_reset (
    .clk        (bus_clk),
    .rst_n      (rst_port_n),
    .test_mode  (test_mode),
    .rst_sync_n (response_rst_n)
  );

  assign s_axi_bvalid = bvalid && response_rst_n;
  assign s_axi_rvalid = rvalid && response_rst_n;

  // Address and data holding
  bf_clock_gate u_gate_aw (
    .clk         (bus_clk),
    .enable      (aw_take),
    .test_enable (scan_en),
    .gclk        (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= s_axi_awaddr;
    end
  end

  bf_clock_gate u_gate_w (
    .clk         (bus_clk),
    .enable      (w_take),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      w_data        <= '0;
      w_full_strobe <= 1'b0;
    end else begin
      w_data        <= s_axi_wdata;
      w_full_strobe <= s_axi_wstrb == 4'b1111;
    end
  end

  bf_clock_gate u_gate_ar (
    .clk         (bus_clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Read response
  bf_clock_gate u_gate_r (
    .clk         (bus_clk),
    .enable      (read_end),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  always_ff @(posedge r_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      s_axi_rdata <= '0;
      rresp_error <= 1'b0;
    end else begin
      s_axi_rdata <= read_good ? ack_rdata : '0;
      rresp_error <= !read_good;
    end
  end

  assign s_axi_bresp = {bresp_error, 1'b0};
  assign s_axi_rresp = {rresp_error, 1'b0};

  // Request fields, held stable while req is high
  assign req_addr        = req_write ? aw_addr : ar_addr;
  assign req_wdata       = w_data;
  assign req_full_strobe = w_full_strobe;

endmodule
