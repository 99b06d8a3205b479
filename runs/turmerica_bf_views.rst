turmerica_bf timing views against the layout
=============================================

``make check-views-top`` (``scripts/check_timing_views.tcl``) times each corner twice, in sessions
of their own: first the routed layout (``6_final.v`` with the corner's SPEF) under the views'
constraints, then the corner's Liberty view in a wrapper that ties every pin to a port of the same
name. The views' constraints count the port budgets from the register nearest the clock's mean
arrival, which the wrapper does not have, so the layout session writes its constraints back out
and the wrapper reads them with each reference pin replaced by that pin's arrival in the layout.
Commands that start or end only inside the block are dropped and listed. The check then compares
each port's worst setup and hold slack, rise and fall, and fails on any figure more than 10 ps
apart, on a layout figure without an arc in the view, or on a view older than the layout. A run of
all three corners takes about 5 minutes.

First run, on the views of the layout of commit ``187d527``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst difference (ns)
     - Figures over 10 ps
     - Outputs, view minus layout (ns)
   * - slow
     - 3.497 (``rst_bus_n``)
     - 1,329 of 1,329
     - -0.030 to +0.027
   * - typ
     - 2.286
     - 1,329
     - -0.019 to +0.017
   * - fast
     - 1.630
     - 1,244
     - -0.013 to +0.012

The outputs were 23 to 30 ps late at slow because the model had counted the 20 fF output load of
the constraints once in its base delays and again in its load tables. The views are now written
without ``set_load``, and the outputs match within 0.4 ps at every corner.

Second run, with those views:

::

  note: from ports, setup: 557 figures, view minus layout +0.0454 to +3.4970 ns, 557 over 0.010 ns
  note: from ports, hold: 552 figures, view minus layout +0.0414 to +0.3390 ns, 552 over 0.010 ns
  note: to ports, setup: 110 figures, view minus layout -0.0001 to +0.0001 ns, 0 over 0.010 ns
  note: to ports, hold: 110 figures, view minus layout -0.0001 to +0.0004 ns, 0 over 0.010 ns
  FAIL: slow: worst slack difference 3.4970 ns over 1329 figures, 1109 over (limit <= 0.010 ns)

Two causes remain, and the check fails on both at every corner. ``write_timing_model`` leaves the
5% derates out, so every input arc is optimistic by the derates' share of its internal path and
clock tree (at slow up to 0.34 ns in hold and 0.53 ns in setup, ``scan_en`` the largest; at fast
0.17 and 0.21 ns). Timed without derates in both sessions, every input figure matched exactly.
The reset ports' bound (``set_max_delay 7.5 -ignore_clock_latency`` from the port) becomes a setup
arc with the clock tree taken off, 3.50 ns optimistic for ``rst_bus_n`` and ``rst_core_n`` and
0.62 ns for ``rst_acq_n``. The integration notes give the allowance and the reset bound to the
chip until the views carry them. The views also declare ``VDD`` and ``VSS`` as signal inputs.

The check was seen to fail on a bad input: the fast corner timed against the slow view
(``VIEWS_LIB=build/turmerica_bf/turmerica_bf_slow.lib CORNER=fast``):

::

  FAIL: fast: worst slack difference 7.2549 ns over 1329 figures, 1226 over (limit <= 0.010 ns)
  note:   scan_en setup rise: layout -1.0612 ns, view -8.3162 ns, difference -7.2549 ns (worst path u_fir3/scan_en)

and pointed at the partition's view it stops at once, since that file is older than the layout.
The partition's own views are written from constraints with the same 20 fF output load; this
check has not been run on them.

Views with the variation in their checks
----------------------------------------

The top's views are now written by ``flow/scripts/timing_view.tcl`` (``make top-timing-views``,
part of ``make handoff``). It lets ``write_timing_model`` write the model, then finds every check
arc again on the layout with the derates in place, by the writer's own rule: the largest data
delay minus clock latency plus the register's check for setup, and the reverse for hold, over
all endpoints of each clock edge. The same search without derates must give the writer's value
within 1 ps, which it does for all 1,109 arcs. The delay arcs stay as written, because a parent's
``-cell_delay`` derate reaches them, while a check arc is reached only by ``-cell_check``, which
the chip must not set on this cell. For a port whose ``set_max_delay -ignore_clock_latency``
bound starts at the port, the arc is the bound's own path and check without the clock tree, so
the chip meets it with the same bound to the pin. ``VDD`` and ``VSS`` become pg_pins on a voltage
map of the corner. The layout is now timed on the partition's hand-off views
(``runs/mode_fir_views.rst``), whose checks carry the partition's own variation.

::

  1109 check arcs replaced, supplies VDD VSS as pg_pins
  note: hold arcs, derated minus written: +0.0414 to +0.3390 ns (largest scan_en clk_core min rise fall)
  note: setup arcs, derated minus written: +0.0454 to +3.4970 ns (largest rst_bus_n clk_core max rise rise)
  note: rst_bus_n clk_core max rise rise bound 7.500000 ns: arc 0.47850 ns, written -3.01854 ns
  note: rst_core_n clk_core max rise rise bound 7.500000 ns: arc 0.52340 ns, written -2.95356 ns
  note: rst_acq_n clk_acq max rise rise bound 7.500000 ns: arc 0.68738 ns, written 0.07035 ns

``make check-views-top`` now also fails where the view declares a pin that the netlist has no
port for, and where it has no pg_pin of each type. On the previous views, timed as before on the
partition's flow views, it fails at every corner:

::

  FAIL: 2 view pins that the layout's netlist has no port for (limit 0) VDD VSS
  FAIL: supply pins of the view by type: none (one primary_ground and one primary_power)
  FAIL: slow: worst slack difference 3.4970 ns over 1329 figures, 1109 over (limit <= 0.010 ns)

On the new views it passes at every corner:

::

  pass: supply pins of the view by type: primary_ground primary_power (one primary_ground and one primary_power)
  note: from ports, setup: 557 figures, view minus layout -0.0000 to +0.0000 ns, 0 over 0.010 ns
  note: from ports, hold: 552 figures, view minus layout -0.0000 to +0.0000 ns, 0 over 0.010 ns
  note: to ports, setup: 110 figures, view minus layout -0.0001 to +0.0001 ns, 0 over 0.010 ns
  note: to ports, hold: 110 figures, view minus layout -0.0001 to +0.0004 ns, 0 over 0.010 ns
  pass: slow: worst slack difference 0.0004 ns over 1329 figures, 0 over (limit <= 0.010 ns)

.. list-table:: View minus layout, worst setup and hold slack of each port (ns); positive is optimistic
   :header-rows: 1

   * - Corner
     - Before, inputs setup
     - Before, inputs hold
     - Before, over 10 ps
     - After, worst
     - After, over 10 ps
   * - slow
     - +0.045 to +3.497
     - +0.041 to +0.339
     - 1,109 of 1,329
     - 0.0004
     - 0
   * - typ
     - +0.029 to +2.286
     - +0.027 to +0.240
     - 1,109
     - 0.0003
     - 0
   * - fast
     - +0.020 to +1.630
     - +0.018 to +0.167
     - 1,109
     - 0.0001
     - 0

Timed on the partition's hand-off views instead of its flow views, 66 of the layout's 1,329 port
figures move, all on paths that end or start in a partition. At slow ``scan_en`` loses 0.316 ns
of setup into ``u_fir3``, and the scan outputs gain up to 0.032 ns of setup, because the
partition's outputs no longer count their load twice.

The top's sign-off reads the partition's hand-off views now (``fir_handoff`` in
``signoff/turmerica_bf.toml``). ``signoff run signoff/turmerica_bf.toml --only timing,macros -j 4``
passed all nine groups in 10 min 49 s, with the worst setup (+0.106 ns at slow) and hold
(+0.035 ns at fast) of the whole top unchanged. The paths at the partitions' pins moved as
expected:

.. list-table:: Worst slack at the partitions' pins in the top's sign-off, func mode (ns)
   :header-rows: 1

   * - Paths
     - Flow's partition views
     - Hand-off partition views
   * - into the partitions, setup at slow (``u_fir1/rst_core_n`` recovery)
     - +0.477
     - +0.262
   * - into the partitions, hold at fast (``u_fir2/scan_in[0]``)
     - +0.344
     - +0.286
   * - out of the partitions, hold at fast (``u_fir0/flt_data[15]``)
     - +0.091
     - +0.081

The macros group (LEF, Liberty and model pins of every macro) passed on the pg_pins too. An early
run of the top on its synthesized netlist reads them as well (``--early``, 4 groups pass).

Writing the three top views took 9 min 42 s with 4 threads, most of it the two searches over
every input, and the check of all three corners 4 min 12 s.

Not checked: the views against flat timing of both levels, the slew that the chip brings to the
pins (the check values are found with ideal input edges), and the ``shift`` mode with
``test_mode`` at 1, which the views do not cover. The part of ``timing_view.tcl`` that compares
the search with the writer's values was not seen to fail; its test for an arc that the search
does not find was, on the partition (``runs/mode_fir_views.rst``).

Tables over input and clock transition, and shift views
-------------------------------------------------------

The views now state a ``max_transition`` on every input and clock pin and carry their checks as
tables over the constrained pin's transition and the clock pin's, their clock-to-output arcs as
tables over the clock pin's transition and the load, and their insertion arcs as tables over the
clock pin's transition, as the partition's are (mode_fir hand-off views, Tables over input and
clock transition, gives the method and the measurements behind it). For the block the limits are
what a chip can be expected to give: 0.4 ns at the data inputs and 0.2 ns at ``clk_core`` and
``clk_acq``. A search over all inputs takes up to 98 s at this level, so the tables have two
points on each axis (0.01 and 0.4 ns, 0.01 and 0.2 ns), which makes four derated searches and one
without derates per view. The layout is timed on the partition's new hand-off views, so the slews
that the top's drivers give the partitions now reach the partitions' checks. ``make
top-timing-views`` also writes the shift views into ``build/turmerica_bf/shift``, from the views'
``shift`` constraints with the partitions read through the partition's shift views.

``make top-timing-views`` wrote the six views (three corners, two modes) in 35 min 7 s with 3
threads, each derated search taking 37 to 98 s. The search with ideal edges and without derates
gave the writer's value within 1 ps for all 1,109 arcs of each func and bist view and all 1,100
of each shift view, whose ``scan_en`` and reset ports are held by the constraints. From the slow
log of the func and bist view:

::

  1109 check arcs replaced by tables over input transitions 0.01 0.4 ns and clock transitions 0.01 0.2 ns, supplies VDD VSS as pg_pins
  note: setup arcs, clock transition 0.01 to 0.2 ns: -0.0922 to +0.0000 ns (largest rst_core_n clk_core max rise fall, smallest shot_trig clk_core max rise rise)
  note: setup arcs, input transition 0.01 to 0.4 ns: +0.1021 to +0.2060 ns (largest {s_axi_araddr[11]} clk_core max rise fall, smallest {scan_in[3]} clk_core max rise rise)
  note: hold arcs, clock transition 0.01 to 0.2 ns: +0.0981 to +0.1019 ns (largest shot_trig clk_core min rise fall, smallest {acq_data[122]} clk_acq min rise rise)
  note: hold arcs, input transition 0.01 to 0.4 ns: -0.1864 to -0.0924 ns (largest {scan_in[3]} clk_core min rise rise, smallest {s_axi_araddr[11]} clk_core min rise fall)
  note: rst_core_n clk_core max rise rise bound 7.500000 ns: arc 0.50730 ns, written -2.79062 ns

.. list-table:: Change of the check arcs over each range, func and bist views (ns)
   :header-rows: 1

   * - Corner
     - Setup, input 0.01 to 0.4 ns
     - Hold, input 0.01 to 0.4 ns
     - Setup, clock 0.01 to 0.2 ns
     - Hold, clock 0.01 to 0.2 ns
   * - slow
     - +0.102 to +0.206
     - -0.186 to -0.092
     - -0.092 to 0
     - +0.098 to +0.102
   * - typ
     - +0.076 to +0.175
     - -0.158 to -0.069
     - -0.075 to 0
     - +0.079 to +0.083
   * - fast
     - +0.051 to +0.138
     - -0.125 to -0.046
     - -0.057 to 0
     - +0.060 to +0.063

The reset bounds leave the clock tree out, so their arcs do not move with the clock pin's
transition (the 0 in the setup columns). A 0.2 ns clock
edge makes every output 0.093 to 0.097 ns later at slow and moves the insertion arcs by 0.091 to
0.097 ns.

The views check
~~~~~~~~~~~~~~~

``make check-views-top`` times every port at the ideal edge and with the clock pins and the data
inputs each at 0.01 ns or at their ``max_transition``, in the four combinations, and reports the
condition at half of both limits without judging it. The port budgets count from a register's
clock arrival, which moves with the clock pins' transition in the layout and not in the wrapper,
so each slack is compared with the outside held at the wrapper's value.

On the new views it passes at every corner, in both modes, in 34 min 6 s with 3 threads:

.. list-table:: View minus layout, largest difference of any port figure (ns)
   :header-rows: 1

   * - Views
     - Corner
     - Figures per condition
     - Ideal edge
     - Four ends of the range
     - Both at half the limit (not judged)
   * - func and bist
     - slow
     - 1,329
     - 0.0016
     - 0.0005
     - 0.0172
   * - func and bist
     - typ
     - 1,329
     - 0.0020
     - 0.0003
     - 0.0184
   * - func and bist
     - fast
     - 1,329
     - 0.0019
     - 0.0001
     - 0.0164
   * - shift
     - slow
     - 1,320
     - 0.0014
     - 0.0002
     - 0.0115
   * - shift
     - typ
     - 1,320
     - 0.0014
     - 0.0001
     - 0.0111
   * - shift
     - fast
     - 1,320
     - 0.0017
     - 0.0000
     - 0.0103

::

  pass: slow, clocks low, inputs max: worst slack difference 0.0005 ns over 1329 figures, 0 over (limit <= 0.010 ns)
  pass: slow, clocks max, inputs low: worst slack difference 0.0005 ns over 1329 figures, 0 over (limit <= 0.010 ns)
  pass: slow, clocks max, inputs max: worst slack difference 0.0005 ns over 1329 figures, 0 over (limit <= 0.010 ns)
  note: from ports, setup: 557 figures, view minus layout -0.0028 to +0.0172 ns, 252 over 0.010 ns
  note: to ports, setup: 110 figures, view minus layout +0.0067 to +0.0071 ns, 0 over 0.010 ns
  note: slow, clocks mid, inputs mid: worst slack difference 0.0172 ns over 1329 figures, 252 over 0.010 ns (not judged)

At the table points the views follow the layout within 0.5 ps, and at the ideal edge within 2 ps,
where the tables are extrapolated below 0.01 ns. Halfway along both ranges they do not: with
0.2 ns at the data inputs and 0.1 ns at the clock pins the inputs' setup is up to 18 ps
optimistic, and the outputs up to 9 ps, because each axis has only its two ends and the delay of
the first stage does not grow linearly with the edge. The partition's views, with four and three
points, stay within 4 ps there. A point at 0.15 ns on the block's input axis and one at 0.1 ns on
its clock axis would take the views about half an hour longer to write; they were not added here.

Top sign-off on the new partition views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/turmerica_bf.toml --only timing -j 3 --out /var/cache/turmerica/h_views_so``
read the new partition views (``fir_handoff``) and passed all eight groups in 12 min 18 s,
electrical included (28 of 28), so no driver of the top exceeds the partitions' new
``max_transition`` of 2.5 ns:

::

  PASS  electrical   28 of 28 items passed, 243 s
  PASS  slack        57 of 57 items passed, 244 s
          note: timed by the project's Liberty views as given, not flat: mode_fir
  figures: period_ns=7.518 setup_slack_ns=0.063952 hold_slack_ns=0.046981 timed_endpoints=53843 exceptions=27 excepted_endpoints=2414 max_delays_ns=7.5
  SIGNOFF PARTIAL turmerica_bf (not signed off): 8 passed; not run: lock, design, bench, ...

.. list-table:: Worst slack of the whole top, against the sign-off of release 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func, release 1.1
     - +0.064
     - +2.974
     - +3.410
     - +0.165
     - +0.091
     - +0.047
   * - func, new views
     - +0.064
     - +2.958
     - +3.401
     - +0.165
     - +0.091
     - +0.047
   * - bist, release 1.1
     - +0.064
     - +2.974
     - +3.410
     - +0.165
     - +0.091
     - +0.047
   * - bist, new views
     - +0.064
     - +2.958
     - +3.401
     - +0.165
     - +0.091
     - +0.047
   * - shift, release 1.1
     - +4.341
     - +5.693
     - +6.399
     - +0.165
     - +0.091
     - +0.047
   * - shift, new views
     - +4.341
     - +5.693
     - +6.399
     - +0.165
     - +0.091
     - +0.047

The worst setup at slow and the worst hold at every corner stay where they were, inside the top,
and are unchanged. At typ and fast the worst setup is ``scan_out[1]`` from ``u_fir0``, which
lost 16 and 9 ps, because the partition's outputs now follow its clock pin's transition. The
paths at the partitions' pins, taken from the endpoint slacks of both runs (``sta.tsv`` of each
mode and corner), moved as follows in func mode:

.. list-table:: Worst slack at the partitions' pins, func mode (ns)
   :header-rows: 1

   * - Paths
     - Release 1.1
     - New views
   * - into the partitions, setup at slow (``u_fir1/rst_core_n`` recovery)
     - +0.790
     - +0.576
   * - out of the partitions, setup at slow (``u_fir0/scan_out[1]`` to ``scan_out[1]``)
     - +2.206
     - +2.178
   * - into the partitions, hold at fast (``u_fir3/scan_in[0]``)
     - +0.330
     - +0.339
   * - out of the partitions, hold at fast (``u_fir2/coef_rdata[7]``)
     - +0.119
     - +0.133

The slow edges that the top gives the partitions' inputs, up to 2.17 ns, cost setup and give
hold, so the partitions' inputs lost 214 ps of setup at slow (the recovery of ``rst_core_n``)
and gained 9 ps of hold at fast. The clock pin's 0.07 ns makes the
partitions' outputs later, which costs 28 ps of setup and gives 14 ps of hold. No hold margin
was lost at the top. In shift mode the same paths moved the same way, since the top's sign-off
reads one partition view per corner for every mode, the func and bist view.

Not checked: the partition's shift views in the top's sign-off (the configuration takes one view
per corner), the block's views against the flat timing of both levels, and the tables beyond
each pin's ``max_transition``. The own checks (``make flat-timing``, ``make check-clock-top``)
were not rerun, since they read the partition's flow views or its netlist, which did not change.
