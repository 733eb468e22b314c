#!/usr/bin/env bash
# the real nextpnr, then the hold error that nextpnr logs when it finds a violation, with its
# exit status left as the real run gave it
"$REAL_NEXTPNR" "$@"
status=$?
log=
while [ $# -gt 0 ]; do
  [ "$1" = --log ] && log=$2
  shift
done
[ -n "$log" ] || { echo "hold_nextpnr.sh: no --log given"; exit 2; }
printf "Info: 1 Hold/min time violations (showing 10 worst paths):\n" >> "$log"
printf "ERROR: Hold/min time violation for clock '\$glbnet\$clk':\n" >> "$log"
exit $status
