#!/bin/bash
# One run of a self-checking bench in Poppy, from a known start: registers and memories begin at 0,
# as Verilator starts them without +verilator+rand+reset. Usage: tools/sim_bench.sh FILES.f TOP LOG [+PLUSARG ...]
# FILES.f names every source, by paths from the project's root, where the run starts so that the bench
# finds its cases: the RTL with the memory models and a clock-gate model, or the kit's cell models, the
# memory models and a netlist; then the bench. The run passes only if the simulator exits with 0 and
# reports no error, and the log's last line is BENCH PASS with no BENCH FAIL before it.
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/sim_bench.sh FILES.f TOP LOG [+PLUSARG ...]" >&2
  exit 2
fi
files=$(realpath -m "$1")
top=$2
log=$(realpath -m "$3")
shift 3

cd "$(dirname "$0")/.."
mkdir -p "$(dirname "$log")"
status=0
timeout "${SIM_TIMEOUT:-900}" poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps -nospecify \
  --x-initial 0 -initreg 0 -f "$files" --top "$top" --seed 1 "$@" > "$log" 2>&1 || status=$?
cat "$log"

reasons=()
[ "$status" -eq 0 ] || reasons+=("simulator exit status $status")
grep -qE '^(ERROR|FATAL)|[Ee]rror:|%Error|Assertion failed' "$log" && reasons+=("the simulator reported errors")
grep -q 'BENCH FAIL' "$log" && reasons+=("the bench reported BENCH FAIL")
[ "$(grep -v '^[[:space:]]*$' "$log" | tail -1)" = "BENCH PASS" ] || reasons+=("the last line is not BENCH PASS")

if [ ${#reasons[@]} -ne 0 ]; then
  message=$(printf '%s; ' "${reasons[@]}")
  echo "sim_bench: FAIL $* (${message%; })"
  exit 1
fi
echo "sim_bench: PASS $*"
