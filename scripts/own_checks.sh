#!/usr/bin/env bash
# The project's own checks of a revision, each held against signoff/pending
# usage: scripts/own_checks.sh rre LAYOUT_DIR PENDING | scripts/own_checks.sh rre_eco PENDING
set -uo pipefail

revision=$1
case $revision in
  rre)
    layout=$2
    pending=$3
    entries="equiv:equiv scan_shift:scan-check reset_x:xcheck" ;;
  rre_eco)
    layout=
    pending=$2
    entries="eco_equiv:eco-equiv eco_touched:eco-touched eco_frozen:eco-check-frozen eco_route:eco-check-route" ;;
  *)
    echo "own checks: unknown revision $revision"
    exit 1 ;;
esac
misses=0

listed() {
  grep -q -E "^$1[[:space:]]" "$pending"
}

# One make target a check, under its key in the pending list
for entry in $entries; do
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

# Layout figures of the base, one key a line
if [ -n "$layout" ]; then
  make --no-print-directory layout-reports
  reports=$layout/reports.txt
  if [ ! -s "$reports" ] || [ "$(grep -c -v '^#' "$reports")" -eq 0 ]; then
    echo "own check layout_reports: FAIL, no figures in $reports"
    misses=$((misses + 1))
  else
    while read -r name value target verdict; do
      case $verdict in
        pass)
          echo "own check $name: pass ($value, $target)" ;;
        fail)
          if listed "$name"; then
            echo "own check $name: fail, listed in $pending ($value, $target)"
          else
            echo "own check $name: FAIL ($value, $target)"
            misses=$((misses + 1))
          fi ;;
        *)
          echo "own check $name: FAIL, unread line in $reports"
          misses=$((misses + 1)) ;;
      esac
    done < <(grep -v '^#' "$reports")
  fi
fi

echo "own checks of $revision: $misses not listed"
[ "$misses" -eq 0 ]
