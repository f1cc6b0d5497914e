#!/bin/bash
set -euo pipefail

files=${1:?usage: tools/simulate.sh FILE_LIST TOP [+PLUSARG ...]}
top=${2:?usage: tools/simulate.sh FILE_LIST TOP [+PLUSARG ...]}
shift 2
threads=$(( ${THREADS:-4} < 4 ? ${THREADS:-4} : 4 ))

# Specify blocks are left out, so that netlists run from the cell functions
# alone and RTL runs the same way.
exec poppy sim -f "$files" --top "$top" --seed 1 -nospecify --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" "$@"
