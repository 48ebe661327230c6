#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full sign-off run and the project's own routed checks
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: pass"
    passed=$((passed + 1))
  else
    echo "=== $name: FAIL"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# The sign-off command judges the whole block, both modes and both corners
step signoff      signoff run signoff/txnc.toml

# Measures that the command leaves to the project
step routed       make check-routed check-routed-bad THREADS="$threads"
step schedule     make skew-schedule skew-schedule-bad THREADS="$threads"
step scan_shift   bash scripts/scan_shift.sh
step x_netlist    bash scripts/x_check.sh netlist

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
