// Beamformer engine of the top level. Instants are paired from the acquisition FIFO, projected onto
// the 16 modes and sent to the four partitions as one frame, and the filtered modes that come back
// are rectified, recombined into 16 sectors and added into the wall-loss map. The tables sit here
// beside their users and are written over the table bus of the register file.

module bf_engine (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_block,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic         fifo_first,
  input  logic [191:0] fifo_data,
  output logic         fifo_pop,
  input  logic         shot_trig,
  input  logic         bist_busy,
  output logic [3:0]   smp_valid,
  output logic [3:0]   smp_first,
  output logic [255:0] smp_data,
  input  logic [3:0]   flt_valid,
  input  logic [7:0]   flt_mode,
  input  logic [95:0]  flt_data,
  input  logic [3:0]   flt_ovf,
  input  logic [15:0]  shot_len,
  input  logic [3:0]   bin_shift,
  input  logic [3:0]   env_shift,
  input  logic [5:0]   map_shift,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_index,
  input  logic [15:0]  tbl_wdata,
  output logic [15:0]  tbl_rdata,
  input  logic         map_rd_req,
  input  logic [9:0]   map_rd_addr,
  output logic         map_rd_ack,
  output logic [31:0]  map_rd_data,
  input  logic         clear_start,
  output logic         clear_busy,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [1:0]   map_bist_fail,
  output logic         shot_start,
  output logic         shot_busy,
  output logic [15:0]  shot_count,
  output logic         shot_done,
  output logic         ovf_mode,
  output logic         ovf_fir,
  output logic         ovf_sector,
  output logic         ovf_map,
  output logic         trig_lost,
  output logic         acq_drop
);

  logic                gain_window;
  logic                mode_weight_window;
  logic                sector_weight_window;
  logic                mode_window;
  logic [31:0][15:0]   gain;
  logic [31:0][15:0]   mode_weight;
  logic [31:0][15:0]   sector_weight;
  logic [15:0][9:0]    mode;
  logic [9:0]          mode_read;
  logic [3:0]          read_window;
  logic                read_forward;
  logic [3:0]          table_write;
  logic [4:0]          table_index;
  logic [15:0]         table_data;
  logic                acquiring;
  logic                instant_valid;
  logic [31:0][11:0]   sample;
  logic                crossbar_start;
  logic                release_instant;
  logic                frame_done;
  logic [3:0]          shot_bin_shift;
  logic [3:0]          shot_env_shift;
  logic [5:0]          shot_map_shift;
  logic                instant_done;
  logic                last_slot_start;
  logic [1:0]          slot;
  logic                mode_start;
  logic [1:0]          mode_index;
  logic [22:0]         envelope;
  logic                sector_valid;
  logic [7:0]          sector_value;
  logic                map_men;
  logic                map_wen;
  logic                map_ren;
  logic [7:0]          map_addr;
  logic [127:0]        map_din;
  logic [127:0]        map_dout;
  logic                bist_running;
  logic                bist_mode;
  logic [1:0]          bist_ready;
  logic                bist_men;
  logic                bist_men_gated;
  logic                bist_wen;
  logic                bist_ren;
  logic [7:0]          bist_addr;
  logic [63:0]         bist_din;
  logic [63:0]         bist_bm;

  // Table bus windows
  assign gain_window          = (tbl_index[7:5] == 3'b010);
  assign mode_weight_window   = (tbl_index[7:5] == 3'b100);
  assign sector_weight_window = (tbl_index[7:5] == 3'b101);
  assign mode_window          = (tbl_index[7:4] == 4'b1100);

  // Writes are registered here and land one cycle later, so the entry decode and the clock gate
  // enables start from local registers. A read of the entry in that cycle gets the new value from
  // the write register.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_write <= '0;
      table_index <= '0;
      table_data  <= '0;
    end else begin
      table_write <= {tbl_we && mode_window, tbl_we && sector_weight_window,
                      tbl_we && mode_weight_window, tbl_we && gain_window};
      table_index <= tbl_index[4:0];
      table_data  <= tbl_wdata;
    end
  end

  bf_table #(
    .ENTRIES (32),
    .WIDTH   (16),
    .RESET   (16'h1000)
  ) u_gain_table (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .write   (table_write[0]),
    .index   (table_index),
    .wdata   (table_data),
    .entry   (gain)
  );

  bf_table #(
    .ENTRIES (32),
    .WIDTH   (16)
  ) u_mode_weight_table (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .write   (table_write[1]),
    .index   (table_index),
    .wdata   (table_data),
    .entry   (mode_weight)
  );

  bf_table #(
    .ENTRIES (32),
    .WIDTH   (16)
  ) u_sector_weight_table (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .write   (table_write[2]),
    .index   (table_index),
    .wdata   (table_data),
    .entry   (sector_weight)
  );

  // Mode definitions, {p, k} per mode
  bf_table #(
    .ENTRIES (16),
    .WIDTH   (10)
  ) u_mode_table (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .write   (table_write[3]),
    .index   (table_index[3:0]),
    .wdata   ({table_data[12:8], table_data[4:0]}),
    .entry   (mode)
  );

  // Table read for the register file
  assign mode_read    = mode[tbl_index[3:0]];
  assign read_window  = {mode_window, sector_weight_window, mode_weight_window, gain_window};
  assign read_forward = (|(table_write & read_window)) && (table_index == tbl_index[4:0]);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_rdata <= '0;
    end else if (read_forward && mode_window) begin
      tbl_rdata <= table_data & 16'h1F1F;
    end else if (read_forward) begin
      tbl_rdata <= table_data;
    end else if (gain_window) begin
      tbl_rdata <= gain[tbl_index[4:0]];
    end else if (mode_weight_window) begin
      tbl_rdata <= mode_weight[tbl_index[4:0]];
    end else if (sector_weight_window) begin
      tbl_rdata <= sector_weight[tbl_index[4:0]];
    end else if (mode_window) begin
      tbl_rdata <= {3'b000, mode_read[9:5], 3'b000, mode_read[4:0]};
    end else begin
      tbl_rdata <= '0;
    end
  end

  // Front end
  bf_pairing u_pairing (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_valid),
    .fifo_first      (fifo_first),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .acquiring       (acquiring),
    .release_instant (release_instant),
    .instant_valid   (instant_valid),
    .sample          (sample),
    .acq_drop        (acq_drop)
  );

  bf_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .shot_trig      (shot_trig),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .shot_len       (shot_len),
    .bin_shift      (bin_shift),
    .env_shift      (env_shift),
    .map_shift      (map_shift),
    .instant_valid  (instant_valid),
    .frame_done     (frame_done),
    .instant_done   (instant_done),
    .acquiring      (acquiring),
    .crossbar_start (crossbar_start),
    .shot_start     (shot_start),
    .shot_bin_shift (shot_bin_shift),
    .shot_env_shift (shot_env_shift),
    .shot_map_shift (shot_map_shift),
    .shot_busy      (shot_busy),
    .shot_count     (shot_count),
    .shot_done      (shot_done),
    .trig_lost      (trig_lost),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first)
  );

  bf_crossbar u_crossbar (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (crossbar_start),
    .sample          (sample),
    .gain            (gain),
    .weight          (mode_weight),
    .mode            (mode),
    .release_instant (release_instant),
    .frame_done      (frame_done),
    .smp_data        (smp_data),
    .ovf_mode        (ovf_mode)
  );

  // Back end
  bf_envelope u_envelope (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .flt_valid       (flt_valid),
    .flt_mode        (flt_mode),
    .flt_data        (flt_data),
    .flt_ovf         (flt_ovf),
    .env_shift       (shot_env_shift),
    .shot_start      (shot_start),
    .last_slot_start (last_slot_start),
    .slot            (slot),
    .mode_start      (mode_start),
    .mode_index      (mode_index),
    .envelope        (envelope),
    .ovf_fir         (ovf_fir)
  );

  bf_recombine u_recombine (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mode_start   (mode_start),
    .mode_index   (mode_index),
    .slot         (slot),
    .envelope     (envelope),
    .weight       (sector_weight),
    .mode         (mode),
    .shot_start   (shot_start),
    .map_shift    (shot_map_shift),
    .sector_valid (sector_valid),
    .sector_value (sector_value),
    .ovf_sector   (ovf_sector)
  );

  bf_map u_map (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_block      (core_block),
    .last_slot_start (last_slot_start),
    .shot_count      (shot_count),
    .bin_shift       (shot_bin_shift),
    .sector_valid    (sector_valid),
    .sector_value    (sector_value),
    .instant_done    (instant_done),
    .ovf_map         (ovf_map),
    .map_rd_req      (map_rd_req),
    .map_rd_addr     (map_rd_addr),
    .map_rd_ack      (map_rd_ack),
    .map_rd_data     (map_rd_data),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .sram_men        (map_men),
    .sram_wen        (map_wen),
    .sram_ren        (map_ren),
    .sram_addr       (map_addr),
    .sram_din        (map_din),
    .sram_dout       (map_dout)
  );

  // Map macros and their BIST
  bf_sram_256x64 u_map0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .men        (map_men),
    .wen        (map_wen),
    .ren        (map_ren),
    .addr       (map_addr),
    .din        (map_din[63:0]),
    .bm         ({64{1'b1}}),
    .dout       (map_dout[63:0]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[0]),
    .bist_men   (bist_men_gated),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm)
  );

  bf_sram_256x64 u_map1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .men        (map_men),
    .wen        (map_wen),
    .ren        (map_ren),
    .addr       (map_addr),
    .din        (map_din[127:64]),
    .bm         ({64{1'b1}}),
    .dout       (map_dout[127:64]),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready[1]),
    .bist_men   (bist_men_gated),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm)
  );

  assign bist_men_gated = bist_men && !core_block;

  bf_mem_bist #(
    .WIDTH (64),
    .COUNT (2)
  ) u_bist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .busy       (bist_running),
    .done       (bist_done),
    .fail       (map_bist_fail),
    .bist_mode  (bist_mode),
    .bist_ready (bist_ready),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_dout  (map_dout)
  );

  // The register file keeps host map traffic away while BIST runs
  no_access_in_bist : assert property (
    @(posedge clk_core) disable iff (!core_rst_n)
    !(bist_running && map_men)
  );

endmodule
