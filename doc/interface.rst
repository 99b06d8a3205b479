Turmerica-BF interface specification
====================================

Turmerica-BF turns 32 ring transducer segments into a 256-bin by 16-sector wall-loss map. Samples
arrive on the acquisition port, are projected onto 16 circumferential modes, filtered by a
384-tap dispersion-compensating FIR per mode, rectified and smoothed, projected back onto 16
sectors and accumulated into the map. A host loads coefficients and tables and reads the map over
AXI4-Lite. This document gives everything that is seen at the ports and registers of the top level
``turmerica_bf`` and of the partition ``mode_fir``. The testbench and the reference model are
written from it.

Numbers are two's complement unless stated. ``a >>> k`` is an arithmetic shift right (floor
division by 2^k). ``sat_w(v)`` clamps ``v`` symmetrically to ``[-(2^(w-1)-1), 2^(w-1)-1]``, and
counts as saturation whenever it changes ``v`` (so ``-2^(w-1)`` saturates too).
``rnd_k(v)`` is ``(v + 2^(k-1)) >>> k`` for ``k > 0`` and ``v`` for ``k = 0`` (round half up).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Use
   * - ``core_clk``
     - port ``clk_core``
     - 133 MHz (7.518 ns)
     - all of ``mode_fir`` and most of the top
   * - ``bus_clk``
     - ``core_clk`` through a clock gate that opens every second cycle
     - 66.5 MHz
     - AXI4-Lite slave
   * - ``acq_clk``
     - port ``clk_acq``
     - up to 20 MHz, asynchronous to ``clk_core``
     - write side of the acquisition FIFO

Every rising edge of ``bus_clk`` is a rising edge of ``clk_core``. The output ``bus_phase`` is
high in exactly those ``clk_core`` cycles that end on a ``bus_clk`` rising edge. An AXI master in
the chip runs on ``clk_core`` and uses ``bus_phase`` as its clock enable: it samples the slave's
outputs and changes its own outputs only at ``clk_core`` edges that end a cycle with ``bus_phase``
high. While the bus reset is active ``bus_phase`` is low and ``bus_clk`` is stopped. In the first
``clk_core`` cycle after the bus domain leaves reset ``bus_phase`` is high, and from then on it
alternates every cycle.

In scan shift (``test_mode = 1``, ``scan_en = 1``) the bus clock gate is held open, so the bus
registers shift on ``core_clk``.

Resets
------

Each clock domain has its own active-low reset port. A reset of one domain alone clears only that
domain (and the partitions, for the core reset) and leaves the others running.

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Kept
   * - ``rst_core_n``
     - shot engine, tables, gains, mode definitions, ``SHOT_*``, ``FLAGS``, ``IRQ_*``, BIST
       results, all four partitions, the acquisition FIFO (its write side through a synchronizer)
     - coefficient and map SRAM contents (a map update cut by the reset can leave one bin wrong)
   * - ``rst_bus_n``
     - AXI4-Lite slave, bus clock divider
     - everything in the core domain, including a shot in progress
   * - ``rst_acq_n``
     - the acquisition FIFO (its read side through a synchronizer)
     - everything else, including a first beat waiting for its second

Minimum length
   Each reset must be held low for at least the longer of 28 ``clk_core`` periods (210.5 ns) and
   four ``clk_acq`` periods, with ``clk_core`` and ``clk_acq`` running. With ``clk_acq`` at 20 MHz
   this is 210.5 ns, and at 10 MHz it is 400 ns. A shorter low pulse is not allowed, and its
   effect is not defined.

Counting edges
   Edges of a clock are counted from the change of a reset port. The first edge after the change
   is the first, or the second where the change meets the setup window of the first synchronizer
   stage.

Core and bus resets
   Both domains are clocked from ``clk_core``, so their resets are synchronized to ``clk_core`` in
   assertion as well as release, through two stages. At the second edge after the port falls the
   domain stops. Its AXI ready outputs fall at the next ``bus_clk`` edge, and it starts no new
   access between the bus and core domains. The bus domain is blocked at the fourth edge and its
   registers are reset at the fifth. The core domain first lets the accesses it has already started
   finish (a coefficient access takes at most 16 cycles), so it is blocked at the 20th edge and its
   registers are reset at the 21st. While a domain is blocked, requests and responses between the
   bus and core domains are ignored and SRAM enables are held low. On release the registers leave
   reset at the third edge after the port rises and the block is lifted at the fourth. The
   partitions take the register stage of the core reset on their ``rst_core_n``. Because every
   register of a domain is cleared on one clock edge, a transfer between the bus and core domains is
   either complete or not started when the other side resets.

AXI channels
   A handshake can still complete at the fourth ``clk_core`` edge after ``rst_bus_n`` or
   ``rst_core_n`` falls. From the fifth edge until the reset has been released, no AXI channel
   accepts a transfer (``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low).
   ``s_axi_bvalid`` and ``s_axi_rvalid`` are low at every ``clk_core`` edge at which
   ``rst_bus_n`` is low, and leave reset with the rest of the bus domain.

Acquisition FIFO in a core reset
   The read side of the FIFO is part of the core domain and is reset with it. The write side samples
   ``rst_core_n`` through its own two-stage synchronizer on ``clk_acq``. ``acq_ready`` falls at the
   third ``clk_acq`` edge after ``rst_core_n`` falls, and a beat can still be accepted at that edge.
   With ``clk_acq`` at 20 MHz, ``acq_ready`` is low 200 ns after the fall. While ``rst_acq_n`` is
   high, ``acq_ready`` changes only at ``clk_acq`` edges. Once the read side is in reset, its reset
   crosses to ``clk_acq`` through a two-stage synchronizer and the write pointer is reset at a
   ``clk_acq`` edge, so the write pointer is never cleared while the read side can still read. Beats
   still in the FIFO are lost. ``acq_ready`` rises again only after the read side has left reset and
   the write side has seen it running through the same synchronizer.

Acquisition reset
   ``acq_ready`` is low at every ``clk_acq`` edge at which ``rst_acq_n`` is low, and the write
   side leaves reset at the second ``clk_acq`` edge after the port rises. The read side samples
   ``rst_acq_n`` through a two-stage synchronizer on ``clk_core`` and is reset at the second
   ``clk_core`` edge after the fall. A beat popped on the core side before that edge is delivered
   whole, and every beat still in the FIFO at that edge is lost. The write pointer is then reset
   as in a core reset. The FIFO entries have no reset, and an entry is read only once the
   synchronized write pointer shows it written, so no cleared or partly cleared beat is ever
   delivered. A first beat that has already left the FIFO and waits for its second is kept, and
   after the reset a lone second beat pairs with it. On release the read side leaves reset two
   or three ``clk_core`` edges after the write side, and ``acq_ready`` rises once the write side
   has seen the read side running.

Accesses cut by a reset
   An access that the core domain has started when ``rst_core_n`` falls finishes normally and
   gets OKAY, except a map read still waiting behind a map update when the core domain is
   blocked, which may end with OKAY or with SLVERR. A transfer that the slave has accepted but the
   core domain has not started (for example a read waiting behind a write) completes with SLVERR
   and changes nothing. A write of which only the address or only the data was accepted waits and
   is served after the reset. A transfer offered in the first cycle after a reset ends waits for
   the ready signal and is then served normally.

Test mode
   ``test_mode = 1`` bypasses the reset synchronizers, so the three reset ports act directly on
   their registers during scan, and the write pointer and the read side of the acquisition FIFO are
   reset directly by either ``rst_core_n`` or ``rst_acq_n``. The ports must be held high while the
   chains shift, and may be pulsed only in capture cycles.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 133 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core domain reset
   * - ``clk_acq``
     - in
     - 1
     -
     - west
     - acquisition clock, up to 20 MHz
   * - ``rst_acq_n``
     - in
     - 1
     - async
     - west
     - acquisition domain reset
   * - ``acq_valid``
     - in
     - 1
     - ``clk_acq``
     - west
     - beat valid
   * - ``acq_ready``
     - out
     - 1
     - ``clk_acq``
     - west
     - beat accepted when ``acq_valid`` and ``acq_ready`` are both high at a ``clk_acq`` edge
   * - ``acq_first``
     - in
     - 1
     - ``clk_acq``
     - west
     - high on the first beat of an instant (segments 0 to 15)
   * - ``acq_data``
     - in
     - 192
     - ``clk_acq``
     - west
     - 16 samples of 12 bits, sample ``i`` of the beat in bits ``[12i+11:12i]``
   * - ``rst_bus_n``
     - in
     - 1
     - async
     - south
     - AXI ARESETn
   * - ``s_axi_aw*``
     - in/out
     - ``awaddr`` 16, ``awvalid``, ``awready``
     - ``bus_clk``
     - south
     - write address channel
   * - ``s_axi_w*``
     - in/out
     - ``wdata`` 32, ``wstrb`` 4, ``wvalid``, ``wready``
     - ``bus_clk``
     - south
     - write data channel
   * - ``s_axi_b*``
     - in/out
     - ``bresp`` 2, ``bvalid``, ``bready``
     - ``bus_clk``
     - south
     - write response channel
   * - ``s_axi_ar*``
     - in/out
     - ``araddr`` 16, ``arvalid``, ``arready``
     - ``bus_clk``
     - south
     - read address channel
   * - ``s_axi_r*``
     - in/out
     - ``rdata`` 32, ``rresp`` 2, ``rvalid``, ``rready``
     - ``bus_clk``
     - south
     - read data channel
   * - ``shot_trig``
     - in
     - 1
     - ``clk_core``
     - south
     - shot trigger, a rising edge starts a shot
   * - ``irq``
     - out
     - 1
     - ``clk_core``
     - south
     - interrupt, active high level
   * - ``bus_phase``
     - out
     - 1
     - ``clk_core``
     - south
     - high in a cycle that ends on a ``bus_clk`` edge
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode (reset bypass, SRAM enables held low)
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 13
     - ``clk_core`` / ``clk_acq``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 13
     - ``clk_core`` / ``clk_acq``
     - south
     - scan chain outputs

Port budgets (outside delay, from the mean clock arrival at the registers): AXI inputs 7.5 ns and
outputs 6.8 ns against ``bus_clk``; acquisition inputs and outputs 20 ns against ``acq_clk``;
``shot_trig`` 2.6 ns and ``irq`` 3.0 ns against ``core_clk``; every other port 2.6 ns in and 3.0 ns
out against its clock. Every data port is registered inside the top, except ``scan_in`` and
``scan_out``, which meet the first and last flop of a chain.

Scan chains are kept per clock domain: ``scan_in[2P+c]`` and ``scan_out[2P+c]`` are chain ``c``
(0 or 1) of partition ``u_firP``, chains 8 to 11 are the top's core domain (the bus registers
included) and chain 12 is the acquisition domain. Every flop is a scan flop. In test mode
(``test_mode = 1``) every SRAM enable is held low, so that shifting never writes a macro. A
coefficient access or a map read in test mode is answered OKAY, a coefficient write changes
nothing, and the data of a read is not defined. A write to the map window gets SLVERR, as at any
time.

Acquisition
-----------

One acquisition instant is 32 samples sent as two beats: segments 0 to 15 with ``acq_first``
high, then segments 16 to 31 with ``acq_first`` low. At the rated 500 kS/s an instant arrives
every 2 us (266 core cycles). The FIFO holds four beats.

Beats are paired on the core side as they leave the FIFO. A first beat waits for the next beat. If
that beat has ``acq_first`` low, the two form an instant. If it has ``acq_first`` high, the waiting
beat is dropped and the new one waits. A beat with ``acq_first`` low and no waiting first beat is
dropped. Each dropped beat adds one to ``ACQ_DROP``.

Between shots, complete instants are read from the FIFO and discarded as they arrive, so the FIFO
never fills. During a shot the FIFO is read only when the engine can take the next instant, and
``acq_ready`` falls when the FIFO is full. No beat is ever lost during a shot except a dropped
unpaired beat. Once the last instant of a shot has been read, beats are read and discarded again
as between shots.

A beat reaches the read side of the FIFO at most 200 ns after it is accepted while the FIFO is
not backed up. In this section the trigger is the ``clk_core`` edge that samples ``shot_trig``
high. Instant 0 of a shot is the first complete instant whose first beat is read from the FIFO
after the trigger. An instant whose first beat was read before the trigger and whose second beat
is read after it is discarded without counting a drop. So a first beat accepted at least 200 ns
after the trigger belongs to the shot, and one accepted at least 200 ns before it does not. A
first beat must not be accepted within 200 ns of a trigger.

Signal processing
-----------------

The processing of one instant ``n`` of a shot (``n = 0`` for the first) is exact to the bit. Every
narrowing saturates and sets a sticky flag in ``FLAGS``.

Gain
   Sample ``x_s`` (12 bits, segment ``s``) is scaled by the segment gain ``g_s`` (16 bits, 4096 is
   unity): ``y_s = rnd_12(x_s * g_s)``. The range of ``y_s`` is -16383 to 16384, so this stage
   never saturates.

Mode crossbar
   Mode ``m`` (0 to 15) has order ``k_m`` and phase ``p_m`` (5 bits each) and reads the 32-entry
   weight table ``T`` (16 bits): ``a_m = sum over s of T[(k_m * s + p_m) mod 32] * y_s``, and the
   mode sample is ``u_m = sat_16(rnd_15(a_m))``. Saturation sets ``FLAGS.OVF_MODE``.

Dispersion FIR
   Mode ``m`` is filtered by partition ``u_firP`` with ``P = m / 4``, as its local mode
   ``q = m mod 4``, with the ``TAPS`` coefficients ``h_m[t]`` (16 bits), where ``TAPS = 64 * LANES``
   is 384 with the default six lanes:
   ``z_m = sum over t = 0 .. min(n, TAPS - 1) of h_m[t] * u_m[n - t]``. Taps with ``t > n`` contribute
   nothing, so samples from before the shot, from BIST or from power-up never reach the output.
   The filtered sample is ``f_m = sat_24(rnd_c(z_m))`` with ``c = SHOT_CFG.FIR_SHIFT``.
   Saturation sets ``FLAGS.OVF_FIR``.

Envelope
   ``e_m`` (23 bits, unsigned) follows ``e_m = e_m + ((|f_m| - e_m) >>> r)`` with
   ``r = SHOT_CFG.ENV_SHIFT``. The value before instant 0 of every shot is 0, so
   ``e_m = |f_m| >>> r`` at instant 0. It stays within
   ``[0, 2^23 - 1]``, so this stage never saturates.

Recombination
   Sector ``j`` (0 to 15) reads the 32-entry table ``R`` (16 bits):
   ``S_j = sum over m of R[(k_m * 2j + p_m) mod 32] * e_m``, using the envelopes of this instant.

Map
   ``v_j = rnd_d(S_j)`` with ``d = SHOT_CFG.MAP_SHIFT``, clipped to ``[0, 255]``. A value above
   255 becomes 255 and sets ``FLAGS.OVF_SECTOR``. A negative value becomes 0 and sets no flag.
   Instant ``n`` falls in bin ``b = n >> SHOT_CFG.BIN_SHIFT``. If ``b <= 255``, every cell
   ``(b, j)`` becomes ``min(255, cell + v_j)``, and a clipped sum sets ``FLAGS.OVF_MAP``.
   Instants with ``b > 255`` are processed (they can still set ``OVF_MODE``, ``OVF_FIR`` and
   ``OVF_SECTOR``) but not added to the map. ``OVF_MAP`` is set only when ``cell + v_j > 255``. The map accumulates over
   shots until it is cleared. Its content after power-up and after BIST is undefined, so it must
   be cleared before the first shot.

Shots
-----

A rising edge on ``shot_trig`` (high in a cycle after a low cycle; the previous value resets to
high) starts a shot when no shot, BIST run or map clear is in progress. Otherwise the edge is
ignored and sets ``FLAGS.TRIG_LOST``. After a core reset a rising edge counts only if
``shot_trig`` is low at the fourth ``clk_core`` edge after ``rst_core_n`` rises or at a later
edge (counted as in section Resets). An earlier rising edge is ignored without ``TRIG_LOST``.

A shot processes ``SHOT_LEN`` instants and ends when the last one has been added to the map.
``IRQ_STATUS.SHOT_DONE`` is then set. ``SHOT_COUNT`` counts the instants of the current or last
shot that have been added to the map or passed over (``b > 255``).

With instants arriving back to back, the engine finishes one instant every 256 ``clk_core``
cycles in the steady state. At the rated 500 kS/s it finishes one instant per arriving instant
and never backs up the FIFO.

AXI4-Lite slave
---------------

The slave has 16-bit addresses and 32-bit data and follows AXI4-Lite. It holds one write and one
read. The read and write channels are independent. A read is accepted and served while a write
waits for its other half or while its response is held, and the reverse. A write is performed
once both its address and its data have been accepted. Accesses are performed one at a time in
the order in which they became ready, and when a read and a write become ready in the same
``bus_clk`` cycle, the write is performed first. The response of each access comes after the
access is complete, and a new address on the same channel is accepted only after the response
has been taken.

A write or read gets SLVERR, and a failed write changes nothing, when:

* the address is not 4-byte aligned, or is not in the map below;
* a write has a ``wstrb`` other than ``4'b1111``;
* it writes a read-only register or the map window;
* it breaks the access rules of the next section.

A read answered SLVERR returns ``s_axi_rdata`` = 0.

Access rules and collisions
---------------------------

.. list-table::
   :header-rows: 1

   * - Request
     - During a shot
     - During BIST
     - During a map clear
   * - coefficient read or write
     - SLVERR
     - SLVERR
     - served
   * - map read
     - served, after any map update in progress
     - SLVERR
     - SLVERR
   * - write to ``GAIN``, ``T``, ``R``, ``MODE``, ``SHOT_LEN``, ``SHOT_CFG``
     - SLVERR
     - served
     - served
   * - ``CTRL.CLEAR`` written 1
     - SLVERR
     - SLVERR
     - SLVERR
   * - ``BIST_CTRL.START`` written 1
     - SLVERR
     - SLVERR
     - SLVERR
   * - rising edge on ``shot_trig``
     - ignored, ``FLAGS.TRIG_LOST``
     - ignored, ``FLAGS.TRIG_LOST``
     - ignored, ``FLAGS.TRIG_LOST``

All other register reads and writes are served at any time. A register write that meets a status
update in the same cycle (for example a ``FLAGS`` clear and a new overflow) leaves the new event
set. A map read that meets a map update waits for the update's read-modify-write and returns the
updated cell. A ``CTRL.CLEAR`` or ``BIST_CTRL.START`` write whose confirmation meets a trigger in
the same cycle leaves the order free, but exactly one of them is served: either the clear or BIST
run starts and the trigger is ignored with ``FLAGS.TRIG_LOST``, or the shot starts and the write
gets SLVERR. ``SHOT_LEN`` and ``SHOT_CFG`` are read by the engine at the trigger, and the tables
are only read during a shot, so none of them changes while a shot uses it. A ``SHOT_LEN`` or
``SHOT_CFG`` write that meets a trigger is either served before the engine reads the register, so
that the shot uses the new value, or gets SLVERR and changes nothing: the block refuses such a
write from the ``clk_core`` cycle that follows the trigger.

Register map
------------

Words are 32 bits. Unlisted bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - [0] ``CLEAR``: write 1 to clear the map (256 words of both map macros); reads 1 while
       the clear runs
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] ``SHOT_BUSY``, [1] ``BIST_BUSY``, [2] ``CLEAR_BUSY``
   * - 0x0008
     - ``FLAGS``
     - W1C
     - 0
     - [0] ``OVF_MODE``, [1] ``OVF_FIR``, [2] ``OVF_SECTOR``, [3] ``OVF_MAP``, [4] ``TRIG_LOST``
   * - 0x000C
     - ``ACQ_DROP``
     - RW
     - 0
     - [15:0] dropped beats, saturating at 65535; a write of any value clears it
   * - 0x0010
     - ``SHOT_LEN``
     - RW
     - 256
     - [15:0] instants per shot, 1 to 65535; a write of 0 gets SLVERR
   * - 0x0014
     - ``SHOT_CFG``
     - RW
     - 0
     - [3:0] ``BIN_SHIFT`` (0 to 15), [12:8] ``FIR_SHIFT`` (0 to 31), [19:16] ``ENV_SHIFT``
       (0 to 15), [29:24] ``MAP_SHIFT`` (0 to 63)
   * - 0x0018
     - ``SHOT_COUNT``
     - RO
     - 0
     - [15:0] instants of the current or last shot that have finished
   * - 0x0020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``SHOT_DONE``, [1] ``BIST_DONE``
   * - 0x0024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0] as ``IRQ_STATUS``
   * - 0x0030
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] ``START``: write 1 to run BIST on all 18 macros; reads 1 while BIST runs
   * - 0x0034
     - ``BIST_FAIL``
     - RO
     - 0
     - [17:0] one bit per macro, set if its last BIST run failed: bit ``4P + i`` for partition
       ``P`` with ``i`` = 0 ``u_hist0``, 1 ``u_hist1``, 2 ``u_coef0``, 3 ``u_coef1``; bit 16
       ``u_map0``, bit 17 ``u_map1``
   * - 0x0100 + 4s
     - ``GAIN[s]``
     - RW
     - 0x1000
     - [15:0] gain of segment ``s`` (0 to 31)
   * - 0x0200 + 4i
     - ``T[i]``
     - RW
     - 0
     - [15:0] circumferential weight ``i`` (0 to 31) of the mode crossbar
   * - 0x0280 + 4i
     - ``R[i]``
     - RW
     - 0
     - [15:0] circumferential weight ``i`` (0 to 31) of the recombination
   * - 0x0300 + 4m
     - ``MODE[m]``
     - RW
     - 0
     - [4:0] order ``k_m``, [12:8] phase ``p_m`` of mode ``m`` (0 to 15)
   * - 0x1000 + 16b + 4w
     - ``MAP[b][w]``
     - RO
     - undefined
     - bin ``b`` (0 to 255), word ``w`` (0 to 3): byte ``i`` holds sector ``4w + i``
   * - 0x8000 + 0x800 m + 4t
     - ``COEF[m][t]``
     - RW
     - undefined
     - [15:0] tap ``t`` (0 to ``TAPS - 1``) of mode ``m`` (0 to 15); taps ``TAPS`` to 511 get
       SLVERR

16-bit fields are sign-extended on read for ``GAIN``, ``T``, ``R`` and ``COEF``.

Interrupt and BIST
------------------

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is registered,
so it follows a change of either register by one cycle.

A BIST run tests all 18 macros at once with March C- (``w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; r0``), once with a solid background and once with a checkerboard background
(0x5555... at even addresses, 0xAAAA... at odd ones). It finishes within 6,000 ``clk_core``
cycles of the start, sets ``BIST_FAIL`` and ``IRQ_STATUS.BIST_DONE``, and leaves every macro
overwritten, so coefficients must be loaded again and the map cleared before the next shot. Each
SRAM wrapper holds both of its memory enables low for one cycle on either side of every change of
``A_BIST_EN``. ``BIST_FAIL`` keeps the result of the last finished run until the next run
finishes, so a read during a run returns the previous result.

Partition ``mode_fir``
----------------------

``mode_fir`` has one parameter, ``LANES`` (4 to 6, default 6), and ``TAPS = 64 * LANES``. Every
port but the clock, the reset and the test ports is registered inside the partition, and the top
registers its side too.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - the top's synchronized core reset, timed as a synchronous signal
   * - ``smp_valid``
     - in
     - 1
     - one-cycle pulse that starts a frame, at most once every 256 cycles
   * - ``smp_first``
     - in
     - 1
     - qualified by ``smp_valid``: this instant is ``n = 0`` of a shot
   * - ``smp_data``
     - in
     - 64
     - ``u`` of local mode ``q`` in bits ``[16q+15:16q]``
   * - ``flt_valid``
     - out
     - 1
     - one-cycle pulse with each filtered sample
   * - ``flt_mode``
     - out
     - 2
     - local mode ``q`` of the sample
   * - ``flt_data``
     - out
     - 24
     - filtered sample ``f``
   * - ``flt_ovf``
     - out
     - 1
     - ``f`` was saturated
   * - ``coef_req``
     - in
     - 1
     - one-cycle pulse: coefficient access request
   * - ``coef_we``
     - in
     - 1
     - write (1) or read (0), with ``coef_req``
   * - ``coef_addr``
     - in
     - 11
     - ``{q[1:0], t[8:0]}``, ``t`` below ``TAPS``, with ``coef_req``
   * - ``coef_wdata``
     - in
     - 16
     - coefficient to write, with ``coef_req``
   * - ``coef_ack``
     - out
     - 1
     - one-cycle pulse when the access is done (see Coefficient access below)
   * - ``coef_rdata``
     - out
     - 16
     - read data, valid with ``coef_ack``
   * - ``cfg_shift``
     - in
     - 5
     - ``FIR_SHIFT``, static during a shot
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run BIST on the four macros
   * - ``bist_done``
     - out
     - 1
     - one-cycle pulse at the end of the run
   * - ``bist_fail``
     - out
     - 4
     - per macro (``u_hist0``, ``u_hist1``, ``u_coef0``, ``u_coef1``), valid from ``bist_done``
       until the next ``bist_start``
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - scan chains

Frame timing
   When ``smp_valid`` is high at the partition's port in cycle ``c``, the filtered sample of local
   mode ``q`` leaves with ``flt_valid`` high in cycle ``c + D + 64q``, where ``D`` is a constant
   of the design that is the same in every partition. It leaves at most 9 cycles after the SRAM
   read of its last taps. The frame occupies the partition for 256 cycles.

Coefficient access
   The top sends coefficient requests only while no shot and no BIST run is in progress.
   ``coef_ack`` comes at most 16 cycles after ``coef_req``. A request that arrives during a frame
   is held until the first cycle in which no frame is in progress, also while frames run back to
   back, and its ``coef_ack`` comes at most 16 cycles after that cycle. A request in the same
   cycle as ``smp_valid`` is served before that frame, which then uses the new coefficient.

   Tap ``t`` of local mode ``q`` is slot ``t / 64`` of word ``64q + (t mod 64)``, slots 0 to 2 in
   ``u_coef0`` and 3 to 5 in ``u_coef1``.

BIST
   The top sends ``bist_start`` only while no shot is in progress. ``bist_start`` during a run is
   ignored.
