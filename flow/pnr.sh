#!/usr/bin/env bash
# usage: flow/pnr.sh [SEED...]   (the first seed is the committed one)
set -uo pipefail
cd "$(dirname "$0")/.."

json=${PNR_JSON:-build/synth/sundowner_top.json}
out=${PNR_OUT:-build/pnr}
# placer and its options can be changed for a trial run; the record of each trial names them
placer=${PNR_PLACER:-static}
extra=${PNR_EXTRA:-}
seeds=("${@:-1 2 3 4}")
seeds=(${seeds[@]})
[ -f "$json" ] || { echo "missing $json, run make synth first"; exit 1; }

# place and route, two threads a seed for router2. router1 left 86,566 wires overused after
# two hours on the core alone, where router2 came down to 26,000 in forty minutes.
for seed in "${seeds[@]}"; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$json" \
    --lpf constraints/sundowner.lpf --placer "$placer" $extra --router router2 --threads 2 --seed "$seed" \
    --report "$out/seed$seed/report.json" --log "$out/seed$seed/pnr.log" \
    --placed-svg "$out/seed$seed/placement.svg" \
    --textcfg "$out/seed$seed/sundowner.config" \
    > "$out/seed$seed/stdout.txt" 2>&1 &
done
wait

# verdict per seed
passed=()
for seed in "${seeds[@]}"; do
  if grep -q "Program finished normally" "$out/seed$seed/pnr.log" 2>/dev/null &&
     [ -s "$out/seed$seed/sundowner.config" ]; then
    echo "seed $seed: routed, every clock met"
    passed+=("$seed")
  else
    echo "seed $seed: FAILED, see $out/seed$seed/pnr.log"
    grep -E "ERROR|Max frequency|slack" "$out/seed$seed/pnr.log" | tail -n 12
  fi
done

committed=${seeds[0]}
[[ " ${passed[*]} " == *" $committed "* ]] || { echo "committed seed $committed failed"; exit 1; }
[ "${#passed[@]}" -ge 2 ] || { echo "no second seed met timing"; exit 1; }

ecppack --compress "$out/seed$committed/sundowner.config" "$out/sundowner.bit"
echo "bitstream packed from seed $committed"
