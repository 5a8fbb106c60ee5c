#!/usr/bin/env bash
# ============================================================================
# run_reconstruct.sh : build and run the collapse and output testbench
# ============================================================================
set -u -o pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repository/build/reconstruct}
jobs=${JOBS:-4}
failures=0

mkdir -p "$build"

sources=(
  "$repository/rtl/dnr_lane_unpacker.sv"
  "$repository/rtl/dnr_predict.sv"
  "$repository/rtl/dnr_collapse_add.sv"
  "$repository/rtl/dnr_sram_2048x39.sv"
  "$repository/rtl/dnr_sram_256x128.sv"
  "$repository/rtl/dnr_level0_ring.sv"
  "$repository/rtl/dnr_level1_store.sv"
  "$repository/rtl/dnr_level1_collapse.sv"
  "$repository/rtl/dnr_output_stage.sv"
  "$repository/rtl/dnr_reconstruct.sv"
  "$repository/tb/models/fakeram7_2048x39.sv"
  "$repository/tb/models/fakeram_256x128.sv"
  "$repository/tests/unit/dnr_reconstruct_tb.sv"
)

# Width changes in the testbench are intended: its reference runs in int
if ! nice verilator --binary --timing -j "$jobs" --assert -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
     --x-assign unique --x-initial unique \
     --top-module dnr_reconstruct_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "dnr_reconstruct: build failed, see $build/build.log"
  exit 1
fi

runs=(
  "+mode=identity +seed=1"
  "+mode=ramp +seed=2 +heights=64"
  "+mode=random +seed=3"
  "+mode=identity +seed=4 +ready=60 +bubbles=10"
  "+mode=random +seed=5 +ready=90 +holds=1 +heights=64,32"
  "+mode=ramp +seed=6 +ready=30 +heights=32,48"
)

for index in "${!runs[@]}"; do
  log=$build/run$index.log
  # shellcheck disable=SC2086
  "$build/obj/Vdnr_reconstruct_tb" ${runs[$index]} +verilator+seed+$((index + 1)) +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  result=$(grep -E "pixels, (PASS|FAIL)" "$log" | tail -n 1)
  echo "${runs[$index]}: ${result:-no result line} (exit $status)"
  if [ $status -ne 0 ] || ! grep -q "pixels, PASS" "$log" || grep -q "%Error" "$log"; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "$failures run(s) failed"
  exit 1
fi
echo "all runs passed"
