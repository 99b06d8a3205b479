turmerica_bf area recovery
==========================

Release 1.1's top is 3,195.36 x 2,131.92 um, with the cross between the partitions sized for 35%
of the top's cells after scan replacement. This record tries smaller outlines in steps of the
partition's TopMetal1 pattern (50.4 um of die width) with the partition unchanged. Every trial
keeps the design plan's arrangement: the partitions flush in the corners with their pins at the
inner corners, the keep-out 756 um wide and 4% of the outline a third of the way in from the west
edge, the map macros at the east end of the band and the ten supply taps on the north edge.

Each trial ran the committed flow in a build folder of its own with ``TOP_DIE_WIDTH`` set and 4
threads (``make top-place top-report top-cts top-grt TOP_DIE_WIDTH=W TOP_THREADS=4``). The same
run at release 1.1's width gave a placement database byte for byte that of the 12-thread build
and the same figures at every stage up to global routing, so the trials compare directly with
release 1.1's own logs.

Strip demand
------------

The keep-out leaves two strips of band above and below it. Every net between the band west of the
keep-out and the rest of the die passes through them, and so do the pin escapes of ``u_fir0`` and
``u_fir2``, whose signal pins (x = 1,255.6 to 1,407.2 um) lie over the keep-out's east end
(x = 1,446.5 um). ``scripts/strip_demand.py`` counts the nets whose horizontal wires (or global
route guides, with ``--guides``) cross vertical cuts through both strips, and compares them with
the horizontal tracks of the strips on Metal3 and Metal5 after the global-route adjustments and
the power straps.

On release 1.1's routed database the strips have 369 and 384 tracks (98.3 and 102.1 um high).
At x = 990 um, in the middle of the keep-out, 333 nets cross them. At the western pin corners
(x = 1,390 um) the pin escapes join them, and 642 nets cross, 85% of the tracks. Release 1.1
routes with this, but only after 15 overflow iterations of the global router.

A count of the owners of the 355 nets that cross x = 1,000 um in release 1.1's global route,
traced through buffers to the cells that drive and read them, shows that most of the strips' load
is not traffic past the keep-out at all. 143 of the nets run between combinational cells that the
free placement pass put into the strips, and most of the others join registers of the crossbar's
MACs and of the gain stage to such cells. The samples themselves cross as the gain stage's 16-bit
output. Keeping logic out of the strips therefore moves more traffic than any RTL
change would.

Demand against the strips' tracks at each candidate width, with the strips' height following the
outline (the keep-out stays 756 um wide and takes 4% of the die):

.. list-table::
   :header-rows: 1

   * - Die width (um)
     - Strips (um)
     - Tracks
     - Release 1.1, routed (642)
     - Release 1.1, global route (682)
     - Strips without logic, global route (479)
   * - 3,195.36
     - 98.3 / 102.1
     - 752
     - 85%
     - 91%
     - 64%
   * - 3,144.96
     - 86.9 / 90.7
     - 667
     - 96%
     - 102%
     - 72%
   * - 3,094.56
     - 79.4 / 75.6
     - 581
     - 110%
     - 117%
     - 82%
   * - 3,044.16
     - 68.0 / 64.3
     - 496
     - 129%
     - 137%
     - 97%

The last column is the demand of the third attempt at 3,144.96 um below, where the strips hold no
logic. With the strips' logic in place no smaller outline stays under 75% of the tracks, and with
it taken out the range ends at 3,144.96 um. The 3,094.56 and 3,044.16 um outlines would need the
pin escapes of the western partitions moved, which the partition's abstract fixes.

Outline trials
--------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Setup placed (slow)
     - Hold buffers, tree
     - First route
     - Setup routed, before and after repair
   * - release 1.1, 3,195.36 um
     - 35.3%
     - +0.529 ns
     - 602
     - 0 after 15 iterations, 4.28 m
     - -2.394 ns (TNS -27.6), +0.126 ns
   * - 3,144.96 um
     - 39.6%
     - +0.225 ns
     - 771
     - 0 after 26 iterations, 4.45 m
     - -5.155 ns (TNS -1,218.9), stage failed (DPL-0036)
   * - 3,094.56 um
     - 45.0%
     - -0.337 ns
     - 789
     - 347 after 40 iterations, 4.96 m
     - -7.190 ns, stage failed (DPL-0036)
   * - 3,044.16 um
     - 52.1%
     - 0.000 ns
     - 731
     - overflow left after 40 iterations
     - stopped
   * - 3,144.96 um, rings closed
     - 39.6%
     - +0.225 ns
     - 771
     - 0 after 34 iterations, 4.43 m
     - -2.730 ns (TNS -130.8), -0.041 ns
   * - 3,144.96 um, rings closed, strips empty
     - 39.6%
     - +0.162 ns
     - 892
     - 0 after 17 iterations, 4.63 m
     - -0.777 ns (TNS -17.3), +0.040 ns

The three plain trials placed the top's cells at 42 to 65% by region (release 1.1: 37 to 46%),
with the strips at 48 and 42% at 3,144.96 um. At 3,144.96 um the first global route cleared its
overflow, but setup before repair read -5.155 ns on the table read multiplexer
(``u_engine.tbl_rdata``), and repair then inserted wire buffers that the legalizer could not place
(``DPL-0036`` on ``wire19766`` and five more). The core reset net ``net14443`` shows the cause.
It ran 4.3 mm from the southern spine along the die's south and west edges round ``u_fir2`` to
the acquisition front end:

::

  ('Metal3', 7.2, 0.0, 1418.4, 7.2)
  ('Metal2', 0.0, 7.2, 7.2, 792.0)
  ('Metal2', 1411.2, 0.0, 1418.4, 784.8)
  ('Metal3', 14.4, 799.2, 640.8, 806.4)

The routing guards over the partitions stop 10 um inside their edges so that every pin keeps a
free routing cell, and on the outer sides that gap runs along the die's edge. With the strips
full, 102 nets took more than 100 um of it (91 mm in all). Release 1.1 already had 38 such nets
(17 mm). The two smaller outlines failed the same way, and 3,094.56 um kept 347 overflowing cells
after all 40 iterations as well.

The guards now reach the die's edge on the partitions' outer sides, which have no pins. At
3,144.96 um the first route then cleared its overflow after 34 iterations and setup before repair
fell to -2.730 ns, but repair left -0.041 ns and the incremental route after it ended with
congestion (``GRT-0115``). The strips still held 60,000 um2 of crossbar and gain logic.

The third attempt also blocks both strips for the free placement pass and removes the blockages
after it, so that repair can still put buffers there. The strips came out at 1% and the logic
went into the band on both sides. The first route cleared its overflow after 17 iterations, setup
before repair was -0.777 ns (TNS -17.3 ns, against -2.394 and -27.6 at release 1.1) and +0.040 ns
after it, hold at fast +0.009 ns, and the incremental routes ended clean. Setup at placement
(+0.162 ns) stays below release 1.1's +0.529 ns on the same path, the table read multiplexer from
``u_regs.coef_addr`` to ``u_engine.tbl_rdata``, and the clock tree stage inserted 892 hold buffers
against 602. The 3,144.96 um outline with both fixes was taken to GDS (below).

Global-route demand of release 1.1 and of the first and third attempts at 3,144.96 um
(``scripts/route_map.py``, guides per 10 um bin against the bin's tracks, white to red at the
tracks; the map counts every guide as a wire and reads higher than the router's own usage, so it
serves only to compare the trials):

.. image:: area_recovery/release_1_1_grt.png
.. image:: area_recovery/trial_3144_plain_grt.png
.. image:: area_recovery/trial_3144_strips_grt.png

The final outline against release 1.1
-------------------------------------

The 3,144.96 um outline was built to GDS by the committed flow, with a last hold round and a setup
round after it, and signed off (``runs/signoff_area.rst``). Every mode meets release 1.1's margins,
setup at slow at least +0.064 ns and hold at fast at least +0.047 ns, so the outline is accepted.
The figures are from ``signoff run signoff/turmerica_bf.toml --record`` on both layouts and from
the own checks named. Power counts each partition copy at the partition's own sign-off power, 33.18
mW at release 1.1 and 44.79 mW now that the partition's power is taken over the shot; the top's
own part is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 3,144.96 um
   * - die
     - 3,195.36 x 2,131.92 um, 6,812,252 um2
     - 3,144.96 x 2,097.90 um, 6,597,812 um2 (3.1% less)
   * - utilization of the cross at the floorplan, final (``make check-layout-top``)
     - 35.5%, 44.3%
     - 39.8%, 51.3%
   * - cell area
     - 833,040 um2
     - 859,004 um2
   * - hold buffers
     - 999
     - 1,468
   * - wire length
     - 3.26 m
     - 3.62 m
   * - workload power, both levels (the top's own part)
     - 173.19 mW (40.47 mW)
     - 224.82 mW (45.66 mW)
   * - static drop (sign-off)
     - 0.511%
     - 0.654%
   * - setup at slow, every mode
     - +0.064 ns (func, bist), +4.341 ns (shift)
     - +0.112 ns (func, bist), +4.936 ns (shift)
   * - hold at fast, every mode
     - +0.047 ns
     - +0.055 ns
   * - total negative slack
     - 0 at every corner and mode
     - 0 at every corner and mode
   * - clock skew at slow, fast (``make check-clock-top``)
     - 0.773 ns, 0.394 ns
     - 0.727 ns, 0.331 ns
   * - insertion at slow, fast
     - 3.070 to 3.843 ns, within 4.0 and 2.0 ns
     - 3.595 to 4.322 ns (over 4.0 ns), 1.613 to 1.943 ns

Setup and hold by mode and corner, release 1.1 / 3,144.96 um:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func, bist
     - slow
     - +0.064 / +0.112
     - +0.165 / +0.134
   * - func, bist
     - typ
     - +2.974 / +2.946
     - +0.091 / +0.115
   * - func, bist
     - fast
     - +3.410 / +3.421
     - +0.047 / +0.055
   * - shift
     - slow
     - +4.341 / +4.936
     - +0.165 / +0.134
   * - shift
     - typ
     - +5.693 / +6.000
     - +0.091 / +0.115
   * - shift
     - fast
     - +6.399 / +6.568
     - +0.047 / +0.055

The worst setup path at slow is now in the crossbar (``gen_mac[3].u_mac.weight_q[5]``), and the
table read multiplexer that limited release 1.1 has +2.946 ns at typical and more than +0.112 ns
at slow. The worst hold at fast is a scan input of the recombination (``ring0[178]`` ``SCD``).

The smaller cross costs 469 more hold buffers, 25,964 um2 more cells and 0.36 m more wire, and the
clock tree over it is about 0.4 ns later everywhere. Its insertion at slow now exceeds the design
plan's 4.0 ns (core_clk to 4.322 ns, bus_clk to 4.044 ns), which stands listed in signoff/pending
beside the skew.

The merged grid with each partition copy's own power over the shot (222.25 mW in all) passes at
worst 0.468 of the current limit, a VDD Metal1 strap of the top beside the tap at
x = 1,622.88 um, where the northern spine now holds the envelope filters at 43% against 19%; the
worst via is a partition's TopVia1 at 0.097, and the drop at 1.25 times peak is 0.91% (VDD) and
0.80% (VSS), worst in ``u_fir2``. Release 1.1's layout with the same per-copy power read 0.298,
0.097 and 0.83% (``runs/merged_grid.rst``). The taps carry 32.9 to 41.6 mA each at the workload.
