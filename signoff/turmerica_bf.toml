include = "signoff/turmerica_bf.limits.toml"
design = "design.json"
patience = 4

[vars]
fir_views = "build/mode_fir"
fir_handoff = "build/mode_fir/handoff"

[files]
synth = "build/turmerica_bf/synth_eco/1_synth.v"
odb = "build/turmerica_bf/6_final.odb"
gds = "build/turmerica_bf/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "mode_fir"
lef = "$fir_views/mode_fir.lef"
gds = "$fir_views/6_final.gds"
lib = { slow = "$fir_handoff/mode_fir_slow.lib", typical = "$fir_handoff/mode_fir_typ.lib", fast = "$fir_handoff/mode_fir_fast.lib" }

# Decks: the release leaves the kit's extra rules out above 10,000 cells, and so does every run of
# the top (its four partitions ran them in their own run)
[decks]
extra_rules = false

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), as the interface specification's AXI section states, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a field in bits 23:20 or 31:30 (the register map leaves them reserved), so those write data bits are not stored"

# Clock domain crossings: the acquisition FIFO between clk_acq and clk_core, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.rd_count[2]", "u_fifo.rd_running", "u_fifo.u_rd_running_sync.q", "u_fifo.u_wr_reset.stage[1]"]
reason = "the FIFO's Gray-coded pointers, each bit into a two-stage synchroniser of the other clock (synthesis shares the read pointer's top bit, rd_count[2], with the Gray code's top bit); the reset handshake between the two sides: rd_running, which holds the write pointer in reset on clk_acq while the read side is stopped, its copy on clk_acq coming back through three clk_core stages before the read side starts, and the write side's reset into a two-stage clk_core synchroniser that resets the read side on a clk_core edge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "the FIFO's four words have no reset and are written only on clk_acq; they are read in the core clock's domain only where the synchronised write pointer shows them written, through a select from the core clock's own read pointer, and the read side starts after a reset only once the write side has cleared its pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_seq.u_sync.stage", "u_fifo.u_rd_port_sync.stage"]
reason = "the core reset is sampled by two-stage synchronisers in assertion and release: the core reset sequencer's on clk_core, and the FIFO write side's on clk_acq, which lowers acq_ready on a clk_acq edge"

[[crossing]]
scheme = "reset"
from = ["rst_bus_n"]
to = ["u_reset.u_bus_seq.u_sync.stage", "u_axi.u_response_reset.stage"]
reason = "the bus reset is sampled by the bus reset sequencer's synchroniser in assertion and release, and asserts the response valids' reset synchroniser asynchronously (AXI has BVALID and RVALID low during reset), which masks both valids and releases on bus_clk once the bus domain runs again"

[[crossing]]
scheme = "reset"
from = ["rst_acq_n"]
to = ["u_fifo.u_wr_reset.stage"]
reason = "the acquisition reset is asserted asynchronously in its own domain and released through the FIFO write side's reset synchroniser"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, so scan_in reaches the flops and scan_out leaves the last flop of each chain only in the routed netlist"

[[mode]]
name = "func"
sdc = ["constraints/turmerica_bf/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/turmerica_bf/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turmerica_bf/shift.sdc"]

# Peak power over the workload shot at full taps
# The sequencer masks tap t while t > n, so the frame of instant n = 383 (the 384th) is the first with
# every tap in use. At seed 1 the trigger is at 656,310 ns (FIGURE shot_start_ns) and that frame
# starts 767,377 ns later (1,376 ns to the first frame, then 383 frames 2,000 ns apart, as the bench
# spaces the instants), so the window holds its 129 full-tap frames and the drain up to the interrupt.
# make power-window checks this start against the run's own shot_start_ns.
[power]
workload = "test=workload,seed=1"
from_ns = 1423687
to_ns = "shot_end_ns"
