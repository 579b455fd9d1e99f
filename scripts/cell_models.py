#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("R", "L", "SL")
KIT_SUFFIX = "_ASAP7_75t_R"

# SEQUENTIAL TEMPLATES
# The kit's flip-flops are tables whose outputs change in the same time step as the clock tree.
# A simulator that updates one before a deeper leaf has seen the edge shifts a bit twice, as
# Icarus does with other kits' models. These update in the nonblocking region instead, after
# every clock pin has seen its edge, so the result does not depend on the simulator.
FLOP = """module {name} ({output}, D, CLK);
  output reg {output};
  input D, CLK;
  always @({edge} CLK) {output} <= {invert}D;
endmodule
"""

SCAN_FLOP = """module {name} ({output}, D, SE, SI, CLK);
  output reg {output};
  input D, SE, SI, CLK;
  always @({edge} CLK) {output} <= {invert}(SE ? SI : D);
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(D or CLK) if ({open}) Q <= D;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def sequential_model(base, name):
    rising = "posedge" if re.match(r"(SDFH|DFFH)", base) else "negedge"
    if base.startswith(("SDFH", "SDFL")):
        return SCAN_FLOP.format(name=name, output="QN", edge=rising, invert="~")
    if re.match(r"DFF[HL]QN", base):
        return FLOP.format(name=name, output="QN", edge=rising, invert="~")
    if re.match(r"DFF[HL]Q", base):
        return FLOP.format(name=name, output="Q", edge=rising, invert="")
    if base.startswith("DHL"):
        return LATCH.format(name=name, open="CLK")
    if base.startswith("DLL"):
        return LATCH.format(name=name, open="!CLK")
    if base.startswith("ICG"):
        return CLOCK_GATE.format(name=name)
    # Set and reset flops are barred in synthesis; without a model they stop the build.
    return None


def main():
    parser = argparse.ArgumentParser(description="Writes ASAP7 cell models for every Vt flavour.")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    combinational = sorted(p for p in kit.glob("asap7sc7p5t_*_RVT_*.v") if "_SEQ_" not in p.name)
    sequential = sorted(kit.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if not combinational or len(sequential) != 1:
        print(f"cell_models: no kit models in {kit}", file=sys.stderr)
        return 1

    # The tables are guarded by ifdefs in the kit's files, so repeating a file per flavour defines them once.
    parts = ["`timescale 1ns/10ps\n"]
    for flavor in FLAVORS:
        for path in combinational:
            parts.append(path.read_text().replace(KIT_SUFFIX, f"_ASAP7_75t_{flavor}"))

    names = re.findall(rf"^module (\w+){KIT_SUFFIX}\b", sequential[0].read_text(), re.M)
    written = 0
    for flavor in FLAVORS:
        for base in names:
            model = sequential_model(base, f"{base}_ASAP7_75t_{flavor}")
            if model:
                parts.append(model)
                written += 1

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(parts))
    print(f"cell_models: {len(combinational)} kit files and {written} sequential models for {', '.join(FLAVORS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
