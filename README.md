# Turmerica-BF

Turmerica-BF is the guided-wave mode beamformer of a pipe inspection ASIC, in IHP SG13G2 at
133 MHz. It takes 32 ring transducer segments at 500 kS/s, projects them onto 16 circumferential
modes, compresses each mode's dispersion with a 384-tap FIR, and folds the filtered envelopes back
into a 256-bin by 16-sector wall-loss map that a host reads over AXI4-Lite. The top level
`turmerica_bf` holds four copies of the hardened partition `mode_fir` (four modes each, six MAC
lanes, four 256x48 SRAMs) and two 256x64 map SRAMs, 18 macros in all.

![The routed top level (3,144.96 x 2,097.90 um), Metal2 to Metal5: the four partitions in the corners with their SRAMs along their outer edges, the top's logic in the cross between them, the keep-out in the band west of the centre and the map macros at the east end of the band](runs/turmerica_bf_final.png)

The picture is drawn from the final GDS by `make top-picture` (`scripts/layout_picture.py`).
The documents are in `doc/`: the interface specification (`doc/interface.rst`, ports, registers
and every rule the testbench checks), the design plan (`doc/plan.rst`), the design review table
(`doc/design_review.rst`), the early power grid study (`doc/grid_study.rst`) and the integration
notes (`doc/integration.rst`). Run records are in `runs/`.

## Status

The RTL on `main` carries the reset crossing repair (commits `5664fa9` and `27d9894`).
`s_axi_bvalid` and `s_axi_rvalid` are low at every `clk_core` edge at which `rst_bus_n` is low, and
each side of the acquisition FIFO learns of a reset of the other side through synchronizers of its
own clock, so the FIFO's read side changes only at `clk_core` edges and `acq_ready` only at
`clk_acq` edges (`runs/reset_crossings.rst`). The partition's RTL is unchanged. On this RTL the
top's bench passes 16 of 16 runs, coverage and mutants meet their bars (27 of 30 and 18 of 20),
and the four-state reset check passes.

The partition's layout that the flow on `main` builds is **SIGNOFF PASS** (`signoff run
signoff/mode_fir.toml -j 4`, 30 groups, its `record` group finding the 17 figures of
`runs/signoff.csv` unchanged: setup +0.512 ns, hold +0.058 ns, 45.14 mW), and its scan, layout,
clock, views, trunk and current-density checks pass, all run on a build from an empty folder
(`runs/reset_crossings.rst`). **The top of this RTL is not signed off yet.** Its layout was built to
GDS by the flows of `e50e044` and `46130b9`, and one sign-off run was made on each. The first failed the
crossings group, on a synchroniser entry that named the first stage of the read side's running
flag where synthesis keeps the last, and the electrical group, on 0.22 ns of transition at the
clock pins of `u_fir0` and `u_fir1` against the 0.2 ns of the partition's hand-off views; both are
mended (`46130b9`), and in the second run every group that had finished passed but `slack`: hold
at fast came out at -0.053 ns (setup +0.096 ns). The sizing of that tree buffer came after the flow's last hold round
and took the flow's own hold at fast to about +0.02 ns; the 0.073 ns between that and sign-off's
figure is not yet explained (the flow's and the hand-off views of the partition give the same hold
there). The flow on `main` now adds a hold round after the sizing (`5_10_hold`). That layout is being
built and is not yet signed off; until it is, the top's own checks on the new RTL stand as not run
(its gate-level runs passed 24 of 24 in the second run), and release 1.2, built from the RTL before the repair, is the last
signed-off state of the top.

Release 1.2 is signed off at both levels. On its layouts, which the flow of `06bd73a` builds, the
partition `mode_fir` is **SIGNOFF PASS** and the top `turmerica_bf` is **SIGNOFF PASS** (LVS, DRC, the outline goals and
the partition's level check included), each by `signoff run --record` (29 and 30 groups;
`runs/signoff_area.rst`), and again in release 1.2's build from a fresh clone (30 and 31 groups
with the `record` group; `runs/clean_build.rst`). The top now stands on a 3,144.96 x 2,097.90 um outline, 3.1% less die
area than release 1.1's 3,195.36 x 2,131.92 um (`runs/area_recovery.rst`): the strips beside the
keep-out are kept free of logic and the partitions' routing guards reach the die's edge, and one
step smaller the strips' demand would pass 75% of their tracks. It keeps more than release 1.1's
margins in every mode: setup +0.112 ns at slow (+0.064 before) and hold +0.055 ns at fast (+0.047
before), for 1,468 hold buffers instead of 999 and 859,004 um2 of cells instead of 833,040. The
partition's layout is that of release 1.1 byte for byte. Both levels' sign-off power, the copies'
power in the merged grid and the IR and EM figures are now taken at peak power as the
specification defines it, the workload's sustained run at full taps (the last 129 instants of its
shot, from the first frame with no tap masked): 49.38 mW for the partition and 243.16 mW at the
top, where over the whole shot they were 44.79 and 224.82 mW. Release 1.2's layouts pass every
limit at that power, and both levels were signed off again on them with it (`signoff run
--record`, `runs/power_recovery.rst`). The hand-off views carry tables
over input transition and a shift-mode set at both levels. Every own check passes on these
layouts except the top's clock at slow, whose skew (0.727 ns against the plan's 0.5) and insertion
(up to 4.322 ns against 4.0) stand listed in signoff/pending. `signoff run --release` was not
run, since those items stay open. Release 1.2 is commit `5310b0c`: its `make signoff` from a fresh
clone with an empty build folder rebuilt the partition byte for byte and the top byte for byte
from its routed stage on, gave
SIGNOFF PASS at both levels with every figure of the sign-off reports unchanged, and failed only
the listed `check-clock-top` (`runs/clean_build.rst`, last section). The flow on `main` is now
that of the first power recovery attempt: its partition is signed off (SIGNOFF PASS by `signoff
run --record`, 45.14 mW), and `runs/signoff.csv` holds that partition's figures beside release
1.2's top figures; its top is routed but not yet through its repair rounds or signed off (see
What is open). The figures in the table below are release 1.2's unless a row says otherwise.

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
| partition static IR drop | 0.5% | 0.155% at 49.4 mW (peak: the workload at full taps) | `signoff` group `ir`, `build/handoff/reports/mode_fir_ir.rpt` |
| partition current density | 60% of the LEF's limit at 1.25 times the current | pass, worst 0.295 of the limit (a Metal1 strap of VSS); the report names the worst strap and via on every layer for each rail | `make current-fir` |
| partition clock | trunk at 2x width and spacing, skew 0.3 ns, SRAMs 0.7 to 1.2 ns early | pass: skew 0.160 ns at slow, 0.084 ns at fast; SRAMs 1.13 ns ahead at slow, 0.49 ns at fast; trunk pass | `make check-clock-fir`, `make fir-trunk`, `runs/clock_tree_balance.rst` |
| partition scan | every chain shifts | 2 of 2 chains on the final netlist | `make scan-fir` |
| top routing | no overflow, no violation | 0 overflow, 0 violations, 0 antenna nets | `signoff` groups `routing`, `antenna` |
| top setup, slow | slack >= 0 | +0.112 ns (func and bist), +4.936 ns (shift) | `runs/signoff_area.rst` |
| top hold | slack >= 0 | +0.055 ns at fast, +0.115 ns at typical | `runs/signoff_area.rst` |
| top electrical | Liberty limits | pass (28 of 28) | `signoff` group `electrical` |
| top clocks | built tree, slew, port skew | pass (30 of 30) | `signoff` group `clocks` |
| top LVS, DRC | clean | LVS clean; DRC clean (2,388 s) | `signoff` groups `lvs`, `drc` |
| top static IR drop | 1.1% | 0.708% at 243.2 mW (peak: the workload at full taps, partitions at 49.4 mW each) | `signoff` group `ir`, `build/handoff/reports/turmerica_bf_ir.rpt` |
| top current density | 60% of the LEF's limit at 1.25 times the current | pass, worst judged 0.531 of the limit (a Metal1 strap of VDD beside a tap), worst via 0.048 (TopVia1) | `make current-top` |
| current density and IR, merged grid | 60% of the LEF's limit at 1.25 times the current, 2% drop of both levels | pass with each partition copy's own power at full taps (240.0 mW in all): worst 0.506 of the limit (a Metal1 strap of the top's VDD beside a tap), the partitions' TopVia1 0.103; drop 0.97% (VDD) and 0.86% (VSS) at 1.25 times peak, worst in `u_fir2` | `make check-grid-merged`, `runs/power_recovery.rst` |
| top clock (own check) | skew 0.5 ns, insertion 4.0 ns (slow) and 2.0 ns (fast), SRAMs 0.70 (slow) and 0.35 ns (fast) early | skew 0.727 ns at slow (**fail**), 0.331 ns at fast; insertion 3.595 to 4.322 ns at slow (**fail**), 1.613 to 1.943 ns at fast; map SRAMs 1.118 ns ahead at slow, 0.539 ns at fast (pass) | `make check-clock-top`, signoff/pending |
| top trunk | 2x width and spacing | pass | `make top-trunk` |
| top floorplan | keep-out, utilization, pin sides, layers | pass, 39.8% against 40% (51.3% final); keep-out 756.0 x 347.8 um, 3.98% of the die, centre 34.0% in | `make check-layout-top` |
| top scan | every chain shifts | 13 of 13 on the final netlist | `make scan-top` |
| flat timing | both levels together | pass: setup +0.112 ns at slow, hold +0.055 ns at fast, each the same as its level alone; across the partitions' boundary +0.817 ns setup at slow, +0.086 ns hold at fast | `make flat-timing` |
| timing views | Liberty against the layout, 10 ps a port, at the ideal edge and at both ends of each pin's `max_transition` | pass for the func/bist and the shift views at every corner at both levels: within 0.5 ps at the ends of the ranges and 1.4 ps at the ideal edge (top); halfway along both ranges (not judged) the partition within 4 ps, the top within 8.6 ps | `make check-views-fir`, `make check-views-top` |
| TopMetal2 spacing | TM2.bR | pass in the top's GDS, partitions included | `scripts/tm2_spacing.py` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, with the outline goals | `runs/signoff_area.rst` |

Figures are from the sign-off runs and own checks on the layouts that the flow of commit
`06bd73a` builds, run from its worktree (`runs/signoff_area.rst`); the `make signoff` of release
1.2 (`5310b0c`, `runs/clean_build.rst`) gave each of them again. The static drop and current
density rows are from the full-tap runs on the same layouts with the configuration of commit
`333492d` (`runs/power_recovery.rst`). The figures of release 1.1
are in `runs/signoff_repair.rst` and those of release 1.0 in `runs/signoff_rebuild.rst`.

## What is open

- The top's layout of the reset crossing repair is not signed off: its last sign-off run read hold
  -0.053 ns at fast, where the flow read about +0.02 ns, and the hold round added after the wire
  ECO has not yet been run to a layout and a sign-off (`runs/reset_crossings.rst`). Its free placement
  pass stops at an overflow of 0.15, because with the default target it diverged on two of three
  netlists.
- The top's clock at slow: skew 0.727 ns over its registers against the plan's 0.5, and insertion
  3.595 to 4.322 ns (bus_clk 3.935 to 4.044 ns) against 4.0 ns; both pass at fast. The smaller
  cross put every branch about 0.4 ns later than release 1.1's; signoff/pending gives the
  figures. The timing is signed off with these latencies.
- The smaller outline costs 469 more hold buffers and 0.36 m more wire than release 1.1's, and the
  top's own power rises from 40.47 to 45.66 mW at the same partition power
  (`runs/area_recovery.rst`). The two smaller outlines overflowed in their trials, and with the
  strips free of logic their demand would pass 75% of the strips' tracks, so they were not tried
  again.
- Ten mutants that survive the bench (3 of 30 and 2 of 20 at the top, 3 of 30 and 2 of 20 in the
  partition) change nothing that the specification defines at the ports (`runs/mutants.rst`,
  read from the RTL, not proved); both levels pass the specification's thresholds.
- The sign-off configuration takes one partition view per corner, so the top's sign-off times its shift mode
  through the partition's func/bist views; the flat timing check times shift with the partitions'
  netlists. The top's layout was built on the partition's flow views, whose checks lack the
  partition's own 5% variation. The top's views now have three points on the input axis; the
  check on them reads within 8.6 ps halfway along both ranges (18 ps with two points).
- The merged grid solves the typical corner's static drop only. Each partition copy's power comes
  from `make copy-power`, the top's workload test on the partition's final netlist, which takes
  over an hour and which `make check-grid-merged` runs first.
- CI's early run of the top has no partition views, because CI does not route the partition, so
  the sign-off command times the top there without the partitions' paths and says so in a note.
  The full sign-off times them.
- The top's clock tree stage is not bit for bit repeatable: in release 1.2's clean build one clock
  delay buffer came out of its last mirroring pass in another orientation (R180 against MX), with
  the same inputs and thread count. Two runs of the stage on the same placed database at 12
  threads differ in the same way (18,850 against 18,849 cells mirrored), so the difference is from
  run to run, not between build folders; the same pass on the saved database gave one result in
  six runs at 1 and 12 threads (`runs/power_recovery.rst`). By the routed stage the difference is
  gone, and `scripts/compare_builds.py` reports the stage as failed (`runs/clean_build.rst`). The
  flow on `main` now mirrors in a stage of its own (`flow/scripts/mirror.tcl`), which gave one
  database in three runs on the candidate top's tree; no clean build has tried it yet.
- Power recovery is under way and not released. The breakdown of peak power is recorded
  (`runs/power_recovery.rst`): the largest avoidable part is the clock trees, built from the
  largest buffer throughout (7.76 mW a partition, 23.75 mW at the top, of 243.16 mW). The flow on
  `main` now builds them from smaller buffers, mirrors cells in a stage of its own, holds the
  map's fence through the top's free placement and fences the sector weight table's read logic
  with the table. With it the partition is **SIGNOFF PASS** by `signoff run --record` at
  45.14 mW instead of 49.38 mW, with setup +0.512 ns and hold +0.058 ns (release 1.2: +0.487 and
  +0.055 ns), and its scan, views, trunk and current-density checks pass. The top's first build on
  it left the table's read logic in the spine, and global routing detoured the nets through the
  junction of spine and band (-0.962 ns setup, -0.721 ns hold after repair); with the read logic
  fenced it reads +0.151 ns setup and +0.033 ns hold at slow after global routing, routes with 0
  violations, and reads +0.132 / +0.092 / +0.021 ns (setup slow, hold slow, hold fast) after its
  first repair round, with its registers at 3.249 to 3.894 ns at slow at the clock tree stage.
  That was on the RTL before the reset crossing repair. The top's layout on the repaired RTL is
  built by the same flow, whose ECO stages now write congested route guides again unmarked before
  each detailed route (`flow/scripts/guides.tcl`; the second repair round had stopped on
  DRT-0352), and its first sign-off run measured 218.68 mW against the 10% target of at most
  218.84 mW; the top is not signed off on that layout (see the first item), so the target is not
  met by a signed-off layout yet. Until both levels pass, release 1.2 is the signed-off state, and
  its layouts are those that the flow of `06bd73a` builds, not the flow on `main`.
- `signoff run --release` has not been run at either level, since the items above stay open.

## Releases

Each release is named by its commit on `main`, which is all that a checkout of this repository
holds. Check one out with `git checkout COMMIT`.

| release | commit | holds | sign-off record | clean-build record |
|---|---|---|---|---|
| RTL freeze | `f8782c2b3128aa0872a88dd9fe0c50472dacbaa5` | the RTL of releases 1.0 to 1.2; the reset crossing repair (`5664fa9`, `27d9894`) is the one later change under `rtl/` | those of 1.0 and 1.1, which are built from this RTL | those of 1.0 and 1.1 |
| 1.0 | `f890c3393582ab39d208a6afc8b4e1bc612356a9` | both levels signed off (SIGNOFF PASS), the hand-off set of `make handoff` with its IR and EM reports, the integration notes; the top's skew at slow (0.766 ns) listed | `runs/signoff_rebuild.rst` | `runs/clean_build.rst`, first section: `make signoff` of `cfd859ff3c288cd398de68c7ef939c6a84adec65`, which differs from 1.0 only in the README, `runs/`, the build comparison and the CI step list |
| 1.1 | `7fbf57abf389ab8f1cea37bd1e353faf0093243a` | 1.0 with the repair per corner in the top's flow: the partition byte for byte that of 1.0; the top with 513 fewer hold buffers, 7,169 um2 less cell area and 0.12 mW less power, setup +0.064 ns (118 ps less) and hold +0.047 ns (13 ps more); the top's skew at slow (0.773 ns) listed | `runs/signoff_repair.rst` (flow of `cd18dac6ae618228ceb8d96fec365ae93b60d879`) | `runs/clean_build.rst`, last section: the build targets of `make signoff` on a clone of `0a332fbee7b4708dd2873df919fde3c21abf5dbd` fast-forwarded to `f4497e5`, layouts byte for byte those signed off; its sign-off steps were not run there |
| 1.2 | `5310b0c317f53629ec124a093151d5d4a1995b3f` | 1.1's partition byte for byte; the top on the 3,144.96 x 2,097.90 um outline (3.1% less die area), setup +0.112 ns and hold +0.055 ns in every mode; hand-off views with tables over input and clock transition and a shift-mode set at both levels; each partition copy's own power in the merged grid; the top's clock skew (0.727 ns) and insertion (up to 4.322 ns) at slow listed | `runs/signoff_area.rst` (flow of `06bd73a3a202e3f47f8930d7bdd7f3b4da1892d7`) | `runs/clean_build.rst`, last section: `make signoff` of this commit from a fresh clone, SIGNOFF PASS at both levels, every layout from the routed stage on and the hand-off set byte for byte those signed off; only the listed `check-clock-top` failed |

Earlier versions of this file named the releases by the tags `rtl-freeze`, `v1.0` and `v1.1`,
which are not in the repository as it is handed over. The commits above replace them.

## RTL freeze

The RTL was frozen at commit `f8782c2b3128aa0872a88dd9fe0c50472dacbaa5`. From there an RTL change
needs a reason from a report, a review or a failing test. The one change since is the reset
crossing repair of commits `5664fa9` and `27d9894` in the top's reset control, AXI slave and acquisition FIFO,
for the testbench's checks of the response valids during ARESETn and of `acq_ready` against
`clk_acq` edges (`runs/reset_crossings.rst`).

| level | standard cells | macros | outline |
|---|---|---|---|
| `mode_fir` | 281,874 um2 at the floorplan (331,217 um2 of cells at sign-off) | 283,400 um2, four 256x48 SRAMs | core 1,397.28 x 763.56 um at 53%, die 1,417.44 x 786.24 um |
| `turmerica_bf` | 663,849 um2 after scan replacement (859,004 um2 of cells at sign-off) | 186,360 um2 of map SRAMs, four partitions of 1,114,448 um2 each | 3,144.96 x 2,097.90 um (3:2), its die width given, the cross at 39.6% at the floorplan |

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
| `make top-place`, `make top-cts`, `make top-grt`, `make top-eco`, `make top-eco2`, `make top-eco3` to `make top-eco8`, `make top-final`, `make top-gds` | the same stages of the top, with more ECO rounds: setup and hold rounds, the slew ECO, the wire and fanout ECO and the hold round on the partition's hand-off views (12 threads by default, `TOP_THREADS`; the partition 6, `FIR_THREADS`; the thread count is part of each stage's stamp, so a run repeats at the same count) |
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

The test command is `bash .ci/run`. Its steps run in three lanes side by side; on a clean clone of commit `5310b0c` with an empty `HOME` it passed all 10 steps in 771 s (13 minutes; 20 minutes on `ceedc5b` beside a build at normal priority, `runs/ci_time.rst`).
`make signoff` on a fresh clone of commit `5310b0c` (release 1.2) with an empty build folder
took 5 h 45 min: 48 minutes for the partition, 4 h 03 min for the top's build with the
partition's sign-off (71 minutes) and the copies' power (105 minutes, run as its own target in the clone)
beside it, and 54 minutes for the top's sign-off (37 minutes) and the checks after it
(`runs/clean_build.rst`). It exits 2 on the listed `check-clock-top`.
