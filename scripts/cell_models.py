#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the kit's RVT cell models")
parser.add_argument("--output", required=True)
parser.add_argument("--timed", action="store_true", help="keep the flop outputs as the kit has them, for runs with SDF")
arguments = parser.parse_args()

files = sorted(Path(arguments.source).glob("asap7sc7p5t_*_RVT_TT_*.v"))
if len(files) < 5:
    raise SystemExit(f"{arguments.source}: {len(files)} cell model files, 5 expected")

text = "\n".join(path.read_text() for path in files)

# The kit's 10 ps precision would round every annotated delay, so a timed run takes 1 ps. An
# untimed run gives flop outputs 10 ps instead, so that with no cell delays every flop behind a
# deep clock buffer still samples before its neighbour's output moves.
if arguments.timed:
    text = re.sub(r"`timescale\s+1ns/10ps", "`timescale 1ns/1ps", text)
else:
    text = re.sub(r"\bbuf \((QN?), (int_fwire_I?QN?)\);", r"buf #0.01 (\1, \2);", text)

modules = re.findall(r"`timescale[^\n]*\n`celldefine\nmodule .*?endmodule\n`endcelldefine", text, flags=re.S)
flavours = [text]
for suffix in ("L", "SL"):
    flavours.append("\n".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module) for module in modules))
Path(arguments.output).write_text("\n".join(flavours) + "\n")
