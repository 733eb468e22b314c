#!/usr/bin/env bash
# usage: flow/pnr.sh [SEED...]   (the first seed is the committed one)
set -uo pipefail
cd "$(dirname "$0")/.."

json=${PNR_JSON:-build/synth/sundowner_top.json}
lpf=${PNR_LPF:-constraints/sundowner.lpf}
out=${PNR_OUT:-build/pnr}
# placer and its options can be changed for a trial run; the record of each trial names them
placer=${PNR_PLACER:-static}
extra=${PNR_EXTRA:-}
seeds=("${@:-1 2 3 4}")
seeds=(${seeds[@]})
[ -f "$json" ] || { echo "missing $json, run make synth first"; exit 1; }

# place and route, two threads a seed for router2. router1 left 86,566 wires overused after
# two hours on the core alone, where router2 came down to 26,000 in forty minutes.
declare -A pid
for seed in "${seeds[@]}"; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" \
    --lpf "$lpf" --placer "$placer" $extra --router router2 --threads 2 --seed "$seed" \
    --report "$out/seed$seed/report.json" --log "$out/seed$seed/pnr.log" \
    --placed-svg "$out/seed$seed/placement.svg" \
    --textcfg "$out/seed$seed/sundowner.config" \
    > "$out/seed$seed/stdout.txt" 2>&1 &
  pid[$seed]=$!
done

# verdict per seed. nextpnr writes the configuration and says it finished normally even when
# a clock misses, so only its exit status and the report decide. a report left by an earlier
# run stays in place when nextpnr stops early, and the exit status is what rejects it
met=()
for seed in "${seeds[@]}"; do
  verdict=met
  wait "${pid[$seed]}"
  status=$?
  if [ "$status" -ne 0 ]; then
    echo "seed $seed: nextpnr exited with status $status"
    verdict=failed
  fi
  python3 flow/fmax_check.py "$out/seed$seed/report.json" --lpf "$lpf" | sed "s/^/seed $seed: /"
  [ "${PIPESTATUS[0]}" -eq 0 ] || verdict=failed

  # nextpnr prints hold violations only when it finds some, as errors that also set its status
  hold=$(grep -c "Hold/min time violation for" "$out/seed$seed/pnr.log" 2>/dev/null)
  if [ "${hold:-0}" -ne 0 ]; then
    echo "seed $seed: $hold hold violations in the log"
    verdict=failed
  fi
  if [ "$verdict" = met ]; then
    echo "seed $seed: every clock met"
    met+=("$seed")
  else
    echo "seed $seed: FAILED, see $out/seed$seed/pnr.log"
    grep -E "ERROR" "$out/seed$seed/pnr.log" 2>/dev/null | tail -n 12
  fi
done
echo "hold: violations only, nextpnr-ecp5 0.11.1 reports no hold slack"

committed=${seeds[0]}
[[ " ${met[*]} " == *" $committed "* ]] || { echo "committed seed $committed failed"; exit 1; }
[ "${#met[@]}" -ge 2 ] || { echo "no second seed met every clock"; exit 1; }

ecppack --compress "$out/seed$committed/sundowner.config" "$out/sundowner.bit"
echo "bitstream packed from seed $committed"
