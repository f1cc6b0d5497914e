#!/bin/bash
# Runs the sign-off command and the project's own checks on the routed layout, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

# The views come first, because the command compares the committed ones with them.
step views make views
step command make signoff-command
step floorplan make check-final-floorplan
step scan make check-final-scan
step xstate make check-final-xstate
step vt make check-final-vt
step clock-arrival make check-clock-arrival
step layer-rc make check-rc
step stage-margins make check-margins
step view-check make check-views
step hold-buffers make report-hold
step routed-cases make check-routed-cases

finish
