#!/bin/bash
set -euo pipefail

output=${1:?usage: tools/cell_models.sh OUTPUT.v LIBERTY ...}
shift
[ "$#" -gt 0 ] || { echo "cell_models: no Liberty given" >&2; exit 2; }

# Clock gates get no model here (UTIL-014), so tests/models/clock_gate_cells.v
# stands in for them.
exec gatesyn models $(printf -- '--lib %s ' "$@") -o "$output"
