// Top-level testbench of turmerica_bf

`timescale 1ns/1ps

module turmerica_bf_tb;

  import turmerica_model_pkg::*;

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 7.518;
  real   acq_period = 50.0;
  real   acq_phase = 0.0;
  bit    settings_ready = 1'b0;

  logic clk_core = 1'b0;
  logic clk_acq = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    acq_phase = real'($urandom_range(49_999, 1)) / 1000.0;
    settings_ready = 1'b1;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(acq_phase);
        forever #(acq_period / 2.0) clk_acq = ~clk_acq;
      end
    join_none
  end

  // Ports of the design
  logic         rst_core_n = 1'b0;
  logic         rst_bus_n = 1'b0;
  logic         rst_acq_n = 1'b0;
  logic         acq_valid;
  logic         acq_ready;
  logic         acq_first;
  logic [191:0] acq_data;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         shot_trig = 1'b0;
  logic         irq;
  logic         bus_phase;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;

  turmerica_bf dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_acq       (clk_acq),
    .rst_acq_n     (rst_acq_n),
    .acq_valid     (acq_valid),
    .acq_ready     (acq_ready),
    .acq_first     (acq_first),
    .acq_data      (acq_data),
    .rst_bus_n     (rst_bus_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .shot_trig     (shot_trig),
    .irq           (irq),
    .bus_phase     (bus_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  turmerica_axi_master host (
    .clk       (clk_core),
    .bus_phase (bus_phase),
    .rst_bus_n (rst_bus_n),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  turmerica_acq_driver source (
    .clk       (clk_acq),
    .acq_valid (acq_valid),
    .acq_ready (acq_ready),
    .acq_first (acq_first),
    .acq_data  (acq_data)
  );

  // A partition of its own, driven at its ports with what the top never sends: BIST starts
  // inside a frame and around the end of a run. Its clock is clk_core, gated off unless a test
  // uses it.
  logic        partition_clk;
  logic        partition_rst_n = 1'b0;
  logic        partition_smp_valid = 1'b0;
  logic        partition_smp_first = 1'b0;
  logic [63:0] partition_smp_data = '0;
  logic        partition_flt_valid;
  logic [1:0]  partition_flt_mode;
  logic [23:0] partition_flt_data;
  logic        partition_flt_ovf;
  logic        partition_coef_ack;
  logic [15:0] partition_coef_rdata;
  logic        partition_bist_start = 1'b0;
  logic        partition_bist_done;
  logic [3:0]  partition_bist_fail;
  logic [1:0]  partition_scan_out;

  mode_fir partition_dut (
    .clk_core   (partition_clk),
    .rst_core_n (partition_rst_n),
    .smp_valid  (partition_smp_valid),
    .smp_first  (partition_smp_first),
    .smp_data   (partition_smp_data),
    .flt_valid  (partition_flt_valid),
    .flt_mode   (partition_flt_mode),
    .flt_data   (partition_flt_data),
    .flt_ovf    (partition_flt_ovf),
    .coef_req   (1'b0),
    .coef_we    (1'b0),
    .coef_addr  (11'd0),
    .coef_wdata (16'd0),
    .coef_ack   (partition_coef_ack),
    .coef_rdata (partition_coef_rdata),
    .cfg_shift  (5'd0),
    .bist_start (partition_bist_start),
    .bist_done  (partition_bist_done),
    .bist_fail  (partition_bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (partition_scan_out)
  );

  bit   partition_running = 1'b0;
  bit   partition_gate = 1'b0;
  bit   partition_reset_on = 1'b1;
  event partition_drive;

  always @(negedge clk_core) begin
    partition_gate <= partition_running;
  end

  assign partition_clk = clk_core && partition_gate;

  // Driven from a module process for the reason given at reset_drive
  always @(partition_drive) begin
    partition_rst_n = !partition_reset_on;
  end

  // Cycle n of the partition runs from its rising edge n to edge n + 1. Outputs are taken at the
  // falling edge in between.
  longint     partition_edges = 0;
  longint     partition_done_cycle = -1;
  logic [3:0] partition_done_fail;
  bit         partition_fail_held = 1'b0;
  logic [3:0] partition_fail_value;

  // bist_fail holds from bist_done until the next bist_start or reset. Inputs are taken at the
  // edge that samples them, because the test changes them at the falling edge.
  always @(posedge partition_clk) begin
    partition_edges++;
    if (!partition_rst_n || partition_bist_start) begin
      partition_fail_held = 1'b0;
    end
  end

  always @(negedge partition_clk) begin
    if (partition_rst_n && partition_fail_held && partition_bist_fail !== partition_fail_value) begin
      fail($sformatf("partition bist_fail went from %04b to %04b after bist_done with no bist_start",
                     partition_fail_value, partition_bist_fail));
      partition_fail_held = 1'b0;
    end
    if (partition_rst_n && partition_bist_done) begin
      partition_done_cycle = partition_edges;
      partition_done_fail  = partition_bist_fail;
      partition_fail_held  = 1'b1;
      partition_fail_value = partition_bist_fail;
    end
  end

  turmerica_model model = new();

  // Results
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic string response_name(int response);
    case (response)
      0:       return "OKAY";
      1:       return "EXOKAY";
      2:       return "SLVERR";
      3:       return "DECERR";
      default: return "no response (bus reset)";
    endcase
  endfunction

  // Core-domain monitors
  typedef enum int {BUS_RESET, BUS_WAKE, BUS_RUN} bus_state_t;

  bit         monitors_on = 1'b0;
  logic [5:0] bus_low = '0;
  bus_state_t bus_state = BUS_RESET;
  int         wake_cycles = 0;
  bit         last_bus_phase = 1'b0;
  bit         b_held = 1'b0;
  logic [1:0] b_held_resp;
  bit         r_held = 1'b0;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;
  longint     aw_count = 0;
  longint     w_count = 0;
  longint     b_count = 0;
  longint     ar_count = 0;
  longint     r_count = 0;
  bit         last_irq = 1'b0;
  realtime    irq_rise_time = 0.0;

  // Edges of clk_core, and of the handshakes on each channel
  longint     core_edges = 0;
  longint     aw_accept_edge = 0;
  longint     w_accept_edge = 0;
  longint     ar_accept_edge = 0;
  longint     b_accept_edge = 0;
  longint     r_accept_edge = 0;

  // Edges since a reset port fell. An edge at the very time of the fall is not counted, because the
  // design may sample the port on either side of it.
  realtime    core_port_fall = -1.0e9;
  realtime    bus_port_fall = -1.0e9;
  int         core_held_edges = 0;
  int         bus_held_edges = 0;

  always @(negedge rst_core_n) core_port_fall = $realtime;
  always @(negedge rst_bus_n) bus_port_fall = $realtime;

  always @(posedge clk_core) begin
    core_edges++;
    bus_low  = {bus_low[4:0], !rst_bus_n};
    core_held_edges = (!rst_core_n && $realtime > core_port_fall) ? core_held_edges + 1 : 0;
    bus_held_edges  = (!rst_bus_n && $realtime > bus_port_fall) ? bus_held_edges + 1 : 0;

    if (irq && !last_irq) begin
      irq_rise_time = $realtime;
    end
    last_irq = irq;

    // Readies low from the fourth cycle after a fall, which ends at the fifth counted edge
    if (monitors_on && (core_held_edges >= 5 || bus_held_edges >= 5)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        string accepted;
        accepted = "";
        if (bus_phase && (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready ||
                          s_axi_arvalid && s_axi_arready)) begin
          accepted = ", a transfer accepted";
        end
        fail($sformatf("AXI ready high in cycle %0d after a reset fell%s (awready %0b wready %0b arready %0b, core reset %0b bus reset %0b)",
                       (core_held_edges > bus_held_edges ? core_held_edges : bus_held_edges) - 1, accepted,
                       s_axi_awready, s_axi_wready, s_axi_arready, core_held_edges >= 5, bus_held_edges >= 5));
      end
    end
    // AXI has the slave drive BVALID and RVALID low during reset, so from the first edge after
    // ARESETn falls (an edge within 1 ns of the fall may still see them)
    if (monitors_on && !rst_bus_n && $realtime - bus_port_fall >= 1.0) begin
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("bvalid %0b or rvalid %0b high at clk_core edge %0d of the bus reset", s_axi_bvalid, s_axi_rvalid,
                       bus_held_edges));
      end
    end
    if (monitors_on && &bus_low[5:1]) begin
      if (bus_phase) begin
        fail("bus_phase high during the bus reset");
      end
    end

    // Bus phase
    case (bus_state)
      BUS_RESET: begin
        if (!bus_low[0]) begin
          bus_state = BUS_WAKE;
          wake_cycles = 0;
        end
      end
      BUS_WAKE: begin
        if (bus_low[0]) begin
          bus_state = BUS_RESET;
        end else if (bus_phase) begin
          bus_state = BUS_RUN;
        end else begin
          wake_cycles++;
          if (wake_cycles > 8 && monitors_on) begin
            fail("bus_phase did not rise within 8 cycles of the bus reset release");
            bus_state = BUS_RUN;
          end
        end
      end
      BUS_RUN: begin
        if (bus_low[0]) begin
          bus_state = BUS_RESET;
        end else if (monitors_on && bus_phase == last_bus_phase) begin
          fail($sformatf("bus_phase did not alternate (stayed %0b)", bus_phase));
        end
      end
    endcase
    last_bus_phase = bus_phase;

    if (bus_state != BUS_RUN) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      b_held   = 1'b0;
      r_held   = 1'b0;
    end else if (bus_phase && monitors_on) begin
      // Response channels keep their payload until taken
      if (b_held && (!s_axi_bvalid || s_axi_bresp != b_held_resp)) begin
        fail("write response changed before it was taken");
      end
      if (r_held && (!s_axi_rvalid || s_axi_rresp != r_held_resp || s_axi_rdata != r_held_data)) begin
        fail("read response changed before it was taken");
      end
      b_held      = s_axi_bvalid && !s_axi_bready;
      b_held_resp = s_axi_bresp;
      r_held      = s_axi_rvalid && !s_axi_rready;
      r_held_resp = s_axi_rresp;
      r_held_data = s_axi_rdata;

      // One write and one read at a time
      if (s_axi_awvalid && s_axi_awready) begin
        if (aw_count != b_count) begin
          fail("write address accepted before the previous write response was taken");
        end
        aw_count++;
        aw_accept_edge = core_edges;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (ar_count != r_count) begin
          fail("read address accepted before the previous read response was taken");
        end
        ar_count++;
        ar_accept_edge = core_edges;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count++;
        w_accept_edge = core_edges;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
        b_accept_edge = core_edges;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
        r_accept_edge = core_edges;
      end
      if (b_count > aw_count || b_count > w_count) begin
        fail("write response without a complete write");
        b_count = aw_count < w_count ? aw_count : w_count;
      end
      if (w_count > b_count + 1) begin
        fail("write data accepted for a second write while the first is held");
        w_count = b_count + 1;
      end
      if (r_count > ar_count) begin
        fail("read response without a read address");
        r_count = ar_count;
      end
    end
  end

  // Acquisition monitors
  realtime core_reset_fall = -1.0e9;
  realtime acq_reset_fall = -1.0e9;
  realtime last_release = -1.0e9;
  bit      expect_ready = 1'b0;
  longint  ready_low_count = 0;

  // acq_ready is registered on clk_acq, and a core reset alone leaves the acquisition domain
  // running, so while rst_acq_n is high it changes only at clk_acq edges
  realtime acq_edge_time = -1.0e9;

  always @(posedge clk_acq) begin
    acq_edge_time = $realtime;
  end

  always @(acq_ready) begin
    if (monitors_on && !test_mode && rst_acq_n && $realtime != acq_edge_time) begin
      fail($sformatf("acq_ready changed to %0b %0.3f ns after a clk_acq edge with rst_acq_n high", acq_ready,
                     $realtime - acq_edge_time));
    end
  end

  always @(posedge clk_acq) begin
    if (monitors_on) begin
      if (!rst_acq_n && acq_ready) begin
        fail($sformatf("acq_ready high %0.3f ns into the acquisition reset", $realtime - acq_reset_fall));
      end
      // Four clk_acq periods carry the core reset over to the write side
      if (!rst_core_n && $realtime - core_reset_fall >= 200.0 && acq_ready) begin
        fail("acq_ready high 200 ns into the core reset");
      end
      if (expect_ready && rst_acq_n && rst_core_n && $realtime - last_release > 1000.0 && !acq_ready) begin
        fail("acq_ready low where the FIFO cannot be full");
      end
      if (!acq_ready && rst_acq_n && rst_core_n) begin
        ready_low_count++;
      end
    end
  end

  // Reset ports and test_mode follow these flags. Verilator lets a write from class code reach the
  // design's asynchronous logic only at the next clock edge, and in a gate netlist some of that
  // logic not even then, so a module process drives the ports instead.
  bit   core_reset_on = 1'b1;
  bit   bus_reset_on = 1'b1;
  bit   acq_reset_on = 1'b1;
  bit   test_mode_on = 1'b0;
  event reset_drive;

  always @(reset_drive) begin
    rst_core_n = !core_reset_on;
    rst_bus_n  = !bus_reset_on;
    rst_acq_n  = !acq_reset_on;
    test_mode  = test_mode_on;
  end

  // Design assertions held off through the power-up reset. The domain resets are registers, so
  // from a random start their disable iff sees a random value until the port reset has reached
  // them. Verilator rejects assertion control in class code, so it stays in this module.
  initial begin
    $assertoff;
    wait (monitors_on);
    $asserton;
  end

  // Test sequences live in a class: Verilator compiles its methods once instead of inlining every call
  class turmerica_bench;

    // Resets
    task automatic drive_resets();
      -> reset_drive;
      #0.001;
      -> reset_drive;
    endtask

    task automatic reset_pulse(bit core, bit bus, bit acq, realtime length = RESET_NS);
      if (core) begin
        core_reset_on = 1'b1;
        core_reset_fall = $realtime;
      end
      if (bus) bus_reset_on = 1'b1;
      if (acq) begin
        acq_reset_on = 1'b1;
        acq_reset_fall = $realtime;
      end
      drive_resets();
      #(length - 0.001);
      if (core) core_reset_on = 1'b0;
      if (bus) bus_reset_on = 1'b0;
      if (acq) acq_reset_on = 1'b0;
      drive_resets();
      last_release = $realtime;
      if (core) begin
        model.reset_core();
        model_skip_log();
      end
    endtask

    // Cycles of clk_core
    task automatic cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask


    // Register access through the host's request queues
    task automatic bus_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output int response);
      longint id;
      id = host.ask_write(address, data, strobe);
      wait (host.writes_done >= id);
      response = host.write_results[id];
      host.write_results.delete(id);
    endtask

    task automatic bus_read(logic [15:0] address, output logic [31:0] data, output int response);
      longint id;
      id = host.ask_read(address);
      wait (host.reads_done >= id);
      data = host.read_values[id];
      response = host.read_results[id];
      host.read_values.delete(id);
      host.read_results.delete(id);
    endtask

    task automatic write_expect(logic [15:0] address, logic [31:0] data, int expected,
                                logic [3:0] strobe = 4'b1111, string what = "");
      int response;
      bus_write(address, data, strobe, response);
      if (response != expected) begin
        fail($sformatf("write 0x%04h = 0x%08h strobe %04b %s: %s, expected %s", address, data, strobe, what,
                       response_name(response), response_name(expected)));
      end
    endtask

    task automatic read_expect(logic [15:0] address, logic [31:0] expected_data, int expected = RESP_OKAY,
                               string what = "");
      logic [31:0] data;
      int response;
      bus_read(address, data, response);
      if (response != expected) begin
        fail($sformatf("read 0x%04h %s: %s, expected %s", address, what, response_name(response),
                       response_name(expected)));
      end else if (expected == RESP_OKAY && data !== expected_data) begin
        fail($sformatf("read 0x%04h %s: 0x%08h, expected 0x%08h", address, what, data, expected_data));
      end
    endtask

    task automatic read_value(logic [15:0] address, output logic [31:0] data);
      int response;
      bus_read(address, data, response);
      if (response != RESP_OKAY) begin
        fail($sformatf("read 0x%04h: %s", address, response_name(response)));
      end
    endtask

    function automatic logic [31:0] sign_extend(shortint value);
      return {{16{value[15]}}, value};
    endfunction

    // Model side of a write that the design accepted
    function automatic void apply_write(logic [15:0] address, logic [31:0] data);
      if (address >= ADDR_COEF) begin
        model.coef[(address - ADDR_COEF) / 'h800][((address - ADDR_COEF) % 'h800) / 4] = data[15:0];
      end else if (address >= ADDR_MODE && address < ADDR_MODE + 64) begin
        model.order[(address - ADDR_MODE) / 4] = data[4:0];
        model.phase[(address - ADDR_MODE) / 4] = data[12:8];
      end else if (address >= ADDR_R && address < ADDR_R + 128) begin
        model.r_table[(address - ADDR_R) / 4] = data[15:0];
      end else if (address >= ADDR_T && address < ADDR_T + 128) begin
        model.t_table[(address - ADDR_T) / 4] = data[15:0];
      end else if (address >= ADDR_GAIN && address < ADDR_GAIN + 128) begin
        model.gain[(address - ADDR_GAIN) / 4] = data[15:0];
      end else begin
        case (address)
          ADDR_SHOT_LEN:   model.shot_len = int'(data[15:0]);
          ADDR_SHOT_CFG:   model.set_shot_cfg(data);
          ADDR_IRQ_ENABLE: model.irq_enable = data[1:0];
          ADDR_ACQ_DROP:   model.acq_drop = 0;
          ADDR_FLAGS:      model.flags &= ~data[4:0];
          default: ;
        endcase
      end
    endfunction

    // Value of a configuration register as the model holds it
    function automatic logic [31:0] expected_value(logic [15:0] address);
      if (address >= ADDR_COEF) begin
        return sign_extend(model.coef[(address - ADDR_COEF) / 'h800][((address - ADDR_COEF) % 'h800) / 4]);
      end
      if (address >= ADDR_MODE && address < ADDR_MODE + 64) return model.mode_word((address - ADDR_MODE) / 4);
      if (address >= ADDR_R && address < ADDR_R + 128) return sign_extend(model.r_table[(address - ADDR_R) / 4]);
      if (address >= ADDR_T && address < ADDR_T + 128) return sign_extend(model.t_table[(address - ADDR_T) / 4]);
      if (address >= ADDR_GAIN && address < ADDR_GAIN + 128) return sign_extend(model.gain[(address - ADDR_GAIN) / 4]);
      case (address)
        ADDR_SHOT_LEN:   return 32'(model.shot_len);
        ADDR_SHOT_CFG:   return model.shot_cfg_word();
        ADDR_IRQ_ENABLE: return 32'(model.irq_enable);
        ADDR_ACQ_DROP:   return 32'(model.acq_drop);
        ADDR_FLAGS:      return 32'(model.flags);
        default:         return 32'h0;
      endcase
    endfunction

    task automatic config_write(logic [15:0] address, logic [31:0] data);
      write_expect(address, data, RESP_OKAY);
      apply_write(address, data);
    endtask

    task automatic config_check(logic [15:0] address, string what = "");
      read_expect(address, expected_value(address), RESP_OKAY, what);
    endtask

    // Every table, gain and mode register
    task automatic write_tables();
      for (int s = 0; s < SEGMENTS; s++) config_write(ADDR_GAIN + 16'(4 * s), sign_extend(model.gain[s]));
      for (int i = 0; i < 32; i++) config_write(ADDR_T + 16'(4 * i), sign_extend(model.t_table[i]));
      for (int i = 0; i < 32; i++) config_write(ADDR_R + 16'(4 * i), sign_extend(model.r_table[i]));
      for (int m = 0; m < MODES; m++) config_write(ADDR_MODE + 16'(4 * m), model.mode_word(m));
    endtask

    task automatic check_tables(string what);
      for (int s = 0; s < SEGMENTS; s++) config_check(ADDR_GAIN + 16'(4 * s), what);
      for (int i = 0; i < 32; i++) config_check(ADDR_T + 16'(4 * i), what);
      for (int i = 0; i < 32; i++) config_check(ADDR_R + 16'(4 * i), what);
      for (int m = 0; m < MODES; m++) config_check(ADDR_MODE + 16'(4 * m), what);
    endtask

    task automatic write_shot_config();
      config_write(ADDR_SHOT_LEN, 32'(model.shot_len));
      config_write(ADDR_SHOT_CFG, model.shot_cfg_word());
    endtask

    // One mode at a time, with valid held high from write to write
    task automatic load_coefficients(int first_tap, int tap_count);
      for (int m = 0; m < MODES; m++) begin
        stream_write_addresses.delete();
        stream_write_values.delete();
        for (int t = first_tap; t < first_tap + tap_count; t++) begin
          stream_write_addresses.push_back(coef_address(m, t));
          stream_write_values.push_back(sign_extend(model.coef[m][t]));
        end
        stream_writes();
        check_stream_writes("coefficient load");
      end
    endtask

    function automatic void check_stream_writes(string what);
      foreach (stream_write_addresses[i]) begin
        if (i >= stream_write_responses.size() || stream_write_responses[i] != RESP_OKAY) begin
          fail($sformatf("%s: write 0x%04h not OKAY", what, stream_write_addresses[i]));
          return;
        end
      end
    endfunction

    function automatic void check_stream_reads(string what);
      foreach (stream_read_addresses[i]) begin
        if (i >= stream_read_responses.size() || stream_read_responses[i] != RESP_OKAY) begin
          fail($sformatf("%s: read 0x%04h not OKAY", what, stream_read_addresses[i]));
          return;
        end
        if (stream_read_values[i] !== expected_value(stream_read_addresses[i])) begin
          fail($sformatf("%s: read 0x%04h gave %08h, expected %08h", what, stream_read_addresses[i],
                         stream_read_values[i], expected_value(stream_read_addresses[i])));
        end
      end
    endfunction

    // Register state after a core reset. A beat left over from interrupted traffic can still be dropped
    // after the reset, so with_drop is then off.
    task automatic check_reset_values(string what, bit with_drop = 1'b1);
      read_expect(ADDR_CTRL, 0, RESP_OKAY, {what, " CTRL"});
      read_expect(ADDR_STATUS, 0, RESP_OKAY, {what, " STATUS"});
      read_expect(ADDR_FLAGS, 0, RESP_OKAY, {what, " FLAGS"});
      if (with_drop) read_expect(ADDR_ACQ_DROP, 0, RESP_OKAY, {what, " ACQ_DROP"});
      read_expect(ADDR_SHOT_LEN, 256, RESP_OKAY, {what, " SHOT_LEN"});
      read_expect(ADDR_SHOT_CFG, 0, RESP_OKAY, {what, " SHOT_CFG"});
      read_expect(ADDR_SHOT_COUNT, 0, RESP_OKAY, {what, " SHOT_COUNT"});
      read_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, {what, " IRQ_STATUS"});
      read_expect(ADDR_IRQ_ENABLE, 0, RESP_OKAY, {what, " IRQ_ENABLE"});
      read_expect(ADDR_BIST_CTRL, 0, RESP_OKAY, {what, " BIST_CTRL"});
      read_expect(ADDR_BIST_FAIL, 0, RESP_OKAY, {what, " BIST_FAIL"});
      for (int s = 0; s < SEGMENTS; s++) read_expect(ADDR_GAIN + 16'(4 * s), 32'h1000, RESP_OKAY, {what, " GAIN"});
      for (int i = 0; i < 32; i++) read_expect(ADDR_T + 16'(4 * i), 0, RESP_OKAY, {what, " T"});
      for (int i = 0; i < 32; i++) read_expect(ADDR_R + 16'(4 * i), 0, RESP_OKAY, {what, " R"});
      for (int m = 0; m < MODES; m++) read_expect(ADDR_MODE + 16'(4 * m), 0, RESP_OKAY, {what, " MODE"});
      if (irq) fail({what, ": irq high after the core reset"});
    endtask

    // Interrupts
    task automatic wait_irq(realtime limit_ns, string what, output bit seen);
      realtime start;
      start = $realtime;
      seen = 1'b0;
      while ($realtime - start < limit_ns) begin
        @(posedge clk_core);
        if (irq) begin
          seen = 1'b1;
          return;
        end
      end
      fail($sformatf("no interrupt within %0.0f ns: %s", limit_ns, what));
    endtask

    task automatic acknowledge_irq(logic [31:0] expected_status, string what);
      read_expect(ADDR_IRQ_STATUS, expected_status, RESP_OKAY, {what, " IRQ_STATUS"});
      write_expect(ADDR_IRQ_STATUS, expected_status, RESP_OKAY);
      cycles(4);
      if (irq) fail({what, ": irq still high after IRQ_STATUS was cleared"});
      read_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, {what, " IRQ_STATUS after clear"});
    endtask

    // Acquisition
    int log_index = 0;

    function automatic void model_skip_log();
      log_index = source.log_time.size();
    endfunction

    // Accepted beats from start on into the model, returning where the log ends
    function automatic int feed_model(turmerica_model target, int start);
      for (int i = start; i < source.log_time.size(); i++) begin
        target.accept_beat(source.log_first[i], source.log_data[i], source.log_time[i]);
      end
      return source.log_time.size();
    endfunction

    function automatic logic [383:0] random_instant();
      logic [383:0] instant;
      for (int s = 0; s < SEGMENTS; s++) instant[12*s +: 12] = 12'($urandom);
      return instant;
    endfunction

    function automatic logic [383:0] constant_instant(int value);
      logic [383:0] instant;
      for (int s = 0; s < SEGMENTS; s++) instant[12*s +: 12] = 12'(value);
      return instant;
    endfunction

    function automatic void queue_instant(logic [383:0] instant, realtime earliest);
      source.push(1'b1, instant[191:0], earliest);
      source.push(1'b0, instant[383:192], earliest);
    endfunction

    // One instant every spacing_ns from start_ns, or back to back for a spacing of 0
    function automatic void queue_instants(logic [383:0] instants [$], realtime start_ns, realtime spacing_ns);
      foreach (instants[i]) queue_instant(instants[i], start_ns + spacing_ns * i);
    endfunction

    task automatic wait_source_idle(realtime limit_ns = 200_000.0);
      realtime start;
      start = $realtime;
      while (!source.idle()) begin
        @(posedge clk_acq);
        if ($realtime - start > limit_ns) begin
          fail("acquisition beats not accepted");
          source.flush();
          return;
        end
      end
    endtask

    // Triggers keep clear of first beats by the guard on both sides
    realtime trigger_time = 0.0;
    realtime pulse_time = 0.0;

    task automatic pulse_trigger();
      source.hold = 1'b1;
      while (source.presented) @(posedge clk_acq);
      while ($realtime < source.last_first_time + TRIGGER_GUARD_NS + 25.0) @(posedge clk_core);
      @(posedge clk_core);
      #0.5;
      shot_trig = 1'b1;
      @(posedge clk_core);
      pulse_time = $realtime;
      @(posedge clk_core);
      #0.5;
      shot_trig = 1'b0;
      source.hold_until = pulse_time + TRIGGER_GUARD_NS + 25.0;
      source.hold = 1'b0;
    endtask

    task automatic trigger_shot();
      pulse_trigger();
      trigger_time = pulse_time;
    endtask

    // A trigger that the design must ignore
    task automatic lost_trigger();
      pulse_trigger();
      model.flags[FLAG_TRIG_LOST] = 1'b1;
    endtask

    // Map
    task automatic clear_map(bit wait_done = 1'b1);
      logic [31:0] data;
      write_expect(ADDR_CTRL, 32'h1, RESP_OKAY, 4'b1111, "CTRL.CLEAR");
      model.clear_map();
      if (!wait_done) return;
      for (int i = 0; i < 400; i++) begin
        read_value(ADDR_CTRL, data);
        if (data == 0) return;
      end
      fail("map clear did not finish");
    endtask

    task automatic check_map(string what, int first_bin = 0, int bin_count = BINS);
      logic [31:0] data;
      int response;
      int mismatches;
      if (!model.map_known) begin
        fail({what, ": bench error, the map was not cleared since power-up, BIST or a cut shot"});
        return;
      end
      mismatches = 0;
      for (int b = first_bin; b < first_bin + bin_count; b++) begin
        for (int w = 0; w < 4; w++) begin
          bus_read(map_address(b, w), data, response);
          if (response != RESP_OKAY) begin
            fail($sformatf("%s: map read bin %0d word %0d got %s", what, b, w, response_name(response)));
            mismatches++;
          end else if (data !== model.map_word(b, w)) begin
            mismatches++;
            if (mismatches <= 6) begin
              fail($sformatf("%s: map bin %0d sectors %0d..%0d = %08h, model %08h", what, b, 4 * w, 4 * w + 3,
                             data, model.map_word(b, w)));
            end
          end
          if (mismatches > 40) break;
        end
        if (mismatches > 40) break;
      end
      if (mismatches > 0) begin
        fail($sformatf("%s: %0d map words differ from the model", what, mismatches));
      end
    endtask

    // Shots
    function automatic int bit_length(longint value);
      int length;
      length = 0;
      while (value > 0) begin
        value = value >> 1;
        length++;
      end
      return length;
    endfunction

    // FIR and map shifts for an informative shot. The FIR peak ends fir_margin bits above the 24-bit range,
    // and the largest sector value maps to about map_peak.
    function automatic void choose_shifts(logic [383:0] instants [$], int fir_margin, real map_peak);
      turmerica_model trial;
      trial = model.copy();
      trial.fir_shift = 0;
      trial.map_shift = 0;
      trial.run_shot(instants);
      model.fir_shift = bit_length(trial.peak_fir_sum) - 23 + fir_margin;
      if (model.fir_shift < 0) model.fir_shift = 0;
      if (model.fir_shift > 31) model.fir_shift = 31;
      trial = model.copy();
      trial.map_shift = 0;
      trial.run_shot(instants);
      model.map_shift = bit_length(longint'(real'(trial.peak_sector_sum) / map_peak));
      if (model.map_shift > 63) model.map_shift = 63;
    endfunction

    task automatic random_config(int t_range = 8192);
      for (int s = 0; s < SEGMENTS; s++) model.gain[s] = 16'($urandom);
      for (int i = 0; i < 32; i++) model.t_table[i] = 16'($urandom_range(2 * t_range, 0) - t_range);
      for (int i = 0; i < 32; i++) model.r_table[i] = 16'($urandom);
      for (int m = 0; m < MODES; m++) begin
        model.order[m] = 5'($urandom);
        model.phase[m] = 5'($urandom);
      end
      for (int m = 0; m < MODES; m++) begin
        for (int t = 0; t < TAPS; t++) model.coef[m][t] = 16'($urandom);
      end
    endtask

    task automatic wait_shot_done(realtime limit_ns, string what);
      bit seen;
      wait_irq(limit_ns, what, seen);
      if (seen) acknowledge_irq(32'h1, what);
    endtask

    // Compares the last shot with the model
    task automatic check_shot(string what, int first_bin = 0, int bin_count = BINS);
      logic [383:0] instants [$];
      string problem;
      int taken;
      log_index = feed_model(model, log_index);
      taken = model.take_shot(trigger_time, instants, problem);
      if (problem != "") fail({what, ": bench error, ", problem});
      if (taken != model.shot_len) begin
        fail($sformatf("%s: bench error, %0d instants sent for a shot of %0d", what, taken, model.shot_len));
      end
      model.run_shot(instants);
      read_expect(ADDR_STATUS, 0, RESP_OKAY, {what, " STATUS"});
      read_expect(ADDR_SHOT_COUNT, 32'(model.shot_len), RESP_OKAY, {what, " SHOT_COUNT"});
      read_expect(ADDR_FLAGS, 32'(model.flags), RESP_OKAY, {what, " FLAGS"});
      read_expect(ADDR_ACQ_DROP, 32'(model.acq_drop), RESP_OKAY, {what, " ACQ_DROP"});
      check_map(what, first_bin, bin_count);
    endtask

    // Start, feed, finish and check one shot
    task automatic run_shot(logic [383:0] instants [$], realtime spacing_ns, string what,
                            int extra = 0, int first_bin = 0, int bin_count = BINS);
      logic [383:0] all [$];
      all = instants;
      for (int i = 0; i < extra; i++) all.push_back(random_instant());
      trigger_shot();
      queue_instants(all, trigger_time + TRIGGER_GUARD_NS + 25.0, spacing_ns);
      wait_shot_done(real'(instants.size()) * (spacing_ns > 2000.0 ? spacing_ns : 2000.0) + 100_000.0, what);
      wait_source_idle();
      check_shot(what, first_bin, bin_count);
    endtask

    // Power-up: every reset at its minimum length, then an access in the first bus cycle
    task automatic power_up();
      #(RESET_NS);
      monitors_on = 1'b1;
      core_reset_on = 1'b0;
      bus_reset_on  = 1'b0;
      acq_reset_on  = 1'b0;
      drive_resets();
      last_release = $realtime;
      model.reset_core();
      read_expect(ADDR_SHOT_LEN, 256, RESP_OKAY, "first access after power-up");
    endtask

    // Sustained run at full taps and the rated acquisition rate
    task automatic test_workload();
      logic [383:0] instants [$];
      config_write(ADDR_IRQ_ENABLE, 32'h3);
      random_config();
      write_tables();
      load_coefficients(0, TAPS);
      for (int n = 0; n < 512; n++) instants.push_back(random_instant());
      model.shot_len  = 512;
      model.bin_shift = 1;
      model.env_shift = 2;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();

      // Power is taken between the trigger and the end of the shot
      expect_ready = 1'b1;
      trigger_shot();
      $display("FIGURE shot_start_ns %0d", longint'(trigger_time));
      queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 2000.0);
      wait_shot_done(1_200_000.0, "workload");
      $display("FIGURE shot_end_ns %0d", longint'(irq_rise_time));
      expect_ready = 1'b0;
      wait_source_idle();
      check_shot("workload");

      // The same taps with instants back to back, past every history column change
      instants.delete();
      for (int n = 0; n < 450; n++) instants.push_back(random_instant());
      model.shot_len  = 450;
      model.bin_shift = 1;
      model.env_shift = 3;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();
      shot_with_unpaired_beats(instants, "long shot back to back");
    endtask

    // Forked branches share members only, because Verilator frees the caller's locals twice when a
    // forked branch of a class method uses them
    int      watch_length;
    bit      watch_done;
    bit      watch_seen;
    longint  watch_last;

    task automatic watch_irq();
      wait_irq(real'(watch_length) * 4000.0 + 50_000.0, "throughput shot", watch_seen);
    endtask

    task automatic watch_count();
      while (!watch_done && !irq) begin
        logic [31:0] count;
        cycles(300);
        if (irq || watch_done) break;
        read_value(ADDR_SHOT_COUNT, count);
        if (count < watch_last || count > watch_length) begin
          fail($sformatf("SHOT_COUNT %0d after %0d in a shot of %0d", count, watch_last, watch_length));
        end
        watch_last = count;
      end
    endtask

    // Instants back to back. The slope of shot time over shot length is the engine's rate.
    task automatic test_throughput();
      int      lengths [2] = '{24, 120};
      realtime span [2];
      real     rate;
      int      figure;
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, lengths[1]);

      for (int k = 0; k < 2; k++) begin
        logic [383:0] instants [$];
        logic [383:0] all [$];
        int      log_start;
        realtime first_accept;

        for (int n = 0; n < lengths[k]; n++) instants.push_back(random_instant());
        model.shot_len  = lengths[k];
        model.bin_shift = 0;
        model.env_shift = $urandom_range(3, 0);
        choose_shifts(instants, 1, 200.0);
        write_shot_config();
        clear_map();
        all = instants;
        for (int i = 0; i < 4; i++) all.push_back(random_instant());

        ready_low_count = 0;
        trigger_shot();
        log_start = source.log_time.size();
        queue_instants(all, trigger_time + TRIGGER_GUARD_NS + 25.0, 0.0);

        // SHOT_COUNT only grows and stays within the shot
        watch_length = lengths[k];
        watch_done = 1'b0;
        watch_last = 0;
        fork
          begin
            watch_irq();
            watch_done = 1'b1;
          end
          watch_count();
        join
        if (!watch_seen) return;

        first_accept = 0.0;
        for (int i = log_start; i < source.log_time.size(); i++) begin
          if (source.log_first[i]) begin
            first_accept = source.log_time[i];
            break;
          end
        end
        span[k] = irq_rise_time - first_accept;
        note($sformatf("shot of %0d instants: %0.1f cycles from its first beat to the interrupt", lengths[k],
                       span[k] / core_period));
        acknowledge_irq(32'h1, "throughput shot");
        wait_source_idle();
        if (ready_low_count == 0) begin
          fail("acq_ready never fell although the instants came back to back");
        end
        check_shot($sformatf("throughput shot of %0d", lengths[k]));
      end

      rate = (span[1] - span[0]) / core_period / real'(lengths[1] - lengths[0]);
      figure = $rtoi(rate + 0.5);
      note($sformatf("%0.3f cycles per instant", rate));
      $display("FIGURE instant_cycles %0d", figure);
      if (figure != 256) begin
        fail($sformatf("the engine takes %0d cycles per instant back to back, not 256", figure));
      end
    endtask

    // Register file, tables and coefficients
    task automatic test_registers();
      check_reset_values("after power-up");

      // Tables, gains and modes with junk in the unused bits
      for (int s = 0; s < SEGMENTS; s++) config_write(ADDR_GAIN + 16'(4 * s), $urandom);
      for (int i = 0; i < 32; i++) config_write(ADDR_T + 16'(4 * i), $urandom);
      for (int i = 0; i < 32; i++) config_write(ADDR_R + 16'(4 * i), $urandom);
      for (int m = 0; m < MODES; m++) config_write(ADDR_MODE + 16'(4 * m), $urandom);
      check_tables("after random writes");
      config_write(ADDR_GAIN + 16'h4, 32'h0000_8000);
      read_expect(ADDR_GAIN + 16'h4, 32'hFFFF_8000, RESP_OKAY, "GAIN[1] sign extension");
      config_write(ADDR_T + 16'h8, 32'hFFFF_7FFF);
      read_expect(ADDR_T + 16'h8, 32'h0000_7FFF, RESP_OKAY, "T[2] positive");
      config_write(ADDR_MODE + 16'hC, 32'hFFFF_FFFF);
      read_expect(ADDR_MODE + 16'hC, 32'h0000_1F1F, RESP_OKAY, "MODE[3] fields");

      // Shot registers
      config_write(ADDR_SHOT_LEN, 32'hFFFF_0001);
      read_expect(ADDR_SHOT_LEN, 32'h1, RESP_OKAY, "SHOT_LEN = 1");
      config_write(ADDR_SHOT_LEN, 32'h0000_FFFF);
      read_expect(ADDR_SHOT_LEN, 32'hFFFF, RESP_OKAY, "SHOT_LEN = 65535");
      write_expect(ADDR_SHOT_LEN, 32'h0, RESP_SLVERR, 4'b1111, "SHOT_LEN = 0");
      write_expect(ADDR_SHOT_LEN, 32'h0001_0000, RESP_SLVERR, 4'b1111, "SHOT_LEN field 0");
      read_expect(ADDR_SHOT_LEN, 32'hFFFF, RESP_OKAY, "SHOT_LEN kept after a write of 0");
      config_write(ADDR_SHOT_LEN, 32'($urandom_range(65535, 1)));
      config_check(ADDR_SHOT_LEN, "random SHOT_LEN");
      config_write(ADDR_SHOT_CFG, 32'hFFFF_FFFF);
      read_expect(ADDR_SHOT_CFG, 32'h3F0F_1F0F, RESP_OKAY, "SHOT_CFG fields");
      config_write(ADDR_SHOT_CFG, $urandom);
      config_check(ADDR_SHOT_CFG, "random SHOT_CFG");
      config_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
      read_expect(ADDR_IRQ_ENABLE, 32'h0, RESP_OKAY, "IRQ_ENABLE unused bits");
      config_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      read_expect(ADDR_IRQ_ENABLE, 32'h3, RESP_OKAY, "IRQ_ENABLE");
      if (irq) fail("irq high with nothing pending");

      // Commands and status that have nothing to do
      write_expect(ADDR_CTRL, 32'hFFFF_FFFE, RESP_OKAY, 4'b1111, "CTRL without CLEAR");
      read_expect(ADDR_CTRL, 0, RESP_OKAY, "CTRL");
      write_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFE, RESP_OKAY, 4'b1111, "BIST_CTRL without START");
      read_expect(ADDR_BIST_CTRL, 0, RESP_OKAY, "BIST_CTRL");
      read_expect(ADDR_STATUS, 0, RESP_OKAY, "STATUS idle");
      write_expect(ADDR_FLAGS, 32'hFFFF_FFFF, RESP_OKAY, 4'b1111, "FLAGS clear");
      read_expect(ADDR_FLAGS, 0, RESP_OKAY, "FLAGS");
      write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY, 4'b1111, "IRQ_STATUS clear");
      read_expect(ADDR_IRQ_STATUS, 0, RESP_OKAY, "IRQ_STATUS");
      write_expect(ADDR_ACQ_DROP, $urandom, RESP_OKAY, 4'b1111, "ACQ_DROP clear");
      read_expect(ADDR_ACQ_DROP, 0, RESP_OKAY, "ACQ_DROP");

      // Every coefficient of every partition
      for (int m = 0; m < MODES; m++) begin
        for (int t = 0; t < TAPS; t++) model.coef[m][t] = 16'($urandom);
      end
      // Mode m is written while mode m - 1 is read back
      for (int m = 0; m <= MODES; m++) begin
        stream_write_addresses.delete();
        stream_write_values.delete();
        stream_read_addresses.delete();
        for (int t = 0; t < TAPS && m < MODES; t++) begin
          stream_write_addresses.push_back(coef_address(m, t));
          stream_write_values.push_back({16'($urandom), model.coef[m][t]});
        end
        for (int t = 0; t < TAPS && m > 0; t++) stream_read_addresses.push_back(coef_address(m - 1, t));
        fork
          stream_writes();
          stream_reads();
        join
        check_stream_writes("coefficient load with junk in the upper half");
        check_stream_reads("coefficient readback");
      end

      // Taps past the filter length
      for (int m = 0; m < MODES; m++) begin
        int taps [5] = '{384, 385, 447, 448, 511};
        taps[1] = $urandom_range(510, 386);
        foreach (taps[i]) begin
          read_expect(coef_address(m, taps[i]), 0, RESP_SLVERR, $sformatf("tap %0d", taps[i]));
          write_expect(coef_address(m, taps[i]), $urandom, RESP_SLVERR, 4'b1111, $sformatf("tap %0d", taps[i]));
        end
        config_check(coef_address(m, 0), "tap 0 after writes to taps 384 and up");
        config_check(coef_address(m, 128), "tap 128 after writes to taps 384 and up");
        config_check(coef_address(m, 383), "tap 383 after writes to taps 384 and up");
      end

      // A core reset restores the registers and keeps the coefficients
      cycles($urandom_range(40, 0));
      reset_pulse(1'b1, 1'b0, 1'b0);
      check_reset_values("after a core reset");
      for (int m = 0; m < MODES; m++) begin
        for (int t = (m * 7) % 11; t < TAPS; t += 11) config_check(coef_address(m, t), "coefficient after core reset");
      end

      test_mode_checks();
    endtask

    // With test_mode high and scan_en low, only the reset bypass and the SRAM enables may change. The
    // reset ports act without a clock edge, beats still flow and a coefficient write reaches no macro.
    task automatic test_mode_checks();
      logic [15:0] address;
      int response;

      // irq high from a shot of one instant
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      config_write(ADDR_SHOT_LEN, 32'h1);
      trigger_shot();
      queue_instant(random_instant(), trigger_time + TRIGGER_GUARD_NS + 25.0);
      begin
        bit seen;
        wait_irq(100_000.0, "shot of one instant before test mode", seen);
      end
      wait_source_idle();
      cycles(20);

      test_mode_on = 1'b1;
      drive_resets();
      cycles(4);
      if (!irq) fail("irq fell when test_mode rose");

      address = coef_address($urandom_range(15, 0), $urandom_range(TAPS - 1, 0));
      bus_write(address, ~expected_value(address), 4'b1111, response);
      note($sformatf("coefficient write in test mode: %s", response_name(response)));

      for (int n = 0; n < 3; n++) queue_instant(random_instant(), 0.0);
      wait_source_idle(20_000.0);
      cycles(60);
      read_expect(ADDR_ACQ_DROP, 0, RESP_OKAY, "ACQ_DROP after instants in test mode");

      @(posedge clk_acq);
      #1.0;
      if (!acq_ready) fail("acq_ready low in test mode with the FIFO empty");

      // Reset ports straight onto their registers
      @(posedge clk_core);
      #1.0;
      if (!irq) fail("irq low before the core reset in test mode");
      core_reset_on = 1'b1;
      core_reset_fall = $realtime;
      drive_resets();
      #1.0;
      if (irq) fail("irq still high 2 ns into a core reset in test mode");
      do begin
        @(posedge clk_core);
        #1.0;
      end while (!bus_phase);
      bus_reset_on = 1'b1;
      drive_resets();
      #1.0;
      if (bus_phase) fail("bus_phase still high 2 ns into a bus reset in test mode");

      // Leave test mode under reset
      acq_reset_on = 1'b1;
      acq_reset_fall = $realtime;
      drive_resets();
      cycles(2);
      test_mode_on = 1'b0;
      drive_resets();
      reset_pulse(1'b1, 1'b1, 1'b1);
      config_check(address, "coefficient written in test mode");
      check_reset_values("after test mode", 1'b0);
    endtask

    // Accesses while a clear runs
    task automatic clear_collisions();
      logic [31:0] data;
      for (int kind = 0; kind < 6; kind++) begin
        clear_map(1'b0);
        case (kind)
          0: read_expect(map_address($urandom_range(255, 0), $urandom_range(3, 0)), 0, RESP_SLVERR, "map read in a clear");
          1: write_expect(ADDR_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "CLEAR in a clear");
          2: write_expect(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "BIST start in a clear");
          3: begin
            config_check(coef_address(kind * 3, 40), "coefficient read in a clear");
            model.coef[kind * 3][41] = 16'($urandom);
            config_write(coef_address(kind * 3, 41), sign_extend(model.coef[kind * 3][41]));
          end
          4: begin
            config_write(ADDR_SHOT_CFG, $urandom);
            config_write(ADDR_GAIN + 16'h8, $urandom);
            config_write(ADDR_T + 16'h10, $urandom);
          end
          5: lost_trigger();
        endcase
        read_value(ADDR_CTRL, data);
        if (data != 1) begin
          fail($sformatf("map clear ended before the access of kind %0d, too early for 256 words", kind));
        end
        read_value(ADDR_STATUS, data);
        if (data[2] != 1'b1 || data[0] != 1'b0) begin
          fail($sformatf("STATUS 0x%08h during a clear", data));
        end
        for (int i = 0; i < 400; i++) begin
          read_value(ADDR_CTRL, data);
          if (data == 0) break;
        end
        read_expect(ADDR_STATUS, 0, RESP_OKAY, "STATUS after a clear");
      end
      config_check(coef_address(9, 40), "coefficient after the clears");
      config_check(coef_address(9, 41), "coefficient written in a clear");
      config_check(ADDR_SHOT_CFG, "SHOT_CFG written in a clear");
      config_check(ADDR_GAIN + 16'h8, "GAIN written in a clear");
      config_check(ADDR_T + 16'h10, "T written in a clear");
      read_expect(ADDR_SHOT_COUNT, 0, RESP_OKAY, "SHOT_COUNT after a trigger in a clear");
      read_expect(ADDR_FLAGS, 32'(model.flags), RESP_OKAY, "TRIG_LOST after a trigger in a clear");
      write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
      model.flags = 0;
      check_map("after the clears", $urandom_range(224, 0), 32);
    endtask

    // A CLEAR write and a trigger in nearby cycles, sharing members only
    int race_delay;
    int race_response;

    task automatic race_clear();
      bus_write(ADDR_CTRL, 32'h1, 4'b1111, race_response);
    endtask

    task automatic race_trigger();
      cycles(race_delay);
      trigger_shot();
    endtask

    // Either the clear runs and the trigger is lost, or the shot runs and the write gets SLVERR
    task automatic clear_trigger_race();
      int cleared;
      int shots;
      cleared = 0;
      shots = 0;
      config_write(ADDR_SHOT_LEN, 32'h1);
      for (int delay = 0; delay < 16; delay++) begin
        logic [31:0] status;
        string at;
        at = $sformatf("trigger %0d cycles into a CLEAR write", delay);
        model.flags = 0;
        write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
        do @(posedge clk_core); while (!bus_phase);
        race_delay = delay;
        fork
          race_clear();
          race_trigger();
        join
        read_value(ADDR_STATUS, status);
        if (race_response == RESP_OKAY) begin
          cleared++;
          model.clear_map();
          model.flags[FLAG_TRIG_LOST] = 1'b1;
          if (status != 32'h4) fail($sformatf("%s: CLEAR served, STATUS 0x%08h", at, status));
          for (int i = 0; i < 400 && status != 0; i++) read_value(ADDR_STATUS, status);
          read_expect(ADDR_SHOT_COUNT, 32'(model.shot_count), RESP_OKAY, {at, ", SHOT_COUNT after the clear"});
        end else if (race_response == RESP_SLVERR) begin
          bit seen;
          shots++;
          model.map_known = 1'b0;
          if (status != 32'h1) fail($sformatf("%s: CLEAR refused, STATUS 0x%08h", at, status));
          queue_instant(random_instant(), trigger_time + TRIGGER_GUARD_NS + 25.0);
          wait_irq(100_000.0, {at, ", shot after the refused CLEAR"}, seen);
          if (seen) acknowledge_irq(32'h1, at);
          wait_source_idle();
          model_skip_log();
          model.shot_count = 1;
          read_expect(ADDR_SHOT_COUNT, 32'h1, RESP_OKAY, {at, ", SHOT_COUNT"});
        end else begin
          fail($sformatf("%s: CLEAR got %s", at, response_name(race_response)));
        end
        read_expect(ADDR_FLAGS, 32'(model.flags[FLAG_TRIG_LOST]) << FLAG_TRIG_LOST, RESP_OKAY, {at, ", FLAGS"});
      end
      note($sformatf("CLEAR against a trigger: %0d clears, %0d shots", cleared, shots));
      if (cleared == 0 || shots == 0) fail("bench error: the trigger sweep missed the CLEAR write");
      write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
      model.flags = 0;
    endtask

    // Map clear, reads during shots and accumulation over shots
    task automatic test_map();
      logic [383:0] instants [$];
      int      seen_bin [$];
      int      seen_word [$];
      logic [31:0] seen_data [$];
      int      seen_low [$];
      int      seen_high [$];
      realtime last_arrival;

      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, 64);
      clear_map();
      check_map("after the first clear");
      clear_collisions();
      clear_trigger_race();

      // First shot at the rated rate, read while it runs
      for (int n = 0; n < 48; n++) instants.push_back(random_instant());
      model.shot_len  = 48;
      model.bin_shift = 1;
      model.env_shift = 1;
      choose_shifts(instants, 0, 120.0);
      write_shot_config();
      clear_map();
      trigger_shot();
      queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 2000.0);
      last_arrival = trigger_time + TRIGGER_GUARD_NS + 25.0 + 2000.0 * 47;
      while ($realtime < last_arrival - 4000.0) begin
        logic [31:0] prior;
        logic [31:0] after;
        logic [31:0] data;
        int bin;
        int word;
        read_value(ADDR_SHOT_COUNT, prior);
        bin = int'(prior) >> model.bin_shift;
        word = $urandom_range(3, 0);
        read_value(map_address(bin, word), data);
        read_value(ADDR_SHOT_COUNT, after);
        seen_bin.push_back(bin);
        seen_word.push_back(word);
        seen_data.push_back(data);
        seen_low.push_back(int'(prior));
        seen_high.push_back(int'(after));
        if ($urandom_range(3, 0) == 0) begin
          write_expect(ADDR_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "CLEAR during a shot");
          read_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS during a shot");
        end
        cycles($urandom_range(200, 0));
      end
      wait_shot_done(200_000.0, "map shot 1");
      wait_source_idle();
      check_shot("map shot 1");
      foreach (seen_bin[i]) begin
        bit matched;
        matched = 1'b0;
        for (int k = seen_low[i]; k <= seen_high[i]; k++) begin
          if (seen_data[i] === model.map_word_after(seen_bin[i], seen_word[i], k)) matched = 1'b1;
        end
        if (!matched) begin
          fail($sformatf("map read of bin %0d word %0d during the shot gave %08h, which is the cell after none of instants %0d..%0d (%08h..%08h)",
                         seen_bin[i], seen_word[i], seen_data[i], seen_low[i], seen_high[i],
                         model.map_word_after(seen_bin[i], seen_word[i], seen_low[i]),
                         model.map_word_after(seen_bin[i], seen_word[i], seen_high[i])));
        end
      end
      if (seen_bin.size() < 10) fail("bench error: too few map reads during the shot");

      // Second shot adds onto the first
      instants.delete();
      for (int n = 0; n < 30; n++) instants.push_back(random_instant());
      model.shot_len  = 30;
      model.bin_shift = 0;
      write_shot_config();
      run_shot(instants, 0.0, "map shot 2 without a clear");

      clear_map();
      check_map("after the last clear");
    endtask

    // One BIST run; expected_fail is what BIST_FAIL must show
    logic [17:0] last_bist_fail = '0;

    task automatic run_bist(logic [17:0] expected_fail, bit collisions, string what);
      logic [31:0] data;
      realtime start;
      bit seen;
      write_expect(ADDR_BIST_CTRL, 32'h1, RESP_OKAY, 4'b1111, "BIST start");
      start = $realtime;
      model.map_known = 1'b0;
      read_expect(ADDR_BIST_CTRL, 32'h1, RESP_OKAY, {what, " BIST_CTRL while running"});
      read_expect(ADDR_STATUS, 32'h2, RESP_OKAY, {what, " STATUS while running"});
      read_expect(ADDR_BIST_FAIL, 32'(last_bist_fail), RESP_OKAY, {what, " BIST_FAIL of the last run while running"});
      if (collisions) begin
        read_expect(coef_address(5, 17), 0, RESP_SLVERR, "coefficient read in BIST");
        write_expect(coef_address(12, 300), $urandom, RESP_SLVERR, 4'b1111, "coefficient write in BIST");
        read_expect(map_address(7, 1), 0, RESP_SLVERR, "map read in BIST");
        write_expect(ADDR_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "CLEAR in BIST");
        write_expect(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "BIST start in BIST");
        config_write(ADDR_GAIN + 16'hC, $urandom);
        config_write(ADDR_SHOT_LEN, 32'($urandom_range(65535, 1)));
        config_write(ADDR_MODE + 16'h8, $urandom);
        config_check(ADDR_GAIN + 16'hC, "GAIN written in BIST");
        config_check(ADDR_SHOT_LEN, "SHOT_LEN written in BIST");
        config_check(ADDR_MODE + 16'h8, "MODE written in BIST");

        // A trigger in each part of the march
        for (int i = 0; i < 12; i++) begin
          while ($realtime < start + core_period * (250.0 + 360.0 * i)) @(posedge clk_core);
          lost_trigger();
          cycles(4);
          read_expect(ADDR_STATUS, 32'h2, RESP_OKAY, $sformatf("STATUS after trigger %0d in BIST", i));
          read_expect(ADDR_FLAGS, 32'(model.flags), RESP_OKAY, $sformatf("FLAGS after trigger %0d in BIST", i));
          write_expect(ADDR_FLAGS, 32'h10, RESP_OKAY);
          model.flags[FLAG_TRIG_LOST] = 1'b0;
        end
        read_value(ADDR_BIST_CTRL, data);
        if (data != 1) fail("BIST ended before the collisions were done, too early for March C- on 256 words");
      end
      wait_irq(6000.0 * core_period - ($realtime - start) + 200.0, {what, " BIST_DONE"}, seen);
      if (!seen) return;
      if ((irq_rise_time - start) / core_period > 6010.0) begin
        fail($sformatf("BIST took %0.0f cycles", (irq_rise_time - start) / core_period));
      end
      read_value(ADDR_BIST_FAIL, data);
      if (data !== 32'(expected_fail)) fail($sformatf("%s: BIST_FAIL 0x%08h, expected 0x%08h", what, data, expected_fail));
      last_bist_fail = data[17:0];
      read_expect(ADDR_BIST_CTRL, 0, RESP_OKAY, {what, " BIST_CTRL after the run"});
      read_expect(ADDR_STATUS, 0, RESP_OKAY, {what, " STATUS after the run"});
      read_expect(ADDR_SHOT_COUNT, 32'(model.shot_count), RESP_OKAY, {what, " SHOT_COUNT after the run"});
      acknowledge_irq(32'h2, what);
    endtask

    function automatic int macro_width(int index);
      return (index >= 16) ? 64 : 48;
    endfunction

    // A stuck cell at a random address, on a random bit unless one is given
    function automatic void inject_stuck(int index, int position = -1);
      turmerica_fault_pkg::stuck_enable[index]  = 1'b1;
      turmerica_fault_pkg::stuck_address[index] = $urandom_range(255, 0);
      turmerica_fault_pkg::stuck_bit[index]     = (position >= 0) ? position : $urandom_range(macro_width(index) - 1, 0);
      turmerica_fault_pkg::stuck_value[index]   = 1'($urandom);
    endfunction

    // The victim lies below the aggressor at an even distance, so that both see the same background
    // bit and only the descending elements of March C- can find the fault
    function automatic void inject_coupling(int index);
      int aggressor;
      aggressor = $urandom_range(254, 2);
      turmerica_fault_pkg::coupling_enable[index]    = 1'b1;
      turmerica_fault_pkg::coupling_aggressor[index] = aggressor;
      turmerica_fault_pkg::coupling_victim[index]    = aggressor - 2 * $urandom_range(aggressor / 2, 1);
      turmerica_fault_pkg::coupling_bit[index]       = $urandom_range(macro_width(index) - 1, 0);
    endfunction

    // The trigger is the aggressor's checkerboard word for 0, which the solid pass never writes, and
    // the victim above it is forced to the complement of its own background bit. The descending w0
    // reaches the victim before the aggressor, so only the closing r0 of the checkerboard pass can
    // find the fault.
    function automatic void inject_pattern(int index);
      int aggressor;
      int victim;
      int position;
      aggressor = $urandom_range(254, 0);
      victim    = $urandom_range(255, aggressor + 1);
      position  = $urandom_range(macro_width(index) - 1, 0);
      turmerica_fault_pkg::pattern_enable[index]    = 1'b1;
      turmerica_fault_pkg::pattern_aggressor[index] = aggressor;
      turmerica_fault_pkg::pattern_victim[index]    = victim;
      turmerica_fault_pkg::pattern_bit[index]       = position;
      turmerica_fault_pkg::pattern_value[index]     = (position % 2) != (victim % 2);
      turmerica_fault_pkg::pattern_word[index]      = (aggressor % 2) ? {4{16'hAAAA}} : {4{16'h5555}};
    endfunction

    task automatic test_bist();
      logic [383:0] instants [$];
      logic [17:0] faults;

      config_write(ADDR_IRQ_ENABLE, 32'h3);
      run_bist(18'h0, 1'b1, "clean BIST");

      // One stuck bit per faulty macro and run. The map macros take every bit position over the 64
      // runs. Each partition macro takes each of its 48 positions once and stays clean in 16 runs,
      // which move along the macros, so that every fail bit is also seen clear beside set ones.
      for (int run = 0; run < 64; run++) begin
        turmerica_fault_pkg::stuck_enable = '0;
        faults = '0;
        for (int i = 0; i < 18; i++) begin
          int position;
          position = (i < 16) ? (run + 4 * i) % 64 : run;
          if (position < macro_width(i)) begin
            inject_stuck(i, position);
            faults[i] = 1'b1;
          end
        end
        run_bist(faults, 1'b0, $sformatf("BIST with stuck cells in macros %05h", faults));
      end

      // u_map0 alone of the two, with a random choice of partition macros
      turmerica_fault_pkg::stuck_enable = '0;
      faults = {2'b01, 16'($urandom)};
      for (int i = 0; i < 18; i++) begin
        if (faults[i]) inject_stuck(i);
      end
      run_bist(faults, 1'b0, $sformatf("BIST with stuck cells in macros %05h", faults));
      turmerica_fault_pkg::stuck_enable = '0;

      // Coupling faults
      for (int i = 0; i < 18; i++) inject_coupling(i);
      run_bist(18'h3FFFF, 1'b0, "BIST with a coupling fault in every macro");
      turmerica_fault_pkg::coupling_enable = '0;

      // Pattern faults
      for (int i = 0; i < 18; i++) inject_pattern(i);
      run_bist(18'h3FFFF, 1'b0, "BIST with a pattern fault in every macro");
      turmerica_fault_pkg::pattern_enable = '0;
      run_bist(18'h0, 1'b0, "BIST after the faults are gone");

      // The history holds the BIST pattern, which the first shot must not see
      random_config();
      write_tables();
      load_coefficients(0, 80);
      for (int n = 0; n < 40; n++) instants.push_back(random_instant());
      model.shot_len  = 40;
      model.bin_shift = 0;
      model.env_shift = 1;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();
      run_shot(instants, 0.0, "shot after BIST", 2);

      // BIST start refused anywhere in a shot
      instants.delete();
      for (int n = 0; n < 80; n++) instants.push_back(random_instant());
      model.shot_len = 80;
      write_shot_config();
      trigger_shot();
      queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 0.0);
      cycles(16);
      forever begin
        logic [31:0] count;
        int response;
        cycles($urandom_range(60, 0));
        bus_write(ADDR_BIST_CTRL, 32'h1, 4'b1111, response);
        read_value(ADDR_SHOT_COUNT, count);
        if (count >= model.shot_len) break;
        if (response != RESP_SLVERR) begin
          fail($sformatf("BIST start during a shot at instant %0d: %s", count, response_name(response)));
        end
        if (count >= model.shot_len - 2) break;
      end
      wait_shot_done(400_000.0, "shot with BIST starts");
      wait_source_idle();
      check_shot("shot with BIST starts");
      read_expect(ADDR_BIST_FAIL, 32'(last_bist_fail), RESP_OKAY, "BIST_FAIL after refused starts");
    endtask

    // Partition alone. Its inputs change at the falling edge in the middle of a cycle, which
    // adds no time step to the simulation.
    task automatic partition_next();
      @(negedge partition_clk);
    endtask

    task automatic partition_until(longint cycle);
      while (partition_edges < cycle) partition_next();
    endtask

    // The core reset at its minimum length. The caller's next request is sampled at the first
    // edge out of reset.
    task automatic partition_reset();
      partition_reset_on = 1'b1;
      -> partition_drive;
      #0.001;
      -> partition_drive;
      repeat (int'($ceil(RESET_NS / core_period))) partition_next();
      partition_reset_on = 1'b0;
      -> partition_drive;
      #0.001;
      -> partition_drive;
    endtask

    task automatic partition_bist_pulse(output longint cycle);
      partition_bist_start = 1'b1;
      cycle = partition_edges;
      partition_next();
      partition_bist_start = 1'b0;
    endtask

    task automatic partition_frame_pulse(logic [63:0] data, output longint cycle);
      partition_smp_valid = 1'b1;
      partition_smp_first = 1'b1;
      partition_smp_data  = data;
      cycle = partition_edges;
      partition_next();
      partition_smp_valid = 1'b0;
      partition_smp_first = 1'b0;
    endtask

    // Waits until a bist_done after the given cycle, or until limit cycles after it
    task automatic partition_wait_done(longint after, longint limit, output bit seen);
      while (partition_done_cycle <= after && partition_edges <= after + limit) partition_next();
      seen = partition_done_cycle > after;
    endtask

    task automatic partition_check_run(longint start, string what, output bit seen);
      partition_wait_done(start, 6000, seen);
      if (!seen) begin
        fail($sformatf("%s: no bist_done within 6000 cycles of bist_start", what));
      end else if (partition_done_fail != 4'b0000) begin
        fail($sformatf("%s: bist_fail %04b on fault-free macros", what, partition_done_fail));
      end
    endtask

    longint partition_run_cycles;

    // The top never sends these, so they are tried here: a BIST start at every step of a frame,
    // a frame across the end of a run, and a start in each cycle around bist_done. The SRAM
    // models check the enables on either side of each A_BIST_EN change.
    task automatic test_partition_bist();
      longint start;
      longint frame;
      longint first_done;
      longint again;
      bit     seen;

      partition_running = 1'b1;
      partition_next();
      partition_reset();

      partition_bist_pulse(start);
      partition_check_run(start, "partition BIST", seen);
      if (!seen) return;
      partition_run_cycles = partition_done_cycle - start;
      note($sformatf("partition BIST: bist_done %0d cycles after bist_start", partition_run_cycles));

      // A start in every cycle of a frame and just after it. Two runs are let finish, the
      // others are cut by a reset.
      for (int step = 0; step <= 260; step++) begin
        partition_reset();
        partition_smp_valid = 1'b1;
        partition_smp_first = 1'b1;
        partition_smp_data  = {4{16'(step * 16'h2F1B)}};
        frame = partition_edges;
        if (step == 0) partition_bist_start = 1'b1;
        partition_next();
        partition_smp_valid  = 1'b0;
        partition_smp_first  = 1'b0;
        partition_bist_start = 1'b0;
        if (step == 0) begin
          start = frame;
        end else begin
          partition_until(frame + step);
          partition_bist_pulse(start);
        end
        if (step == 1 || step == 256) begin
          partition_check_run(start, $sformatf("partition BIST started at frame step %0d", step), seen);
        end else begin
          repeat (12) partition_next();
        end
      end
      partition_reset();

      // A frame started in BIST, with its reads across the return to functional mode
      partition_bist_pulse(start);
      partition_until(start + partition_run_cycles - 130);
      partition_frame_pulse(64'h7FFF_8001_1234_EDCB, frame);
      partition_check_run(start, "partition BIST with a frame across its end", seen);

      // A start while the run ends is either ignored or begins a complete new run. From the cycle
      // after bist_done on it must begin one.
      for (int offset = -3; offset <= 1; offset++) begin
        partition_bist_pulse(start);
        partition_until(start + partition_run_cycles + offset);
        partition_bist_pulse(again);
        partition_check_run(start, $sformatf("partition BIST before a start at offset %0d", offset), seen);
        if (!seen) break;
        first_done = partition_done_cycle;
        partition_wait_done(first_done, again + 6000 - first_done, seen);
        if (seen) begin
          note($sformatf("partition bist_start %0d cycles from bist_done began a run of %0d cycles",
                         again - first_done, partition_done_cycle - again));
          if (partition_done_fail != 4'b0000) begin
            fail($sformatf("partition BIST started %0d cycles from bist_done: bist_fail %04b on fault-free macros",
                           again - first_done, partition_done_fail));
          end
        end else if (again > first_done) begin
          fail($sformatf("partition bist_start %0d cycles after bist_done was ignored", again - first_done));
        end else begin
          note($sformatf("partition bist_start %0d cycles from bist_done was ignored", again - first_done));
        end
      end

      partition_running = 1'b0;
    endtask

    logic [15:0] collision_address;
    logic [31:0] collision_value;
    int          collision_write_response;
    logic [31:0] collision_read_data;
    int          collision_read_response;

    task automatic collision_write();
      bus_write(collision_address, collision_value, 4'b1111, collision_write_response);
    endtask

    task automatic collision_read();
      bus_read(collision_address, collision_read_data, collision_read_response);
    endtask

    // A write and a read offered in the same bus cycle
    task automatic write_read_collision(logic [15:0] address, logic [31:0] data, string what);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] read_data;
      int write_response;
      int read_response;
      longint write_edge;
      old_value = expected_value(address);
      collision_address = address;
      collision_value = data;
      fork
        collision_write();
        collision_read();
      join
      write_response = collision_write_response;
      read_response = collision_read_response;
      read_data = collision_read_data;
      if (write_response != RESP_OKAY || read_response != RESP_OKAY) begin
        fail($sformatf("%s: write %s, read %s", what, response_name(write_response), response_name(read_response)));
        return;
      end
      apply_write(address, data);
      new_value = expected_value(address);
      write_edge = host.aw_edge > host.w_edge ? host.aw_edge : host.w_edge;
      if (host.ar_edge >= write_edge) begin
        if (read_data !== new_value) begin
          fail($sformatf("%s: read accepted %0d edges after the write returned %08h, the write gave %08h", what,
                         host.ar_edge - write_edge, read_data, new_value));
        end
      end else if (read_data !== old_value && read_data !== new_value) begin
        fail($sformatf("%s: read returned %08h, neither %08h nor %08h", what, read_data, old_value, new_value));
      end
    endtask

    logic [15:0] stream_write_addresses [$];
    logic [31:0] stream_write_values [$];
    logic [15:0] stream_read_addresses [$];
    int          stream_write_responses [$];
    logic [31:0] stream_read_values [$];
    int          stream_read_responses [$];

    task automatic stream_writes();
      host.write_stream(stream_write_addresses, stream_write_values, stream_write_responses);
    endtask

    task automatic stream_reads();
      host.read_stream(stream_read_addresses, stream_read_values, stream_read_responses);
    endtask

    task automatic run_streams(logic [15:0] write_addresses [$], logic [31:0] write_values [$],
                               logic [15:0] read_addresses [$], ref int write_responses [$],
                               ref logic [31:0] read_values [$], ref int read_responses [$]);
      stream_write_addresses = write_addresses;
      stream_write_values = write_values;
      stream_read_addresses = read_addresses;
      fork
        stream_writes();
        stream_reads();
      join
      write_responses = stream_write_responses;
      read_values = stream_read_values;
      read_responses = stream_read_responses;
    endtask

    task automatic early_address();
      bit aborted;
      host.address_write(ADDR_R + 16'h40, aborted);
    endtask

    task automatic late_data();
      bit aborted;
      cycles(10);
      host.data_write(32'h0000_4321, 4'b1111, aborted);
    endtask

    // Addresses that decode to nothing
    function automatic void unmapped_addresses(ref logic [15:0] list [$]);
      logic [15:0] fixed [] = '{16'h001C, 16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0040, 16'h00FC,
                                16'h0180, 16'h01FC, 16'h0340, 16'h03FC, 16'h0400, 16'h0800, 16'h0FFC,
                                16'h2000, 16'h4000, 16'h7FFC};
      list.delete();
      foreach (fixed[i]) list.push_back(fixed[i]);
      for (int i = 0; i < 8; i++) list.push_back(16'h2000 + 16'($urandom_range('h5FFF, 0) & 'hFFFC));
    endfunction

    task automatic test_axi_errors();
      logic [15:0] unmapped [$];
      logic [15:0] targets [$];
      logic [383:0] instants [$];
      int response;
      realtime last_arrival;

      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, 64);
      config_write(ADDR_SHOT_LEN, 32'd77);
      config_write(ADDR_SHOT_CFG, 32'h0201_0401);

      // Misaligned
      note("Misaligned");
      targets = '{ADDR_CTRL, ADDR_SHOT_LEN, ADDR_SHOT_CFG, ADDR_IRQ_ENABLE, ADDR_GAIN + 16'h10, ADDR_T + 16'h14,
                  ADDR_R + 16'h18, ADDR_MODE + 16'h1C, map_address(3, 2), coef_address(6, 50)};
      foreach (targets[i]) begin
        for (int offset = 1; offset < 4; offset++) begin
          read_expect(targets[i] + 16'(offset), 0, RESP_SLVERR, "misaligned read");
          write_expect(targets[i] + 16'(offset), $urandom, RESP_SLVERR, 4'b1111, "misaligned write");
        end
        if (targets[i] != ADDR_CTRL && targets[i] < ADDR_MAP || targets[i] >= ADDR_COEF) begin
          config_check(targets[i], "after misaligned writes");
        end
      end
      read_expect(ADDR_CTRL, 0, RESP_OKAY, "CTRL after misaligned writes");
      read_expect(ADDR_STATUS, 0, RESP_OKAY, "STATUS after misaligned writes");

      // Unmapped
      note("Unmapped");
      unmapped_addresses(unmapped);
      foreach (unmapped[i]) begin
        read_expect(unmapped[i], 0, RESP_SLVERR, $sformatf("unmapped read 0x%04h", unmapped[i]));
        write_expect(unmapped[i], $urandom, RESP_SLVERR, 4'b1111, "unmapped write");
      end

      // Partial strobes
      note("Partial strobes");
      targets = '{ADDR_SHOT_LEN, ADDR_SHOT_CFG, ADDR_IRQ_ENABLE, ADDR_GAIN + 16'h20, ADDR_T, ADDR_R + 16'h7C,
                  ADDR_MODE + 16'h3C, coef_address(15, 63), coef_address(0, 0), ADDR_CTRL, ADDR_BIST_CTRL,
                  ADDR_FLAGS, ADDR_IRQ_STATUS, ADDR_ACQ_DROP};
      foreach (targets[i]) begin
        for (int strobe = 0; strobe < 15; strobe++) begin
          write_expect(targets[i], 32'hFFFF_FFFF, RESP_SLVERR, 4'(strobe), "partial strobe");
        end
      end
      targets = '{ADDR_SHOT_LEN, ADDR_SHOT_CFG, ADDR_IRQ_ENABLE, ADDR_GAIN + 16'h20, ADDR_T, ADDR_R + 16'h7C,
                  ADDR_MODE + 16'h3C, coef_address(15, 63), coef_address(0, 0)};
      foreach (targets[i]) config_check(targets[i], "after partial-strobe writes");
      read_expect(ADDR_STATUS, 0, RESP_OKAY, "no clear or BIST from partial strobes");
      if (irq) fail("irq after partial-strobe writes");

      // Read-only registers and the map window
      note("Read-only registers and the map window");
      targets = '{ADDR_STATUS, ADDR_SHOT_COUNT, ADDR_BIST_FAIL, map_address(0, 0), map_address(255, 3),
                  map_address($urandom_range(255, 0), $urandom_range(3, 0))};
      foreach (targets[i]) write_expect(targets[i], 32'hFFFF_FFFF, RESP_SLVERR, 4'b1111, "read-only write");
      read_expect(ADDR_STATUS, 0, RESP_OKAY, "STATUS after writes");
      read_expect(ADDR_SHOT_COUNT, 0, RESP_OKAY, "SHOT_COUNT after writes");
      read_expect(ADDR_BIST_FAIL, 0, RESP_OKAY, "BIST_FAIL after writes");

      // Write and read in one bus cycle, write first
      note("Write and read in one bus cycle");
      for (int i = 0; i < 4; i++) begin
        write_read_collision(ADDR_GAIN + 16'(4 * $urandom_range(31, 0)), $urandom, "GAIN write and read together");
        write_read_collision(ADDR_SHOT_CFG, $urandom, "SHOT_CFG write and read together");
        write_read_collision(ADDR_IRQ_ENABLE, 32'($urandom_range(3, 0)) & 32'h1, "IRQ_ENABLE write and read together");
        write_read_collision(coef_address($urandom_range(15, 0), $urandom_range(63, 0)), $urandom,
                             "coefficient write and read together");
      end
      config_write(ADDR_IRQ_ENABLE, 32'h1);

      // Back to back, valid staying high from one transfer to the next on both channels
      note("Back to back");
      begin
        logic [15:0] write_addresses [$];
        logic [31:0] write_values [$];
        logic [15:0] read_addresses [$];
        logic [31:0] read_values [$];
        int write_responses [$];
        int read_responses [$];
        for (int i = 0; i < 24; i++) begin
          write_addresses.push_back((i % 3 == 0) ? coef_address(i % 16, 20 + i) :
                                    (i % 3 == 1) ? ADDR_T + 16'(4 * i) : ADDR_MODE + 16'(4 * (i % 16)));
          write_values.push_back($urandom);
          read_addresses.push_back((i % 2) ? ADDR_SHOT_LEN : coef_address((i + 5) % 16, 3));
        end
        run_streams(write_addresses, write_values, read_addresses, write_responses, read_values, read_responses);
        foreach (write_addresses[i]) begin
          if (i >= write_responses.size() || write_responses[i] != RESP_OKAY) begin
            fail($sformatf("back-to-back write %0d to 0x%04h not OKAY", i, write_addresses[i]));
          end else begin
            apply_write(write_addresses[i], write_values[i]);
          end
        end
        foreach (read_addresses[i]) begin
          if (i >= read_responses.size() || read_responses[i] != RESP_OKAY) begin
            fail($sformatf("back-to-back read %0d of 0x%04h not OKAY", i, read_addresses[i]));
          end else if (read_values[i] !== expected_value(read_addresses[i])) begin
            fail($sformatf("back-to-back read of 0x%04h: %08h, expected %08h", read_addresses[i], read_values[i],
                           expected_value(read_addresses[i])));
          end
        end
        foreach (write_addresses[i]) config_check(write_addresses[i], "back-to-back write");

        // Responses held by a slow host, so the next address must wait
        host.bready_delay = 30;
        host.rready_delay = 30;
        write_addresses = '{ADDR_GAIN, ADDR_GAIN + 16'h40, coef_address(1, 9), ADDR_GAIN + 16'h4};
        read_addresses  = '{ADDR_T, coef_address(2, 7), ADDR_SHOT_CFG, ADDR_T + 16'h4};
        write_values.delete();
      foreach (write_addresses[i]) write_values.push_back($urandom);
        run_streams(write_addresses, write_values, read_addresses, write_responses, read_values, read_responses);
        host.bready_delay = 0;
        host.rready_delay = 0;
        foreach (write_addresses[i]) begin
          if (i >= write_responses.size() || write_responses[i] != RESP_OKAY) begin
            fail($sformatf("write %0d with bready held low not OKAY", i));
          end else begin
            apply_write(write_addresses[i], write_values[i]);
          end
        end
        foreach (read_addresses[i]) begin
          if (i >= read_responses.size() || read_responses[i] != RESP_OKAY ||
              read_values[i] !== expected_value(read_addresses[i])) begin
            fail($sformatf("read %0d of 0x%04h with rready held low: %08h", i, read_addresses[i], read_values[i]));
          end
        end
        foreach (write_addresses[i]) config_check(write_addresses[i], "write with bready held low");
      end

      // Data ahead of the address and the address ahead of the data
      note("Data ahead of the address and the address ahead of the data");
      for (int lag = 1; lag < 4; lag++) begin
        logic [31:0] value;
        value = $urandom;
        host.write_data_first(ADDR_R + 16'(4 * lag), value, lag, response);
        if (response != RESP_OKAY) fail($sformatf("write with data %0d cycles first: %s", lag, response_name(response)));
        apply_write(ADDR_R + 16'(4 * lag), value);
        config_check(ADDR_R + 16'(4 * lag), "write with data first");
      end
      fork
        early_address();
        late_data();
      join
      host.write_response(response);
      if (response != RESP_OKAY) fail($sformatf("write with the address first: %s", response_name(response)));
      apply_write(ADDR_R + 16'h40, 32'h0000_4321);
      config_check(ADDR_R + 16'h40, "write with the address first");

      // Configuration, coefficient and command accesses during a shot
      note("Configuration, coefficient and command accesses during a shot");
      for (int n = 0; n < 24; n++) instants.push_back(random_instant());
      model.shot_len = 24;
      model.bin_shift = 0;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();
      trigger_shot();
      queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 2000.0);
      last_arrival = trigger_time + TRIGGER_GUARD_NS + 25.0 + 2000.0 * 23;
      cycles(20);
      targets = '{ADDR_SHOT_LEN, ADDR_SHOT_CFG, ADDR_GAIN + 16'h44, ADDR_T + 16'h30, ADDR_R + 16'h24, ADDR_MODE + 16'h14,
                  coef_address(2, 1), coef_address(9, 0), coef_address(14, 60)};
      foreach (targets[i]) begin
        write_expect(targets[i], targets[i] == ADDR_SHOT_LEN ? 32'd5 : $urandom, RESP_SLVERR, 4'b1111,
                     "configuration write during a shot");
        if (targets[i] >= ADDR_COEF) begin
          read_expect(targets[i], 0, RESP_SLVERR, "coefficient read during a shot");
        end else begin
          config_check(targets[i], "configuration during a shot");
        end
      end
      read_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS during a shot");
      config_write(ADDR_IRQ_ENABLE, 32'h3);
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      write_expect(ADDR_ACQ_DROP, 32'h0, RESP_OKAY, 4'b1111, "ACQ_DROP clear during a shot");
      write_expect(ADDR_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "CLEAR during a shot");
      write_expect(ADDR_BIST_CTRL, 32'h1, RESP_SLVERR, 4'b1111, "BIST during a shot");
      lost_trigger();
      if ($realtime > last_arrival - 2000.0) fail("bench error: the collisions outlasted the shot");
      wait_shot_done(200_000.0, "shot with refused writes");
      wait_source_idle();
      check_shot("shot with refused writes");
      foreach (targets[i]) config_check(targets[i], "after refused writes");
    endtask

    // Handshakes seen at the ports
    task automatic wait_handshake(bit read, int limit, output bit seen);
      bit address_seen;
      bit data_seen;
      address_seen = 1'b0;
      data_seen = 1'b0;
      seen = 1'b0;
      for (int i = 0; i < limit; i++) begin
        @(posedge clk_core);
        if (bus_phase) begin
          if (read && s_axi_arvalid && s_axi_arready) address_seen = 1'b1;
          if (!read && s_axi_awvalid && s_axi_awready) address_seen = 1'b1;
          if (!read && s_axi_wvalid && s_axi_wready) data_seen = 1'b1;
          if (address_seen && (read || data_seen)) begin
            seen = 1'b1;
            return;
          end
        end
      end
    endtask

    // A transfer the design never answers leaves the host stuck, so the run ends here
    bit finished = 1'b0;
    bit reset_finished = 1'b0;

    task automatic expect_finished(int limit, string what);
      for (int i = 0; i < limit && !finished; i++) @(posedge clk_core);
      if (!finished) begin
        fail({what, ": the transfer never completed"});
        $display("BENCH FAIL: hung transfer");
        $finish;
      end
    endtask

    // Map after a shot that a core reset cut, with a prefix of bins updated and at most one bin wrong
    task automatic check_cut_map(turmerica_model full, int shot_bins, int accepted_instants, string what);
      int last_updated;
      int first_untouched;
      int wrong_bins;
      int wrong_bin;
      last_updated = -1;
      first_untouched = shot_bins;
      wrong_bins = 0;
      wrong_bin = -1;
      for (int b = 0; b < shot_bins + 2 && b < BINS; b++) begin
        bit all_full;
        bit all_before;
        all_full = 1'b1;
        all_before = 1'b1;
        for (int w = 0; w < 4; w++) begin
          logic [31:0] data;
          logic [31:0] prior;
          read_value(map_address(b, w), data);
          prior = {full.map_before[b][4*w+3], full.map_before[b][4*w+2], full.map_before[b][4*w+1],
                    full.map_before[b][4*w]};
          if (data !== full.map_word(b, w)) all_full = 1'b0;
          if (data !== prior) all_before = 1'b0;
        end
        if (all_full && !all_before) begin
          last_updated = b;
        end else if (all_before && !all_full) begin
          if (first_untouched == shot_bins) first_untouched = b;
          if (b < last_updated) first_untouched = b;
        end else if (!all_full && !all_before) begin
          wrong_bins++;
          wrong_bin = b;
        end
      end
      if (wrong_bins > 1) fail($sformatf("%s: %0d bins neither updated nor untouched", what, wrong_bins));
      if (first_untouched < last_updated) begin
        fail($sformatf("%s: bin %0d untouched before updated bin %0d", what, first_untouched, last_updated));
      end
      if (wrong_bins == 1 && (wrong_bin < last_updated || wrong_bin > first_untouched)) begin
        fail($sformatf("%s: wrong bin %0d is not at the cut (%0d..%0d)", what, wrong_bin, last_updated, first_untouched));
      end
      if (last_updated + 1 > accepted_instants + 1) begin
        fail($sformatf("%s: %0d bins updated from %0d instants", what, last_updated + 1, accepted_instants));
      end
      note($sformatf("%s: %0d bins were updated before the cut", what, last_updated + 1));
    endtask

    // A transfer and the reset that cuts it, sharing members only
    bit          cut_read;
    logic [15:0] cut_address;
    logic [31:0] cut_value;
    int          cut_delay;
    bit          cut_after_handshake;
    bit [2:0]    cut_resets;
    logic [31:0] cut_data;
    int          cut_response;

    task automatic cut_access();
      if (cut_read) begin
        bus_read(cut_address, cut_data, cut_response);
      end else begin
        bus_write(cut_address, cut_value, 4'b1111, cut_response);
      end
      finished = 1'b1;
    endtask

    task automatic cut_reset();
      bit seen;
      if (cut_after_handshake) wait_handshake(cut_read, 200, seen);
      cycles(cut_delay);
      reset_pulse(cut_resets[2], cut_resets[1], cut_resets[0]);
      reset_finished = 1'b1;
    endtask

    // The resets bits are core, bus and acquisition. With after_handshake set, delay counts from the handshake.
    task automatic cut_transfer(bit read, logic [15:0] address, logic [31:0] value, int delay, bit after_handshake,
                                bit [2:0] resets, string what, output logic [31:0] data, output int response);
      cut_read = read;
      cut_address = address;
      cut_value = value;
      cut_delay = delay;
      cut_after_handshake = after_handshake;
      cut_resets = resets;
      finished = 1'b0;
      reset_finished = 1'b0;
      fork
        cut_access();
        cut_reset();
      join_none
      expect_finished(2000, what);
      while (!reset_finished) @(posedge clk_core);
      data = cut_data;
      response = cut_response;
    endtask

    // Sweep of a core reset over lone transfers and over pairs in which one transfer waits behind the other
    typedef enum int {
      COEF_READ,
      COEF_WRITE,
      GAIN_WRITE,
      SHOT_LEN_READ,
      WRITE_THEN_READ,
      READ_THEN_WRITE
    } sweep_case_t;

    int     sweep_offset;
    bit     sweep_reset_done;
    longint sweep_fall_edge;
    longint sweep_release_edge;

    // The port falls 1 ns after an edge, so that the design and the monitors agree on its cycle
    task automatic sweep_reset();
      cycles(sweep_offset);
      #1.0;
      sweep_fall_edge = core_edges;
      reset_pulse(1'b1, 1'b0, 1'b0);
      sweep_release_edge = core_edges;
      sweep_reset_done = 1'b1;
    endtask

    task automatic wait_transfers(longint write_id, longint read_id, string what);
      for (int i = 0; i < 3000; i++) begin
        if (host.writes_done >= write_id && host.reads_done >= read_id && sweep_reset_done) return;
        @(posedge clk_core);
      end
      fail({what, ": the transfers never completed"});
      $display("BENCH FAIL: hung transfer");
      $finish;
    endtask

    // Response that a transfer accepted before the release must get, or -2 where either is right. The slave
    // hands an access to the core in the bus cycle after it becomes ready, so a first or lone transfer has
    // started before the stop once the fall is a cycle past its handshake, and one accepted in the second
    // cycle after the fall or later comes after the stop. One waiting behind another needs the first to
    // cross the registered partition ports both ways, five cycles at least, so it has not started while
    // the fall is within a cycle of the first handshake.
    function automatic int required_response(bit waiting, longint own_edge, longint first_edge);
      if (own_edge >= sweep_fall_edge + 3) return RESP_SLVERR;
      if (!waiting && sweep_fall_edge >= own_edge + 1) return RESP_OKAY;
      if (waiting && sweep_fall_edge <= first_edge + 1) return RESP_SLVERR;
      return -2;
    endfunction

    task automatic reset_sweep(sweep_case_t kind, logic [15:0] address, string what);
      bit    has_write;
      bit    has_read;
      bit    okay_seen [2];
      int    served [2];
      int    refused [2];
      string refused_delays [2];
      int    after_reset;
      int    refused_behind;
      int    steps;
      bit    complete;

      has_write = kind inside {COEF_WRITE, GAIN_WRITE, WRITE_THEN_READ, READ_THEN_WRITE};
      has_read = kind inside {COEF_READ, SHOT_LEN_READ, WRITE_THEN_READ, READ_THEN_WRITE};
      okay_seen = '{1'b0, 1'b0};
      served = '{0, 0};
      refused = '{0, 0};
      refused_delays = '{"", ""};
      after_reset = 0;
      refused_behind = 0;
      steps = 0;
      complete = 1'b0;

      // From a fall before the first valid until one after the last response
      for (int offset = 0; offset < 64 && !complete; offset++) begin
        longint      write_id;
        longint      read_id;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] read_data;
        int          write_response;
        int          read_response;
        longint      write_edge;
        longint      read_edge;
        bit          write_before;
        bit          read_before;
        bit          read_waits;
        int          required;
        string       at;

        if (kind == SHOT_LEN_READ) config_write(ADDR_SHOT_LEN, 32'd77);
        old_value = expected_value(address);
        value = $urandom;
        write_id = 0;
        read_id = 0;

        // Start on a bus_clk edge
        do @(posedge clk_core); while (!bus_phase);
        sweep_offset = offset;
        sweep_reset_done = 1'b0;
        fork
          sweep_reset();
        join_none
        if (kind == READ_THEN_WRITE) begin
          read_id = host.ask_read(address);
          cycles(2);
          write_id = host.ask_write(address, value, 4'b1111);
        end else begin
          if (has_write) write_id = host.ask_write(address, value, 4'b1111);
          if (has_read) read_id = host.ask_read(address);
        end
        wait_transfers(write_id, read_id, what);
        steps++;
        complete = (!has_write || b_accept_edge <= sweep_fall_edge) && (!has_read || r_accept_edge <= sweep_fall_edge);

        // Handshakes against the reset
        write_edge = aw_accept_edge > w_accept_edge ? aw_accept_edge : w_accept_edge;
        read_edge = ar_accept_edge;
        write_before = has_write && aw_accept_edge < sweep_release_edge && w_accept_edge < sweep_release_edge;
        read_before = has_read && read_edge < sweep_release_edge;
        read_waits = has_write && read_edge >= write_edge;
        if (has_write) begin
          write_response = host.write_results[write_id];
          host.write_results.delete(write_id);
        end
        if (has_read) begin
          read_data = host.read_values[read_id];
          read_response = host.read_results[read_id];
          host.read_values.delete(read_id);
          host.read_results.delete(read_id);
        end

        // Write
        if (has_write) begin
          bit waiting;
          waiting = has_read && !read_waits;
          at = $sformatf("%s, fall %0d cycles after the write handshake", what, sweep_fall_edge - write_edge);
          if (write_response != RESP_OKAY && write_response != RESP_SLVERR) begin
            fail($sformatf("%s: write got %s", at, response_name(write_response)));
          end else if (!write_before) begin
            after_reset++;
            if (write_response != RESP_OKAY) fail($sformatf("%s: write served after the reset got %s", at,
                                                            response_name(write_response)));
          end else begin
            required = required_response(waiting, write_edge, read_edge);
            if (required != -2 && write_response != required) begin
              fail($sformatf("%s: write %s, expected %s", at, response_name(write_response), response_name(required)));
            end
            if (write_response == RESP_SLVERR && okay_seen[waiting]) begin
              fail($sformatf("%s: write SLVERR although an earlier fall let it through", at));
            end
            if (write_response == RESP_OKAY) begin
              okay_seen[waiting] = 1'b1;
              served[waiting]++;
            end else begin
              refused[waiting]++;
              refused_delays[waiting] = {refused_delays[waiting], $sformatf(" %0d", sweep_fall_edge - write_edge)};
            end
            if (waiting && write_response == RESP_OKAY && read_before && read_response != RESP_OKAY) begin
              fail($sformatf("%s: write served although the read ahead of it was refused", at));
            end
            if (waiting && write_response == RESP_SLVERR && read_before && read_response == RESP_OKAY) refused_behind++;
          end
        end

        // Read
        if (has_read) begin
          bit waiting;
          logic [31:0] expected;
          waiting = read_waits;
          at = $sformatf("%s, fall %0d cycles after the read handshake", what, sweep_fall_edge - read_edge);
          if (kind == SHOT_LEN_READ) begin
            expected = read_before ? 32'd77 : 32'd256;
          end else if (has_write && write_response == RESP_OKAY && write_edge <= read_edge) begin
            expected = sign_extend(value[15:0]);
          end else begin
            expected = old_value;
          end
          if (read_response != RESP_OKAY && read_response != RESP_SLVERR) begin
            fail($sformatf("%s: read got %s", at, response_name(read_response)));
          end else if (read_response == RESP_SLVERR && read_data !== 0) begin
            fail($sformatf("%s: SLVERR read returned %08h, not 0", at, read_data));
          end else if (read_response == RESP_OKAY && read_data !== expected) begin
            fail($sformatf("%s: read returned %08h, expected %08h", at, read_data, expected));
          end
          if (!read_before) begin
            after_reset++;
            if (read_response != RESP_OKAY) fail($sformatf("%s: read served after the reset got %s", at,
                                                           response_name(read_response)));
          end else begin
            required = required_response(waiting, read_edge, write_edge);
            if (required != -2 && read_response != required) begin
              fail($sformatf("%s: read %s, expected %s", at, response_name(read_response), response_name(required)));
            end
            if (read_response == RESP_SLVERR && okay_seen[waiting]) begin
              fail($sformatf("%s: read SLVERR although an earlier fall let it through", at));
            end
            if (read_response == RESP_OKAY) begin
              okay_seen[waiting] = 1'b1;
              served[waiting]++;
            end else begin
              refused[waiting]++;
              refused_delays[waiting] = {refused_delays[waiting], $sformatf(" %0d", sweep_fall_edge - read_edge)};
            end
            if (waiting && read_response == RESP_OKAY && write_before && write_response != RESP_OKAY) begin
              fail($sformatf("%s: read served although the write ahead of it was refused", at));
            end
            if (waiting && read_response == RESP_SLVERR && write_before && write_response == RESP_OKAY) refused_behind++;
          end
        end

        // A served write has landed and a refused one changed nothing, and a register write served before
        // the reset is then cleared
        if (has_write) begin
          if (write_response == RESP_OKAY && (kind != GAIN_WRITE || !write_before)) apply_write(address, value);
          config_check(address, {what, ", after the reset"});
        end
        config_check(ADDR_SHOT_LEN, {what, ", first register read after the reset"});
      end

      note($sformatf("%s: %0d fall times, %0d transfers served after the reset", what, steps, after_reset));
      for (int role = 0; role < 2; role++) begin
        string name;
        string delays;
        name = role ? "waiting" : "first or lone";
        delays = refused[role] ? {", with the fall at", refused_delays[role], " cycles from its handshake"} : "";
        if (role == 0 || has_write && has_read) begin
          note($sformatf("  %s transfer: %0d OKAY, %0d SLVERR%s", name, served[role], refused[role], delays));
        end
      end
      if (!complete) fail({what, ": bench error, the sweep never reached a fall after the responses"});
      if (has_write && has_read) begin
        if (refused_behind == 0) fail({what, ": no timing refused the waiting transfer while the one ahead was served"});
        if (served[1] == 0) fail({what, ": no timing served the waiting transfer accepted before the reset"});
      end
    endtask

    // A write with one half accepted before a core reset and the other offered during the reset
    task automatic split_write_reset(logic [15:0] address, int lag, string what);
      longint      write_id;
      logic [31:0] value;
      longint      prior_edge;
      longint      first_edge;
      longint      second_edge;
      int          response;

      value = $urandom;
      prior_edge = lag > 0 ? aw_accept_edge : w_accept_edge;
      first_edge = prior_edge;
      write_id = host.ask_write(address, value, 4'b1111, lag);
      for (int i = 0; i < 200 && first_edge == prior_edge; i++) begin
        @(posedge clk_core);
        #1.0;
        first_edge = lag > 0 ? aw_accept_edge : w_accept_edge;
      end
      if (first_edge == prior_edge) fail({what, ": the first half was never accepted"});
      reset_pulse(1'b1, 1'b0, 1'b0);
      sweep_release_edge = core_edges;
      sweep_reset_done = 1'b1;
      wait_transfers(write_id, 0, what);
      response = host.write_results[write_id];
      host.write_results.delete(write_id);
      second_edge = lag > 0 ? w_accept_edge : aw_accept_edge;
      if (second_edge <= sweep_release_edge) fail({what, ": the second half was accepted before the reset ended"});
      if (response != RESP_OKAY) fail($sformatf("%s: %s, expected OKAY after the reset", what, response_name(response)));
      if (response == RESP_OKAY) apply_write(address, value);
      config_check(address, {what, ", served after the reset"});
    endtask

    // Core reset swept over transfers, half-accepted writes, then a core reset in mid-shot
    task automatic test_reset_core();
      logic [383:0] instants [$];

      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, 64);

      // One partition for each coefficient sweep
      reset_sweep(COEF_READ, coef_address($urandom_range(3, 0), $urandom_range(63, 0)), "coefficient read");
      reset_sweep(COEF_WRITE, coef_address($urandom_range(7, 4), $urandom_range(63, 0)), "coefficient write");
      reset_sweep(GAIN_WRITE, ADDR_GAIN + 16'(4 * $urandom_range(31, 0)), "GAIN write");
      reset_sweep(SHOT_LEN_READ, ADDR_SHOT_LEN, "SHOT_LEN read");
      reset_sweep(WRITE_THEN_READ, coef_address($urandom_range(11, 8), $urandom_range(63, 0)),
                  "coefficient write and read in one bus cycle");
      reset_sweep(READ_THEN_WRITE, coef_address($urandom_range(15, 12), $urandom_range(63, 0)),
                  "coefficient read and a write one bus cycle later");

      split_write_reset(ADDR_GAIN + 16'h14, 12, "GAIN write with only the address accepted before a core reset");
      split_write_reset(ADDR_GAIN + 16'h28, -12, "GAIN write with only the data accepted before a core reset");
      split_write_reset(coef_address(7, 33), 12, "coefficient write with only the address accepted before a core reset");
      split_write_reset(coef_address(12, 2), -12, "coefficient write with only the data accepted before a core reset");

      // Mid-shot, with a map read waiting
      begin
        turmerica_model full;
        logic [383:0] taken [$];
        string problem;
        logic [31:0] count;
        logic [31:0] data;
        int response;
        int accepted;
        int full_log_index;

        config_write(ADDR_IRQ_ENABLE, 32'h1);
        random_config();
        write_tables();
        load_coefficients(0, 64);
        for (int n = 0; n < 64; n++) instants.push_back(random_instant());
        model.shot_len  = 64;
        model.bin_shift = 0;
        model.env_shift = 1;
        choose_shifts(instants, 1, 150.0);
        write_shot_config();
        clear_map();
        expect_ready = 1'b1;
        trigger_shot();
        queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 2000.0);
        do begin
          cycles(100);
          read_value(ADDR_SHOT_COUNT, count);
        end while (count < 20);
        expect_ready = 1'b0;
        full = model.copy();
        full_log_index = log_index;
        cut_transfer(1'b1, map_address(int'(count), 1), 32'h0, $urandom_range(8, 0), 1'b0, 3'b100,
                     "map read cut by a core reset", data, response);
        note($sformatf("map read cut by a core reset: %s", response_name(response)));
        if (response == RESP_SLVERR && data !== 0) fail("SLVERR map read after a core reset returned data");
        if (response != RESP_SLVERR && response != RESP_OKAY) fail("map read across a core reset got no valid response");
        source.flush();
        wait_source_idle();
        check_reset_values("after a mid-shot core reset", 1'b0);

        // What the shot would have been, for the cut
        void'(feed_model(full, full_log_index));
        accepted = full.take_shot(trigger_time, taken, problem);
        full.run_shot(taken);
        check_cut_map(full, 64, accepted, "map after a mid-shot core reset");

        // A served map read returns its cell from before or after the instant of its bin
        if (response == RESP_OKAY) begin
          bit matched;
          matched = 1'b0;
          for (int k = int'(count); k <= accepted; k++) begin
            if (data === full.map_word_after(int'(count), 1, k)) matched = 1'b1;
          end
          if (!matched) begin
            fail($sformatf("map read of bin %0d cut by a core reset returned %08h, neither %08h nor %08h", count, data,
                           full.map_word_after(int'(count), 1, int'(count)),
                           full.map_word_after(int'(count), 1, int'(count) + 1)));
          end
        end
        model.map_known = 1'b0;
        for (int m = 0; m < MODES; m++) begin
          for (int t = 0; t < 64; t++) config_check(coef_address(m, t), "coefficient after a mid-shot core reset");
        end
      end

      // The next shot starts clean
      instants.delete();
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, 40);
      for (int n = 0; n < 40; n++) instants.push_back(random_instant());
      model.shot_len  = 40;
      model.bin_shift = 0;
      model.env_shift = 0;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();
      run_shot(instants, 0.0, "shot after a core reset", 2);
    endtask

    // Bus reset in every cycle of a write, then twice in mid-shot
    task automatic test_reset_bus();
      logic [383:0] instants [$];
      realtime last_arrival;
      int kept;

      // A write and a read response held by the host when ARESETn falls, at a random point of a
      // clk_core cycle; the monitor checks bvalid and rvalid at every edge of the reset
      for (int i = 0; i < 8; i++) begin
        longint write_id;
        longint read_id;
        host.bready_delay = 1_000_000;
        host.rready_delay = 1_000_000;
        write_id = host.ask_write(ADDR_IRQ_ENABLE, 32'h1, 4'b1111);
        read_id  = host.ask_read(ADDR_SHOT_LEN);
        for (int c = 0; c < 400 && !(s_axi_bvalid && s_axi_rvalid); c++) @(posedge clk_core);
        if (!(s_axi_bvalid && s_axi_rvalid)) fail("bench error: responses not held before the bus reset");
        cycles($urandom_range(3, 0));
        #(real'($urandom_range(7400, 50)) / 1000.0);
        reset_pulse(1'b0, 1'b1, 1'b0);
        host.bready_delay = 0;
        host.rready_delay = 0;
        wait (host.writes_done >= write_id && host.reads_done >= read_id);
        host.write_results.delete(write_id);
        host.read_results.delete(read_id);
        host.read_values.delete(read_id);
        cycles(8);
      end
      apply_write(ADDR_IRQ_ENABLE, 32'h1);

      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, 64);
      kept = 0;

      for (int d = 0; d < 16; d++) begin
        logic [15:0] address;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] data;
        int response;
        address = (d % 2) ? ADDR_GAIN + 16'(4 * d) : coef_address(d, 3 * d);
        old_value = expected_value(address);
        value = $urandom;
        cut_transfer(1'b0, address, value, d, 1'b1, 3'b010, "write cut by a bus reset", data, response);
        if (response != RESP_OKAY && response != RESP_ABORTED) begin
          fail($sformatf("write across a bus reset: %s", response_name(response)));
        end

        // The first access after the reset sees the old or the new value
        read_value(address, data);
        apply_write(address, value);
        if (data === expected_value(address)) begin
          if (response != RESP_OKAY) kept++;
        end else if (data === old_value && response != RESP_OKAY) begin
          apply_write(address, old_value);
        end else begin
          fail($sformatf("after a bus reset in a write 0x%04h reads %08h (old %08h, new %08h, response %s)", address, data,
                         old_value, expected_value(address), response_name(response)));
          apply_write(address, data);
        end
      end
      note($sformatf("%0d of 16 writes cut by a bus reset were still performed", kept));
      check_tables("after bus resets");
      config_check(ADDR_IRQ_ENABLE, "IRQ_ENABLE after bus resets");

      // The shot runs on through bus resets
      for (int n = 0; n < 40; n++) instants.push_back(random_instant());
      model.shot_len  = 40;
      model.bin_shift = 0;
      model.env_shift = 2;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();
      trigger_shot();
      queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 2000.0);
      last_arrival = trigger_time + TRIGGER_GUARD_NS + 25.0 + 2000.0 * 39;
      for (int i = 0; i < 3; i++) begin
        logic [31:0] data;
        int response;
        cycles($urandom_range(2000, 500));
        cut_transfer(i != 1, (i == 1) ? ADDR_GAIN : (i == 0) ? map_address(3, 0) : ADDR_SHOT_COUNT, 32'h1234,
                     $urandom_range(12, 1), 1'b0, 3'b010, "transfer cut by a bus reset in a shot", data, response);
        if (i == 1 && response != RESP_SLVERR && response != RESP_ABORTED) begin
          fail($sformatf("GAIN write during a shot across a bus reset: %s", response_name(response)));
        end
        read_expect(ADDR_STATUS, 32'h1, RESP_OKAY, "STATUS after a bus reset in a shot");
        config_check(ADDR_SHOT_CFG, "SHOT_CFG after a bus reset in a shot");
        config_check(ADDR_GAIN, "GAIN after a bus reset in a shot");
      end
      if ($realtime > last_arrival) fail("bench error: the bus resets outlasted the shot");
      wait_shot_done(200_000.0, "shot through bus resets");
      wait_source_idle();
      check_shot("shot through bus resets");

      // Map reads held by a map update when the bus reset comes. With instants back to back an update
      // follows every 256 cycles, so the reads sweep the time after each new SHOT_COUNT across it.
      instants.delete();
      for (int n = 0; n < 48; n++) instants.push_back(random_instant());
      model.shot_len = 48;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();
      trigger_shot();
      queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 0.0);
      for (int i = 0; i < 16; i++) begin
        logic [31:0] count;
        logic [31:0] next;
        logic [31:0] data;
        int response;
        read_value(ADDR_SHOT_COUNT, count);
        do read_value(ADDR_SHOT_COUNT, next); while (next == count && next < model.shot_len);
        if (next >= model.shot_len - 4) begin
          fail("bench error: the shot ended before the map reads were done");
          break;
        end
        cycles(170 + 6 * i);
        cut_transfer(1'b1, map_address(int'(next), i % 4), 32'h0, 1 + i % 3, 1'b1, 3'b010,
                     "map read cut by a bus reset", data, response);
        read_expect(ADDR_STATUS, 32'h1, RESP_OKAY, $sformatf("STATUS after a map read cut by a bus reset (%0d)", i));
        config_check(ADDR_SHOT_CFG, "SHOT_CFG after a map read cut by a bus reset");
      end
      wait_shot_done(200_000.0, "shot with map reads cut by bus resets");
      wait_source_idle();
      check_shot("shot with map reads cut by bus resets");
    endtask

    // Beats lost to an acquisition reset are a run of the last ones accepted before it, and a waiting first
    // beat may or may not survive. The design must match one such reading exactly, which the model then adopts.
    task automatic check_lost_beats(realtime reset_time, int max_lost, int bin_count, string what);
      logic [31:0] words [$];
      logic [31:0] drop;
      logic [31:0] flags;
      int prior;
      int total;
      bit matched;
      string tried;

      for (int b = 0; b < bin_count; b++) begin
        for (int w = 0; w < 4; w++) begin
          logic [31:0] data;
          read_value(map_address(b, w), data);
          words.push_back(data);
        end
      end
      read_value(ADDR_ACQ_DROP, drop);
      read_value(ADDR_FLAGS, flags);
      read_expect(ADDR_SHOT_COUNT, 32'(model.shot_len), RESP_OKAY, {what, " SHOT_COUNT"});

      total = source.log_time.size();
      prior = 0;
      while (log_index + prior < total && source.log_time[log_index + prior] < reset_time) prior++;

      matched = 1'b0;
      tried = "";
      for (int lost = 0; lost <= max_lost && lost <= prior && !matched; lost++) begin
        for (int pairing_cleared = 0; pairing_cleared < 2 && !matched; pairing_cleared++) begin
          turmerica_model candidate;
          logic [383:0] instants [$];
          string problem;
          bit same;
          candidate = model.copy();
          for (int i = log_index; i < log_index + prior - lost; i++) begin
            candidate.accept_beat(source.log_first[i], source.log_data[i], source.log_time[i]);
          end
          if (pairing_cleared) candidate.waiting = 1'b0;
          for (int i = log_index + prior; i < total; i++) begin
            candidate.accept_beat(source.log_first[i], source.log_data[i], source.log_time[i]);
          end
          if (candidate.take_shot(trigger_time, instants, problem) != candidate.shot_len) continue;
          candidate.run_shot(instants);
          same = (32'(candidate.acq_drop) == drop) && (32'(candidate.flags) == flags);
          for (int b = 0; b < bin_count; b++) begin
            for (int w = 0; w < 4; w++) begin
              if (words[4 * b + w] !== candidate.map_word(b, w)) same = 1'b0;
            end
          end
          tried = {tried, $sformatf(" lost %0d%s: drop %0d bin0 %08h;", lost, pairing_cleared ? " cleared" : "",
                                    candidate.acq_drop, candidate.map_word(0, 0))};
          if (same) begin
            matched = 1'b1;
            model = candidate;
            log_index = total;
            note($sformatf("%s: %0d beats lost%s", what, lost, pairing_cleared ? ", waiting first beat dropped" : ""));
          end
        end
      end
      if (!matched) begin
        fail($sformatf("%s: the shot (drop %0d, flags %02h, bin0 %08h) matches no loss of the last beats:%s", what,
                       drop, flags, words[0], tried));
        log_index = total;
      end
    endtask

    task automatic acq_reset_setup(int taps);
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, taps);
    endtask

    // Acquisition reset at every FIFO pointer value and in every cycle of a beat crossing
    task automatic test_reset_acq();
      logic [383:0] instants [$];

      acq_reset_setup(16);
      for (int n = 0; n < 6; n++) instants.push_back(random_instant());
      model.shot_len  = 6;
      model.bin_shift = 0;
      model.env_shift = 1;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();

      // Every pointer value, the beat waiting at the port taken only after the reset
      for (int p = 0; p < 8; p++) begin
        logic [383:0] shot [$];
        clear_map();
        for (int i = 0; i < p / 2; i++) queue_instant(random_instant(), 0.0);
        if (p % 2) source.push(1'b0, {6{$urandom}}, 0.0);
        wait_source_idle();
        cycles(60);
        trigger_shot();
        source.hold = 1'b1;
        for (int n = 0; n < 8; n++) shot.push_back(random_instant());
        queue_instants(shot, 0.0, 0.0);
        #25.0;
        cut_delay = 0;
        cut_after_handshake = 1'b0;
        cut_resets = 3'b001;
        reset_finished = 1'b0;
        fork
          cut_reset();
        join_none
        #1.0;
        source.hold_until = 0.0;
        source.hold = 1'b0;
        while (!reset_finished) @(posedge clk_core);
        wait_shot_done(100_000.0, $sformatf("shot after an acquisition reset at pointer %0d", p));
        wait_source_idle();
        check_shot($sformatf("shot after an acquisition reset at pointer %0d", p), 0, 6);
      end

      // Every cycle of a beat crossing, for first and second beats
      for (int k = 0; k < 40; k++) begin
        logic [383:0] shot [$];
        realtime reset_time;
        int target;
        model.shot_len = 4;
        write_shot_config();
        clear_map();
        for (int n = 0; n < 9; n++) shot.push_back(random_instant());
        trigger_shot();
        target = source.log_time.size() + 4 + (k % 2);
        queue_instant(shot[0], trigger_time + TRIGGER_GUARD_NS + 25.0);
        queue_instant(shot[1], trigger_time + TRIGGER_GUARD_NS + 2025.0);
        queue_instant(shot[2], trigger_time + TRIGGER_GUARD_NS + 4025.0);
        while (source.log_time.size() <= target) @(posedge clk_core);
        cycles(k / 2);
        reset_time = $realtime;
        reset_pulse(1'b0, 1'b0, 1'b1);
        for (int n = 3; n < 9; n++) queue_instant(shot[n], 0.0);
        wait_shot_done(100_000.0, "shot with an acquisition reset in a crossing");
        wait_source_idle();
        check_lost_beats(reset_time, 3, 4, $sformatf("acquisition reset %0d cycles after beat %0d", k / 2, 4 + k % 2));
      end

      // A full FIFO
      for (int r = 0; r < 3; r++) begin
        logic [383:0] shot [$];
        realtime reset_time;
        model.shot_len = 10;
        write_shot_config();
        clear_map();
        for (int n = 0; n < 16; n++) shot.push_back(random_instant());
        ready_low_count = 0;
        trigger_shot();
        for (int n = 0; n < 6; n++) queue_instant(shot[n], trigger_time + TRIGGER_GUARD_NS + 25.0);
        while (ready_low_count == 0) @(posedge clk_core);
        cycles($urandom_range(600, 1));
        reset_time = $realtime;
        reset_pulse(1'b0, 1'b0, 1'b1);
        source.flush();
        for (int n = 6; n < 16; n++) queue_instant(shot[n], 0.0);
        wait_shot_done(200_000.0, "shot with an acquisition reset on a full FIFO");
        wait_source_idle();
        check_lost_beats(reset_time, 7, 10, "acquisition reset with the FIFO full");
      end
    endtask

    // Random traffic on the bus. Its writes change nothing, so a reset may cut them anywhere.
    bit traffic_on = 1'b0;
    bit traffic_stopped = 1'b1;

    task automatic bus_traffic();
      logic [15:0] reads [] = '{ADDR_STATUS, ADDR_SHOT_COUNT, ADDR_FLAGS, ADDR_CTRL, ADDR_IRQ_STATUS, ADDR_SHOT_LEN,
                                ADDR_GAIN + 16'h3C, coef_address(4, 4), map_address(1, 1)};
      logic [15:0] writes [] = '{ADDR_FLAGS, ADDR_STATUS, ADDR_SHOT_COUNT, ADDR_GAIN + 16'h2, map_address(2, 2)};
      traffic_stopped = 1'b0;
      while (traffic_on) begin
        logic [31:0] data;
        int response;
        if ($urandom_range(3, 0) == 0) begin
          bus_write(writes[$urandom_range(writes.size() - 1, 0)], 32'h0, 4'b1111, response);
        end else begin
          bus_read(reads[$urandom_range(reads.size() - 1, 0)], data, response);
        end
        if (response != RESP_OKAY && response != RESP_SLVERR && response != RESP_ABORTED) begin
          fail($sformatf("background transfer: %s", response_name(response)));
        end
        cycles($urandom_range(6, 0));
      end
      traffic_stopped = 1'b1;
    endtask

    // Resets of minimum length alone and together, from whatever state the traffic left
    task automatic test_reset_all();
      logic [383:0] instants [$];
      turmerica_model configured;
      acq_reset_setup(24);
      configured = model.copy();

      for (int it = 0; it < 12; it++) begin
        int combination;
        bit core;
        bit bus;
        bit acq;
        logic [383:0] shot [$];
        logic [31:0] data;
        combination = it % 8;
        core = combination inside {0, 1, 2, 4, 5};
        bus  = combination inside {0, 1, 3, 4, 6};
        acq  = combination inside {0, 2, 3, 4, 7};

        // A shot fed at a random rate with bus traffic beside it
        model.shot_len  = $urandom_range(20, 8);
        model.bin_shift = 0;
        model.env_shift = $urandom_range(2, 0);
        model.fir_shift = 12;
        model.map_shift = 22;
        write_shot_config();
        for (int n = 0; n < 30; n++) shot.push_back(random_instant());
        trigger_shot();
        queue_instants(shot, trigger_time + TRIGGER_GUARD_NS + 25.0, $urandom_range(1, 0) ? 0.0 : 2000.0);
        traffic_on = 1'b1;
        fork
          bus_traffic();
        join_none
        cycles($urandom_range(3000, 50));
        traffic_on = 1'b0;

        if (combination == 4) begin
          fork
            reset_pulse(1'b1, 1'b0, 1'b0);
            begin
              #($urandom_range(150, 0) * 1.0);
              reset_pulse(1'b0, 1'b1, 1'b0);
            end
            begin
              #($urandom_range(150, 0) * 1.0);
              reset_pulse(1'b0, 1'b0, 1'b1);
            end
          join
        end else begin
          #($urandom_range(7000, 0) / 1000.0);
          reset_pulse(core, bus, acq);
        end
        read_value(ADDR_SHOT_LEN, data);
        if (data != expected_value(ADDR_SHOT_LEN)) begin
          fail($sformatf("first access after reset combination %0d read SHOT_LEN %0d", combination, data));
        end
        source.flush();
        while (!traffic_stopped) @(posedge clk_core);
        wait_source_idle();

        // Leave the interrupted shot and start from a known state
        if (!core) begin
          bit seen;
          for (int n = 0; n < 30; n++) queue_instant(random_instant(), 0.0);
          wait_irq(300_000.0, "interrupted shot after a reset", seen);
          wait_source_idle();
        end else begin
          check_reset_values($sformatf("after reset combination %0d", combination), 1'b0);
          model.gain    = configured.gain;
          model.t_table = configured.t_table;
          model.r_table = configured.r_table;
          model.order   = configured.order;
          model.phase   = configured.phase;
          write_tables();
        end
        config_write(ADDR_IRQ_ENABLE, 32'h1);
        write_expect(ADDR_IRQ_STATUS, 32'h3, RESP_OKAY);
        write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
        queue_instant(random_instant(), 0.0);
        wait_source_idle();
        cycles(100);
        write_expect(ADDR_ACQ_DROP, 32'h0, RESP_OKAY);
        model.flags = 0;
        model.acq_drop = 0;
        model.reset_pairing();
        model_skip_log();

        // A clean shot must follow
        instants.delete();
        for (int n = 0; n < 12; n++) instants.push_back(random_instant());
        model.shot_len = 12;
        choose_shifts(instants, 1, 200.0);
        write_shot_config();
        clear_map();
        run_shot(instants, 0.0, $sformatf("shot after reset combination %0d", combination), 1, 0, 12);
      end
    endtask

    // Tables for one directed saturation case
    task automatic directed_tables(int kind);
      foreach (model.gain[s]) model.gain[s] = (kind == 0) ? 16'sh7FFF : 16'sh1000;
      foreach (model.t_table[i]) model.t_table[i] = 0;
      foreach (model.r_table[i]) model.r_table[i] = 0;
      for (int m = 0; m < MODES; m++) begin
        for (int t = 0; t < 16; t++) model.coef[m][t] = 0;
      end
      case (kind)
        // Every mode saturates, with alternating sign so that two taps cancel
        0: begin
          foreach (model.t_table[i]) model.t_table[i] = 16'sh7FFF;
          for (int m = 0; m < MODES; m++) begin
            model.order[m] = 5'd1;
            model.phase[m] = 5'((32 - 2 * m) % 32);
            model.coef[m][0] = 1;
            model.coef[m][1] = 1;
          end
          model.r_table[0] = 1;
        end
        // Modes 0 to 7 saturate, modes 8 to 15 sit just below the limit
        1: begin
          model.t_table[0] = 16'sh7FFF;
          model.t_table[1] = 16'sd16390;
          for (int m = 0; m < MODES; m++) begin
            model.order[m] = 5'd0;
            model.phase[m] = (m < 8) ? 5'd0 : 5'd1;
            model.coef[m][0] = 1;
          end
          model.r_table[0] = 1;
          model.r_table[1] = -1;
        end
        // FIR outputs of modes 0 to 7 saturate, modes 8 to 15 stop one below the limit
        2: begin
          model.t_table[0] = 16'sd1024;
          model.t_table[1] = 16'sd1024;
          for (int m = 0; m < MODES; m++) begin
            model.order[m] = 5'd0;
            model.phase[m] = (m < 8) ? 5'd0 : 5'd1;
            model.coef[m][0] = (m < 8) ? 16'sd4099 : 16'sd4098;
          end
          model.r_table[0] = 1;
          model.r_table[1] = -1;
        end
        // FIR saturation of both signs in every mode, even and odd modes of opposite sign
        3: begin
          model.t_table[0] = 16'sd1024;
          model.t_table[1] = -16'sd1024;
          for (int m = 0; m < MODES; m++) begin
            model.order[m] = 5'd0;
            model.phase[m] = 5'(m % 2);
            model.coef[m][0] = 16'sh7FFF;
          end
          model.r_table[0] = 1;
          model.r_table[1] = -1;
        end
        // Negative FIR saturation alone in every mode, with the sectors at zero
        4: begin
          model.t_table[0] = 16'sd1024;
          for (int m = 0; m < MODES; m++) begin
            model.order[m] = 5'd0;
            model.phase[m] = 5'd0;
            model.coef[m][0] = -16'sh7FFF;
          end
        end
        default: ;
      endcase
    endtask

    // Saturation and the sticky flags
    task automatic test_saturation();
      logic [383:0] instants [$];
      int expected_flags [5];

      config_write(ADDR_IRQ_ENABLE, 32'h1);
      expected_flags[0] = (1 << FLAG_OVF_MODE) | (1 << FLAG_OVF_SECTOR);
      expected_flags[1] = (1 << FLAG_OVF_MODE);
      expected_flags[2] = (1 << FLAG_OVF_FIR);
      expected_flags[3] = (1 << FLAG_OVF_FIR);
      expected_flags[4] = (1 << FLAG_OVF_FIR);

      // Directed cases, each checked for its exact flags
      for (int kind = 0; kind < 5; kind++) begin
        directed_tables(kind);
        write_tables();
        load_coefficients(0, 16);
        instants.delete();
        for (int n = 0; n < 16; n++) begin
          instants.push_back(constant_instant((n % 2 && kind != 4) ? ((kind == 0) ? -2048 : -2047) : 2047));
        end
        model.shot_len  = 16;
        model.bin_shift = 0;
        model.fir_shift = 0;
        model.env_shift = 0;
        model.map_shift = 0;
        write_shot_config();
        clear_map();
        write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
        model.flags = 0;
        run_shot(instants, 0.0, $sformatf("directed saturation case %0d", kind), 1, 0, 16);
        if (model.flags != 5'(expected_flags[kind])) begin
          fail($sformatf("bench error: case %0d gives model flags %02h", kind, model.flags));
        end
      end

      // Random tables driven hard, for sector and map saturation and negative sectors
      random_config(16'sh7FFF);
      for (int s = 0; s < SEGMENTS; s++) model.gain[s] = 16'sh7FFF;
      write_tables();
      load_coefficients(0, 64);
      for (int variant = 0; variant < 3; variant++) begin
        instants.delete();
        for (int n = 0; n < 48; n++) begin
          instants.push_back((n % 3 == 0) ? constant_instant((n % 2) ? -2048 : 2047) : random_instant());
        end
        if (variant == 2) begin
          foreach (model.r_table[i]) model.r_table[i] = -16'sd1 - 16'($urandom_range(32766, 0));
          write_tables();
        end
        model.shot_len  = 48;
        model.bin_shift = 2;
        model.env_shift = variant;
        choose_shifts(instants, 2, 600.0);
        write_shot_config();
        clear_map();
        write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
        model.flags = 0;
        run_shot(instants, 0.0, $sformatf("random saturation variant %0d", variant), 1, 0, 12);
        if (variant < 2 && model.flags[3:0] != 4'hF) begin
          note($sformatf("variant %0d sets only flags %02h", variant, model.flags));
        end
        if (variant == 2 && model.flags[FLAG_OVF_SECTOR]) fail("bench error: negative sectors set OVF_SECTOR");
      end
    endtask

    // Sends the instants back to back with unpaired beats among them: a lone first beat, a lone
    // second beat and two first beats in a row, after instants at a fifth, two fifths and three fifths
    task automatic shot_with_unpaired_beats(logic [383:0] instants [$], string what);
      int count;
      count = instants.size();
      trigger_shot();
      for (int n = 0; n < count; n++) begin
        queue_instant(instants[n], trigger_time + TRIGGER_GUARD_NS + 25.0);
        if (n == count / 5) source.push(1'b1, {6{$urandom}}, 0.0);
        if (n == 2 * count / 5) source.push(1'b0, {6{$urandom}}, 0.0);
        if (n == 3 * count / 5) begin
          source.push(1'b1, {6{$urandom}}, 0.0);
          source.push(1'b1, {6{$urandom}}, 0.0);
        end
      end
      for (int n = 0; n < 3; n++) queue_instant(random_instant(), 0.0);
      wait_shot_done(real'(count) * 2000.0 + 100_000.0, what);
      wait_source_idle();
      check_shot(what);
    endtask

    // Stray and unpaired beats between shots, unpaired beats in a shot, and a second shot at once
    task automatic test_shots();
      logic [383:0] instants [$];
      logic [383:0] second [$];
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      random_config();
      write_tables();
      load_coefficients(0, 96);

      for (int n = 0; n < 90; n++) instants.push_back(random_instant());
      model.shot_len  = 90;
      model.bin_shift = 0;
      model.env_shift = 3;
      choose_shifts(instants, 1, 200.0);
      write_shot_config();
      clear_map();

      // Beats before the shot are discarded and unpaired ones counted
      queue_instant(random_instant(), 0.0);
      source.push(1'b1, {6{$urandom}}, 0.0);
      queue_instant(random_instant(), 0.0);
      source.push(1'b0, {6{$urandom}}, 0.0);
      wait_source_idle();
      cycles(60);
      read_expect(ADDR_ACQ_DROP, 2, RESP_OKAY, "ACQ_DROP after two unpaired beats between shots");
      model_skip_log();
      model.acq_drop = 2;
      shot_with_unpaired_beats(instants, "shot with unpaired beats");

      // A second shot straight away, with stray instants just before it and the interrupt masked
      for (int n = 0; n < 40; n++) second.push_back(random_instant());
      for (int n = 0; n < 4; n++) queue_instant(random_instant(), 0.0);
      model.shot_len  = 40;
      model.bin_shift = 0;
      write_shot_config();
      config_write(ADDR_IRQ_ENABLE, 32'h2);
      trigger_shot();
      queue_instants(second, trigger_time + TRIGGER_GUARD_NS + 25.0, 0.0);
      begin
        logic [31:0] status;
        for (int i = 0; i < 2000; i++) begin
          cycles(20);
          read_value(ADDR_STATUS, status);
          if (status[0] == 1'b0) break;
        end
      end
      cycles(4);
      if (irq) fail("irq high with SHOT_DONE masked");
      config_write(ADDR_IRQ_ENABLE, 32'h1);
      cycles(3);
      if (!irq) fail("irq low after SHOT_DONE was enabled");
      acknowledge_irq(32'h1, "second shot");
      wait_source_idle();
      check_shot("second shot right after the first");

      settings_trigger_race();
    endtask

    // A SHOT_LEN or SHOT_CFG write and a trigger in nearby cycles, sharing members only
    logic [15:0] race_address;
    logic [31:0] race_data;

    task automatic race_setting();
      bus_write(race_address, race_data, 4'b1111, race_response);
    endtask

    // Either the write is performed first and the shot uses it, or the shot starts first and the write
    // gets SLVERR and changes nothing
    task automatic settings_trigger_race();
      logic [383:0] instants [$];
      int served;
      int refused;
      served = 0;
      refused = 0;
      for (int step = 0; step < 16; step++) begin
        string at;
        bit length;
        length = step % 2 == 0;
        at = $sformatf("trigger %0d cycles into a %s write", step / 2, length ? "SHOT_LEN" : "SHOT_CFG");
        model.shot_len = 2;
        model.bin_shift = 0;
        write_shot_config();
        write_expect(ADDR_FLAGS, 32'h1F, RESP_OKAY);
        model.flags = 0;
        clear_map();
        if (length) begin
          race_address = ADDR_SHOT_LEN;
          race_data = 32'h3;
        end else begin
          race_address = ADDR_SHOT_CFG;
          race_data = model.shot_cfg_word() | 32'h1;
        end
        do @(posedge clk_core); while (!bus_phase);
        race_delay = step / 2;
        fork
          race_setting();
          race_trigger();
        join
        if (race_response == RESP_OKAY) begin
          served++;
          apply_write(race_address, race_data);
        end else if (race_response == RESP_SLVERR) begin
          refused++;
        end else begin
          fail($sformatf("%s: the write got %s", at, response_name(race_response)));
        end
        instants.delete();
        for (int n = 0; n < model.shot_len; n++) instants.push_back(random_instant());
        queue_instants(instants, trigger_time + TRIGGER_GUARD_NS + 25.0, 0.0);
        wait_shot_done(50_000.0, at);
        wait_source_idle();
        check_shot(at, 0, 4);
        config_check(race_address, at);
      end
      note($sformatf("SHOT_LEN and SHOT_CFG against a trigger: %0d served, %0d refused", served, refused));
      if (served == 0 || refused == 0) fail("bench error: the trigger sweep missed the settings writes");
    endtask

    function automatic realtime watchdog_ns(string name);
      case (name)
        "workload":   return 6_000_000.0;
        "throughput": return 2_000_000.0;
        "registers":  return 3_000_000.0;
        "map":        return 2_000_000.0;
        "bist":       return 8_000_000.0;
        "axi_errors": return 2_000_000.0;
        "reset_core": return 2_000_000.0;
        "reset_bus":  return 2_000_000.0;
        "reset_acq":  return 4_000_000.0;
        "reset_all":  return 4_000_000.0;
        "saturation": return 2_000_000.0;
        "shots":      return 5_000_000.0;
        default:      return 100_000.0;
      endcase
    endfunction

    task automatic run_test(string name);
      case (name)
        "workload":   test_workload();
        "throughput": test_throughput();
        "registers":  test_registers();
        "map":        test_map();
        "bist": begin
          fork
            test_bist();
            test_partition_bist();
          join
        end
        "axi_errors": test_axi_errors();
        "reset_core": test_reset_core();
        "reset_bus":  test_reset_bus();
        "reset_acq":  test_reset_acq();
        "reset_all":  test_reset_all();
        "saturation": test_saturation();
        "shots":      test_shots();
        default:      fail({"unknown test ", name});
      endcase
    endtask

  endclass

  turmerica_bench bench = new();

  // Watchdog
  initial begin
    realtime limit_ns;
    wait (settings_ready);
    limit_ns = bench.watchdog_ns(test_name);
    #(limit_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Run
  initial begin
    wait (settings_ready);
    note($sformatf("test %s seed %0d core period %0.3f ns acquisition phase %0.3f ns", test_name, seed,
                   core_period, acq_phase));
    bench.power_up();
    bench.run_test(test_name);
    repeat (20) @(posedge clk_core);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
