#!/bin/bash
# Four-state reset simulation in Poppy. Usage: tools/sim_reset.sh [FILES.f] [SEED]
# A netlist's file list brings the cell models, clock gate included: set RESET_CELL_MODELS=1 then.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
files=${1:-rtl/files.f}
seed=${2:-1}
work=$(mktemp -d /tmp/sim_reset.XXXXXX)
trap 'rm -rf "$work"' EXIT

# The ASAP7 kit model has no ICGx1_ASAP7_75t_L, so a behavioural one stands in. The RTL's tie
# cells and the reset bypass get behavioural models too, since the RTL is simulated without the kit's
# cell models.
if [ "${RESET_CELL_MODELS:-0}" = 1 ]; then
  : > "$work/icg_model.sv"
else
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
module TIEHIx1_ASAP7_75t_L (output logic H);
  assign H = 1'b1;
endmodule
module TIELOx1_ASAP7_75t_L (output logic L);
  assign L = 1'b0;
endmodule
module AO22x1_ASAP7_75t_L (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
MODEL
fi

cd "$root"
status=0
poppy sim --timescale 1ns/1ps -f "$files" -f rtl/models.f "$work/icg_model.sv" tb/reset_x_tb.sv --top reset_x_tb --seed "$seed" \
  > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
if [ "$status" -ne 0 ] || ! grep -q "^RESET X PASS" "$work/sim.log"; then
  echo "sim_reset: FAIL"
  exit 1
fi
echo "sim_reset: PASS"
