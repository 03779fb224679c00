#!/usr/bin/env bash
# Four-state reset check of rre in Poppy, on the RTL or a netlist
# usage: tools/reset_x.sh WORK_DIR rtl|rtl:FILE:REGISTER|NETLIST [+PLUSARG ...]
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 WORK_DIR rtl|rtl:FILE:REGISTER|NETLIST [+PLUSARG ...]" >&2
  exit 2
fi
work=$1
source=$2
shift 2
top=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
models=$(realpath "${RAM_MODELS_DIR:-$top/build/rre/bench/models}")
sim=${SIM:-poppy}

rams=()
for ram in fakeram_256x128 fakeram7_256x34 fakeram7_256x32; do
  if [ ! -f "$models/$ram.v" ]; then
    echo "no $models/$ram.v (make bench builds the SRAM models)" >&2
    exit 1
  fi
  rams+=("$models/$ram.v")
done
case $source in
  rtl | rtl:*) ;;
  *) netlist=$(realpath "$source") ;;
esac

rm -rf "$work"
mkdir -p "$work"
cd "$work"

# Design files
# rtl:FILE:REGISTER reads a copy of FILE without the first assignment to
# REGISTER, which is its reset in this RTL, to see the check fail.
files=()
case $source in
  rtl | rtl:*)
    read -r -a files < <(cd "$top" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    files=("${files[@]/#/$top/}")
    files+=("$top/tb/cells/ICGx2_ASAP7_75t_L.v")
    if [ "$source" != rtl ]; then
      IFS=: read -r _ changed register <<< "$source"
      copy=$PWD/changed/$(basename "$changed")
      mkdir -p changed
      sed -E "0,/^\s*$register\s*<=/{/^\s*$register\s*<=/d}" "$top/$changed" > "$copy"
      if [ "$(wc -l < "$copy")" -ne "$(($(wc -l < "$top/$changed") - 1))" ]; then
        echo "no assignment to $register in $changed" >&2
        exit 1
      fi
      diff "$top/$changed" "$copy" || true
      for index in "${!files[@]}"; do
        if [ "${files[$index]}" = "$top/$changed" ]; then
          files[$index]=$copy
        fi
      done
    fi
    ;;
  *)
    # The kit's models are written for the RVT cells only, so each is copied
    # under the LVT and SLVT names too.
    mkdir -p cells
    for model in "$platform"/verilog/stdcell/asap7sc7p5t_*.v; do
      for vt in R L SL; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "cells/$(basename "$model" .v)_$vt.v"
      done
    done
    grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w* ' "$netlist" > netlist.v
    files=(cells/*.v netlist.v)
    ;;
esac

# Simulation from X
start=$(date +%s)
status=0
"$sim" sim --timescale 1ns/1ps -nospecify --threads 4 --seed 1 --top reset_x_tb \
  "${files[@]}" "${rams[@]}" "$top/tests/reset_x_tb.sv" "$@" > run.log 2>&1 || status=$?
echo "simulation: $(($(date +%s) - start)) s, exit $status"

if grep -q '^RESET-X ' run.log; then
  grep -E '^RESET-X|^  |^ID|^req_ready' run.log
else
  tail -n 20 run.log
fi
[ "$status" -eq 0 ] && [ "$(grep '^RESET-X ' run.log | tail -n 1 | cut -d ' ' -f 2)" = PASS ]
