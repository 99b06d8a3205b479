Clock trees to the plan
=======================

The layouts signed off so far miss the plan's own clock figures: over the top's registers the
skew is 0.896 ns at slow against 0.5, the map SRAMs lead the register mean by 0.576 ns (slow) and
0.284 ns (fast) against 0.70 and 0.35, and the partition's skew is 0.395 ns at slow against 0.30
(``make check-clock-top``, ``make check-clock-fir`` on the final layouts). We traced each miss on
the tree right after the build, timed on placement estimates, and judged every change there
before any routing. The figures below are the mean of each clock pin's early and late arrival,
as the port budgets and the check count them, read from the stage's database in a session of
one corner.

Causes
------

* The tree builder left registers on upper-level buffers (two of the crossbar's at 2.92 ns, three
  in the partition at 1.57 to 1.61 ns) and hung a leaf of the top's main register tree 1.5 mm
  from its driver (the FIFO's read side, 0.6 ns after the rest).
* Its gated trees came out well ahead of the main tree on average: the crossbar's datapath clock
  (777 registers) at 3.17 ns mean against 3.45 ns, the pairing's two beat clocks at 3.18 ns. The
  builder balances by distance and sees neither the keep-out nor the clock gates' own delay.
* The flow's load buffers for registers more than 200 um from their driver add a stage: in the
  partition the ``u_sum.pair`` flops behind them were the latest, 1.92 to 1.97 ns.
* The map SRAMs' tap was chosen against the registers' arrival as one two-corner session reports
  it, the worst of both corners, 3.99 ns where the slow corner alone gives 3.44 ns, so the tap came
  out 0.4 ns late and the lead 0.58 ns.

Changes (``flow/scripts/clock_tree.tcl``, ``flow/turmerica_bf/early_clock.tcl``)
-------------------------------------------------------------------------------

1. Registers on an upper-level net move to the nearest leaf of the same tree with room (within
   400 um); a stray register more than 200 um from its driver moves to the nearest such leaf
   within 200 um, and only one with no leaf nearby gets a load buffer.
2. A tree branch longer than 600 um gets repeaters along the Manhattan path that misses the
   keep-out.
3. A leaf still after the slow corner's 99th percentile takes its clock from higher up: the head
   of its own chain moves to the nearest ancestor net early enough to make up the difference.
4. Every branch whose registers all lie more than the window (0.35 ns top, 0.22 ns partition)
   ahead of that percentile gets ``buf_4`` delay buffers in front of its driver, as high in the
   tree as the whole branch allows, in up to five passes.
5. The SRAM tap is chosen on the slow corner's latencies, read from the arrival paths per corner.

Attempts on the top
-------------------

Each row is the top's clock tree stage run on the committed placement, except the fence, which
was placed again from the floorplan. Slow and fast are the spread over the top's 5,687 register
clock pins; the SRAM lead is against their mean.

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow (ns)
     - Fast (ns)
     - SRAM lead slow / fast (ns)
   * - committed flow
     - 2.919 to 4.036, 1.117
     - 1.461 to 2.108, 0.647
     - 0.575 / 0.271
   * - 1: registers re-hung (change 1)
     - 3.013 to 4.036, 1.023
     - not read
     - 0.564 / not read
   * - 2: with the tap and the balance (changes 1, 4, 5)
     - 3.359 to 4.036, 0.677
     - not read
     - 1.130 / not read
   * - 3: with repeaters, each put in just before the load (so in reverse order)
     - 3.280 to 4.283, 1.003 (14 FIFO registers at 4.28)
     - 1.547 to 2.199, 0.652
     - 1.058 / 0.495
   * - 4: repeaters in order and late leaves moved up (changes 1 to 5)
     - 3.223 to 3.854, 0.631
     - 1.547 to 1.953, 0.406
     - 1.047 / 0.490
   * - 4 with the crossbar's MACs fenced east of the keep-out
     - 3.334 to 3.957, 0.623
     - 1.530 to 1.944, 0.415
     - 1.016 / 0.454
   * - 5: window 0.35 ns, five passes, upper-level moves within 400 um, with the per-corner
       constraints of ``runs/repair_per_corner.rst``
     - 3.299 to 3.776, 0.477
     - 1.547 to 1.944, 0.398
     - 1.058 / 0.494
   * - the flow (row 5 with the generated bus clock), on its own placement of the top built
       again from the floorplan
     - 3.226 to 3.837, 0.610
     - 1.511 to 1.948, 0.437
     - 0.701 / 0.306

The last row is the stage as the flow now runs it. Its spread at slow is that of row 4, and
its latest registers are single ones in the west of the band (``u_engine.table_index[4]``, still
on an upper-level net with no leaf within 400 um, and the pairing's and sequencer's at 3.82 ns).
Its SRAM lead falls short at fast (0.306 against 0.35): the stage picks the tap against the
registers' mean as it stands right after the balance, 3.655 ns, and the stage's legalization and
repair that follow bring that mean down to 3.377 ns in the saved database. The tap and the
balance belong after the legalization, which is the next change to make.

The crossbar's registers were spread round the keep-out (549 south of it, 301 north, 176 east,
50 west on the committed placement), so a fence was tried first in the plan's order: its MACs
and their gate in the spine's column at the band's height. With the balance in place it changed
the spread by 8 ps, and setup after the stage's repair fell from -0.041 to -0.267 ns, so the
fence was left out. The tree of row 5 ends 39 branches with 40 repeaters, moves 10 late leaves
up and adds 43 delay buffers; after the stage's repair setup stood at +0.236 ns (slow) and hold
at +0.127 ns (slow) and +0.040 ns (fast), with 804 hold buffers against 1,287 in the committed
flow's clock tree stage.

Partition
---------

On the committed placement the partition's spread at slow went from 1.708 to 2.104 ns (0.396)
to 1.785 to 1.965 ns (0.180) with change 1 alone: the three upper-level registers and the load
buffers' stage are gone (ten registers moved, no load buffer left). Changes 2 to 4 find nothing
to do there at its window.

The partition was then built again with this flow from its floorplan to its final layout, and
``make check-clock-fir`` on that layout passes at both corners:

::

  pass: core_clk: 1894 register clock pins, insertion 1.673 to 1.833 ns (limit <= 2.50 ns)
  pass: core_clk: skew 0.160 ns (limit <= 0.30 ns)
  pass: u_coef0.u_macro/A_CLK: 1.133 ns ahead of the mode_fir register mean 1.754 ns (limit 0.70 to 1.20 ns)
  pass: core_clk: 1894 register clock pins, insertion 0.745 to 0.830 ns (limit <= 1.25 ns)
  pass: core_clk: skew 0.084 ns (limit <= 0.30 ns)
  pass: u_coef0.u_macro/A_CLK: 0.488 ns ahead of the mode_fir register mean 0.785 ns (limit 0.35 to 1.20 ns)

That layout has not been signed off yet, and the top is not yet built on it.

Final layouts of the committed flow
-----------------------------------

Both levels were then built to GDS by the committed flow (the partition from its floorplan, the
top from synthesis on the partition's new views, with the slew ECO stage after its third ECO
round) and signed off (``runs/signoff_rebuild.rst``).
``make check-clock-fir`` and ``make check-clock-top`` on those layouts, flat with every partition
copy from its own netlist and SPEF:

::

  mode_fir, slow:  core_clk: 1894 register clock pins, insertion 1.673 to 1.833 ns; skew 0.160 ns (limit <= 0.30 ns)
  mode_fir, slow:  u_coef0.u_macro/A_CLK: 1.133 ns ahead of the mode_fir register mean 1.754 ns (limit 0.70 to 1.20 ns)
  mode_fir, fast:  skew 0.084 ns; SRAMs 0.488 ns ahead (limit 0.35 to 1.20 ns)
  top, slow:       FAIL: core_clk: skew 0.766 ns (limit <= 0.50 ns), insertion 3.067 to 3.832 ns
  top, slow:       u_engine.u_map0.u_macro/A_CLK: 0.781 ns ahead of the top register mean 3.335 ns (limit 0.70 to 1.20 ns)
  top, fast:       core_clk: skew 0.465 ns (limit <= 0.50 ns), insertion 1.367 to 1.832 ns
  top, fast:       u_engine.u_map0.u_macro/A_CLK: 0.363 ns ahead of the top register mean 1.499 ns (limit 0.35 to 1.20 ns)

The partition's skew and both levels' SRAM leads now meet the plan; the top's skew at slow does
not. Over the top's 5,584 registers the 1st to 99th percentile spans 3.117 to 3.749 ns (0.632
ns); the ends are whole leaves, the BIST's ``read_data`` registers beside the map macros
(``clknet_leaf_40`` to ``42``, 3.067 to 3.096 ns) and the register file's ``coef_rdata_q``,
``coef_ack_q`` and ``bist_fail_q`` (``clknet_leaf_0`` to ``2``, ``102`` and ``104``, 3.809 to
3.832 ns). The late-leaf move takes only leaves after the 99th percentile at the clock tree stage,
where these stood inside it.

The SRAM tap's shortfall, found again
-------------------------------------

The cause given above for the SRAM lead (the stage's legalization and repair lowering the
registers' mean) was wrong. The stage was run again on the top's placement with the mean of the
registers printed after every step (a probe in a scratch copy of the stage, 3 threads):

::

  SRAM tap on clkbuf_2_3_1_clk_core_regs at 2.546 ns, 240 um away; registers' mean latency 3.655 ns
  PROBE tree built: 5584 pins, mean 3.380, 3.260 to 3.834
  PROBE legal: 5584 pins, mean 3.400, 3.260 to 3.862
  PROBE repair_design: 5584 pins, mean 3.400, 3.260 to 3.862

The legalization moves the mean by +0.02 ns only. The drop comes before it: while the tap is
chosen, the SRAMs' column buffer still hangs on the trunk, where the stage puts it first, and its
input and the wire to the macros load the trunk; once it moves to its tap, every register
arrives 0.3 ns earlier. Two further runs of the stage on the same placement tell the fix apart:

.. list-table::
   :header-rows: 1

   * - Stage variant
     - Spread slow / fast (ns)
     - SRAM lead slow / fast (ns)
     - After the stage's repair, slow
   * - committed flow
     - 0.610 / 0.437
     - 0.701 / 0.306
     - setup -0.088 ns, hold -0.242 ns
   * - legalization and electrical repair before the balance, tap after it
     - 0.719 / 0.463
     - 0.921 / 0.436
     - setup -0.099 ns, hold -0.241 ns
   * - tap chosen again until it stays the same (three passes at most)
     - 0.628 / 0.437
     - 0.967 / 0.455
     - setup -0.088 ns, hold -0.242 ns

In the last variant the second pass, with the buffer off the trunk, reads the mean at 3.338 ns
and moves the tap from ``clkbuf_2_3_1_clk_core_regs`` (2.546 ns) to ``clkbuf_leaf_25_clk_core``
(2.279 ns, 118 um from the macros); the third keeps it. Read in a session of one corner on the
saved database, as above, for the stage only. The top signed off at release 1.0 was built
without it; on that final layout the first tap passed (0.781 and 0.363 ns), with 13 ps to spare
at fast.

The same choice is part of the repair per corner (``runs/repair_per_corner.rst``, attempt 4), in
the flow from commit ``0a332fb`` on. Its clock tree stage chose the same two taps in the same
three passes and gave a lead of 0.963 ns (slow) and 0.453 ns (fast), with the registers' spread
at 0.628 and 0.437 ns. On the final layout that it builds (flow of ``cd18dac``, signed off in
``runs/signoff_repair.rst``), ``make check-clock-top`` reads the map SRAMs 1.021 ns ahead at slow
and 0.460 ns at fast (limits 0.70 to 1.20 and 0.35 to 1.20), 110 ps clear of the fast bound, and
the skew over the top's registers 0.773 ns at slow and 0.394 ns at fast.

What is not done yet
--------------------

The top's skew at slow (0.773 ns against 0.5 on the layout of ``cd18dac``, 0.766 ns at release
1.0) stays listed in signoff/pending. Change 3 and the
delay buffers add about 80 clock cells to the top.
