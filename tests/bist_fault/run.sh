#!/bin/bash
# Builds the bench with the faulty macros and runs a fault-free case and one stuck bit in each macro type.
set -e
cd "$(dirname "$0")/../.."
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
BUILD=${BUILD:-build/bist_fault}
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --timescale 1ns/1ps --top-module bist_fault_tb \
  -Mdir "$BUILD" $RTL tb/eisack_model.sv tb/eisack_spi_host.sv tests/bist_fault/*.sv \
  $KIT/sg13g2_io/verilog/sg13g2_io.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v > "$BUILD.log" 2>&1
status=0
for args in "" \
  "+fault_path=g_channel[3] +fault_memory=5 +fault_address=300 +fault_bit=17 +fault_value=1" \
  "+fault_path=u_pattern_low +fault_memory=1 +fault_address=77 +fault_bit=4 +fault_value=0"; do
  "$BUILD/Vbist_fault_tb" $args | tee "$BUILD/run.log" | grep -E "stuck|BIST_STATUS|BENCH"
  tail -n 20 "$BUILD/run.log" | grep -q "^BENCH PASS" || status=1
done
exit $status
