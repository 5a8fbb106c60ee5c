#!/usr/bin/env bash
# ============================================================================
# run_core.sh : build and run the core pixel-path testbenches
# ============================================================================
set -u -o pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repository/build/core}
jobs=${JOBS:-4}
failures=0

mkdir -p "$build"

sources=(
  "$repository/rtl/dnr_core_pkg.sv"
  "$repository/rtl/dnr_hold_fifo.sv"
  "$repository/rtl/dnr_input_stage.sv"
  "$repository/rtl/dnr_scheduler.sv"
  "$repository/rtl/dnr_sram_256x64.sv"
  "$repository/rtl/dnr_sram_256x128.sv"
  "$repository/rtl/dnr_sram_2048x39.sv"
  "$repository/rtl/dnr_row_banks.sv"
  "$repository/rtl/dnr_column_reader.sv"
  "$repository/rtl/dnr_row_reader.sv"
  "$repository/rtl/dnr_coarse_store.sv"
  "$repository/rtl/dnr_window.sv"
  "$repository/rtl/dnr_gradient.sv"
  "$repository/rtl/dnr_tensor.sv"
  "$repository/rtl/dnr_agreement.sv"
  "$repository/rtl/dnr_reduce.sv"
  "$repository/rtl/dnr_predict.sv"
  "$repository/rtl/dnr_fusion.sv"
  "$repository/rtl/dnr_collapse_add.sv"
  "$repository/rtl/dnr_engine.sv"
  "$repository/rtl/dnr_lane_unpacker.sv"
  "$repository/rtl/dnr_level0_ring.sv"
  "$repository/rtl/dnr_level1_store.sv"
  "$repository/rtl/dnr_level1_collapse.sv"
  "$repository/rtl/dnr_output_stage.sv"
  "$repository/rtl/dnr_reconstruct.sv"
  "$repository/rtl/dnr_core.sv"
  "$repository/rtl/dnr_clock_gate.sv"
  "$repository/tb/models/fakeram_256x64.sv"
  "$repository/tb/models/fakeram_256x128.sv"
  "$repository/tb/models/fakeram7_2048x39.sv"
  "$repository/tb/models/ICGx1_ASAP7_75t_R.sv"
)

# Benches and their runs; every run starts from random register contents
benches=(identity model)
declare -A extra=([identity]="" [model]="$repository/tb/dnr_model_pkg.sv")
seeds=(1 2 3)

for bench in "${benches[@]}"; do
  top=dnr_core_${bench}_tb
  # Width changes and delayed assignments in the testbenches are intended
  # shellcheck disable=SC2086
  if ! nice verilator --binary --timing -j "$jobs" --assert --timescale 1ns/1ps -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY \
       --x-assign unique --x-initial unique --top-module "$top" -Mdir "$build/$bench" \
       "${sources[@]}" ${extra[$bench]} "$repository/tests/unit/$top.sv" > "$build/$bench.build.log" 2>&1; then
    echo "$top: build failed, see $build/$bench.build.log"
    failures=$((failures + 1))
    continue
  fi
  for seed in "${seeds[@]}"; do
    log=$build/$bench.$seed.log
    "$build/$bench/V$top" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    figure=$(grep -E "^FIGURE" "$log" | tail -n 1)
    if [ $status -ne 0 ] || ! tail -n 20 "$log" | grep -q "^BENCH PASS" || grep -q "%Error" "$log"; then
      echo "$top seed $seed: FAIL (exit $status), see $log"
      failures=$((failures + 1))
    else
      echo "$top seed $seed: PASS ${figure}"
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "$failures run(s) failed"
  exit 1
fi
echo "all runs passed"
