Build from a clean checkout (release 1.0)
=========================================

``make signoff`` was run on a fresh clone of commit ``cfd859f`` with an empty build folder, on
the same machine, with the flow's default thread counts (partition 6, top 12). Trial runs of the
repair constraints (``runs/repair_per_corner.rst``, 4 threads, and a build at the lowest priority)
shared the machine for most of it. It ran from 12:22:28 to 17:17:30 (4 h 55 min, 17,702 s) and
ended with ``ci: 11 passed, 1 failed`` in its second part: every step passed except
``clock_top``, which fails on the top's clock skew at slow that signoff/pending lists, so
``make`` returned 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - partition, synthesis to GDS, timing views and hand-off views
     - 12:22 to 13:05 (43 min)
     - every stage database, ``6_final.odb``, DEF, netlist, GDS, LEF and Liberty view byte for
       byte those of the signed-off build
   * - top, synthesis to GDS and the hand-off set (step ``top_build``)
     - 13:05 to 16:28 (12,224 s; detailed routing 84 min, 13:39 to 15:03; the ECO stages 15:03
       to 16:11)
     - every stage database from ``3_place.odb`` to ``6_final.odb``, and the final DEF, netlist,
       GDS and LEF, byte for byte those of the signed-off build, except ``5_1_grt.odb``, which
       differs in its bytes while ``5_2_route.odb`` after it is the same (as in the earlier clean
       build)
   * - ``signoff run signoff/mode_fir.toml -j 4``, beside the top's build
     - 3,943 s
     - **SIGNOFF PASS** ``mode_fir``: 30 groups passed (not applicable: frozen, rebuilt, levels,
       faults); its ``record`` group found the 17 figures of ``runs/signoff.csv`` unchanged
   * - the partition's checks (``scan_fir``, ``layout_fir``, ``clock_fir``, ``views_fir``,
       ``trunk_fir``, ``current_fir``)
     - 14:10 to 14:14
     - all pass
   * - ``signoff run signoff/turmerica_bf.toml -j 8``
     - 2,024 s
     - **SIGNOFF PASS** ``turmerica_bf``: 31 groups passed (not applicable: frozen, rebuilt,
       faults), the outline goal and the partition's level check included; its ``record`` group
       found the 18 figures of ``runs/signoff.csv`` unchanged
   * - the top's checks beside it (``flat_timing``, ``views_top``, ``clock_top``, ``layout_top``,
       ``trunk_top``, ``tm2_top``, ``scan_top``, ``four_state``)
     - 16:28 to 16:55
     - all pass but ``clock_top``: core_clk skew 0.766 ns at slow against 0.5 (listed), 0.465 ns at
       fast, map SRAMs 0.363 ns ahead at fast
   * - ``current_top``, ``grid_merged``, ``handoff_reports``
     - 17:02 to 17:17 (merged grid 725 s)
     - all pass

``signoff run --release`` was not run: the release form is for a design with nothing open, and
the top's clock skew stays listed in signoff/pending, as does the repair per corner
(``runs/repair_per_corner.rst``).

Against the signed-off build
----------------------------

``scripts/compare_builds.py`` compared the release build with the build folder that holds the
signed-off layouts and the sign-off runs recorded in ``runs/signoff_rebuild.rst``:

::

  == layouts (same, differs, missing)
  same mode_fir/6_final.odb          same turmerica_bf/5_2_route.odb
  same mode_fir/6_final.gds          same turmerica_bf/5_3_eco.odb
  same mode_fir/6_final.def          same turmerica_bf/5_4_hold.odb
  same mode_fir/6_final.v            same turmerica_bf/5_4_eco.odb
  same mode_fir/mode_fir.lef         same turmerica_bf/5_5_eco.odb
  same mode_fir/mode_fir_slow.lib    same turmerica_bf/5_6_slew.odb
  same mode_fir/mode_fir_fast.lib    same turmerica_bf/6_final.odb
  same mode_fir/mode_fir_typ.lib     same turmerica_bf/6_final.gds
  same turmerica_bf/synth/1_synth.v  same turmerica_bf/6_final.def
  same turmerica_bf/3_place.odb      same turmerica_bf/6_final.v
  same turmerica_bf/4_cts.odb        same turmerica_bf/turmerica_bf.lef
  differs turmerica_bf/5_1_grt.odb (intermediate, not failed)
  == hand-off folder
  46 of 46 hand-off files the same (logs and stamps left out)
  == steps of make signoff
  same verdict for all 20 steps (clock_top FAIL in both, every other step pass)
  compare_builds: PASS, 0 failures

(The two columns of layout lines are one list, set side by side here.) GDS files are compared
with the dates of their records cleared, SPEF and SDC files without their date line, and reports
without their run times; the partition's GDS differs from the signed-off one in its 203 record
dates only. With times, durations and folder names taken out, the logs of every step but the two
sign-off runs and the top's build are line for line the same; the sign-off logs differ in one
note on their total run time and one on the path of the partition's report, and the top build's
log is that of a build rather than of stages found unchanged.

Against the README
------------------

Every figure in the README's table comes from a step above (the sign-off reports, the own
checks' logs and the hand-off reports), and each of those is the same in this run, so the table
holds for the release build. Read line by line against the run, three statements of the README
differed from it, and were corrected:

.. list-table::
   :header-rows: 1

   * - README, before
     - This run
     - Cause
   * - partition **SIGNOFF PASS** (29 groups)
     - 30 groups passed
     - the README counted the groups of the ``--record`` run, in which the ``record`` group does
       not apply; a run without ``--record`` compares with ``runs/signoff.csv`` in that group
       too. The README now gives both counts
   * - top **SIGNOFF PASS** (30 groups)
     - 31 groups passed
     - the same
   * - top clocks: pass (15 of 15)
     - ``clocks`` 30 of 30 items at the top (15 of 15 is the partition's)
     - the partition's count was copied into the top's row

The duration is that of this machine with other runs beside it: 43 minutes for the partition,
3 h 24 min for the top's build with the partition's sign-off beside it, and 49 minutes for the
top's sign-off and the checks after it.

Clean build after the repair per corner
---------------------------------------

The flow of the repair per corner was built again from a fresh clone with an empty build folder,
at the lowest priority (``nice 19``) beside the sign-off runs of ``runs/signoff_repair.rst`` and a
CI run. It ran ``make fir-gds fir-views fir-handoff-views top-gds handoff``, the build targets of
``make signoff`` without the sign-off steps, in two parts: on the clone of commit ``0a332fb``
(14,593 s, both levels from synthesis to the hand-off set), then, after a fast-forward of the same
clone to ``f4497e5``, again (1,813 s), where every stage up to ``5_5_eco`` read ``inputs
unchanged`` and the slew ECO stage with the capacitance limit, the final stage, extraction, the
views and the hand-off set ran again. ``scripts/compare_builds.py`` against the build folder of
the signed-off layouts (the build of ``cd18dac``):

::

  same mode_fir/6_final.odb, 6_final.gds, 6_final.def, 6_final.v, mode_fir.lef and the three views
  same turmerica_bf/synth/1_synth.v, 3_place.odb, 4_cts.odb
  differs turmerica_bf/5_1_grt.odb (intermediate, not failed)
  same turmerica_bf/5_2_route.odb, 5_3_eco.odb, 5_4_hold.odb, 5_4_eco.odb, 5_5_eco.odb, 5_6_slew.odb
  same turmerica_bf/6_final.odb, 6_final.gds, 6_final.def, 6_final.v, turmerica_bf.lef
  41 of 47 hand-off files the same (logs and stamps left out)
  FAIL missing handoff/reports/{merged_grid,mode_fir_em,mode_fir_ir,tap_currents,turmerica_bf_em,turmerica_bf_ir}.rpt
  FAIL no step result in the reference build
  compare_builds: FAIL, 7 failures

Every layout file of both levels came out byte for byte the signed-off one, and every hand-off
file that the build makes. The comparison fails, as it should, on the six IR and EM reports,
which only the sign-off steps write, and on the step results, since neither folder ran ``make
signoff`` as one command: the signed-off build's sign-off runs and checks were run one by one
(``runs/signoff_repair.rst``), and the clean build ran none. The first run of the comparison
stopped with a Python traceback where the reference folder had no step logs; it now reports that
as a failure. ``make signoff`` as one command from a clean checkout was run for release 1.0 only
(above).

Release 1.2: ``make signoff`` from a clean checkout
---------------------------------------------------

``make signoff`` was run on a fresh clone of commit ``5310b0c`` (the top on the 3,144.96 x
2,097.90 um outline, ``runs/area_recovery.rst``) with an empty build folder and an empty ``HOME``,
on the same 15-core machine, with the flow's default thread counts (partition 6, top 12). It ran
from 09:45:42 to 15:30:22 (5 h 45 min, 20,680 s) and ended with ``ci: 11 passed, 1 failed`` in
its second part: every step passed except ``clock_top``, which fails on the top's clock skew and
insertion at slow that signoff/pending lists, so ``make`` returned 2. ``make copy-power`` (the
partition copies' power that ``check-grid-merged`` reads) depends only on the partition's final
netlist, database and parasitics; it was run as its own target (``make copy-power``) in the same clone once the partition was
built (11:16:50 to 13:01:20, beside the top's build), and the ``grid_merged`` step of ``make
signoff`` then found its files up to date. Beside it ran only two short reads of the clock tree
stage's databases (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition, synthesis to GDS, timing views and hand-off views
     - 09:45 to 10:33 (48 min)
     - every file of the partition byte for byte that of the signed-off build (GDS without its
       record dates)
   * - ``signoff run signoff/mode_fir.toml -j 4`` and the partition's checks (``scan_fir``,
       ``layout_fir``, ``clock_fir``, ``views_fir``, ``trunk_fir``, ``current_fir``), beside the
       top's build
     - 10:33 to 11:53 (sign-off 4,266 s, then the checks)
     - **SIGNOFF PASS** ``mode_fir``: 30 groups passed (not applicable: frozen, rebuilt, levels,
       faults), its ``record`` group finding the 17 figures of ``runs/signoff.csv`` unchanged;
       every check passes
   * - top, synthesis to GDS and the hand-off set (step ``top_build``)
     - 10:33 to 14:36 (14,592 s)
     - pass; layouts as in the table below
   * - ``signoff run signoff/turmerica_bf.toml -j 8``
     - 2,219 s
     - **SIGNOFF PASS** ``turmerica_bf``: 31 groups passed (not applicable: frozen, rebuilt,
       faults), the outline goals and the partition's level check included; its ``record`` group
       found the 18 figures of ``runs/signoff.csv`` unchanged
   * - the top's checks beside it (``flat_timing``, ``views_top``, ``clock_top``, ``layout_top``,
       ``trunk_top``, ``tm2_top``, ``scan_top``, ``four_state``)
     - 14:36 to 15:28
     - all pass but ``clock_top``: core_clk skew 0.727 ns at slow against 0.5, core_clk insertion
       3.595 to 4.322 ns and bus_clk 3.935 to 4.044 ns against 4.0 (both listed)
   * - ``current_top``, ``grid_merged``, ``handoff_reports``
     - 15:13 to 15:30 (merged grid 838 s)
     - all pass

Both sign-off reports give every figure of the signed-off runs (``runs/signoff_area.rst``)
unchanged, 94 at the partition and 111 at the top, except the RTL simulation's run time.
``signoff run --release`` was not run: the top's clock at slow stays listed in signoff/pending.

``scripts/compare_builds.py`` against the build folder of the signed-off layouts and sign-off runs
(``runs/signoff_area.rst``):

::

  same mode_fir/6_final.odb, 6_final.gds, 6_final.def, 6_final.v, mode_fir.lef and the three views
  same turmerica_bf/synth/1_synth.v, 3_place.odb
  FAIL differs turmerica_bf/4_cts.odb
  differs turmerica_bf/5_1_grt.odb (intermediate, not failed)
  same turmerica_bf/5_2_route.odb, 5_3_eco.odb, 5_4_hold.odb, 5_4_eco.odb, 5_5_eco.odb, 5_6_slew.odb
  same turmerica_bf/6_final.odb, 6_final.gds, 6_final.def, 6_final.v, turmerica_bf.lef
  53 of 53 hand-off files the same (logs and stamps left out)
  same verdict in each of the 13 steps that both folders ran (clock_top FAIL in both)
  FAIL handoff: no result in the new build
  compare_builds: FAIL, 2 failures

Both failures were read:

* ``4_cts.odb`` differs from the signed-off one in one cell, with the same input stamp and the
  same thread count: the clock delay buffer ``delaybuf_64_core_clk`` stands at the same place with
  orientation R180 here and MX there (a dump of every cell's place and orientation and every net's
  pins from both databases). The stage's log is the same up to its last mirroring pass, which
  mirrored 18,850 cells here and 18,849 there. The global-route stage's database differs in both
  clean builds so far; from ``5_2_route.odb`` on every database is byte for byte the signed-off
  one. The cause inside
  the placer's mirroring is not found; the clock tree stage is therefore not bit for bit
  repeatable, and ``compare_builds`` keeps failing on it rather than treating the stage as
  intermediate.
* ``handoff`` is a step of the signed-off build, where the hand-off set was made by a step of its
  own; ``make signoff`` makes it inside ``top_build``. The 53 hand-off files are the same.

Against the README
------------------

Every figure in the README's table comes from the sign-off reports, the own checks' logs and the
hand-off reports, and each of those is the same in this run (the figures above; the checks' logs are
the same but for make's directory lines, the sign-off logs but for run times and the report
folder's path), so the table holds for the release build. Read line by
line against the run, the README differed from it in these statements, which were corrected:

.. list-table::
   :header-rows: 1

   * - README, before
     - This run
     - Correction
   * - both levels SIGNOFF PASS "each by ``signoff run --record`` (29 and 30 groups)"
     - 30 and 31 groups, the ``record`` group included, in the plain run of ``make signoff``
     - both counts given
   * - "the release build from a fresh clone has not been made for this layout"
     - made, this section
     - release 1.2 named by commit
   * - ``make signoff`` "took 4 h 55 min" (release 1.0's clone)
     - 5 h 45 min, with the partition copies' power (105 min) run beside the top's build
     - this run's times given

``make signoff`` of commit ``b9a22a2`` from a clean checkout (release 1.4)
--------------------------------------------------------------------------

The top's sign-off configuration reads the netlist ``build/turmerica_bf/synth_eco/1_synth.v``
(the synthesis of ``rtl/`` as it stands, ``make top-synth-eco``) for its ``size``, ``equiv`` and
``gatesim`` groups. From commit ``b9a22a2`` on, the top lane of ``make signoff`` runs ``make
top-synth-eco top-gds handoff``, so that netlist is built before the top's layout. The flow of
``b9a22a2`` differs from release 1.3's (flow of ``9d6ae2f``) in the view writer, which adds each
output arc's earliest arrival (``runs/timing_views_earliest.rst``), and in that step of ``make
signoff``; the top's hold round ``5_10_hold`` reads the partition's views of the mended writer,
so the top's layout of this flow is a layout of its own.

``make signoff`` was run on a fresh clone of ``b9a22a2`` with an empty build folder, on the same
15-core machine, with the flow's default thread counts (partition 6, top 12). It ran in two
goes in the same clone and build folder:

* from 18:00:41 until the machine stopped, which ended the run inside the top's stage
  ``5_10_hold`` (begun at 23:31);
* ``make signoff`` again from 00:15:16 the next day. Every stage whose inputs had not changed was
  taken from the first go by its input stamp (the stamp is the content of the stage's inputs and
  command): the partition from synthesis to its views, and the top from ``synth_eco/1_synth.v``
  to ``5_9_wire`` (``inputs unchanged`` in the log for each). ``5_10_hold`` ran again from its
  start. The partition's sign-off and checks ran again, as the target runs them each time.

``.ci/run`` ran beside the first go on another clone of the same commit with an empty ``HOME``
at the lowest priority (12 of 12 steps passed, 1,002 s). The step lines of both goes are in
``runs/clean_build/make_signoff_steps.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - partition, synthesis to GDS, timing views and hand-off views
     - 18:00 to 18:37 (detailed routing 18:07 to 18:23)
     - pass
   * - top lane (step ``top_build``): ``make top-synth-eco``
     - 18:37 to 18:39 (about 2 minutes)
     - ``build/turmerica_bf/synth_eco/1_synth.v`` written
   * - top lane: ``make top-gds``, first go
     - floorplan 18:40, placement 18:51, clock tree 18:56, global route 19:04, detailed routing
       19:04 to 21:05, ``5_3_eco`` 21:36, ``5_4_hold`` 21:37, ``5_4_eco`` 22:08, ``5_5_eco``
       22:30, ``5_6_slew`` 22:39, ``5_7_hold`` 23:02, ``5_8_eco`` 23:16, ``5_9_wire`` 23:31
     - stopped in ``5_10_hold``
   * - partition lane, first go: ``signoff run signoff/mode_fir.toml -j 4`` and the partition's
       checks
     - 18:38 to 19:40 (sign-off 3,295 s)
     - **SIGNOFF PASS** ``mode_fir`` and every check passes (the same as in the second go)
   * - top lane, second go: ``5_10_hold``, ``5_11_func``, ``6_final`` and GDS, the six timing
       views (one run for each corner and mode), abstract, ``make handoff``
     - 00:15 to 01:01, 01:20, 01:22, views 01:22 to 02:06, hand-off set 02:10 (step 6,932 s)
     - pass
   * - partition lane, second go: ``signoff run signoff/mode_fir.toml -j 4``
     - 00:15 to 01:23 (4,074 s)
     - **SIGNOFF PASS** ``mode_fir``: 29 groups passed (not applicable: lock, since the clone has
       no lock folder beside it, and frozen, rebuilt, levels, faults); its ``record`` group found
       the 17 figures of ``runs/signoff.csv`` unchanged (setup +0.512 ns, hold +0.058 ns,
       45.137 mW) (``runs/clean_build/signoff_mode_fir.txt``)
   * - partition lane, second go: ``scan_fir``, ``layout_fir``, ``clock_fir``, ``views_fir``,
       ``trunk_fir``, ``current_fir``
     - 01:23 to 01:28
     - all pass
   * - ``signoff run signoff/turmerica_bf.toml -j 8``
     - 02:10 to 02:42 (1,882 s)
     - **SIGNOFF PASS** ``turmerica_bf``: 30 groups passed (not applicable: lock, frozen,
       rebuilt, faults), among them ``size`` (2 of 2: 34,139 cells against at most 39,000),
       ``equiv`` (6 of 6: 44 outputs, 6,482 registers and 992 macro inputs of the routed netlist
       proved equal to ``synth_eco/1_synth.v``) and ``gatesim`` (24 of 24: 12 runs on the
       synthesized netlist and 12 on the routed one, each from three random starts and from all
       ones); its ``record`` group
       found the 18 figures of ``runs/signoff.csv`` unchanged: setup +0.080 ns at slow, hold
       +0.066 ns at fast, 218.73 mW, 820,082 um2 of cells, 3.7147 m of wire, 43,420 synthesized
       cells (``runs/clean_build/signoff_turmerica_bf.txt``)
   * - ``flat_timing``
     - 02:10 to 02:24
     - pass: setup +0.080 ns at slow, across the partitions' boundary +0.949 ns
   * - ``views_top`` (``make check-views-top``, both view sets, three corners)
     - 02:24 to 02:51
     - **pass**, 0 failures in each of the six runs: func/bist worst 4.0 ps (slow), 4.7 ps
       (typical), 4.7 ps (fast) over the five judged conditions and 1,329 figures; shift 1.4,
       1.4 and 1.3 ps over 1,320 figures. ``s_axi_rvalid`` hold, falling, at the ideal edge:
       layout 0.5328 ns, view 0.5337 ns at slow (release 1.3's views 0.8806 ns); at fast 0.1538
       and 0.1546 ns (``runs/clean_build/views_top.txt``)
   * - ``current_top``
     - to 02:44
     - pass
   * - ``clock_top`` (``make check-clock-top``)
     - 02:51 to 02:53
     - **fail**, as listed in signoff/pending: ``core_clk`` skew 0.693 ns at slow (limit 0.5),
       insertion 3.349 to 4.042 ns (limit 4.0); at fast 0.360 ns and 1.471 to 1.832 ns pass
       (``runs/clean_build/clock_top.txt``). Release 1.3's layout read the same figures.
   * - ``layout_top``, ``trunk_top``, ``tm2_top``, ``scan_top``, ``four_state``, ``power_window``
     - 02:53 to 02:57
     - all pass (utilization 40.1% at the floorplan, 49.0% final; 13 of 13 chains; 0 TopMetal2
       edge pairs under 5 um)
   * - ``grid_merged`` (``make check-grid-merged``, with ``make copy-power`` first)
     - 02:44 to 03:57 (4,398 s)
     - pass: each partition copy's own power from ``make copy-power`` (``u_fir0`` to ``u_fir3``
       44.38, 44.37, 44.43 and 44.36 mW, the top 38.18 mW, 215.72 mW in all); worst 0.468 of the
       current limit (a Metal1 strap of the top); static drop at 1.25 times peak 0.84% (VDD,
       ``u_fir2``) and 0.79% (VSS)
   * - ``handoff_reports``
     - 03:57
     - pass: the IR and EM reports of both levels and the merged grid in ``build/handoff/reports``

The second go ran from 00:15:16 to 03:57:23 (3 h 42 min) and ended with ``ci: 12 passed, 1
failed`` in its second part: every step passed except ``clock_top``, the listed miss, so
``make`` returned 2. The hand-off set has both levels' GDS, abstract, netlists, SPEF and Liberty
of each corner and mode; the top's six Liberty files in it are byte for byte those that
``views_top`` checked, and the slow func/bist view carries 110 earliest-arrival groups.

The top's layout of this flow gives release 1.3's figures: each of the 18 recorded figures of the
top's sign-off is equal to six digits, the own checks read the same figures (clock, flat timing,
utilization), and ``make top-picture`` on this GDS drew ``runs/turmerica_bf_final.png`` byte for
byte. The databases were not compared byte for byte with release 1.3's build, which is not kept.
So the top's hold round on the partition's new views made the same repairs; what changed is the
top's own hand-off views, whose output arcs now carry their earliest arrival.

In the first go, on its ``synth_eco/1_synth.v`` and before the top's layout existed, the top's
netlist groups were run on their own with ``signoff run signoff/turmerica_bf.toml --only
size,gatesim -j 2 --out build/so_issue48`` (``runs/clean_build/top_netlist_groups.txt``):
``size`` passed and the 12 runs on the synthesized netlist passed; the item ``final/build``
ended in error, as the routed netlist did not exist yet. The whole sign-off above passes both
groups.
