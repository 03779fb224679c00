#!/usr/bin/env bash
# Equivalence of an ECO round's netlist with the frozen base netlist: tools/eco_equiv.sh BASE_NETLIST ECO_NETLIST WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 BASE_NETLIST ECO_NETLIST WORK_DIR" >&2
  exit 2
fi
for netlist in "$1" "$2"; do
  if [ ! -f "$netlist" ]; then
    echo "ECO EQUIV FAIL: no netlist $netlist"
    exit 1
  fi
done

source "$(dirname "$0")/equiv_libs.sh"
base=$(realpath "$1")
eco=$(realpath "$2")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
wall_seconds=${EQUIV_WALL_SECONDS:-1200}
threads=${EQUIV_THREADS:-4}
checker=${EQUIV:-eqcheck}

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder and reads everything from in/ below it.
mkdir -p "$3"
work=$(realpath "$3")
cd "$work"
rm -rf in run.log equiv.log report.json
mkdir -p in/lib
cp "$base" in/base.v
cp "$eco" in/eco.v

# Libraries of every threshold voltage, and the SRAMs, which are compared at their pins
copy_libraries "$platform"
lib_args=()
for library in "${libs[@]}"; do
  lib_args+=(--lib "$library")
done

# Check
# Both netlists keep every register and its name, so registers are paired one
# to one, and scan stays in, since the rounds only size and buffer.
status=0
"$checker" in/base.v in/eco.v --top rre "${lib_args[@]}" --paired --clock clk \
  --threads "$threads" --wall "$wall_seconds" --report report.json --log equiv.log > run.log 2>&1 || status=$?
summary=$(python3 -c '
import json
report = json.load(open("report.json"))
comparison = report["comparison"]
resources = report["resources"]
print("{}, {} of {} points, {} differences, {:.0f} s, {:.1f} GB".format(
    report["verdict"], comparison["compare_points_compared"], comparison["compare_points_comparable"],
    comparison["differences_found"], resources["wall_s"], resources["peak_rss_mb"] / 1024))
' 2>/dev/null) || summary="no report"
if [ $status -eq 0 ] && [ "${summary%%,*}" = EQUIVALENT ]; then
  echo "ECO EQUIV PASS $eco: $summary"
else
  grep -m 5 -E 'Verdict|rror|refuse' run.log || tail -n 5 run.log
  echo "ECO EQUIV FAIL $eco: exit $status, $summary ($work/run.log)"
  exit 1
fi
