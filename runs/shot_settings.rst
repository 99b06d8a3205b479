Shot settings written in the trigger's cycle
============================================

The fault
---------

The interface specification (Access rules and collisions) has a write to ``SHOT_LEN`` or
``SHOT_CFG`` during a shot answered with SLVERR, and the engine reads both registers at the
trigger, so that none of them changes while a shot uses it. The register file decided these two
writes from ``shot_busy`` alone. The sequencer samples ``shot_trig`` at the trigger edge E, raises
``shot_start`` in the cycle that follows and, at E+1, takes ``SHOT_LEN`` and the shift fields
through its settings clock gate and sets ``shot_busy``. A write that the AXI slave hands to the
register file at E was started in that same cycle, saw ``shot_busy`` low, was answered OKAY and
loaded the register at E+1, the edge at which the sequencer took the old value; ``cfg_shift``,
which follows ``FIR_SHIFT`` only while ``shot_busy`` is low, kept the old ``FIR_SHIFT`` in the same
way. A write started one cycle earlier was used by the shot, and one started a cycle later got
SLVERR.

The mend (commit ``08fa0d0``): the engine brings ``shot_start`` out, and the register file refuses
a ``SHOT_LEN`` or ``SHOT_CFG`` write while ``shot_busy`` or ``shot_start`` is high. A write started
in the ``shot_start`` cycle now gets SLVERR and changes nothing; one started earlier lands before
the sequencer takes the settings. ``FIR_SHIFT`` is a field of ``SHOT_CFG``, so ``cfg_shift`` is
covered by the same refusal. The tables and the coefficients are read only while instants are
processed, and the first beat of a shot comes at least 200 ns after the trigger, so a table or
coefficient write that meets the trigger lands before the shot reads it.

Bench
-----

The locked testbench's ``test=shots`` ends with a sweep that writes ``SHOT_LEN`` (2 to 3) or
``SHOT_CFG`` (``BIN_SHIFT`` 0 to 1) and fires a trigger 0 to 7 ``clk_core`` cycles into the write,
and checks that a served write is used by the shot and that a refused one changes nothing
(``runs/shot_settings/bench.txt``, ``signoff run signoff/turmerica_bf.toml --only design,bench``):

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - sweep
   * - before the mend (``17496e7``)
     - FAIL, 15 of 16 runs
     - ``test=shots`` seed 12: trigger 2 cycles into a ``SHOT_LEN`` write, ``SHOT_COUNT`` 2,
       expected 3
   * - mended (``08fa0d0``)
     - PASS, 16 of 16 runs
     - 10 writes served, 6 refused

On the mended RTL the top's ``signoff run --only lock,design,bench,coverage,mutants -j 6`` passed
all five groups (mutants 90% of 30 and 90% of 20 in control, against 85% and 70%), and the
four-state reset check (``tests/four_state_reset.sh``) passed.

The mend on the layout
----------------------

The top's layout takes about seven hours from an empty folder to its last ECO stage, and each of
its ECO rounds was written against the netlist and the routed database before it. The mend
changes a few gates in the register file, so it is made on the routed database, and the stages up
to ``5_10_hold`` keep the netlist that they were built from:

* ``make top-base-src`` copies ``rtl/`` into ``build/turmerica_bf/base_src`` and takes the mend's
  patch (``flow/turmerica_bf/eco/shot_settings.patch``, ``git diff 17496e7 08fa0d0 -- rtl``) back
  out of the copy; ``make top-synth`` synthesizes that copy. ``make top-synth-eco`` synthesizes
  ``rtl/`` as it stands, and sign-off compares that netlist with the RTL and with the layout.
* ``make top-eco9`` (stage ``5_11_func``, ``flow/turmerica_bf/settings_eco.tcl``) reads the
  routed ``5_10_hold`` with its extraction and the partition's hand-off views, and adds seven
  gates in the register file (``flow/turmerica_bf/settings_mend.tcl``):

  .. list-table::
     :header-rows: 1

     * - Cell
       - Type
       - Function
     * - ``settings_eco_not_start``
       - ``sg13g2_inv_1``
       - ``!shot_start``, from the GATE pin net of the sequencer's settings clock gate
     * - ``settings_eco_len``, ``settings_eco_cfg``
       - ``sg13g2_and2_1``
       - the enables of ``u_gate_shot_len`` and ``u_gate_shot_cfg`` and'ed with ``!shot_start``
     * - ``settings_eco_either``
       - ``sg13g2_or2_1``
       - ``shot_len_write | shot_cfg_write`` (the old enables)
     * - ``settings_eco_kept``
       - ``sg13g2_nor2_1``
       - ``shot_start & !orphan``
     * - ``settings_eco_refused``
       - ``sg13g2_and2_1``
       - a register write to ``SHOT_LEN`` or ``SHOT_CFG`` in the ``shot_start`` cycle
     * - ``settings_eco_error``
       - ``sg13g2_or2_1``
       - the old D of ``ack_error`` or'ed with the refusal

  A register write responds at once, and unless the access is an orphan of a bus reset it loads
  ``respond_error`` into ``ack_error``: 0 for a register write, 1 for a refused one. That is why
  the refusal joins ``ack_error``'s D through ``!orphan``; the state sequence is the same for both
  kinds.

  The same stage evens the top's clock at slow, where the repair's layout spread the top's
  registers over 0.91 ns (the plan asks 0.5 ns, release 1.2 read 0.727 ns): an
  ``sg13g2_buf_16`` ahead of the clock pin of the recombination datapath's clock gate (the
  earliest branch), the two ``sg13g2_buf_4`` of the tree ahead of the sequencer's settings clock
  gate sized to ``sg13g2_buf_16`` (the latest branch), and the delay buffer
  ``delaybuf_111_core_clk`` taken out, its loads joined to its input net. Hold is then repaired
  with the last round's margin of 0.065 ns, and the changed nets are routed with those that the
  violation report of ``5_10_hold`` names (that round's routing is bound to 24 passes). The stage
  fails if routing ends with a violation.

Trial of the gates on the placed database
-----------------------------------------

The gates were added by ``flow/turmerica_bf/eco/settings_mend_trial.tcl`` to the top's placed
database (``3_place.odb`` of this build, which has the netlist of every later stage), and
sign-off's gate-level runs were made on it through a copy of the configuration that names that
database (``runs/shot_settings/mend_gatesim.txt``): 24 of 24 passed, the sweep of ``test=shots``
serving 10 writes and refusing 6 from every start. On the same database without the gates the
runs fail ``test=shots`` from every start, as the RTL before the mend does. The same trial on
``4_cts.odb`` found every clock object that the stage edits (``sg13g2_buf_4`` at both settings
clock buffers, ``delaybuf_111_core_clk`` driven from ``delaynet_110_core_clk``).

Build from an empty folder
--------------------------

Both levels were built again from an empty build folder on a new machine of the same kind by the
flow of ``9d6ae2f`` at its default thread counts (partition 6, top 12): ``make fir-gds fir-views
fir-handoff-views``, then ``make top-gds``; the partition's sign-off, ``make copy-power`` and the
partition's checks ran beside the top's build, and sign-off's gate-level runs of the trial above
too.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock time
     - Result
   * - partition, synthesis to GDS and both view sets
     - 14:59 to 15:28 (29 min)
     -
   * - ``signoff run signoff/mode_fir.toml -j 3``
     - 15:33 to 16:53
     - **SIGNOFF PASS** ``mode_fir``, 30 groups (not applicable: frozen, rebuilt, levels,
       faults); its ``record`` group found the 17 figures of ``runs/signoff.csv`` unchanged
       (``runs/shot_settings/signoff_mode_fir.txt``)
   * - ``make copy-power``; ``make scan-fir``, ``check-layout-fir``, ``check-clock-fir``,
       ``check-views-fir``, ``fir-trunk``, ``current-fir``
     - to 16:57; to 17:19
     - PASS: ``u_fir0`` to ``u_fir3`` 44.38, 44.37, 44.43 and 44.36 mW; every check passes (2 of
       2 chains; SRAMs 0.419 to 0.424 ns ahead at fast; views within 2.3 ps)
   * - top, synthesis (of ``base_src``) to global route
     - 15:28 to 15:49
     - after repair setup -0.013 ns at slow, hold +0.057 / +0.013 ns (slow / fast), as in the
       build of the reset crossing record
   * - top, detailed route (``5_2_route``)
     - 15:49 to 17:11
     - the first pass in 26 minutes with 1 violation left, then antenna repair and the second
       pass (7 left, judged by the ECO rounds)
   * - ``5_3_eco`` to ``5_6_slew``
     - 17:11 to 18:06
     - the figures of the reset crossing record (``5_4_hold`` +0.124 / +0.051 ns; setup
       -1.445, -0.448 ns after ``5_4_eco`` and ``5_5_eco``)
   * - ``5_7_hold`` to ``5_10_hold``
     - 18:06 to 18:50
     - ``5_10_hold``: hold at fast -0.053 ns before its repair and +0.066 ns after (estimated);
       its routing left 2 violations on ``_03629_``
   * - ``5_11_func``, ``6_final``, GDS
     - 18:50 to 19:01
     - 13 cells changed (the seven gates, the clock delay buffer, two tree buffers sized, three
       hold buffers), the tree's delay buffer out (2 loads moved), 2 diodes, 39 nets routed with
       ``_03629_``, 0 violations; hold at fast +0.025 ns before and +0.066 ns after (estimated),
       setup +0.080 ns at slow
   * - ``signoff run signoff/turmerica_bf.toml -j 10 --record``
     - 19:02 to 19:32
     - **SIGNOFF PASS** ``turmerica_bf``, 30 groups (not applicable: frozen, rebuilt, faults,
       record): setup +0.080 ns at slow, hold +0.066 ns at fast (+0.132 at slow), 218.73 mW,
       static drop 0.639%, DRC 0 (1,010 s), LVS clean, gate-level runs 24 of 24, crossings 9 of
       9 (``runs/shot_settings/signoff_turmerica_bf.txt``); ``runs/signoff.csv`` takes its
       figures
   * - ``make check-clock-top``
     - 19:02
     - core_clk at slow: skew 0.693 ns (**fail** against the plan's 0.5 ns; 0.910 ns on the
       repair's layout of the flow of ``e50e044``, 0.727 ns in release 1.2), insertion 3.349 to
       4.042 ns (**fail** against 4.0 ns; the latest pins are ``u_fir2``'s); at fast skew
       0.360 ns and insertion 1.471 to 1.832 ns pass (``runs/shot_settings/check_clock_top.txt``)

The top took 3 h 33 min from synthesis to GDS here, where the reset crossing record's build of
the same stages took about seven hours; most of the difference is in detailed routing (the first
pass took 26 minutes here). Every stage before ``5_11_func`` read the figures of that record.

Own checks
----------

On these layouts, after sign-off (``runs/shot_settings/own_checks.txt``; ``make handoff`` wrote the
hand-off set first):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-layout-top``
     - pass: utilization 40.1% at the floorplan (49.0% final), keep-out 756.0 x 347.8 um
   * - ``make top-trunk``, ``make scan-top``, ``make power-window``
     - pass: trunk at twice the width and spacing; 13 of 13 chains; both windows
   * - ``make current-top``
     - pass, worst judged 0.493 of the limit (a Metal1 strap of VDD)
   * - ``make check-grid-merged`` (after ``make copy-power``)
     - pass: worst 0.468 of the limit; drop 0.84% (VDD, ``u_fir2``) and 0.79% (VSS, ``u_fir2``)
       at 1.25 times peak, 215.7 mW in all
   * - ``make flat-timing``
     - pass: setup +0.080 ns at slow, hold +0.059 ns at fast (inside a partition, +0.058 ns
       alone; the top alone +0.066 ns); across the boundary +0.949 ns setup at slow, +0.108 ns
       hold at fast
   * - ``scripts/tm2_spacing.py``
     - pass: 0 edge pairs under 5 um
   * - ``make handoff-reports``
     - pass
   * - ``tests/four_state_reset.sh``
     - pass
   * - ``make check-clock-top``
     - **fail**, listed: skew 0.693 ns and insertion up to 4.042 ns at slow (see above)
   * - ``make check-views-top``
     - **fail**: the func/bist views of every corner give ``s_axi_rvalid`` and ``s_axi_bvalid``
       more hold slack than the layout, by up to 0.348 ns at slow (layout 0.533 ns, view
       0.881 ns on ``s_axi_rvalid`` falling), 0.198 ns at typical and 0.112 ns at fast; the
       shift views by up to 0.035 ns. Every other figure of the views is within 10 ps. These two
       outputs are, since the reset crossing repair, the valid registers masked by a reset
       synchronizer on ``bus_clk`` (``u_axi.u_response_reset``); release 1.2's views, from the
       RTL before the repair, passed. The cause in the view writer (``flow/scripts/timing_view.tcl``)
       is not traced yet, so the hand-off views of this release are optimistic in the minimum
       delay of these two outputs.

The partition's checks (``make scan-fir``, ``check-layout-fir``, ``check-clock-fir``,
``check-views-fir``, ``fir-trunk``, ``current-fir``) and ``make copy-power`` passed as listed above.
