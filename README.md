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

The RTL on `main` carries the reset crossing repair (commits `5664fa9` and `27d9894`) and the
shot settings mend (`08fa0d0`). `s_axi_bvalid` and `s_axi_rvalid` are low at every `clk_core` edge
at which `rst_bus_n` is low, and each side of the acquisition FIFO learns of a reset of the other
side through synchronizers of its own clock, so the FIFO's read side changes only at `clk_core`
edges and `acq_ready` only at `clk_acq` edges (`runs/reset_crossings.rst`). A `SHOT_LEN` or
`SHOT_CFG` write that the register file starts in the cycle after the trigger's sampling edge is
refused with SLVERR and changes nothing, where before it was answered OKAY and the shot used the
old value (`runs/shot_settings.rst`). The partition's RTL is unchanged. On this RTL the top's bench
passes 16 of 16 runs (its settings sweep serves 10 writes and refuses 6; the RTL before the mend
fails 1 of 16), coverage and mutants meet their bars (27 of 30 and 18 of 20), and the four-state
reset check passes.

Both levels of this RTL are **SIGNOFF PASS** on the layouts that `make signoff` of commit
`b9a22a2` builds from a clean checkout (`runs/clean_build.rst`, last section; the `lock` group
is not applicable in a clone, which has no lock folder beside it): the partition `mode_fir` with
29 groups, its `record` group finding the 17 figures of `runs/signoff.csv`
unchanged (setup +0.512 ns, hold +0.058 ns, 45.14 mW), and the top `turmerica_bf` with 30 groups,
its `record` group finding the 18 figures unchanged (setup +0.080 ns at slow, hold +0.066 ns at
fast, 218.73 mW), LVS clean, DRC 0, the crossings 9 of 9, `equiv` 6 of 6 against the synthesis of
`rtl/` as it stands, and the gate-level runs 24 of 24 on that netlist and the routed one. This is
release 1.4, commit `b45ebc7`. The top's layout is built from the RTL before the shot settings
mend through the stages of the reset crossing repair, and the mend is made on the routed database
by the ECO stage `5_11_func`, which also evens the top's clock at slow; sign-off compares the
layout with the mended RTL. Release 1.4's flow differs from release 1.3's in the view writer, which adds each
output arc's earliest arrival (commit `adc4c87`, `runs/timing_views_earliest.rst`), and in the top
lane of `make signoff`, which builds that synthesis first (`b9a22a2`). Its top layout runs every
stage of release 1.3's flow and gives release 1.3's sign-off figures; its hand-off views pass
`make check-views-top` at every corner in both view sets, where release 1.3's gave `s_axi_rvalid`
and `s_axi_bvalid` up to 0.348 ns more hold slack than the layout. The four-state reset check
passes, and every own check passes except one of the top's: its clock at slow, skew 0.693 ns
against the plan's 0.5 and insertion up to 4.042 ns against 4.0, listed in signoff/pending (the
same figures as release 1.3's layout; release 1.2 read 0.727 and 4.322 ns). The top's power at
full taps, 218.73 mW, meets the power recovery target of 10% below release 1.2's 243.16 mW
(218.84 mW). `signoff run --release` was not run, since that item stays open.

Release 1.2 (`5310b0c`), the last signed-off state before, was built from the RTL before both
repairs by the flow of `06bd73a` on the same 3,144.96 x 2,097.90 um outline (`runs/signoff_area.rst`,
`runs/clean_build.rst`): setup +0.112 ns and hold +0.055 ns at the top, 243.16 mW at full taps,
with the partition of release 1.1 (49.38 mW). Release 1.3 keeps its outline, floorplan and
hand-off set, with the partition of the power recovery flow (clock trees of smaller buffers,
mirroring in a stage of its own, the map's and the sector weight table's fences;
`runs/power_recovery.rst`), the reset crossing repair (`runs/reset_crossings.rst`) and the shot
settings mend; release 1.4 is release 1.3 with the mended view writer. The figures in the table
below are release 1.4's unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| instants, back to back | 256 cycles each | 256 | bench `test=throughput` |
| bench runs | all pass | 15 of 15 (partition), 16 of 16 (top) | `signoff` group `bench` |
| gate-level runs | pass from random starts | 24 of 24 at each level, on the routed netlists | `signoff` group `gatesim` |
| coverage | 90% of lines and branches | partition 99.0% / 98.5%, top 99.7% / 99.6% | `signoff` group `coverage` |
| mutants | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20; top 27 of 30 and 18 of 20 | `signoff` group `mutants`, `runs/mutants.rst` |
| partition size | LANES 4 to 6 | LANES = 6, 22,158 cells in the final netlist, 315,493 um2 | `signoff` (`runs/clean_build/signoff_mode_fir.txt`) |
| partition utilization | 53% | 53.3% at the floorplan, 56.1% final | `make check-layout-fir` |
| partition setup, slow | slack >= 0 | +0.512 ns | `signoff` group `slack` |
| partition hold | slack >= 0 | +0.058 ns at fast, +0.129 ns at typical | `signoff` group `slack` |
| partition DRC, LVS, antennas | no violation | 0, clean, 0 | `signoff` groups `drc`, `lvs`, `antenna` |
| partition static IR drop | 0.5% | 0.103% at 45.1 mW (peak: the workload at full taps) | `signoff` group `ir` |
| partition current density | 60% of the LEF's limit at 1.25 times the current | pass, worst judged 0.209 of the limit (a Metal1 strap); the report names the worst strap and via on every layer for each rail | `make current-fir` |
| partition clock | trunk at 2x width and spacing, skew 0.3 ns, SRAMs 0.7 to 1.2 ns early | pass: skew 0.251 ns at slow, 0.119 ns at fast; SRAMs 0.419 to 0.424 ns ahead at fast (against 0.35); trunk pass | `make check-clock-fir`, `make fir-trunk` |
| partition scan | every chain shifts | 2 of 2 chains on the final netlist | `make scan-fir` |
| top routing | no overflow, no violation | 0 overflow, 0 violations, 0 antenna nets | `signoff` groups `routing`, `antenna` |
| top setup, slow | slack >= 0 | +0.080 ns (func and bist), +4.897 ns (shift) | `signoff` group `slack` |
| top hold | slack >= 0 | +0.066 ns at fast, +0.115 ns at typical, +0.132 ns at slow | `signoff` group `slack` |
| top electrical | Liberty limits | pass (28 of 28) | `signoff` group `electrical` |
| top clocks | built tree, slew, port skew | pass (30 of 30) | `signoff` group `clocks` |
| top LVS, DRC | clean | LVS clean; DRC clean | `signoff` groups `lvs`, `drc` |
| top static IR drop | 1.1% | 0.639% at 218.7 mW (peak: the workload at full taps, partitions at 45.1 mW each) | `signoff` group `ir`, `build/handoff/reports/turmerica_bf_ir.rpt` |
| top current density | 60% of the LEF's limit at 1.25 times the current | pass, worst judged 0.493 of the limit (a Metal1 strap of VDD) | `make current-top` |
| current density and IR, merged grid | 60% of the LEF's limit at 1.25 times the current, 2% drop of both levels | pass with each partition copy's own power at full taps (215.7 mW in all): worst 0.468 of the limit (a Metal1 strap of the top); drop 0.84% (VDD) and 0.79% (VSS) at 1.25 times peak, worst in `u_fir2` | `make check-grid-merged` |
| top clock (own check) | skew 0.5 ns, insertion 4.0 ns (slow) and 2.0 ns (fast), SRAMs 0.70 (slow) and 0.35 ns (fast) early | skew 0.693 ns at slow (**fail**), 0.360 ns at fast; insertion 3.349 to 4.042 ns at slow (**fail**), 1.471 to 1.832 ns at fast; map SRAMs 1.051 ns ahead at slow, 0.470 ns at fast (pass) | `make check-clock-top`, signoff/pending |
| top trunk | 2x width and spacing | pass | `make top-trunk` |
| top floorplan | keep-out, utilization, pin sides, layers | pass, 40.1% against 40% (49.0% final); keep-out 756.0 x 347.8 um, 3.98% of the die, centre 34.0% in | `make check-layout-top` |
| top scan | every chain shifts | 13 of 13 on the final netlist | `make scan-top` |
| flat timing | both levels together | pass: setup +0.080 ns at slow, hold +0.059 ns at fast (inside a partition, +0.058 ns alone; the top alone +0.066 ns); across the partitions' boundary +0.949 ns setup at slow, +0.108 ns hold at fast | `make flat-timing` |
| timing views | Liberty against the layout, 10 ps a port, at the ideal edge and at both ends of each pin's `max_transition` | pass at both levels, at every corner in both view sets: partition within 2.0 ps; top within 4.7 ps in func/bist and 1.4 ps in shift, `s_axi_rvalid` hold at slow 0.5328 ns in the layout and 0.5337 ns in the view (release 1.3's view: 0.8806 ns) | `make check-views-fir`, `make check-views-top`, `runs/clean_build/views_top.txt` |
| TopMetal2 spacing | TM2.bR | pass in the top's GDS, partitions included (0 edge pairs under 5 um) | `scripts/tm2_spacing.py` |
| sign-off | SIGNOFF PASS at both levels | PASS at both levels, with the outline goals, in `make signoff` from a clean checkout of `b9a22a2` | `runs/clean_build.rst` |

Figures are from the sign-off runs and own checks of release 1.4 in `make signoff` of commit
`b9a22a2` from a clean checkout (`runs/clean_build.rst`, last section; excerpts in
`runs/clean_build/`). Release 1.3's runs on the layouts of the flow of `9d6ae2f`
(`runs/shot_settings.rst`) gave the same figure in every row but the timing views. Rows that
name another record give release 1.2's figures, on the layouts of the flow of `06bd73a`
(`runs/signoff_area.rst`, `runs/power_recovery.rst`). The figures of release 1.1 are in
`runs/signoff_repair.rst` and those of release 1.0 in `runs/signoff_rebuild.rst`.

## What is open

- The top's clock at slow: skew 0.693 ns over its registers against the plan's 0.5, and insertion
  3.349 to 4.042 ns against 4.0 ns (bus_clk 3.609 to 3.761 ns passes); both pass at fast (0.360 ns,
  1.471 to 1.832 ns). The top's own registers spread from 3.349 to 4.009 ns and the partitions'
  copies from 3.364 ns (`u_fir3`) to 4.042 ns (`u_fir2`), each copy over 0.251 ns. The
  reset crossing repair's layout read 0.910 ns before the clock balance of `5_11_func`, release
  1.2 0.727 ns; release 1.4's layout reads the same figures as release 1.3's. signoff/pending
  gives the figures. The timing is signed off with these latencies.
- The top's layout carries the shot settings mend as an ECO (`5_11_func`) on a layout built from
  the RTL before it, so `make top-synth` synthesizes a copy of the RTL with the mend's patch taken
  out; a new layout from the RTL as it stands has not been built. The free placement pass stops at
  an overflow of 0.15, because with the default target it diverged on two of three netlists.
- The views' earliest arrivals stand as extra timing groups of one output transition each,
  marked `min_delay_flag`. OpenSTA, which does not read that flag, keeps such a group as an arc of
  its own and takes the worst of parallel arcs (`tests/views/earliest_arcs.sh`); a Liberty reader
  that merges timing groups of the same pins and type in another way has not been tried.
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
  partition's own 5% variation. The views' check judges the ideal edge and both ends of the clock
  and input transition ranges, and reports the point halfway along both without judging it. On
  release 1.4's top views that point reads up to 11.0 ps, on 4 of 1,329 setup figures of
  `s_axi_rvalid` and `s_axi_bvalid` in the func/bist views at typical (within 9.7 ps at the other
  corners and in the shift views; the partition's views within 4.1 ps;
  `runs/timing_views_earliest.rst`). Release 1.2's top views read within 8.6 ps there
  (`runs/signoff_area.rst`).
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
  database in three runs on the candidate top's tree. Release 1.3's build from an empty folder read
the reset crossing record's figures at every stage, but its databases were not compared byte for
byte with another build.
- Power recovery: the breakdown of peak power is recorded (`runs/power_recovery.rst`); the
  largest avoidable part was the clock trees, built from the largest buffer throughout. Release
  1.3's flow builds them from smaller buffers, mirrors cells in a stage of its own and fences the
  map's and the sector weight table's logic, and its layouts read 45.14 mW (partition) and
  218.73 mW (top) at full taps, against release 1.2's 49.38 and 243.16 mW; the target of 10% below
  243.16 mW is met by 0.11 mW. No further recovery has been tried.
- `signoff run --release` has not been run at either level, since the top's clock at slow stays
  open.

## Releases

Each release is named by its commit on `main`, which is all that a checkout of this repository
holds. Check one out with `git checkout COMMIT`.

| release | commit | holds | sign-off record | clean-build record |
|---|---|---|---|---|
| RTL freeze | `f8782c2b3128aa0872a88dd9fe0c50472dacbaa5` | the RTL of releases 1.0 to 1.2; the reset crossing repair (`5664fa9`, `27d9894`) and the shot settings mend (`08fa0d0`) are the later changes under `rtl/` | those of 1.0 and 1.1, which are built from this RTL | those of 1.0 and 1.1 |
| 1.0 | `f890c3393582ab39d208a6afc8b4e1bc612356a9` | both levels signed off (SIGNOFF PASS), the hand-off set of `make handoff` with its IR and EM reports, the integration notes; the top's skew at slow (0.766 ns) listed | `runs/signoff_rebuild.rst` | `runs/clean_build.rst`, first section: `make signoff` of `cfd859ff3c288cd398de68c7ef939c6a84adec65`, which differs from 1.0 only in the README, `runs/`, the build comparison and the CI step list |
| 1.1 | `7fbf57abf389ab8f1cea37bd1e353faf0093243a` | 1.0 with the repair per corner in the top's flow: the partition byte for byte that of 1.0; the top with 513 fewer hold buffers, 7,169 um2 less cell area and 0.12 mW less power, setup +0.064 ns (118 ps less) and hold +0.047 ns (13 ps more); the top's skew at slow (0.773 ns) listed | `runs/signoff_repair.rst` (flow of `cd18dac6ae618228ceb8d96fec365ae93b60d879`) | `runs/clean_build.rst`, last section: the build targets of `make signoff` on a clone of `0a332fbee7b4708dd2873df919fde3c21abf5dbd` fast-forwarded to `f4497e5`, layouts byte for byte those signed off; its sign-off steps were not run there |
| 1.2 | `5310b0c317f53629ec124a093151d5d4a1995b3f` | 1.1's partition byte for byte; the top on the 3,144.96 x 2,097.90 um outline (3.1% less die area), setup +0.112 ns and hold +0.055 ns in every mode; hand-off views with tables over input and clock transition and a shift-mode set at both levels; each partition copy's own power in the merged grid; the top's clock skew (0.727 ns) and insertion (up to 4.322 ns) at slow listed | `runs/signoff_area.rst` (flow of `06bd73a3a202e3f47f8930d7bdd7f3b4da1892d7`) | `runs/clean_build.rst`, last section: `make signoff` of this commit from a fresh clone, SIGNOFF PASS at both levels, every layout from the routed stage on and the hand-off set byte for byte those signed off; only the listed `check-clock-top` failed |
| 1.3 | `0a397f36344e27cec86397a0a8959b13c7022116` | the reset crossing repair and the shot settings mend; the partition of the power recovery flow (45.14 mW); the top on release 1.2's outline with the mend made by the ECO stage `5_11_func`, setup +0.080 ns, hold +0.066 ns, 218.73 mW; the top's skew (0.693 ns) and insertion (up to 4.042 ns) at slow and its views' hold on `s_axi_rvalid` and `s_axi_bvalid` listed | `runs/shot_settings.rst` (flow of `9d6ae2f`, built from an empty folder) | not made: the build of the sign-off record is from an empty build folder in a checkout, not from a fresh clone |
| 1.4 | `b45ebc723ddb956e42cf7035de5f0b5876a12d39` | release 1.3 with the view writer that adds each output arc's earliest arrival (`adc4c87`) and `make signoff` building the top's synthesis of `rtl/` as it stands (`b9a22a2`); both levels signed off with release 1.3's figures (setup +0.080 ns, hold +0.066 ns, 218.73 mW at the top); `make check-views-top` passes at every corner in both view sets; the top's skew (0.693 ns) and insertion (up to 4.042 ns) at slow listed. The commits after `b9a22a2` up to it change only the README, `doc/`, `runs/` and `signoff/pending` | `runs/clean_build.rst`, last section (flow of `b9a22a2`) | the same: `make signoff` of `b9a22a2` from a fresh clone with an empty build folder, in two goes in the same folder across a stop of the machine |

Earlier versions of this file named the releases by the tags `rtl-freeze`, `v1.0` and `v1.1`,
which are not in the repository as it is handed over. The commits above replace them.

## RTL freeze

The RTL was frozen at commit `f8782c2b3128aa0872a88dd9fe0c50472dacbaa5`. From there an RTL change
needs a reason from a report, a review or a failing test. Two changes came since: the reset
crossing repair of commits `5664fa9` and `27d9894` in the top's reset control, AXI slave and
acquisition FIFO, for the testbench's checks of the response valids during ARESETn and of
`acq_ready` against `clk_acq` edges (`runs/reset_crossings.rst`), and the shot settings mend of
commit `08fa0d0` in the engine and the register file, for the testbench's sweep of `SHOT_LEN` and
`SHOT_CFG` writes against the trigger (`runs/shot_settings.rst`).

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
| `make ci` | the landing checks (what `.ci/run` calls): model tests, lock, both benches, coverage and mutants, the four-state reset check, the build comparison's own test, the view writer's test of earliest arrivals (`tests/views/earliest_arcs.sh`), the partition flow through scan stitching with its checks, early sign-off of both levels, top synthesis |
| `make signoff` | both levels from their sources to GDS, the top's synthesis of `rtl/` as it stands (`make top-synth-eco`) and the hand-off set, `signoff run` of each level and every own check below; the partition's sign-off and checks run beside the top's build |
| `make model-test`, `make cases` | reference model self-checks, regenerate `tests/cases` |
| `make fir-place`, `make fir-eco`, `make fir-final`, `make fir-gds`, `make fir-views` | partition to placement, the routed layout's timing ECO, fill and extraction, GDS, abstract and per-corner Liberty |
| `make top-base-src`, `make top-synth`, `make top-synth-eco` | the RTL before the shot settings mend (`rtl/` with `flow/turmerica_bf/eco/shot_settings.patch` taken out) in `build/turmerica_bf/base_src`, its synthesis, from which the top's layout is built, and the synthesis of `rtl/` as it stands, which sign-off compares with the RTL and the layout |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-eco`, `make top-eco2`, `make top-eco3` to `make top-eco9`, `make top-final`, `make top-gds` | the same stages of the top, with more ECO rounds: setup and hold rounds, the slew ECO, the wire and fanout ECO, the hold round on the partition's hand-off views and the shot settings mend with the clock balance at slow (`5_11_func`) (12 threads by default, `TOP_THREADS`; the partition 6, `FIR_THREADS`; the thread count is part of each stage's stamp, so a run repeats at the same count) |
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
| `signoff run signoff/NAME.toml` | sign-off of one level (`mode_fir`, then `turmerica_bf`); the top's reads `build/turmerica_bf/synth_eco/1_synth.v` of `make top-synth-eco` beside the layout of `make top-gds` and the partition's views |

The test command is `bash .ci/run`. Its steps run in three lanes side by side; on a clone of commit `ef4d088` with an empty `HOME` it passed all 12 steps in 626 s on an otherwise idle machine; on a clone of commit `b9a22a2` with an empty `HOME` it passed all 12 steps in 1,002 s at the lowest priority beside the top's build (`adc4c87`: 1,148 s), and on a clone of `52a724c` its 11 steps in 451 s (1,458 s on `ef6ccd0` at the lowest priority beside the top's build). On a clean clone of commit `5310b0c` it passed its 10 steps in 771 s (13 minutes; 20 minutes on `ceedc5b` beside a build at normal priority, `runs/ci_time.rst`).
`make signoff` on a fresh clone of commit `5310b0c` (release 1.2) with an empty build folder
took 5 h 45 min: 48 minutes for the partition, 4 h 03 min for the top's build with the
partition's sign-off (71 minutes) and the copies' power (105 minutes, run as its own target in the clone)
beside it, and 54 minutes for the top's sign-off (37 minutes) and the checks after it
(`runs/clean_build.rst`). It exits 2 on the listed `check-clock-top`. On a fresh clone of
commit `b9a22a2` (release 1.4) the partition's part took 37 minutes, the top's synthesis of
`rtl/` as it stands about 2 minutes, and the top's layout reached `5_9_wire` in 4 h 52 min
before a stop of the machine ended the run; `make signoff` again in the same folder took every
unchanged stage from the first go and ran the rest, the partition's sign-off and checks, the
top's sign-off and every check in 3 h 42 min, and also exited 2 on the listed
`check-clock-top` only (`runs/clean_build.rst`, last section).
