# Turmerica-BF

Turmerica-BF is the guided-wave mode beamformer of a pipe inspection ASIC, in IHP SG13G2 at
133 MHz. It takes 32 ring transducer segments at 500 kS/s, projects them onto 16 circumferential
modes, compresses each mode's dispersion with a 384-tap FIR, and folds the filtered envelopes back
into a 256-bin by 16-sector wall-loss map that a host reads over AXI4-Lite. The top level
`turmerica_bf` holds four copies of the hardened partition `mode_fir` (four modes each, six MAC
lanes, four 256x48 SRAMs) and two 256x64 map SRAMs, 18 macros in all.

![The routed top level (3,195.36 x 2,131.92 um), Metal2 to Metal5: the four partitions in the corners with their SRAMs along their outer edges, the top's logic in the cross between them, the keep-out in the band west of the centre and the map macros at the east end of the band](runs/turmerica_bf_final.png)

The picture is drawn from the final GDS by `make top-picture` (`scripts/layout_picture.py`).
The documents are in `doc/`: the interface specification (`doc/interface.rst`, ports, registers
and every rule the testbench checks), the design plan (`doc/plan.rst`), the design review table
(`doc/design_review.rst`), the early power grid study (`doc/grid_study.rst`) and the integration
notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

Both levels are built by the committed flow and signed off: the partition `mode_fir` is
**SIGNOFF PASS** and the top `turmerica_bf` is **SIGNOFF PASS** (LVS, DRC, the outline goals and
the partition's level check included), each by `signoff run --record` on the layouts that the
flow of commit `cd18dac` builds (29 and 30 groups; `runs/signoff_repair.rst`). That flow repairs
the top with each corner's own clock latency (`runs/repair_per_corner.rst`): against release 1.0
the top has 999 hold buffers instead of 1,512 and 833,040 um2 of cells instead of 840,209, with
setup +0.064 ns at slow (+0.182 before) and hold +0.047 ns at fast (+0.034 before). The
partition's layout is that of release 1.0 byte for byte. Every own check passes on these layouts
except the top's clock skew at slow (0.773 ns against the plan's 0.5), which stays listed in
signoff/pending. `signoff run --release` was not run, since that item stays open (below).
A build of this flow from a fresh clone with an empty build folder gave every layout file of both
levels and every hand-off file that the build makes byte for byte (`runs/clean_build.rst`, last
section); the sign-off runs and checks were not repeated on it. Release 1.0 was built by `make
signoff` as one command from a fresh clone (`runs/clean_build.rst`).

| target | specification | measured | run |
|---|---|---|---|
| instants, back to back | 256 cycles each | 256 | bench `test=throughput` |
| bench runs | all pass | 15 of 15 (partition), 16 of 16 (top) | `signoff` group `bench` |
| gate-level runs | pass from random starts | 24 of 24 at each level, on the routed netlists | `signoff` group `gatesim` |
| coverage | 90% of lines and branches | partition 99.0% / 98.5%, top 99.7% / 99.6% | `signoff` group `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | `signoff` group `mutants`, `runs/mutants.rst` |
| partition size | LANES 4 to 6 | LANES = 6, 22,255 cells in the final netlist, 331,217 um2 | `runs/signoff_rebuild.rst` |
| partition utilization | 53% | 53.3% at the floorplan, 57.6% final | `make check-layout-fir` |
| partition setup, slow | slack >= 0 | +0.487 ns (recovery on `rst_core_n`; register to register +0.769 ns) | `runs/signoff_rebuild.rst` |
| partition hold | slack >= 0 | +0.055 ns at fast, +0.135 ns at typical | `runs/signoff_rebuild.rst` |
| partition DRC, LVS, antennas | no violation | 0, clean, 0 | `signoff` groups `drc`, `lvs`, `antenna` |
| partition static IR drop | 0.5% | 0.133% at 33.2 mW (workload) | `signoff` group `ir`, `build/handoff/reports/mode_fir_ir.rpt` |
| partition current density | 60% of the LEF's limit at 1.25 times the current | pass, worst 0.287 of the limit (a Metal1 strap of VSS); the report names the worst strap and via on every layer for each rail | `make current-fir` |
| partition clock | trunk at 2x width and spacing, skew 0.3 ns, SRAMs 0.7 to 1.2 ns early | pass: skew 0.160 ns at slow, 0.084 ns at fast; SRAMs 1.13 ns ahead at slow, 0.49 ns at fast; trunk pass | `make check-clock-fir`, `make fir-trunk`, `runs/clock_tree_balance.rst` |
| partition scan | every chain shifts | 2 of 2 chains on the final netlist | `make scan-fir` |
| top routing | no overflow, no violation | 0 overflow, 0 violations, 0 antenna nets | `signoff` groups `routing`, `antenna` |
| top setup, slow | slack >= 0 | +0.064 ns (func and bist), +4.341 ns (shift) | `runs/signoff_repair.rst` |
| top hold | slack >= 0 | +0.047 ns at fast, +0.091 ns at typical | `runs/signoff_repair.rst` |
| top electrical | Liberty limits | pass (28 of 28) after the slew and capacitance ECO | `signoff` group `electrical`, `runs/signoff_repair.rst` |
| top clocks | built tree, slew, port skew | pass (30 of 30) | `signoff` group `clocks` |
| top LVS, DRC | clean | LVS clean; DRC clean (590 rules, 1,982 s) | `signoff` groups `lvs`, `drc` |
| top static IR drop | 1.1% | 0.511% at 173.2 mW (workload) | `signoff` group `ir`, `build/handoff/reports/turmerica_bf_ir.rpt` |
| top current density | 60% of the LEF's limit at 1.25 times the current | pass, worst judged 0.272 of the limit (a Metal1 strap of VSS), worst via 0.026 (TopVia2); the report names the worst strap and via on every layer for each rail | `make current-top` |
| current density and IR, merged grid | 60% of the LEF's limit at 1.25 times the current, 2% drop of both levels | pass: worst 0.293 of the limit (a Metal1 strap of a partition's VSS), the partitions' TopVia1 0.070 and TopMetal1 0.021; drop 0.70% (VDD) and 0.68% (VSS) at 1.25 times peak, worst in `u_fir2` | `make check-grid-merged`, `runs/signoff_repair.rst` |
| top clock (own check) | skew 0.5 ns, insertion, SRAMs 0.70 (slow) and 0.35 ns (fast) early | insertion 3.070 to 3.843 ns at slow (pass); skew 0.773 ns at slow (**fail**), 0.394 ns at fast; map SRAMs 1.021 ns ahead at slow, 0.460 ns at fast (pass) | `make check-clock-top`, `runs/clock_tree_balance.rst` |
| top trunk | 2x width and spacing | pass | `make top-trunk` |
| top floorplan | keep-out, utilization, pin sides, layers | pass, 35.5% against 35% (44.3% final) | `make check-layout-top` |
| top scan | every chain shifts | 13 of 13 on the final netlist | `make scan-top` |
| flat timing | both levels together | pass: setup +0.064 ns at slow, hold +0.047 ns at fast, each the same as its level alone; across the partitions' boundary +0.623 ns setup, +0.135 ns hold | `make flat-timing` |
| timing views | Liberty against the layout, 10 ps a port, at the ideal edge and at both ends of each pin's `max_transition` | pass for the func/bist and the shift views at every corner: within 0.5 ps at the table points and 2 ps at the ideal edge at both levels; at half range (not judged) the partition within 4 ps, the top up to 18 ps optimistic in input setup | `make check-views-fir`, `make check-views-top`, `runs/turmerica_bf_views.rst` |
| TopMetal2 spacing | TM2.bR | pass in the top's GDS, partitions included | `scripts/tm2_spacing.py` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, with the outline goals | `runs/signoff_repair.rst` |

Figures are from the sign-off runs and own checks on the layouts built by the flow of commit
`cd18dac`, run from that commit's worktree (`runs/signoff_repair.rst`). The partition's sign-off
run was made from the worktree of `0a332fb`, whose partition flow is the same, and gave the
figures of its earlier runs unchanged (`runs/signoff_rebuild.rst`).
The top's figures at release 1.0 are in `runs/signoff_rebuild.rst` and `runs/clean_build.rst`.

## What is open

- The top's clock skew at slow: 0.773 ns over its registers against the plan's 0.5 (0.394 ns at
  fast passes). The ends are whole leaves, the memory BIST's read registers beside the map macros
  (earliest) and the register file's read registers (latest); signoff/pending and
  `runs/clock_tree_balance.rst` give the figures and cause.
- Setup at slow keeps +0.064 ns on the layout of the repair per corner, 118 ps less than at
  release 1.0. The worst path is the table read multiplexer (`u_regs.coef_addr[1]` to
  `u_engine.tbl_rdata[12]`), on which the ECO setup rounds stop on placement estimates
  (`runs/signoff_repair.rst`).
- Ten mutants that survive the bench (3 of 30 and 2 of 20 at the top, 3 of 30 and 2 of 20 in the
  partition) change nothing that the specification defines at the ports (`runs/mutants.rst`,
  read from the RTL, not proved); both levels pass the specification's thresholds.
- The hand-off Liberty views of both levels now have shift views beside the func/bist ones, a
  `max_transition` on every input and clock pin, check tables over the input's and the clock
  pin's transition and output and insertion tables over the clock pin's transition
  (`doc/integration.rst`, Timing views). The top's tables have only the ends of each range, and
  halfway along them its views are up to 18 ps optimistic in input setup. The sign-off
  configuration takes one partition view per corner, so the top's sign-off times its shift mode
  through the partition's func/bist views; the flat timing check times shift with the partitions'
  netlists. The top's layout was built on the partition's flow views, whose checks lack the
  partition's own 5% variation.
- The merged-grid check gives all four partition copies the power of `u_fir0`, the one that the
  partition's power check simulates, and solves the typical corner's static drop only.
- CI's early run of the top has no partition views, because CI does not route the partition, so
  the sign-off command times the top there without the partitions' paths and says so in a note.
  The full sign-off times them.
- `signoff run --release` has not been run at either level, since the items above stay open.

## Releases

Each release is named by its commit on `main`, which is all that a checkout of this repository
holds. Check one out with `git checkout COMMIT`.

| release | commit | holds | sign-off record | clean-build record |
|---|---|---|---|---|
| RTL freeze | `f8782c2b3128aa0872a88dd9fe0c50472dacbaa5` | the last change under `rtl/`; every later commit has the same RTL | those of 1.0 and 1.1, which are built from this RTL | those of 1.0 and 1.1 |
| 1.0 | `f890c3393582ab39d208a6afc8b4e1bc612356a9` | both levels signed off (SIGNOFF PASS), the hand-off set of `make handoff` with its IR and EM reports, the integration notes; the top's skew at slow (0.766 ns) listed | `runs/signoff_rebuild.rst` | `runs/clean_build.rst`, first section: `make signoff` of `cfd859ff3c288cd398de68c7ef939c6a84adec65`, which differs from 1.0 only in the README, `runs/`, the build comparison and the CI step list |
| 1.1 | `7fbf57abf389ab8f1cea37bd1e353faf0093243a` | 1.0 with the repair per corner in the top's flow: the partition byte for byte that of 1.0; the top with 513 fewer hold buffers, 7,169 um2 less cell area and 0.12 mW less power, setup +0.064 ns (118 ps less) and hold +0.047 ns (13 ps more); the top's skew at slow (0.773 ns) listed | `runs/signoff_repair.rst` (flow of `cd18dac6ae618228ceb8d96fec365ae93b60d879`) | `runs/clean_build.rst`, last section: the build targets of `make signoff` on a clone of `0a332fbee7b4708dd2873df919fde3c21abf5dbd` fast-forwarded to `f4497e5`, layouts byte for byte those signed off; its sign-off steps were not run there |

Earlier versions of this file named the releases by the tags `rtl-freeze`, `v1.0` and `v1.1`,
which are not in the repository as it is handed over. The commits above replace them.

## RTL freeze

The RTL is frozen at commit `f8782c2b3128aa0872a88dd9fe0c50472dacbaa5`. From there an RTL change
needs a reason from a report, a review or a failing test.

| level | standard cells | macros | outline |
|---|---|---|---|
| `mode_fir` | 281,874 um2 at the floorplan (331,217 um2 of cells at sign-off) | 283,400 um2, four 256x48 SRAMs | core 1,397.28 x 763.56 um at 53%, die 1,417.44 x 786.24 um |
| `turmerica_bf` | 663,849 um2 after scan replacement (833,040 um2 of cells at sign-off) | 186,360 um2 of map SRAMs, four partitions of 1,114,448 um2 each | 3,195.36 x 2,131.92 um (3:2), its cross sized for 35% |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The kit is read from `$PDK_ROOT` and
`$FLOW_HOME`; none of its files are copied here.

## Commands

| command | does |
|---|---|
| `make ci` | the landing checks (what `.ci/run` calls): model tests, lock, both benches, coverage and mutants, the four-state reset check, the build comparison's own test, the partition flow through scan stitching with its checks, early sign-off of both levels, top synthesis |
| `make signoff` | both levels from their sources to GDS and the hand-off set, `signoff run` of each level and every own check below; the partition's sign-off and checks run beside the top's build |
| `make model-test`, `make cases` | reference model self-checks, regenerate `tests/cases` |
| `make fir-place`, `make fir-eco`, `make fir-final`, `make fir-gds`, `make fir-views` | partition to placement, the routed layout's timing ECO, fill and extraction, GDS, abstract and per-corner Liberty |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-eco`, `make top-eco2`, `make top-eco3`, `make top-eco4`, `make top-final`, `make top-gds` | the same stages of the top, with two more ECO rounds and the slew ECO (12 threads by default, `TOP_THREADS`; the partition 6, `FIR_THREADS`; the thread count is part of each stage's stamp, so a run repeats at the same count) |
| `make scan-fir`, `make scan-top` | scan shift simulation through every chain of a final netlist |
| `make check-layout-fir`, `make check-layout-top` | keep-out, utilization, pin sides and routing layers |
| `make check-clock-fir`, `make check-clock-top`, `make fir-trunk`, `make top-trunk` | insertion delay, skew, SRAM clock lead, trunk width and spacing |
| `make flat-timing` | flat timing across both levels, each corner in a session of its own |
| `make fir-handoff-views`, `make top-timing-views` | the hand-off Liberty views of each level, per corner, with the layout's 5% variation in their checks |
| `make check-views-fir`, `make check-views-top` | each level's Liberty views against the layout's own port timing, per corner |
| `make check-grid-merged` | current density of every strap and via and the static drop on the merged grid of both levels, from the final databases and sign-off's workload power |
| `make handoff` | the hand-off set in `build/handoff`: both levels' GDS, abstract, Liberty per corner, netlists without and with physical cells, SPEF per corner, and each mode's SDC written out whole (`doc/integration.rst`) |
| `make current-fir`, `make current-top`, `make handoff-reports` | each level's current density on its sign-off currents, and the IR and EM reports of both levels and the merged grid in `build/handoff/reports` |
| `make top-picture` | the picture of the routed top above, from its GDS |
| `scripts/compare_builds.py REF NEW` | two build folders of `make signoff` compared: every stage database, netlist, DEF, LEF, Liberty view and GDS (dates left out) of both levels, the hand-off set and each step's verdict (`tests/compare/compare_builds.sh` tests it) |
| `signoff run signoff/NAME.toml` | sign-off of one level (`mode_fir`, then `turmerica_bf`) |

The test command is `bash .ci/run`. Its steps run in three lanes side by side; on a clean clone of commit `c954fdc` with an empty `HOME` it passed all 10 steps in 15 minutes beside a build of the top at the lowest priority (20 minutes on `ceedc5b` beside a build at normal priority, `runs/ci_time.rst`).
`make signoff` on a fresh clone of commit `cfd859f` with an empty build folder took 4 h 55 min
beside other runs: 43 minutes for the partition, 3 h 24 min for the top's build with the
partition's sign-off (66 minutes) beside it, and 49 minutes for the top's sign-off (34 minutes) and
the checks after it (`runs/clean_build.rst`).
