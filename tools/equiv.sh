#!/bin/bash
set -euo pipefail

stage=${1:?usage: tools/equiv.sh synth|placed}
build=$(realpath "${BUILD:-build}")
setup=${SETUP:-build/setup/technology.tcl}
threads=$(( ${THREADS:-8} < 8 ? ${THREADS:-8} : 8 ))
stages=$build/synth/stages
netlist=$(realpath "${NETLIST:-$build/synth/fibrolite_xbar.v}")

for file in "$setup" "$netlist" "$stages/hints.lec"; do
    [ -f "$file" ] || { echo "equiv: $file is missing" >&2; exit 1; }
done
case $stage in
synth | placed) ;;
*) echo "equiv: unknown stage $stage" >&2; exit 2 ;;
esac

# The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real build folder with its inputs one level down.
work=$build/equiv/$stage
rm -rf "$work"
mkdir -p "$work/inputs"

liberty=$(echo "source $setup; puts [concat \$slow_liberty [list \$sram_liberty]]" | tclsh)
liberty_list=$(echo $liberty | sed 's/ /, /g')

run_job() {
    local name=$1
    local status=0
    (cd "$work" && eqcheck --config "$name.yaml" > "$name.log" 2>&1) || status=$?
    grep 'Verdict' "$work/$name.log" || tail -3 "$work/$name.log"
    if [ "$status" -ne 0 ]; then
        echo "equiv: $name failed (exit $status), see $work/$name.log" >&2
        exit 1
    fi
}

# RTL AGAINST THE SYNTHESIZED NETLIST
# The layout rewires the scan outputs, so they leave every design compared.
gatesyn ref --top fibrolite_xbar --remove-port scan_out --threads "$threads" \
    $(printf -- '--lib %s ' $liberty) \
    --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" \
    $(ls rtl/*.v) > "$work/reference.log" 2>&1
tclsh tools/drop_output.tcl scan_out "$netlist" "$work/inputs/synthesized.v"

cat > "$work/rtl_synthesized.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synthesized.v', 'inputs/reference.v.boxes']
verilog_design1_top: fibrolite_xbar
verilog_design2_top: fibrolite_xbar
liberty_files: [$liberty_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk, mgmt_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: 3600
report_json: rtl_synthesized.json
EOF
run_job rtl_synthesized
[ "$stage" = synth ] && exit 0

# SYNTHESIZED AGAINST THE PLACED NETLIST
# Placement keeps every register name, so the registers pair one to one.
placed=$build/pnr/2_place.odb
[ -f "$placed" ] || { echo "equiv: $placed is missing" >&2; exit 1; }
echo "read_db $placed" > "$work/write_netlist.tcl"
echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/placed_full.v" >> "$work/write_netlist.tcl"
laypnr -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
tclsh tools/drop_output.tcl scan_out "$work/placed_full.v" "$work/inputs/placed.v"

cat > "$work/synthesized_placed.yaml" <<EOF
input_paths: ['inputs/synthesized.v', 'inputs/placed.v']
verilog_design1_top: fibrolite_xbar
verilog_design2_top: fibrolite_xbar
liberty_files: [$liberty_list]
registers: paired
clock: [clk, mgmt_clk]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: 3600
report_json: synthesized_placed.json
EOF
run_job synthesized_placed
