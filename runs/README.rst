Turmerica-BF runs
=================

One row per run that decided something. Setup and hold are at the slow corner in the ``func``
mode unless noted, with 5% derates and the specification's uncertainty. Placement rows use ideal
clocks. The record of each run is the ``.rst`` file named in the last column.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``mode_fir``, repair_design only
     - placement
     - -0.721
     - -83.9
     - -0.430
     - not run
     - not run
     - 55%
     - mode_fir_placement
   * - ``mode_fir``, no buffering move in repair_timing
     - placement
     - +0.167
     - 0
     - -0.501
     - 0 (trial)
     - not run
     - 55%
     - mode_fir_placement
   * - ``mode_fir``, lane fences
     - placement
     - +0.296
     - 0
     - -0.558 (before the clock tree)
     - 0 (trial)
     - not run
     - 54.7% of 1,066,907 um2
     - mode_fir_placement
   * - grid study, partition alone
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 0.054% drop
     - grid_study
   * - grid study, top as built
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 2.51% / 3.09% drop
     - grid_study
   * - grid study, stand-in top with the proposed grid
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 0.69% / 0.70% drop
     - grid_study

   * - ``mode_fir``, rebuilt with the shared tree and routing scripts, whole sign-off
     - sign-off
     - -0.121 (recovery)
     - -1.454
     - +0.042 (fast)
     - 0
     - 0
     - 57.4%
     - mode_fir_signoff
   * - ``turmerica_bf``, 50%, stacks of 73 cuts
     - global route, stopped
     - -0.943 (after the tree)
     - -22.3
     - -0.534 (fast)
     - not finished
     - not run
     - 58.3% placed
     - turmerica_bf_routing
   * - ``turmerica_bf``, 42%, stacks of 73 cuts
     - global route
     - -4.621 (routed, before repair)
     - -189.6
     - -1.042 (fast)
     - 11,464
     - not run
     - 
     - turmerica_bf_routing
   * - ``turmerica_bf``, 42%, stacks of 24 cuts
     - global route
     - -2.982 (routed, before repair)
     - -69.7
     - -0.958 (fast)
     - 2,136
     - not run
     - 
     - turmerica_bf_routing
   * - ``turmerica_bf``, 34%, narrower keep-out, registers at the band, routability-driven placement
     - global route
     - -0.724 (routed, before repair); -0.256 after repair
     - -9.6; -0.44 after repair
     - -0.977 (fast, flow); +0.015 with the fast corner alone
     - 2,770
     - not run
     - 52% placed
     - turmerica_bf_routing
   * - ``turmerica_bf``, 34%, cells kept out of the strips beside the western pin corners
     - global route, stopped in repair
     - -2.679 (routed, before repair)
     - -39.9
     - -1.057 (fast, flow)
     - 8,069
     - not run
     - 
     - turmerica_bf_routing
   * - ``turmerica_bf``, 34%, detailed routing of the 2,770-overflow route
     - detailed route, stopped after 6 of 24 passes
     - 
     - 
     - 
     - 2,770
     - 2,488 (2,312 shorts)
     - 
     - turmerica_bf_routing
   * - ``turmerica_bf``, 34%, weight tables held east of the keep-out
     - global route
     - -0.659 (routed, before repair); -0.132 after repair
     - -13.6; -1.6 after repair
     - -1.454 (fast, flow); -0.031 with the fast corner alone
     - 867
     - not run
     - 
     - turmerica_bf_routing
   * - ``turmerica_bf``, 34%, weight tables held, 40 overflow iterations
     - detailed route, final, GDS
     - -1.711 (routed, before repair); -0.209 after repair; -1.236 extracted
     - -78.2; -1.2 after repair; -21.8 extracted
     - -1.188 (fast, flow)
     - 0
     - 0 after 23 passes, 1 antenna net
     - 82% of the core with the partitions
     - turmerica_bf_routing
   * - ``turmerica_bf``, the same layout, sign-off of every group but DRC (layout of ``eccd680``; PARTIAL, 24 pass, 5 open)
     - sign-off
     - -1.887 (slow)
     - -74.9
     - -0.086 (fast); shift -2.268 (removal)
     - 0
     - not run; LVS clean
     - 827,020 um2 of cells
     - turmerica_bf_signoff
   * - ``turmerica_bf``, repair ECO on the routed database
     - ECO, not used
     - -6.240 (flow extraction)
     - -64.2
     - -0.756 (fast, flow)
     - 
     - 0, 19 antenna nets
     - 
     - turmerica_bf_routing
   * - ``mode_fir``, parasitics by corner, ECO stage (no change needed)
     - sign-off
     - +0.450
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 331,331 um2 of cells
     - mode_fir_signoff
   * - ``turmerica_bf``, parasitics by corner, clock loads buffered, ECO stage
     - sign-off
     - -0.471
     - -3.885
     - -0.009 (shift, fast)
     - 0
     - 0, DRC clean
     - 841,941 um2 of cells
     - turmerica_bf_closure
   * - ``turmerica_bf``, second and third ECO rounds (hold in shift at 0.02 ns, setup with estimates at 1.3 times)
     - sign-off (PASS, 30 groups)
     - +0.118
     - 0
     - +0.019 (fast, every mode); -0.011 flat (shift)
     - 0
     - 0, DRC clean
     - 842,745 um2 of cells
     - turmerica_bf_closure
   * - ``turmerica_bf``, the same rounds with the hold round at 0.05 ns
     - sign-off (PASS, 30 groups)
     - +0.106
     - 0
     - +0.035 (fast); +0.035 flat
     - 0
     - 0, DRC clean
     - 843,219 um2 of cells
     - turmerica_bf_closure
   * - both levels, ``make signoff`` from a clean clone of ``bd045d1``
     - sign-off (partition PASS, top OPEN as committed)
     - +0.450 / -0.471
     - 
     - +0.036 / -0.009
     - 0
     - 0, DRC clean
     - the committed layouts, byte for byte
     - clean_build
   * - ``turmerica_bf``, timing and macros on the partition's hand-off views
     - sign-off groups (9 of 9 pass)
     - +0.106
     - 0
     - +0.035 (fast)
     - not run
     - not run
     - unchanged
     - turmerica_bf_views
   * - ``turmerica_bf``, clock tree stage with the balanced tree and the flow constraints on
       ``core_clk`` (trial on the committed placement)
     - clock tree
     - +0.236
     - 0
     - +0.040 (fast)
     - not run
     - not run
     - 819,740 um2 of cells, 804 hold buffers
     - clock_tree_balance, repair_per_corner
   * - ``mode_fir``, built again by the flow of ``4bbb275`` (balanced clock tree)
     - routed, flow's extraction (not signed off)
     - +0.498
     - 0
     - +0.055 (fast)
     - 0
     - not run
     - 58%
     - clock_tree_balance
   * - both levels, sign-off again with the bench's pattern fault and the partition's hand-off views
     - sign-off (partition PASS; top 27 groups pass, ``drc``, ``lvs``, ``levels`` open by run order)
     - +0.450 / +0.106
     - 0
     - +0.036 / +0.035
     - 0
     - partition 0; top open
     - the signed-off layouts
     - signoff_rerun
   * - both levels built by the flow of ``31c027c`` (balanced clock tree; slew ECO at the top)
     - sign-off (PASS at both levels)
     - +0.487 / +0.182
     - 0
     - +0.055 / +0.034
     - 0
     - 0 at both levels
     - 331,217 / 840,209 um2 of cells; 110 / 1,512 hold buffers
     - signoff_rebuild
   * - ``turmerica_bf``, clock tree stage with the repair constraints (attempt 4, trial on the
       committed placement, 4 threads)
     - clock tree
     - +0.132
     - 0
     - +0.033 (fast)
     - not run
     - not run
     - 814,876 um2 of cells, 602 hold buffers
     - repair_per_corner
   * - ``turmerica_bf``, global-route stage on it (same trial)
     - global route
     - +0.126
     - 0
     - -0.011 (fast)
     - 0
     - not run
     - 830,130 um2 of cells, 963 hold buffers
     - repair_per_corner
   * - ``turmerica_bf`` built by the flow of ``0a332fb`` (repair per corner)
     - sign-off (FAIL: ``electrical``, one output 311.5 fF against 300 fF at slow)
     - +0.067
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 833,038 um2 of cells, 999 hold buffers
     - signoff_repair
   * - both levels, the top built by the flow of ``cd18dac`` (capacitance in the slew ECO)
     - sign-off (PASS at both levels)
     - +0.487 / +0.064
     - 0
     - +0.055 / +0.047
     - 0
     - 0 at both levels
     - 331,217 / 833,040 um2 of cells; 110 / 999 hold buffers
     - signoff_repair
   * - ``turmerica_bf`` at 3,144.96 um, plain (trial, 4 threads)
     - global route, stage failed (DPL-0036 on repair's wire buffers)
     - -5.155 (routed, before repair)
     - -1,218.9
     - 
     - 0 after 26 iterations
     - not run
     - 39.6% at the floorplan, 771 hold buffers at the tree
     - area_recovery
   * - ``turmerica_bf`` at 3,094.56 um, plain (trial)
     - global route, stage failed (DPL-0036)
     - -7.190 (routed, before repair)
     - 
     - 
     - 347 after 40 iterations
     - not run
     - 45.0% at the floorplan
     - area_recovery
   * - ``turmerica_bf`` at 3,044.16 um, plain (trial)
     - global route, stopped with overflow left after 40 iterations
     - 
     - 
     - 
     - not cleared
     - not run
     - 52.1% at the floorplan
     - area_recovery
   * - ``turmerica_bf`` at 3,144.96 um, guards to the die edge (trial)
     - global route
     - -2.730 before repair; -0.041 after
     - -130.8
     - -0.171 (fast, flow)
     - 0 after 34 iterations; congestion in the incremental route
     - not run
     - 
     - area_recovery
   * - ``turmerica_bf`` at 3,144.96 um, guards to the die edge, strips empty (trial)
     - global route
     - -0.777 before repair; +0.040 after
     - -17.3
     - +0.009 (fast, flow)
     - 0 after 17 iterations
     - not run
     - 892 hold buffers at the tree
     - area_recovery
   * - both levels, the top at 3,144.96 um (flow of ``06bd73a``)
     - sign-off (PASS at both levels)
     - +0.487 / +0.112
     - 0
     - +0.055 / +0.055
     - 0
     - 0 at both levels
     - 331,217 / 859,004 um2 of cells; 110 / 1,468 hold buffers
     - signoff_area, area_recovery
   * - both levels, ``make signoff`` from a clean clone of ``5310b0c`` (release 1.2)
     - sign-off (SIGNOFF PASS at both levels, ``check-clock-top`` failing as listed)
     - +0.112
     - 0
     - +0.055 (fast)
     - 0
     - 0, DRC clean
     - the signed-off layouts byte for byte from the routed stage on (the clock tree stage's
       database differs in one buffer's orientation)
     - clean_build
   * - both levels, release 1.2's layouts signed off again with the power window at full taps
     - sign-off (SIGNOFF PASS at both levels)
     - +0.112
     - 0
     - +0.055 (fast)
     - 0
     - 0, DRC clean
     - unchanged; power 49.38 mW (partition) and 243.16 mW (top)
     - power_recovery
   * - ``mode_fir``, clock tree stage on release 1.2's placement, tree from buf_8 with buf_4 leaves
     - clock tree
     - +0.345
     - 0
     - +0.053 (fast)
     - not run
     - not run
     - 597,102 um2 (611,383 before)
     - power_recovery
   * - ``turmerica_bf``, clock tree stage on release 1.2's placement, buf_4 leaves
     - clock tree
     - -0.031
     - -0.031
     - +0.009 (fast)
     - not run
     - not run
     - 5,445,728 um2 (5,482,497 before)
     - power_recovery
   * - ``mode_fir``, attempt 1: smaller clock tree, rebuilt and signed off
     - sign-off (every group but ``record``)
     - +0.512
     - 0
     - +0.058 (fast)
     - 0
     - 0, DRC clean
     - 315,493 um2 of cells; 45.14 mW
     - power_recovery
   * - ``turmerica_bf``, attempt 1 on the new partition views, map fence free
     - clock tree (stopped)
     - -2.349
     - -35.0
     - +0.045 (fast)
     - not run
     - not run
     - 22 BIST registers scattered, -1.763 ns after placement
     - power_recovery
   * - ``turmerica_bf``, attempt 1 with the map fence held
     - clock tree (routing under way)
     - +0.065
     - 0
     - +0.048 (fast)
     - not run
     - not run
     - 5,436,901 um2 (design area)
     - power_recovery
   * - ``mode_fir``, sign-off on the flow of ``9d6ae2f`` from an empty folder
     - sign-off (SIGNOFF PASS)
     - +0.512
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 315,493 um2 of cells
     - shot_settings
   * - ``turmerica_bf``, reset crossing repair and shot settings mend (``5_11_func``)
     - sign-off (SIGNOFF PASS)
     - +0.080
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 820,082 um2 of cells
     - shot_settings
   * - ``mode_fir``, sign-off on the flow of ``adc4c87`` from an empty folder (views with earliest
       arrivals)
     - sign-off (SIGNOFF PASS)
     - +0.512
     - 0
     - +0.058 (fast)
     - 0
     - 0
     - 315,493 um2 of cells
     - timing_views_earliest
   * - both levels, ``make signoff`` from a clean clone of ``b9a22a2`` (release 1.4: the top lane
       builds the netlist that the top's sign-off reads; views with earliest arrivals)
     - sign-off (SIGNOFF PASS at both levels); every own check passes but the listed
       ``check-clock-top``; ``check-views-top`` passes
     - +0.512 (partition), +0.080 (top)
     - 0
     - +0.058 (partition, fast), +0.066 (top, fast)
     - 0
     - 0
     - 315,493 and 820,082 um2 of cells
     - clean_build

Bench and mutants (``signoff run --only lock,design,bench,mutants``, commit ``f8782c2``):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all modules
     - Mutants, control
   * - ``turmerica_bf``
     - 12 of 12 runs pass, ``bench_instant_cycles`` = 256
     - pass
     - pass
   * - ``mode_fir`` (tested in the top's bench)
     - 12 of 12 runs pass
     - 25 of 30 caught (85% needed), open (commit ``ba9c97e``); 27 of 30 with the mode switch
       check and the partition run inside the bench (commit ``68c392e``)
     - 18 of 20, pass
