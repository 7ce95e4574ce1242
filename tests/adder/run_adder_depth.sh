#!/bin/sh
# ============================================================================
# run_adder_depth.sh  Depth of a mapped 33-bit sum
# ============================================================================
# usage: run_adder_depth.sh SOURCE OUT_DIR [MAX_CELLS]
set -e
source_file=$1
out_dir=$2
max_cells=${3:-20}

test -f "$source_file" || { echo "adder_depth: no source $source_file"; echo "ADDER DEPTH FAIL"; exit 1; }
mkdir -p "$out_dir"
export ADDER_SOURCE=$(realpath "$source_file") ADDER_OUT=$(realpath "$out_dir")/adder
yosys -q -l "$out_dir/synth.log" -c "$(dirname "$0")/adder_depth.tcl" > /dev/null 2>&1 \
  || { tail -5 "$out_dir/synth.log"; echo "ADDER DEPTH FAIL"; exit 1; }
sta -no_init -exit "$(dirname "$0")/adder_depth_sta.tcl" > "$out_dir/sta.log" 2>&1 \
  || { tail -5 "$out_dir/sta.log"; echo "ADDER DEPTH FAIL"; exit 1; }

line=$(grep '^adder_depth:' "$out_dir/sta.log") || { tail -5 "$out_dir/sta.log"; echo "ADDER DEPTH FAIL"; exit 1; }
echo "$line"
cells=$(echo "$line" | awk '{print $2}')
case $cells in
  ''|*[!0-9]*) echo "adder_depth: unparsed line"; echo "ADDER DEPTH FAIL"; exit 1 ;;
esac
if [ "$cells" -gt "$max_cells" ]; then
  echo "adder_depth: $cells cells on the sum's top bit, more than $max_cells"
  echo "ADDER DEPTH FAIL"
  exit 1
fi
echo "ADDER DEPTH PASS"
