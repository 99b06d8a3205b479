Repair with each corner's own latency
=====================================

The flow's stages load the slow and the fast corner in one session, so that each repair protects
both. The bus clock is generated on the output of its gate, and the timer keeps one source
latency for a generated clock per mode, not per corner: with both corners in one mode, both took
the fast corner's. On the committed clock tree stage's database the bus registers' capture clock
read a source latency of 1.255 ns at slow, against 2.693 ns with the slow corner alone, so the
flow's repairs saw misses that no corner has:

.. list-table::
   :header-rows: 1

   * - ``4_cts.odb``, flow constraints
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - both corners in one session
     - -0.041
     - -0.486
     - -1.178
   * - one corner a session
     - +0.007
     - +0.117
     - -0.044

Attempts
--------

1. One mode for each corner (``define_scene -mode``, each mode with its own copy of the
   constraints). The timer then timed only the scene defined last and gave the others infinite
   slack, whichever order they were defined in, so no repair can use it.
2. The flow's constraints without the generated clock. The bus registers were timed on
   ``core_clk`` through their gate, which the timer propagates per corner, and paths between bus
   registers, and between them and the AXI ports, got two core cycles by a multicycle path, as
   the bus clock gives them in the sign-off modes. The gate passes every second pulse because its
   enable, ``bus_phase``, alternates every cycle outside the bus reset, which the testbench checks
   on every run (``bus_phase did not alternate``); the sign-off modes keep the generated clock.
   With these constraints one session gave the same latencies as one corner alone. On the
   committed placement, with the clock tree of ``runs/clock_tree_balance.rst``, the clock tree
   stage ended with no miss at either corner:

   .. list-table::
      :header-rows: 1

      * - Clock tree stage of the top
        - Setup WNS slow (ns)
        - Hold WNS slow / fast (ns)
        - Hold buffers
        - Cell area (um2)
      * - committed flow
        - -0.041
        - -0.486 / -1.215
        - 1,287 (21,016 um2)
        - 825,643
      * - per-corner constraints and the balanced tree
        - +0.236
        - +0.127 / +0.040
        - 804 (13,129 um2)
        - 819,740

   The timer did not carry these constraints through the flow, though. The bus clock's larger
   setup uncertainty (0.452 ns) set on the bus registers' clock pins left every slack infinite
   after the first repair, and the bus clock gates named as cells in the multicycle paths made
   timing-driven global placement stop with ``RSZ-1008 FixedDelay conversion out of range``.
   With the gates named by their enable pins and the core clock's uncertainty kept, global
   placement passed in three runs on 3 and 6 threads, and stopped with the same error on the
   whole build at 12 threads (and once at 6). A stage that fails by thread count cannot be in
   the flow, so these constraints were taken out again and the flow keeps the generated clock.

The miss therefore stays open. In the flow's clock tree stage on the top built again from its
floorplan, with the generated clock, repair left setup at -0.088 ns and hold at -0.242 ns (slow)
and -1.019 ns (fast), with 985 hold buffers (16,085 um2). The clock tree stage now picks the map SRAMs' tap on the slow
corner's latencies, read per corner from the arrival paths, which was the one place where the
mixed latency steered the tree itself (``runs/clock_tree_balance.rst``). The next step is a
repair per corner in sessions of their own, as the ECO hold round already does against the
shift constraints.

Attempt 3: hold repair per corner, in sessions of its own
---------------------------------------------------------

On the top's placement as the committed flow builds it (flow of ``31c027c``), the clock tree stage
was run in a scratch copy up to its setup repair and saved there, and its hold repair was then
done in three sessions of their own (3 and 4 threads):

1. both corners against the ``shift`` constraints, which have no generated clock, so each corner
   keeps its own latency (the ECO hold round's way): the session's own report before repair read
   hold -0.254 ns (slow) and -0.327 ns (fast), the same as the sessions of one corner below;
2. the slow corner alone against the ``func`` constraints, with setup checked in the same session;
3. the fast corner alone against the ``func`` constraints.

Each database was then timed in sessions of one corner, as sign-off times it, on placement
estimates:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - Cell area (um2)
     - func setup, slow
     - func hold, slow / fast
     - shift hold, slow / fast
     - bist hold, slow / fast
   * - setup repair only
     - 0
     - 804,552
     - +0.130
     - -0.254 / -0.327 (TNS -3.0 / -25.1)
     - -0.254 / -0.327
     - not timed
   * - the committed flow's stage (two corners, generated bus clock)
     - 985
     - 820,637
     - +0.052
     - +0.077 / +0.018
     - +0.077 / +0.018
     - +0.077 / +0.018
   * - session 1 alone (``shift``, both corners)
     - 589
     - 814,170
     - +0.130
     - -0.121 / -0.093
     - +0.095 / +0.050
     - +0.102 / +0.050
   * - sessions 1 to 3
     - 714 (589, 59, 66)
     - 816,211
     - +0.130
     - +0.102 / +0.050
     - +0.095 / +0.050
     - +0.102 / +0.050

The three sessions meet the stage's 0.05 ns hold margin in every mode at both corners with 271
fewer hold buffers and 4,426 um2 less area than the stage in one session, and leave setup 78 ps
better. The ``shift`` constraints alone miss paths that only ``func`` times, which the sessions of
one corner then find. It was not taken into the flow: the global-route stage, which adds 481 more hold
buffers in the same two-corner way, cannot be served by such sessions (attempt 4 below), and
attempt 4 serves both stages. The figures are from placement estimates at the clock tree stage only.

The same was then tried at the global-route stage, on the database of the last row (scratch copy,
8 threads): the stage with its setup repair only, then the same three hold sessions, each with the
global routes of the database (``estimate_parasitics -global_routing``) and an incremental global
route around the repair. Timed in sessions of one corner:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold buffers
     - func setup, slow
     - func hold, slow / fast
   * - the committed flow's global-route stage
     - 1,466
     - -0.035
     - +0.090 / -0.011
   * - setup repair only, on the three-session clock tree stage
     - 714
     - +0.157
     - -0.229 / -0.467 (TNS -0.6 / -7.1)

The first hold session (``shift``, both corners) found 315 endpoints and stopped in the
incremental global route with ``GRT-0183 Net net18715: heap underflow during 3D maze routing``,
an error that ``signoff help closing`` reports on clock nets with non-default rules (whether
``net18715`` is one was not checked); the sessions after it were not run.

Sessions of one corner or one mode at the global-route stage
------------------------------------------------------------

The same three kinds of session were then run at the global-route stage in the flow's own order
(a full global route in the session, the repair, then an incremental route around it), on the
database of the last row above, 4 threads. ``net18715`` is a signal net of a new hold buffer
(``hold18720``) with no non-default rule; in this order no session stopped. Timed in sessions of
one corner on the databases' global routes:

.. list-table::
   :header-rows: 1

   * - Session, from the setup-only database
     - Hold buffers
     - func setup, slow
     - func hold, slow / fast
     - shift hold, slow / fast
   * - ``shift`` on both corners
     - 1,111
     - -0.771
     - +0.116 / -0.111
     - +0.116 / +0.003
   * - flow constraints, fast corner alone
     - 1,119
     - -0.743
     - +0.116 / +0.003
     - +0.116 / +0.003
   * - the same, then the slow corner alone
     - 1,119
     - -0.829
     - +0.067 / -0.147
     - +0.067 / -0.147

Each kind of session is blind to a check that another one needs: the ``shift`` session does not
time the functional D paths, and the fast session does not time setup at slow. Both put hold
buffers into the middle of the crossbar's carry tree (``hold19578`` and ``hold19579``, 0.73 and
0.61 ns at slow, on ``u_engine.u_crossbar.gen_mac[2].u_mac.total[18]``, -0.77 ns) and one at the
core reset sequencer's output (``hold19644``, 0.69 ns in front of every recovery path). A session
of one corner also routes the whole layout again, and its routes differ from those that the
database keeps: the slow session's own report read setup -0.829 ns before it repaired anything.
Sessions of their own therefore cannot stand in for one session that sees both corners.

Attempt 4: repair constraints that keep each corner's latency
-------------------------------------------------------------

Attempt 2's constraints, with the bus registers on ``core_clk``, gave every corner its own
latency in one session; they failed only in timing-driven global placement (``RSZ-1008``) and on
the bus clock's uncertainty set on pins. Attempt 4 keeps the flow constraints for floorplan and
placement and gives the repairs constraints of their own, ``constraints/turmerica_bf/repair.sdc``
(in ``runs/trials/repair_per_corner/``):

- ``bus_clock_divided 0``: the bus registers are timed on ``core_clk`` through their gate, with
  the core clock's uncertainty, and no generated clock is left to mix the corners;
- the 103 bus registers and the four clock gates of the AXI block are found by walking the bus
  clock gate's output net through the tree, and get two core cycles (setup 2, hold 1) between
  each other and from and to the AXI ports, as ``bus_clk`` gives them;
- the AXI ports are timed from the core clock's mean arrival, as the shift mode times them. A
  first version timed them from a bus register's clock pin, as ``at_mean_arrival`` does for
  ``bus_clk``; their hold then read 0.27 ns worse than in the functional mode, since the timer
  gives an input's reference pin no reconvergence credit on a plain clock and does on the
  generated one (``u_axi.ar_addr[3]``: -0.219 ns against +0.046 ns). From the core clock's mean
  their hold is the shift mode's, which is tighter than the functional mode's, so the flow
  constraints' 0.2 ns of extra AXI input hold margin, which stands for the shift mode there, is
  left out.

On the setup-only global-route database above, both corners in one session under these
constraints read what each corner alone reads under the sign-off's ``func`` constraints:

.. list-table::
   :header-rows: 1

   * - Session, ``5_1`` setup-only database
     - Setup WNS slow
     - Hold WNS / TNS slow
     - Hold WNS / TNS fast
   * - flow constraints, both corners
     - +0.157
     - -0.811 / -40.7
     - -1.326 / -197.5
   * - ``func``, each corner alone
     - +0.157
     - -0.229 / -0.565
     - -0.467 / -7.103
   * - repair constraints, both corners
     - +0.157
     - -0.229 / -0.565
     - -0.467 / -7.105

One hold session under them at that stage (both corners, 4 threads) found 343 endpoints and left
setup where the session's own route had it (-0.070 ns) and hold at +0.116 ns (slow) and
+0.003 ns (fast) in every mode, timed one corner at a time, with 397 more hold buffers (1,111);
the ``shift`` session, timed the same way, had ended at -0.771 ns.

The flow change (prepared as ``runs/trials/repair_per_corner/flow.patch`` and applied as commit
``0a332fb``) reads the repair constraints in
every repair stage of the top: the clock tree stage from its start, the global-route stage, the
first ECO stage, the ECO setup rounds and the slew ECO (the ECO hold round keeps the ``shift``
constraints, for the paths of test mode). The partition has no generated clock and keeps its flow
constraints. The patch also chooses the map SRAMs' tap again until the choice stays the same
(``runs/clock_tree_balance.rst``). Its clock tree and global-route stages were run on the
committed placement of the top (scratch copy, 4 threads; the committed layouts were built with
12), and each result timed one corner at a time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers
     - Cell area (um2)
     - func setup, slow
     - func hold, slow / fast
     - shift hold, slow / fast
     - bist hold, slow / fast
   * - clock tree, committed flow
     - 985
     - 820,637
     - +0.052
     - +0.077 / +0.018
     - +0.077 / +0.018
     - +0.077 / +0.018
   * - clock tree, repair constraints
     - 602
     - 814,876
     - +0.132
     - +0.050 / +0.033
     - +0.050 / +0.033
     - +0.050 / +0.033
   * - global route, committed flow
     - 1,466
     - 836,992
     - -0.035
     - +0.090 / -0.011
     - +0.090 / -0.011
     - +0.090 / -0.011
   * - global route, repair constraints
     - 963
     - 830,130
     - +0.126
     - +0.075 / -0.011
     - +0.075 / -0.011
     - +0.075 / -0.011

The clock tree stage's own report on the built tree read hold -0.228 ns (slow) and -0.303 ns
(fast), against -1.422 and -1.357 ns in the committed flow's two-corner session (its log,
``tree built``), and it inserted 602 hold buffers; after repair its own report read +0.050 and
+0.033 ns, where the committed stage's read -0.242 and -1.019 ns for misses that neither corner
has. At the global-route stage 503 fewer hold buffers and 6,862 um2 less area stand
than in the committed flow, setup is 161 ps better, and global routing has no overflow (26.40%
usage against 26.55%). The one fast hold miss left (-0.011 ns, ``u_engine.u_map.sram_din[103]``'s
scan input) is the committed flow's too, which its ECO hold round mends. The SRAM lead at the
clock tree stage is 0.963 ns (slow) and 0.453 ns (fast), against 0.701 and 0.306 ns, and the
registers' spread 0.628 and 0.437 ns, against 0.610 and 0.437 ns.

These figures are from scratch runs at 4 threads. A build of the whole patched flow at the
flow's own 12 threads, from the same sources, gave a clock tree database byte for byte that of the
4-thread run and the same figures at the global-route stage (its database differs in its bytes,
as the committed flow's does between builds). In that build the partition, whose stages from the
clock tree on read the changed scripts, came out with the signed-off ``6_final.odb`` byte for
byte (and so its GDS stage did not run again), so the patch leaves the partition's layout as
signed off. That build then
ran to the top's GDS. Its final layout, timed one mode and one corner at a time on its own
extraction (``runs/trials/repair_per_corner/corner_timing_final.tcl``; on the signed-off layout
the same script gives sign-off's +0.182 ns and +0.034 ns):

.. list-table::
   :header-rows: 1

   * - Final top
     - Hold buffers
     - Cell area (um2)
     - func setup, slow
     - shift setup, slow
     - hold, slow / fast (func, bist and shift)
   * - signed off (committed flow)
     - 1,512
     - 840,209
     - +0.182
     - +4.435
     - +0.181 / +0.034
   * - built with the patch
     - 999
     - 833,038
     - +0.067
     - +4.341
     - +0.165 / +0.047

The patch takes 513 hold buffers and 7,171 um2 of cells out of the top and leaves hold 13 ps
better at fast; setup at slow keeps 67 ps, 115 ps less than the signed-off layout. Its stages'
own reports read the same figures as these one-corner sessions (the slew ECO's: setup
+0.067 ns, hold +0.165 and +0.047 ns), where the committed flow's first ECO stage read a hold miss
of -1.238 ns that no corner has. No slew ECO repair was needed (0 pins over the limit).

The change is in the flow from commit ``0a332fb`` on. The first sign-off of that layout failed on
one buffer's output over its capacitance limit, which the slew ECO stage now mends on the
extraction (commit ``cd18dac``, one ``sg13g2_buf_1`` to ``sg13g2_buf_2``); the layout after it is
signed off at setup +0.064 ns and hold +0.047 ns, with 999 hold buffers and 833,040 um2 of cells
(``runs/signoff_repair.rst``).

Hold buffers by stage
---------------------

Counted by name (``hold*``) in each stage's database, with the standard-cell area without fill
(``sg13g2_*`` masters). Every stage of the top but the ECO hold round repairs with the mixed
latency. Before: the layouts signed off until the rebuild (flows of ``187d527`` and ``a021615``);
after: the rebuilt layouts of the flow of ``31c027c`` (release 1.0); repair per corner: the top
built by the flow of ``cd18dac``, whose partition is that of release 1.0 byte for byte. The after
and repair-per-corner columns' area at the final stage equals sign-off's cell area (840,209,
833,040 and 331,217 um2). The before columns are as this record gave them earlier,
counted another way (their final top, 837,122 um2, is 843,219 um2 in sign-off), so their areas
compare only with each other.

.. list-table::
   :header-rows: 1

   * - Stage
     - Top before: hold buffers, area (um2)
     - Top after
     - Top, repair per corner
     - Partition before
     - Partition after
   * - placement
     - 0, 722,291
     - 0, 721,580
     - 0, 721,580
     - 0, 303,627
     - 0, 303,627
   * - clock tree
     - 1,287, 825,643
     - 985, 820,637
     - 602, 814,876
     - 73, 327,780
     - 97, 327,984
   * - global route
     - 1,636, 834,760
     - 1,466, 836,992
     - 963, 830,130
     - 111, 330,673
     - 110, 331,110
   * - routed, first ECO
     - 1,684, 835,845
     - 1,491, 838,665
     - 970, 831,389
     - 111, 330,673
     - 110, 331,217
   * - ECO hold round
     -
     - 1,512, 839,008
     - 999, 831,862
     -
     -
   * - second and third ECO rounds (setup)
     - 1,716, 837,068
     - 1,512, 840,207
     - 999, 833,038
     -
     -
   * - slew ECO, final
     - 1,716, 837,122
     - 1,512, 840,209
     - 999, 833,040
     - 111, 330,673
     - 110, 331,217

The partition has no generated clock, so its flow times each corner with its own latency
already.
