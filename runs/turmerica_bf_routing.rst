turmerica_bf global routing
===========================

Four global routes of the top, each on its own clock tree, all with the partitions guarded on
Metal1 to Metal5. Overflow is the sum over routing cells of demand above capacity, from the
router's final congestion report.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Rail stacks
     - Adjustments M2 / M3 / M4, M5
     - Overflow
     - Worst setup at routing (slow)
   * - first
     - 50%, 3,044.16 x 2,029.86 um
     - 73 cuts (whole strap)
     - 0.65 / 0.5 / 0.15
     - stopped during its overflow iterations
     - not reached
   * - probe
     - 50%
     - 24 cuts
     - 0.4 / 0.3 / 0.1
     - 17,965 after 5 iterations
     - not timed
   * - sized for 42%
     - 42%, 3,144.96 x 2,097.90 um
     - 73 cuts
     - 0.4 / 0.3 / 0.1
     - 11,464 after all its iterations
     - -4.621 ns before repair
   * - narrow stacks
     - 42%
     - 24 cuts
     - 0.4 / 0.3 / 0.1
     - 2,136 after 5 iterations
     - -2.982 ns before repair
   * - sized for 34%
     - 34%, 3,195.36 x 2,131.92 um
     - 24 cuts
     - 0.4 / 0.3 / 0.1
     - 2,770 after 5 iterations
     - -0.724 ns before repair, -0.256 ns after
   * - pin escapes
     - 34%
     - 24 cuts
     - 0.4 / 0.3 / 0.1
     - 8,069 after 5 iterations
     - -2.679 ns before repair
   * - weight tables held
     - 34%
     - 24 cuts
     - 0.4 / 0.3 / 0.1
     - 867 after 5 iterations
     - -0.659 ns before repair, -0.132 ns after
   * - weight tables held, 40 iterations
     - 34%
     - 24 cuts
     - 0.4 / 0.3 / 0.1
     - 0 after 14 iterations
     - -1.711 ns before repair, -0.209 ns after

In the 50% probe 63% of the overflow lay over the partitions, where the guards stopped 2 um
inside the edge and left the pins' routing cells without capacity, and 27% over the keep-out,
crossed by the clock tree's branches and the weight tables' buses. The guards now stop 10 um
inside the edge. At 42% with full stacks the overflow moved into the southern spine and over the
partitions beside it: the spine's TopMetal1 straps, 60% of its width, carried via stacks as wide
as themselves at every rail, so Metal2 and Metal4 kept 40% of their tracks where the register
file's buses run north. Stacks of 24 cuts raised the vertical resources by 60% and cut the
overflow to a fifth.

What is left lies over the keep-out (54%), over the east end of ``u_fir2`` (30%) and in the
corner where its pins meet the spine. The nets are mostly the partitions' coefficient read data
(``coef_rdata``, ``coef_ack``) on their way to the register file in the southern spine, and
weight-table clock branches. The placement picture shows why: the placer packed the top's cells
around the die centre and the keep-out's east end, which reaches 79 um into the spine's column,
and left most of the spine's arms empty. The next run should place at a lower density, bring the
register file up to the band, and give the keep-out the same 4% of the outline as a taller,
narrower box that ends west of the partitions' pin corners.

Each overflow iteration took from 40 s to 3 minutes, which made the routing stage itself the
longest step of the top's flow.

With the overflow allowed on the first route only, the incremental route after electrical repair
stopped with ``GRT-0232`` (congestion), so the incremental routes after repair go on with
congestion too. The antenna repair that follows reroutes incrementally as well and had not
ended after 40 minutes, so with congestion allowed the antennas are repaired after detailed
routing only, where ``detail_route.tcl`` checks and repairs them in up to three rounds.

Detailed routing on the last global route (stacks of 24 cuts, 2,136 overflowing cells) ended its
first pass with 30,657 violations after 20 minutes and its second with 14,950. It had not
converged when this record was written, and its database is not kept. After repair at global
routing the flow read setup -0.244 ns at slow (core-to-bus paths, read with the fast corner's bus
clock latency) and hold -0.964 ns at fast, which detailed routing does not repair.

Sized for 34%
-------------

The next floorplan took every change that the 42% run pointed to at once: the cross sized for 34%
(spine 360.48 um, band 559.44 um), the keep-out ten TopMetal1 pitches wide (756.00 x 359.10 um at
(690.48, 888.30), centre 33.4% of the width in, east end 29 um into the spine's column), the
control and status registers fenced at the band's end of the southern spine, a target density of
0.50 and a routability-driven free pass. The placed cross stood at about 52% (773,247 um2 of
cells after the placer's repair). Setup improved to -0.724 ns before repair and -0.256 ns after
it, but the overflow did not fall (2,770). It now lies in one column, x = 1,250 to 1,460 um, from
inside ``u_fir2``'s guard to inside ``u_fir0``'s: the western partitions' pin corners and the
strips between them and the keep-out's east end. The partitions on the east side, whose pin
corners have no keep-out beside them, have none.

A count of the nets' pin boxes on the global-routed database shows why. A vertical cut at
x = 1,000 um, through both strips, is crossed by 477 nets, which use about two thirds of the
strips' horizontal tracks before any local wiring. A horizontal cut at y = 1,000 um over
x = 1,235 to 1,446 um, where the keep-out is, is spanned by 231 nets, mostly the 32 leaf clocks
and enables of the mode weight table and the partitions' coefficient read data, whose pins lie
both above and below the keep-out; all of them have to go round its east end through the spine's
column, which the pin corners share.

The flow's fast-corner hold of -0.977 ns is on ``bus_clk`` (``u_axi``). With the fast corner alone
loaded the same database reads +0.015 ns: in a session with both corners the divided clock takes
the slow corner's latency up to its divider, which the multi-corner repair does not undo.

Pin escapes
-----------

The same floorplan with hard placement blockages over the two strips between the western pin
corners and the keep-out's east end (211 x 100 um each), so that the pins would get the strips'
whole capacity. The displaced cells went into the spine's column beside them, the global route's
wirelength rose from 4.21 to 4.99 m and its overflow to 8,069, in the same column. The blockages
were dropped and the run was stopped during repair.

Detailed routing on the 34% global route
----------------------------------------

Started on the 2,770-overflow route with the pass bound of 24. The violations fell from 28,746
after the first pass to 12,063, 11,246, 3,130, 2,587 and 2,488 after the sixth, while a pass took
from 7 to 13 minutes and used fewer and fewer threads. Of the 2,488, 2,312 were shorts, most of
them with the partitions' obstructions in the western pin corners (x = 1,300 to 1,500 um), where
the global route had used cells of no capacity. At that rate the bound would have been reached
after about three more hours with the shorts left, so the route was stopped and the placement
changed instead.

Weight tables held
------------------

A count of the nets that cross a vertical cut at x = 1,000 um, through both strips, named their
owners: 88 of the 477 nets touched the sector weight table, 83 the mode weight table and 100 more
their clock buffers. The placer had spread both 32-entry tables over the strips beside the
keep-out (277 of the sector table's 544 instances and 153 of the mode table's), far from their
readers: every MAC of the crossbar reads the mode weights, and the recombination the sector
weights. Each table now has a fence in the band just east of the spine's column, half the band
high (the mode weights in the south half next to the MACs, the sector weights in the north half
towards the recombination), and its 544 instances are held fixed through the free placement pass.

The overflow fell from 2,770 to 867 and left the pin corners: 784 of the 867 are 16 nets laid
straight across the keep-out between cells of the crossbar's datapath in the two strips
(x = 1,050 to 1,170 um), which the router did not send round the keep-out within its five
overflow iterations. Setup at slow came to -0.659 ns before repair and -0.132 ns after it. The
flow's fast hold (-1.454 ns, on ``bus_clk``) reads -0.031 ns with the fast corner alone and
placement parasitics.

With up to 40 overflow iterations the same placement routed without overflow after 14 of them,
the 16 nets going round the keep-out's east end. Their length took setup at slow to -1.711 ns
before repair; repair buffered them and left -0.209 ns, on a path from the core clock's reset
sequencer to the AXI slave on ``bus_clk``, timed with the fast corner's bus clock latency as in
the earlier runs. The incremental routes after repair ended without congestion too.

Detailed routing on the route without overflow
----------------------------------------------

The weight-table placement with 40 overflow iterations was routed with the pass bound of 24:
23,369 violations after the first pass, 9,264, 8,203, 590, 75, and 0 after the 23rd, the first
passes taking 4 to 6 minutes. Three antenna rounds followed (144 nets, then 2, then 1), each
with its own detailed route ending at 0 violations; one antenna net (``coef_wdata[6]``) was left.
The flow's extraction then read setup -1.236 ns at slow; sign-off read -1.887 ns
(runs/turmerica_bf_signoff.rst).

Repair ECO on the routed database
---------------------------------

``flow/scripts/route_eco.tcl`` ran once on the final database with the flow's SPEF, outside the
built chain (build folder of its own, 4 threads): repair_design resized 93 cells and added 69
buffers, repair_timing resized 14 more, hold repair added 2; 323 cells changed, the rest held in
place during legalization (largest move 193 um), 471 nets rerouted, detailed routing back to 0
violations. It made timing worse: setup at slow went from -1.236 to -6.240 ns, with slews of up to
6.4 ns on the new long-wire buffers' nets, and 19 antenna nets. The resizer warned at each step
that it had no estimated parasitics for the changed nets and used wire-load models
(``EST-0027``), so the buffers were sized and spaced blind, and the legalizer then carried some of
them far from where they were put. The result was not used. Before its next run the ECO needs
parasitics estimated for the nets it changes (placement estimates alongside the SPEF) and a
bound on the legalizer's moves.
