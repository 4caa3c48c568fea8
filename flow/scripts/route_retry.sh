#!/bin/bash
# A detailed route stage that starts from a routed database, run again while it stops with DRT-1231 on a pin of a
# net that it did not route (flow/scripts/route_retry_pins.tcl): each stop's pin is added to the stage's list and
# its net's wires are taken at the next run. Any other failure, or a pin that stops the stage twice, or more
# stops than the bound, fails the stage.
# Usage: route_retry.sh LOG PINS TRIES COMMAND...  (COMMAND reads RETRY_PINS from the environment)
set -u
log=$1
pins=$2
tries=$3
shift 3
: > "$pins"
for ((try = 1; try <= tries; try++)); do
  if RETRY_PINS=$pins "$@" > "$log.$try" 2>&1; then
    cp "$log.$try" "$log"
    echo "route retry: routed at run $try with $(wc -l < "$pins") nets taken from their wires"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log.$try" | head -1)
  if [ -z "$pin" ]; then
    cp "$log.$try" "$log"
    tail -40 "$log"
    echo "route retry: run $try failed otherwise than by DRT-1231: see $log"
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    cp "$log.$try" "$log"
    echo "route retry: $pin stopped run $try again after its net was taken from its wires: see $log"
    exit 1
  fi
  echo "route retry: run $try stopped with DRT-1231 on $pin"
  printf '%s\n' "$pin" >> "$pins"
done
cp "$log.$tries" "$log"
echo "route retry: $tries runs stopped with DRT-1231: see $log and $pins"
exit 1
