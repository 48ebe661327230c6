#!/usr/bin/env bash
# ==============================================================================
# ci.sh : landing checks, one line per step and a closing count
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

# ------------------------------------------------------------------------------
# Cores
# ------------------------------------------------------------------------------

# The first four steps run side by side on the 15 cores of the CI machine.
# x_check takes two, for its clean and faulty simulations.
flow_threads=${THREADS:-6}
function_cores=${FUNCTION_CORES:-7}
coverage_cores=${COVERAGE_CORES:-2}

# The checks start once all of those have ended
check_jobs=4
early_cores=6

steps="function coverage x_check place checks early"
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step writes its own log, and then its exit status and seconds
run() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "=== $name: $*"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - begin))" > "$logs/$name.status"
}

# ------------------------------------------------------------------------------
# Function and flow through global placement
# ------------------------------------------------------------------------------

run function signoff run signoff/txnc.toml --only lock,design,bench,mutants \
  -j "$function_cores" --out build/signoff/function &
run coverage signoff run signoff/txnc.toml --only coverage \
  -j "$coverage_cores" --out build/signoff/coverage &
run x_check bash scripts/x_check.sh &
run place make place-gp THREADS="$flow_threads" &
wait

# ------------------------------------------------------------------------------
# Checks on the placed database
# ------------------------------------------------------------------------------

if [ "$(cut -d' ' -f1 "$logs/place.status" 2>/dev/null)" = 0 ]; then
  run checks make -j "$check_jobs" check THREADS=1 &
  run early make early THREADS="$early_cores" &
  wait
fi

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

passed=0
failed=0
failures=""
for name in $steps; do
  status=none
  seconds=0
  if [ -f "$logs/$name.status" ]; then
    read -r status seconds < "$logs/$name.status"
  fi
  if [ "$status" = 0 ]; then
    echo "=== $name: pass ($seconds s)"
    passed=$((passed + 1))
    continue
  fi
  if [ "$status" = none ]; then
    echo "=== $name: FAIL (not run)"
  else
    echo "=== $name: FAIL ($seconds s), last lines of $logs/$name.log:"
    tail -n 20 "$logs/$name.log" | sed 's/^/    /'
  fi
  failed=$((failed + 1))
  failures="$failures $name"
done

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
