// Turmerica-BF top level

module turmerica_bf (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic         acq_valid,
  output logic         acq_ready,
  input  logic         acq_first,
  input  logic [191:0] acq_data,
  input  logic         rst_bus_n,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         shot_trig,
  output logic         irq,
  output logic         bus_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // Resets and bus clock
  logic         core_rst_n;
  logic         core_block;
  logic         core_down;
  logic         bus_rst_n;
  logic         bus_block;
  logic         bus_down;
  logic         bus_clk;

  // Bus to register file
  logic         req;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         req_full_strobe;
  logic         ack;
  logic         ack_error;
  logic [31:0]  ack_rdata;

  // FIFO read side
  logic         fifo_valid;
  logic         fifo_first;
  logic [191:0] fifo_data;
  logic         fifo_pop;

  // Engine control and status
  logic         trigger_mask;
  logic [15:0]  shot_len;
  logic [3:0]   bin_shift;
  logic [3:0]   env_shift;
  logic [5:0]   map_shift;
  logic         tbl_we;
  logic [7:0]   tbl_index;
  logic [15:0]  tbl_wdata;
  logic [15:0]  tbl_rdata;
  logic         map_rd_req;
  logic [9:0]   map_rd_addr;
  logic         map_rd_ack;
  logic [31:0]  map_rd_data;
  logic         clear_start;
  logic         clear_busy;
  logic         bist_start;
  logic         engine_bist_done;
  logic [1:0]   map_bist_fail;
  logic         shot_start;
  logic         shot_busy;
  logic [15:0]  shot_count;
  logic         shot_done;
  logic         ovf_mode;
  logic         ovf_fir;
  logic         ovf_sector;
  logic         ovf_map;
  logic         trig_lost;
  logic         acq_drop;

  // Partitions
  logic [3:0]   smp_valid;
  logic [3:0]   smp_first;
  logic [255:0] smp_data;
  logic [3:0]   flt_valid;
  logic [7:0]   flt_mode;
  logic [95:0]  flt_data;
  logic [3:0]   flt_ovf;
  logic [3:0]   coef_req;
  logic         coef_we;
  logic [10:0]  coef_addr;
  logic [15:0]  coef_wdata;
  logic [3:0]   coef_ack;
  logic [63:0]  coef_rdata;
  logic [4:0]   cfg_shift;
  logic [3:0]   partition_bist_done;
  logic [15:0]  partition_bist_fail;

  bf_reset_ctrl u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_bus_n  (rst_bus_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n),
    .core_block (core_block),
    .core_down  (core_down),
    .bus_rst_n  (bus_rst_n),
    .bus_block  (bus_block),
    .bus_down   (bus_down)
  );

  bf_bus_clock u_bus_clock (
    .clk_core  (clk_core),
    .bus_rst_n (bus_rst_n),
    .scan_en   (scan_en),
    .bus_clk   (bus_clk),
    .bus_phase (bus_phase)
  );

  bf_axi_slave u_axi (
    .bus_clk         (bus_clk),
    .bus_rst_n       (bus_rst_n),
    .rst_port_n      (rst_bus_n),
    .test_mode       (test_mode),
    .bus_block       (bus_block),
    .bus_down        (bus_down),
    .core_block      (core_block),
    .core_down       (core_down),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_full_strobe (req_full_strobe),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata)
  );

  bf_reg_file u_regs (
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .core_down            (core_down),
    .bus_block            (bus_block),
    .scan_en              (scan_en),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .req_full_strobe      (req_full_strobe),
    .ack                  (ack),
    .ack_error            (ack_error),
    .ack_rdata            (ack_rdata),
    .shot_start           (shot_start),
    .shot_busy            (shot_busy),
    .shot_count           (shot_count),
    .shot_done            (shot_done),
    .ovf_mode             (ovf_mode),
    .ovf_fir              (ovf_fir),
    .ovf_sector           (ovf_sector),
    .ovf_map              (ovf_map),
    .trig_lost            (trig_lost),
    .acq_drop             (acq_drop),
    .shot_len             (shot_len),
    .bin_shift            (bin_shift),
    .env_shift            (env_shift),
    .map_shift            (map_shift),
    .trigger_mask         (trigger_mask),
    .tbl_we               (tbl_we),
    .tbl_index            (tbl_index),
    .tbl_wdata            (tbl_wdata),
    .tbl_rdata            (tbl_rdata),
    .map_rd_req           (map_rd_req),
    .map_rd_addr          (map_rd_addr),
    .map_rd_ack           (map_rd_ack),
    .map_rd_data          (map_rd_data),
    .clear_start          (clear_start),
    .clear_busy           (clear_busy),
    .bist_start           (bist_start),
    .engine_bist_done     (engine_bist_done),
    .map_bist_fail        (map_bist_fail),
    .coef_req             (coef_req),
    .coef_we              (coef_we),
    .coef_addr            (coef_addr),
    .coef_wdata           (coef_wdata),
    .cfg_shift            (cfg_shift),
    .partition_coef_ack   (coef_ack),
    .partition_coef_rdata (coef_rdata),
    .partition_bist_done  (partition_bist_done),
    .partition_bist_fail  (partition_bist_fail),
    .irq                  (irq)
  );

  bf_acq_fifo u_fifo (
    .wr_clk     (clk_acq),
    .wr_rst_n   (rst_acq_n),
    .rd_port_n  (rst_core_n),
    .test_mode  (test_mode),
    .acq_valid  (acq_valid),
    .acq_ready  (acq_ready),
    .acq_first  (acq_first),
    .acq_data   (acq_data),
    .rd_clk     (clk_core),
    .rd_rst_n   (core_rst_n),
    .rd_valid   (fifo_valid),
    .rd_first   (fifo_first),
    .rd_data    (fifo_data),
    .rd_pop     (fifo_pop)
  );

  // A trigger is also refused in the cycles in which a CLEAR or BIST start is confirmed
  bf_engine u_engine (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .core_block    (core_block),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_valid),
    .fifo_first    (fifo_first),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .shot_trig     (shot_trig),
    .bist_busy     (trigger_mask),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .flt_valid     (flt_valid),
    .flt_mode      (flt_mode),
    .flt_data      (flt_data),
    .flt_ovf       (flt_ovf),
    .shot_len      (shot_len),
    .bin_shift     (bin_shift),
    .env_shift     (env_shift),
    .map_shift     (map_shift),
    .tbl_we        (tbl_we),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_rdata),
    .map_rd_req    (map_rd_req),
    .map_rd_addr   (map_rd_addr),
    .map_rd_ack    (map_rd_ack),
    .map_rd_data   (map_rd_data),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .bist_start    (bist_start),
    .bist_done     (engine_bist_done),
    .map_bist_fail (map_bist_fail),
    .shot_start    (shot_start),
    .shot_busy     (shot_busy),
    .shot_count    (shot_count),
    .shot_done     (shot_done),
    .ovf_mode      (ovf_mode),
    .ovf_fir       (ovf_fir),
    .ovf_sector    (ovf_sector),
    .ovf_map       (ovf_map),
    .trig_lost     (trig_lost),
    .acq_drop      (acq_drop)
  );

  // Dispersion FIR partitions
  mode_fir u_fir0 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .smp_valid  (smp_valid[0]),
    .smp_first  (smp_first[0]),
    .smp_data   (smp_data[63:0]),
    .flt_valid  (flt_valid[0]),
    .flt_mode   (flt_mode[1:0]),
    .flt_data   (flt_data[23:0]),
    .flt_ovf    (flt_ovf[0]),
    .coef_req   (coef_req[0]),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[0]),
    .coef_rdata (coef_rdata[15:0]),
    .cfg_shift  (cfg_shift),
    .bist_start (bist_start),
    .bist_done  (partition_bist_done[0]),
    .bist_fail  (partition_bist_fail[3:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  mode_fir u_fir1 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .smp_valid  (smp_valid[1]),
    .smp_first  (smp_first[1]),
    .smp_data   (smp_data[127:64]),
    .flt_valid  (flt_valid[1]),
    .flt_mode   (flt_mode[3:2]),
    .flt_data   (flt_data[47:24]),
    .flt_ovf    (flt_ovf[1]),
    .coef_req   (coef_req[1]),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[1]),
    .coef_rdata (coef_rdata[31:16]),
    .cfg_shift  (cfg_shift),
    .bist_start (bist_start),
    .bist_done  (partition_bist_done[1]),
    .bist_fail  (partition_bist_fail[7:4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  mode_fir u_fir2 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .smp_valid  (smp_valid[2]),
    .smp_first  (smp_first[2]),
    .smp_data   (smp_data[191:128]),
    .flt_valid  (flt_valid[2]),
    .flt_mode   (flt_mode[5:4]),
    .flt_data   (flt_data[71:48]),
    .flt_ovf    (flt_ovf[2]),
    .coef_req   (coef_req[2]),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[2]),
    .coef_rdata (coef_rdata[47:32]),
    .cfg_shift  (cfg_shift),
    .bist_start (bist_start),
    .bist_done  (partition_bist_done[2]),
    .bist_fail  (partition_bist_fail[11:8]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  mode_fir u_fir3 (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .smp_valid  (smp_valid[3]),
    .smp_first  (smp_first[3]),
    .smp_data   (smp_data[255:192]),
    .flt_valid  (flt_valid[3]),
    .flt_mode   (flt_mode[7:6]),
    .flt_data   (flt_data[95:72]),
    .flt_ovf    (flt_ovf[3]),
    .coef_req   (coef_req[3]),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[3]),
    .coef_rdata (coef_rdata[63:48]),
    .cfg_shift  (cfg_shift),
    .bist_start (bist_start),
    .bist_done  (partition_bist_done[3]),
    .bist_fail  (partition_bist_fail[15:12]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  // Top chains are stitched in the flow
  assign scan_out[12:8] = 5'b00000;

endmodule
