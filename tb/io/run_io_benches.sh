#!/usr/bin/env bash
# ============================================================================
# run_io_benches.sh  Builds and runs the sampler, scenario and DAC benches
# ============================================================================
# usage: tb/io/run_io_benches.sh [BUILD_DIR]   (default build/io)

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/io}
mkdir -p "$build"
failures=0

bench() {
    local top=$1
    shift
    local log="$build/$top.log"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
            -Mdir "$build/$top" "$@" > "$build/$top.verilate.log" 2>&1; then
        echo "FAIL $top: verilator, see $build/$top.verilate.log"
        failures=$((failures + 1))
        return
    fi
    "$build/$top/V$top" > "$log" 2>&1
    if grep -q "^PASS $top" "$log"; then
        echo "PASS $top"
    else
        echo "FAIL $top, see $log"
        failures=$((failures + 1))
    fi
}

# chain: sampler, step counters, output crossing and DAC units
bench tb_io_chain tb/io/tb_io_chain.sv rtl/sampler/*.sv rtl/top/step_timing.sv rtl/dac/*.sv rtl/common/*.sv
for offset in 0 5 7.5; do
    if "$build/tb_io_chain/Vtb_io_chain" +mem_offset=$offset | grep -q "^PASS tb_io_chain"; then
        echo "PASS tb_io_chain +mem_offset=$offset"
    else
        echo "FAIL tb_io_chain +mem_offset=$offset"
        failures=$((failures + 1))
    fi
done

bench tb_dac_scaling tb/io/tb_dac_scaling.sv rtl/dac/dac_unit.sv rtl/dac/dac_outputs.sv rtl/common/*.sv
bench tb_scenario_counters tb/io/tb_scenario_counters.sv rtl/scenario/*.sv

# source engine against the Python model of the source formula
python3 rtl/scenario/quarter_sine_table.py --check || failures=$((failures + 1))
IO_BUILD="$build" python3 tb/io/run_source_engine.py > "$build/source_engine.log" 2>&1
if tail -1 "$build/source_engine.log" | grep -q "^PASS source engine"; then
    echo "PASS source engine"
else
    echo "FAIL source engine, see $build/source_engine.log"
    failures=$((failures + 1))
fi

exit $((failures > 0))
