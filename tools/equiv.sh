#!/usr/bin/env bash
# Equivalence of an rre netlist with the RTL: tools/equiv.sh NETLIST WORK_DIR
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST WORK_DIR" >&2
  exit 2
fi

if [ ! -f "$1" ]; then
  echo "EQUIV FAIL: no netlist $1"
  exit 1
fi

top=$(cd "$(dirname "$0")/.." && pwd)
source "$top/tools/equiv_libs.sh"
netlist=$(realpath "$1")
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
synth_dir=$(realpath "${EQUIV_SYNTH_DIR:-$top/build/rre/synth}")
wall_seconds=${EQUIV_WALL_SECONDS:-1200}
threads=${EQUIV_THREADS:-4}
synthesis=${SYNTH:-gatesyn}
checker=${EQUIV:-eqcheck}

# Scan is held off. The scan outputs go from both designs, since the RTL
# ties them low and the netlist drives them from the chains.
scan_outputs="scan_out"
held_low="scan_en test_mode"

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder and reads everything from in/ below it.
mkdir -p "$2"
work=$(realpath "$2")
cd "$work"
rm -rf in job.yaml ref.log ref_findings.txt run.log equiv.log report.json
mkdir -p in/lib

# Libraries
# Every Vt, since the layout sizes with RVT and SLVT as well as LVT.
copy_libraries "$platform"

# Reference from the RTL
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$top")
remove_ports=()
for port in $scan_outputs; do
  remove_ports+=(--remove-port "$port")
done
"$synthesis" ref --top rre $(printf -- '--lib %s ' "${libs[@]}") "${remove_ports[@]}" \
  --findings ref_findings.txt -o in/ref.v $rtl > ref.log 2>&1 \
  || { tail -n 20 ref.log; echo "EQUIV FAIL: no reference"; exit 1; }
if grep -q '^stop' ref_findings.txt; then
  grep '^stop' ref_findings.txt
  echo "EQUIV FAIL: no reference"
  exit 1
fi

# Netlist copy without the scan outputs
if ! python3 - "$netlist" in/net.v $scan_outputs <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r'\bmodule\s+rre\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f"{source}: no module rre")
names = [name.strip() for name in header.group(1).split(',')]
for port in ports:
    if port not in names:
        sys.exit(f"{source}: rre has no port {port}")
    names.remove(port)
    text, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)',
                          r'\1wire\2', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")
start, end = header.span(1)
text = text[:start] + ', '.join(names) + text[end:]
open(target, 'w').write(text)
EOF
then
  echo "EQUIV FAIL $(basename "$netlist"): its scan outputs could not be removed"
  exit 1
fi

# Hints from synthesis
# Hard links where the folders share a file system, since the hints are large.
cp -al "$synth_dir/hints" in/hints 2>/dev/null || cp -r "$synth_dir/hints" in/hints

# Job
# axil_clk comes from a clock gate on clk, so clk is the only clock.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for port in $held_low; do printf '%s: 0, ' "$port"; done | sed 's/, $//')
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rre'
verilog_design2_top: 'rre'
liberty_files: [$(quoted "${libs[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
constants: {$constants}
hints: ['in/hints']
threads: $threads
budget_wall_s: $wall_seconds
report_json: 'report.json'
log_file: 'equiv.log'
EOF

# Check
# Only exit 0 with its verdict in the report passes. A real fault can also
# end as exit 2, no answer.
status=0
"$checker" --config job.yaml > run.log 2>&1 || status=$?
summary=$(python3 -c '
import json
report = json.load(open("report.json"))
comparison = report["comparison"]
counted = report["counted"]
resources = report["resources"]
print("{}, {} of {} points ({} outputs, {} macro pins), {} and {} register bits, {} differences, {:.0f} s, {:.1f} GB".format(
    report["verdict"], comparison["compare_points_compared"], comparison["compare_points_comparable"],
    counted["outputs_compared"], counted["box_pins_compared"], counted["stores"][0], counted["stores"][1],
    comparison["differences_found"], resources["wall_s"], resources["peak_rss_mb"] / 1024))
' 2>/dev/null) || summary="no report"
if [ $status -eq 0 ] && [ "${summary%%,*}" = EQUIVALENT ]; then
  echo "EQUIV PASS $(basename "$netlist"): $summary"
else
  grep -m 5 -E 'Verdict|rror|refuse' run.log || tail -n 5 run.log
  echo "EQUIV FAIL $(basename "$netlist"): exit $status, $summary ($work/run.log)"
  exit 1
fi
