#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the arithmetic unit and model testbenches
# ============================================================================
set -u -o pipefail

repository=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repository/build/unit}
jobs=${JOBS:-4}
seed=${SEED:-1}
units=${*:-gradient tensor agreement reduce predict fusion collapse_add model}
failures=0

mkdir -p "$build"

for unit in $units; do
  module=dnr_$unit
  rtl=$repository/rtl/$module.sv
  if [ "$unit" = model ]; then
    rtl=$repository/tb/dnr_model_pkg.sv
  fi
  testbench=$repository/tests/unit/${module}_tb.sv
  log=$build/$unit.log

  # Lint the unit with the default warnings fatal
  if ! verilator --lint-only "$rtl" > "$log" 2>&1; then
    echo "$module: lint failed, see $log"
    failures=$((failures + 1))
    continue
  fi

  # Width changes in the testbench are intended: its model runs in 64 bits
  if ! verilator --binary --timing -j "$jobs" -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
       --top-module "${module}_tb" -Mdir "$build/$unit" "$rtl" "$testbench" >> "$log" 2>&1; then
    echo "$module: build failed, see $log"
    failures=$((failures + 1))
    continue
  fi

  "$build/$unit/V${module}_tb" +verilator+quiet +verilator+seed+"$seed" > "$build/$unit.out" 2>&1
  status=$?
  summary=$(grep -v "^- " "$build/$unit.out" | tail -n 1 | grep -E '^[0-9]+ passed, [0-9]+ failed$')
  echo "$module: ${summary:-no summary line}"
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    failures=$((failures + 1))
    continue
  fi
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  if [ "$passed" -eq 0 ] || [ "$failed" -ne 0 ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "$failures unit(s) failed"
  exit 1
fi
echo "all units passed"
