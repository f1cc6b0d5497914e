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

# Cases named as arguments run alone, every case otherwise.
cases="scan_chain_cut credit_manager_no_reset vt_mix_slvt counter_wraps revision_wrong grade_revision_wrong"
selected="$*"
for name in $selected; do
  if [[ " $cases " != *" $name "* ]]; then
    echo "check cases: no case $name, the cases are: $cases" >&2
    exit 1
  fi
done
wanted() {
  [ -z "$selected" ] || [[ " $selected " == *" $1 "* ]]
}

if wanted scan_chain_cut && [ ! -f "$layout" ]; then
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
if wanted scan_chain_cut; then
  env LAYOUT="$layout" NETLIST_OUT="$scratch/placed.v" $PNR_RUN scripts/write_netlist.tcl \
    > "$scratch/write_netlist.log" 2>&1
  if [ -s "$scratch/placed.v" ] && tests/cases/scan_chain_cut.py "$scratch/placed.v" "$scratch/scan_chain_cut.v"; then
    expect_failure scan_chain_cut '^scan_chains_passing = 15$' \
      scripts/check_scan_shift.py --netlist "$scratch/scan_chain_cut.v" --work "$scratch/scan_chain_cut"
  else
    echo "FAIL  scan_chain_cut: the cut netlist could not be made, see $scratch/write_netlist.log"
    failed=$((failed + 1))
  fi
fi

# CONTROL REGISTER WITHOUT RESET
if wanted credit_manager_no_reset; then
  expect_failure credit_manager_no_reset '^unknown_control_outputs = [1-9][0-9]*$' \
    scripts/check_xstate.py --rtl-only --rtl-patch tests/cases/credit_manager_no_reset.patch \
    --work "$scratch/credit_manager_no_reset"
fi

# TOO MANY SLVT CELLS
if wanted vt_mix_slvt; then
  expect_failure vt_mix_slvt '^slvt_pct = 40\.0$' scripts/check_vt_mix.py tests/cases/vt_mix_slvt.def
fi

# COUNTER THAT WRAPS
# Counter 77 (partition 4, slice 6, miss) wraps at 65,535 in a patched copy of
# the RTL. The saturation rule runs on the copy and must fail on that snapshot
# alone. MAKEFLAGS is dropped so that the flags and variables of an outer make
# (check-cases) do not reach the inner one.
if wanted counter_wraps; then
  copy=$scratch/counter_wraps
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if patch -p1 --batch --silent -d "$copy" -i "$PWD/tests/cases/counter_wraps.patch" > "$scratch/counter_wraps_patch.log" 2>&1; then
    env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory saturation BUILD="$copy" RTL="$(echo "$copy"/rtl/*.v)" \
      > "$scratch/counter_wraps.log" 2>&1
    status=$?
    message=$(grep -Em1 '^BENCH FAIL cycle [0-9]+: wave [0-9]+: snapshot 4d \(partition 4, slice 6, miss\) reads [0-9]+ after [0-9]+ reports, expected 65535$' \
      "$scratch/counter_wraps.log")
    if [ "$status" -ne 0 ] && [ -n "$message" ] && grep -qx 'BENCH FAIL: 1 mismatches' "$scratch/counter_wraps.log"; then
      echo "PASS  counter_wraps: caught, ${message#BENCH FAIL }"
      passed=$((passed + 1))
    else
      echo "FAIL  counter_wraps: exit $status, expected one mismatch on snapshot 4d, see $scratch/counter_wraps.log"
      failed=$((failed + 1))
    fi
  else
    echo "FAIL  counter_wraps: the patch does not apply, see $scratch/counter_wraps_patch.log"
    failed=$((failed + 1))
  fi
fi

# WRONG REVISION
# Release 1.1's copy of the RTL and bench, with its revision register changed
# from 0x0101 to 0x0100. The management run must pass on the copy as patched
# and then fail on the reads of 0x82 alone. The bench ends with $finish either
# way, so the verdict comes from its log and not from the exit status.
if wanted revision_wrong; then
  copy=$scratch/revision_wrong
  mismatch='^BENCH FAIL cycle [0-9]+: management read of 0*82 returned 0100, expected one of 0101$'
  mkdir -p "$copy"
  cp -r rtl tb "$copy/"
  printf '%s\n' "$PWD/rtl/models/fakeregfile_128x64.v" "$PWD/tests/models/clock_gate_cells.v" "$copy"/rtl/*.v \
    "$copy/tb/xbar_model.sv" "$copy/tb/fibrolite_xbar_tb.sv" > "$copy/files.f"
  if [ -z "${SIM_CHECK:-}" ]; then
    echo "FAIL  revision_wrong: SIM_CHECK must hold the simulator command"
    failed=$((failed + 1))
  elif ! patch -p1 --batch --silent --fuzz=0 -d "$copy" -i "$PWD/eco/revision.patch" > "$scratch/revision_wrong_patch.log" 2>&1; then
    echo "FAIL  revision_wrong: eco/revision.patch does not apply, see $scratch/revision_wrong_patch.log"
    failed=$((failed + 1))
  else
    timeout 300 $SIM_CHECK "$copy/files.f" fibrolite_xbar_tb +test=mgmt > "$scratch/revision_good.log" 2>&1
    status=$?
    if [ "$(tail -1 "$scratch/revision_good.log")" != "BENCH PASS" ]; then
      echo "FAIL  revision_wrong: exit $status, the management run does not pass on the good copy, see $scratch/revision_good.log"
      failed=$((failed + 1))
    elif ! patch -p1 --batch --silent --fuzz=0 -d "$copy" -i "$PWD/tests/cases/revision_wrong.patch" >> "$scratch/revision_wrong_patch.log" 2>&1; then
      echo "FAIL  revision_wrong: the wrong revision does not apply, see $scratch/revision_wrong_patch.log"
      failed=$((failed + 1))
    else
      timeout 300 $SIM_CHECK "$copy/files.f" fibrolite_xbar_tb +test=mgmt > "$scratch/revision_wrong.log" 2>&1
      status=$?
      caught=$(grep -Ec "$mismatch" "$scratch/revision_wrong.log")
      others=$(grep '^BENCH FAIL cycle' "$scratch/revision_wrong.log" | grep -Evc "$mismatch")
      if [ "$caught" -gt 0 ] && [ "$others" -eq 0 ] && [ "$(tail -1 "$scratch/revision_wrong.log")" = "BENCH FAIL: $caught mismatches" ]; then
        echo "PASS  revision_wrong: caught, $caught reads of 0x82 returned 0x0100"
        passed=$((passed + 1))
      else
        echo "FAIL  revision_wrong: exit $status, $caught revision mismatches and $others others, see $scratch/revision_wrong.log"
        failed=$((failed + 1))
      fi
    fi
  fi
fi

# WRONG REVISION IN THE GRADE
# The 1.2 GHz grade's copy (make grade-source) with its RTL's revision set
# back to release 1.1's 0x0101, and the model's left at 0x0102. The
# management run, at the grade's period from its design.json, must pass on
# the copy as made and then fail on the reads of 0x82 alone. MAKEFLAGS is
# dropped so that an outer make's flags do not reach the inner one.
if wanted grade_revision_wrong; then
  copy=$scratch/grade_revision_wrong
  grade=$build/grade/source
  mismatch='^BENCH FAIL cycle [0-9]+: management read of 0*82 returned 0101, expected one of 0102$'
  if [ -z "${SIM_CHECK:-}" ]; then
    echo "FAIL  grade_revision_wrong: SIM_CHECK must hold the simulator command"
    failed=$((failed + 1))
  elif ! env -u MAKEFLAGS -u MAKELEVEL make --no-print-directory grade-source BUILD="$build" \
      > "$scratch/grade_source.log" 2>&1; then
    echo "FAIL  grade_revision_wrong: make grade-source failed, see $scratch/grade_source.log"
    failed=$((failed + 1))
  elif ! period=$(python3 -c 'import json, sys; [c] = [c for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"]; print(c["period_ns"])' \
      "$grade/design.json" 2> "$scratch/grade_period.log"); then
    echo "FAIL  grade_revision_wrong: no period of clk in $grade/design.json, see $scratch/grade_period.log"
    failed=$((failed + 1))
  else
    mkdir -p "$copy"
    cp -r "$grade/rtl" "$grade/tb" "$copy/"
    printf '%s\n' "$PWD/rtl/models/fakeregfile_128x64.v" "$PWD/tests/models/clock_gate_cells.v" "$copy"/rtl/*.v \
      "$copy/tb/xbar_model.sv" "$copy/tb/fibrolite_xbar_tb.sv" > "$copy/files.f"
    timeout 300 $SIM_CHECK "$copy/files.f" fibrolite_xbar_tb +test=mgmt +period_ns="$period" > "$scratch/grade_revision_good.log" 2>&1
    status=$?
    if [ "$(grep -c "REVISION = 16'h0102;" "$copy/rtl/mgmt_port.v" "$copy/tb/xbar_model.sv" | tr '\n' ' ')" != "$copy/rtl/mgmt_port.v:1 $copy/tb/xbar_model.sv:1 " ]; then
      echo "FAIL  grade_revision_wrong: the grade's copy does not hold the revision 0x0102 once in the RTL and once in the model"
      failed=$((failed + 1))
    elif [ "$(tail -1 "$scratch/grade_revision_good.log")" != "BENCH PASS" ]; then
      echo "FAIL  grade_revision_wrong: exit $status, the management run at $period ns does not pass on the good copy, see $scratch/grade_revision_good.log"
      failed=$((failed + 1))
    else
      sed -i "s/REVISION = 16'h0102;/REVISION = 16'h0101;/" "$copy/rtl/mgmt_port.v"
      timeout 300 $SIM_CHECK "$copy/files.f" fibrolite_xbar_tb +test=mgmt +period_ns="$period" > "$scratch/grade_revision_wrong.log" 2>&1
      status=$?
      caught=$(grep -Ec "$mismatch" "$scratch/grade_revision_wrong.log")
      others=$(grep '^BENCH FAIL cycle' "$scratch/grade_revision_wrong.log" | grep -Evc "$mismatch")
      if ! grep -q "REVISION = 16'h0101;" "$copy/rtl/mgmt_port.v"; then
        echo "FAIL  grade_revision_wrong: the wrong revision could not be set in $copy/rtl/mgmt_port.v"
        failed=$((failed + 1))
      elif [ "$caught" -gt 0 ] && [ "$others" -eq 0 ] && [ "$(tail -1 "$scratch/grade_revision_wrong.log")" = "BENCH FAIL: $caught mismatches" ]; then
        echo "PASS  grade_revision_wrong: caught at $period ns, $caught reads of 0x82 returned 0x0101 where 0x0102 was expected"
        passed=$((passed + 1))
      else
        echo "FAIL  grade_revision_wrong: exit $status, $caught revision mismatches and $others others, see $scratch/grade_revision_wrong.log"
        failed=$((failed + 1))
      fi
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
