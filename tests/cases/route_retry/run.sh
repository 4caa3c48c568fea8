#!/bin/bash
# Checks flow/scripts/route_retry.sh on a stand-in route session (stub_route.sh): two stops on new pins are routed at
# the third run with both pins listed; a pin that stops the stage again, another error, and more stops than the bound
# each fail the stage. Usage: run.sh WORK_FOLDER
set -u
work=$1
here=$(cd "$(dirname "$0")" && pwd)
retry=$here/../../../flow/scripts/route_retry.sh
rm -rf "$work"
mkdir -p "$work"
failures=0
expect() {
  local name=$1 want=$2 mode=$3 tries=$4
  STUB_MODE=$mode "$retry" "$work/$name.log" "$work/$name.pins" "$tries" "$here/stub_route.sh" > "$work/$name.out" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ "$got" -ne 0 ]; } || { [ "$want" = fail ] && [ "$got" -eq 0 ]; }; then
    echo "route retry check: $name: expected $want, got status $got"
    cat "$work/$name.out"
    failures=$((failures + 1))
  else
    echo "route retry check: $name: $want as expected"
  fi
}
expect twice pass twice 8
if [ "$(grep -c . "$work/twice.pins")" -ne 2 ] || ! grep -qxF 'u_a.q\[1\]$_DFF_P_/SI' "$work/twice.pins" \
   || ! grep -q "violation markers" "$work/twice.log"; then
  echo "route retry check: twice: the pin list or the final log is not as expected"
  failures=$((failures + 1))
fi
expect same fail same 8
if [ -e "$work/same.log.3" ] || ! grep -q "again" "$work/same.out"; then
  echo "route retry check: same: the stage did not stop at the pin's second stop"
  failures=$((failures + 1))
fi
expect other fail other 8
expect bound fail always 3
if [ "$(grep -c . "$work/bound.pins")" -ne 3 ]; then
  echo "route retry check: bound: expected three listed pins"
  failures=$((failures + 1))
fi
[ "$failures" -eq 0 ] && echo "route retry check: passes" || { echo "route retry check: $failures failures"; exit 1; }
