#!/bin/bash
# usage: handoff_views.sh DESIGN [PARTITION_VIEWS]
set -euo pipefail
export DESIGN=$1
export PART_VIEWS=${2:-}

# views.sh writes the partition's models and abstract, so only its constraints are written here
if [ "$DESIGN" = pud_top ]; then
    for corner in SS TT FF; do
        CORNER=$corner openroad -exit flow/scripts/top_views.tcl
    done
fi
for mode in func shift; do
    SDC_MODE=$mode openroad -exit flow/scripts/top_views.tcl
done
