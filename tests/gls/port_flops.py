#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat netlist of boyle_dir")
parser.add_argument("--output", required=True, help="include file for the testbench")
parser.add_argument("--instance", default="dut")
arguments = parser.parse_args()

# register of the port, signal of the testbench, whether the netlist must have it
registers = [
    ("state[0]", "port_state[0]", True),
    ("state[1]", "port_state[1]", True),
    ("request", "port_request", True),
    ("hreadyout", "port_hreadyout", True),
    ("hresp", "port_hresp", True),
    ("settle[0]", "port_settle[0]", False),
    ("settle[1]", "port_settle[1]", False),
]

text = Path(arguments.netlist).read_text()
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+\\u_register_port\.(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
    cell, name, pins = match.groups()
    register = name.split("$")[0]
    outputs = re.findall(r"\.(QN?)\(", pins)
    if len(outputs) != 1:
        continue
    if register in cells:
        raise SystemExit(f"{arguments.netlist}: two flops for u_register_port.{register}")
    cells[register] = (cell, name, outputs[0])

lines = []
for register, signal, required in registers:
    if register not in cells:
        if required:
            raise SystemExit(f"{arguments.netlist}: no flop for u_register_port.{register}")
        lines.append(f"assign {signal} = 1'b0;")
        continue
    cell, name, pin = cells[register]
    invert = "!" if pin == "QN" else ""
    lines.append(f"assign {signal} = {invert}{arguments.instance}.\\u_register_port.{name} .{pin};  // {cell}")
Path(arguments.output).write_text("\n".join(lines) + "\n")
