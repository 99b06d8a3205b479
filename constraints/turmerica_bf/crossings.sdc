# Crossings between acq_clk and clk_core in the acquisition FIFO

# A pointer synchronizer is named by its first stage and its source by its clock, because
# synthesis merges the top bit of each Gray pointer with the top bit of its binary count.

# Gray pointers
# Each pointer changes one bit per step and is sampled by a two-flop synchronizer, so its bits
# only need to arrive within one period of the faster clock of each other.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks acq_clk] \
  -to [get_pins u_fifo.u_wr_gray_sync.stage*/D]
set_false_path -hold -from [get_clocks acq_clk] -to [get_pins u_fifo.u_wr_gray_sync.stage*/D]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_fifo.u_rd_gray_sync.stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo.u_rd_gray_sync.stage*/D]

# Reset handshake
# The read side's running flag goes to clk_acq, where it holds the write pointer in reset, and
# comes back through three clk_core stages before the read side starts. The write side's reset
# reaches the read side through two clk_core stages. Each is a level that stays put for many
# cycles of the receiving clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_fifo.u_rd_running_sync.stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo.u_rd_running_sync.stage*/D]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks acq_clk] \
  -to [get_pins u_fifo.u_rd_running_echo.stage*/D]
set_false_path -hold -from [get_clocks acq_clk] -to [get_pins u_fifo.u_rd_running_echo.stage*/D]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks acq_clk] \
  -to [get_pins u_fifo.u_wr_reset_sync.stage*/D]
set_false_path -hold -from [get_clocks acq_clk] -to [get_pins u_fifo.u_wr_reset_sync.stage*/D]

# Entry words
# An entry is written on the clk_acq edge that moves the write pointer announcing it, and read
# on clk_core only after that pointer has passed the synchronizer, two core edges later at
# least. It is then held until the read pointer has passed it, and it has no reset. The bound of
# one core cycle lets every bit settle before it can be read.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells u_fifo.entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_fifo.entry*] -to [get_clocks core_clk]
