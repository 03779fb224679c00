#!/usr/bin/env bash
# Scan shift of a stitched rre netlist in Poppy, four-state from X
# usage: tools/scan_shift.sh NETLIST CHAINS WORK_DIR [CHAIN:POSITION[:swap]]
set -euo pipefail

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: $0 NETLIST CHAINS WORK_DIR [CHAIN:POSITION[:swap]]" >&2
  exit 2
fi
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3
break_link=${4:-}
top=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
sim=${SIM:-poppy}

rm -rf "$work"
mkdir -p "$work/cells"
cd "$work"

# Cell models
# The kit's models are written for the RVT cells only, so each is copied
# under the LVT and SLVT names too.
for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v; do
  for vt in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "cells/$(basename "$model" .v)_$vt.v"
  done
done
rams=("$platform"/verilog/{fakeram_256x128,fakeram7_256x34,fakeram7_256x32}.v)

# Netlist without the physical cells, which have no ports
grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w* ' "$netlist" > netlist.v

# Every scan flop of the netlist must be in the record exactly once, and a
# broken copy has one SI changed.
python3 - netlist.v "$chains" "$break_link" <<'EOF'
import re
import sys

netlist_path, chains_path, break_link = sys.argv[1:4]
text = open(netlist_path).read()
cell = re.compile(r'^\s*(SDF\w+)\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
flops = {match.group(2): match for match in cell.finditer(text)}

order = {}
listed = set()
for number, line in enumerate(open(chains_path), 1):
    fields = line.split()
    if len(fields) != 3:
        sys.exit(f"{chains_path}:{number}: not 'chain position instance'")
    chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
    if name in listed or (chain, position) in order:
        sys.exit(f"{chains_path}:{number}: {name} or its place is listed twice")
    listed.add(name)
    order[(chain, position)] = name

missing = sorted(set(flops) - listed)
unknown = sorted(listed - set(flops))
for name in missing[:5]:
    print(f"not on a chain: {name}")
for name in unknown[:5]:
    print(f"not in the netlist: {name}")
if missing or unknown:
    sys.exit(f"{len(missing)} scan flops not on a chain, {len(unknown)} chain entries not in the netlist")
print(f"record: {len(flops)} scan flops, {len(set(chain for chain, _ in order))} chains")

if break_link:
    parts = break_link.split(":")
    if len(parts) not in (2, 3) or (len(parts) == 3 and parts[2] != "swap"):
        sys.exit(f"break {break_link}: give CHAIN:POSITION or CHAIN:POSITION:swap")
    chain, position = int(parts[0]), int(parts[1])
    swap = len(parts) == 3
    targets = [(chain, position), (chain, position + 1)] if swap else [(chain, position)]
    for target in targets:
        if target not in order:
            sys.exit(f"break {break_link}: no flop at chain {target[0]} position {target[1]}")
    pins = [re.search(r'\.SI\(([^()]*)\)', flops[order[target]].group(3)) for target in targets]
    nets = [pin.group(1) for pin in pins]
    new = nets[::-1] if swap else ["1'b0"]
    edits = []
    for target, pin, net in zip(targets, pins, new):
        match = flops[order[target]]
        edits.append((match.start(3) + pin.start(1), match.start(3) + pin.end(1), net))
        print(f"break: SI of {order[target]} (chain {target[0]} position {target[1]}) from {pin.group(1)} to {net}")
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(netlist_path, "w").write(text)
EOF

# Shift
start=$(date +%s)
status=0
"$sim" sim --timescale 1ns/1ps -nospecify --threads 4 --seed 1 --top scan_shift_tb \
  cells/*.v "${rams[@]}" netlist.v "$top/tests/scan_shift_tb.sv" \
  +chains="$chains" > run.log 2>&1 || status=$?
echo "simulation: $(($(date +%s) - start)) s, exit $status"

if grep -q '^SCAN ' run.log; then
  grep -E '^chain|^SCAN' run.log | tail -n 60
else
  tail -n 20 run.log
fi
[ "$status" -eq 0 ] && grep -q '^SCAN PASS' run.log
