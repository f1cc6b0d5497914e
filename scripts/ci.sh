#!/bin/bash
# Runs each integration step in turn, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

step bench make bench
step saturation make saturation
step eco-bench make eco-bench
step grade-bench make grade-bench
step flow make place
step floorplan make check-floorplan
step guards make check-guards
step scan make check-scan
step xstate make check-xstate
step vt make check-vt
step check-cases make check-cases
step early make early
step equivalence make equiv

finish
