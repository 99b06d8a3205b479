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
against 602. The 3,144.96 um outline with both fixes goes on to detailed routing.

Global-route demand of release 1.1 and of the first and third attempts at 3,144.96 um
(``scripts/route_map.py``, guides per 10 um bin against the bin's tracks, white to red at the
tracks; the map counts every guide as a wire and reads higher than the router's own usage, so it
serves only to compare the trials):

.. image:: area_recovery/release_1_1_grt.png
.. image:: area_recovery/trial_3144_plain_grt.png
.. image:: area_recovery/trial_3144_strips_grt.png
