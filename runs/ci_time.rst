Landing checks in lanes
=======================

``make ci`` ran its nine steps one after another. On a clean clone of commit ``1b1d767`` the
whole ``.ci/run`` took 1,610 s (27 minutes) on the 15-core machine, against an aim of 20
minutes. The two sign-off runs with coverage and mutants made up 81% of it.

Only two pairs of steps depend on each other: ``early_fir`` reads the placed database of
``fir_flow``, and ``early_top`` the netlist of ``top_synth``. The sign-off runs read the sources
alone, and every flow step writes its own build folder. None of the steps keeps the machine busy
by itself. ``signoff_fir`` needs 4,010 s of CPU (measured in the run below) and took 809 s alone
on the machine, so it used about five cores on average. Its mutants group ends on a chain that
runs one mutant at a time: a mutant that passes every bench run and is then proved equivalent is
replaced by a new draw, which runs the bench again (mutants 108, 110 and 111 of the partition,
from 534 s to 807 s). The flow steps use about one core each.

We now run the steps in three lanes side by side. ``scripts/ci_steps.sh`` takes
``lane:name=command`` and runs each lane's steps in order, and it logs each step's CPU time beside
its clock time. The
partition's sign-off run has a lane of its own with 8 jobs, the top's has one with 6 jobs (8
before), and the third lane holds the model tests, lock, four-state check and both flow steps
with their early sign-off runs. The commands and the groups that they check are unchanged, apart
from the top's job count. ``make signoff`` gives no lanes, so its steps still run one after
another.

Run
---

A clean clone of commit ``d8223f4`` with the two changed files, an empty ``HOME`` and
``.ci/run`` passed every step. Other runs shared the machine, so it was held to three cores
(``taskset -c 12,13,14``), and its clock times do not show the 15-core case:

::

  ci: 9 passed, 0 failed, 2706 s

The mutants verdicts are those of the 15-core run: survivors 7, 8 and 21 (all modules) and 105
and 111 (control) in the partition, and 4, 13 and 29 and 92, 93 and 94 in the top. The steps
used 7,698 s of CPU together, 95% of the three cores over the run.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane
     - Before, one after another, 15 cores (s)
     - Lanes, 3 cores (s)
     - CPU (s)
   * - ``signoff_fir``
     - fir
     - 809
     - 2,706
     - 4,010
   * - ``signoff_top``
     - top
     - 492
     - 2,520
     - 3,247
   * - ``model``
     - flow
     - 4
     - 8
     - 4
   * - ``lock``
     - flow
     - 1
     - 3
     - 1
   * - ``four_state``
     - flow
     - 7
     - 38
     - 7
   * - ``fir_flow``
     - flow
     - 124
     - 446
     - 126
   * - ``early_fir``
     - flow
     - 39
     - 209
     - 79
   * - ``top_synth``
     - flow
     - 54
     - 274
     - 58
   * - ``early_top``
     - flow
     - 80
     - 438
     - 166
   * - whole run
     -
     - 1,610
     - 2,706
     - 7,698

Expected time on 15 cores
-------------------------

The partition's sign-off step took 809 s with nothing beside it, and the whole CPU time spread over
15 cores is 513 s. The lanes' average demand, each step's CPU over its time alone, adds up to about
13 cores (5 for the partition, 6.6 for the top, 1.4 for the flow lane), so they fit beside each
other except in the first two minutes, when both sign-off runs build their benches. We therefore
expect about 14 to 16 minutes. This is an estimate: the lanes have not been run on the whole
machine, and the top's 6 jobs are not measured either.

The partition's mutants group is now the whole critical path. The bench's twelve runs take 46 s
together, and sign-off notes that over 40 s it slows gatesim and mutants, so a faster bench is
the next lever. It was not pulled here because it changes the bench.

On the whole machine
--------------------

A clean clone of commit ``4bbb275`` then ran ``.ci/run`` with an empty ``HOME`` on all 15 cores,
while a sign-off run of the top (10 jobs) and a build of the top's layout (12 threads, at low
priority) shared the machine:

::

  --- fir_flow: pass (254 s, 390 s CPU)
  --- early_fir: pass (62 s, 97 s CPU)
  --- early_top: pass (133 s, 191 s CPU)
  --- signoff_top: pass (816 s, 3445 s CPU)
  --- signoff_fir: pass (1030 s, 4440 s CPU)
  ci: 9 passed, 0 failed, 1030 s

The run took 17 minutes, within the 20 aimed at, with the partition's sign-off step the whole
critical path as expected. On an idle machine it has not been timed.

A clean clone of commit ``086779b`` ran ``.ci/run`` with an empty ``HOME``, while the top's clock
tree stage (3 and 4 threads) and single-corner timing sessions of the repair trials
(``runs/repair_per_corner.rst``) shared the machine:

::

  --- fir_flow: pass (214 s, 363 s CPU)
  --- early_fir: pass (56 s, 96 s CPU)
  --- top_synth: pass (74 s, 66 s CPU)
  --- early_top: pass (87 s, 167 s CPU)
  --- signoff_top: pass (664 s, 3221 s CPU)
  --- signoff_fir: pass (878 s, 4581 s CPU)
  ci: 9 passed, 0 failed, 878 s

  real	14m38.555s

A clean clone of commit ``ceedc5b``, which adds the build comparison's test as a tenth step, ran
``.ci/run`` with an empty ``HOME`` while a build of the top at 12 threads (at the lowest priority,
``runs/repair_per_corner.rst``) shared the machine:

::

  --- compare_builds: pass (6 s, 4 s CPU)
  --- fir_flow: pass (291 s, 365 s CPU)
  --- early_fir: pass (73 s, 101 s CPU)
  --- top_synth: pass (116 s, 65 s CPU)
  --- early_top: pass (191 s, 184 s CPU)
  --- signoff_top: pass (980 s, 3300 s CPU)
  --- signoff_fir: pass (1193 s, 4658 s CPU)
  ci: 10 passed, 0 failed, 1193 s

It took 20 minutes; the partition's sign-off step is again the whole critical path, 5 minutes
longer than beside the smaller runs above.

On a clean clone of commit ``c954fdc`` (the top's repair stages with their own constraints, and the
slew ECO with the capacitance limit) with an empty ``HOME``, ``.ci/run`` passed all 10 steps in
891 s (15 minutes), beside a clean build of the top at the lowest priority:

::

  signoff_fir  pass    891 s    4762 s CPU
  signoff_top  pass    679 s    3396 s CPU
  model        pass      4 s       4 s CPU
  lock         pass      1 s       2 s CPU
  four_state   pass      9 s       8 s CPU
  compare_builds pass      6 s       3 s CPU
  fir_flow     pass    218 s     381 s CPU
  early_fir    pass     55 s      99 s CPU
  top_synth    pass     68 s      66 s CPU
  early_top    pass     95 s     179 s CPU
  ci: 10 passed, 0 failed, 891 s

On a clean clone of commit ``5310b0c`` (the top on the 3,144.96 um outline, ``runs/signoff_area.rst``)
with an empty ``HOME``, ``.ci/run`` passed all 10 steps in 771 s (13 minutes):

::

  signoff_fir  pass    771 s    3986 s CPU
  signoff_top  pass    624 s    3249 s CPU
  model        pass      4 s       4 s CPU
  lock         pass      2 s       2 s CPU
  four_state   pass     11 s      10 s CPU
  compare_builds pass      7 s       4 s CPU
  fir_flow     pass    189 s     337 s CPU
  early_fir    pass     47 s      91 s CPU
  top_synth    pass     59 s      61 s CPU
  early_top    pass     74 s     138 s CPU
  ci: 10 passed, 0 failed, 771 s

The partition's sign-off step is again the whole critical path.

A clean clone of commit ``217b212`` (the first power recovery attempt's flow) ran ``.ci/run`` with
an empty ``HOME`` while the top's candidate was routed at 12 threads beside it: 10 of 10 steps
passed in 1,134 s (19 minutes).

A clean clone of commit ``1259636`` (the flow with the sector table's read logic fenced and the
halved ECO adjustments since reverted) ran ``.ci/run`` with an empty ``HOME`` at nice 10 while the
top's repair rounds ran at 12 threads beside it: 10 of 10 steps passed in 841 s.
