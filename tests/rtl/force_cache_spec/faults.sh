#!/usr/bin/env bash
# usage: faults.sh BUILD ROOT
# every planted fault must make a test fail that passes on the unchanged RTL
set -euo pipefail
build=$1
root=$2
here=$(dirname "$(readlink -f "$0")")
seed=${SEED:-1}
cases=("$root"/tests/cases/force_cache_*.txt)
replays=()
for case in "${cases[@]}"; do replays+=(--replay "$case"); done
sources=(force_cache_queue.sv force_cache_lane.sv force_cache_home.sv force_cache.sv)

rm -rf "$build"
mkdir -p "$build"
make -s -C "$here" sim SIM_DIR="$build/clean/sim"
"$build/clean/sim/Vforce_cache" --seed "$seed" "${replays[@]}" > "$build/clean.log" || true
grep -q '^[0-9]* passed, [0-9]* failed$' "$build/clean.log"
sed -n 's/^PASS //p' "$build/clean.log" > "$build/clean.passed"

# plant NAME FILE FROM TO [FROM TO]...
plant() {
  local name=$1 file=$2
  shift 2
  local dir=$build/$name
  mkdir -p "$dir/rtl"
  for source in "${sources[@]}"; do cp "$root/rtl/core/$source" "$dir/rtl/"; done
  python3 - "$dir/rtl/$file" "$@" <<'PY'
import sys
path, pairs = sys.argv[1], sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"{path}: the text to replace occurs {text.count(old)} times: {old}")
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  make -s -C "$here" sim RTL_DIR="$dir/rtl" SIM_DIR="$dir/sim" > "$dir/build.log" 2>&1
  timeout 600 "$dir/sim/Vforce_cache" --seed "$seed" "${replays[@]}" > "$dir/run.log" 2>&1 || true
  iverilog -g2012 -o "$dir/four_state.vvp" -s four_state "${sources[@]/#/$dir/rtl/}" "$here/four_state.sv" \
    >> "$dir/build.log" 2>&1
  timeout 120 vvp -n "$dir/four_state.vvp" > "$dir/four_state.log" 2>&1 || true
}

verdict() {
  local name=$1 dir=$build/$1 caught
  caught=$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' "$dir/run.log" "$dir/four_state.log" | grep -Fxf "$build/clean.passed" || true)
  if grep -q '^FAIL four_state' "$dir/four_state.log"; then caught="$caught"$'\n'four_state; fi
  caught=$(echo "$caught" | sed '/^$/d')
  if ! grep -q '^[0-9]* passed, [0-9]* failed$' "$dir/run.log"; then
    echo "MISSED $name: the testbench did not finish"
    return 1
  elif [ -n "$caught" ]; then
    echo "caught $name by $(echo "$caught" | wc -l) tests: $(echo "$caught" | head -4 | paste -sd, -)"
  else
    echo "MISSED $name"
    return 1
  fi
}

faults=()

# at most five builds at a time
launch() {
  faults+=("$1")
  while [ "$(jobs -r | wc -l)" -ge 5 ]; do wait -n || true; done
  plant "$@" &
}

launch k1_forwarding force_cache_lane.sv \
  "assign k1_next = s1_valid && s0_word == s1_word;" "assign k1_next = 1'b0;"
launch k2_forwarding force_cache_lane.sv \
  "assign k2_next = s2_valid && s0_word == s2_word;" "assign k2_next = 1'b0;"
launch credit_twice force_cache.sv \
  "credit_return[p] <= {1'b0, pop[p]} + {1'b0, in_valid[p] && !in_write[p]};" \
  "credit_return[p] <= {pop[p], 1'b0} + {1'b0, in_valid[p] && !in_write[p]};"
launch early_home_end force_cache.sv \
  "assign home_end = in_home_end & {3{!busy}};" "assign home_end = pipe_home_end & {3{!busy}};" \
  ".home_end_tag(in_home_end_tag[2*g +: 2])," ".home_end_tag(pipe_home_end_tag[g]),"
launch ahead_count force_cache.sv \
  "drain_target[9*p +: 9] <= write_pointer_next[9*p +: 9];" \
  "drain_target[9*p +: 9] <= write_pointer_next[9*p +: 9] - {8'd0, push[p]};"
launch rotation force_cache.sv \
  "assign turn_next = sweeping ? 3'b001 : {wide_turn[1:0], wide_turn[2]};" \
  "assign turn_next = sweeping ? 3'b010 : {wide_turn[1:0], wide_turn[2]};"
launch take_behind_word force_cache_lane.sv \
  "assign take_ok = take_request && !(s0_valid && s0_match);" "assign take_ok = take_request;"
launch pop_under_wide force_cache.sv \
  "assign pop[1] = head_any[1] && !sweeping && !head_wide[1]" "assign pop[1] = head_any[1] && !sweeping"
launch queue_read force_cache_queue.sv \
  "(slot_valid != 2'b11 && !reading)" "(slot_valid != 2'b11)"
launch load_during_beat force_cache.sv \
  "!(in_valid[g] && in_write[g]) && !sweeping;" "!sweeping;"
launch sweep_short force_cache.sv \
  "sweep_word != 10'd1023" "sweep_word != 10'd1022"
launch last_flag force_cache.sv \
  "readout_last <= take_s3_atom == 6'd63;" "readout_last <= take_s3_atom == 6'd62;"
launch drain_before_tokens force_cache.sv \
  "assign drain_passed = seen == 3'b111 &&" "assign drain_passed = seen != 3'b000 &&"
launch home_error_dropped force_cache.sv \
  "else if (overflow != 3'b000 || home_error != 3'b000 || drain_error" "else if (overflow != 3'b000 || drain_error"
launch claim_while_busy force_cache.sv \
  "assign claim_group_hit[g] = claim_valid && !busy && claim_group == g;" \
  "assign claim_group_hit[g] = claim_valid && claim_group == g;"
launch busy_not_reset force_cache.sv \
  "      busy <= 1'b1;
" ""
wait

missed=0
for name in "${faults[@]}"; do verdict "$name" || missed=$((missed + 1)); done

# bad replay inputs must fail the replay tests
mkdir -p "$build/inputs"
forwarding=$root/tests/cases/force_cache_forwarding.txt
sed 's/^17 done 5$/18 done 5/' "$forwarding" > "$build/inputs/force_cache_done_late.txt"
sed 's/^credits 4$/credits 1/' "$forwarding" > "$build/inputs/force_cache_short_credits.txt"
sed '1s/.*/sdm-cache-replay 2/' "$forwarding" > "$build/inputs/force_cache_bad_header.txt"
sed 's/^6 beat 1 1 0 200 16 16 16$/6 beat 1 1 3 200 16 16 16/' "$forwarding" > "$build/inputs/force_cache_unclaimed_tag.txt"
for input in "$build"/inputs/*.txt; do
  name=$(basename "$input" .txt)
  if cmp -s "$input" "$forwarding"; then
    echo "MISSED input $name: the edit did not apply"
    missed=$((missed + 1))
    continue
  fi
  "$build/clean/sim/Vforce_cache" --seed "$seed" --replay "$input" --only "replay $name.txt" > "$build/$name.log" 2>&1 || true
  if grep -q "^FAIL replay $name.txt:" "$build/$name.log"; then
    echo "caught input $name: $(grep -m1 "^FAIL replay" "$build/$name.log" | cut -d: -f2- | cut -c1-80)"
  else
    echo "MISSED input $name"
    missed=$((missed + 1))
  fi
done

echo "$missed missed"
[ "$missed" -eq 0 ]
