#!/usr/bin/env bash
# usage: faults.sh BUILD SETUP VECTORS RANDOM LATENCY MODEL_ROOT RTL...
# every planted fault must make one of the two testbenches report a mismatch (exit status 1)
set -euo pipefail
build=$1; setup=$2; vectors=$3; random=$4; latency=$5; model=$6; shift 6
rtl=("$@")
here=$(dirname "$(readlink -f "$0")")
flags=(--cc --exe --build -j 4 -Wno-fatal -Wno-lint -O3 --x-assign fast --x-initial fast)
missed=0

plant() {
  local name=$1 file=$2 from=$3 to=$4
  local dir=$build/fault/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "${rtl[@]}" "$dir/rtl/"
  python3 - "$dir/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: the text to replace occurs {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY
  local sources=()
  for source in "${rtl[@]}"; do sources+=("$dir/rtl/$(basename "$source")"); done

  verilator "${flags[@]}" --top-module force_pipeline -CFLAGS "-O2 -std=c++17" --Mdir "$dir/sim" \
    -o Vforce_pipeline "${sources[@]}" "$here/tb_force_pipeline.cpp" > "$dir/build.log" 2>&1
  verilator "${flags[@]}" --top-module fp_units -CFLAGS "-O2 -std=c++17 -I$model/model/include" \
    --Mdir "$dir/units" -o Vfp_units "${sources[@]}" "$here/fp_units.sv" "$here/tb_fp_units.cpp" \
    "$model/build/model/lib/libsdm.a" >> "$dir/build.log" 2>&1

  local pipeline=0 units=0
  "$dir/sim/Vforce_pipeline" --setup "$setup" --vectors "$vectors" --random "$random" --latency "$latency" \
    > "$dir/pipeline.log" 2>&1 || pipeline=$?
  "$dir/units/Vfp_units" 200000 1 > "$dir/units.log" 2>&1 || units=$?
  if [ "$pipeline" -gt 1 ] || [ "$units" -gt 1 ]; then
    echo "MISSED $name: a testbench could not run (exit status $pipeline and $units)"
    missed=$((missed + 1))
  elif [ "$pipeline" -eq 1 ] || [ "$units" -eq 1 ]; then
    echo "caught $name: $(grep -h -m1 'passed' "$dir/pipeline.log"), $(grep -h -m1 'passed' "$dir/units.log")"
  else
    echo "MISSED $name: both testbenches pass"
    missed=$((missed + 1))
  fi
}

plant tofp_ties_away fp_tofp.sv \
  "assign round_up = normal_3[WIDTH-25] && (|normal_3[WIDTH-26:0] || kept[0]);" \
  "assign round_up = normal_3[WIDTH-25];"
plant mul_ties_away fp_mul.sv \
  "round_up_3 <= product[23] && (|product[22:0] || product[24]);" \
  "round_up_3 <= product[23];"
plant add_sticky fp_add.sv \
  "assign sticky_by_4 = sticky_by_2 || (fine_2[2] && by_2[3:0] != 0);" \
  "assign sticky_by_4 = sticky_by_2 || (fine_2[2] && by_2[2:0] != 0);"
plant contrib_ties_to_zero force_pipeline_contrib.sv \
  "{24'd0, round_4};" \
  "{24'd0, sign_4 ? 1'b1 : round_4 && |kept_4};"
plant far_length force_pipeline.sv \
  "~(17'h1ffff << far_length_2)" \
  "~(17'h1fffe << far_length_2)"
plant far_reach force_pipeline.sv \
  "(!offset[15] && (|offset[14:6] || (offset[5] && |offset[4:0])))" \
  "(!offset[15] && (|offset[14:6] || offset[5]))"
plant flag_clear_wins force_pipeline.sv \
  "contrib_sat <= (contrib_sat && !flag_clear) || (write_47 && saturated_47);" \
  "contrib_sat <= !flag_clear && (contrib_sat || (write_47 && saturated_47));"
plant table_write_in_reset force_pipeline.sv \
  "      table_write_q <= 1'b0;" \
  "      table_write_q <= table_write;"
plant home_write_in_reset force_pipeline.sv \
  "if (home_write && !rst)" \
  "if (home_write)"
plant side_band_early force_pipeline.sv \
  "force_pipeline_pointer #(.LENGTH(15))" \
  "force_pipeline_pointer #(.LENGTH(14))"
plant a0_read_early force_pipeline.sv \
  "localparam int A0_WAIT = 5;" \
  "localparam int A0_WAIT = 4;"

if [ "$missed" -ne 0 ]; then
  echo "faults: $missed planted faults went unseen"
  exit 1
fi
echo "faults: every planted fault was caught"
