// Register file of the core domain. It takes one request at a time from the AXI slave, decides
// SLVERR from the address and the shot, BIST and clear state, and then serves the request from
// its own registers, the engine's tables and map, or the coefficient memory of partition m / 4.
// CLEAR and BIST starts take one extra cycle, in which the engine already ignores a trigger, so
// that a shot started by a trigger on the same edge as the write is seen and the write refused.
// SHOT_LEN and SHOT_CFG writes are refused in the engine's shot_start cycle as well as during the
// shot, so a write either lands before the shot takes the settings or changes nothing.

module bf_reg_file (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_down,
  input  logic         bus_block,
  input  logic         scan_en,

  input  logic         req,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         req_full_strobe,
  output logic         ack,
  output logic         ack_error,
  output logic [31:0]  ack_rdata,

  input  logic         shot_start,
  input  logic         shot_busy,
  input  logic [15:0]  shot_count,
  input  logic         shot_done,
  input  logic         ovf_mode,
  input  logic         ovf_fir,
  input  logic         ovf_sector,
  input  logic         ovf_map,
  input  logic         trig_lost,
  input  logic         acq_drop,
  output logic [15:0]  shot_len,
  output logic [3:0]   bin_shift,
  output logic [3:0]   env_shift,
  output logic [5:0]   map_shift,
  output logic         trigger_mask,

  output logic         tbl_we,
  output logic [7:0]   tbl_index,
  output logic [15:0]  tbl_wdata,
  input  logic [15:0]  tbl_rdata,

  output logic         map_rd_req,
  output logic [9:0]   map_rd_addr,
  input  logic         map_rd_ack,
  input  logic [31:0]  map_rd_data,
  output logic         clear_start,
  input  logic         clear_busy,

  output logic         bist_start,
  input  logic         engine_bist_done,
  input  logic [1:0]   map_bist_fail,

  output logic [3:0]   coef_req,
  output logic         coef_we,
  output logic [10:0]  coef_addr,
  output logic [15:0]  coef_wdata,
  output logic [4:0]   cfg_shift,
  input  logic [3:0]   partition_coef_ack,
  input  logic [63:0]  partition_coef_rdata,
  input  logic [3:0]   partition_bist_done,
  input  logic [15:0]  partition_bist_fail,

  output logic         irq
);

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_REGISTER,
    KIND_TABLE,
    KIND_MAP,
    KIND_COEF,
    KIND_CLEAR,
    KIND_BIST
  } kind_t;

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM,
    TABLE_WAIT,
    TABLE_READ,
    MAP_WAIT,
    COEF_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  kind_t       kind;

  logic [10:0] access_addr;
  logic [15:0] access_data;
  logic        clear_hold;
  logic        bist_busy;
  logic [4:0]  done_seen;
  logic [4:0]  flags;
  logic [15:0] drop_count;
  logic [4:0]  fir_shift;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [17:0] bist_fail;

  logic [3:0]  coef_ack_q;
  logic [63:0] coef_rdata_q;
  logic [3:0]  bist_done_q;
  logic [15:0] bist_fail_q;

  logic        aligned;
  logic        in_control;
  logic        in_gain;
  logic        in_weight;
  logic        in_table;
  logic        in_mode;
  logic        in_map;
  logic        in_coef;
  logic        clear_active;
  logic        idle;
  logic        settings_busy;
  logic        start;
  logic        waiting;
  logic        orphan;
  logic        drop;
  state_t      done_state;
  logic        register_write;
  logic        confirm_ok;
  logic        confirm_fail;
  logic        bist_complete;
  logic        coef_done;
  logic [15:0] coef_value;
  logic [31:0] read_value;
  logic        respond;
  logic        respond_error;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        access_load;
  logic        shot_len_write;
  logic        shot_cfg_write;
  logic [4:0]  flags_clear;
  logic [1:0]  irq_clear;
  logic [15:0] drop_base;

  logic        access_clk;
  logic        rdata_clk;
  logic        shot_len_clk;
  logic        shot_cfg_clk;

  // Partition outputs
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_ack_q   <= '0;
      coef_rdata_q <= '0;
      bist_done_q  <= '0;
      bist_fail_q  <= '0;
    end else begin
      coef_ack_q   <= partition_coef_ack;
      coef_rdata_q <= partition_coef_rdata;
      bist_done_q  <= partition_bist_done;
      bist_fail_q  <= partition_bist_fail;
    end
  end

  // Address decode
  assign aligned    = req_addr[1:0] == 2'b00;
  assign in_control = req_addr[15:6] == 10'h000;
  assign in_gain    = req_addr[15:7] == 9'h002;
  assign in_weight  = req_addr[15:8] == 8'h02;
  assign in_mode    = req_addr[15:6] == 10'h00C;
  assign in_table   = in_gain || in_weight || in_mode;
  assign in_map     = req_addr[15:12] == 4'h1;
  assign in_coef    = req_addr[15] && req_addr[10:9] != 2'b11;

  assign clear_active = clear_busy || clear_hold;
  assign idle         = !shot_busy && !bist_busy && !clear_active;
  // The sequencer takes SHOT_LEN and SHOT_CFG at the edge that ends the shot_start cycle, so a
  // write started in that cycle would land at the same edge, too late for the shot; it is refused.
  assign settings_busy = shot_busy || shot_start;

  // Access rules
  always_comb begin
    kind = KIND_ERROR;
    if (aligned && (req_full_strobe || !req_write)) begin
      if (in_control) begin
        case (req_addr[5:2])
          4'd0: begin
            if (!req_write || !req_wdata[0]) begin
              kind = KIND_REGISTER;
            end else if (idle) begin
              kind = KIND_CLEAR;
            end
          end
          4'd1, 4'd6, 4'd13: begin
            if (!req_write) begin
              kind = KIND_REGISTER;
            end
          end
          4'd2, 4'd3, 4'd8, 4'd9: begin
            kind = KIND_REGISTER;
          end
          4'd4: begin
            if (!req_write || (!settings_busy && req_wdata[15:0] != 16'd0)) begin
              kind = KIND_REGISTER;
            end
          end
          4'd5: begin
            if (!req_write || !settings_busy) begin
              kind = KIND_REGISTER;
            end
          end
          4'd12: begin
            if (!req_write || !req_wdata[0]) begin
              kind = KIND_REGISTER;
            end else if (idle) begin
              kind = KIND_BIST;
            end
          end
          default: begin
            kind = KIND_ERROR;
          end
        endcase
      end else if (in_table) begin
        if (!req_write || !shot_busy) begin
          kind = KIND_TABLE;
        end
      end else if (in_map) begin
        if (!req_write && !bist_busy && !clear_active) begin
          kind = KIND_MAP;
        end
      end else if (in_coef) begin
        if (!shot_busy && !bist_busy) begin
          kind = KIND_COEF;
        end
      end
    end
  end

  // Register reads
  always_comb begin
    read_value = '0;
    case (req_addr[5:2])
      4'd0:    read_value[0]     = clear_active;
      4'd1:    read_value[2:0]   = {clear_active, bist_busy, shot_busy};
      4'd2:    read_value[4:0]   = flags;
      4'd3:    read_value[15:0]  = drop_count;
      4'd4:    read_value[15:0]  = shot_len;
      4'd5:    read_value[29:0]  = {map_shift, 4'b0, env_shift, 3'b0, fir_shift, 4'b0, bin_shift};
      4'd6:    read_value[15:0]  = shot_count;
      4'd8:    read_value[1:0]   = irq_status;
      4'd9:    read_value[1:0]   = irq_enable;
      4'd12:   read_value[0]     = bist_busy;
      4'd13:   read_value[17:0]  = bist_fail;
      default: read_value        = '0;
    endcase
  end

  // Request sequence
  assign start          = state == IDLE && req && !core_down && !bus_block;
  assign register_write = start && kind == KIND_REGISTER && req_write;
  assign confirm_fail   = state == CONFIRM && shot_busy;
  assign confirm_ok     = state == CONFIRM && !confirm_fail;
  assign coef_done      = state == COEF_WAIT && coef_ack_q != 4'b0000;
  assign waiting        = state != IDLE && state != RESPOND;

  // An access cut by a bus reset can outlast the block (a map read waits for the map update). We
  // keep waiting for its ack but drop the response and start nothing new until it ends, so the
  // first access after the reset never gets its data.
  assign drop       = orphan || bus_block;
  assign done_state = drop ? IDLE : RESPOND;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    case (state)
      IDLE: begin
        respond       = start && (kind == KIND_ERROR || kind == KIND_REGISTER ||
                                  (kind == KIND_TABLE && req_write));
        respond_error = kind == KIND_ERROR;
      end
      CONFIRM: begin
        respond       = 1'b1;
        respond_error = confirm_fail;
      end
      TABLE_READ: begin
        respond = 1'b1;
      end
      MAP_WAIT: begin
        respond = map_rd_ack;
      end
      COEF_WAIT: begin
        respond = coef_done;
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state     <= IDLE;
      orphan    <= 1'b0;
      ack       <= 1'b0;
      ack_error <= 1'b0;
    end else begin
      orphan <= waiting && drop && !respond;

      if (respond && !drop) begin
        ack       <= 1'b1;
        ack_error <= respond_error;
      end else if (state == RESPOND && !req) begin
        ack <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            case (kind)
              KIND_TABLE: begin
                if (req_write) begin
                  state <= RESPOND;
                end else begin
                  state <= TABLE_WAIT;
                end
              end
              KIND_MAP:              state <= MAP_WAIT;
              KIND_COEF:             state <= COEF_WAIT;
              KIND_CLEAR, KIND_BIST: state <= CONFIRM;
              default:               state <= RESPOND;
            endcase
          end
        end
        TABLE_WAIT: begin
          state <= TABLE_READ;
        end
        MAP_WAIT: begin
          if (map_rd_ack) begin
            state <= done_state;
          end
        end
        COEF_WAIT: begin
          if (coef_done) begin
            state <= done_state;
          end
        end
        RESPOND: begin
          if (!req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= done_state;
        end
      endcase
    end
  end

  // Requests to the engine and partitions
  assign access_load = start && (kind == KIND_TABLE || kind == KIND_MAP || kind == KIND_COEF);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_we      <= 1'b0;
      map_rd_req  <= 1'b0;
      coef_req    <= '0;
      clear_start <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      tbl_we      <= start && kind == KIND_TABLE && req_write;
      map_rd_req  <= start && kind == KIND_MAP;
      coef_req    <= {4{start && kind == KIND_COEF}} & (4'b0001 << req_addr[14:13]);
      clear_start <= confirm_ok && clear_hold;
      bist_start  <= confirm_ok && bist_busy;
    end
  end

  bf_clock_gate u_gate_access (
    .clk         (clk_core),
    .enable      (access_load),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // MODE keeps only its order and phase bits
  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_addr <= '0;
      access_data <= '0;
      coef_we     <= 1'b0;
    end else begin
      access_addr <= req_addr[12:2];
      access_data <= in_mode ? (req_wdata[15:0] & 16'h1F1F) : req_wdata[15:0];
      coef_we     <= req_write;
    end
  end

  assign tbl_index   = access_addr[7:0];
  assign tbl_wdata   = access_data;
  assign map_rd_addr = access_addr[9:0];
  assign coef_addr   = access_addr;
  assign coef_wdata  = access_data;

  // Read data
  always_comb begin
    coef_value = '0;
    for (int p = 0; p < 4; p++) begin
      if (coef_ack_q[p]) begin
        coef_value = coef_value | coef_rdata_q[16*p +: 16];
      end
    end
  end

  always_comb begin
    rdata_load = 1'b0;
    rdata_next = read_value;
    case (state)
      IDLE: begin
        rdata_load = start && kind == KIND_REGISTER && !req_write;
      end
      TABLE_READ: begin
        rdata_load = 1'b1;
        if (tbl_index[7:6] == 2'b11) begin
          rdata_next = {16'd0, tbl_rdata & 16'h1F1F};
        end else begin
          rdata_next = {{16{tbl_rdata[15]}}, tbl_rdata};
        end
      end
      MAP_WAIT: begin
        rdata_load = map_rd_ack;
        rdata_next = map_rd_data;
      end
      COEF_WAIT: begin
        rdata_load = coef_done && !coef_we;
        rdata_next = {{16{coef_value[15]}}, coef_value};
      end
      default: begin
        rdata_load = 1'b0;
      end
    endcase
  end

  bf_clock_gate u_gate_rdata (
    .clk         (clk_core),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_rdata <= '0;
    end else begin
      ack_rdata <= rdata_next;
    end
  end

  // clear_hold stands in for clear_busy from the CLEAR write until the engine raises it
  assign bist_complete = bist_busy && done_seen == 5'b11111;
  assign trigger_mask  = bist_busy || clear_hold;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_hold <= 1'b0;
      bist_busy  <= 1'b0;
      done_seen  <= '0;
    end else begin
      clear_hold <= (start && kind == KIND_CLEAR) || (clear_hold && !confirm_fail && !clear_busy);
      bist_busy  <= (start && kind == KIND_BIST) || (bist_busy && !confirm_fail && !bist_complete);

      if (start && kind == KIND_BIST) begin
        done_seen <= '0;
      end else begin
        done_seen <= done_seen | {engine_bist_done, bist_done_q};
      end
    end
  end

  // BIST results
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_fail <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (bist_done_q[p]) begin
          bist_fail[4*p +: 4] <= bist_fail_q[4*p +: 4];
        end
      end

      if (engine_bist_done) begin
        bist_fail[17:16] <= map_bist_fail;
      end
    end
  end

  // Shot configuration
  assign shot_len_write = register_write && req_addr[5:2] == 4'd4;
  assign shot_cfg_write = register_write && req_addr[5:2] == 4'd5;

  bf_clock_gate u_gate_shot_len (
    .clk         (clk_core),
    .enable      (shot_len_write),
    .test_enable (scan_en),
    .gclk        (shot_len_clk)
  );

  always_ff @(posedge shot_len_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_len <= 16'd256;
    end else begin
      shot_len <= req_wdata[15:0];
    end
  end

  bf_clock_gate u_gate_shot_cfg (
    .clk         (clk_core),
    .enable      (shot_cfg_write),
    .test_enable (scan_en),
    .gclk        (shot_cfg_clk)
  );

  always_ff @(posedge shot_cfg_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_shift <= '0;
      fir_shift <= '0;
      env_shift <= '0;
      map_shift <= '0;
    end else begin
      bin_shift <= req_wdata[3:0];
      fir_shift <= req_wdata[12:8];
      env_shift <= req_wdata[19:16];
      map_shift <= req_wdata[29:24];
    end
  end

  // FIR_SHIFT is held for the partitions from the trigger to the end of the shot
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_shift <= '0;
    end else if (!shot_busy) begin
      cfg_shift <= fir_shift;
    end
  end

  // Status and interrupt
  assign flags_clear = register_write && req_addr[5:2] == 4'd2 ? req_wdata[4:0] : 5'd0;
  assign irq_clear   = register_write && req_addr[5:2] == 4'd8 ? req_wdata[1:0] : 2'd0;
  assign drop_base   = register_write && req_addr[5:2] == 4'd3 ? 16'd0 : drop_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags      <= '0;
      drop_count <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      flags      <= (flags & ~flags_clear) | {trig_lost, ovf_map, ovf_sector, ovf_fir, ovf_mode};
      irq_status <= (irq_status & ~irq_clear) | {bist_complete, shot_done};
      irq        <= (irq_status & irq_enable) != 2'b00;

      if (acq_drop && drop_base != 16'hFFFF) begin
        drop_count <= drop_base + 16'd1;
      end else begin
        drop_count <= drop_base;
      end

      if (register_write && req_addr[5:2] == 4'd9) begin
        irq_enable <= req_wdata[1:0];
      end
    end
  end

endmodule
