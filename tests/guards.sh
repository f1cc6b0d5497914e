#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ -z "${PNR_RUN:-}" ]; then
  echo "guards: PNR_RUN must hold the router command" >&2
  exit 1
fi
build=${BUILD:-build}
scratch=$build/guards
netlist=$build/synth/fibrolite_xbar.v
setup=$build/setup/technology.tcl
floorplan=$build/pnr/1_floorplan.odb
layout=$build/pnr/2_place.odb
for input in "$netlist" "$setup" "$floorplan" "$layout"; do
  if [ ! -f "$input" ]; then
    echo "guards: missing $input, so the cases cannot run (make place first)" >&2
    exit 1
  fi
done
mkdir -p "$scratch/pnr/reports"
cp "$floorplan" "$scratch/pnr/1_floorplan.odb"

passed=0
failed=0

# run NAME EXPECTED SCRIPT [VARIABLE=VALUE ...]
# EXPECTED is "pass", or a pattern for the error line that must end the run.
run() {
  local name=$1 expected=$2 script=$3
  shift 3
  local log=$scratch/$name.log
  env BUILD="$build" SETUP="$setup" NETLIST="$netlist" "$@" $PNR_RUN "$script" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -m 1 '^Error: ' "$log")
  if [ "$expected" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^guards: passed' "$log"; then
      echo "PASS  $name: every guard passed"
      passed=$((passed + 1))
      return
    fi
  elif [ "$status" -ne 0 ] && echo "$line" | grep -Eq "$expected"; then
    echo "PASS  $name: exit $status, ${line#Error: }"
    passed=$((passed + 1))
    return
  fi
  echo "FAIL  $name: exit $status, expected $expected, see $log"
  [ -n "$line" ] && echo "      $line"
  failed=$((failed + 1))
}

# CLEAN LAYOUT
run clean pass tests/guards.tcl LAYOUT="$layout"

# MACROS
run macro_outside_core 'illegal macro: .* lies outside the core' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/macro_outside_core.tcl
run macro_overlap 'illegal macro: .* overlaps g_port' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/macro_overlap.tcl
run macro_in_keepout 'illegal macro: .* overlaps a placement blockage' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/macro_in_keepout.tcl
run macro_off_grid 'illegal macro: .* off the manufacturing grid' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/macro_off_grid.tcl
run macro_off_rows 'illegal macro: .* off the row grid' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/macro_off_rows.tcl
run macro_unfixed 'illegal macro: .* is PLACED, not fixed' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/macro_unfixed.tcl

# SUPPLIES
run supply_sram_open 'unconnected supply: .*u_macro/VDD is on no net' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/supply_sram_open.tcl
run supply_tap_swapped 'unconnected supply: .*/VSS is on VDD, not VSS' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/supply_tap_swapped.tcl
run supply_grid_split 'unconnected supply: net VDD is not one connected grid' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/supply_grid_split.tcl

# CONSTRAINTS
run unconstrained_output 'unconstrained endpoint: .*egress0_valid' tests/guards.tcl \
  LAYOUT="$layout" FAULT=tests/cases/unconstrained_output.tcl
run shift_missing_port 'constraint matches nothing: .*ingress8_valid' tests/guards.tcl \
  LAYOUT="$layout" SDC_SHIFT=tests/cases/missing_port.sdc

# GRADE CONSTRAINTS
# The 1.2 GHz grade's copy of both modes, read on this layout, whose ports and
# registers it shares.
grade_constraints=$build/grade/source/constraints
if [ -f "$grade_constraints/func.sdc" ] && [ -f "$grade_constraints/shift.sdc" ]; then
  run grade_constraints pass tests/guards.tcl \
    LAYOUT="$layout" SDC="$grade_constraints/func.sdc" SDC_SHIFT="$grade_constraints/shift.sdc"
else
  echo "FAIL  grade_constraints: missing $grade_constraints/func.sdc or shift.sdc (make grade-source first)"
  failed=$((failed + 1))
fi

# STAGES
# These two run the floorplan and placement stages themselves, in the scratch folder.
run floorplan_missing_port 'constraint matches nothing: .*ingress8_valid' flow/floorplan.tcl \
  BUILD="$scratch" SDC=tests/cases/missing_port.sdc
run place_unconstrained_output 'unconstrained endpoint: .*egress0_valid' flow/place.tcl \
  BUILD="$scratch" SDC=tests/cases/unconstrained_output.sdc

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
