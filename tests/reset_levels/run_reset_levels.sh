#!/bin/bash
# ============================================================================
# run_reset_levels.sh  Reset levels read by the logic that a reset leaves running, from the RTL
# ============================================================================
# Usage: run_reset_levels.sh BUILD_DIR TOP FILE...
build=$1
top=$2
shift 2
fail() { echo "reset_levels: $*"; echo "RESET LEVELS FAIL"; exit 1; }
mkdir -p "$build"
rm -f "$build/netlist.json"
[ $# -gt 0 ] || fail "no source files"

# Functional mode: the test ports named in RESET_LEVELS_TIES are held at 0 and
# the muxes they select are folded, so a reset bypass is not taken for logic
ties=""
for port in $RESET_LEVELS_TIES; do
  ties="$ties connect -set $port 1'b0;"
done
[ -n "$ties" ] && ties="$ties opt_expr -mux_bool; opt_clean;"

# The clock gate and clock multiplexer cells stay black boxes
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$build/yosys.log" -p "read_liberty -lib $cells; \
  read_slang --top $top --keep-hierarchy -DFUNCTIONAL $*; \
  hierarchy -check -top $top; proc; flatten; opt_clean; $ties write_json $build/netlist.json" > "$build/yosys.out" 2>&1
status=$?
grep -E "error:|^ERROR" "$build/yosys.log" | head -10
[ $status -eq 0 ] && [ -s "$build/netlist.json" ] || fail "Yosys could not read $top (log in $build/yosys.log)"

python3 "$(dirname "$0")/reset_levels.py" "$build/netlist.json" "$top" $RESET_LEVELS_EXCEPTIONS | tee "$build/reset_levels.log"
[ "$(tail -1 "$build/reset_levels.log")" = "RESET LEVELS PASS" ]
