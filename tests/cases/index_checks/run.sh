#!/bin/bash
# Runs the index checks first on stubs of the three modules, where the run without a bad read must pass and
# each read past the end must stop its run with its own check's message, and then in every bench run.
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/index_checks}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD"
status=0

# STUBS
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module index_checks_tb -Mdir "$BUILD/stubs" \
  tb/eisack_index_checks.sv tests/cases/index_checks/*.sv > "$BUILD/stubs.log" 2>&1 || { echo "stub build failed"; exit 1; }

if "$BUILD/stubs/Vindex_checks_tb" > "$BUILD/none.log" 2>&1 && grep -q "INDEX CHECKS DONE none" "$BUILD/none.log" &&
  ! grep -q "outside 0 to" "$BUILD/none.log"; then
  echo "none: passed"
else
  echo "none: FAILED"
  status=1
fi

for check in held_index lane_0_index lane_1_index low_index; do
  if "$BUILD/stubs/Vindex_checks_tb" +case=$check > "$BUILD/$check.log" 2>&1; then
    echo "$check: not caught"
    status=1
  elif grep -q "u_$check.*outside 0 to 11" "$BUILD/$check.log"; then
    echo "$check: caught"
    grep -m 1 "outside 0 to" "$BUILD/$check.log"
  else
    echo "$check: stopped without its message"
    status=1
  fi
done

# BENCH
# Sign-off builds the bench without this file, since its design check takes a bind as reaching inside the
# design.
read -r RTL BENCH PERIOD < <(python3 -c '
import json
design = json.load(open("design.json"))
print(",".join(design["files"]), ",".join(design["bench"]["files"]), design["clocks"][0]["period_ns"])')
mapfile -t RUNS < <(python3 -c '
import json
print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ -n "$PERIOD" ] && [ ${#RUNS[@]} -gt 0 ] || { echo "design.json not read"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --timescale 1ns/1ps --top-module eisack_tb \
  -j 4 --build-jobs 4 -Mdir "$BUILD/bench" ${RTL//,/ } ${BENCH//,/ } tb/eisack_index_checks.sv \
  $KIT/sg13g2_io/verilog/sg13g2_io.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v > "$BUILD/bench.log" 2>&1 ||
  { echo "bench build failed"; exit 1; }

for run in "${RUNS[@]}"; do
  log="$BUILD/bench_${run//[^a-z0-9_]/_}.log"
  if "$BUILD/bench/Veisack_tb" $run +period_ns=$PERIOD > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" &&
    ! grep -q "BENCH FAIL\|outside 0 to\|%Error" "$log"; then
    echo "$run: passed"
  else
    echo "$run: FAILED"
    grep -m 3 "BENCH FAIL\|outside 0 to\|%Error" "$log"
    status=1
  fi
done
exit $status
