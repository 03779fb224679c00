#!/usr/bin/env bash
# The project's own checks of a built layout, each held against signoff/pending
# usage: scripts/own_checks.sh LAYOUT_DIR PENDING
set -uo pipefail

layout=$1
pending=$2
misses=0

listed() {
  grep -q -E "^$1[[:space:]]" "$pending"
}

# One make target a check, under its key in the pending list
for entry in equiv:equiv scan_shift:scan-check reset_x:xcheck; do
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

# Layout figures, one key a line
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

echo "own checks: $misses not listed"
[ "$misses" -eq 0 ]
