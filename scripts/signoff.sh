#!/bin/bash
# Runs the sign-off command and the project's own checks on the routed layout, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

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

step command make signoff-command
step floorplan make check-final-floorplan
step scan make check-final-scan
step xstate make check-final-xstate
step vt make check-final-vt
step clock-arrival make check-clock-arrival
step layer-rc make check-rc
step stage-margins make check-margins
step routed-cases make check-routed-cases

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
