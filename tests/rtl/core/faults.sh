#!/usr/bin/env bash
# usage: faults.sh BUILD ROOT CASES NAME...
# every planted fault must make its case fail, or this script fails; JOBS copies build at once
set -uo pipefail
build=$1; root=$2; cases=$3; shift 3

declare -A file expression case options
file[drop_lane]=filter_group.sv
expression[drop_lane]='s/assign candidate\[lane\] = issue_row && issue_take && issue_lanes\[lane\]/& \&\& lane != 3/'
case[drop_lane]=dense

file[shift_sign]=filter_group.sv
expression[shift_sign]='s/2'"'"'b01: offset = -{1'"'"'b0, box\[axis\]};/2'"'"'b01: offset = {1'"'"'b0, box[axis]};/'
case[shift_sign]=wrap

# the limit of the bound one step too low, which rejects pairs in range
file[bound_scale]=filter_group.sv
expression[bound_scale]='s/bound_limit <= ~{2'"'"'d0, rc2_less\[18:11\]};/bound_limit <= ~{3'"'"'d0, rc2_less[18:12]};/'
case[bound_scale]=dense

file[early_home_end]=arbiter_group.sv
expression[early_home_end]='s/assign end_complete = &end_reached;/assign end_complete = |end_reached;/'
case[early_home_end]=dense

file[row_end_use]=slot_map.sv
expression[row_end_use]='s/term_b <= cell_x == 4'"'"'d0 ? 10'"'"'(grid\[0\]) - 10'"'"'d1 : 10'"'"'(cell_x);/term_b <= 10'"'"'(cell_x);/'
case[row_end_use]=dense4

file[held_ignored]=sweep_control.sv
expression[held_ignored]='s/assign drop_now = crossing_held \&\& /assign drop_now = 1'"'"'b0 \&\& /'
case[held_ignored]=dense
options[held_ignored]=--crossing-reset

# the planted copy holds this unit's files, the other units are read from the tree
own=$(cd "$root/rtl/core" && ls core.sv sweep_*.sv filter_*.sv arbiter_*.sv window_*.sv home_store*.sv slot_map*.sv)
other=$(cd "$root/rtl/core" && ls *.sv | grep -v -x -F "$(printf '%s\n' $own force_pipeline_pkg.sv)")

plant() {
  local name=$1 dir=$build/fault_$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for f in $own; do cp "$root/rtl/core/$f" "$dir/rtl/"; done
  sed -i -e "${expression[$name]}" "$dir/rtl/${file[$name]}"
  if cmp -s "$dir/rtl/${file[$name]}" "$root/rtl/core/${file[$name]}"; then
    echo "fault $name: the sed script matched nothing"
    return 1
  fi
  if ! verilator --cc --exe --build -j 2 -Wno-fatal --top-module core -O3 --x-assign fast --x-initial fast \
      -CFLAGS "-O1 -std=c++17 -I$root/model/include" -LDFLAGS "$root/build/model/lib/libsdm.a" \
      --Mdir "$dir/obj" -o Vcore "$root/tests/rtl/core/core.vlt" "$root/rtl/core/force_pipeline_pkg.sv" \
      $(for f in $other; do echo "$root/rtl/core/$f"; done) $(for f in $own; do echo "$dir/rtl/$f"; done) \
      "$root/tests/rtl/core/tb_core.cpp" > "$dir/build.log" 2>&1; then
    echo "fault $name: the planted copy does not build"
    return 1
  fi
  local system=$cases/${case[$name]}.txt setup=$cases/${case[$name]}.setup
  if "$dir/obj/Vcore" --system "$system" --setup "$setup" --name "fault-$name" ${options[$name]:-} \
      > "$dir/run.log" 2>&1; then
    echo "fault $name: the testbench passed on a planted fault"
    return 1
  fi
  if ! grep -q '^FAIL' "$dir/run.log"; then
    echo "fault $name: the testbench stopped without a verdict"
    return 1
  fi
  echo "fault $name: caught, $(grep '^FAIL' "$dir/run.log")"
}

status=0
pids=()
for name in "$@"; do
  if [ -z "${file[$name]:-}" ]; then
    echo "fault $name: not defined"
    status=1
    continue
  fi
  plant "$name" > "$build/fault_$name.result" 2>&1 &
  pids+=($!)
  if [ ${#pids[@]} -ge "${JOBS:-2}" ]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for name in "$@"; do
  [ -f "$build/fault_$name.result" ] && cat "$build/fault_$name.result"
done
exit $status
