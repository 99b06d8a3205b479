Merged grid of both levels on the final layout
==============================================

Sign-off's static analysis of the top sees each ``mode_fir`` instance as its abstract, and the
partition's own analysis feeds the partition along the whole length of its TopMetal1 straps.
Neither of them therefore judges the current that flows through a partition's own straps and vias
on its way from the top's taps, or the drop of both levels added up. ``make check-grid-merged``
(``scripts/merged_grid.py``) closes that gap on the final databases.

Method
------

The script reads the top's ``6_final.odb`` and, in each of the four partition instances, replaces
the abstract by the partition's ``6_final.odb``: every special wire and via of ``VDD`` and ``VSS``
mirrored for the instance's orientation and moved to its place on the top's nets, and every cell
and SRAM placed where it sits, with its supply pins on the top's nets. The top's own TopVia2
arrays over a partition already land on its TopMetal1 straps, and the script counts them and stops
if one lands on nothing. Each instance then draws its own workload power from sign-off's power
check (``build/signoff/LEVEL/power/instances.tsv``), the partitions' copies that of the partition.
Layer resistances are the technology LEF's, and each net is held at its five TopMetal2 taps on the
north edge, which are the top's supply pins and exactly the sources of sign-off's IR analysis.
``analyze_power_grid -enable_em`` then solves ``VSS`` and ``VDD`` once each.

The solve is at the workload power, and the factor of 1.25 is applied in the judgement. Peak power
is the testbench's sustained run at full taps (the requirements' supply section), which is the
workload run that sign-off's power check simulates (``test=workload,seed=1``, from the start to
the end of the shot), so the workload power is the peak power, 173.4 mW at the typical corner
(40.6 mW in the top's own cells and 33.2 mW in each partition). The grid is a linear resistive
network with constant current loads, so every current and drop at 1.25 times peak is exactly 1.25
times the solved one.

Currents are judged by ``scripts/current_density.py``, called as a module, against 60% of the LEF's
``DCCURRENTDENSITY``. Each shape now carries its level (the partition's copied wires and cells are
``mode_fir``), so the worst strap of each routing layer and the worst via of each cut layer are
given per net and per level. The check fails if any judged element is over, if a layer of either
level that has supply shapes gets no judged current, on a solver error, on an unreadable row of a
power, current or voltage file, on an instance without power or voltage, and on a power row
without an instance. The drop is the solver's voltage at every instance's supply terminal, from
the taps through both levels, against 2% of 1.2 V at 1.25 times peak.

Result
------

On the databases of the committed flow (top ``6_final.odb`` SHA-256 ``15a4a6cf...``, partition
``0c4edde2...``) the check passes. The run took 962 s on 4 threads and 3.9 GB of memory. Merging
876,366 instances took 43 s and the two solves of about one million resistors each 223 s and
213 s, and the rest went to loading, writing and the judgement.

::

  VSS  u_fir0: 168 on its straps, 338 on the top's, 0 on nothing
  VDD  u_fir0: 182 on its straps, 340 on the top's, 0 on nothing
  workload power: turmerica_bf 40.61 mW, u_fir0 33.20 mW, u_fir1 33.20 mW, u_fir2 33.20 mW, u_fir3 33.20 mW, total 173.40 mW
  merged_grid: PASS

Worst element of each layer at 1.25 times peak current. The ratio is the current over the LEF's
limit and must stay at 0.6 or under. Metal2 and Metal3 carry supply current only in the metal of
the via stacks.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - VDD worst at (um)
     - Size
     - mA
     - Ratio
     - VSS worst at (um)
     - Size
     - mA
     - Ratio
   * - ``mode_fir``
     - Metal1
     - rail stack (188.09, 544.32)
     - 0.44 um
     - 0.089
     - 0.202
     - rail (1139.96, 283.5)
     - 0.44 um
     - 0.130
     - 0.294
   * - 
     - Via1 to Via4
     - (791.28, 1844.64)
     - 10 cuts
     - 0.088
     - 0.022
     - (1144.08, 283.5)
     - 10 cuts
     - 0.102
     - 0.025
   * - 
     - Metal4
     - SRAM pin (2808.03, 2083.84)
     - 2.81 um
     - 0.208
     - 0.037
     - SRAM pin (336.76, 2061.11)
     - 2.81 um
     - 0.129
     - 0.023
   * - 
     - Metal5
     - strap (2202.48, 2091.49)
     - 2 um
     - 0.199
     - 0.050
     - strap (2252.88, 2063.14)
     - 2 um
     - 0.206
     - 0.052
   * - 
     - TopVia1
     - (2807.28, 2091.49)
     - 4 cuts
     - 0.393
     - 0.070
     - (2252.88, 2063.14)
     - 4 cuts
     - 0.376
     - 0.067
   * - 
     - TopMetal1
     - strap (2807.28, 2072.59)
     - 4 um
     - 1.284
     - 0.021
     - strap (2251.9, 2056.94)
     - 4 um
     - 1.007
     - 0.017
   * - ``turmerica_bf``
     - Metal1
     - rail (1126.52, 1254.96)
     - 0.44 um
     - 0.189
     - 0.430
     - rail (961.01, 880.74)
     - 0.44 um
     - 0.142
     - 0.322
   * - 
     - Via1 to Via4
     - (1219.68, 1254.96)
     - 24 cuts
     - 0.319
     - 0.033
     - (967.68, 880.74)
     - 24 cuts
     - 0.202
     - 0.021
   * - 
     - Metal2
     - stack (1318.22, 808.92)
     - 0.29 um
     - 0.016
     - 0.027
     - stack (1063.77, 1251.18)
     - 0.29 um
     - 0.009
     - 0.016
   * - 
     - Metal3
     - stack (1318.22, 808.92)
     - 0.2 um
     - 0.003
     - 0.008
     - stack (1671.03, 1024.38)
     - 0.2 um
     - 0.002
     - 0.004
   * - 
     - Metal4
     - SRAM pin (2815.68, 1276.55)
     - 2.81 um
     - 0.147
     - 0.026
     - SRAM pin (2478.05, 1281.42)
     - 2.81 um
     - 0.116
     - 0.021
   * - 
     - Metal5
     - stack (1514.94, 1239.84)
     - 0.62 um
     - 0.095
     - 0.077
     - stack (658.14, 850.5)
     - 0.62 um
     - 0.074
     - 0.060
   * - 
     - TopVia1
     - (1219.68, 1254.96)
     - 24 cuts
     - 0.319
     - 0.009
     - (1767.3, 1742.58)
     - 19 cuts
     - 0.197
     - 0.007
   * - 
     - TopMetal1
     - strap under a tap (2844.24, 2090.86)
     - 30 um
     - 39.39
     - 0.088
     - strap under a tap (2289.84, 2060.86)
     - 30 um
     - 37.99
     - 0.084
   * - 
     - TopVia2
     - tap (2832.48, 2121.92)
     - 150 cuts
     - 39.39
     - 0.026
     - tap (2278.08, 2121.92)
     - 150 cuts
     - 37.99
     - 0.025
   * - 
     - TopMetal2
     - strap (2205, 2085.96)
     - 16 um
     - 10.81
     - 0.042
     - strap (2255, 2055.96)
     - 16 um
     - 11.10
     - 0.043

The four stacked vias of a rail stack carry the same current, so Via1 to Via4 share a row. The
partition's worst straps and TopVia1 arrays sit in ``u_fir1`` next to the eastern taps (x 2,227.68
and 2,832.48 um for ``VDD``, 2,278.08 um for ``VSS``), where the top's current dives from the
TopMetal2 straps into the partition's straps and comes back up. The same elements judged in each level's own
sign-off analysis give the through current:

.. list-table::
   :header-rows: 1

   * - Element
     - Level alone, VDD / VSS
     - Merged, VDD / VSS
   * - partition TopMetal1 strap
     - 0.000 / 0.000 (fed along its length)
     - 0.021 / 0.017
   * - partition TopVia1
     - 0.022 / 0.019
     - 0.070 / 0.067
   * - partition Metal5 strap
     - 0.020 / 0.016
     - 0.050 / 0.052
   * - partition Metal1 rail
     - 0.201 / 0.289
     - 0.202 / 0.294
   * - top Metal1 rail
     - 0.436 / 0.321
     - 0.430 / 0.322

Static drop from the taps, worst instance of each level and copy:

.. list-table::
   :header-rows: 1

   * - Net
     - Where
     - At the workload
     - At 1.25 times peak
   * - VDD
     - ``u_fir2``, west end of a rail (10.56, 635.04)
     - 6.70 mV, 0.56%
     - 8.38 mV, 0.70%
   * - VDD
     - top's own cells, (2395.92, 793.8)
     - 6.07 mV
     - 7.59 mV, 0.63%
   * - VSS
     - ``u_fir2`` (1111.68, 283.5)
     - 6.53 mV, 0.54%
     - 8.16 mV, 0.68%
   * - VSS
     - top's own cells, (1016.34, 880.43)
     - 6.23 mV
     - 7.79 mV, 0.65%

Both rails stay well under the specification's 2%. The southern copies are the worst (``u_fir3``
8.11 and 8.07 mV at peak), and the northern ones next to the taps reach 5.6 to 6.3 mV. For comparison, the
top's sign-off analysis with abstracts reads 0.50% (VDD) and 0.51% (VSS) at the workload, and the
partition's own 0.13% and 0.07%. The merged figure is less than their sum, because the
partition's own analysis puts its worst point at a rail end far from where the top's drop is
worst.

On the rebuilt layouts
----------------------

The figures above are from the layouts signed off before the rebuild. ``make check-grid-merged``
was run again on the layouts built by the flow of ``31c027c`` (``runs/signoff_rebuild.rst``), with
the power of their sign-off runs (the top's own cells 40.61 mW, each partition 33.18 mW, 173.31 mW
in all), and passes in 865 s:

.. list-table::
   :header-rows: 1

   * - Element
     - Merged, VDD / VSS
   * - partition TopMetal1 strap
     - 0.021 / 0.017
   * - partition TopVia1
     - 0.070 / 0.067
   * - partition Metal5 strap
     - 0.050 / 0.052
   * - partition Metal1 rail
     - 0.204 / 0.293
   * - top Metal1 rail
     - 0.214 / 0.314
   * - top TopMetal1 strap
     - 0.087 / 0.084

::

  VSS   turmerica_bf          FILLER_231_2514 (1212, 880.74)                                      6.24     7.80   0.65%
  VSS   mode_fir      u_fir2  u_fir2/FILLER_129_2294 (1111.68, 283.5)                             6.53     8.16   0.68%
  VDD   turmerica_bf          clock_repeater_2 (870, 884.012)                                     5.66     7.07   0.59%
  VDD   mode_fir      u_fir2  u_fir2/FILLER_37_0 (10.56, 635.04)                                  6.70     8.37   0.70%
  merged_grid: PASS

The top's worst strap is now 0.314 of the limit (a Metal1 rail of ``VSS`` at (1245, 881) um),
down from 0.430 on the old layout, whose worst was a ``VDD`` rail at (1126.5, 1255.0) um; what
changed there was not traced. The drop at 1.25 times peak stays 0.70% (``VDD``) and 0.68% (``VSS``), worst in
``u_fir2``. The whole report is in the hand-off set (``runs/handoff_reports.rst``).

On the layout of the repair per corner
--------------------------------------

On the top built by the flow of ``cd18dac`` (``runs/signoff_repair.rst``; the partition unchanged),
with the power of its sign-off runs (the top's own cells 40.49 mW, each partition 33.18 mW,
173.19 mW in all), ``make check-grid-merged`` passes in 904 s:

.. list-table::
   :header-rows: 1

   * - Element
     - Merged, VDD / VSS
   * - partition TopMetal1 strap
     - 0.021 / 0.017
   * - partition TopVia1
     - 0.070 / 0.067
   * - partition Metal5 strap
     - 0.050 / 0.051
   * - partition Metal1 rail
     - 0.204 / 0.293
   * - top Metal1 rail
     - 0.220 / 0.275
   * - top TopMetal1 strap
     - 0.087 / 0.084

::

  VSS   turmerica_bf          FILLER_231_2514 (1212, 880.74)                                      6.17     7.71   0.64%
  VSS   mode_fir      u_fir2  u_fir2/FILLER_130_2325 (1126.56, 283.5)                             6.52     8.15   0.68%
  VDD   turmerica_bf          FILLER_232_1817 (877.44, 884.52)                                    5.65     7.06   0.59%
  VDD   mode_fir      u_fir2  u_fir2/FILLER_37_0 (10.56, 635.04)                                  6.70     8.37   0.70%
  merged_grid: PASS

The worst element of both levels is now a partition's ``VSS`` Metal1 rail (0.293); the top's
worst rail falls from 0.314 to 0.275 at the same place, (1245, 881) um. The drop at 1.25 times
peak stays 0.70% (``VDD``) and 0.68% (``VSS``), worst in ``u_fir2``.

Bad inputs
----------

``tests/grid/thin_topvia1.py`` writes a copy of the partition database with its TopVia1 arrays
thinned. With every array reduced to one cut and kept only under every third TopMetal1 strap
(``--cuts 1 --every 3``: 448 of 4,928 cuts of ``VDD``, 461 of 5,080 of ``VSS``) the check still
passes. The partition's worst TopVia1 rises to 0.237 of its limit (a single cut, 0.332 mA) and the
drop to 0.93% at peak (``VSS``, ``u_fir2``), so the partition's grid has a wide margin on its
TopVia1.

With ``--rails-only --cuts 1`` each Metal1 rail keeps one stack, its westmost, with one TopVia1
cut (101 of 982 stacks of ``VDD``, 102 of 996 of ``VSS``), and the arrays of the Metal5 straps
stay. The rails then carry their cells' current from one end, and the check fails on both counts
(997 s):

::

  make check-grid-merged CHECK_GRID_FIR_ODB=<folder>/mode_fir_rails.odb CHECK_GRID_OUT=<folder>/out

  mode_fir      Metal1     (41.69, 593.46)-(41.95, 593.46) strap                         0.44 um    0.7093     0.440  1.612  over
  mode_fir      TopVia1    (35.7, 593.46)                                                 1 cuts    0.7295     1.400  0.521
  mode_fir      Metal1     (85.15, 604.8)-(86.72, 604.8) via metal                       0.44 um    0.6259     0.440  1.422  over
  VSS   mode_fir      u_fir2  u_fir2/FILLER_48_2909 (1406.88, 593.46)                            80.14   100.18   8.35%  over
  VDD   mode_fir      u_fir2  u_fir2/FILLER_129_2909 (1406.88, 287.28)                           69.32    86.65   7.22%  over
  merged_grid: FAIL
  make: *** [Makefile:133: check-grid-merged] Error 1

It also failed on a missing power file, on a power row of ``nan``, and, judged again with
``--judge-only`` on the passing run's files with every Metal5 to TopMetal1 row taken out of the
``VSS`` current file, on the missing layer:

::

  merged_grid: FAIL, .../garbled_instances.tsv:5000: unreadable row ['g_lane[0].u_lane/_2878_', 'sg13g2_or2_1', ..., 'nan']
  merged_grid: FAIL, VSS: no current was judged on mode_fir TopVia1, turmerica_bf TopVia1

``scripts/current_density.py``, now with the level of each shape, prints the same lines as before
on sign-off's currents of both levels (``--by-size``).

Not judged
----------

All four copies carry the power of ``u_fir0``, since the partition's power check simulates that
instance alone. The power is at the typical corner and 1.2 V, and the drop is static. The
solver's loads are constant currents at each cell's supply terminals, and a via array's current is
taken as shared evenly over its cuts. A Metal1 segment that lies only in a standard cell's own pin
is shown but not judged, as in the single-level check (up to 0.263 of the limit in ``mode_fir``
and 0.446 in the top). Where a top via's metal lies on a partition strap, a segment there is counted to the wider
shape. The taps are ideal sources, so the chip's ring and its TopMetal2 up to the taps are left
out. Only the supply nets are copied into the merged database, which serves this check alone.
