#!/bin/bash
# usage: 023_reference_offsets.sh SDC_FOLDER... ; for each folder, the reference register of every hand-off SDC
# in it (pud_part_func.sdc and so on, as build/handoff/SET holds them) against the extracted mean
set -uo pipefail
probe=$(dirname "$0")/023_reference_offset.tcl
declare -A part_folder=([frozen]=pud_part [eco]=pud_part_eco [lp]=pud_part_lp)
declare -A top_folder=([frozen]=pud_top [eco]=pud_top_eco [lp]=pud_top_lp)
for folder in "$@"; do
    set_name=$(basename "$folder")
    for level in pud_part pud_top; do
        for mode in func shift; do
            sdc=$folder/${level}_$mode.sdc
            if [ "$level" = pud_part ]; then
                build=build/${part_folder[$set_name]}
            else
                build=build/${top_folder[$set_name]}
            fi
            DESIGN=$level OUT=$build SDC=$sdc PART_VIEWS=build/${part_folder[$set_name]}/views \
                openroad -exit "$probe" 2>&1 | grep -E "^REFERENCE|^Error" | sed "s|^|$set_name $level $mode |" \
                || echo "$set_name $level $mode: no result"
        done
    done
done
