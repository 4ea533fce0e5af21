#!/usr/bin/env bash
# ============================================================================
# run.sh  Builds the capture testbench and runs its scenarios
# ============================================================================
# usage: tb/capture/run.sh BUILD_DIR [SOURCE_DIR] [TEST ...]

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
sources=$(cd "${2:-$root/rtl/capture}" && pwd)
shift $(( $# > 1 ? 2 : 1 ))
tests=${*:-single continuous blocks mem_reset solve_reset overflow stale}
mkdir -p "$build"
cd "$build"
rm -rf obj

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+SNAPSHOT_COLLISION_CHECK --top-module tb_capture -Mdir obj -j 3 \
        "$root/tb/capture/tb_capture.sv" "$sources"/*.sv "$root"/rtl/common/*.sv > verilate.log 2>&1; then
    echo "FAIL tb_capture build, see $build/verilate.log"
    exit 1
fi

for test in $tests; do
    obj/Vtb_capture +test="$test" +blocks="$test.blocks" > "$test.log" 2>&1 || true
    grep -E "^(PASS|FAIL) tb_capture" "$test.log" || echo "FAIL tb_capture $test: no verdict"
done
