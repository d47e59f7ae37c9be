#!/usr/bin/env bash
# Input, frame store and output unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/io}
jobs=${JOBS:-2}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=$root/tests/unit/models
failures=()

mkdir -p "$build"
cd "$root"

# Build one testbench with Verilator
build_bench() {
  local name=$1
  shift
  echo "build $name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      +define+FUNCTIONAL --Mdir "$build/$name" --top-module "${name}_tb" -o "${name}_tb" \
      "$@" > "$build/$name.build.log" 2>&1; then
    tail -30 "$build/$name.build.log"
    failures+=("build $name")
    return 1
  fi
}

# Run one test and keep its log
run_test() {
  local name=$1
  local label=$2
  shift 2
  local log="$build/$name.$label.log"
  "$build/$name/${name}_tb" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q ', PASS$' "$log" && ! grep -q 'ERROR\|%Error\|Assertion failed' "$log"; then
    echo "pass $name $label: $(grep ', PASS$' "$log" | tail -1)"
    grep '^FIGURE' "$log" | sed 's/^/     /'
  else
    echo "FAIL $name $label (log: $log)"
    grep -m 5 'ERROR\|%Error\|Assertion' "$log" | sed 's/^/     /'
    failures+=("$name $label")
  fi
}

if build_bench input_unit rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv \
    "$models/sg13g2_slgcp_1.sv" rtl/sample_fifo.sv rtl/input_unit.sv tests/unit/io/input_unit_tb.sv; then
  for test in packets backpressure sample_reset late_sync core_reset; do
    for seed in 1 2 3; do
      run_test input_unit "$test.$seed" +test=$test +seed=$seed
    done
  done
  for seed in 1 2 3 4; do
    run_test input_unit "random.$seed" +test=random +seed=$seed
  done
  for seed in 1 2; do
    run_test input_unit "restart_window.$seed" +test=restart_window +seed=$seed
    run_test input_unit "reset_at_load.$seed" +test=reset_at_load +seed=$seed
  done
  for seed in 1 2; do
    run_test input_unit "slow_core.$seed" +test=slow_core +seed=$seed
    run_test input_unit "overlap.$seed" +test=overlap +seed=$seed
  done
  run_test input_unit test_mode.1 +test=test_mode +seed=1
fi

if build_bench frame_store rtl/clock_gate.sv "$models/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    rtl/sram_1p_256x64.sv rtl/frame_store.sv tests/unit/io/frame_store_tb.sv; then
  for test in schedule random; do
    for seed in 1 2; do
      run_test frame_store "$test.$seed" +test=$test +seed=$seed
    done
  done
fi

if build_bench output_unit rtl/clock_gate.sv "$models/sg13g2_slgcp_1.sv" rtl/output_unit.sv \
    tests/unit/io/output_unit_tb.sv; then
  for test in ready stalls; do
    for seed in 1 2 3; do
      run_test output_unit "$test.$seed" +test=$test +seed=$seed
    done
  done
fi

if [ ${#failures[@]} -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
echo "all io unit tests passed"
