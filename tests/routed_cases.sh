#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ -z "${PNR_RUN:-}" ]; then
  echo "routed cases: PNR_RUN must hold the router command" >&2
  exit 1
fi
build=$(realpath -m "${BUILD:-build}")
scratch=$build/checks/routed_cases
layout=$build/pnr/6_final.odb
if [ ! -f "$layout" ]; then
  echo "routed cases: missing $layout, so the cases cannot run (make final first)" >&2
  exit 1
fi
signoff_out=$(realpath -m "${SIGNOFF_OUT:-$build/signoff/fibrolite_xbar}")
if [ ! -d "$signoff_out/timing" ] || [ ! -d "$signoff_out/parasitics" ]; then
  echo "routed cases: no sign-off timing or extraction in $signoff_out, so the cases cannot run" >&2
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
export BUILD="$build"
# A grade's build folder shares the block's technology set-up.
setup=$(realpath -m "${SETUP:-$build/setup/technology.tcl}")

passed=0
failed=0

source tests/expect_failure.sh

# SRAM CLOCKED FROM THE ROOT
env LAYOUT="$layout" LAYOUT_OUT="$scratch/sram_clock_on_root.odb" $PNR_RUN tests/cases/sram_clock_on_root.tcl \
  > "$scratch/sram_clock_on_root_edit.log" 2>&1
if [ -s "$scratch/sram_clock_on_root.odb" ]; then
  expect_failure sram_clock_on_root '^sram_clock_offset_ps = [0-9.]+$' \
    env LAYOUT="$scratch/sram_clock_on_root.odb" RESULT="$scratch/sram_clock_on_root.rpt" \
    $PNR_RUN scripts/check_clock_arrival.tcl
else
  echo "FAIL  sram_clock_on_root: the edited layout could not be made, see $scratch/sram_clock_on_root_edit.log"
  failed=$((failed + 1))
fi

# LAYER RC SCALED
# Every capacitance of the RC table times 1.5.
if tests/cases/layer_rc_scaled.py flow/layer_rc.tcl "$scratch/layer_rc_scaled.tcl" 1.5 > "$scratch/layer_rc_scaled_edit.log" 2>&1; then
  expect_failure layer_rc_scaled '^rc_p90_error_pct = [0-9.]+$' \
    scripts/check_rc_correlation.py --signoff "$signoff_out" --rc "$scratch/layer_rc_scaled.tcl" --work "$scratch/layer_rc_scaled"
else
  echo "FAIL  layer_rc_scaled: the scaled table could not be made, see $scratch/layer_rc_scaled_edit.log"
  failed=$((failed + 1))
fi

# SIGN-OFF SLACK LOWERED
# Every sign-off setup slack 40 ps lower, as a slower extraction would give.
if tests/cases/signoff_slack_lowered.py "$signoff_out" "$scratch/signoff_lowered" 40 > "$scratch/signoff_lowered_edit.log" 2>&1; then
  expect_failure signoff_slack_lowered '^stage_margin_groute_escapes = [1-9][0-9]*$' \
    scripts/check_stage_margins.py --signoff "$scratch/signoff_lowered"
else
  echo "FAIL  signoff_slack_lowered: the lowered slacks could not be made, see $scratch/signoff_lowered_edit.log"
  failed=$((failed + 1))
fi

# LEF PIN MOVED
# The ingress pin of port 0 mirrored from the west edge to the east edge.
lef=$build/views/fibrolite_xbar.lef
if tests/cases/lef_pin_moved.py "$lef" "$scratch/lef_pin_moved.lef" ingress0_valid > "$scratch/lef_pin_moved_edit.log" 2>&1; then
  expect_failure lef_pin_moved '^views_faults = [1-9][0-9]*$' \
    scripts/check_views.py --signoff "$signoff_out" --lef "$scratch/lef_pin_moved.lef" --setup "$setup"
else
  echo "FAIL  lef_pin_moved: the moved abstract could not be made (make views first), see $scratch/lef_pin_moved_edit.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
