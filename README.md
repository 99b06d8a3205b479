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

The design is **not signed off**. Both levels are routed and have a GDS from the committed flow.
The partition `mode_fir` ends its whole `signoff run` in SIGNOFF OPEN: 26 groups pass, and the
recovery miss on `rst_core_n` (0.121 ns at slow) and the mutant score are listed as open. The top
`turmerica_bf` routed with 0 detailed-routing violations on a global route without overflow, and
its `signoff run` of every group but DRC passes 24 groups (LVS, equivalence with the synthesised
netlist and the RTL, gate-level runs, routing, grid, IR, structure, crossings and the rest) and
leaves setup, hold, electrical limits, clock slew and one antenna net open, each listed in
signoff/pending (SIGNOFF PARTIAL, since DRC was left out). The top's DRC has not been run. The RTL is frozen at the tag `rtl-freeze`.

| target | specification | measured | run |
|---|---|---|---|
| instants, back to back | 256 cycles each | 256 | bench `test=throughput` |
| bench runs | all pass | 12 of 12 (partition), 16 of 16 (top) | `signoff --only bench` |
| gate-level runs | pass from random starts | 24 of 24 at each level, on the routed netlists | `signoff --only gatesim` |
| coverage | 90% of lines and branches | partition 99.0% / 98.5%, top 99.7% / 99.6% | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | top pass; partition 25 of 30 (open), 18 of 20 | `signoff --only mutants` |
| partition size | LANES 4 to 6 | LANES = 6, 18,844 logic cells | `runs/mode_fir_signoff.rst` |
| partition utilization | 53% | 53.3% at the floorplan, 57.4% final | `make check-layout-fir` |
| partition setup, slow | slack >= 0 | -0.121 ns (recovery, `rst_core_n`); data paths pass | `runs/mode_fir_signoff.rst` |
| partition hold, fast | slack >= 0 | +0.042 ns | `runs/mode_fir_signoff.rst` |
| partition DRC, LVS, antennas | no violation | 0, clean, 0 | `runs/mode_fir_signoff.rst` |
| partition static IR drop | 0.5% | 0.078% at 32.9 mW (workload) | `runs/mode_fir_signoff.rst` |
| partition clock | trunk at 2x width and spacing, SRAMs 0.8 to 1.0 ns early | pass; SRAMs 1.01 ns ahead at slow, skew 0.232 ns | `make fir-trunk`, `make check-clock-fir` |
| partition scan | every chain shifts | 2 of 2 chains of 947 flops | `make scan-fir` |
| top global routing | no overflow | 0 (was 2,770 before the weight tables were held) | `runs/turmerica_bf_routing.rst` |
| top detailed routing | no violation | 0 after 23 passes; 1 antenna net left | `runs/turmerica_bf_routing.rst` |
| top setup, slow | slack >= 0 | -1.887 ns, 108 endpoints (sign-off); -1.236 ns in the flow's extraction | `runs/turmerica_bf_signoff.rst` |
| top hold, fast | slack >= 0 | -0.086 ns, 39 endpoints; shift mode -0.097 ns hold, -2.268 ns removal | `runs/turmerica_bf_signoff.rst` |
| top LVS, DRC | clean | LVS clean; DRC not run | `runs/turmerica_bf_signoff.rst` |
| top static IR drop | 1.1% | 0.48% VDD, 0.51% VSS at 171.3 mW (workload) | `signoff --only ir` |
| top current density | 60% of the LEF's limit at 1.25 times the current | pass, worst 0.26 of it (Metal1 rail) | `scripts/current_density.py` |
| top clock | skew, insertion, SRAMs early | insertion 2.84 to 3.70 ns at slow (pass), skew 0.866 ns (fail, 0.5); SRAMs 0.75 to 1.01 ns ahead | `make check-clock-top` |
| top trunk | 2x width and spacing | 29 nets pass; the `clk_core` port pin is 0.2 um wide (fail) | `make top-trunk` |
| top scan | every chain shifts | 13 of 13 on the final netlist | `make scan-top` |
| flat timing | both levels together | fails inside the top as above; across the boundary +0.692 ns setup, +0.123 ns hold | `make flat-timing` |
| TopMetal2 spacing | TM2.bR | pass at both levels | `scripts/tm2_spacing.py` |
| sign-off | SIGNOFF PASS at both levels | partition OPEN; top PARTIAL (every group but DRC: 24 pass, 5 open, 0 unlisted) | `runs/*_signoff.rst` |

Figures are from the runs named, on the layout of commit `eccd680`; the top's sign-off verdict is
from its second run, with the configuration and pending rows of commit `dea26b9`. The partition's figures
are from its rebuilt layout of the same flow.

## What is open

- The top's timing. Sign-off's setup miss (-1.887 ns) lies on long nets that detailed routing
  made longer than global routing had them, driven by one-drive buffers, and on the nets sent round
  the keep-out. `flow/scripts/route_eco.tcl`, a repair on the routed database (resizing and
  buffering, changed cells legalized alone, their nets rerouted), ran once outside the built chain
  and made setup worse (-6.240 ns), because the resizer had no parasitics for the nets it changed;
  its result was not used (`runs/turmerica_bf_routing.rst`).
- The top's hold misses at fast (-0.086 ns) and in shift mode (removal on `rst_acq_n`, input hold),
  its electrical misses (capacitance, two diodes' slew, the fanout of gated clocks' root
  buffers), the clock slew at three FIFO flops and one antenna net.
- The top's DRC: not run.
- Own checks that fail on the top: clock skew over the top's registers (0.866 ns at slow), the
  width of the `clk_core` port pin, and the floorplan's utilization (35.5% for a target of 34%).
- The partition's recovery miss on `rst_core_n` (0.121 ns at slow), for a resizing ECO of the
  reset tree, and its mutants, 25 of 30 against 85% (signoff/pending gives each survivor).
- The flow's multi-corner repair times the divided bus clock with the slow corner's latency at the
  fast corner as well, so it reports hold misses on `bus_clk` (-1.1 to -1.5 ns) that one corner at
  a time does not have, and adds hold buffers for them.
- The top's hand-off views are built by `make handoff` from the final layout, but nothing has
  compared their Liberty with the layout's timing yet.
- `make signoff` has not been run from a clean checkout.

## RTL freeze

The RTL is frozen at the tag `rtl-freeze`. From there an RTL change needs a reason from a report,
a review or a failing test.

| level | standard cells | macros | outline |
|---|---|---|---|
| `mode_fir` | 281,874 um2 at the floorplan (329,139 um2 final) | 283,400 um2, four 256x48 SRAMs | core 1,397.28 x 763.56 um at 53%, die 1,417.44 x 786.24 um |
| `turmerica_bf` | 663,849 um2 after scan replacement (827,020 um2 final) | 186,360 um2 of map SRAMs, four partitions of 1,114,448 um2 each | 3,195.36 x 2,131.92 um (3:2), its cross sized for 34% |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD and OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. The kit is read from `$PDK_ROOT` and
`$FLOW_HOME`; none of its files are copied here.

## Commands

| command | does |
|---|---|
| `make ci` | the landing checks (what `.ci/run` calls): model tests, lock, both benches, coverage and mutants, the four-state reset check, the partition flow through scan stitching with its checks, early sign-off of both levels, top synthesis |
| `make signoff` | both levels from their sources to GDS, `signoff run` of each level and every own check below |
| `make model-test`, `make cases` | reference model self-checks, regenerate `tests/cases` |
| `make fir-place`, `make fir-final`, `make fir-gds`, `make fir-views` | partition to placement, routing, GDS, abstract and per-corner Liberty |
| `make top-place`, `make top-cts`, `make top-grt`, `make top-final`, `make top-gds` | the same stages of the top |
| `make scan-fir`, `make scan-top` | scan shift simulation through every chain of a final netlist |
| `make check-layout-fir`, `make check-layout-top` | keep-out, utilization, pin sides and routing layers |
| `make check-clock-fir`, `make check-clock-top`, `make fir-trunk`, `make top-trunk` | insertion delay, skew, SRAM clock lead, trunk width and spacing |
| `make flat-timing` | flat timing across both levels, each corner in a session of its own |
| `make handoff` | the top's hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `signoff run signoff/NAME.toml` | sign-off of one level (`mode_fir`, then `turmerica_bf`) |

The test command is `bash .ci/run`. On a clean clone of commit `ced8910` it passed all 9 steps in 26 minutes, most of them the two sign-off runs with coverage and mutants.
`make signoff` has not been run from a clean checkout yet.
