#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

if [ -z "${PNR_RUN:-}" ]; then
  echo "check cases: PNR_RUN must hold the router command" >&2
  exit 1
fi
build=$(realpath -m "${BUILD:-build}")
scratch=$build/checks/cases
layout=$build/pnr/2_place.odb
if [ ! -f "$layout" ]; then
  echo "check cases: missing $layout, so the cases cannot run (make place first)" >&2
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
export BUILD="$build"

passed=0
failed=0

source tests/expect_failure.sh

# SCAN CHAIN CUT
# The good netlist is written from the placed database and one scan input of
# it tied low.
env LAYOUT="$layout" NETLIST_OUT="$scratch/placed.v" $PNR_RUN scripts/write_netlist.tcl \
  > "$scratch/write_netlist.log" 2>&1
if [ -s "$scratch/placed.v" ] && tests/cases/scan_chain_cut.py "$scratch/placed.v" "$scratch/scan_chain_cut.v"; then
  expect_failure scan_chain_cut '^scan_chains_passing = 15$' \
    scripts/check_scan_shift.py --netlist "$scratch/scan_chain_cut.v" --work "$scratch/scan_chain_cut"
else
  echo "FAIL  scan_chain_cut: the cut netlist could not be made, see $scratch/write_netlist.log"
  failed=$((failed + 1))
fi

# CONTROL REGISTER WITHOUT RESET
expect_failure credit_manager_no_reset '^unknown_control_outputs = [1-9][0-9]*$' \
  scripts/check_xstate.py --rtl-only --rtl-patch tests/cases/credit_manager_no_reset.patch \
  --work "$scratch/credit_manager_no_reset"

# TOO MANY SLVT CELLS
expect_failure vt_mix_slvt '^slvt_pct = 40\.0$' scripts/check_vt_mix.py tests/cases/vt_mix_slvt.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
