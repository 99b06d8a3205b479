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

The remaining repair rounds, the final stage, the GDS, the hand-off views and the top's sign-off
had not run when this record was written. The second setup round is the one that stopped on
congested route guides (DRT-0352) on the power recovery flow; the flow on ``main`` now writes those
guides again unmarked and logs them, which no run has tried yet.
