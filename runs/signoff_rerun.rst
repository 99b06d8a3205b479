Sign-off again on the signed-off layouts
========================================

Both levels were signed off again on commit ``7926fe6``, on the same layouts as before (the
partition's of the flow of ``a021615``, the top's of ``187d527``), because the bench gained the
pattern fault of ``runs/mutants.rst`` and the top's sign-off now times the partition by its
hand-off views (``runs/turmerica_bf_views.rst``). Both runs used ``--record``, and every figure
of ``runs/signoff.csv`` came out as it stood except the top's power, which the top's run gave as
40.6 mW, its own cells only, for the reason below. That row was set back to the 173.4 mW of the
top's earlier run, which is also what the merged-grid check sums (40.6 mW and four copies of
33.2 mW).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
     - Figures
   * - ``signoff run signoff/mode_fir.toml -j 10 --record``
     - SIGNOFF PASS, 29 groups
     - 3,422 s (the kit's DRC decks the longest)
     - setup +0.450 ns, hold +0.036 ns, 331,331 um2 of cells, 33.2 mW
   * - ``signoff run signoff/turmerica_bf.toml -j 10 --record``
     - SIGNOFF FAIL: 27 groups pass, ``drc``, ``lvs`` and ``levels`` fail
     - 4,901 s
     - setup +0.106 ns, hold +0.035 ns, 843,219 um2 of cells, 40.6 mW (own cells only)
   * - ``signoff run signoff/turmerica_bf.toml --only levels,lvs,drc -j 6``
     - not ended: still in LVS and DRC when this record was written
     - more than 40 minutes
     -

The top's run was started while the partition's own run was still under way, and a run empties
its folder first. The top found no report of the partition's run, so ``levels`` read
``mode_fir: no run of its own has judged this GDS``, LVS stopped with ``nothing shows that this
macro is clean``, and DRC reported 12,288 Metal1 pin shapes off the 5 nm grid
(``metal1_pin_Offgrid``, the first at (3143.88, 2035.32) um, in the mirrored partition copy
``u_fir1``), which the top's earlier run of the same GDS, with the partition's report in place,
did not report. The three groups were then started again once the partition's report stood, and
that run had not ended when this record was written, so the top's sign-off on this commit stays
open until it is repeated. Its last complete run, on commit ``4e49bbd`` with the partition's flow
views and the earlier bench, was SIGNOFF PASS with the same figures.
Every other group of the top passed, among them ``bench`` (16 of 16), ``gatesim`` (24 of 24),
``mutants``, ``macros`` (11 of 11, the hand-off views with their pg_pins) and ``slack`` (57 of 57).

Own checks on the same layouts, from the same commit: ``make flat-timing`` passes (setup +0.047 ns,
hold +0.035 ns; across the boundary +0.047 and +0.089 ns), ``make check-views-fir`` and
``make check-views-top`` pass, ``make check-grid-merged`` passes, ``scripts/current_density.py``
passes at both levels, and the layout, trunk, TopMetal2 and four-state checks pass.
``make check-clock-fir`` and ``make check-clock-top`` fail as listed in signoff/pending. Scan
shift was run on the same final netlists by ``make scan-fir`` and ``make scan-top``
(``runs/gate_level.rst``).
