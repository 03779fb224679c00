#!/usr/bin/env bash
# Scan shift of a placed or routed rre netlist in Verilator
# usage: scripts/scan_shift.sh NETLIST CHAINS WORK_DIR
set -euo pipefail

netlist=$(realpath "$1")
chains=$(realpath "$2")
work=$3
top=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# Cell models
# read_liberty gives the flops, latches and logic, but no clock gate, so the
# team's own ICG model stands in for it.
read_libs=$(printf 'read_liberty -ignore_miss_func %s; ' \
  "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*)
yosys -q -l cells.log -p "$read_libs write_verilog -noattr cells.v"

# Empty SRAMs, since no chain passes through a macro
for ram in fakeram_256x128 fakeram7_256x34 fakeram7_256x32; do
  sed -n '1,/^ *reg .*mem *\[/p' "$platform/verilog/$ram.v" | grep -v ' mem *\[' > "$ram.v"
  echo endmodule >> "$ram.v"
done

# Netlist without the physical cells, which have no ports
grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w* ' "$netlist" > netlist.v

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --top-module scan_shift_tb --Mdir obj \
  cells.v "$top"/tb/cells/ICGx2_ASAP7_75t_L.v fakeram*.v netlist.v "$top/tests/scan_shift_tb.sv" \
  > build.log 2>&1 || { grep -m 5 '%Error' build.log; exit 1; }

obj/Vscan_shift_tb +verilator+seed+1 +verilator+rand+reset+2 +chains="$chains" > run.log 2>&1 || true
grep -E '^chain|^SCAN' run.log | tail -n 40
grep -q '^SCAN PASS' run.log && ! grep -q -E '%Error|%Fatal' run.log
