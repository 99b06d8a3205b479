Reset crossings
===============

Two faults in how a reset reached registers of another timing domain, both in the top's RTL.

The response valids
-------------------

``s_axi_bvalid`` and ``s_axi_rvalid`` were cleared only by the bus sequencer's register reset,
which comes two synchronizer stages, a stop and a block after the fall of ``rst_bus_n``. A
response held by the master therefore stayed valid at the first four ``clk_core`` edges of
ARESETn, where AXI has a slave drive both valids low. Both outputs are now the valid registers
masked by a reset synchronizer of their own on ``rst_bus_n`` (``u_axi.u_response_reset``,
asynchronous assertion, release at the second ``bus_clk`` edge after the bus domain leaves reset).

A first version reset the valid registers themselves from the AND of that synchronizer (on
``clk_core``) and the sequencer's reset. It passed the bench, but in the gate-level runs of the
partition, whose bench starts the top's RTL from random register values, every run hung: with the
AND low from the first instant there was no falling edge, so the simulator never applied the
reset, ``s_axi_rvalid`` came out of reset high and the bench waited for ever (0 of 24). A version
with the mask on ``clk_core`` then gave -0.72 ns at the placement stage on ``s_axi_rvalid``,
since a ``clk_core`` register into an AXI output has one core cycle where the bus registers have
two. The mask on ``bus_clk`` keeps the valid registers' own reset as it was and gives the outputs
the bus registers' timing.

The acquisition FIFO
--------------------

Each side of the FIFO asserted the other side's reset synchronizer asynchronously. An
acquisition reset alone cleared the entry words through the write side's tree and the read
pointers through the read side's, at times unrelated to ``clk_core``, and the pairing samples the
FIFO's outputs at every ``clk_core`` edge. An edge between the two clears could take a cleared
second beat. A core reset alone cleared ``acq_ready`` between two ``clk_acq`` edges.

Each side now learns of the other's reset through synchronizers of its own clock:

* ``rst_core_n`` is sampled on ``clk_acq`` (``u_fifo.u_rd_port_sync``) and lowers ``acq_ready``
  on a ``clk_acq`` edge, within three ``clk_acq`` periods of the fall;
* the write side's reset reaches the read side through two ``clk_core`` stages
  (``u_fifo.u_wr_reset_sync``), so the read side resets on a ``clk_core`` edge;
* the write pointer is reset only by the read side's running flag once it has crossed to
  ``clk_acq``, and the read side starts only after a three-stage echo of that flag, one stage more
  than the write pointer's synchronizer, so the reader never sees the pointer jump;
* the entry words have no reset.

The crossing entries of the top's sign-off configuration name the new synchronizers, and
``constraints/turmerica_bf/resets.sdc`` and ``crossings.sdc`` bound their wires to one core cycle.
The reset entry for the old notifications between the two sides is gone.

Runs
----

The locked testbench checks both valids at every ``clk_core`` edge while ``rst_bus_n`` is low and
``acq_ready`` against ``clk_acq`` edges. The FIFO has a new assertion
(``read_side_on_core_edges``) that its read side holds from a falling ``clk_core`` edge to the next
rising one outside test mode. To see both fail, the old RTL with the new assertion added was run
in a worktree of ``5330fd5`` with the new testbench (``signoff run signoff/turmerica_bf.toml
--only design,bench -j 4``):

::

  FAIL  bench        12 of 16 items passed, 40 s
    fail run/test=registers,seed=3: BENCH FAIL at 1162918.071 ns: acq_ready changed to 0 0.252 ns after a clk_acq edge with rst_acq_n high
    fail run/test=reset_core,seed=7: BENCH FAIL at 115277.253 ns: acq_ready changed to 0 49.658 ns after a clk_acq edge with rst_acq_n high
    fail run/test=reset_bus,seed=8: BENCH FAIL at 379.659 ns: bvalid 1 or rvalid 1 high at clk_core edge 1 of the bus reset
    fail run/test=reset_all,seed=10: BENCH FAIL at 131922.105 ns: bvalid 0 or rvalid 1 high at clk_core edge 5 of the bus reset

  test=reset_all,seed=10:
  [508446000] %Error: bf_acq_fifo.sv:153: Assertion failed in turmerica_bf_tb.dut.u_fifo.read_side_on_core_edges: 'assert' failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Old RTL, new testbench
     - Repaired RTL (``27d9894``)
   * - bench runs
     - 12 of 16
     - 16 of 16
   * - FIFO read side between ``clk_core`` edges (assertion)
     - fires in ``test=reset_all``
     - holds in every run
   * - four-state reset check (``tests/four_state_reset.sh``)
     - not run
     - RESET XCHECK PASS
   * - coverage, lines and branches
     - not run
     - pass (3 of 3)
   * - mutants, all and control
     - not run
     - 27 of 30 and 18 of 20 (``runs/mutants.rst``)
   * - partition gate-level runs (the top's RTL around each netlist)
     - not run
     - 24 of 24 (``signoff run signoff/mode_fir.toml --only gatesim``)

Layout
------

The partition's RTL is unchanged. Its layout was rebuilt by the flow on ``main``, and the first
sign-off run of it (``signoff run signoff/mode_fir.toml -j 3``), whose bench wraps the partition
in the top's RTL, passed 29 groups and failed ``gatesim`` only, on the first version of the
response valids. Its figures are those of its record to the last digit (45.1373 mW, setup
+0.512115 ns, hold +0.058388 ns, 315,493 um2 of cells, 1,095,180 um of wire), so the rebuilt layout
is the one signed off before. ``gatesim`` then passed 24 of 24 on the final RTL in a run of its own,
and a second full run on the final RTL (``signoff run signoff/mode_fir.toml -j 3``; its ``record`` group was not applicable with ``--out``) gave
SIGNOFF PASS with 29 groups.

The top's placement needed three tries. The free placement pass with the default target
diverged on two of three netlists (GPL-0305, the overflow at 0.139 for about 2,000 iterations,
with +10.4% timing-driven and routability inflation and 759 fillers left at the density of 0.50).
Stopped at an overflow of 0.15, it completed on the first netlist, but one multiplier of the
recombination was split between the spine and the band (its product registers at x = 2,703 um
against x = 1,625 um for its logic) and the clock tree stage read -1.048 ns. A free-pass target
of 0.55 diverged slowly (overflow above 1.0 after 20,000 iterations). On the final netlist:

.. list-table::
   :header-rows: 1

   * - Free pass
     - Setup WNS at placement (ideal clocks)
     - TNS
   * - stopped at 0.15, routability driven (kept)
     - +0.131 ns
     - 0
   * - converged, no routability pass
     - +0.161 ns
     - 0


The build then went on at 12 threads (``make top-gds handoff``) from that placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, slow / fast
     - Note
   * - placement, ideal clocks
     - +0.131 ns
     - 
     - TNS 0
   * - clock tree, after repair
     - -0.208 ns (TNS -0.884 ns)
     - +0.067 / +0.049 ns
     - worst on the partitions' ``rst_core_n`` pins
   * - global route, after repair
     - -0.013 ns
     - +0.057 / +0.013 ns
     - 
   * - detailed route
     - 
     - 
     - 7 violations left at the end of the router's passes, 0 antenna violations
   * - first repair round (``5_3_eco``), estimated before its routing
     - +0.061 ns
     - +0.091 / +0.021 ns
     - 
   * - first repair round, routed (stopped, then run again)
     - 
     - 
     - stopped at DRT-0352 in the detailed route after its antenna repair (7 diodes); with
       ``flow/scripts/guides.tcl`` (``c6c9953``) 213 congested guides on 6 nets were written again
       unmarked and the round routed: 88 cells changed, 2 violations left
   * - hold round (``5_4_hold``, shift constraints, 0.05 ns)
     - 
     - +0.124 / +0.051 ns
     - 35 hold buffers
   * - second setup round (``5_4_eco``), extracted before / estimated after its repair
     - -0.637 / -1.445 ns
     - 
     - repair_design's fanout buffers on the table read path made the estimate worse; 35 cells,
       2 violations left after routing
   * - third setup round (``5_5_eco``), extracted before / estimated after
     - -0.188 / -0.448 ns
     - 
     - 90 cells, 2 violations left after routing
   * - slew ECO (``5_6_slew``), extracted before
     - -0.076 ns
     - +0.117 / +0.038 ns
     - 1 cell resized, 1 violation left after routing
   * - last hold round (``5_7_hold``, 0.065 ns), extracted before
     - -0.070 ns
     - +0.133 / +0.065 ns after repair
     - 59 cells, 0 violations after routing
   * - last setup round (``5_8_eco``), extracted before / estimated after
     - -0.074 / +0.022 ns
     - 
     - 13 cells, 0 violations after routing; extracted +0.089 ns, but two buffers at a fanout
       of 9 against 8
   * - wire and fanout ECO (``5_9_wire``, ``e50e044``)
     - +0.087 ns (final, extracted)
     - 
     - 3 buffers: one after the table read NAND3 that drove 0.147 pF, two taking loads of the
       fanout-9 nets (scan enables of clock gates); 0 violations after routing, 0 antenna nets,
       no slew, capacitance or fanout miss
   * - wire and fanout ECO with the clock pin sizing (``5_9_wire``, ``46130b9``)
     - +0.096 ns (final, extracted)
     - 
     - the same 3 buffers, and the tree buffer that drives the clock pins of ``u_fir0`` and
       ``u_fir1`` sized from sg13g2_buf_4 to sg13g2_buf_8 (0.219 and 0.220 ns of transition there
       at slow became 0.121 and 0.123 ns); 0 violations after routing

The worst path through every round was the host's table read: ``u_regs.coef_addr`` through its
buffer tree to the table's read multiplexer and back to ``u_engine.tbl_rdata``, with the capture
register's clock 0.6 ns earlier than the launch register's. The stage logs are in the build folder
(``logs/5_3_eco.log`` to ``logs/5_9_wire.log``, ``logs/6_final.log``); they are not committed.

Sign-off of the top
-------------------

The first run (``signoff run signoff/turmerica_bf.toml -j 8 --record`` on the layout of the flow
of ``e50e044``; excerpt in ``runs/reset_crossings/turmerica_bf_signoff_first.txt``) passed 28
groups, LVS and DRC among them, and failed two:

* ``crossings``: the synchroniser entry named ``u_fifo.u_rd_running_sync.stage[1]``, where
  synthesis names the last stage ``q``; the entry now names ``u_fifo.u_rd_running_sync.q``
  (``46130b9``), and ``signoff run --only crossings`` then passed 9 of 9;
* ``electrical``: 0.219 and 0.220 ns of transition at the clock pins of ``u_fir0`` and ``u_fir1``
  against the 0.2 ns of the partition's hand-off views; the wire ECO now sizes up their tree
  buffer (table above).

Its ``--record`` wrote the figures of a failing run into ``runs/signoff.csv``; they were taken
back out, and the file keeps the last signed-off figures.

The second run (``signoff run signoff/turmerica_bf.toml -j 10 --record``, layout of the flow of
``46130b9``) was cut off before its end. By then ``crossings`` (9 of 9), ``electrical`` (28 of 28),
``gatesim`` (24 of 24), ``clocks`` and ``sdc`` had passed, and ``slack`` had failed 6 of 57 items,
with hold at -0.053 ns (setup +0.096 ns); DRC, LVS, IR, power, routing, mutants and the RTL checks
had not reported. The run's paths were lost with it.

The sizing came after the last hold round (``5_7_hold``, 0.065 ns). A probe outside the build's
stages repeated it on the saved ``5_4_eco.odb`` with that stage's extraction and the repair
constraints (3 threads, no routing; it sized every partition clock driver that was an
sg13g2_buf_4 to sg13g2_buf_8, three buffers where the wire ECO sizes one), once with the flow's
partition views and once with the hand-off views that sign-off reads:

.. list-table::
   :header-rows: 1

   * - Partition views
     - Hold at fast before / after the sizing
     - Hold at slow
   * - flow views (``write_timing_model``)
     - +0.049 / +0.022 ns
     - +0.128 ns
   * - hand-off views
     - +0.049 / +0.022 ns
     - +0.128 ns

A second probe sized only the buffer that the wire ECO sizes (``clkbuf_leaf_10_clk_core``) on
the same database, with the hand-off views, in four sessions: both corners with the repair
constraints, both corners with the shift constraints, and the fast corner alone with the shift
and with the func constraints, as sign-off times each mode. Each gave hold at fast +0.049 ns before
and +0.022 ns after. The register that the port budgets take as the clock's mean arrival changed
with the sizing and between sessions, but the worst hold did not, so neither the session's
corners nor the mode's constraints explain the gap either.

The worst endpoint after the sizing is a scan path of the top
(``u_engine.u_crossbar.gen_partition[0].value[7]`` into the SCD pin of
``u_engine.u_mode_table.gen_entry[7].value[3]``). Both view sets give the same figures, so the two
view sets do not explain the 0.073 ns between the flow's figure of about +0.02 ns and sign-off's -0.053 ns; that
gap is not yet explained and wants sign-off's own paths on the final layout. Not probed: the wire
ECO routes the nets with a non-default rule, the clock trunk among them, again from scratch with
the changed nets, as every routed round does, and the flow's hold after that routing was read only
in its final report, whose two-corner session mixes the divided bus clock's latency; the new round
reads the extraction of the routed ``5_9_wire`` at each corner before it repairs. The flow on
``main`` now ends with a hold round after the sizing (``5_10_hold``: the repair constraints, the
last hold round's 0.065 ns, the hand-off views, the changed nets routed), ahead of fill. Whether
it is enough for sign-off is not known until the top is signed off on it.

Build from an empty folder
--------------------------

The layouts above were then built again from an empty build folder on a new machine of the same
kind, by the flow of ``46130b9`` at its default thread counts (partition 6, top 12):
``make fir-gds fir-views fir-handoff-views``, then ``make top-gds handoff`` with the partition's
sign-off, the copies' power (``make copy-power``) and the partition's checks beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - partition, synthesis to GDS and both view sets
     - 19:48 to 20:32 (44 min)
     - 
   * - ``signoff run signoff/mode_fir.toml -j 4 --out build/signoff/mode_fir``
     - 4,429 s
     - **SIGNOFF PASS** ``mode_fir``, 30 groups (not applicable: frozen, rebuilt, levels,
       faults); its ``record`` group found the 17 figures of ``runs/signoff.csv`` unchanged
       (45.137 mW, setup +0.51211 ns, hold +0.058388 ns)
   * - ``make copy-power``
     - to 23:08
     - PASS: ``u_fir0`` to ``u_fir3`` 44.38, 44.37, 44.43 and 44.36 mW
   * - ``make scan-fir``, ``check-layout-fir``, ``check-clock-fir``, ``check-views-fir``,
       ``fir-trunk``, ``current-fir``
     - 23:08 to 23:15
     - all pass: 2 of 2 chains; utilization 53.3% at the floorplan, 56.1% final; skew 0.119 ns
       at fast, SRAMs 0.419 to 0.424 ns ahead at fast; views within 2.3 ps; trunk; current density
   * - top, synthesis to placement
     - 20:32 to 20:49
     - 
   * - top, clock tree and global route
     - 20:49 to 21:06
     - setup -0.013 ns slow, hold +0.057 / +0.013 ns after repair, as in the table above
   * - top, detailed route (``5_2_route``)
     - 21:06 to 23:34 (2 h 28 min)
     - one stretch of 29 minutes on a single worker (3 violations left in the first pass, 16
       antenna nets repaired, then the second pass)
   * - ``5_3_eco``, ``5_4_hold``
     - 23:35 to 00:14
     - the same figures as in the table above (88 cells changed; 35 hold buffers, +0.124 / +0.051 ns)
   * - ``5_4_eco``, ``5_5_eco``, ``5_6_slew``
     - 00:14 to 00:59, to 01:30, to 01:42
     - the same figures as in the table above (35, 90 and 1 cells; -1.445, -0.448 and -0.076 ns)

The routed ECO rounds of the top take 12 to 45 minutes each, so from an empty folder the top
reaches its last ECO stage about seven hours after the start, and ``make signoff`` takes more than
eight.

The round's script and views were tried once on the saved ``5_4_hold.odb`` with the first round's
extraction, without routing and outside the build's stages (``flow/scripts/eco_round.tcl`` with
``MODE_FIR_VIEWS`` at the copied hand-off views, 3 threads): hold before the round +0.124 ns at
slow and +0.051 ns at fast, the figures that the flow's views give there, and 58 hold buffers
took it to +0.139 and +0.066 ns. That trial was outside the build's stages; the round on ``5_9_wire`` follows.

The hold round on the routed ``5_9_wire`` (build from an empty folder, ``logs/5_10_hold.log``)
read before its repair hold -0.053 ns at fast (TNS -0.878 ns) and +0.008 ns at slow, setup
+0.096 ns at slow: the figure of sign-off's second run, so the gap came from the wire ECO's
routing, not from the views or the constraints. 13 hold buffers took it to +0.066 ns at fast and
+0.131 ns at slow (estimated); 11 diodes were added in its routing. The same stage, built again
with the shot settings mend's stage after it, is part of the layout that is signed off in
``runs/shot_settings.rst``, where the crossing check, the gate-level runs and the four-state reset
check pass.
