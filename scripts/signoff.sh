#!/bin/bash
# Runs the sign-off command and the project's own checks on release 1.0's routed layout and on the ECO layout, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

build=${BUILD:-build}
cores=${SIGNOFF_CORES:-8}
half=$(( cores > 1 ? cores / 2 : 1 ))

# The views come first, because each configuration compares the committed ones with them.
step views make views
step eco-views make eco-views

# The two configurations are judged side by side, each with half the jobs.
mkdir -p "$build/signoff"
make signoff-command SIGNOFF_CORES=$half > "$build/signoff/command.log" 2>&1 &
base=$!
make eco-signoff-command SIGNOFF_CORES=$half > "$build/signoff/eco_command.log" 2>&1 &
eco=$!
step command wait $base
tail -3 "$build/signoff/command.log"
step eco-command wait $eco
tail -3 "$build/signoff/eco_command.log"

# RELEASE 1.0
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

# RELEASE 1.1
step eco-floorplan make eco-check-floorplan
step eco-scan make eco-check-scan
step eco-xstate make eco-check-xstate
step eco-vt make eco-check-vt
step eco-clock-arrival make eco-check-clock-arrival
step eco-layer-rc make eco-check-rc
step eco-stage-margins make eco-check-margins
step eco-view-check make eco-check-views
step eco-hold-buffers make eco-report-hold

finish
