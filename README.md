# Turmerica-BF

Turmerica-BF is the guided-wave mode beamformer of a pipe inspection ASIC, in IHP SG13G2 at
133 MHz. It takes 32 ring transducer segments at 500 kS/s, projects them onto 16 circumferential
modes, compresses each mode's dispersion with a 384-tap FIR, and folds the filtered envelopes back
into a 256-bin by 16-sector wall-loss map that a host reads over AXI4-Lite. The top level
`turmerica_bf` holds four copies of the hardened partition `mode_fir` (four modes each, six MAC
lanes, four 256x48 SRAMs) and two 256x64 map SRAMs, 18 macros in all.

![Top level after placement (3,195.36 x 2,131.92 um): the four partition outlines in the corners, the top's cells in the cross between them, the keep-out in the band west of the centre, the two weight tables in their fences east of the spine, the map macros at the east end of the band](runs/turmerica_bf_place.png)

The documents are in `doc/`: the interface specification (`doc/interface.rst`, ports, registers
and every rule the testbench checks), the design plan (`doc/plan.rst`), the design review table
(`doc/design_review.rst`), the early power grid study (`doc/grid_study.rst`) and the integration
notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

The signed-off layouts are routed and have a GDS from the flows of commits `a021615` (partition)
and `187d527` (top), which time every stage with the slow corner's maximum and the fast corner's
minimum capacitance and repair the routed layout against its own extraction before fill, at the
top in three rounds. The partition `mode_fir` is **SIGNOFF PASS** (29 groups), run again on
commit `7926fe6` with the bench's new pattern fault. The top `turmerica_bf` was **SIGNOFF PASS**
(30 groups, LVS and DRC included) on commit `4e49bbd`. Run again on `7926fe6`, with the new bench
and the partition timed by its hand-off views, 27 of its groups pass with the same figures, and
`drc`, `lvs` and `levels` failed because the run was started while the partition's own run was
still rewriting its report. Their run again with the partition's report in place had not ended
when these figures were written, so the top's sign-off on the current configuration is open
(`runs/signoff_rerun.rst`).

The committed flow is one step ahead of those layouts. Its clock tree stage now re-hangs stray
and upper-level registers, repeats long branches and delays early ones
(`runs/clock_tree_balance.rst`). The partition built again with it passes its own clock check
(skew 0.160 ns at slow against 0.30), but neither level's new layout has been signed off, and the
top's is not yet routed. Until both are, the own clock checks on the signed-off layouts fail as
listed in signoff/pending and below.

| target | specification | measured | run |
|---|---|---|---|
| instants, back to back | 256 cycles each | 256 | bench `test=throughput` |
| bench runs | all pass | 15 of 15 (partition), 16 of 16 (top) | `signoff --only bench` |
| gate-level runs | pass from random starts | 24 of 24 at each level, on the routed netlists | `signoff --only gatesim` |
| coverage | 90% of lines and branches | partition 99.0% / 98.5%, top 99.7% / 99.6% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | `signoff --only mutants`, `runs/mutants.rst` |
| partition size | LANES 4 to 6 | LANES = 6, 22,245 placed cells | `runs/mode_fir_signoff.rst` |
| partition utilization | 53% | 53.3% at the floorplan, 57.6% final | `make check-layout-fir` |
| partition setup, slow | slack >= 0 | +0.450 ns (recovery on `rst_core_n` included) | `runs/mode_fir_signoff.rst` |
| partition hold, fast | slack >= 0 | +0.036 ns | `runs/mode_fir_signoff.rst` |
| partition DRC, LVS, antennas | no violation | 0, clean, 0 | `runs/mode_fir_signoff.rst` |
| partition static IR drop | 0.5% | 0.134% at 33.2 mW (workload) | `runs/mode_fir_signoff.rst` |
| partition clock | trunk at 2x width and spacing, skew 0.3 ns, SRAMs 0.7 to 1.2 ns early | trunk pass; SRAMs 1.13 ns ahead at slow; skew 0.395 ns at slow (fail), 0.179 ns at fast; on the partition built again by the committed flow (not signed off) skew 0.160 ns at slow, 0.084 ns at fast (pass) | `make fir-trunk`, `make check-clock-fir`, `runs/clock_tree_balance.rst` |
| partition scan | every chain shifts | 2 of 2 chains of 947 flops | `make scan-fir` |
| top global routing | no overflow | 0 | `runs/turmerica_bf_closure.rst` |
| top detailed routing | no violation | 0, and 0 antenna nets after the ECO stage | `runs/turmerica_bf_closure.rst` |
| top setup, slow | slack >= 0 | +0.106 ns (was -0.471 ns before the second and third ECO rounds) | `runs/turmerica_bf_closure.rst` |
| top hold | slack >= 0 | +0.035 ns at fast (func; bist and shift +0.046 ns), +0.056 ns at typical | `runs/turmerica_bf_closure.rst` |
| top electrical | Liberty limits | pass (28 of 28) | `runs/turmerica_bf_closure.rst` |
| top clocks | built tree, slew, port skew | pass (worst clock pin slew 132 ps at typical) | `signoff --only clocks` |
| top LVS, DRC | clean | LVS clean; DRC clean (2,705 s, the kit's extra rules left out as at a release) | `runs/turmerica_bf_closure.rst` |
| top static IR drop | 1.1% | 0.51% at 173.4 mW (workload) | `runs/turmerica_bf_closure.rst` |
| top current density | 60% of the LEF's limit at 1.25 times the current | pass, worst judged 0.436 of the limit (a Metal1 strap of VDD), worst via 0.033 | `scripts/current_density.py` |
| current density and IR, merged grid | 60% of the LEF's limit at 1.25 times the current, 2% drop of both levels | pass: worst 0.430 of the limit (a Metal1 rail of the top's VDD), the partitions' TopVia1 0.070 and TopMetal1 0.021; drop 0.70% (VDD) and 0.68% (VSS) at 1.25 times peak | `make check-grid-merged`, `runs/merged_grid.rst` |
| top clock (own check) | skew 0.5 ns, insertion, SRAMs early | insertion 2.92 to 3.82 ns at slow (pass); skew 0.896 ns at slow (fail), 0.355 ns at fast; map SRAMs 0.576 ns ahead at slow (fail, 0.70) and 0.284 ns at fast (fail, 0.35); the committed flow's clock tree stage, before routing, spreads the top's registers over 0.610 ns at slow and 0.437 ns at fast, SRAMs 0.701 and 0.306 ns ahead | `make check-clock-top`, `runs/clock_tree_balance.rst` |
| top trunk | 2x width and spacing | pass, 27 nets and the 0.4 um port pin | `make top-trunk` |
| top floorplan | keep-out, utilization, pin sides, layers | pass, 35.5% against 35% | `make check-layout-top` |
| top scan | every chain shifts | 13 of 13 on the final netlist | `make scan-top` |
| flat timing | both levels together | pass: setup +0.047 ns at slow, hold +0.035 ns at fast; across the partitions' boundary +0.047 ns setup, +0.089 ns hold | `make flat-timing` |
| timing views | Liberty against the layout, 10 ps a port | pass at every corner, within 0.4 ps at both levels (with the 5% variation in their checks and the reset bound; before, up to 0.34 ns hold and 3.50 ns setup optimistic at the top, 0.14 and 0.32 ns in the partition) | `make check-views-fir`, `make check-views-top`, `runs/turmerica_bf_views.rst`, `runs/mode_fir_views.rst` |
| TopMetal2 spacing | TM2.bR | pass in the top's GDS, partitions included (the partition alone has no TopMetal2) | `scripts/tm2_spacing.py` |
| sign-off | SIGNOFF PASS at both levels | partition PASS (29 groups, commit `7926fe6`); top PASS (30 groups, commit `4e49bbd`), and on `7926fe6` 27 groups pass, `drc`, `lvs` and `levels` open (run order) | `runs/signoff_rerun.rst`, `runs/mode_fir_signoff.rst`, `runs/turmerica_bf_closure.rst` |

Figures are from the runs named. The sign-off figures and the own checks on the signed-off
layouts are from the runs on commit `7926fe6`, except the top's DRC and LVS, which are from its
run on `4e49bbd`: the partition's layout is that of the flow of commit `a021615`, the top's that
of commit `187d527`, and no pending row covers a sign-off group.
The clock tree figures of the committed flow are from its runs of commit `4bbb275`
(`runs/clock_tree_balance.rst`).

## What is open

- Own clock checks on the signed-off layouts: skew over the top's registers 0.896 ns at slow
  against 0.5, the map SRAMs' lead 0.576 ns at slow against 0.70 and 0.284 ns at fast against
  0.35, and skew over the partition's registers 0.395 ns at slow against 0.3. The committed flow's
  clock tree stage brings the partition to 0.160 ns on its final layout and the top to 0.610 ns at
  the stage, where one single register still on an upper-level net and the west of the band are
  the latest; the top's SRAM lead there is 0.306 ns at fast, because the tap and the balance run
  before the stage's legalization lowers the registers' latency by 0.28 ns
  (`runs/clock_tree_balance.rst`). Both levels must be built again with this flow and signed off.
- The flow's two-corner sessions still time the divided bus clock with one corner's source
  latency, so its first stages repair hold misses on `bus_clk` (down to -1.02 ns at the clock
  tree stage) that neither corner has. Two fixes failed in the timer (`runs/repair_per_corner.rst`):
  one mode for each corner times only the last corner defined, and the flow constraints without
  the generated clock, on `core_clk` with multicycle paths, stop timing-driven global placement
  with `RSZ-1008` at 12 threads. The next step is a repair per corner in sessions of their own.
- Ten mutants that survive the bench (3 of 30 and 2 of 20 at the top, 3 of 30 and 2 of 20 in the
  partition) change nothing that the specification defines at the ports (`runs/mutants.rst`,
  read from the RTL, not proved); both levels pass the specification's thresholds.
- The hand-off Liberty views of both levels cover the func and bist modes at three corners, not
  the shift mode with `test_mode` at 1, and their check values are found with ideal input edges
  (up to 39 ps optimistic with 0.15 ns edges, `doc/integration.rst`). The top's layout was built on
  the partition's flow views, whose checks lack the partition's own 5% variation.
- The merged-grid check gives all four partition copies the power of `u_fir0`, the one that the
  partition's power check simulates, and solves the typical corner's static drop only.
- CI's early run of the top has no partition views, because CI does not route the partition, so
  the sign-off command times the top there without the partitions' paths and says so in a note.
  The full sign-off times them.
- `make signoff` from a clean checkout has been run on commit `bd045d1` (`runs/clean_build.rst`),
  not on the current flow.
- The top's `drc`, `lvs` and `levels` groups on commit `7926fe6`, to be run again with the
  partition's report in place (`runs/signoff_rerun.rst`).
- Release 1.0 (the hand-off set with the IR and EM reports, the clean-checkout release run and
  the tag) waits for the layouts of the current flow.

## RTL freeze

The RTL is frozen at the tag `rtl-freeze`. From there an RTL change needs a reason from a report,
a review or a failing test.

| level | standard cells | macros | outline |
|---|---|---|---|
| `mode_fir` | 281,874 um2 at the floorplan (329,139 um2 final) | 283,400 um2, four 256x48 SRAMs | core 1,397.28 x 763.56 um at 53%, die 1,417.44 x 786.24 um |
| `turmerica_bf` | 663,849 um2 after scan replacement (843,219 um2 final) | 186,360 um2 of map SRAMs, four partitions of 1,114,448 um2 each | 3,195.36 x 2,131.92 um (3:2), its cross sized for 35% |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The kit is read from `$PDK_ROOT` and
`$FLOW_HOME`; none of its files are copied here.

## Commands

| command | does |
|---|---|
| `make ci` | the landing checks (what `.ci/run` calls): model tests, lock, both benches, coverage and mutants, the four-state reset check, the partition flow through scan stitching with its checks, early sign-off of both levels, top synthesis |
| `make signoff` | both levels from their sources to GDS and the hand-off views, `signoff run` of each level and every own check below |
| `make model-test`, `make cases` | reference model self-checks, regenerate `tests/cases` |
| `make fir-place`, `make fir-eco`, `make fir-final`, `make fir-gds`, `make fir-views` | partition to placement, the routed layout's timing ECO, fill and extraction, GDS, abstract and per-corner Liberty |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-eco`, `make top-eco2`, `make top-eco3`, `make top-final`, `make top-gds` | the same stages of the top, with two more ECO rounds (12 threads by default, `TOP_THREADS`; the partition 6, `FIR_THREADS`; the thread count is part of each stage's stamp, so a run repeats at the same count) |
| `make scan-fir`, `make scan-top` | scan shift simulation through every chain of a final netlist |
| `make check-layout-fir`, `make check-layout-top` | keep-out, utilization, pin sides and routing layers |
| `make check-clock-fir`, `make check-clock-top`, `make fir-trunk`, `make top-trunk` | insertion delay, skew, SRAM clock lead, trunk width and spacing |
| `make flat-timing` | flat timing across both levels, each corner in a session of its own |
| `make fir-handoff-views`, `make top-timing-views` | the hand-off Liberty views of each level, per corner, with the layout's 5% variation in their checks |
| `make check-views-fir`, `make check-views-top` | each level's Liberty views against the layout's own port timing, per corner |
| `make check-grid-merged` | current density of every strap and via and the static drop on the merged grid of both levels, from the final databases and sign-off's workload power |
| `make handoff` | the hand-off views in `build/handoff`: the top's GDS, LEF, netlist, SPEF and SDC, and the Liberty of both levels per corner |
| `signoff run signoff/NAME.toml` | sign-off of one level (`mode_fir`, then `turmerica_bf`) |

The test command is `bash .ci/run`. Its steps run in three lanes side by side; on a clean clone of commit `4bbb275` it passed all 9 steps in 17 minutes while a sign-off run and a layout build shared the machine (27 minutes one after another on `1b1d767`, `runs/ci_time.rst`).
`make signoff` on a clean clone of commit `bd045d1` took 5 h 28 min on a shared machine: 2 h 54
min to both GDS, 64 minutes for the partition's sign-off, 59 for the top's and 32 for the own
checks. It gave the partition PASS, the top OPEN and three own checks failing, as committed at
that commit (`runs/clean_build.rst`).
