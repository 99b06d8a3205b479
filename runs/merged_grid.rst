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

Each partition copy's own power
-------------------------------

The runs above give all four copies one table of per-instance power, that of the partition's own
sign-off run, and that table describes ``u_fir0`` alone. The partition's design file names
``dut.u_fir0`` as its instance in the top's testbench. Sign-off's activity run builds the workload
test (``test=workload,seed=1``) with every copy as the partition's final netlist, but it counts
transitions in that one instance (its ``flat.sv`` keeps the counters where ``%m`` is
``turmerica_bf_tb.dut.u_fir0``). Its window also differs from the top's. The partition's sign-off
configuration has no power window, so the counts run over the whole test, 0 to 2,769,049 ns,
including the coefficient load before the shot and the idle time after it. The top's configuration
takes the shot, from ``shot_start_ns`` to ``shot_end_ns`` (656,310 to 1,682,134 ns). The Method
section above says that both runs cover the shot, which holds for the top only.

``make copy-power`` (``scripts/copy_power.py``) now gives each copy its own table over the shot.
It builds the top's testbench in Verilator with the top's RTL and the partition's final netlist
(``build/mode_fir/6_final.v``) in all four copies, on the kit's cell models. The workload test
runs once to find the shot's ``FIGURE`` lines and once more with the four copies' cells and macros
written as SAIF over that window. Both runs must end in ``BENCH PASS`` and print the same figures.
OpenROAD then reads the partition's final database, its typical SPEF and the ``func`` SDC, sets the
activity of every pin from that copy's SAIF (clock pins included, so that gated clocks count) and
writes each copy's ``instances.tsv`` in the layout of sign-off's. A pin without activity fails the
run.

Four things had to be fixed before the numbers meant anything:

- The kit's flops, latches and clock gates take their inputs through the delayed nets of their
  timing checks, and only a simulator that reads specify blocks drives those. In Verilator every
  register stood still, and the first run read 15.2 mW per copy, nearly all of it clock. The
  script now writes a copy of the models with each delayed net tied to its pin.
- Verilator leaves signals and instances whose names start with an underscore out of a trace. That
  dropped 3,974 of the partition's cells (``_4074_`` and the like), and the power step stopped with
  ``u_fir0: 13698 of 72347 pins have no activity``. The build now uses ``--trace-underscore``.
- A SAIF file counts a net that is high when the file opens as one transition, so the values at
  the window's start go into a file of their own and are taken off.
- The shot does not sit at the same time in every build. Our build's run prints ``FIGURE
  shot_start_ns 563929`` and ``shot_end_ns 1589775``, 92,381 ns earlier than sign-off's runs, with
  the same length to 22 ns. The first full run had taken sign-off's window and failed on it (``this
  run prints FIGURE shot_start_ns 563929, the window was taken at 656310``), which is why
  the script now finds the window in a run of its own first.

The power step was checked against sign-off's own table by giving it sign-off's activity of
``u_fir0`` (its ``activity.tcl``, with the names mapped to the database's) in place of the SAIF.
It gives 32.79 mW against sign-off's 33.18 mW. The SRAMs read 10.98 against 11.09 mW and the flops
9.30 against 9.52 mW, which we put down to sign-off's own copy of the SRAM Liberty and to the case
analysis of the ``func`` SDC. That comparison was a one-off run and is not part of the project. A
run of the SAIF path over the whole test, which would have compared the activity itself, was
stopped unfinished.

Power of each copy
------------------

The fixed script was not run from start to end. Its build and two runs take more than an hour on
the shared machine, and there was no time left. The figures below come from the build and the traced run of
``scripts/copy_power.py --out /var/cache/turmerica/h_copy_power/build3``, which used sign-off's
window. That window covers 656,310 to 1,682,134 ns of our run, which is the last 91% of the shot
and then 92,359 ns of idle time after it. The activity and power steps were repeated on that run's
SAIF files:

::

  u_fir0: 130962 nets and pins over 1.02582e+06 ns
  u_fir0: 41.36 mW, 72347 pins annotated (24 s)
  u_fir1: 41.36 mW, 72347 pins annotated (31 s)
  u_fir2: 41.34 mW, 72347 pins annotated (36 s)
  u_fir3: 41.33 mW, 72347 pins annotated (36 s)
  copy_power: PASS

.. list-table::
   :header-rows: 1

   * - Power at the typical corner
     - Sign-off, ``u_fir0``, whole test
     - ``u_fir0``
     - ``u_fir1``
     - ``u_fir2``
     - ``u_fir3``
   * - total, mW
     - 33.18
     - 41.36
     - 41.36
     - 41.34
     - 41.33
   * - SRAMs, mW
     - 11.09
     - 16.72
     - 16.72
     - 16.72
     - 16.72
   * - flops, mW
     - 9.52
     - 10.23
     - 10.24
     - 10.24
     - 10.25

The copies differ by 0.03 mW, because all four run the same schedule of SRAM reads and lane
cycles and only their data differs. The window is what moves the power. Over this window each copy
draws 41.4 mW, 24.7% more than the 33.2 mW of the whole test, and most of the rise is in the SRAMs,
which are read on every tap only while the shot runs. Because 9% of the window is idle time, the
shot itself must draw more than 41.4 mW per copy.

The shot's own figures were then put together from the same build. Two more traced runs of its
bench wrote the windows 563,929 to 656,310 ns and 1,589,775 to 1,682,134 ns, and the transitions
and high times of the first run's window plus the first and minus the second give each pin's
activity over the shot (1,025,839 ns of its 1,025,846). That sum was a one-off script, not part of
the project, and the power step ran on its activity files
(``scripts/copy_power.py --out /var/cache/turmerica/h_copy_power/shot --steps power``):

::

  u_fir0: 44.16 mW, 72347 pins annotated (30 s)
  u_fir1: 44.17 mW, 72347 pins annotated (24 s)
  u_fir2: 44.13 mW, 72347 pins annotated (33 s)
  u_fir3: 44.13 mW, 72347 pins annotated (31 s)
  copy_power: PASS

During the shot a copy draws 44.1 to 44.2 mW, 33% more than sign-off's 33.2 mW. The SRAMs of
``u_fir0`` read 19.10 mW (11.09 in sign-off's table) and the flops 10.42 mW (9.52).

Merged grid with each copy's power
----------------------------------

``make check-grid-merged`` now takes one power file per copy (``--partition-power u_fir0=FILE
...``, by default from ``make copy-power``). It was run with the four tables above and the top's
own sign-off power, on the same layouts as the run on the layout of the repair per corner:

::

  make check-grid-merged COPY_POWER_OUT=/var/cache/turmerica/h_copy_power/result \
    CHECK_GRID_OUT=/var/cache/turmerica/h_grid_out_offset \
    CHECK_PYTHON="openroad -no_init -threads 3 -python -exit"

  workload power: turmerica_bf 40.49 mW, u_fir0 41.36 mW, u_fir1 41.36 mW, u_fir2 41.34 mW, u_fir3 41.33 mW, total 205.87 mW
  run time 1090 s
  merged_grid: PASS

The output folder was renamed from ``h_grid_out`` after the run. Worst element at 1.25 times the
current, as a share of the LEF's limit, against the run on the layout of the repair per corner:

.. list-table::
   :header-rows: 1

   * - Element
     - One table, VDD / VSS
     - Own tables, VDD / VSS
   * - worst strap, partition Metal1 rail (VSS at (1139.96, 283.5) um)
     - 0.204 / 0.293
     - 0.211 / 0.297
   * - worst via, partition TopVia1 (VDD at (2807.28, 2091.49) um)
     - 0.070 / 0.067
     - 0.089 / 0.086
   * - partition Metal5 strap
     - 0.050 / 0.051
     - 0.063 / 0.066
   * - partition TopMetal1 strap
     - 0.021 / 0.017
     - 0.026 / 0.021
   * - top Metal1 rail
     - 0.220 / 0.275
     - 0.222 / 0.280
   * - top TopMetal1 strap
     - 0.087 / 0.084
     - 0.104 / 0.100
   * - top TopVia2
     - 0.026 / 0.025
     - 0.031 / 0.030

Drop at 1.25 times peak, worst instance of each level and copy:

.. list-table::
   :header-rows: 1

   * - Level and copy
     - One table, VDD / VSS
     - Own tables, VDD / VSS
   * - ``turmerica_bf``
     - 0.59% / 0.64%
     - 0.69% / 0.75%
   * - ``u_fir0``
     - 0.51% / 0.47%
     - 0.57% / 0.55%
   * - ``u_fir1``
     - 0.53% / 0.49%
     - 0.59% / 0.57%
   * - ``u_fir2``
     - 0.70% / 0.68%
     - 0.79% / 0.79%
   * - ``u_fir3``
     - 0.67% / 0.67%
     - 0.77% / 0.78%

The worst strap and its place do not change. A Metal1 rail carries the current of the cells along it,
and those change by a few percent. The elements that collect a whole
partition's current grow with it, from 33.2 to 41.4 mW (24.7%): the partition's TopVia1 under the
top's eastern taps rises from 0.070 to 0.089, and the top's TopMetal1 and TopVia2 at the taps by
about 20%. The drop grows by 0.06 to 0.11 points and stays well under the specification's 2%.

Tap currents from ``scripts/tap_currents.py --lef build/handoff/turmerica_bf.lef --grid
/var/cache/turmerica/h_grid_out_offset``, at the workload:

.. list-table::
   :header-rows: 1

   * - Tap (x um)
     - VDD, one table, mA
     - VDD, own tables, mA
     - Tap (x um)
     - VSS, one table, mA
     - VSS, own tables, mA
   * - 312.48
     - 27.66
     - 33.07
     - 362.88
     - 29.12
     - 34.80
   * - 917.28
     - 28.80
     - 34.27
     - 967.68
     - 28.00
     - 33.29
   * - 1622.88
     - 26.29
     - 31.05
     - 1572.48
     - 27.31
     - 32.26
   * - 2227.68
     - 30.12
     - 35.74
     - 2278.08
     - 30.34
     - 35.99
   * - 2832.48
     - 31.46
     - 37.44
     - 2882.88
     - 29.57
     - 35.22
   * - all taps
     - 144.33
     - 171.56
     - all taps
     - 144.33
     - 171.56

Bad inputs of the power files
-----------------------------

Each was run with ``make check-grid-merged`` and a ``CHECK_GRID_FIR_POWER`` of sign-off's
partition table for the other copies. A missing file fails at once, before the layouts are read.
A copy left out and an incomplete file fail after the merge (58 s and 73 s). The incomplete file
was written by ``tests/grid/cut_copy_power.py``, which here left out every 1,000th row (138 rows):

::

  merged_grid: FAIL, /var/cache/turmerica/h_grid_bad/no_such.tsv not found
  merged_grid: FAIL, --partition-power gives no power file for u_fir3
  merged_grid: FAIL, 138 instances have no workload power, such as u_fir1/_5073_

Not judged
----------

With the shot's own power (``make check-grid-merged
COPY_POWER_OUT=/var/cache/turmerica/h_copy_power/shot CHECK_GRID_OUT=/var/cache/turmerica/h_grid_out``,
217.07 mW in all) the check passes in 804 s. The worst strap is the same ``VSS`` Metal1 rail at
0.298, the worst via the partition's ``VDD`` TopVia1 at (2807.28, 2091.49) um at 0.097 (0.070 with
one table), and the drop at 1.25 times peak is 0.83% on both nets, in ``u_fir2``. The taps carry
180.90 mA of ``VDD`` and 180.89 mA of ``VSS`` at the workload (144.33 mA with one table). The top's own cells keep the power of the
top's sign-off run, whose shot in that build's run matches its window. The partition's own
sign-off analysis still reads 33.2 mW.
