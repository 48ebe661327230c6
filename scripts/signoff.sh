#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full sign-off of both releases and the project's own checks
# ==============================================================================
# Release 1.0.1 is the base block (signoff/txnc.toml, build/flow), release
# 1.1 the RXC_CLIP ECO on it (signoff/txnc_rxc_clip.toml, build/eco/flow).
# For each, the sign-off command runs in the background while the project's
# own checks of the same routed database run one after the other beside it.
# Each step's output goes to build/signoff_steps/NAME.log, and is printed
# whole once the step has ended. A step that cannot start or that ends with
# a non-zero status fails the run.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_steps
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc

# Run one step, its output to its log and its status to NAME.rc
run_step() {
  local name=$1
  shift
  {
    echo "=== $name: $*"
    "$@"
  } > "$logs/$name.log" 2>&1
  echo $? > "$logs/$name.rc"
}

# The two sign-off runs share the machine's cores
half=$(( threads > 1 ? threads / 2 : 1 ))
run_step signoff signoff run signoff/txnc.toml -j "$half" &
base_pid=$!
# Release 1.1's first run writes its figures to runs/signoff.csv, which has
# no row for it until that file is committed
record=""
grep -q '^txnc-rxc_clip,' runs/signoff.csv || record=--record
run_step signoff_rxc_clip signoff run signoff/txnc_rxc_clip.toml -j "$half" $record &
eco_pid=$!

# Measures that the command leaves to the project, base first
eco=build/eco/flow
eco_results=$eco/results/asap7/txnc/base
run_step routed     make check-routed check-routed-bad eco-swap-bad THREADS=4
run_step schedule   make skew-schedule skew-schedule-bad THREADS=4
run_step scan_shift bash scripts/scan_shift.sh
run_step x_netlist  bash scripts/x_check.sh netlist
run_step eco_generate_bad make eco-generate-bad
run_step routed_rxc_clip     make check-routed check-routed-bad eco-swap-bad THREADS=4 CHECK_WORK=$eco
run_step schedule_rxc_clip   make skew-schedule skew-schedule-bad THREADS=4 CHECK_WORK=$eco
run_step scan_shift_rxc_clip env SCAN_BUILD=build/scan_rxc_clip bash scripts/scan_shift.sh $eco_results/6_final.odb
run_step x_netlist_rxc_clip  env X_CHECK_BUILD=build/x_check_rxc_clip X_CHECK_SRC=build/eco/src bash scripts/x_check.sh netlist $eco_results/6_final.v
wait "$base_pid" "$eco_pid"

# The frozen check's rerouted nets against the ECO's own list of touched
# nets, which a spoiled list must fail. On the routed block the check counts
# the new nets too (run 016: 484, the whole list); on the placed block of
# run 015, before the route, it had counted the 133 base nets alone.
frozen_nets() {
  python3 scripts/eco_frozen_nets.py build/signoff/txnc-rxc_clip/report.json $eco_results/6_0_eco_nets.txt &&
    ! python3 scripts/eco_frozen_nets.py build/signoff/txnc-rxc_clip/report.json tests/cases/eco_nets_base_spoiled.txt
}
run_step frozen_nets frozen_nets

passed=0
failed=0
failures=""
for name in signoff routed schedule scan_shift x_netlist eco_generate_bad \
            signoff_rxc_clip routed_rxc_clip schedule_rxc_clip scan_shift_rxc_clip x_netlist_rxc_clip frozen_nets; do
  cat "$logs/$name.log"
  if [ -f "$logs/$name.rc" ] && [ "$(cat "$logs/$name.rc")" = "0" ]; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
