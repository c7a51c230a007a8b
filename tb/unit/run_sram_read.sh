#!/bin/bash
# usage: tb/unit/run_sram_read.sh [test ...]
set -uo pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath -ms "${RTL:-$repository/build/lp/src/rtl}")
models=$(realpath -ms "${MODELS:-$repository/models}")
out=$(realpath -ms "${OUT:-$repository/build/lp/unit/sram_read}")
cd "$repository"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=(seq seq_inverse seq_back seq_profile comb comb_bank0 comb_bank1)
fi

# the assertion that each bad input must fire
declare -A expected=(
    [seq_inverse]="part_seq: pilot SRAM data taken for the inverse transform without an enabled read"
    [seq_back]="part_seq: pilot SRAM data taken for a back transform without an enabled read"
    [seq_profile]="part_seq: delay-profile SRAM data taken without an enabled read"
    [comb_bank0]="part_comb: an estimate was taken without an enabled read of its bank"
    [comb_bank1]="part_comb: an estimate was taken without an enabled read of its bank"
)

finish() {
    echo "run_sram_read: $1"
    if [ "$1" = PASS ]; then
        exit 0
    fi
    exit 1
}

# tools and sources
for tool in iverilog vvp timeout grep; do
    if ! command -v "$tool" > /dev/null; then
        echo "$tool is not installed"
        finish FAIL
    fi
done

sources=(
    tb/unit/sram_read_tb.sv
    "$rtl/part_seq.v"
    "$rtl/part_comb.v"
    "$rtl/part_multiply.v"
    "$rtl/part_square.v"
    "$rtl/pud_sram_256x32.v"
    "$rtl/pud_clock_gate.v"
    "$models/fakeram7_256x32.v"
    tb/unit/top_icg_model.sv
)
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "$file is missing"
        finish FAIL
    fi
done

mkdir -p "$out"
rm -f "$out"/*.log "$out/sram_read_tb.vvp"
if ! iverilog -g2012 -s sram_read_tb -o "$out/sram_read_tb.vvp" "${sources[@]}" > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "the bench does not build"
    finish FAIL
fi

failed=0

for test in "${tests[@]}"; do
    log=$out/$test.log
    if [ "$test" != seq ] && [ "$test" != comb ] && [ -z "${expected[$test]:-}" ]; then
        echo "$test: FAIL, no such test"
        failed=1
        continue
    fi
    if ! timeout 60 vvp -n "$out/sram_read_tb.vvp" +test="$test" > "$log" 2>&1; then
        echo "$test: FAIL, the simulation did not finish, see $log"
        failed=1
        continue
    fi
    if ! grep -q "^sram_read_tb: \(PASS\|FAIL\)" "$log"; then
        echo "$test: FAIL, the bench gave no result, see $log"
        failed=1
        continue
    fi

    # a good sequence passes every check and fires no assertion
    if [ "$test" = seq ] || [ "$test" = comb ]; then
        if grep -q "ERROR\|Assertion\|part_seq:\|part_comb:" "$log"; then
            echo "$test: FAIL, an assertion fired: $(grep -m 1 "ERROR" "$log")"
            failed=1
        elif ! grep -q "^sram_read_tb: PASS$" "$log"; then
            echo "$test: FAIL, $(grep -m 1 "^sram_read_tb: FAIL" "$log")"
            failed=1
        else
            echo "$test: PASS, no assertion fired"
        fi
        continue
    fi

    # a bad input fires its own read assertion and none of the other three
    message=${expected[$test]}
    others=$(printf '%s\n' "${expected[@]}" | sort -u | grep -vxF "$message")
    if ! grep -qF "$message" "$log"; then
        echo "$test: FAIL, \"$message\" did not fire, see $log"
        failed=1
    elif grep -qF "$others" "$log"; then
        echo "$test: FAIL, another read assertion fired: $(grep -m 1 -F "$others" "$log")"
        failed=1
    else
        echo "$test: PASS, fired at $(grep -m 1 -F "$message" "$log" | sed -E 's|^ERROR: ([^ ]*/)?([^/ ]*): .*|\2|')"
    fi
done

if [ $failed -ne 0 ]; then
    finish FAIL
fi
finish PASS
