#!/bin/bash
# usage: runs/probes/024_gold_start_reset.sh [RTL_FOLDER [TESTBENCH]]
# builds tb/pud_idle_tb.sv and the top-level testbench (default tb/pud_tb.sv) in Verilator, as the sign-off command
# builds its benches, on the RTL and on a copy in which top_cfg.v line 70 sets gold_start during reset, and prints
# every run's verdict. Exits 1 unless the idle bench passes on the RTL and fails on the copy.
set -uo pipefail
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
testbench=${2:-tb/pud_tb.sv}
out=build/probes/024/$(echo "$rtl" | tr / _)
rm -rf "$out"
mkdir -p "$out/good" "$out/bad"
cp "$rtl"/*.v "$out/good/"
cp "$rtl"/*.v "$out/bad/"

line=$(sed -n 70p "$out/bad/top_cfg.v")
if [ "$line" != "            gold_start <= 1'b0;" ]; then
    echo "top_cfg.v line 70 is not the reset value of gold_start: '$line'"
    exit 1
fi
sed -i "70s/1'b0/1'b1/" "$out/bad/top_cfg.v"
diff "$out/good/top_cfg.v" "$out/bad/top_cfg.v"

build() {
    local sources=$1 top=$2 bench=$3 folder=$4
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j 8 --Mdir "$folder" \
        --top-module "$top" -o bench models/*.v tb/probe/icg_model.v "$sources"/*.v "$bench" \
        > "$folder.log" 2>&1 || { echo "$folder: Verilator failed, see $folder.log"; exit 1; }
}

verdict() {
    local binary=$1
    shift
    local result
    result=$("$binary" +verilator+seed+1 "$@" +period_ns=1 2>&1 | grep -E "^BENCH (PASS|FAIL)|^cycle [0-9]+:" | tr '\n' ' ')
    echo "${result:-no verdict}"
}

build "$out/good" pud_idle_tb tb/pud_idle_tb.sv "$out/idle_good"
build "$out/bad" pud_idle_tb tb/pud_idle_tb.sv "$out/idle_bad"
build "$out/bad" pud_tb "$testbench" "$out/locked_bad"

good=$(verdict "$out/idle_good/bench" +test=idle_after_reset)
bad=$(verdict "$out/idle_bad/bench" +test=idle_after_reset)
echo "idle bench, RTL: $good"
echo "idle bench, gold_start set during reset: $bad"
for run in test=workload test=small test=paths test=fullscale test=backtoback "test=stalls seed=1" \
           "test=stalls seed=2" test=reset_transform test=reset_stall "test=reset_min seed=3" test=review \
           $(grep -q "test_eco" "$testbench" && echo test=eco); do
    arguments=()
    for word in $run; do
        arguments+=("+$word")
    done
    echo "top-level testbench $run, gold_start set during reset: $(verdict "$out/locked_bad/bench" "${arguments[@]}")"
done

[[ $good == *"BENCH PASS"* && $good != *"BENCH FAIL"* && $bad == *"BENCH FAIL"* ]]
