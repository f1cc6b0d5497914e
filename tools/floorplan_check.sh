#!/bin/bash
set -euo pipefail

layout=${1:?usage: tools/floorplan_check.sh PLACED.def}
DEF=$layout exec laypnr -threads "${THREADS:-8}" -exit scripts/check_floorplan.tcl
