#!/bin/bash
# Runs each integration step in turn, keeps going after a failure, and ends with a count.
set -uo pipefail

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

step bench make bench
step flow make place
step floorplan make check-floorplan
step guards make check-guards
step scan make check-scan
step xstate make check-xstate
step vt make check-vt
step check-cases make check-cases
step early make early
step equivalence make equiv

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
