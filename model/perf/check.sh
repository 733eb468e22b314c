#!/usr/bin/env bash
# usage: check.sh SDM-PERF SYSTEMS WORKDIR
# every case must fail in the stated way, and the good cases must pass
set -uo pipefail
perf=$1; systems=$2; work=$3
mkdir -p "$work"
failed=0

expect() {
    local status=$1 message=$2 name=$3
    shift 3
    "$perf" "$@" --no-planes > "$work/$name.out" 2> "$work/$name.err"
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -q -- "$message" "$work/$name.out" "$work/$name.err"; then
        echo "FAIL $name: status $got, wanted $status with '$message'"
        failed=1
    else
        echo "ok $name"
    fi
}

expect 0 "result=pass" good-3 --system "$systems/dense-reduced.sys"
expect 0 "result=pass" good-4 --system "$systems/dense-cut4.sys"
expect 3 "loaded into a second slot" naive-3 --system "$systems/dense-reduced.sys" --naive-reload
expect 3 "loaded into a second slot" naive-4 --system "$systems/dense-cut4.sys" --naive-reload
expect 3 "before its partial forces were written" early-3 --system "$systems/dense-reduced.sys" --early-free
expect 3 "before its partial forces were written" early-4 --system "$systems/dense-cut4.sys" --early-free
expect 1 "FAIL pipeline use" use-target --system "$systems/dense-reduced.sys" --require-use 0.99
expect 1 "FAIL step time" step-target --system "$systems/dense-reduced.sys" --require-step-ms 0.1

# 65 atoms sent in cell 0
awk '/^atom / && n < 65 { print $0 " 0"; n++; next } { print }' "$systems/dense-reduced.sys" > "$work/overfull.sys"
expect 1 "cell 0 holds more than 64 atoms" overfull --system "$work/overfull.sys"

# one atom sent in a cell it does not lie in
awk '/^atom / && !done { print $0 " 13"; done = 1; next } { print }' "$systems/dense-reduced.sys" > "$work/mismatch.sys"
expect 0 "cell_mismatch=1" mismatch --system "$work/mismatch.sys"

sed 's/^grid 3 3 3$/grid 2 3 3/' "$systems/dense-reduced.sys" > "$work/grid2.sys"
expect 1 "grid outside 3 to 8" grid2 --system "$work/grid2.sys"

# pipeline use on the reduced dense system against the core testbench's dense-steady run (0.882 with
# the 8-bit coarse filter bound, 0.845 before it). The run without the filter stages must fall outside
# the band, or the check could not see them removed.
rtl_use=0.882
band=0.012

use_near() {
    local name=$1 want=$2
    shift 2
    "$perf" --system "$systems/dense-reduced.sys" --no-planes "$@" > "$work/$name.out" 2> "$work/$name.err"
    local use
    use=$(sed -n 's/^pipeline_use=//p' "$work/$name.out")
    if [ -z "$use" ]; then
        echo "FAIL $name: no pipeline_use in the report"
        failed=1
        return
    fi
    local near
    near=$(awk -v u="$use" -v r="$rtl_use" -v b="$band" 'BEGIN { d = u - r; if (d < 0) d = -d; print (d <= b) ? "yes" : "no" }')
    if [ "$near" = "$want" ]; then
        echo "ok $name: use $use, core testbench $rtl_use"
    else
        echo "FAIL $name: use $use against $rtl_use +- $band, wanted near=$want"
        failed=1
    fi
}

use_near rtl-use yes
use_near rtl-use-no-stages no --no-filter-stages

{ cat "$systems/dense-reduced.sys"; echo "garbage"; } > "$work/garbage.sys"
expect 2 "cannot parse" garbage --system "$work/garbage.sys"

expect 2 "cannot read" missing --system "$work/no-such-file.sys"

exit $failed
