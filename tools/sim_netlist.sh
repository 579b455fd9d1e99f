#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/sim_netlist.sh FILES.f TOP LOG [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
log=$3
shift 3

poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps -nospecify -f "$files" --top "$top" --seed 1 "$@" > "$log" 2>&1
