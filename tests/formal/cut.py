#!/usr/bin/env python3
import argparse
import json
import re
import sys

MACRO = "sram_256x128"
GATE = "ICGx1_ASAP7_75t_R"
FLOPS = {"$dff"}


def main():
    parser = argparse.ArgumentParser(description="cut a flat netlist for a sequential equivalence proof")
    parser.add_argument("netlist", help="Yosys JSON of the flattened design")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="the one clock port left after the cut")
    parser.add_argument("--share", action="store_true",
                        help="turn every flop into a state input and a next-state output")
    parser.add_argument("--apart", action="append", default=[],
                        help="regular expression of registers that may differ, left inside")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # clock gates become enables of the flops they clock
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        pins = cell["connections"]
        gated = pins["GCLK"][0]
        enable = next_bit
        next_bit += 1
        cells[name + ".enable"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]},
        }
        gates[gated] = (pins["CLK"], enable)
        del cells[name]

    moved = 0
    for name, cell in cells.items():
        if cell["type"] not in FLOPS:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        source, enable = gates[clock]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = source
        cell["connections"]["EN"] = [enable]
        moved += 1

    # the proof clocks every flop from one global clock, so any other clock or state element stops it here
    stateful = sorted({cell["type"] for cell in cells.values()
                       if re.search(r"dff|dlatch|\$ff|\$sr|\$mem|\$aldff", cell["type"])} - {"$dff", "$dffe"})
    if stateful:
        sys.exit(f"cut: state elements of kinds {stateful} are not handled")
    clock_bit = ports[args.clock]["bits"][0]
    others = sorted(name for name, cell in cells.items()
                    if "CLK" in cell["connections"] and cell["connections"]["CLK"] != [clock_bit])
    if others:
        sys.exit(f"cut: {len(others)} cells are not clocked by {args.clock}, first {others[0]}")

    # macros are cut at their pins: read data comes in as a port, every other pin goes out
    macros = 0
    for name, cell in list(cells.items()):
        if cell["type"] != MACRO:
            continue
        for pin, bits in cell["connections"].items():
            if pin == "clk":
                continue
            direction = "input" if pin == "read_data" else "output"
            ports[f"{name}.{pin}"] = {"direction": direction, "bits": bits}
        del cells[name]
        macros += 1

    # shared registers leave the design: their value comes in, their next value goes out
    if args.share:
        apart = [re.compile(pattern) for pattern in args.apart]
        next_of = {}
        for name, cell in list(cells.items()):
            if cell["type"] not in ("$dff", "$dffe"):
                continue
            pins = cell["connections"]
            following = pins["D"]
            if cell["type"] == "$dffe":
                width = len(pins["Q"])
                following = list(range(next_bit, next_bit + width))
                next_bit += width
                cells[name + ".next"] = {
                    "hide_name": 1,
                    "type": "$mux",
                    "parameters": {"WIDTH": width},
                    "attributes": {},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": pins["Q"], "B": pins["D"], "S": pins["EN"], "Y": following},
                }
            for bit, value in zip(pins["Q"], following):
                next_of[bit] = (name, value)

        covered = set()
        shared = set()
        kept = 0
        for public in (True, False):
            for name, net in sorted(module["netnames"].items()):
                if bool(net.get("hide_name")) == public:
                    continue
                bits = [bit for bit in net["bits"] if bit in next_of and bit not in covered]
                if not bits:
                    continue
                covered.update(bits)
                if any(pattern.fullmatch(name) for pattern in apart):
                    kept += len(bits)
                    continue
                ports[f"state.{name}"] = {"direction": "input", "bits": bits}
                ports[f"next.{name}"] = {"direction": "output", "bits": [next_of[bit][1] for bit in bits]}
                shared.update(bits)
        if covered != set(next_of):
            sys.exit(f"cut: {len(set(next_of) - covered)} flop bits have no name")

        # a flop is removed whole, so it may not mix shared bits and bits kept apart
        for name in {next_of[bit][0] for bit in shared}:
            if not all(bit in shared for bit in cells[name]["connections"]["Q"]):
                sys.exit(f"cut: flop {name} holds both shared bits and bits kept apart")
            del cells[name]
        print(f"cut: {len(shared)} flop bits shared, {kept} kept apart")

    design["modules"] = {args.top: module}
    json.dump(design, open(args.output, "w"))
    print(f"cut: {len(gates)} clock gates as enables of {moved} flops, {macros} macros cut at their pins")


if __name__ == "__main__":
    main()
