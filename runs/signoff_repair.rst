Top rebuilt with the repair per corner and signed off
=====================================================

The flow of commit ``0a332fb`` gives the top's repair stages constraints of their own
(``constraints/turmerica_bf/repair.sdc``), under which a session with both corners times every
path with each corner's own clock latency, and chooses the map SRAMs' clock tap again once the
column buffer has left the trunk (``runs/repair_per_corner.rst``, attempt 4;
``runs/clock_tree_balance.rst``). Commit ``cd18dac`` adds the capacitance limit to the slew ECO
stage (below). The layouts before are those signed off at release 1.0 (flow of ``31c027c``,
``runs/signoff_rebuild.rst``, ``runs/clean_build.rst``).

Build
-----

Both levels were built by the flow at its own thread counts (partition 6, top 12) in one build
folder. Every stage of the partition read ``inputs unchanged`` or gave the signed-off databases
byte for byte, so its layout, views and hand-off set are those of release 1.0. The top's
synthesis, floorplan, grid and placement ran again, since the settings and constraints are
inputs of every stage, and gave the signed-off databases byte for byte; from the clock tree stage
on its layout is new. The flow of ``0a332fb`` ran from synthesis to GDS in 10,407 s; after the
capacitance fix the slew ECO stage, the final stage, extraction, the timing views and the hand-off
set were made again in 1,827 s.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/mode_fir.toml --record -j 4``, beside the top's views
     - **SIGNOFF PASS**, 29 groups (``frozen``, ``rebuilt``, ``levels``, ``faults``, ``record`` not
       applicable); the 15 figures it wrote to ``runs/signoff.csv`` are those already there
     - 3,929 s
   * - ``signoff run signoff/turmerica_bf.toml --record -j 8`` on the layout of ``0a332fb``
     - SIGNOFF FAIL: 29 groups passed, ``electrical`` failed (below)
     - 2,075 s
   * - ``signoff run signoff/turmerica_bf.toml --record -j 8`` on the layout of ``cd18dac``
     - **SIGNOFF PASS**, 30 groups (``frozen``, ``rebuilt``, ``faults``, ``record`` not applicable),
       the outline goal and the partition's level check included
     - 2,142 s

The first run of the top failed on one output over its capacitance limit:

::

  FAIL  electrical   25 of 28 items passed, 273 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place14346/X 311.5 fF (at most 300)

``place14346`` is an ``sg13g2_buf_1`` that placement's repair put in. The third ECO round's own
report, on the second round's extraction, showed it over (``place14346/X 0.30 0.31 -0.01
(VIOLATED)``), but its ``repair_design`` judges each net on its placement estimate and buffered
two other nets instead. The slew ECO stage, which already judged slew on the extraction, now also
takes every output over its capacitance limit and upsizes its driver within its family
(``flow/scripts/slew_eco.tcl``):

::

  5_6_slew pass 1: 0 pins over their slew limit, 1 outputs over their capacitance limit
  5_6_slew: place14346 sg13g2_buf_1 -> sg13g2_buf_2
  5_6_slew pass 2: 0 pins over their slew limit, 0 outputs over their capacitance limit
  5_6_slew repaired slow: setup WNS 0.067 ns, TNS 0.000 ns; hold WNS 0.165 ns, TNS 0.000 ns

The second run's ``electrical`` group passed 28 of 28 (at slow the worst capacitance is a map
macro's output, 50.06 fF against 64 fF).

Setup and hold by mode and corner
---------------------------------

Worst slack in ns from the ``slack`` group of the top's sign-off runs, before (release 1.0) and
after (the passing run above). Every total negative slack is 0, since no slack is negative. The
partition's figures are those of ``runs/signoff_rebuild.rst`` (after), unchanged.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before / after
     - Hold before / after
   * - func
     - slow
     - +0.182 / +0.064
     - +0.181 / +0.165
   * - func
     - typ
     - +2.746 / +2.974
     - +0.092 / +0.091
   * - func
     - fast
     - +3.319 / +3.410
     - +0.034 / +0.047
   * - bist
     - slow
     - +0.182 / +0.064
     - +0.177 / +0.165
   * - bist
     - typ
     - +2.746 / +2.974
     - +0.092 / +0.091
   * - bist
     - fast
     - +3.319 / +3.410
     - +0.034 / +0.047
   * - shift
     - slow
     - +4.435 / +4.341
     - +0.197 / +0.165
   * - shift
     - typ
     - +5.714 / +5.693
     - +0.092 / +0.091
   * - shift
     - fast
     - +6.423 / +6.399
     - +0.034 / +0.047

The worst setup path at slow is now ``u_regs.coef_addr[1]`` to ``u_engine.tbl_rdata[12]`` (the
table read multiplexer), +0.064 ns; the ECO setup rounds stopped on the same endpoint, whose
repair on placement estimates reached +0.008 ns and no further. The worst hold at fast is a scan
input inside the sector weight table (``gen_entry[19].value[10]`` to ``gen_entry[31].value[3]``
``SCD``), +0.047 ns. Setup at slow keeps 118 ps less margin than at release 1.0, hold at fast
13 ps more.

Area, buffers and power
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Before
     - After
   * - cell area (sign-off ``size``)
     - 840,209 um2
     - 833,040 um2
   * - hold buffers (``hold*`` cells in the final database)
     - 1,512
     - 999
   * - standard cells placed (sign-off ``placed_cells``)
     - 45,872
     - 45,433
   * - wire length
     - 3,281,679 um
     - 3,263,948 um
   * - workload power (sign-off ``power``)
     - 173.31 mW (clock 19.53 mW)
     - 173.19 mW (clock 19.48 mW)
   * - static IR drop (sign-off ``ir``)
     - 0.516%
     - 0.511%

Hold buffers and cell area by stage are in ``runs/repair_per_corner.rst``.

Own checks on the new layout
----------------------------

Run from the build of ``cd18dac``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - pass: setup +0.064 ns at slow (top endpoints, the same as the top alone), hold +0.047 ns at
       fast; across the partitions' boundary +0.623 ns setup (slow) and +0.135 ns hold (fast),
       against +0.095 and +0.097 ns before
   * - ``make check-clock-top``
     - **fail** on the listed skew: core_clk 0.773 ns at slow against 0.5 (0.766 before), 0.394 ns
       at fast (0.465 before); insertion 3.070 to 3.843 ns; map SRAMs 1.021 ns ahead at slow
       (0.781 before) and 0.460 ns at fast (0.363 before), within 0.70 to 1.20 and 0.35 to 1.20
   * - ``make check-views-top``
     - pass at every corner, within 0.5 ps over 1,329 figures
   * - ``make check-layout-top``
     - pass, 35.5% at the floorplan, 44.3% final
   * - ``make top-trunk``, ``scripts/tm2_spacing.py``, ``make scan-top``, ``tests/four_state_reset.sh``
     - pass (13 of 13 chains)
   * - ``make current-top``
     - pass: worst judged 0.272 of the limit (a Metal1 strap of VSS; 0.311 before), worst via
       0.026 (a TopVia2 stack of VDD at a supply tap)
   * - ``make check-grid-merged``
     - pass in 904 s: at 1.25 times the workload current (173.19 mW) the worst strap is at 0.293 of
       60% of the LEF's limit (a Metal1 strap of a partition's VSS; 0.314 before), the partitions'
       TopVia1 stacks 0.070 and TopMetal1 0.021; static drop from the taps at 1.25 times peak
       0.70% (VDD) and 0.68% (VSS), worst in ``u_fir2``, as before
   * - ``make handoff-reports``
     - pass: both EM reports pass, IR 0.133% (partition) and 0.511% (top); the ten supply taps
       carry 32.86 to 39.32 mA each at 1.25 times peak, 180.41 mA a net

The partition's own checks (``make scan-fir``, ``check-layout-fir``, ``check-clock-fir``,
``check-views-fir``, ``fir-trunk``, ``current-fir``) were run again on its unchanged layout and
pass.

Excerpt of the passing run (``signoff run signoff/turmerica_bf.toml --record -j 8``):

::

  PASS  electrical   28 of 28 items passed, 360 s
  PASS  slack        57 of 57 items passed, 371 s
  PASS  clocks       30 of 30 items passed, 996 s
  PASS  ir           2 of 2 items passed, 1153 s
  PASS  lvs          11 of 11 items passed, 1581 s
  PASS  drc          3 of 3 items passed, 2142 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS turmerica_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
