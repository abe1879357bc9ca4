#!/bin/bash
# Builds and runs the slice unit benches with Verilator, from the project root or anywhere
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_WORK:-$root/build/unit}
threads=${NUM_CORES:-2}
mkdir -p "$work"

slice_files="$root/rtl/slice/*.v $root/rtl/common/*.v $root/sim/*.v"
unpack_files="$root/rtl/slice/cpd_bfp_unpack.v $root/rtl/common/cpd_clock_gate.v $root/sim/ICGx1_ASAP7_75t_R.v"

passed=0
failed=0

# The benches have long initial blocks, which gcc compiles far faster at -O0.
run_bench() {
    name=$1
    shift
    rm -rf "$work/$name"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" -CFLAGS -O0 \
            --x-assign unique --x-initial unique --top-module "$name" -I"$root/rtl" \
            "$root/tests/unit/$name.v" "$@" --Mdir "$work/$name" -o "$name" > "$work/$name.build.log" 2>&1; then
        echo "$name: build failed, see $work/$name.build.log"
        failed=$((failed + 1))
        return
    fi
    "$work/$name/$name" +verilator+rand+reset+2 > "$work/$name.log" 2>&1
    if tail -n 20 "$work/$name.log" | grep -q "^BENCH PASS" && ! grep -q "^ERROR\|BENCH FAIL" "$work/$name.log"; then
        echo "$name: pass"
        passed=$((passed + 1))
    else
        echo "$name: fail, see $work/$name.log"
        grep -m 5 "^ERROR" "$work/$name.log"
        failed=$((failed + 1))
    fi
}

run_bench slice_tb $slice_files
run_bench bfp_unpack_tb $unpack_files

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
