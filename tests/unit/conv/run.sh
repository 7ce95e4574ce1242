#!/bin/sh
# ============================================================================
# run.sh  Build and run the frame converter unit testbench
# ============================================================================
# Usage: tests/unit/conv/run.sh [+inject_error], from the repository root.
# TOKEN_ALLOC names another source for spey_token_alloc when needed, BUILD another build folder.
set -e

build=${BUILD:-build/conv/sim}
token_alloc=${TOKEN_ALLOC:-rtl/spey_token_alloc.sv}
mkdir -p "$build"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module spey_conv_tb -Mdir "$build" -o spey_conv_tb \
  rtl/spey_conv_crc32.sv rtl/spey_conv_framer.sv rtl/spey_conv_lane_to_eth.sv \
  rtl/spey_conv_eth_to_lane.sv rtl/spey_conv_registers.sv rtl/spey_reg_select.sv rtl/spey_conv.sv \
  "$token_alloc" tests/unit/conv/spey_conv_tb.sv > "$build/build.log"

"$build/spey_conv_tb" "$@"
