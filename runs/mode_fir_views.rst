mode_fir hand-off views
=======================

``make fir-gds fir-views`` writes the views that the top reads: the GDS, the LEF abstract and a
Liberty model for each corner, next to the final database, its DEF, netlist and SPEF.

GDS
---

The GDS is streamed by KLayout (the flow's ``def2stream.py``) from the DEF, with the kit's
standard cell and SRAM GDS merged in. KLayout resolves the LEF paths of a technology file from
the DEF's folder, and a DEF read with wrong paths loses its vias with only a warning, so the
flow writes a copy of the platform's ``sg13g2.lyt`` (and its ``.lyp``) under
``build/mode_fir/klayout`` with the paths taken from ``build/mode_fir``. The stream reports no
missing or orphan cell beyond the SRAM's empty bit-cell placeholders, and a count of the cut
shapes in the streamed file (cells and macros included) shows the vias there:

::

  [INFO] No orphan cells in the final layout
  Via1 631328
  Via2 336014
  Via3 174016
  Via4 86518
  TopVia1 10008

LEF abstract
------------

``write_abstract_lef`` gives 161 pins: the 159 signal pins on Metal2 at the south edge (the
clock pin 0.4 um wide, the others 0.2 um), and ``VDD`` and ``VSS`` with fourteen TopMetal1 straps
each, 4 um wide and 764 um long. TopMetal1 is obstructed by exactly those 28 straps, so the top
can route its own TopMetal1 in the 46.4 um between them. The lower layers are obstructed by the
merged shapes of the routing and the macros:

.. list-table::
   :header-rows: 1

   * - Layer
     - Obstruction rectangles
     - Share of the die
   * - Metal1
     - 4
     - 92.1%
   * - Metal2
     - 855
     - 80.6%
   * - Metal3
     - 589
     - 81.7%
   * - Metal4
     - 1,601
     - 66.2%
   * - Metal5
     - 607
     - 67.8%
   * - TopMetal1
     - 28
     - 7.7%

Liberty
-------

Each corner's model is written by ``write_timing_model`` in a session with only that corner's
libraries, from the final SPEF. With several corners loaded, every view would get the slow
clock-to-output. The constraints are the flow's, less the input driving cell, which the writer
counts into every arc, and less the scan enable's multicycle path, so that the top applies its
own drivers and exceptions. The clock-to-output and the input hold differ by corner as they
should:

.. list-table::
   :header-rows: 1

   * - Arc
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core`` to ``flt_valid``, lightest load
     - 2.254
     - 1.482
     - 1.050
   * - hold of ``smp_data[30]``
     - 1.148
     - 0.789
     - 0.577
   * - setup of ``smp_valid``
     - 0.131
     - 0.031
     - -0.024

The input hold is large because the registers sit 1.62 ns (slow) behind the clock pin, so the
top's tree must reach the partition's clock pin that much ahead of its own registers.

Hand-off Liberty
----------------

The views above are what the top's layout was built with, and they stay as they are, since the
top's stages read them by content. ``make check-views-fir`` times them against the partition's
own layout, port by port, in the same way as the top's views (``scripts/check_timing_views.tcl``
with ``VIEWS_LEVEL=mode_fir``). On views written by the flow's method from the current layout,
byte for byte the files in ``build/mode_fir``, it fails at every corner:

::

  note: from ports, setup: 211 figures, view minus layout +0.0833 to +0.3164 ns, 211 over 0.010 ns
  note: from ports, hold: 211 figures, view minus layout +0.0633 to +0.1411 ns, 211 over 0.010 ns
  note: to ports, setup: 104 figures, view minus layout -0.0322 to -0.0237 ns, 104 over 0.010 ns
  note: to ports, hold: 104 figures, view minus layout +0.0217 to +0.0292 ns, 104 over 0.010 ns
  FAIL: slow: worst slack difference 0.3164 ns over 630 figures, 630 over (limit <= 0.010 ns)
  note:   scan_en setup rise: layout -1.4200 ns, view -1.1036 ns, difference +0.3164 ns (worst path g_lane[1].u_lane/coef[0]$_DFF_PN0_/SCE)
  note:   rst_core_n setup rise: layout 0.8680 ns, view 1.0838 ns, difference +0.2158 ns (worst path g_lane[1].u_lane/product[27]$_DFF_PN0_/RESET_B)
  FAIL: 2 view pins that the layout's netlist has no port for (limit 0) VSS VDD
  FAIL: supply pins of the view by type: none (one primary_ground and one primary_power)

There are three causes. ``write_timing_model`` sets the derates aside while it works, so every
input check leaves out the 5% of the partition's own data path and clock tree. Its registers sit
about 1.9 ns behind the clock pin at slow, so the share is large: 0.13 ns on each ``smp_data``
hold. The 20 fF output load of ``constraints/mode_fir/clock.sdc`` is counted once in the output
tables' base and again by their load axis, which makes the outputs 24 to 32 ps late, optimistic
for the top's hold. And the supplies are declared as signal inputs.

``make fir-handoff-views`` writes the hand-off views into ``build/mode_fir/handoff``. Its
constraints leave out the output load as well as the driving cell and the multicycle path, and
``flow/scripts/timing_view.tcl`` finds every check arc again on the layout with the derates in
place, by the writer's own rule (data delay minus clock latency plus the register's check for
setup, the reverse for hold, the largest over all endpoints of each clock edge). The same search
without derates must give the writer's value within 1 ps for every arc, which it does for all 422.
The delay arcs stay as written, because the top's ``-cell_delay`` derate reaches them and gives
the layout's figure, while no ``-cell_check`` derate is set there. ``VDD`` and ``VSS`` become
pg_pins on a voltage map of the corner.

::

  422 check arcs replaced, supplies VSS VDD as pg_pins
  note: hold arcs, derated minus written: +0.0633 to +0.1411 ns (largest scan_en clk_core min rise rise)
  note: setup arcs, derated minus written: +0.0833 to +0.3164 ns (largest scan_en clk_core max rise rise)

.. list-table:: View minus layout, worst setup and hold slack of each port (ns); positive is optimistic
   :header-rows: 1

   * - Corner
     - Flow's views, inputs setup
     - Flow's views, inputs hold
     - Flow's views, outputs hold
     - Flow's views, over 10 ps
     - Hand-off views, worst
     - Hand-off views, over 10 ps
   * - slow
     - +0.083 to +0.316
     - +0.063 to +0.141
     - +0.022 to +0.029
     - 630 of 630
     - 0.0004
     - 0
   * - typ
     - +0.054 to +0.193
     - +0.041 to +0.089
     - +0.014 to +0.019
     - 630
     - 0.0002
     - 0
   * - fast
     - +0.037 to +0.122
     - +0.028 to +0.061
     - +0.010 to +0.013
     - 621
     - 0.0001
     - 0

The three hand-off views took 98 s with 4 threads, and the check of all three corners 59 s. Pointed
at the files in ``build/mode_fir`` themselves, the check stops at once, because they are older
than the final stage's netlist and SPEF, which were written again after them.

The search uses the layout's own constraints and the ports' own launch clocks, so an arc that the
writer finds from an unclocked input and the layout does not time has no derated value. The
script then stops rather than keep the value without variation. It was seen to, on constraints
without the ``cfg_shift`` input delays:

::

  FAIL: {cfg_shift[4]} clk_core min rise rise: the written model has an arc that the derated search did not find
  20 failures, .../mode_fir_slow.lib not written

Its comparison of the search with the writer's values was not seen to fail.

DRC and LVS
-----------

``signoff run signoff/mode_fir.toml --only decks`` held the GDS to the database and passed both:
DRC found no marker with the main and the extra rules (3 of 3 items, 47 minutes), and LVS
matched every pin and port (10 of 10 items), with the kit's SRAM as a black box.

Not checked
-----------

Neither view was compared with the flat timing of a top here, and the check arcs are scalars
found with an ideal edge at every input, so the slew that the top's drivers and tree bring to
the pins is not in them. With ``set_input_transition 0.15`` on every input, clock included, the
largest check of five ports (``smp_data[28]``, ``smp_valid``, ``coef_wdata[0]``, ``scan_en``,
``rst_core_n``) grows by up to 14 ps in setup and 39 ps in hold at slow, the latter the removal
of ``rst_core_n``, and by up to 14 and 30 ps at fast. The kit's density rules were not
run, since the partition has no metal fill yet. The abstract states no antenna area, so the top
relies on the diodes at the inputs.

Tables over input and clock transition
--------------------------------------

The check arcs above were found with an ideal edge at every input and at the clock pin, so a
slow edge from the top did not reach them. In place the edges are far from ideal. An OpenSTA
session on the top's routed netlist with its slow SPEF, the partition's hand-off views and the
``func`` constraints read the slew at every input pin of the four partitions:

.. list-table:: Slew at the partitions' input pins in the top's layout, slow corner
   :header-rows: 1

   * - Pins
     - Slew (ns)
     - Driver
   * - 428 data inputs
     - up to 2.17; 415 over 0.2, 372 over 0.3, 249 over 0.5, 84 over 1.0, 6 over 1.5
     - top cells, ``test_mode`` straight from the top's port
   * - ``u_fir2/coef_wdata[11]``, the worst
     - 2.174
     - ``sg13g2_buf_4``
   * - ``u_fir0/test_mode``
     - 1.975
     - the top's ``test_mode`` port, unbuffered
   * - ``clk_core`` of each partition
     - 0.073 at most
     - the trunk

The top's sign-off holds these nets to the kit's ``max_transition`` of 2.5074 ns. The partition's
inputs therefore declare 2.5 ns, and its clock pin 0.2 ns.

A slow clock edge delays the partition's whole tree. With ``set_input_transition`` on
``clk_core`` in a session of the partition's layout at slow, the latest ``flt_valid`` moves as
follows:

.. list-table:: Arrival of ``flt_valid`` against the clock pin's transition, slow (ns)
   :header-rows: 1

   * - Transition at ``clk_core``
     - 0
     - 0.01
     - 0.05
     - 0.1
     - 0.2
     - 0.3
   * - Latest arrival
     - 2.515
     - 2.521
     - 2.546
     - 2.576
     - 2.623
     - 2.662

To keep this under the check's 10 ps the clock pin would need edges of about 0.015 ns, well
under the 0.07 ns that the trunk gives, so the clock-to-output and insertion arcs are tables
over the clock pin's transition instead.

``flow/scripts/timing_view.tcl`` now writes one model with ideal edges and one at each clock
point, and runs the derated search once at every pair of an input and a clock point, with that
transition on every input and on the clock pin in the same run. A port's paths start at that
port alone, so one run serves every port. Each check arc becomes a table over the constrained
pin's transition (0.01, 0.4, 1.2 and 2.5 ns) and the clock pin's (0.01, 0.1 and 0.2 ns), each
delay arc a table over the clock pin's transition and the load, and each insertion arc a table
over the clock pin's transition. The search with ideal edges and without derates must still
give the writer's value within 1 ps for every arc, and did for all 422 (414 in the shift views).
``make fir-handoff-views`` wrote the six views (three corners, two modes) in 13 min 25 s with 3 threads, each search taking 6 to 15 s. From the slow log:

::

  422 check arcs replaced by tables over input transitions 0.01 0.4 1.2 2.5 ns and clock transitions 0.01 0.1 0.2 ns, supplies VSS VDD as pg_pins
  note: setup arcs, clock transition 0.01 to 0.2 ns: -0.0919 to -0.0894 ns
  note: setup arcs, input transition 0.01 to 2.5 ns: +0.4682 to +0.7519 ns
  note: hold arcs, clock transition 0.01 to 0.2 ns: +0.0988 to +0.1016 ns
  note: hold arcs, input transition 0.01 to 2.5 ns: -0.6803 to -0.3580 ns

.. list-table:: Change of the check arcs over each range, func and bist views (ns)
   :header-rows: 1

   * - Corner
     - Setup, input 0.01 to 2.5 ns
     - Hold, input 0.01 to 2.5 ns
     - Setup, clock 0.01 to 0.2 ns
     - Hold, clock 0.01 to 0.2 ns
   * - slow
     - +0.468 to +0.752
     - -0.680 to -0.358
     - -0.092 to -0.089
     - +0.099 to +0.102
   * - typ
     - +0.313 to +0.583
     - -0.527 to -0.254
     - -0.074 to -0.072
     - +0.079 to +0.082
   * - fast
     - +0.168 to +0.419
     - -0.379 to -0.152
     - -0.056 to -0.055
     - +0.060 to +0.062

A slow data edge costs setup and gives hold. A slow clock edge does the reverse on the checks
and makes every output later by about as much, so at the top it costs hold on the paths out of
the partition.

The views check
~~~~~~~~~~~~~~~

``make check-views-fir`` now times every port at the ideal edge and then with the clock pin and
the data inputs each at 0.01 ns or at the view's ``max_transition``, in the four combinations.
It also reports, without judging it, the condition with both at half their limit (1.25 and
0.1 ns here), which shows how well the tables interpolate. The port budgets count from a register's clock arrival, which moves with
the clock pin's transition in the layout and not in the wrapper, so each slack is compared with
the outside held at the wrapper's value. On the views above it passes at every corner, for both
modes:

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
     - 630
     - 0.0015
     - 0.0004
     - 0.0041
   * - func and bist
     - typ
     - 630
     - 0.0019
     - 0.0001
     - 0.0035
   * - func and bist
     - fast
     - 630
     - 0.0019
     - 0.0001
     - 0.0023
   * - shift
     - slow
     - 622
     - 0.0015
     - 0.0002
     - 0.0041
   * - shift
     - typ
     - 622
     - 0.0018
     - 0.0001
     - 0.0035
   * - shift
     - fast
     - 622
     - 0.0016
     - 0.0000
     - 0.0023

The whole check of both modes took 4 min 25 s with 3 threads. From the slow corner of the func
and bist views:

::

  pass: slow, ideal: worst slack difference 0.0015 ns over 630 figures, 0 over (limit <= 0.010 ns)
  pass: slow, clocks low, inputs max: worst slack difference 0.0004 ns over 630 figures, 0 over (limit <= 0.010 ns)
  pass: slow, clocks max, inputs low: worst slack difference 0.0004 ns over 630 figures, 0 over (limit <= 0.010 ns)
  pass: slow, clocks max, inputs max: worst slack difference 0.0004 ns over 630 figures, 0 over (limit <= 0.010 ns)
  note: slow, clocks mid, inputs mid: worst slack difference 0.0041 ns over 630 figures, 0 over 0.010 ns (not judged)

The figures at the ideal edge differ by up to 2 ps because the tables start at 0.01 ns and are
extrapolated to 0 there.

``tests/views/ideal_edge.sh`` writes a view of the slow corner with one point of 0 ns on each
axis (``tests/cases/views_ideal_edge.env``), which is the previous method with the same limits,
and runs the check on it. The check must fail at the ends of the range and pass at the ideal
edge, and it does:

::

  pass: slow, ideal: worst slack difference 0.0004 ns over 630 figures, 0 over (limit <= 0.010 ns)
  pass: slow, clocks low, inputs low: worst slack difference 0.0062 ns over 630 figures, 0 over (limit <= 0.010 ns)
  FAIL: slow, clocks low, inputs max: worst slack difference 0.7522 ns over 630 figures, 422 over (limit <= 0.010 ns)
  FAIL: slow, clocks max, inputs low: worst slack difference 0.1078 ns over 630 figures, 630 over (limit <= 0.010 ns)
  FAIL: slow, clocks max, inputs max: worst slack difference 0.6621 ns over 630 figures, 630 over (limit <= 0.010 ns)
  pass: the check fails on the view with ideal edges, in 3 of 4 transition conditions and not at the ideal edge

With 2.5 ns at the data inputs the old view is optimistic by 0.47 to 0.75 ns in their setup, and
with 0.2 ns at the clock pin by 0.10 ns in every input's hold and 0.11 ns in every output's setup
(view minus layout, positive is optimistic). The test took 1 min 13 s.

Shift views
~~~~~~~~~~~

``make fir-handoff-views`` also writes the partition's shift views into
``build/mode_fir/handoff/shift``, from the ``shift`` constraints less the driving cell and the
output load, with the same tables and limits. ``test_mode`` and ``scan_en`` are held at 1 there
and have no arcs, so each shift view has 414 check arcs against 422. The check passes on them as
on the others (table above). ``make handoff`` copies them as ``mode_fir_shift_<corner>.lib``.

The top's sign-off takes one partition view per corner for all of its modes, so its ``shift``
mode still times the partitions through the func and bist views. The shift views were checked
against the partition's own layout only. Nothing checks the tables beyond each pin's ``max_transition``.
