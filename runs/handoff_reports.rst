Hand-off IR and EM reports
==========================

``make handoff-reports`` writes the IR and EM reports of the hand-off set into
``build/handoff/reports`` from the sign-off runs of the layouts built by the flow of ``cd18dac``
(``runs/signoff_repair.rst``); ``make signoff`` runs it last. The excerpts below are those files
as that run wrote them, with OpenROAD's banner lines left out. Each EM report judges every supply
strap and via of its level on the currents of its own sign-off run's static analysis, at 1.25
times, against 60% of the technology LEF's DC limit, and names the worst strap or via on every
layer that carries the rail (the partition has no supply shapes on Metal2 and Metal3). The merged
grid's report does the same with both levels solved together (``runs/merged_grid.rst``). Cell
pins on Metal1 are listed but not judged, since the LEF gives no limit for them.

Partition, ``mode_fir_em.rpt``
------------------------------

::

  VDD: 126538 rows of build/signoff/mode_fir/ir/VDD.current.csv, 0 terminal links, 6346 vias; currents x1.25, limit 60% of the LEF's
    layer      worst at                                                         size        mA  limit mA  ratio
    Metal1     (188.09, 241.92)-(188.35, 241.92) strap                       0.44 um    0.0894     0.440  0.203
    Via1       (488.88, 627.48)                                              10 cuts    0.0881     4.000  0.022
    Via2       (488.88, 627.48)                                              10 cuts    0.0881     4.000  0.022
    Via3       (488.88, 627.48)                                              10 cuts    0.0881     4.000  0.022
    Metal4     (896.885, 63.315)-(896.885, 70.73) macro pin                  2.81 um    0.0786     5.620  0.014
    Via4       (488.88, 627.48)                                              10 cuts    0.0881     4.000  0.022
    Metal5     (892.08, 63.315)-(896.885, 63.315) strap                         2 um    0.0800     4.000  0.020
    TopVia1    (488.88, 120.015)                                              4 cuts    0.1216     5.600  0.022
    TopMetal1  (186.48, 756.12)-(186.48, 764.715) strap                         4 um    0.0000    60.000  0.000
    Metal1     (211.255, 392.42)-(211.45, 393.12) cell pin                   0.26 um    0.0612     0.260  0.235  not judged
  VSS: 119403 rows of build/signoff/mode_fir/ir/VSS.current.csv, 0 terminal links, 6660 vias; currents x1.25, limit 60% of the LEF's
    layer      worst at                                                         size        mA  limit mA  ratio
    Metal1     (1139.96, 502.74)-(1140.22, 502.74) strap                     0.44 um    0.1265     0.440  0.287
    Via1       (1144.08, 502.74)                                             10 cuts    0.1010     4.000  0.025
    Via2       (1144.08, 502.74)                                             10 cuts    0.1010     4.000  0.025
    Via3       (1144.08, 502.74)                                             10 cuts    0.1010     4.000  0.025
    Metal4     (32.605, 53.865)-(32.605, 70.73) macro pin                    2.81 um    0.0525     5.620  0.009
    Via4       (1144.08, 502.74)                                             10 cuts    0.1010     4.000  0.025
    Metal5     (133.765, 72.765)-(136.08, 72.765) strap                         2 um    0.0627     4.000  0.016
    TopVia1    (337.68, 72.765)                                               4 cuts    0.1054     5.600  0.019
    TopMetal1  (942.48, 66.12)-(942.48, 72.765) strap                           4 um    0.0000    60.000  0.000
    Metal1     (951.46, 193.137)-(951.63, 192.78) cell pin                   0.26 um    0.0688     0.260  0.264  not judged
  current_density: PASS

Top, ``turmerica_bf_em.rpt``
----------------------------

::

  VDD: 519552 rows of build/signoff/turmerica_bf/ir/VDD.current.csv, 0 terminal links, 15289 vias; currents x1.25, limit 60% of the LEF's
    layer      worst at                                                         size        mA  limit mA  ratio
    Metal1     (1737.05, 589.68)-(1737.31, 589.68) strap                     0.44 um    0.0966     0.440  0.220
    Via1       (1219.68, 884.52)                                             24 cuts    0.1542     9.600  0.016
    Metal2     (1517.37, 1217.16)-(1519.83, 1217.16) via metal               0.29 um    0.0142     0.580  0.024
    Via2       (1219.68, 884.52)                                             24 cuts    0.1542     9.600  0.016
    Metal3     (1519.83, 1217.16)-(1522.08, 1217.16) via metal                0.2 um    0.0023     0.400  0.006
    Via3       (1219.68, 884.52)                                             24 cuts    0.1542     9.600  0.016
    Metal4     (2815.68, 1276.55)-(2815.68, 1288.98) macro pin               2.81 um    0.1539     5.620  0.027
    Via4       (1219.68, 884.52)                                             24 cuts    0.1542     9.600  0.016
    Metal5     (1615.74, 2079)-(1618.16, 2079) via metal                     0.62 um    0.0971     1.240  0.078
    TopVia1    (614.88, 1179.36)                                             24 cuts    0.1571    33.600  0.005
    TopMetal1  (2844.24, 2090.86)-(2844.24, 2113.1) strap                      30 um   38.7625   450.000  0.086
    TopVia2    (2832.48, 2121.92)                                           150 cuts   38.7586  1500.000  0.026
    TopMetal2  (2205, 2085.96)-(2215, 2085.96) strap                           16 um   11.1288   256.000  0.043
    Metal1     (1474.64, 1141.23)-(1474.72, 1141.56) cell pin                0.26 um    0.0905     0.260  0.348  not judged
  VSS: 511201 rows of build/signoff/turmerica_bf/ir/VSS.current.csv, 0 terminal links, 15831 vias; currents x1.25, limit 60% of the LEF's
    layer      worst at                                                         size        mA  limit mA  ratio
    Metal1     (1245.05, 880.74)-(1245.31, 880.74) strap                     0.44 um    0.1196     0.440  0.272
    Via1       (1270.08, 880.74)                                             24 cuts    0.1694     9.600  0.018
    Metal2     (1265.37, 880.74)-(1267.83, 880.74) via metal                 0.29 um    0.0119     0.580  0.021
    Via2       (1270.08, 880.74)                                             24 cuts    0.1694     9.600  0.018
    Metal3     (1267.83, 880.74)-(1270.08, 880.74) via metal                  0.2 um    0.0020     0.400  0.005
    Via3       (1270.08, 880.74)                                             24 cuts    0.1694     9.600  0.018
    Metal4     (2478.05, 1281.42)-(2478.05, 1296.54) macro pin               2.81 um    0.1071     5.620  0.019
    Via4       (1270.08, 880.74)                                             24 cuts    0.1694     9.600  0.018
    Metal5     (658.14, 850.5)-(660.565, 850.5) via metal                    0.62 um    0.0732     1.240  0.059
    TopVia1    (1767.3, 1440.18)                                             19 cuts    0.2031    26.600  0.008
    TopMetal1  (2289.84, 2060.86)-(2289.84, 2113.1) strap                      30 um   37.8625   450.000  0.084
    TopVia2    (2278.08, 2121.92)                                           150 cuts   37.8666  1500.000  0.025
    TopMetal2  (2255, 2055.96)-(2265, 2055.96) strap                           16 um   11.1413   256.000  0.044
    Metal1     (1365.65, 881.18)-(1365.9, 880.74) cell pin                   0.26 um    0.0839     0.260  0.323  not judged
  current_density: PASS

Static drop, ``mode_fir_ir.rpt`` and ``turmerica_bf_ir.rpt``
------------------------------------------------------------

Each level's drop is the sign-off command's own analysis at the workload power of its run, with
the partition fed along its TopMetal1 straps and the top from its ten taps.

::

  mode_fir: sign-off PASS (signoff 1.6d), static IR drop of build/signoff/mode_fir/report.json
    workload power: 33.18 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    VDD  pass  0.13342 % (at most 0.5), 1.6 mV at ANTENNA_8 (10.8, 151.2)
    VSS  pass  0.075167 % (at most 0.5), 0.902 mV at clkbuf_3_1_0_clk_core_regs (416.4, 230.19)
  ir_report: PASS

  turmerica_bf: sign-off PASS (signoff 1.6d), static IR drop of build/signoff/turmerica_bf/report.json
    workload power: 173.2 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    VSS  pass  0.5105 % (at most 1.1), 6.13 mV at clock_repeater_24 (1206.96, 881.129)
    VDD  pass  0.46517 % (at most 1.1), 5.58 mV at clkbuf_4_9_1_clk_core_regs (1769.52, 589.172)
  ir_report: PASS

Merged grid, ``merged_grid.rpt`` (drop of both levels together)
-----------------------------------------------------------------

::

  static drop from the taps, both levels together, at 1.25 times the workload power (peak), limit 2% of 1.2 V (24.0 mV)
    net   level         copy    worst at                                                     workload mV  peak mV  peak %
    VSS   turmerica_bf          FILLER_231_2514 (1212, 880.74)                                      6.17     7.71   0.64%
    VSS   mode_fir      u_fir0  u_fir0/FILLER_57_829 (408.24, 1576.26)                              4.50     5.62   0.47%
    VSS   mode_fir      u_fir1  u_fir1/FILLER_57_829 (2787.12, 1576.26)                             4.68     5.85   0.49%
    VSS   mode_fir      u_fir2  u_fir2/FILLER_130_2325 (1126.56, 283.5)                             6.52     8.15   0.68%
    VSS   mode_fir      u_fir3  u_fir3/FILLER_130_2325 (2068.8, 283.5)                              6.44     8.05   0.67%
    VDD   turmerica_bf          FILLER_232_1817 (877.44, 884.52)                                    5.65     7.06   0.59%
    VDD   mode_fir      u_fir0  u_fir0/FILLER_37_0 (10.56, 1496.88)                                 4.90     6.13   0.51%
    VDD   mode_fir      u_fir1  u_fir1/wire5275 (3180.02, 1496.39)                                  5.05     6.31   0.53%
    VDD   mode_fir      u_fir2  u_fir2/FILLER_37_0 (10.56, 635.04)                                  6.70     8.37   0.70%
    VDD   mode_fir      u_fir3  u_fir3/FILLER_37_0 (3184.8, 635.04)                                 6.47     8.09   0.67%
  run time 904 s

Tap currents, ``tap_currents.rpt``
----------------------------------

``scripts/tap_currents.py`` sums the merged grid's solved current through the TopVia2 nodes under
each TopMetal2 tap of the abstract, and fails unless every tap carries current and each net's
taps add up to the workload power over 1.2 V within 1%. Run on the same files:

::

  supply taps of build/handoff/turmerica_bf.lef, currents of build/checks/grid at 173.19 mW (144.33 mA at 1.2 V), and at 1.25 times
    net  tap (x1, y1)-(x2, y2) um             via nodes       mA  x1.25 mA
    VDD  (292.48, 2111.92)-(332.48, 2131.92)         34    27.66     34.57
    VDD  (897.28, 2111.92)-(937.28, 2131.92)         34    28.80     36.00
    VDD  (1602.88, 2111.92)-(1642.88, 2131.92)        34    26.29     32.86
    VDD  (2207.68, 2111.92)-(2247.68, 2131.92)        34    30.12     37.66
    VDD  (2812.48, 2111.92)-(2852.48, 2131.92)        34    31.46     39.32
    VDD  all taps                                   170   144.33    180.41
    VSS  (342.88, 2111.92)-(382.88, 2131.92)         34    29.12     36.40
    VSS  (947.68, 2111.92)-(987.68, 2131.92)         34    28.00     35.00
    VSS  (1552.48, 2111.92)-(1592.48, 2131.92)        34    27.31     34.14
    VSS  (2258.08, 2111.92)-(2298.08, 2131.92)        34    30.34     37.92
    VSS  (2862.88, 2111.92)-(2902.88, 2131.92)        34    29.57     36.96
    VSS  all taps                                   170   144.33    180.41
  tap_currents: PASS

It was seen to fail on a copy of the ``VDD`` current file with the rows of part of one tap's vias
taken out:

::

  VDD taps carry 133.33 mA, not the 144.43 mA of the workload power
  tap_currents: FAIL, 1 of the checks above
