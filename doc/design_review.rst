Turmerica-BF design review
==========================

The plan was reviewed against the requirements before design work, in two rounds, by working
concrete cases through it. Each row below is a fault that was shown with a failing case, with the
fix now in the Turmerica-BF interface specification or the Turmerica-BF design plan and the
testbench run (``+test=NAME`` of the top-level testbench) or flow run that covers it. Every
testbench run named here passes at both levels. Of the flow runs, the floorplan check, the
placement run with region utilization, the first synthesis cell count and the early grid study
have been made, and so have the sign-off IR runs of both levels and the current-density check on
the merged grid of the final layout (``make check-grid-merged``). A later change to the
architecture is reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The AXI ports had no bus clock or phase at the boundary. With bus edges on even core edges,
       a master on ``clk_core`` sees ``arready`` at an odd edge and drops ``arvalid`` before the
       slave samples it, so reads are lost and responses taken twice. A master with its own
       divider is out of phase after half of all resets.
     - serious
     - ``bus_phase`` on ``clk_core`` marks each bus edge, and the master uses it as its clock
       enable. The AXI budgets stay against ``bus_clk``.
     - ``test=axi_errors``, with the master driven by ``bus_phase``, and ``test=reset_bus`` and
       ``test=reset_core`` for the phase after each reset
   * - 2
     - The reset of the bus clock divider was undefined. Reset by the core reset it stops
       ``bus_clk`` with ``rvalid`` high, without a reset every AXI output is unknown in a
       four-state simulation, and reset through a ``bus_clk`` synchronizer it never releases.
     - serious
     - The divider is reset only by the bus reset synchronized to ``clk_core``. During a core
       reset alone the bus clock runs, no channel accepts a transfer, and a transfer waiting on
       the core side ends with SLVERR.
     - ``test=reset_core``, ``test=reset_bus``, the four-state reset simulation
   * - 3
     - The step-0 history read relied on write-through with a bit mask, which the datasheet does
       not define for masked bits. At ``n = 448`` lanes 1 and 5 would read whatever ``A_DIN``
       carries, in silicon only.
     - serious
     - Step 0 reads nothing. Its row comes from the step-0 register and the sample latch, and the
       macro does a plain masked write.
     - ``test=workload``, frames at ``n`` = 63, 64, 383, 384 and 448 against the model
   * - 4
     - The recombination started after the last envelope of an instant and took 128 cycles,
       while slot 0 of the next instant replaced e0, e4, e8 and e12, so half the sectors mixed
       two instants.
     - serious
     - Each slot's four envelopes are added into 16 sector accumulators as they arrive (64
       products in 32 cycles on two MAC units).
     - ``test=throughput``, checked against the model at each instant
   * - 5
     - The throughput figure could not read 256 at the rated 500 kS/s, where an instant arrives
       every 266 cycles, and peak power from an overdriven input is not a field condition.
     - minor
     - The workload run is at 500 kS/s and gives peak power. A separate run sends instants back
       to back and alone prints ``FIGURE instant_cycles``.
     - ``test=throughput``, ``test=workload``
   * - 6
     - The two sides of the acquisition FIFO were reset separately. A write-side reset alone with
       write pointer 5 and read pointer 4 makes the reader see a full FIFO and replay three old
       beats, a core reset alone loses four beats, and ``acq_ready`` stayed high while the reader
       was in reset.
     - serious
     - The FIFO is reset as a whole and ``acq_ready`` stays low until both sides are out of reset
       and their pointers agree (row 34 gives how each side's reset reaches the other).
     - ``test=reset_acq``, ``test=reset_core``, ``test=reset_all``, at each pointer value and in
       each cycle of a transfer
   * - 7
     - BIST and shots could overlap. A BIST start during a frame raised ``A_BIST_EN`` with
       ``A_MEN`` high against the datasheet's idle-cycle rule, and a trigger during BIST filtered
       BIST data into the map.
     - serious
     - A BIST start during a shot gets SLVERR, and a trigger during BIST is ignored and sets
       ``FLAGS.TRIG_LOST``. Each SRAM wrapper holds both enables low for a cycle on either side
       of an ``A_BIST_EN`` change, checked by an assertion.
     - ``test=bist``, with a BIST start at each frame step and a trigger in each BIST phase,
       and the wrapper assertion in all runs
   * - 8
     - The history was stale at the start of a shot. After BIST each word holds a test pattern,
       so instants 0 to 382 of the next shot sum products of it. The same happens after power-up
       or an earlier shot.
     - serious
     - With ``n`` instants since the start of the shot, the product of tap ``t`` is forced to zero
       while ``t > n``, in RTL and model alike.
     - ``test=bist`` (shot after BIST), ``test=reset_core`` (shot after reset)
   * - 9
     - The crossbar rounded to 16 bits without saturating. All 32 segments at +2047 with unity
       gains sum to 65,504, which wraps to a negative sample and draws a false echo over 768 us of
       the map. The 24-bit FIR output had the same fault at the rectifier.
     - serious
     - Every narrowing saturates symmetrically and sets a sticky flag in ``FLAGS``.
     - ``test=saturation``, full-scale inputs at maximum gain
   * - 10
     - The spine could not hold the register file. The tables alone (about 1,700 scan flops)
       filled 70% of a 200 x 765 um arm before the AXI slave, the read multiplexer and repair.
     - serious
     - Each table sits beside the unit that reads it. The south arm of the spine keeps only the
       AXI slave, decode, control and status, BIST control and test control.
     - the placement run with the utilization of each region
   * - 11
     - The outline left plain channels wider than 30 um, 170 um strips at the ends of the north
       row and 85 um corridors beside the keep-out.
     - serious
     - Partitions sit flush in the corners, the top logic fills a full-height spine and the band,
       and the strips beside the keep-out hold the repeaters and registers of the signals that
       pass it.
     - the floorplan check in CI (channels, keep-out, pin sides)
   * - 12
     - Part of the IR drop fell in neither budget. With top TopMetal1 only in the band and spine,
       125 mA for the southern half passed through the straps of the northern partitions (about
       0.48% in wires that the partition run sizes), and the partition run, fed along its whole
       pins, did not count the drop along its own straps.
     - serious
     - The partition abstract obstructs TopMetal1 only at its straps, and the top TopMetal1 runs
       over the partitions between them, so the top owns the whole path. The partition run is fed
       only where the top TopMetal2 crosses its pins.
     - the early grid study at both levels, sign-off ir at both levels, the current-density
       script
   * - 13
     - The top estimate of 13,000 cells does not cover its listed registers (about 4,200 flops
       and seven multipliers), which point nearer to 16,000.
     - minor
     - The estimate is corrected from the first synthesis, without padding or cutting function.
     - the first synthesis cell count
   * - 14
     - A reset of the bus or core domain alone could corrupt the other. With the core idle, an AXI
       write to tap 5 (0x8014) is passing from bus to core registers when the bus reset falls.
       The bus registers clear asynchronously and not all at once, and the core can capture the
       request with address bit 2 already low, so tap 4 is overwritten. A core reset can likewise
       upset the AXI state machine or move SRAM address pins in their hold window. Simulation,
       STA and CDC checks all pass this.
     - serious
     - Both resets are synchronized to ``clk_core`` in assertion too. The domain is first blocked
       (channels, requests and responses between bus and core, SRAM enables), its registers are
       reset one cycle later on one edge, and release runs in the reverse order. These cycles are
       inside the minimum reset length.
     - ``test=reset_bus``, ``test=reset_core``, ``test=reset_all``, in each cycle of a transfer
   * - 15
     - The current for the southern half also flows in the straps of the northern partitions,
       which neither level sees. A top strap passing at 0.45 of the DC limit beside a partition
       strap passing at 0.20 from its own load means the partition strap really carries about
       0.65 near a crossing, against 0.48 allowed at the workload current.
     - serious
     - The EM and IR analysis runs on the merged grid, with the straps and vias of the partitions
       as resistors and their loads in place, and applies 0.48 to every strap and via (0.6 at 1.25
       times the current). This is ``make check-grid-merged``.
     - ``make check-grid-merged`` on the final layout: each partition's own grid, cells and
       macros put back into the top, one solve per net, every strap and via of both levels judged
       at 1.25 times the workload current (worst 0.293 of the limit, a partition's Metal1 strap;
       the partitions' TopVia1 0.070 and TopMetal1 0.021; drop 0.70% at 1.25 times peak)
   * - 16
     - ``mode_fir`` was never told that a shot had started. After a first shot of 1,000
       instants, the count of instants in the partition carries on, so taps 1 to 383 multiply
       samples of the first shot and the first 383 outputs of the second are wrong. The envelope
       filters also kept the tail of the first shot.
     - serious
     - A registered ``smp_first`` input, qualified by ``smp_valid``, restarts the count at zero,
       and the 16 envelopes start from zero at instant 0 of a shot.
     - ``test=shots``, with back-to-back shots
   * - 17
     - The handling of samples between shots was undefined. If the idle engine stops reading the
       FIFO, it fills with two instants taken just after the last shot, and these become instants
       0 and 1 of the next, so each echo lands two bins late at ``BIN_SHIFT = 0``. A trigger
       between the two beats of an instant was also undefined.
     - serious
     - Complete instants are read and discarded between shots. Instant 0 is the first complete
       instant whose first beat is read from the FIFO after the trigger.
     - ``test=shots``, with discarded and unpaired beats
   * - 18
     - Clearing or reading the map during a shot had no defined outcome. If a clear writes zero to
       bin 40 between the read and the write of an update, bin 40 keeps its old total while its
       neighbours are cleared. A map read that meets an update could wait or fail.
     - serious
     - ``CTRL.CLEAR`` during a shot gets SLVERR and changes nothing. A map read waits for the
       read-modify-write in progress and returns the updated cell.
     - ``test=map``
   * - 19
     - Saturation inside a partition could not reach the overflow flag, because ``mode_fir`` had
       no overflow output. A sum of 9,000,000 after scaling leaves as 8,388,607 and cannot be told
       from an exact 8,388,607. Adding the pin after hardening would change the abstract and all
       four connections.
     - serious
     - ``mode_fir`` has a registered ``flt_ovf`` output aligned with ``flt_valid``, and the four
       are ORed into ``FLAGS.OVF_FIR``.
     - ``test=saturation``
   * - 20
     - The releases and the RTL freeze were named by tags, and the repository that a chip team
       receives holds the branch ``main`` only. A team that wants release 1.0 finds no ``v1.0``
       to check out, and every statement that rests on a tag points at nothing.
     - moderate
     - The README names each release and the RTL freeze by its full commit hash, with what it
       holds, its sign-off record and its clean-build record.
     - every hash of the README's release table resolves to a commit in a fresh clone, which
       holds no tags
   * - 21
     - The views' check arcs were single values found with ideal edges, and no pin had a
       ``max_transition``. A chip that drives a partition input with 0.15 ns reads the removal of
       ``rst_core_n`` 39 ps too short at slow, and with the 2.17 ns that the top's own drivers give
       the error is several hundred picoseconds. A slow clock edge delays the whole clock tree and
       every output with it.
     - serious
     - Every input and clock pin states a ``max_transition``. Each check is a table over the
       input's and the clock pin's transition, each point from a timing run of its own, and the
       output and insertion arcs are tables over the clock pin's transition.
     - ``make check-views-fir``, ``make check-views-top`` at the ideal edge and at both ends of
       each range; ``tests/views/ideal_edge.sh``: the check fails on a view with ideal edges
   * - 22
     - The views covered ``func`` and ``bist`` only. A chip that times scan shift with the block as
       a cell, ``test_mode`` and ``scan_en`` at 1 and 20 MHz, finds ``scan_en`` timed in one core
       cycle and no arcs of the reset bypass.
     - moderate
     - Shift views at the three corners for both levels are in the hand-off set, written from the
       ``shift`` constraints, and the integration notes say which view serves which mode.
     - ``make check-views-fir``, ``make check-views-top``, shift runs
   * - 23
     - The merged grid gave all four partition copies the power that the partition's sign-off
       measured for ``u_fir0``, and that figure was averaged over the whole workload test, 33.2 mW.
       During the shot each copy draws 44.1 to 44.2 mW at the typical corner, so the worst
       partition via reads 0.070 of the limit instead of 0.097 and the drop 0.70% instead of
       0.83%.
     - moderate
     - ``make copy-power`` gives each copy its own per-instance power over the shot of the top's
       workload test, and the merged grid loads each copy with its own table. The partition's
       sign-off measures its power over the same shot.
     - ``make check-grid-merged``, which fails on a missing copy, file or row
       (``tests/grid/cut_copy_power.py``)
   * - 24
     - On a 3,144.96 um outline the free placement pass filled the strips past the keep-out with
       the crossbar's and the gain stage's logic (48% and 42%), and with the strips full the
       global router sent 102 nets along the die's edge round the partitions, the core reset
       4.3 mm round ``u_fir2``. Setup read -5.155 ns before repair, and repair's wire buffers
       could not be legalized.
     - serious
     - The partitions' routing guards reach the die's edge on their outer sides, and the strips
       are blocked for the free placement pass, so that they carry only the wires past the
       keep-out, the western partitions' pin escapes and repair buffers.
     - ``scripts/strip_demand.py`` and the outline trials in the area recovery record
   * - 25
     - The outline followed from a utilization target, so a given outline could not be asked
       for, and a change of cell area moved the die silently.
     - minor
     - The die width is given in the settings (or for a trial in ``TOP_DIE_WIDTH``) and must lie
       on the partitions' TopMetal1 pattern; the floorplan must come within a point of the
       stated utilization.
     - the floorplan stage stops on a width off the pattern (3,150.00 um); ``make
       check-layout-top``
   * - 26
     - The top's sign-off timed the partitions by views whose checks held for ideal edges, while
       the top's own drivers bring up to 2.17 ns to the partitions' data pins at slow. An outline
       judged on those views could pass with margin that the real edges take away, and the top's
       own views, with only the ends of each range, read 18 ps optimistic in input setup halfway
       along it.
     - moderate
     - The top's sign-off reads the partition's views with check tables over transition, and the
       top's views have a third point on the input axis, which brought the half-range error to
       8.6 ps on release 1.2's views; on release 1.4's it reads up to 11.0 ps on four setup
       figures at typical (listed under What is open in the README).
     - the top's sign-off on the partition's tables (setup into the partitions 214 ps less at
       release 1.1, hold unchanged); ``make check-views-top``, half-range condition
   * - 27
     - A smaller outline can be had for margin: one that signs off with less slack than the
       release it replaces trades the block's timing margin for area.
     - moderate
     - An outline is accepted only with setup at slow of at least +0.064 ns and hold at fast of at
       least +0.047 ns in every mode, release 1.1's figures; otherwise the next larger outline is
       taken. The 3,144.96 um outline signs off at +0.112 ns and +0.055 ns.
     - the top's sign-off record of the outline, every mode and corner
   * - 28
     - Peak power was taken over the whole workload shot, 512 instants, but the product of tap
       ``t`` is forced to zero while ``t > n``, so three quarters of that window were not at full
       taps. The partition read 44.79 mW over it and 49.38 mW over the full-tap frames, and the
       IR, EM and tap-current figures were drawn at the lower power.
     - serious
     - Both levels' power window and the copies' power run start at the first frame with no tap
       masked (1,423,687 ns at seed 1, 767,377 ns after the trigger) and end at the interrupt.
       ``make power-window`` holds that start against each activity run's trigger.
     - both levels' sign-off at full taps, ``make current-fir``, ``make current-top``, ``make
       check-grid-merged``, tap currents (``runs/power_recovery.rst``)
   * - 29
     - The partition's core was sized from its cell area. Release 1.2's core is about 175 um2 of
       cells below the next width step, so a few gates added for power would widen the die to
       1,417.92 x 786.24 um, over the outline goal of 1,114,500 um2.
     - serious
     - The core is given in the partition's settings (1,397.28 x 763.56 um), and the floorplan
       check holds the utilization within a point of 53%.
     - ``make check-layout-fir``; the first candidate's floorplan (53.59% with 6,486 um2 more
       cells, outline unchanged)
   * - 30
     - The kit has no enable flip-flop and synthesis infers no clock gate, so a register enable
       alone becomes a feedback multiplexer and saves no clock power. A gate added to a register
       that synthesis shares with another one can also split the two and add area.
     - moderate
     - Every gate is a ``bf_clock_gate`` instance with its test enable on ``scan_en``, on a
       register group large enough to pay for it, and is judged at the clock tree stage with its
       cell count. The gate on the BIST engine's read register was dropped for that reason.
     - the BIST engine's candidates in ``runs/power_recovery.rst``
   * - 31
     - Release 1.2's activity applied to a changed netlist keeps the old duties and misses new
       gates, so a candidate judged on it reads the power it had before the change.
     - moderate
     - Each candidate runs the same workload (seed 1, the same window) on its own stage netlist
       without delays, annotated as the sign-off does, with wires estimated from the placement
       before routing (``scripts/copy_power.py --spef placement``).
     - the judgement of release 1.2's partition at its clock tree stage (48.81 mW for
       ``u_fir0``); candidates not yet judged this way are listed as such
   * - 32
     - A power fix can be paid for with timing margin, so that a candidate with less power signs
       off with less slack than the release it replaces.
     - moderate
     - A candidate is accepted only with setup at slow and hold at fast in every mode at least
       release 1.2's figures (top +0.111985 and +0.054976 ns, partition +0.48692 and +0.054572
       ns) and the flat timing across the partitions' boundary at least +0.817 and +0.086 ns.
     - not yet covered: no candidate has been routed
   * - 33
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` cleared only with the bus domain's register reset, at
       the fifth ``clk_core`` edge after ``rst_bus_n`` fell, so a held response stayed valid for
       four edges of ARESETn against the AXI rule for a slave in reset.
     - serious
     - A reset synchronizer of their own on ``rst_bus_n``, clocked by ``bus_clk``, masks both
       valids from the fall of the port until the bus domain runs again.
     - ``test=reset_bus`` (responses held across the fall at random points of the cycle), checked
       at every ``clk_core`` edge of every bus reset
   * - 34
     - Each side of the acquisition FIFO asserted the other side's reset synchronizer
       asynchronously. An acquisition reset cleared the entry words and the read pointers through
       different reset trees at times unrelated to ``clk_core``, so the pairing could take a
       cleared second beat, and a core reset lowered ``acq_ready`` between two ``clk_acq`` edges.
     - serious
     - Each side learns of the other's reset through a synchronizer of its own clock. The write
       pointer is cleared only once the read side's running flag has crossed over, the read side
       starts only once the write side has seen it stop, and the entry words have no reset.
     - ``test=reset_core``, ``test=reset_acq``, ``test=reset_all``, ``test=registers``, with the
       bench's check of ``acq_ready`` against ``clk_acq`` edges and the design's assertion that the
       FIFO's read side changes only at ``clk_core`` edges
   * - 35
     - OpenSTA's ``write_timing_model`` gives each clock-to-output and input-to-output arc the
       latest arrival at the port only, and a chip times its hold on the same table. Since the
       reset crossing repair ``s_axi_rvalid`` and ``s_axi_bvalid`` each have two launching
       registers on ``bus_clk``, the valid and the reset synchronizer's last stage, with paths of
       different length, so the top's views gave them up to 0.348 ns more hold slack at slow than
       the layout.
     - moderate
     - The view writer finds each output arc's earliest arrival by a search as the writer's, and
       where it is shorter than the latest, writes a second timing group for each output
       transition with the earliest arrival, marked ``min_delay_flag``.
     - ``tests/views/earliest_arcs.sh`` on a small block with two such outputs, where the model
       of ``write_timing_model`` alone misses both outputs' earliest arrivals by 0.25 ns;
       ``make check-views-fir`` on the partition's views; the check's script on the top's views
       of an intermediate routed stage at slow and fast; ``make check-views-top`` on release
       1.4's top hand-off views: pass at every corner in both view sets, the two outputs' hold
       within 1.0 ps of the layout
