#!/usr/bin/env bash
# The project's own checks of the 1.20 GHz revision, each held against signoff/pending
# usage: scripts/own_checks_eco.sh PENDING
set -uo pipefail

pending=$1
misses=0

listed() {
  grep -q -E "^$1[[:space:]]" "$pending"
}

# One make target a check, under its key in the pending list
for entry in eco_equiv:eco-equiv eco_touched:eco-touched eco_frozen:eco-check-frozen eco_route:eco-check-route; do
  key=${entry%%:*}
  target=${entry#*:}
  if make --no-print-directory "$target"; then
    echo "own check $key: pass"
  elif listed "$key"; then
    echo "own check $key: fail, listed in $pending"
  else
    echo "own check $key: FAIL"
    misses=$((misses + 1))
  fi
done

echo "own checks of the 1.20 GHz revision: $misses not listed"
[ "$misses" -eq 0 ]
