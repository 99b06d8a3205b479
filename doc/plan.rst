Turmerica-BF design plan
========================

Turmerica-BF is the guided-wave mode beamformer of the pipe inspection ASIC, built in IHP SG13G2
for a 133 MHz core clock. It takes 32 ring transducer segments, projects them onto 16
circumferential modes, compresses the dispersion of each mode with a 384-tap FIR filter, and
folds the filtered envelopes back into 16 circumferential sectors of a 256-bin wall-loss map.
The FIR filters hold most of the arithmetic and 16 of the 18 SRAMs, so they live in a hardened
partition ``mode_fir`` that the top ``turmerica_bf`` places four times. What is seen at the ports
and registers is defined in the Turmerica-BF interface specification, and this plan does not
repeat it.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Contents
   * - top
     - ``turmerica_bf``
     - 1
     - 13,000 to 16,000
     - acquisition FIFO, gain stage, mode crossbar, sequencer, envelopes, recombination, map
       (``u_map0``, ``u_map1``), AXI4-Lite slave, registers, BIST and test control
   * - partition
     - ``mode_fir``
     - ``u_fir0`` to ``u_fir3``
     - 16,000 each
     - dispersion FIR of four modes, ``u_hist0``, ``u_hist1``, ``u_coef0``, ``u_coef1``

``mode_fir`` has one parameter, ``LANES`` (4 to 6, default 6), with ``TAPS = 64 * LANES``. The
top instantiates it without an override, so the default is the size that is built. Partition
``u_firP`` filters the global modes ``4P`` to ``4P+3`` as its local modes ``q = 0`` to ``3``.
The top cell count was first planned at 13,000, but its registers (about 4,200 flops and seven
multipliers) point nearer to 16,000. The first synthesis settles it.


Data flow
---------

An acquisition instant is 32 samples of 12 bits, delivered in two beats. At the rated 500 kS/s an
instant arrives every 2 us, which is 266 core cycles. The engine is a pipeline in which each
stage works on a different instant, and no stage needs more than 256 cycles for one instant, so
the FIR frame sets the pace.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles per instant
   * - acquisition FIFO and beat pairing
     - top
     - two beats
   * - gain
     - top
     - 32 (one segment a cycle)
   * - mode crossbar
     - top
     - 128 (512 products on four MAC units)
   * - dispersion FIR
     - partition
     - 256 (four modes of 64 steps)
   * - envelope and recombination
     - top
     - 32 in each 64-cycle slot
   * - map update
     - top
     - one read-modify-write in each map macro

Front end
~~~~~~~~~

Beats cross from ``acq_clk`` to ``core_clk`` through an asynchronous FIFO of four 193-bit entries
(192 data bits and ``acq_first``). The storage and the write pointer are on ``acq_clk``. Both
pointers are Gray-coded and cross through two-stage synchronizers. On the core side the beats are
paired into instants as they leave the FIFO, and unpaired beats are dropped and counted in
``ACQ_DROP``. Between shots, complete instants are read and thrown away as they arrive. This keeps
the FIFO empty while the engine is idle, so the first instant of a shot is one that arrived after
the trigger and not one that waited in the FIFO.

The gain stage has one 12 x 16 multiplier and applies the 32 segment gains one segment a cycle.
The gains table sits next to it.

Mode crossbar
~~~~~~~~~~~~~

Mode ``m`` is a weighted sum over the segments, with the weight of segment ``s`` taken from the
32-entry circumferential table ``T`` at index ``(k_m * s + p_m) mod 32``. A full 16 x 32 weight
matrix would cost about 8,000 flops, so we store only ``T`` and the order ``k_m`` and phase
``p_m`` of each mode and form the index as we go. Four MAC units compute the 16 modes in 128
cycles, four modes each. Each mode sample is rounded and saturated symmetrically to 16 bits.

Sequencer and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

One sequencer starts a frame in all four partitions in the same cycle. It pulses ``smp_valid``
with 64 bits of mode samples for each partition, marks the first instant of a shot with
``smp_first``, and leaves at least 256 cycles between frames. Because the four partitions are
copies of one layout and start together, the filtered samples of local mode ``q`` come back from
all four in the same cycle.

Dispersion FIR
~~~~~~~~~~~~~~

A frame is four modes of 64 steps. In each step each lane multiplies one coefficient by one
history sample and adds the product into its 38-bit accumulator, which closes in one cycle. Lane
``s`` handles taps ``64s`` to ``64s + 63``, so with six lanes the 64 steps of a mode cover all 384
taps. At the end of a mode the lane sums are added, rounded by ``FIR_SHIFT`` and saturated to 24
bits, and the result leaves on ``flt_data`` with ``flt_ovf`` set if it was saturated.

.. list-table:: Partition memories
   :header-rows: 1

   * - Macro
     - Kit cell
     - Contents
   * - ``u_hist0``, ``u_hist1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - sample history, three 16-bit columns a word, columns 0 to 2 in ``u_hist0``
   * - ``u_coef0``, ``u_coef1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - coefficients, three 16-bit slots a word, slots 0 to 2 in ``u_coef0``

The history of each local mode ``q`` is a circular buffer of ``LANES`` columns by 64 rows. Sample
``x[i]`` of the mode sits in column ``(i / 64) mod LANES``, row ``i mod 64``, at word
``64q + row``. Coefficient ``h[64s + k]`` sits in slot ``s`` of word ``64q + k``. At step ``k`` of
mode ``q`` in frame ``n``, both history macros read word ``64q + ((n - k) mod 64)`` and both
coefficient macros read word ``64q + k``. That is 192 bits a cycle from the four macros.

The history word holds one sample from each column, and slot ``s`` needs the sample
``x[n - 64s - k]``, which is in column ``((n - k) / 64 - s) mod LANES``. A six-way rotation
between the history read registers and the lanes therefore hands column ``c`` to slot
``((n - k) / 64 - c) mod LANES``. For example, at ``n = 130`` and ``k = 5`` the row is 61 and
``(n - k) / 64 = 1``, so slot 0 gets column 1 (``x[125]``), slot 1 gets column 0 (``x[61]``) and
slot 2 gets column 5, whose sample would be ``x[-3]`` and is masked as described below.

Step 0 of each mode reads no history. Its row, ``n mod 64``, is the row that step 63 of the same
mode read in the previous frame, and nothing has written it since. So at step 63 we keep what each
slot used in a step-0 register, and at step 0 slot ``s`` takes what slot ``s - 1`` used, while
slot 0 takes the new sample ``x[n]`` from the sample latch. What slot ``LANES - 1`` used is
``x[n - TAPS]``, which falls out of the filter. The register costs 4 x (``LANES`` - 1) x 16 flops,
320 at six lanes. In the same step-0 cycle the history macro that holds column ``(n / 64) mod
LANES`` does a plain write with a bit mask and stores ``x[n]`` over ``x[n - TAPS]``. The frame
stays at 256 cycles, and no cycle relies on write-through read data, which the macro datasheet
does not define for masked bits.

A shot starts from rest. With ``n`` instants since the first instant of the shot, the product of
tap ``t`` is forced to zero while ``t > n``, so history left by an earlier shot, by BIST or by
power-up never reaches the output. At ``n = 100``, for example, slot 0 contributes in all 64 steps,
slot 1 in steps 0 to 36, and slots 2 to 5 not at all. The partition restarts ``n`` at a frame
that has ``smp_first`` set and keeps it in two forms: modulo ``TAPS`` for the addressing above, and
saturating at ``TAPS`` for the mask.

Coefficients are written and read over ``coef_req`` only while no shot and no BIST run is in
progress. Each filtered sample leaves at a fixed latency after the read of its last taps. The
requirement is at most 9 cycles, and we plan eight.

.. list-table:: Planned pipeline after the read of the last taps
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - read data registered at the macro pins
   * - 2
     - rotation or step-0 selection, operands registered in the lane
   * - 3
     - first multiplier stage
   * - 4
     - product registered
   * - 5
     - accumulator holds the lane sum of the mode
   * - 6
     - lane sums registered in the east strip
   * - 7
     - lane sums added
   * - 8
     - rounded, saturated and registered at the output port

The spare cycle can go to the wire from the westmost lane to the east strip (about 1,200 um) if it
needs one more register.

Gather, envelope and recombination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions deliver their modes in four slots 64 cycles apart. Slot ``q`` brings global modes
``q``, ``4 + q``, ``8 + q`` and ``12 + q``, one from each partition. Each filtered sample is
rectified and smoothed by a one-pole filter into its envelope, which starts from zero at instant 0
of a shot. Sector ``j`` is a weighted sum of the 16 envelopes, with weights from the second
table ``R`` at index ``(k_m * 2j + p_m) mod 32``.

We do not wait for all 16 envelopes. As each slot arrives, its four envelopes are multiplied into
all 16 sector accumulators, which is 64 products in 32 cycles on two MAC units. The last slot of an
instant is done about 32 cycles before slot 0 of the next instant can arrive, and the sector sums
are then copied out for the map, so the recombination does not read an envelope that the next
instant has replaced.

Wall-loss map
~~~~~~~~~~~~~

Instant ``n`` of a shot falls in bin ``n >> BIN_SHIFT``. Each sector value is scaled, clipped and
added with saturation into an 8-bit cell by read-modify-write. ``u_map0`` holds sectors 0 to 7 and
``u_map1`` sectors 8 to 15, one bin a 64-bit word, so one instant costs one read and one write in
each macro. The next update of the same bin comes 256 cycles later, long after the write, so updates
need no forwarding. An AXI map read waits while an update is in progress, from the update's read to
its write. A map read therefore takes up to about 60 cycles, against about 10 when no update runs.
The map accumulates over shots until ``CTRL.CLEAR``, which writes the 256 words of both macros.

.. list-table:: Map memories
   :header-rows: 1

   * - Macro
     - Kit cell
     - Contents
   * - ``u_map0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - sectors 0 to 7, byte ``i`` of word ``b`` is sector ``i`` of bin ``b``
   * - ``u_map1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - sectors 8 to 15

Control
~~~~~~~

The AXI4-Lite slave runs on ``bus_clk`` and reaches the registers, the coefficient memories and
the map. The tables are written over a narrow internal bus from the address decoder, so each can
sit beside the unit that reads it. ``irq`` is raised at the end of a shot and of a BIST run. All
18 macros have ``A_DLY`` tied high.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Frequency
     - Drives
   * - ``core_clk``
     - port ``clk_core``
     - 133 MHz (7.518 ns)
     - all of ``mode_fir``, most of the top
   * - ``bus_clk``
     - ``core_clk`` through a clock gate
     - 66.5 MHz
     - AXI4-Lite slave and the bus side of the register file
   * - ``acq_clk``
     - port ``clk_acq``
     - 20 MHz, asynchronous
     - write side of the acquisition FIFO

The bus clock is ``core_clk`` through a ``bf_clock_gate`` that is enabled every second cycle by a
one-bit divider on ``core_clk``. The divider flop also drives the ``bus_phase`` port, so the port
is high in exactly the core cycle that ends on a ``bus_clk`` rising edge and cannot drift from the
clock it marks. In the SDC ``bus_clk`` is a generated clock on the gate output with edges 1, 2
and 5 of ``core_clk``. Paths between the bus and core domains are ordinary synchronous paths and
are timed as such. An AXI master in the chip runs on ``clk_core`` with ``bus_phase`` as its clock
enable, and the AXI port budgets are stated against ``bus_clk``.

``acq_clk`` reaches only the FIFO storage, its write pointer and the write-side synchronizers.
Only the Gray pointers, the read side's running flag and the resets cross, through ``bf_sync``
and ``bf_reset_sync``, and the core side reads an entry only after its write pointer has
crossed.

Every clock gate is a ``bf_clock_gate``, the wrapper of ``sg13g2_slgcp_1``, with its SCE pin on
``scan_en``. Register groups that hold their value for long stretches (tables, gains and mode
definitions) are gated in the RTL through this wrapper.

The SRAM clock pins of all 18 macros are tapped about 0.8 ns ahead of the registers around them.
The macros need 1.08 ns of hold on their data and mask pins at the slow corner (0.42 ns at fast),
and their 5.32 ns clock-to-output leaves little of the period for the read data. An early macro
clock helps both paths at once, where hold buffers on the data and mask pins would cost thousands
of cells. The margins are derived below under SRAM read timing.

``clk_core`` enters at the south end of the spine, runs north to the die centre and then out to
the four partition clock pins, which lie close together near the centre. From the root to the
first branch in each partition the trunk uses twice the minimum width and spacing (0.40 um width
and 0.42 um spacing on Metal4 and Metal5).

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode = 0``, ``scan_en = 0``, every ``A_BIST_EN = 0``
     - as above
   * - ``bist``
     - ``test_mode = 0``, ``scan_en = 0``, every ``A_BIST_EN = 1``
     - as above
   * - ``shift``
     - ``test_mode = 1``, ``scan_en = 1``
     - ``core_clk`` and ``acq_clk`` at 20 MHz, bus gate held open


Resets
------

Each domain has an active-low reset port (``rst_core_n``, ``rst_bus_n``, ``rst_acq_n``), and
a reset of one domain alone leaves the others running. The interface specification (section
Resets) gives what each one clears and keeps, cycle by cycle, and the minimum length.

The core and bus domains are both clocked from ``clk_core``, and a transfer between them has no
synchronizer. An asynchronous reset that clears the registers of one side at slightly different
times could let the other side capture half of a request, so both resets go through a sequencer
(``bf_reset_seq``) that synchronizes the port to ``clk_core`` in assertion as well as in release,
through two stages. Two cycles after the port falls the domain stops. Its AXI ready outputs fall at
the next ``bus_clk`` edge, and it starts no new access between bus and core. After that the domain
is blocked (requests and responses between bus and core are ignored, SRAM enables are held low), and
one cycle after the block its registers are reset on one clock edge. The bus domain is blocked two
cycles after it stops. The core domain waits 18 cycles, because a coefficient write started just as
it stops is acknowledged up to 18 cycles later (16 in the partition and two register stages), and a
SLVERR from a core reset must mean that the write was not done. On release the registers leave reset
at the third edge after the port rises and the block is lifted one cycle later. The partitions take
the register stage of the core reset on their ``rst_core_n`` pin, timed as a synchronous signal, so
they leave reset on the same edge as the core registers of the top. The bus clock divider is reset
only by the synchronized bus reset, so the bus clock keeps running through a core reset and its
phase after a bus reset is known.

AXI asks a slave to drive ``s_axi_bvalid`` and ``s_axi_rvalid`` low while ARESETn is low, and the
sequencer reaches its register reset only at the fifth edge. So both outputs are the valid
registers masked by a reset synchronizer of their own on ``rst_bus_n``, which asserts with the
port. It is clocked by ``bus_clk`` like the valid registers, so the outputs keep the two-cycle
timing of the bus registers, and it releases at the second ``bus_clk`` edge after the bus domain
leaves reset, before any response can be ready.

The read side of the acquisition FIFO is part of the core domain and is reset with it. Each side
learns of a reset of the other through a two-stage synchronizer. The write side samples
``rst_core_n`` on ``acq_clk`` and lowers ``acq_ready`` at a ``clk_acq`` edge within three periods
of the fall, and ``rst_acq_n`` clears ``acq_ready`` at once through the write side's own reset
synchronizer. The read side samples ``rst_acq_n`` on ``clk_core`` and is reset at the second edge
after the fall. Beats that it pops before then are delivered whole.

Outside test mode the write pointer is never reset from a port. We reset it only when the read
side's running flag, which is low while the read side is in reset, has crossed to ``acq_clk``. A
write pointer cleared under a running reader would look to the reader like a FIFO full of old beats,
and clearing it only from the read side's reset rules that out for either reset. The read side in
turn starts running only once the write side has seen it stop, through an echo of the flag with
three ``clk_core`` stages, one more than the write pointer's synchronizer, so the cleared pointer is
through before the first read. The flag stays low until the echo has come back, so the handshake
completes after a reset of any length. ``acq_ready`` rises again once the read side runs and its flag has crossed back. The entry registers have no reset at all. The read
side reads an entry only where the synchronized write pointer shows it written, so no cleared or
half-cleared beat can reach the pairing. The pairing itself is in the core domain, so a first beat
that waits there for its second survives an acquisition reset.

.. list-table:: Reset chains
   :header-rows: 1

   * - Chain
     - Worst case (133 MHz and 20 MHz)
   * - bus reset, synchronizer, stop, block, register reset
     - 5 ``clk_core`` edges after the fall, 6 with a late synchronizer (45 ns)
   * - bus reset to ``s_axi_bvalid`` and ``s_axi_rvalid``
     - at once
   * - core reset, synchronizer, stop, 18-cycle wait, block, register reset (FIFO read side
       included)
     - 21 ``clk_core`` edges, 22 with a late synchronizer (165 ns)
   * - core reset to ``acq_ready``
     - two ``acq_clk`` synchronizer stages and the ready register, 3 ``acq_clk`` edges, 4 with a
       late synchronizer (200 ns)
   * - core reset to the write pointer
     - the core chain, then the running flag through two ``acq_clk`` stages
   * - acquisition reset to ``acq_ready``
     - at once
   * - acquisition reset to the FIFO read side
     - two ``clk_core`` stages, 2 edges, 3 with a late synchronizer (23 ns)
   * - acquisition reset to the write pointer
     - the chain above, then the running flag through two ``acq_clk`` stages

The pointer reset can land after the port has risen, which is harmless because the read side
does not start and ``acq_ready`` stays low until the flag has crossed back. So the handshake sets
no length. The length has to cover the two chains that must complete while the port is still
low: the core sequencer reaches its register reset at the 21st ``clk_core`` edge after the fall
(22nd with a late synchronizer, 165 ns), and ``acq_ready`` falls within four ``acq_clk`` periods
(200 ns at 20 MHz). The 28 ``clk_core`` periods (210.5 ns) cover the first with six cycles to
spare, and four ``acq_clk`` periods cover the second at every ``clk_acq`` frequency. In an
acquisition reset the read side is in reset within 23 ns, and a bus reset is complete within
45 ns, so neither sets the length. The specification therefore asks for the longer of 28
``clk_core`` periods and four ``clk_acq`` periods, with both clocks running.

``test_mode`` bypasses the reset synchronizers, so that scan controls the asynchronous resets
directly. In test mode the FIFO's write pointer and read side are reset directly by either
``rst_core_n`` or ``rst_acq_n``.


Test
----

Every flop is a scan flop, and scan chains are kept within one clock domain.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Domain
     - Holds
     - Length (estimate)
   * - ``2P``, ``2P + 1``
     - ``core_clk``
     - the flops of ``u_firP``, two chains in each partition
     - balanced by scan insertion
   * - 8 to 11
     - ``core_clk``
     - the core and bus registers of the top
     - about 850 each
   * - 12
     - ``acq_clk``
     - the write side of the acquisition FIFO
     - about 790

Chain 12 holds the FIFO storage (4 x 193 flops) and the write pointer with its synchronizers. The
bus registers share chains 8 to 11 with the core registers, because in shift the bus clock gate is
held open by ``scan_en`` and they shift on ``core_clk``. At the 20 MHz shift clock a chain of 850
flops takes about 43 us to load. In test mode all SRAM enables are held low, so shifting cannot
write a macro.

Memory BIST is RTL (``bf_mem_bist``) with one engine in each partition for its four macros and one
in the top for the two map macros. All are started from ``BIST_CTRL`` and report in
``BIST_FAIL``. March C- takes 10 operations a word, so two backgrounds over 256 words are 5,120
cycles, and entering and leaving BIST mode adds a few more, within the 6,000 cycles that the
interface specification allows. Each SRAM wrapper holds both memory enables low for one cycle on
either side of an ``A_BIST_EN`` change, and an assertion in the wrapper checks it.


Floorplan
---------

Partition
~~~~~~~~~

The partition is about 1,400 x 765 um (1.83:1, 53% utilization counted as cells plus macros over
the core area). Its layout follows the read data.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - ``u_hist0``, ``u_hist1``
     - north edge, side by side from the west corner
     - R0, pins facing south
   * - ``u_coef0``, ``u_coef1``
     - south edge, below ``u_hist0`` and ``u_hist1``
     - MX, pins facing north
   * - lanes 0 to 5
     - band between the macro rows, lane ``s`` below slot ``s`` of the coefficient macros
     -
   * - east strip
     - from x = 1,193 um to the east edge
     -
   * - signal pins
     - south edge, within the east strip
     -

Each macro is 596.48 x 118.78 um with its signal pins along one long edge, and the 48 data bits run
in order along it, so slot ``s`` of a coefficient word comes out over a stretch of about 200 um.
Putting lane ``s`` right under that stretch means no read data crosses a macro, which matters
because the macro strips block Metal1 to Metal4. The history columns reach the lanes through the
rotation, as a horizontal bus across the band on Metal3 and Metal5. The band between the macro rows
is 527 um high. The east strip (207 um wide) holds the frame sequencer, the sample latch,
coefficient access, the BIST engine, the sum tree and the output stage. All signal pins sit on the
south edge of the east strip. In the mirrored copies at the top these pins all land beside the die
centre.

Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1.

Top
~~~

The top is 3,144.96 x 2,097.90 um (3:2). The four partitions sit flush in the corners and the
top logic fills the cross between them: a horizontal band 525 um high between the two rows and a
vertical spine 310 um wide between the columns, from the north edge to the south edge. No plain
channel is left anywhere (the widest gap is the 9.6 um between each map macro and its partition
row).

The outline is given by its die width, which can only move in steps of the partition's TopMetal1
pattern (50.4 um). The cross was first sized for 50% of the top's cells after scan replacement
(663,849 um2) at 3,044.16 x 2,029.86 um, then for 42% at 3,144.96 um and for 34% at
3,195.36 um, each time because global routing overflowed beside the keep-out and at the western
partitions' pin corners. The fixes that made the top route (narrow via stacks on the spine's
straps, guards inside the partitions' edges, a narrower keep-out, the weight tables held beside
their readers, more overflow iterations) were all found at 3,195.36 um, and the smaller outlines
were then tried again with them. What limits the outline is the pair of strips beside the
keep-out. At the western pin corners they carry the partitions' pin escapes on top of the traffic
past the keep-out, 479 nets at 3,144.96 um once the strips hold no logic, which is 72% of their
667 horizontal tracks. One step smaller the strips would be 79 and 76 um high and the same
demand would take 82% of them, so the die is 3,144.96 um wide, and the cross holds the top's
cells at 39.6% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um)
     - Orientation
   * - ``u_fir0``
     - (0, 1,311.66), north-west
     - R0
   * - ``u_fir1``
     - (1,727.52, 1,311.66), north-east
     - MY
   * - ``u_fir2``
     - (0, 0), south-west
     - MX
   * - ``u_fir3``
     - (1,727.52, 0), south-east
     - R180
   * - keep-out
     - (690.48, 876.96) to (1,446.48, 1,224.72)
     -
   * - ``u_map0``
     - east end of the band, against ``u_fir1``
     - R0, pins facing south
   * - ``u_map1``
     - east end of the band, against ``u_fir3``
     - MX, pins facing north

The orientations put the signal pins of all four partitions at their inner corners, where they
face the band within about 200 um of the spine. ``u_fir0`` and ``u_fir2`` have theirs above and
below the east end of the keep-out, and ``u_fir1`` and ``u_fir3`` just east of the spine.

The keep-out for the temperature sensor and process monitor is 756 x 348 um (4% of the outline),
centred a third of the way in from the west edge (34.0%) and in the middle of the band. It holds
no cells and no wiring below TopMetal2. The strips of band above and below it, 87 and 91 um high,
carry the signals that pass it and their repeaters and nothing else: they are blocked for the free
placement pass, because the crossbar's and the gain stage's logic there took the tracks that the
wires past the keep-out need. Its east edge reaches 29 um into the spine column. At 907 um wide it
reached 79 um into it, and global routing overflowed over the western partitions' pin corners,
which lie under its east end.

.. list-table:: Regions of top logic
   :header-rows: 1

   * - Region
     - Holds
   * - band, west of the keep-out
     - acquisition FIFO, beat pairing, gain stage and gains table, behind the west-edge pins
   * - strips past the keep-out
     - the wires past the keep-out and the pin escapes of ``u_fir0`` and ``u_fir2``, with repair
       buffers only
   * - band, east of the keep-out
     - crossbar, tables ``T`` and ``R``, mode definitions, sequencer, gather and recombination at
       the die centre
   * - band, east end
     - ``u_map0`` and ``u_map1`` with the map update and map BIST engine between them
   * - spine, north arm
     - the 16 envelope filters, next to the gather
   * - spine, south arm
     - AXI slave, address decode, BIST control, test control and bus clock gate behind the
       south-edge pins; the control and status registers at the arm's band end, next to the
       partitions' coefficient ports and the tables' write bus

.. list-table:: Pin edges
   :header-rows: 1

   * - Interface
     - Edge
     - Span
   * - acquisition (``clk_acq``, ``rst_acq_n``, ``acq_*``, 197 pins)
     - west
     - the band
   * - AXI4-Lite, ``shot_trig``, ``irq``, ``bus_phase``, test, ``clk_core``, ``rst_core_n``,
       ``rst_bus_n`` (148 pins)
     - south
     - the spine
   * - ``VDD``, ``VSS``, five taps each on TopMetal2
     - north
     - spread along the edge

Because the partitions are flush in the corners, the west pins can only use the 525 um of the band
and the south pins only the 310 um of the spine. The south edge is the dense one (148 pins on
Metal2 and Metal4, about 4 um of edge a pin on each layer).

Signals use Metal1 to Metal5, and power uses Metal5, TopMetal1 and TopMetal2.


Power grid
----------

Partition
~~~~~~~~~

The standard-cell rows have Metal1 rails. Metal5 runs horizontally over the macros, where it
lands on their Metal4 supply pins, and over the logic. TopMetal1 runs vertically over the whole
partition and its straps are the supply pins of the partition. The rails and the Metal5 straps
join the TopMetal1 straps by via stacks where they cross. The abstract obstructs TopMetal1 only at
these straps, so the top can run TopMetal1 in the tracks between them.

Top
~~~

TopMetal2 runs horizontally over the whole die, the keep-out and the partitions included, and
lands on the TopMetal1 pins of the partitions at each crossing. The five VDD and five VSS taps
on the north edge join the northmost TopMetal2 lines. TopMetal1 of the top runs north to south in
the spine, in the band (except over the keep-out) and over the partitions between their straps,
and Metal5 and Metal1 rails serve the rows of the top and the map macros. The top therefore owns
the whole path from the taps to the partition pins, and its analysis sees all of it.

No TopMetal1 may cross the keep-out, so the current for the southern half flows down the spine and
over the northern partitions, and passes the keep-out on either side. The partition straps are
joined by the same TopMetal2 lines as the top TopMetal1 between them, so they carry part of this
through current as well as the partition load.

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um
(rule TM2.bR of the kit). This applies to straps, tap connections and the lines along the north
edge, and is measured on the layout.

IR split
~~~~~~~~

The drops of the two levels add, so the specification's static IR limit (2% per rail at 1.25 times
peak power) is shared out. At the workload's power, where sign-off measures it, the total is 1.6%,
split as 1.1% for the top and 0.5% for the partition. The top takes the larger share because its
current travels up to 1,930 um from one edge, while the current of a partition travels at most a
strap pitch from a crossing. The IR analysis of the partition is fed only at the points where top
TopMetal2 crosses its pins, not along the whole pins, so its 0.5% includes the drop along its own
straps.

Current density is judged on the merged grid. The current-density script of the top takes the top
grid, adds the TopMetal1 straps and vias of each partition as resistors with their load
in place, solves it and checks every strap and via of both levels against the limit. Neither
level alone sees the through current in the partition straps, which is why the check is not done
per level.


Sizes and margins
-----------------

Cycle budget of an instant
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 500 kS/s an instant arrives every 2.000 us, which is 266 cycles of 7.518 ns. The partition
needs 4 modes x 64 steps = 256 cycles for a frame, because each lane takes one tap a cycle and 64
taps a mode. That leaves 10 cycles (3.8%) of slack at the rated rate, so the engine does not back
up the FIFO. With instants sent back to back the engine finishes one every 256 cycles. The other
stages fit inside a frame: the gain stage needs 32 cycles, the crossbar 16 x 32 / 4 = 128, the
recombination 32 in each 64-cycle slot, and the map one read-modify-write per instant, from the
read when the last slot arrives to the write after the last sector value.

SRAM read timing
~~~~~~~~~~~~~~~~

The read path runs from the macro clock pin to the first register after the macro, at the slow
corner (1.08 V, 125 C).

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clock period
     - 7.518
   * - setup uncertainty (3%)
     - -0.226
   * - macro clock ahead of the registers
     - +0.8
   * - clock-to-output, 5.32 ns plus 5% derate
     - -5.586
   * - derate on the clock paths after their common point (estimate)
     - -0.1
   * - left for the wire to the first register and its setup
     - 2.4

After the 5% derate this is about 2.3 ns of wire and setup, enough to register the read data at
the macro pins with room to spare. Without the early macro clock only about 1.7 ns would be left.

The early clock costs the same 0.8 ns on the paths into the macro. The worst setup among its input
pins is 0.85 ns (``A_MEN`` at a slow input slew), which leaves 7.518 - 0.226 - 0.8 - 0.85 = 5.6 ns
for the logic and wire in front of it. On hold the gain is larger. The data and mask pins need
1.08 ns at slow, and with the macro clock 0.8 ns early the launching register has to cover only
0.28 ns plus the 50 ps hold uncertainty. Its clock-to-output (at least 0.27 ns at slow) and a
short wire cover that, and the few paths that fall short get one buffer. At fast the 0.42 ns
requirement is covered outright. A hold fix without the early clock would need about 0.8 ns of
delay on each of the more than 100 data, mask and address pins of each of the 18 macros.

Partition area
~~~~~~~~~~~~~~

The four macros take 4 x 70,850 um² = 283,400 um² (118.78 x 596.48 um each). The cells are
estimated at 280,000 um² (16,000 cells at about 17.5 um² on average). At 53% utilization the core
needs (283,400 + 280,000) / 0.53 = 1,063,000 um². The width is set by the two macros side by side
(1,193 um) and the east strip (207 um), so 1,400 um, and the height follows at about 760 um, which
we carry as 765 um (52.6%). For a measured cell area ``A`` the height is
(283,400 + ``A``) / (0.53 x 1,400) um. The aspect ratio stays under 2:1 for any ``A`` above
about 236,000 um².

Accumulator widths
~~~~~~~~~~~~~~~~~~

A 16 x 16 product takes 32 bits, and a lane adds 64 of them, which needs 6 more, so the lane
accumulators are 38 bits wide and cannot overflow. (Because mode samples are saturated
symmetrically, 37 bits would just suffice, and we keep the extra bit.) The other sums are sized
the same way from the ranges in the interface specification.

.. list-table::
   :header-rows: 1

   * - Sum
     - Terms
     - Largest magnitude
     - Bits (signed)
   * - crossbar, ``T * y``
     - 32
     - 32 x 2^29 = 2^34
     - 36
   * - lane, ``h * u``
     - 64
     - below 2^36
     - 38
   * - lane sum
     - 6 lanes
     - below 2^39
     - 40
   * - sector, ``R * e``
     - 16
     - below 2^42
     - 43

Top outline
~~~~~~~~~~~

The top is two partitions wide plus the spine, and two partitions high plus the band, with the
width 1.5 times the height. The south arm of the spine holds about 40,000 um² of cells (estimate)
and all 148 south pins, and at 55% density it needs about 95 um, so we take 100 um. That gives
2 x 1,400 + 100 = 2,900 um of width, a height of 2,900 / 1.5 = 1,933 um, and a band of about
400 um. The band has to hold the keep-out, 4% of 2,900 x 1,930 um = 224,000 um², for example
900 x 250 um, and a 75 um strip on each side of it for the signals that pass, so the two
conditions meet.

The top has 1,313,000 um² outside the partitions. The keep-out (225,000 um²) and the map macros
(2 x 93,180 um²) leave about 900,000 um² for 280,000 um² of cells (estimate, at the same average
cell size as the partition), so the top logic as a whole is lightly filled. The tight regions are
the south arm and the band just east of the keep-out, and the placement run reports the
utilization of each region.

When the partition is resized from the measured area, its height changes and the top follows. The
top height becomes twice the partition height plus 400 um, and the spine widens to keep 3:2.

IR and current budgets
~~~~~~~~~~~~~~~~~~~~~~

The workload's power is estimated at 240 mW at typical (45 mW a partition, of which the four
macros take about 20 mW at 37.8 pJ a read, and 60 mW for the top). That is 200 mA on each rail at
1.2 V, and 250 mA at 1.25 times peak.

.. list-table::
   :header-rows: 1

   * - Budget
     - At the workload's power
     - At 1.25 times peak
   * - static IR drop, both levels
     - 1.6% (19.2 mV)
     - 2.0% (24 mV)
   * - static IR drop, top
     - 1.1% (13.2 mV)
     - 1.375%
   * - static IR drop, partition
     - 0.5% (6.0 mV)
     - 0.625%
   * - current density, every strap and via
     - 0.48 of the LEF's DC limit
     - 0.60

The 0.60 of the DC limit at 1.25 times peak is the specification's derating for a 125 C junction
and 15 years on hot lines. Since static current scales with power, the checks run at the
workload's current with 0.48. The figures of the cut layers are taken per cut.

.. list-table:: Allowed DC current at the workload (0.48 of the technology LEF)
   :header-rows: 1

   * - Layer
     - Allowed
   * - Metal1
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 0.96 mA/um
   * - TopMetal1
     - 7.2 mA/um
   * - TopMetal2
     - 7.68 mA/um
   * - Via1 to Via4
     - 0.192 mA a cut
   * - TopVia1
     - 0.672 mA a cut
   * - TopVia2
     - 4.8 mA a cut

A few sizes follow directly. If the five taps share the current equally each carries 40 mA, which
needs at least 5.2 um of TopMetal2, so the taps are wider than 5 um and TM2.bR spacing applies
beside them. Each partition macro draws about 4.2 mA, which needs at least 4.4 um of Metal5 and 22
Via4 cuts on each rail. For the drop in the top, a rough model with the load spread evenly and fed
from the north edge gives 1.4 mV divided by the fraction of the width that the TopMetal1 of each rail
covers, so 13.2 mV needs about 11% of the width for each rail. The detour around the keep-out and
the spreading from five taps come on top of this, and the early grid study at both levels sets the
strap widths and pitches.

Measured so far
---------------

The first synthesis and placement of each level replaced these estimates. The figures come from
the runs recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - partition logic cells (LANES = 6, without buffers and ties)
     - 16,000
     - 18,844
   * - partition core and utilization
     - 1,400 x 765 um at 53%
     - 1,397.28 x 763.56 um, 53.0% at the floorplan, 54.7% placed
   * - top logic cells (without buffers and ties)
     - 13,000
     - 34,316
   * - top cell area after scan replacement
     - 280,000 um²
     - 663,849 um²
   * - top outline
     - 2,900 x 1,930 um
     - 3,044.16 x 2,029.86 um at first (band 457 um, spine 209 um); 3,195.36 x 2,131.92 um at
       release 1.1 (band 559 um, spine 360 um); 3,144.96 x 2,097.90 um as routed now (band
       525 um, spine 310 um)
   * - keep-out
     - 4% of the die, a third of the way in
     - 907.2 x 272.16 um (4.0%), centre at 32.6% of the width at first; 756.0 x 359.1 um
       (3.99%), centre at 33.4%, at release 1.1; 756.0 x 347.76 um (3.98%), centre at 34.0%, as
       routed now
   * - read of the last taps to ``flt_data``
     - 8 cycles
     - 8 cycles (``D`` = 75 cycles from ``smp_valid`` to mode 0)

The top is larger than planned because its engine holds 5,300 flops and seven multipliers built
as explicit pipelined trees. The die was first sized at 50% utilization of the cross, and at 34%
once routing had shown where it overflowed. With the strips past the keep-out kept free of logic
it came down one step of the partitions' TopMetal1 grid, to 39.6% at the floorplan.

Measured on the routed layouts
------------------------------

The macro clocks' lead, power, drop, current density, the trunk, skew and insertion delay have
now been measured on the routed layouts of both levels: the partition's in its sign-off record
and the top's in its sign-off record (``runs/``). At the top the map macros run 0.75 ns ahead of
the top's registers at slow and the partitions' macros 1.01 ns ahead of theirs.

Peak power is taken, as the specification defines it, from the workload's sustained run at full
taps: the last 129 instants of its shot, from the first frame in which no tap is masked to the
interrupt. Measured on release 1.2's layouts (``runs/power_recovery.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole shot
     - Full taps
   * - partition, sign-off power
     - 44.79 mW
     - 49.38 mW
   * - top, sign-off power (four copies at the partition's figure)
     - 224.82 mW
     - 243.16 mW
   * - top's own cells and map macros
     - 45.66 mW
     - 45.62 mW
   * - both levels, each copy at its own power (merged grid)
     - 222.25 mW
     - 240.00 mW
   * - static drop, partition alone (limit 0.5%)
     - 0.153%
     - 0.155%
   * - static drop, top alone (limit 1.1%)
     - 0.654%
     - 0.708%
   * - static drop of both levels at 1.25 times peak (limit 2%)
     - 0.91%
     - 0.97%
   * - worst strap or via at 1.25 times peak, merged grid (limit 1.0 of 60% of the LEF's DC limit)
     - 0.468
     - 0.506

At 240.0 mW the current on each rail at 1.25 times peak is 250 mA, the figure the budgets above
were drawn for, and every figure stays within its limit.
