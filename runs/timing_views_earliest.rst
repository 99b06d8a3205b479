Earliest arrivals in the hand-off views
=======================================

The fault
---------

The top's hand-off views of release 1.3 gave ``s_axi_rvalid`` and ``s_axi_bvalid`` more hold slack
than the layout: by up to 0.348 ns at slow in the func/bist views (layout 0.533 ns, view 0.881 ns
on ``s_axi_rvalid`` falling), 0.198 ns at typical, 0.112 ns at fast and 0.035 ns in the shift
views, so ``make check-views-top`` failed at every corner (``runs/shot_settings.rst``, Own
checks). Every other figure was within 10 ps, and release 1.2's views passed.

The cause
---------

The views are written by OpenSTA's ``write_timing_model`` and then rewritten by
``flow/scripts/timing_view.tcl``. The writer (OpenSTA's ``MakeTimingModel``) works on the max side
only: for each output it merges the arrivals at the port by clock edge and output transition and
writes the latest as the clock-to-output table, and each input-to-output arc likewise; the
earliest arrival is collected but never written. A Liberty arc has one delay table, which a parent
uses for both its setup and its hold checks, so the view holds an output's minimum delay equal to
its maximum. That is exact where all of an output's paths have one length; on release 1.2's layouts every
figure of both levels' views lay within 10 ps of the layout. Since the reset crossing repair (``27d9894``)
``s_axi_rvalid`` and ``s_axi_bvalid`` are ``rvalid && response_rst_n`` and ``bvalid &&
response_rst_n``: two launching registers on ``bus_clk``, the valid register and the last stage of
the reset synchronizer ``u_axi.u_response_reset``, with paths of different length; the layout's
shortest start at the valid registers. The rewrite in ``timing_view.tcl`` replaced the check arcs and
kept the delay arcs as written, so the difference reached the views. The path from ``rst_bus_n``
through the synchronizer's clear is not timed by either side: OpenSTA does not propagate
arrivals through a register's clear arc, so it is in neither the layout's figures nor the views.

The mend
--------

``timing_view.tcl`` (commit ``adc4c87``) finds each output arc's earliest and latest arrival by a
search as the writer's: by launching clock edge, from registers only, without derates, with the
inputs at an ideal edge and the clock pins at each clock point of the view; an input-to-output
arc over both input transitions. The latest of the search must give the written table at the
output's own load within 1 ps, which shows that the search follows the writer's paths. After
every arc whose earliest arrival is shorter than its latest in the tables' last digit, the view
gets one timing group for each output transition, its delay table moved by the difference at each
clock point, its transition table as written, marked ``min_delay_flag : true``. OpenSTA keeps a
group of one transition as a timing arc set of its own beside the arc of both transitions (a second
group of both would be dropped as a duplicate, the first one kept), and takes the worst of
parallel arcs, so it reads the earliest table for hold and the latest for setup. A written arc of
one transition with a shorter earliest arrival, which could not stand apart this way, stops the
writer.

``tests/views/earliest_arcs.sh`` (in ``make ci``) writes the view of a small block of 14 cells
(``tests/cases/views_two_launch.v``) with one output behind two launching registers and one behind
an input and the same input through three buffers. Its view gives all 12 arrivals within 0.01 ps
of the netlist; the model of ``write_timing_model`` alone misses the earliest arrivals of both
outputs by 0.25 ns and matches the rest within 6 ps.

Runs
----

Both levels were built from an empty build folder on a new machine of the same kind, by the flow
of ``adc4c87`` at its default thread counts (partition 6, top 12). The partition's layout stages are
those of release 1.3; its hand-off views now come from the mended writer, and the top's hold round
on them (``5_10_hold``) and the stages after it take them in. The partition's sign-off, its checks and
``make copy-power`` ran beside the top's build.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - partition, synthesis to GDS and both view sets
     - 22:26 to 23:08
     - the layout stages to ``6_final`` as in release 1.3; the hand-off views of the mended
       writer: the latest arrivals of its search lie within 0.07 ps of the written tables, and the
       six views gain 54 to 104 groups of earliest arrivals, each within 0.24 ps of the latest
   * - ``signoff run signoff/mode_fir.toml -j 3``
     - 23:08 to 00:39
     - **SIGNOFF PASS** ``mode_fir``, 30 groups (not applicable: frozen, rebuilt, levels,
       faults); its ``record`` group found the 17 figures of ``runs/signoff.csv`` unchanged
       (setup +0.512 ns, hold +0.058 ns, 45.14 mW; ``runs/timing_views_earliest/signoff_mode_fir.txt``)
   * - ``make copy-power``; ``make check-views-fir``, ``scan-fir``, ``check-layout-fir``,
       ``check-clock-fir``, ``fir-trunk``, ``current-fir``
     - to 00:24; to 00:49
     - PASS: ``u_fir0`` to ``u_fir3`` 44.38, 44.37, 44.43 and 44.36 mW, as in release 1.3; every
       check passes; the views within 2.0 ps of the layout in both modes at every corner
       (4.1 ps at the unjudged middle condition)
   * - ``tests/views/earliest_arcs.sh``, ``bash .ci/run`` on a clone of ``adc4c87`` with an
       empty ``HOME``
     - 02:11 to 02:30
     - pass; 12 of 12 steps in 1,148 s, at the lowest priority beside the top's build
   * - top, synthesis to ``5_6_slew``
     - 22:58 to 03:19
     - the stages of release 1.3's flow; detailed routing took 2 h here (26 minutes in release
       1.3's build), with the partition's sign-off and ``make copy-power`` beside it. This build
       went no further than ``5_6_slew``; the top's layout of this flow was built to the end by
       ``make signoff`` from a clean clone (below).

The mended writer on the top
----------------------------

The mended writer and ``make check-views-top``'s script were run on the top's routed database of
stage ``5_4_eco`` of this build, with its extraction, in a scratch folder of their own
(``runs/timing_views_earliest/views_on_5_4_eco.txt``). That stage has an extraction at slow and fast
only, so the typical corner was not run; the shift views were run at slow. This is not the
hand-off layout, but it has the structure of the fault, ``s_axi_rvalid`` and ``s_axi_bvalid``
behind two launching registers:

.. list-table::
   :header-rows: 1

   * - View
     - Writer
     - Check, worst of the 5 judged conditions
     - ``s_axi_rvalid`` hold, falling, at the ideal edge
   * - func/bist, slow
     - latest within 0.07 ps of the written tables; 110 earliest groups, down to -0.424 ns
       (``s_axi_rvalid`` falling)
     - pass, 2.1 ps over 1,329 figures
     - layout 0.5303 ns, view 0.5312 ns (release 1.3: 0.5328 and 0.8806 ns)
   * - func/bist, fast
     - within 0.03 ps; 99 groups, down to -0.131 ns
     - pass, 2.8 ps
     - layout 0.1512 ns, view 0.1519 ns
   * - shift, slow
     - within 0.07 ps; 90 groups, down to -0.048 ns
     - pass, 2.1 ps over 1,320 figures
     - layout 0.5304 ns, view 0.5312 ns

The unjudged middle condition read 7.1 ps (slow), 8.5 ps (fast) and 7.1 ps (shift), within
10 ps. The writer took 9 to 15 minutes a view at 3 threads, beside the top's build.

The top's signed-off layout and its views
-----------------------------------------

The top's layout of this flow, whose hold round ``5_10_hold`` reads the partition's views of the
mended writer, was built by ``make signoff`` on a fresh clone of ``b9a22a2`` with an empty build
folder, which also signed off both levels and ran every own check (``runs/clean_build.rst``, last
section). ``make check-views-top`` on its hand-off views, each corner written in a run of its own,
passes with its 10 ps at every corner in both view sets (``runs/clean_build/views_top.txt``):

.. list-table::
   :header-rows: 1

   * - View set, corner
     - Worst of the 5 judged conditions (middle, not judged)
     - ``s_axi_rvalid`` hold, falling, ideal edge: layout, view
     - ``s_axi_bvalid`` hold, falling, ideal edge: layout, view
   * - func/bist, slow
     - 4.0 ps over 1,329 figures (8.4 ps)
     - 0.5328, 0.5337 ns (release 1.3's view: 0.8806 ns)
     - 0.6332, 0.6339 ns (release 1.3's view: 0.8974 ns)
   * - func/bist, typical
     - 4.7 ps (11.0 ps)
     - 0.2885, 0.2895 ns
     - 0.3444, 0.3454 ns
   * - func/bist, fast
     - 4.7 ps (9.7 ps)
     - 0.1538, 0.1546 ns
     - 0.1835, 0.1843 ns
   * - shift, slow
     - 1.4 ps over 1,320 figures (7.5 ps)
     - 0.5329, 0.5337 ns
     - 0.6332, 0.6340 ns
   * - shift, typical
     - 1.4 ps (9.4 ps)
     - 0.2885, 0.2895 ns
     - 0.3444, 0.3454 ns
   * - shift, fast
     - 1.3 ps (7.8 ps)
     - 0.1538, 0.1546 ns
     - 0.1835, 0.1843 ns

At slow the layout's four hold figures at these ports (both transitions) are those of release
1.3's layout to the tenth of a picosecond, and the 18 recorded figures of the top's sign-off are
release 1.3's (``runs/clean_build.rst``); the databases were not compared byte for byte. The middle condition, halfway along the clock and input transition ranges,
is reported and not judged; in the func/bist views at typical it reads 10.4 to 11.0 ps on the
setup figures of ``s_axi_rvalid`` and ``s_axi_bvalid`` (4 of 1,329 figures).
