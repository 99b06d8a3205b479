Peak power at full taps, and where it goes
==========================================

The specification takes peak power from the testbench's sustained run at full taps, and judges
the static drop and the current density at 1.25 times it. Until now both levels' sign-off took
the power over the whole workload shot, 512 instants from the trigger to the interrupt. The
sequencer masks the product of tap ``t`` while ``t > n``, so for the first 383 frames of the shot
part of the taps multiply zero, and three quarters of that window were not at full taps. This
record moves the window, measures release 1.2's layouts again at full taps (the baseline), breaks
the power down by kind, unit and activity, and gives the first fixes, tried at the clock tree
stage.

The full-tap window
-------------------

The frame of instant ``n = 383`` (the 384th) is the first with no tap masked. A monitor bound
into ``fir_sequencer`` (``scripts/frame_monitor.sv``, added to the sign-off's Verilator command
for the top's RTL bench, then ``+test=workload +seed=1 +period_ns=7.518``) printed each frame's
start:

.. code-block:: text

   FIGURE shot_start_ns 656310
   FRAME 1 start_ns 657685.917 instant_before 0 first 1
   FRAME 383 start_ns 1421687.631 instant_before 381 first 0
   FRAME 383 end_ns 1423619.757 instant 382
   FRAME 384 start_ns 1423687.419 instant_before 382 first 0
   FRAME 512 start_ns 1679690.355 instant_before 383 first 0

Frame 384 loads ``instant = 383`` and starts 767,377 ns after the trigger (1,376 ns to the first
frame, then one frame every 2,000 ns as the bench spaces the instants). Both configurations'
``[power]`` now run from 1,423,687 ns to ``shot_end_ns`` (1,682,134 ns): 258,447 ns, the 129
full-tap frames and the drain up to the interrupt. The sequencer is busy 256 of every 266 cycles
over it, so the run is sustained. The bench is locked, so the start is a time at seed 1, and
``make power-window`` (``scripts/power_window.py``) holds it against the trigger that each
level's activity run prints. It passes on both levels' full-tap runs. On the copies' power run,
whose trigger falls at 563,929 ns, it fails as it should:

.. code-block:: text

   power_window: FAIL, from_ns 1423687 in signoff/mode_fir.toml, trigger 563929 ns in
   build/checks/copy_power/figures.log, full-tap start 1331306 ns

That run draws the bench's random numbers differently, so ``make copy-power`` takes its window
as ``shot_start_ns+767377:shot_end_ns`` of its own run (``scripts/copy_power.py`` now accepts a
FIGURE with an offset).

Baseline: release 1.2 at full taps
----------------------------------

Both levels were signed off again on release 1.2's layouts, unchanged, with the new window
(``signoff run signoff/mode_fir.toml --record -j 6`` and ``signoff run signoff/turmerica_bf.toml
--record -j 8``): SIGNOFF PASS at both, every timing figure unchanged, ``power_mw`` recorded in
``runs/signoff.csv``. Then ``make current-fir``, ``make current-top``, ``make copy-power`` (with the
full-tap window), ``make check-grid-merged``, ``make handoff-reports`` (tap currents) and ``make
power-window``, all passing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole shot (release 1.2)
     - Full taps
     - Limit
   * - partition power (sign-off)
     - 44.79 mW
     - 49.38 mW
     -
   * - top power (sign-off, four copies at the partition's figure)
     - 224.82 mW
     - 243.16 mW
     -
   * - top's own cells and map macros
     - 45.66 mW
     - 45.62 mW
     -
   * - copies' own power (``make copy-power``), u_fir0 to u_fir3
     - 44.16, 44.17, 44.13, 44.13 mW
     - 48.59, 48.58, 48.65, 48.57 mW
     -
   * - both levels with the copies' own power (merged grid)
     - 222.25 mW
     - 240.00 mW
     -
   * - static drop, partition (sign-off ``ir``)
     - 0.153%
     - 0.155% (VDD), 0.094% (VSS)
     - 0.5%
   * - static drop, top (sign-off ``ir``)
     - 0.654%
     - 0.708% (VDD), 0.653% (VSS)
     - 1.1%
   * - current density, partition (``make current-fir``)
     - 0.289
     - 0.295 (Metal1 strap of VSS)
     - 1.0
   * - current density, top (``make current-top``)
     - 0.491, via 0.044
     - 0.531 (Metal1 strap of VDD beside a tap), via 0.048 (TopVia1)
     - 1.0
   * - merged grid, worst strap or via
     - 0.468
     - 0.506 (the top's Metal1 strap of VDD), partitions' TopVia1 0.103
     - 1.0
   * - merged grid, drop at 1.25 times peak
     - 0.91% (VDD), 0.80% (VSS)
     - 0.97% (VDD), 0.86% (VSS), worst in ``u_fir2``
     - 2%
   * - tap currents at 1.25 times peak
     - 41.1 to 52.0 mA, 231.5 mA a net
     - 44.5 to 56.1 mA, 250.0 mA a net
     -

Current density is the ratio to 60% of the technology LEF's DC limit at 1.25 times the current.
Every figure stays within its limit at full taps. The sign-off's four-times-``u_fir0`` figure
(243.16 mW) is 3.2 mW above the sum of the copies' own powers (240.00 mW), because each copy's
power comes from placement parasitics of the same netlist but its own pin activity in a separate
run; the two runs' benches draw their random data differently (their triggers fall at 656,310 and
563,929 ns).

Where the power goes
--------------------

All figures are at full taps, typical corner, from the sign-off runs above. The tables were made
by three scripts, each run with ``openroad -no_init -threads 2 -python -exit`` from the
repository's root on ``build/NAME/6_final.odb`` and ``build/signoff/NAME``:
``scripts/power_breakdown.py`` (kind and unit), ``scripts/activity_need.py`` (clock gates, unchanged
loads, floor) and ``scripts/buffer_breakdown.py`` (hold buffers and clock trees, ``--corner slow``
and ``--corner fast``). Each was seen to stop on a bad input (a truncated ``instances.tsv``, an
unreadable activity line, the other level's power file). The SRAM accesses were counted by a
monitor bound into ``mode_fir`` and ``bf_engine`` of the same RTL bench
(``scripts/sram_monitor.sv``), over the same window, and compared with the sign-off's macro power
by ``scripts/sram_access.py``; ``scripts/power_floor.py`` gives the floor from those tables.

By kind
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``mode_fir``
     - ``turmerica_bf`` own cells
   * - clock (tree and gates)
     - 7.777
     - 24.046
   * - sequential
     - 12.620
     - 13.197
   * - combinational
     - 9.704
     - 8.155
   * - SRAM macros
     - 19.284
     - 0.218 (map)
   * - internal / switching / leakage
     - 38.643 / 10.736 / 0.005
     - 30.659 / 14.945 / 0.013
   * - total
     - 49.384
     - 45.617

At the top the four copies enter only the total and the macro group (4 x 49.384 = 197.538 mW), so
the top's 243.155 mW is its own cells (45.399 mW), the map SRAMs (0.218 mW) and the copies. Both
recounts from ``instances.tsv`` give the sign-off's figures with no residual.

By unit
~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``mode_fir`` unit
     - mW
     - ``turmerica_bf`` unit
     - mW
   * - six MAC lanes (2.508 to 2.621 each)
     - 15.340
     - clock tree (2,047 cells)
     - 23.752
   * - four SRAMs with their wrappers
     - 19.302
     - recombination
     - 6.368
   * - clock tree (495 cells)
     - 7.756
     - mode crossbar
     - 6.082
   * - history access
     - 2.018
     - buffers inserted by the flow (1,468 hold: 0.210)
     - 3.563
   * - buffers inserted by the flow (110 hold: 0.001)
     - 1.894
     - gains
     - 1.010
   * - memory BIST
     - 1.299
     - register file
     - 0.935
   * - lane sum and output
     - 0.822
     - memory BIST
     - 0.926
   * - frame sequencer
     - 0.605
     - envelope filters
     - 0.659
   * - coefficient access
     - 0.267
     - acquisition FIFO
     - 0.605
   * - sample latch and port registers
     - 0.081
     - map logic and map SRAMs
     - 0.718
   * -
     -
     - the rest (tables, sequencer, AXI, resets, pairing)
     - 0.999

Registers and named cells take the unit of their hierarchy. An unnamed cell of logic takes the
unit of most of the registers it reaches forward, and the clock tree is every buffer reached from
a clock port through clock nets and gates. The clock trees are the largest part that the function
does not set: 7.76 mW a partition (31.0 mW in four copies) and 23.75 mW at the top, 22.5% of the
243.16 mW together.

Activity against need
~~~~~~~~~~~~~~~~~~~~~

Share of the window's cycles in which each clock gate runs, and loads of an unchanged value
(rising clock edges minus Q transitions, per register bit, summed):

.. list-table::
   :header-rows: 1

   * - Group
     - Runs
     - Registers
     - Unchanged loads
   * - partition, free-running ``u_bist`` (memory BIST)
     - 100%
     - 146
     - 66.3%
   * - partition, free-running ``u_sequencer``
     - 100%
     - 99
     - 93.5%
   * - partition, each lane (free-running)
     - 100%
     - 151
     - 55.4%
   * - partition, ``u_sum`` pair, total and output gates
     - 1.5%
     - 189
     - 49%
   * - partition, history step-0 rows (four gates)
     - 0.38%
     - 320
     - 50%
   * - top, crossbar datapath gate
     - 49.5%
     - 779
     - 63.4%
   * - top, recombination ring gate
     - 54.2%
     - 704
     - 56.3%
   * - top, free-running ``u_engine.u_bist``
     - 100%
     - 170
     - 99.9%
   * - top, free-running ``u_regs``
     - 100%
     - 158
     - 100%
   * - top, acquisition FIFO on ``clk_acq``
     - 100%
     - 778
     - 99.4%

Of the partition's 146 BIST registers, 102 are ``read_data``, which takes the four macros' outputs
on every cycle. Synthesis shares the history half of that register with ``u_history.column`` (90
flops), but the coefficient half cannot merge with the lanes' ``coef`` registers, which keep their
own hierarchy, so 96 flops and the compare tree behind them follow every functional read. At the
top, gated registers load an unchanged value on 60.5% of their edges and free-running ones on
98.5%; ``u_regs``, ``u_bist`` and ``u_fifo`` hold about 2.4 mW of flop power between them.

SRAM accesses over the window, counted in simulation, with the Liberty's energy per access
(37.82 pJ a read and 48.44 pJ a write for the 256x48 macro, 49.63 and 63.44 pJ for the 256x64):

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Used reads
     - Count x energy (mW)
     - Sign-off (mW)
   * - ``u_coef0``, ``u_coef1`` (each)
     - 33,024
     - 0
     - 33,024
     - 4.833
     - 4.834
   * - ``u_hist0``
     - 32,508
     - 512
     - 32,508
     - 4.853
     - 4.607
   * - ``u_hist1``
     - 32,508
     - 4
     - 32,508
     - 4.758
     - 4.537
   * - ``u_map0``, ``u_map1`` (each)
     - 130
     - 130
     - 130
     - 0.057
     - 0.001

At full taps every read is used; over the whole shot only 57% of ``u_hist1``'s and 56% of
``u_coef1``'s were. The sign-off evaluates the Liberty's read condition from each pin's share of
time high as if the pins were independent, which reads the history macros 5% low and the map
macros 70 times low (about 2 mW over the chip below the counted figure).

Hold buffers and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Hold buffers (all ``sg13g2_dlygate4sd3_1``)
     - Count
     - Area (um2)
     - Power (mW)
   * - top, scan links
     - 1,268
     - 20,706
     - 0.199
   * - top, across the partitions' boundary
     - 50
     - 817
     - 0.000
   * - top, functional
     - 150
     - 2,449
     - 0.011
   * - partition, scan links
     - 9
     - 147
     - 0.000
   * - partition, ports
     - 101
     - 1,649
     - 0.001

The hold buffers cost 0.21 mW, little power but 24,000 um2 at the top. 1,174 scan links carry
them, with a median distance of 45.8 um between the flops and a median clock difference of
+0.054 ns at fast.

.. list-table::
   :header-rows: 1

   * - Clock tree cells
     - Count
     - Area (um2)
     - Power (mW)
   * - top, drivers (all ``sg13g2_buf_16``)
     - 1,554
     - 70,489
     - 15.52
   * - top, the tree builder's delay buffers (``sg13g2_buf_16``)
     - 244
     - 11,068
     - 6.12
   * - top, long-branch and repair repeaters
     - 42
     - 1,905
     - 1.20
   * - top, balance-pass delay buffers (``sg13g2_buf_4``)
     - 52
     - 755
     - 0.21
   * - top, clock gates
     - 134
     - 4,133
     - 0.29
   * - partition, drivers (``sg13g2_buf_16``)
     - 482
     - 21,864
     - 7.40
   * - partition, delay buffers
     - 13
     - 590
     - 0.36

Every tree buffer is the kit's largest. The tree builder sizes its leaves and branch buffers like
its root, so a ``sg13g2_buf_16`` with 17 fF of input drives four to eight registers of 2.9 fF
each: 1,554 such drivers at the top and 482 in the partition.

The top's insertion at slow (3.595 to 4.322 ns) is set by delay. The latest registers are the 16
of ``u_sector_weight_table.gen_entry[4]``, at the end of 34 cells: 0.336 ns of wire, 0.322 ns in
the entry's clock gate, 1.543 ns in tree drivers and 2.121 ns in 21 of the tree builder's delay
buffers. Without those buffers the latest branch is the crossbar datapath's at 3.997 ns, and the
tree lifts every other branch towards it; the weight-table branches overshoot it by up to
0.325 ns. The partitions' clock pins arrive at 2.05 to 2.16 ns, with five to seven delay buffers
above each.

The floor
~~~~~~~~~

An estimate of what the function needs at full taps: the used SRAM accesses at the Liberty's
energy (19.28 mW a partition, 0.11 mW at the top), one multiply-accumulate per tap and instant
(the lanes' logic, 10.0 pJ a lane cycle over exactly the 384 x 4 x 129 tap cycles the window
needs, 7.68 mW), and the registers scaled to their loads that change (5.45 mW a partition,
3.78 mW at the top). That is 32.4 mW a partition and 3.9 mW of the top's own cells, 133.5 mW in
all against 243.16 mW. It leaves out the clock trees, the top's own arithmetic and glitches.

Fixes, first attempt at the clock tree stage
--------------------------------------------

Clock tree buffer sizes
~~~~~~~~~~~~~~~~~~~~~~~

This answers the clock tree lines. The tree builder now gets ``-tree_buf``, ``-root_buf`` and
``-sink_clustering_buffer`` from the settings, and a pass after it gives every tree buffer that
drives registers only, no more than a cluster of them, the leaf buffer's size
(``flow/scripts/clock_tree.tcl``). In the partition the tree is built from ``sg13g2_buf_8`` with
``sg13g2_buf_4`` leaves and a buffer every 250 um; at the top the trunk and branches keep
``sg13g2_buf_16`` over the longer distances and only the leaves shrink. Each was run on release
1.2's placed database (``3_place.odb``), and the clock power read at typical with placement
parasitics (``report_power``, the clock group; an estimate for comparing trees only):

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Partition, release 1.2
     - Partition, smaller buffers
     - Top, release 1.2
     - Top, smaller leaves
   * - clock buffers
     - 492 buf_16
     - 225 buf_8, 177 buf_4, 3 buf_16
     - 1,992 buf_16, 52 buf_4
     - 807 buf_16, 1,280 buf_4
   * - clock group (mW, estimate)
     - 8.39
     - 3.32
     - 34.6
     - 25.6
   * - register latency at slow (ns)
     - 1.792 to 1.917
     - 1.681 to 1.853
     - 3.712 to 4.386
     - 3.680 to 4.422
   * - setup at slow / hold at fast after repair (ns)
     - +0.339 / +0.048
     - +0.345 / +0.053
     - +0.134 / +0.008
     - -0.031 / +0.009
   * - cell area (um2)
     - 611,383
     - 597,102
     - 5,482,497
     - 5,445,728

The estimate gives 5.1 mW a partition and 9.0 mW at the top, about 29 mW in all, against the 24.3
mW that a 10% cut of the baseline needs. At the top the latest registers come 36 ps later and
setup after the stage's repair is 0.165 ns worse, so the top's routed repair has to win that back
before the candidate can keep release 1.2's margins; a tree built from ``sg13g2_buf_8``
throughout put the top's registers at 4.037 to 4.782 ns and was not taken further.

The memory BIST engine
~~~~~~~~~~~~~~~~~~~~~~

This answers the free-running BIST registers. A ``bf_clock_gate`` on the engine's sequencer,
memory port and compare registers, enabled by ``start || busy || done``, with ``scan_en`` on its
test enable, stops them outside a BIST run. The bench passes with it, 15 runs of the top-level
testbench with the partition and the top's own BIST engine in it (``signoff run
signoff/mode_fir.toml --only design,bench``). Two candidates were built through the clock tree
stage with the smaller tree buffers:

.. list-table::
   :header-rows: 1

   * - Partition candidate
     - Cell area at the floorplan
     - Registers
     - Register latency at slow
     - Setup at slow after repair
   * - tree only (release 1.2's RTL)
     - 565,274 um2 (52.98%)
     - 1,894
     - 1.686 to 1.853 ns
     - +0.280 ns
   * - tree, gates on the BIST engine and on ``read_data``
     - 571,760 um2 (53.59%)
     - 1,991
     - 2.038 to 2.320 ns
     - +0.176 ns
   * - tree, gate on the BIST engine only
     - 565,749 um2 (53.03%)
     - 1,895
     - 2.028 to 2.226 ns
     - +0.298 ns

The gate on ``read_data`` made its history half a flop of its own beside ``u_history.column``
(97 more registers). The engine's gate alone costs no area, but it is the partition's eleventh
clock gate. The one difference in the tree builder's log is that with more than eight gates on
the root it clusters them under buffers of their own (``Total number of sinks after clustering:
3`` for the root's gate net), and every register comes about 0.35 ns later, which the top's
insertion, already above 4.0 ns, cannot take. Both gates are set aside for this attempt, and the partition is rebuilt with the
smaller tree alone. The coefficient half's 96 flops and the engine's gate come back once the gates can be kept on
one level. Asking for that with ``-macro_clustering_size 16`` stopped the tree builder on the
engine-gated netlist (signal 6 in ``cts::SinkClustering::findBestMatching``, a vector index out of
range), so another way is needed.

Clock tree stage repeatability
------------------------------

Release 1.2's clean build rebuilt one clock delay buffer of the top in another orientation. The
top's clock tree stage was run twice more on the same ``3_place.odb``, at 12 threads, in two
build folders (``openroad -no_init -threads 12 -exit flow/scripts/clock_tree.tcl``). Their logs are
the same up to the last mirroring pass, which mirrored 18,850 cells in one run and 18,849 in the
other; the first run's database is byte for byte the one of the clean build. The difference is
therefore from run to run, not between build folders. The same ``optimize_mirroring`` on the
saved database, in a fresh process, gave one result in three runs at 1 thread and three at 12
threads. The pass depends on something of the long process before it, so the clock tree stage
now saves ``4_1_cts.odb`` before mirroring, and a stage of its own (``flow/scripts/mirror.tcl``)
mirrors in a fresh process and writes ``4_cts.odb``; ``scripts/compare_builds.py`` compares both.

Attempt 1: the partition rebuilt with the smaller tree
-------------------------------------------------------

With release 1.2's RTL and the partition's core given in its settings, synthesis, the floorplan
and the placement came out byte for byte release 1.2's (``synth/1_synth.v``, ``1_floorplan.odb``,
``3_place.odb``), so the outline change is neutral. The clock tree stage with the smaller buffers
was judged on fresh activity: the workload on the stage's own netlist, without delays, annotated
as the sign-off does with placement parasitics (``scripts/copy_power.py --netlist 4_cts.v --odb
4_cts.odb --spef placement --copies u_fir0 --window shot_start_ns+767377:shot_end_ns``):

.. list-table::
   :header-rows: 1

   * - ``u_fir0`` at the clock tree stage, full taps
     - Power (mW)
   * - release 1.2
     - 48.81
   * - smaller tree buffers
     - 44.64
   * - smaller tree buffers, BIST engine and ``read_data`` gated
     - 43.21

The gates are worth another 1.4 mW a partition, but were set aside above for their cost in clock
latency. The partition was then built to GDS and views with the smaller tree alone, and signed off
(``signoff run signoff/mode_fir.toml -j 3``): every group passes except ``record``, which finds
the cell area and wire length moved by more than 2% from release 1.2's record, as they should.

.. list-table::
   :header-rows: 1

   * - ``mode_fir`` sign-off, full taps
     - Release 1.2
     - Attempt 1
   * - power
     - 49.38 mW
     - 45.14 mW (-8.6%)
   * - clock / sequential / combinational / SRAM (mW)
     - 7.78 / 12.62 / 9.70 / 19.28
     - 3.69 / 12.52 / 9.64 / 19.28
   * - cell area
     - 331,217 um2
     - 315,493 um2
   * - wire length
     - 1,129,700 um
     - 1,095,180 um
   * - setup at slow, every mode
     - +0.48692 ns
     - +0.51211 ns
   * - hold at fast, every mode
     - +0.054572 ns
     - +0.058388 ns
   * - static drop (VDD)
     - 0.155%
     - 0.103%
   * - ``make check-clock-fir``, skew at slow / fast
     - 0.160 / 0.084 ns
     - 0.251 / 0.119 ns (limit 0.30)
   * - register insertion at slow
     - 1.673 to 1.833 ns
     - 1.588 to 1.839 ns
   * - SRAMs ahead of the registers, slow / fast
     - 1.13 / 0.49 ns
     - 1.09 to 1.10 / 0.42 ns
   * - ``make check-layout-fir``
     - 53.3% at the floorplan
     - 53.3% at the floorplan, pass

Both margins are kept. Four copies at 45.14 mW take 17.0 mW off the top's 243.16 mW.

The partition's other own checks were then run on the same layout and its sign-off run:

.. list-table::
   :header-rows: 1

   * - Check on attempt 1's partition
     - Result
   * - ``make scan-fir``
     - PASS, 2 of 2 chains of 947 flops
   * - ``make check-views-fir``
     - 0 failures; worst slack difference between view and layout 0.0020 ns (limit 0.010)
   * - ``make fir-trunk``
     - pass, trunk at twice the minimum width and spacing to its first branch
   * - ``make current-fir``
     - PASS, worst 0.209 of the limit at 1.25 times the current (release 1.2: 0.295)

Attempt 1 at the top
~~~~~~~~~~~~~~~~~~~~

The top was built on the new partition's views with buf_4 leaves. Its placement changed with the
views, and the free placement pass took 22 of the map BIST's registers away from the map's fence
to the ends of the spine (none in release 1.2). Repair then chained 45 ``sg13g2_buf_2`` behind one
of them, and the placement read -1.763 ns (``u_engine.u_bist.element[0]`` to ``address[1]``). The
map's fence is now held through the free pass, as the weight tables' are, since the map and its
BIST engine drive only the map SRAMs.

.. list-table::
   :header-rows: 1

   * - Top, new partition views
     - Release 1.2
     - Map fence free
     - Map fence held
   * - setup at slow after placement
     - +0.169 ns
     - -1.763 ns
     - +0.273 ns
   * - BIST registers outside the map's area
     - 0
     - 22
     - 0
   * - setup at slow / hold at fast after the clock tree stage
     - +0.134 / +0.008 ns
     - -2.349 / +0.045 ns (stopped)
     - +0.065 / +0.048 ns
   * - register latency at slow
     - 3.672 to 4.386 ns
     - 3.675 to 4.328 ns
     - 3.931 to 4.543 ns
   * - clock buffers
     - 1,992 buf_16, 52 buf_4
     -
     - 740 buf_16, 1,238 buf_4
   * - clock group (mW, estimate)
     - 34.6
     -
     - 23.0

The held-fence run is being routed. Its registers reach 4.543 ns at slow, 0.157 ns later than
release 1.2's. The buf_4 leaves are part of that: the same clock tree stage on the same placement
with buf_8 leaves put the registers at 3.791 to 4.319 ns, with setup +0.058 ns and hold +0.058 ns
after repair and a clock group of 25.7 mW by the same estimate (23.0 mW with buf_4 leaves, 34.6 mW
in release 1.2). Either way the latest registers stay above the plan's 4.0 ns, because the tree
builder's own delay buffers, not the leaves, carry 2.121 ns of the latest path. Building the tree
without them (``-no_insertion_delay``, buf_8 leaves) left the flow's balance passes a spread of
2.102 to 6.188 ns that they could not close (hold -3.469 ns before repair, setup -0.161 ns after),
so they stay, and the insertion needs a branch-by-branch look at what the tree balances to.

Attempt 1 at the top: global routing and the sector table's read logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held-fence run above came out of global routing far worse than release 1.2 (figures from each
stage's log, ``5_1_grt.log``):

.. list-table::
   :header-rows: 1

   * - Global routing stage
     - Release 1.2
     - Held map fence
     - Sector read logic fenced
   * - setup at slow / hold at slow / hold at fast, routed before repair (ns)
     - -0.777 / -0.255 / -0.239
     - -1.755 / -0.411 / -0.575
     - -0.640 / -0.197 / -0.161
   * - the same after repair (ns)
     - +0.040 / +0.113 / +0.009
     - -0.962 / -0.721 / -0.696
     - +0.151 / +0.033 / -0.024
   * - congestion left after the incremental routes (GRT-0115)
     - no
     - yes
     - no
   * - nets routed over 2.5 times their half perimeter and over 500 um
     - 84 signal, 10 clock
     - 190 signal, 20 clock
     - 47 signal, 6 clock
   * - longest such route
     - 3.0 mm
     - 5.3 mm
     - 1.7 mm
   * - route guides in the spine-band junction (x 1,600 to 1,750 um, y 1,150 to 1,311 um)
     - 177 mm
     - 216 mm
     - 134 mm

The worst hold path after repair (``u_engine.u_crossbar.gen_mac[3].u_mac.index[1]``, -0.696 ns at
fast) had its capture clock through ``clock_repeater_23``, whose single load, a leaf buffer 597 um
away, was routed over 4.0 mm of guides: 0.519 pF of wire, 0.684 ns of wire delay and a 1.297 ns
slew. The worst setup path (``u_engine.tbl_rdata[7]``, -0.962 ns) started on ``coef_addr[5]``,
whose nine pins span 822 um and whose route took 0.571 pF. Both nets cross the junction of the
spine and the band below the north-east partition, where the route guides had grown by a fifth.
Listing the nets that cross it by their names put the sector weight table's 512-bit output bus
first after the placement buffers: 45 mm of guides there against 32 mm in release 1.2. The
table's registers sit in their held fence east of the spine (median x 1,838 um), but its first
four levels of read logic, 1,745 cells of the synthesized netlist, are free, and the free pass
had put them into the spine (median x 1,646 to 1,666 um; release 1.2: 1,685 to 1,723 um), so the
whole bus crossed the junction before being narrowed. The detour counts come from
``scripts/route_detours.tcl`` (which fails on a database without route guides, as on
``3_place.odb``), the junction's guides by net from ``BOX="1600 1150 1750 1311"
scripts/junction_guides.tcl``, and the read logic's levels from
``PAT='u_engine.u_sector_weight_table.*' scripts/table_read_levels.tcl``, each on the stage's
database.

The fix puts that read logic into the table's fence (``flow/turmerica_bf/regions.tcl``,
``read_cone``; ``sector_read_levels`` 4, the fifth level already lying beyond the multiplexers).
With the fence filled to 0.6 like the others, its held cells, with about four times the
registers' signal pins for their area, kept the free placement pass at an overflow of 0.14 until
it diverged (GPL-0305); filled to 0.4 (``sector_fence_density``) the pass converged, the read
logic sits with the table (median x 1,969 to 1,996 um, table 1,980 um), and global routing gives
the right-hand column above. The clock tree stage on that placement read setup +0.006 ns and hold
+0.065 / +0.045 ns after repair, with the registers at 3.249 to 3.894 ns at slow (3.931 to
4.543 ns on the previous placement), since the tree's latest sinks were the sector table's
entries.

Detailed routing and the first repair rounds of that top (flow of ``10be158``, stage logs):

.. list-table::
   :header-rows: 1

   * - Top after detailed routing
     - Release 1.2
     - Sector read logic fenced
   * - violations after detailed routing
     - 0
     - 0
   * - wire length
     - 3,601,672 um
     - 3,558,743 um
   * - setup at slow / hold at slow / hold at fast, extracted (ns)
     - -0.375 / -0.146 / -0.077
     - -0.363 / +0.025 / -0.047
   * - the same after the first repair round, ``5_3_eco`` (ns)
     - +0.058 / +0.069 / +0.021
     - +0.132 / +0.092 / +0.021

The second setup round (``5_4_eco``: 7 cells resized, 17 buffers, 112 nets to route, +0.131 ns
setup after its repair) stopped in detailed routing on congested route guides (DRT-0352): its
incremental global route had counted the detailed wiring of every untouched net against
capacities already lowered by the routing stage's adjustments. Taking half of each layer's
adjustment in the rounds' incremental route (``a563f91``) did not help: run again from
``5_4_hold``, the same round, with the same 112 nets, again left congested guides and stopped at
DRT-0352, so that change was reverted and the stop is open.

The partition was signed off with ``--record`` on attempt 1 (``signoff run
signoff/mode_fir.toml -j 3 --record``: SIGNOFF PASS, 29 groups, figures as in the table above;
``runs/power_recovery/mode_fir_attempt1_signoff_record.txt``), so ``runs/signoff.csv`` now holds
attempt 1's partition figures and release 1.2's top figures.

What was not done
-----------------

The top has not been brought through its repair rounds to GDS or signed off with the fixes, so the
target (both levels at least 10% under 243.16 mW, that is at most 218.84 mW) is not yet measured;
the partition's part alone is -17.0 mW and the top's tree estimate a further -11.6 mW. Its
registers' insertion at slow was 3.249 to 3.894 ns at the clock tree stage of the fenced run,
under the plan's 4.0 ns, but ``make check-clock-top`` has not judged a routed layout of it. No
clean-checkout build of the candidate was run, and ``make copy-power`` and the merged grid were
not run on it.
