Turmerica-BF integration notes
==============================

Turmerica-BF is delivered as one hardened block, ``turmerica_bf``, that holds its four filter
partitions and all 18 SRAMs. The chip sees a rectangle of 3,144.96 x 2,097.90 um with signal pins
on the west and south edges and supply taps on the north edge. This page says what the chip must
provide around it. The ports and registers are specified in the Turmerica-BF interface
specification, and the floorplan and its derivation in the Turmerica-BF design plan.

Hand-off set
------------

``make handoff`` gathers the views of both levels from their final databases into
``build/handoff``, and ``make handoff-reports`` adds the IR and EM reports of the sign-off runs
(``make signoff`` runs both).

.. list-table::
   :header-rows: 1

   * - Files
     - Notes
   * - ``turmerica_bf.gds``, ``mode_fir.gds``
     - the whole block, partitions and SRAMs included; the partition alone
   * - ``turmerica_bf.lef``, ``mode_fir.lef``
     - abstracts: the block's pins on Metal2 to Metal4 (signals) and TopMetal2 (supply), the
       keep-out open above TopMetal1; the partition's supply pins on TopMetal1
   * - ``turmerica_bf_{slow,typ,fast}.lib``, ``mode_fir_{slow,typ,fast}.lib``
     - one Liberty view per corner for the block and for the partition in the ``func`` and
       ``bist`` modes, as described below
   * - ``turmerica_bf_shift_{slow,typ,fast}.lib``, ``mode_fir_shift_{slow,typ,fast}.lib``
     - the same for scan shift
   * - ``turmerica_bf.v``, ``mode_fir.v``
     - the final netlists without physical cells, for timing and simulation; the top's holds the
       partition as a module of its own
   * - ``turmerica_bf_physical.v``, ``mode_fir_physical.v``
     - the same with the fill cells and the supply connections, for LVS
   * - ``turmerica_bf_<corner>.spef``, ``mode_fir_<corner>.spef``
     - per corner, for the top and for the partition (read the partition's with ``-path`` for each
       instance); the slow corner carries 1.12 times the nominal capacitance and the fast 0.88
       times
   * - ``sdc/turmerica_bf_{func,bist,shift}.sdc``, ``sdc/mode_fir_{func,bist,shift}.sdc``
     - one file per mode, written out whole by OpenSTA's ``write_sdc`` on the final layout: each
       port budget stands against the register that the budget procedure picked there
       (``-reference_pin``), so the files need no other script
   * - ``sdc/source/``
     - the constraint sources of both levels, as the flow and the sign-off read them; their port
       budgets come from the sign-off command's budget procedure. The top's ``repair.sdc`` is
       read only by the flow's repair stages: it finds the bus registers through the OpenROAD
       database and does not load in OpenSTA alone, and no mode of the chip's timing uses it
   * - ``reports/turmerica_bf_em.rpt``, ``reports/mode_fir_em.rpt``
     - current density of every supply strap and via of each level on the currents of its
       sign-off run's static analysis, at 1.25 times, against 0.6 of the technology LEF's DC
       limit: the worst strap or via on every layer for each rail
   * - ``reports/turmerica_bf_ir.rpt``, ``reports/mode_fir_ir.rpt``
     - the static drop of each level from its sign-off run, with the workload power it was
       computed at
   * - ``reports/tap_currents.rpt``
     - the current of each of the ten supply taps from the merged grid's solve, at the workload
       and at 1.25 times (see Supply below)
   * - ``reports/merged_grid.rpt``
     - both levels' grids solved together, each partition's own routed grid in place, at 1.25
       times the workload current: the worst strap and via on every layer of each level for each
       rail, and the drop of both levels together (see Supply below)

Timing views
------------

Each Liberty view models ``turmerica_bf`` as one cell at one corner. It is written by OpenSTA's
``write_timing_model`` from the final netlist and its extracted parasitics, in a session that
holds only that corner's libraries, so that the fast view carries fast delays. The four
partitions are read there through their own views, which are made the same way from the
partition's layout and are handed off with the block's, for timing the block's netlist with the
partition as a cell.

.. list-table::
   :header-rows: 1

   * - Corner
     - Views
     - Conditions
     - Parasitics
   * - slow
     - ``turmerica_bf_slow.lib``, ``mode_fir_slow.lib``
     - 1.08 V, 125 C
     - 1.12 times the nominal capacitance
   * - typical
     - ``turmerica_bf_typ.lib``, ``mode_fir_typ.lib``
     - 1.20 V, 25 C
     - nominal
   * - fast
     - ``turmerica_bf_fast.lib``, ``mode_fir_fast.lib``
     - 1.32 V, -40 C
     - 0.88 times the nominal capacitance

There are two views at each corner, one for the functional and BIST modes and one for scan shift:

.. list-table::
   :header-rows: 1

   * - Chip mode
     - Views
     - Written from
   * - ``func``, ``bist``
     - ``turmerica_bf_<corner>.lib``, ``mode_fir_<corner>.lib``
     - the implementation constraints: ``test_mode`` at 0, ``scan_en`` and every SRAM's
       ``A_BIST_EN`` free, at the functional periods, so ``scan_en`` is timed in one core cycle,
       which is stricter than the shift clock needs
   * - ``shift``
     - ``turmerica_bf_shift_<corner>.lib``, ``mode_fir_shift_<corner>.lib``
     - the ``shift`` constraints: ``test_mode`` and ``scan_en`` at 1, the reset ports held high,
       both clocks at 20 MHz

The shift views have the same cell name and pins as the others, so the chip swaps the library
and keeps its netlist. In the block's shift views ``test_mode``, ``scan_en`` and the three reset
ports carry no arcs, since the shift constraints hold them at 1. The top's shift views are
written with the partitions read through the partition's shift views, in which ``rst_core_n``
is timed as a ``clk_core`` input.

Input transitions
~~~~~~~~~~~~~~~~~

The check arcs depend on the edges that the chip brings to the pins. A slow data edge delays the
block's first stage, and a slow clock edge delays the block's whole clock tree, which moves every
check and every output by about the same amount. Every view therefore states a ``max_transition`` on
each input and clock pin, and the chip must keep its edges within it:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - ``max_transition``
     - Table points (ns)
   * - ``turmerica_bf``
     - every data input
     - 0.4 ns
     - 0.01, 0.15, 0.4
   * - ``turmerica_bf``
     - ``clk_core``, ``clk_acq``
     - 0.2 ns
     - 0.01, 0.2
   * - ``mode_fir``
     - every data input
     - 2.5 ns
     - 0.01, 0.4, 1.2, 2.5
   * - ``mode_fir``
     - ``clk_core``
     - 0.2 ns
     - 0.01, 0.1, 0.2

The block's limits are what a chip's drivers and clock tree can be expected to give. The
partition's come from what the top gives it in place: at slow, the top's routed drivers bring up
to 2.17 ns to the partitions' data pins (372 of 428 over 0.3 ns), under the kit's own limit of
2.5 ns, and the trunk brings 0.07 ns to their clock pins. Beyond a limit the tables are
extrapolated and no check covers them.

A view holds:

- the clock-to-output arcs, as tables over the clock pin's transition and the output load,
  without on-chip variation. The chip's own 5% derate (``set_timing_derate -cell_delay``,
  early 0.95 and late 1.05) applies to them as to any cell and then gives the layout's derated
  figure. At slow a clock edge of 0.2 ns instead of 0.01 ns makes every output 0.09 to 0.10 ns
  later, at both levels. Each arc gives the output's latest arrival. Where its earliest arrival
  is shorter, as at ``s_axi_rvalid`` and ``s_axi_bvalid``, which have two launching registers, the
  pin has a second timing group for each output transition with the earliest arrival, marked
  ``min_delay_flag : true``. A reader that takes the worst of parallel arcs, as OpenSTA does,
  uses it for hold and the first group for setup.
- the setup and hold of every input against ``clk_core`` or ``clk_acq``, as tables over the
  input pin's own transition and the clock pin's. Each point of a table is a timing run of its
  own on the layout, with ``set_input_transition`` at that point on every input and clock pin.
  The values carry the 5% of the block's own data path and clock tree, because a
  ``-cell_delay`` derate in the chip does not reach check arcs. The chip must therefore set no
  ``-cell_check`` derate on this cell. For example, in the partition at slow a 2.5 ns edge at a
  data input adds 0.47 to 0.75 ns to its setup and takes 0.36 to 0.68 ns from its hold, and a
  0.2 ns clock edge takes 0.09 ns from every setup and adds 0.10 ns to every hold.
- the reset bound. ``rst_core_n``, ``rst_bus_n`` and ``rst_acq_n`` are asynchronous and bounded
  inside to 7.5 ns from the port to the first synchronizer stage, without the clock tree. Each
  has a setup arc that holds the wire and that stage's own check (0.51 ns for ``rst_core_n`` at
  slow with ideal edges) and no hold arc. The chip meets the bound with ``set_max_delay 7.5
  -ignore_clock_latency`` from its reset source to the pin, as the block's own SDC bounds it
  from the port, or by timing the reset as a ``clk_core`` input, which is stricter by the
  block's clock insertion (about 3.3 ns at slow). The shift views have no such bound.
- ``VDD`` and ``VSS`` as pg_pins, on a voltage map of the corner.
- the insertion delay of ``clk_core`` and ``clk_acq`` as clock tree path arcs, as tables over the
  clock pin's transition.

A view leaves out:

- ``bus_clk``. The AXI ports' arcs are against ``clk_core``, since a timing model has no arcs for
  a clock made inside the block. The AXI paths have two ``clk_core`` cycles (the ``bus_phase``
  rule below), which the chip's constraints must state as a multicycle path.
- the input driving cell and the output load, which are the chip's. The transition that the
  chip's driver gives at a pin enters through the tables.
- any on-chip variation other than 5%. A chip that derates differently gets its own figure on
  the output arcs but the block's 5% in the checks.

``make check-views-top`` and ``make check-views-fir`` time each view, at each corner, in a
wrapper under the layout's own constraints and derates, and compare the worst setup and hold
slack of every port, inputs and outputs, with the layout's. Each port is timed with an ideal edge
and then with the clock pins and the data inputs each at 0.01 ns or at their
``max_transition``, in all four combinations. The limit is 10 ps a figure. On the views of the
current layouts every figure at these points lies within 2.0 ps of the layout's in the partition
and within 4.7 ps in the block, in both modes and at every corner. Between the points the views
interpolate. With both transitions at half their limit the partition's views lie within 4.1 ps
of the layout, and the block's within 9.7 ps but for four setup figures of ``s_axi_rvalid`` and
``s_axi_bvalid`` in the func/bist views at typical, which lie 10.4 to 11.0 ps from it; the
block's input axis has a point at 0.15 ns between its ends. The check reports that condition
without judging it.

Clocks
------

``clk_core`` (133 MHz) and ``clk_acq`` (20 MHz) are independent inputs. ``clk_acq`` may have any
phase and a frequency up to 20 MHz, and may stop between beats while no reset is held. A shot in
progress then waits and finishes once the clock and the beats return. The bus clock is made
inside from ``clk_core``, and the chip never supplies it. An AXI master in the chip must run on
``clk_core`` and use the ``bus_phase`` output as its clock enable, as the interface specification
describes. A master on a divider of its own would be out of phase with the slave after about half
of all resets.

Both clocks must run while a reset is held, because the core and bus resets are synchronized in
assertion as well as release and each side of the acquisition FIFO learns of a reset of the
other through a synchronizer.

Resets and start-up
-------------------

Each reset must be held low for at least the minimum length given in the interface
specification (section Resets), which depends on the ``clk_acq`` frequency. The resets may be
applied in any order and may overlap. After power-up the chip must:

1. release ``rst_core_n``, ``rst_bus_n`` and ``rst_acq_n``;
2. run BIST if wanted (``BIST_CTRL.START``), then wait for ``IRQ_STATUS.BIST_DONE``;
3. load the coefficients, gains, tables and mode definitions;
4. clear the map (``CTRL.CLEAR``) and wait for ``STATUS.CLEAR_BUSY`` to fall;
5. set ``SHOT_LEN`` and ``SHOT_CFG``, enable the interrupts it wants, and start shots on
   ``shot_trig``.

BIST overwrites every macro, so steps 3 and 4 follow every BIST run. A core reset alone clears the
tables and the configuration but keeps the coefficients and the map.

Port timing
-----------

The budgets below are outside delays from the mean clock arrival at the block's port registers.
The chip must meet them on its side of the boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``s_axi_*``
     - ``bus_clk`` (phase on ``bus_phase``)
     - 7.5 ns
     - 6.8 ns
   * - ``acq_*``
     - ``clk_acq``
     - 20 ns
     - 20 ns
   * - ``shot_trig``, ``irq``
     - ``clk_core``
     - 2.6 ns
     - 3.0 ns
   * - ``bus_phase``, ``scan_*``, ``test_mode``
     - ``clk_core``
     - 2.6 ns
     - 3.0 ns

The inputs are characterised with an ``sg13g2_buf_4`` driver and the outputs with a 20 fF load.

Floorplan constraints
---------------------

The keep-out for the temperature sensor and the process monitor lies in the horizontal band of
the top, with its centre a third of the way in from the west edge: (690.48, 876.96) to
(1,446.48, 1,224.72) um from the block's lower-left corner. It holds no cells and no wiring below
TopMetal2, and the chip may route over it only on TopMetal2. The supply enters through five VDD
and five VSS taps on TopMetal2 on the north edge, which must face the chip's core ring. The 197
acquisition pins are on the west edge, at y = 884.52 to 1,213.80 um, and the 148 AXI, shot
control, clock, reset and test pins on the south edge, at x = 1,513.44 to 1,654.56 um, under the
vertical spine.

Supply
------

The block takes ``VDD`` (1.2 V) and ``VSS`` only through its ten TopMetal2 taps on the north edge,
each 40 um wide and 20 um deep at the die edge (y 2,077.90 to 2,097.90 um). Peak power is the
workload's sustained run at full taps, 240.0 mW at the typical corner with each partition copy at
its own power. Each tap's current at 1.25 times that power, from the
merged grid's solve of both levels (``scripts/tap_currents.py``, ``reports/tap_currents.rpt`` of
the hand-off set):

.. list-table::
   :header-rows: 1

   * - Net
     - Tap centre, x (um)
     - Current at 1.25 times peak (mA)
   * - ``VDD``
     - 312.48
     - 46.5
   * - ``VDD``
     - 917.28
     - 52.1
   * - ``VDD``
     - 1,622.88
     - 56.1
   * - ``VDD``
     - 2,227.68
     - 48.8
   * - ``VDD``
     - 2,832.48
     - 50.4
   * - ``VSS``
     - 362.88
     - 50.4
   * - ``VSS``
     - 967.68
     - 49.1
   * - ``VSS``
     - 1,572.48
     - 44.5
   * - ``VSS``
     - 2,177.28
     - 48.2
   * - ``VSS``
     - 2,782.08
     - 54.1

The block draws 250.0 mA on each net at that power, 44.5 to 56.1 mA a tap. From the taps the static
drop through both levels is 0.97% on ``VDD`` and 0.86% on ``VSS`` at that power, worst in
``u_fir2``, so of the specification's 2% the block uses 0.97% and leaves 1.03% to the chip's grid
up to the taps. Every strap and via of both levels stays within 0.506 of 60% of the technology
LEF's DC limit at that current (``make check-grid-merged``, ``runs/power_recovery.rst``).

Test
----

There are 13 scan chains, one per ``scan_in`` and ``scan_out`` bit. Chains 0 to 7 are in the
partitions (two each), chains 8 to 11 in the top's core domain and chain 12 in the acquisition
domain. In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at up to 20 MHz.
``test_mode`` bypasses the reset synchronizers and holds every SRAM enable low, so shifting never
writes a macro. Memory BIST is run from the AXI registers and needs no test pin.

Caveats
-------

What the chip should know that the views and reports above do not show by themselves (the
figures are from the sign-off runs and own checks of the layouts in ``runs/signoff_area.rst``):

- The Liberty views of ``func`` and ``bist`` are not those of ``shift``. A chip that times scan
  shift with the block as a cell must read the ``shift`` views (Timing views above).
- The views hold for edges up to each pin's ``max_transition``, 0.4 ns at the block's data
  inputs and 0.2 ns at its clock pins. A clock edge of 0.2 ns makes every output about 0.1 ns
  later at slow than an ideal one. Halfway along both ranges the block's views lie within 8.6 ps
  of its layout (Timing views above).
- Timed flat, with every partition from its own netlist and SPEF, each endpoint group reads at
  least what its level alone reads: setup +0.112 ns at slow at the top's endpoints, as in the
  top's sign-off with the partition's views, and +0.817 ns on paths across the partitions'
  boundary; hold +0.055 ns at fast (+0.086 ns across the boundary).
- The clock skew over the top's registers is 0.727 ns at slow against the design plan's 0.5 ns
  (0.331 ns at fast), and the insertion reaches 4.322 ns at slow against the plan's 4.0 ns. Both
  are figures of the plan, not of sign-off, which passes its own clock checks, and the block's
  timing is signed off with them.
- The IR and EM figures are static, at the typical corner, over the workload's sustained run at
  full taps (the last 129 instants of its shot), with each partition copy at its own power (48.57
  to 48.65 mW) in the merged grid and 49.38 mW in each level's sign-off.
