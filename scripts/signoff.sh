#!/bin/bash
# Runs the sign-off command on release 1.1 (the ECO layout) and release 1.2 (the 1.2 GHz grade) side by side, then the project's own checks on both layouts, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

build=${BUILD:-build}
cores=${SIGNOFF_CORES:-8}
half=$(( cores > 1 ? cores / 2 : 1 ))

# LAYOUTS AND VIEWS
# Release 1.0's layout is the ECO's start. Its views are built too, since the
# ECO configuration compares the committed ones with them.
step views make views
step eco-views make eco-views
step grade-views make grade-views

# The two current parts are judged side by side, each with half the jobs.
# Release 1.0's own configuration runs alone, when the frozen flow changes.
mkdir -p "$build/signoff"
make eco-signoff-command SIGNOFF_CORES=$half > "$build/signoff/eco_command.log" 2>&1 &
eco=$!
make grade-signoff-command SIGNOFF_CORES=$half > "$build/signoff/grade_command.log" 2>&1 &
grade=$!
step eco-command wait $eco
tail -3 "$build/signoff/eco_command.log"
step grade-command wait $grade
tail -3 "$build/signoff/grade_command.log"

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

# RELEASE 1.2
step grade-floorplan make grade-check-floorplan
step grade-scan make grade-check-scan
step grade-xstate make grade-check-xstate
step grade-vt make grade-check-vt
step grade-clock-arrival make grade-check-clock-arrival
step grade-layer-rc make grade-check-rc
step grade-stage-margins make grade-check-margins
step grade-view-check make grade-check-views
step grade-hold-buffers make grade-report-hold
step grade-classes make grade-classes
step grade-routed-cases make grade-check-routed-cases

finish
