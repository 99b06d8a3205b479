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
