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
