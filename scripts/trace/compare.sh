#!/bin/bash
# Cycle-by-cycle comparison of two trace folders: scripts/trace/compare.sh BEFORE AFTER
# Fails when a run is missing on either side or any output pin differs in any core cycle.
set -u
status=0
for before in "$1"/*.trace; do
  run=$(basename "$before" .trace)
  after="$2/$run.trace"
  if [ ! -s "$before" ] || [ ! -s "$after" ]; then
    echo "MISSING  $run"
    status=1
  elif cmp -s "$before" "$after"; then
    echo "equal    $run ($(wc -l < "$after") cycles)"
  else
    echo "DIFFERS  $run, from trace line $(cmp "$before" "$after" 2>&1 | sed -n 's/.*line \([0-9]*\).*/\1/p')"
    status=1
  fi
done
[ -n "$(ls "$1"/*.trace 2>/dev/null)" ] || { echo "no traces in $1"; status=1; }
exit $status
