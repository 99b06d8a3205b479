// Acquisition FIFO from clk_acq to clk_core, four beats of 193 bits with Gray pointers. Accepted
// beats are written straight into the entry registers, so those are the port registers. Each
// side's reset reaches the other only through synchronizers of the receiving clock. After a
// reset of either side the write pointer is cleared only once the read side has stopped, and the
// read side starts only once the write side has seen it stop, so the reader never sees the
// pointer jump.

module bf_acq_fifo (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         rd_port_n,
  input  logic         test_mode,
  input  logic         acq_valid,
  output logic         acq_ready,
  input  logic         acq_first,
  input  logic [191:0] acq_data,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  output logic         rd_first,
  output logic [191:0] rd_data,
  input  logic         rd_pop
);

  logic              wr_reset_n;
  logic              wr_pointer_rst_n;
  logic              rd_port_sync_n;
  logic              wr_reset_sync_n;
  logic              rd_reset_n;
  logic [3:0][192:0] entry;
  logic [2:0]        wr_count;
  logic [2:0]        wr_count_next;
  logic [2:0]        wr_gray;
  logic [2:0]        wr_gray_next;
  logic [2:0]        wr_gray_sync;
  logic [2:0]        rd_count;
  logic [2:0]        rd_count_next;
  logic [2:0]        rd_gray;
  logic [2:0]        rd_gray_sync;
  logic              rd_running;
  logic              rd_running_sync;
  logic              rd_running_echo;
  logic              accept;
  logic              pop;
  logic              full_next;

  // Reset synchronizers
  bf_reset_sync u_wr_reset (
    .clk        (wr_clk),
    .rst_n      (wr_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (wr_reset_n)
  );

  // The core reset port on clk_acq, which lowers acq_ready well before the core registers reset
  bf_sync #(.WIDTH(1)) u_rd_port_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_port_n),
    .q     (rd_port_sync_n)
  );

  // The write side's reset on clk_core, asserting on a clk_core edge too
  bf_sync #(.WIDTH(1)) u_wr_reset_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_reset_n),
    .q     (wr_reset_sync_n)
  );

  assign rd_reset_n = test_mode ? rd_rst_n & wr_rst_n : rd_rst_n & wr_reset_sync_n;

  // The write pointer leaves reset only once the read side runs
  assign wr_pointer_rst_n = test_mode ? rd_rst_n & wr_rst_n : rd_running_sync;

  // Write side
  assign accept        = acq_valid & acq_ready;
  assign wr_count_next = wr_count + 3'd1;
  assign wr_gray_next  = wr_count_next ^ (wr_count_next >> 1);

  // No reset on the entries: a word is read only after the write pointer has announced it
  always_ff @(posedge wr_clk) begin
    if (accept) begin
      entry[wr_count[1:0]] <= {acq_first, acq_data};
    end
  end

  always_ff @(posedge wr_clk or negedge wr_pointer_rst_n) begin
    if (!wr_pointer_rst_n) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else if (accept) begin
      wr_count <= wr_count_next;
      wr_gray  <= wr_gray_next;
    end
  end

  // Full after this cycle, against a read pointer that can only have moved on since
  always_comb begin
    if (accept) begin
      full_next = (wr_gray_next == {~rd_gray_sync[2:1], rd_gray_sync[0]});
    end else begin
      full_next = (wr_gray == {~rd_gray_sync[2:1], rd_gray_sync[0]});
    end
  end

  always_ff @(posedge wr_clk or negedge wr_reset_n) begin
    if (!wr_reset_n) begin
      acq_ready <= 1'b0;
    end else begin
      acq_ready <= rd_port_sync_n & rd_running_sync & ~full_next;
    end
  end

  bf_sync #(.WIDTH(3)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_pointer_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // No reset here, since the write side's own reset must not clear the write pointer before the
  // read side has stopped
  bf_sync #(.WIDTH(1)) u_rd_running_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_running),
    .q     (rd_running_sync)
  );

  // Read side
  // The echo has one stage more than the write pointer's synchronizer, so the cleared pointer is
  // through before the read side starts.
  bf_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_rd_running_echo (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (rd_running_sync),
    .q     (rd_running_echo)
  );

  assign rd_valid      = rd_running && (rd_gray != wr_gray_sync);
  assign rd_first      = entry[rd_count[1:0]][192];
  assign rd_data       = entry[rd_count[1:0]][191:0];
  assign pop           = rd_pop & rd_valid;
  assign rd_count_next = rd_count + 3'd1;

  always_ff @(posedge rd_clk or negedge rd_reset_n) begin
    if (!rd_reset_n) begin
      rd_count   <= '0;
      rd_gray    <= '0;
      rd_running <= 1'b0;
    end else begin
      if (!rd_running_echo) begin
        rd_running <= 1'b1;
      end

      if (pop) begin
        rd_count <= rd_count_next;
        rd_gray  <= rd_count_next ^ (rd_count_next >> 1);
      end
    end
  end

  bf_sync #(.WIDTH(3)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_reset_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

`ifndef SYNTHESIS
  // Read side between clk_core edges
  // The value at the falling edge must still be there just before the next rising edge.
  bit           fall_seen = 1'b0;
  logic         fall_valid;
  logic [192:0] fall_beat;

  always @(negedge rd_clk) begin
    fall_seen  <= 1'b1;
    fall_valid <= rd_valid;
    fall_beat  <= {rd_first, rd_data};
  end

  read_side_on_core_edges : assert property (
    @(posedge rd_clk) disable iff (test_mode || !fall_seen)
    rd_valid == fall_valid && (!rd_valid || {rd_first, rd_data} == fall_beat)
  );
`endif

endmodule
