#!/bin/sh
# Core utilization of a placed database as the floorplan check measures it: utilization.sh PLACED.odb OUT_DIR
root=$(cd "$(dirname "$0")/.." && pwd)
floorplan=$root/scripts/check_floorplan.py
database=$1
out=$2
log=$out/check_floorplan.log

# Target and tolerance, as the floorplan check states them
target=$(sed -n 's/^UTILIZATION = \([0-9.]*\)$/\1/p' "$floorplan")
tolerance=$(sed -n 's/^UTILIZATION_TOLERANCE = \([0-9.]*\)$/\1/p' "$floorplan")
limit="${target:-none}+-${tolerance:-none}"

result() {
  echo "CHECK utilization $1 $2 $limit"
  [ "$1" = PASS ]
  exit
}

if [ -z "$target" ] || [ -z "$tolerance" ]; then
  echo "utilization: no UTILIZATION or UTILIZATION_TOLERANCE in $floorplan"
  result FAIL none
fi
if [ ! -f "$database" ]; then
  echo "utilization: database $database is missing"
  result FAIL none
fi

# The floorplan check also judges pads, macros and scan, which are not this check's business.
mkdir -p "$out"
openroad -python -no_splash -exit "$floorplan" "$database" > "$log" 2>&1
grep '^CHECK core' "$log"
figure=$(sed -n 's/^CHECK core .* utilization \([0-9.]*\)%.*/\1/p' "$log")
if [ -z "$figure" ]; then
  echo "utilization: no utilization in $log"
  result FAIL none
fi
if grep '^CHECK FAIL utilization' "$log"; then
  result FAIL "$figure"
fi
if awk -v figure="$figure" -v target="$target" -v tolerance="$tolerance" \
  'BEGIN { difference = figure - target; exit !(difference <= tolerance && -difference <= tolerance) }'; then
  result PASS "$figure"
fi
echo "utilization: $figure% lies outside $limit% but the floorplan check printed no failure for it"
result FAIL "$figure"
