#!/usr/bin/env python3
import argparse
import json
import sys


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="write the shared-state miter of two cut designs")
    parser.add_argument("gold", help="Yosys JSON of the first design, cut with --share")
    parser.add_argument("gate", help="Yosys JSON of the second design, cut the same way")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    args = parser.parse_args()

    ports = {}
    for side in (args.gold, args.gate):
        module = json.load(open(side))["modules"][args.top]
        ports[side] = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    if ports[args.gold] != ports[args.gate]:
        names = set(ports[args.gold]) ^ set(ports[args.gate])
        sys.exit(f"wrapper: the two designs differ in their ports, for example {sorted(names)[:3]}")
    ports = ports[args.gold]

    inputs = sorted(name for name, (direction, _) in ports.items() if direction == "input" and not name.startswith("state."))
    outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output" and not name.startswith("next."))
    states = sorted(name[len("state."):] for name in ports if name.startswith("state."))

    lines = ["module shared_miter ("]
    lines += [f"  input [{ports[name][1] - 1}:0] {escaped('in.' + name)}," for name in inputs]
    lines += ["  output trigger", ");", ""]

    for side in ("gold", "gate"):
        for name in outputs:
            lines.append(f"  wire [{ports[name][1] - 1}:0] {escaped(side + '.' + name)};")
        for name in states:
            lines.append(f"  wire [{ports['state.' + name][1] - 1}:0] {escaped(side + '.next.' + name)};")
    lines.append("")

    # one copy of every shared register, loaded from the first design
    for name in states:
        width = ports["state." + name][1]
        lines.append(f"  reg [{width - 1}:0] {escaped('state.' + name)} = {width}'b0;")
    lines.append(f"  always @(posedge {escaped('in.' + args.clock)}) begin")
    for name in states:
        lines.append(f"    {escaped('state.' + name)} <= {escaped('gold.next.' + name)};")
    lines += ["  end", ""]

    for side in ("gold", "gate"):
        lines.append(f"  {side} u_{side} (")
        pins = [f"    .{escaped(name)}({escaped('in.' + name)})" for name in inputs]
        pins += [f"    .{escaped(name)}({escaped(side + '.' + name)})" for name in outputs]
        pins += [f"    .{escaped('state.' + name)}({escaped('state.' + name)})" for name in states]
        pins += [f"    .{escaped('next.' + name)}({escaped(side + '.next.' + name)})" for name in states]
        lines.append(",\n".join(pins))
        lines += ["  );", ""]

    compared = [f"({escaped('gold.' + name)} != {escaped('gate.' + name)})" for name in outputs]
    compared += [f"({escaped('gold.next.' + name)} != {escaped('gate.next.' + name)})" for name in states]
    lines.append("  assign trigger = " + "\n    || ".join(compared) + ";")
    lines += ["", "endmodule", ""]

    open(args.output, "w").write("\n".join(lines))
    print(f"wrapper: {len(inputs)} inputs, {len(outputs)} outputs and {len(states)} shared registers compared")


if __name__ == "__main__":
    main()
