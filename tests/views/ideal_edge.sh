#!/usr/bin/env bash
# The views check on a partition view written with ideal edges must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/views_ideal_edge
corner=${CORNER:-slow}
mkdir -p $out
set -a
source tests/cases/views_ideal_edge.env
set +a

# View with ideal edges
env DESIGN=mode_fir CORNER=$corner VIEW_SDC=build/mode_fir/handoff/sdc/flow.sdc \
  VIEW_LIB=$out/mode_fir_$corner.lib VIEW_LIBRARY=mode_fir_ideal_$corner \
  openroad -no_init -threads 3 -exit flow/scripts/timing_view.tcl > $out/timing_view.log 2>&1
if [ $? -ne 0 ]; then
  tail -5 $out/timing_view.log
  echo "FAIL: the view with ideal edges was not written ($out/timing_view.log)"
  exit 1
fi

# Check
for step in layout view; do
  env FIR_NETLIST=build/mode_fir/6_final.v FIR_SPEF='build/mode_fir/6_final_{corner}.spef' VIEWS_LEVEL=mode_fir \
    VIEWS_SDC=build/mode_fir/handoff/sdc/flow.sdc VIEWS_LIB=$out/mode_fir_$corner.lib VIEWS_OUT=$out \
    VIEWS_STEP=$step CORNER=$corner sta -no_init -no_splash -threads 3 -exit scripts/check_timing_views.tcl \
    > $out/${step}.log 2>&1
  status=$?
done
if [ ! -s $out/layout.log ] || grep -q "^FAIL" $out/layout.log; then
  grep "^FAIL" $out/layout.log
  echo "FAIL: the layout step did not run cleanly ($out/layout.log)"
  exit 1
fi
grep -E "^(pass|FAIL): $corner, " $out/view.log
ideal=$(grep -c "^pass: $corner, ideal: worst slack difference" $out/view.log)
failed=$(grep -c "^FAIL: $corner, clocks .*: worst slack difference" $out/view.log)
others=$(grep "^FAIL" $out/view.log | grep -vc "^FAIL: $corner, clocks .*: worst slack difference")
if [ $status -ne 0 ] && [ $ideal -eq 1 ] && [ $failed -ge 1 ] && [ $others -eq 0 ]; then
  echo "pass: the check fails on the view with ideal edges, in $failed of 4 transition conditions and not at the ideal edge"
  exit 0
fi
echo "FAIL: the check did not fail on the view with ideal edges as it should (exit $status, $failed conditions over the limit, $others other failures)"
exit 1
