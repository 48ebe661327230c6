#!/usr/bin/env bash
# ==============================================================================
# ci.sh : landing checks, one line per step and a closing count
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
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

# Function
step function   signoff run signoff/txnc.toml --only lock,design,bench,mutants --out build/signoff/function
step coverage   signoff run signoff/txnc.toml --only coverage --out build/signoff/coverage
step x_check    bash scripts/x_check.sh

# Flow through global placement, then its checks
step place      make place THREADS="$threads"
step checks     make check THREADS="$threads"
step early      make early THREADS="$threads"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
