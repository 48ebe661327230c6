#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full sign-off run and the project's own routed checks
# ==============================================================================
# The sign-off command and the project's own checks read the same routed
# database and nothing that the others write, so they run side by side:
# the command in the background and the project's checks one after the
# other beside it. Each step's output goes to build/signoff_steps/NAME.log,
# and is printed whole once the step has ended. A step that cannot start
# or that ends with a non-zero status fails the run.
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

# The sign-off command judges the whole block, both modes and both corners
run_step signoff signoff run signoff/txnc.toml -j "$threads" &
signoff_pid=$!

# Measures that the command leaves to the project
run_step routed     make check-routed check-routed-bad eco-swap-bad THREADS=4
run_step schedule   make skew-schedule skew-schedule-bad THREADS=4
run_step scan_shift bash scripts/scan_shift.sh
run_step x_netlist  bash scripts/x_check.sh netlist
wait "$signoff_pid"

passed=0
failed=0
failures=""
for name in signoff routed schedule scan_shift x_netlist; do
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
