#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs="+", required=True, help="slow-corner Liberty files of the buffers")
parser.add_argument("--rc", nargs="+", required=True, help="layer resistance and capacitance per micron: set_layer_rc lines, or the table of scripts/layer_rc.py; a later file wins")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--layers", nargs="+", required=True, help="layer pairs, such as M6/M7, or average for the platform's signal estimate")
parser.add_argument("--slew", type=float, required=True, help="slew target at the loads, ps")
parser.add_argument("--margin", type=float, default=10.0, help="percent of the target kept in hand")
parser.add_argument("--rst", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL wire plan: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces")


class Table:
    def __init__(self, text, templates):
        template = re.match(r"\w+\s*\(\s*(\w+)\s*\)", text).group(1)
        self.slews, self.loads = templates[template]
        found = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", text)
        if found:
            self.slews = numbers(found.group(1))
        found = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", text)
        if found:
            self.loads = numbers(found.group(1))
        values = re.search(r"values\s*\((.*?)\)\s*;", text, flags=re.S).group(1)
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
        if len(rows) != len(self.slews) or any(len(row) != len(self.loads) for row in rows):
            fail("table size does not match its index")
        self.rows = rows

    def at(self, slew, load):
        def span(axis, value):
            index = max(0, min(len(axis) - 2, next((i - 1 for i, x in enumerate(axis) if x > value), len(axis) - 2)))
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        i, u = span(self.slews, slew)
        j, v = span(self.loads, load)
        r = self.rows
        return ((1 - u) * (1 - v) * r[i][j] + u * (1 - v) * r[i + 1][j] + (1 - u) * v * r[i][j + 1]
                + u * v * r[i + 1][j + 1])


def read_cells(paths, names):
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        templates = {}
        for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
            body = block(text, found.start())
            axes = [numbers(value) for value in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", body)]
            templates[found.group(1)] = axes[0], axes[1] if len(axes) > 1 else []
        for name in names:
            found = re.search(rf"cell\s*\(\s*{re.escape(name)}\s*\)", text)
            if not found:
                continue
            body = block(text, found.start())
            pin_a = block(body, re.search(r"pin\s*\(\s*A\s*\)", body).start())
            pin_y = block(body, re.search(r"pin\s*\(\s*Y\s*\)", body).start())
            tables = {}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                found_table = re.search(rf"{kind}\s*\(", pin_y)
                if not found_table:
                    fail(f"{name} has no {kind}")
                tables[kind] = Table(block(pin_y, found_table.start()), templates)
            cells[name] = {
                "area": float(re.search(r"area\s*:\s*([\d.]+)", body).group(1)),
                "input": float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_a).group(1)),
                "tables": tables,
            }
    missing = [name for name in names if name not in cells]
    if missing:
        fail(f"no Liberty cell {', '.join(missing)}")
    return cells


def read_rc(path):
    layers = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        found = re.match(r"(M\d+)\s+\d+\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if found:
            # measured on an extraction, ohm and femtofarad per micron
            layers[found.group(1)] = float(found.group(2)) / 1000, float(found.group(3))
        found = re.match(r"set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            # kilo-ohm and femtofarad per micron
            layers[found.group(1)] = float(found.group(2)), float(found.group(3))
        found = re.match(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            layers["average"] = float(found.group(1)), float(found.group(2))
    return layers


def stage(cell, resistance, capacitance, length):
    tables = cell["tables"]
    load = capacitance * length + cell["input"]
    wire = resistance * length * (capacitance * length / 2 + cell["input"])
    slew = 20.0
    for _ in range(50):
        delay = max(tables["cell_rise"].at(slew, load), tables["cell_fall"].at(slew, load))
        edge = max(tables["rise_transition"].at(slew, load), tables["fall_transition"].at(slew, load))
        arrived = math.hypot(edge, math.log(9) * wire)
        if abs(arrived - slew) < 0.01:
            break
        slew = arrived
    return delay + wire, arrived


cells = read_cells(arguments.lib, arguments.cells)
rc = {}
for path in arguments.rc:
    rc.update(read_rc(path))
aim = arguments.slew * (1 - arguments.margin / 100)
rows = []
for pair in arguments.layers:
    names = pair.split("/")
    if any(name not in rc for name in names):
        fail(f"no resistance for {pair}")
    resistance = sum(rc[name][0] for name in names) / len(names)
    capacitance = sum(rc[name][1] for name in names) / len(names)
    for name in arguments.cells:
        cell = cells[name]
        spacing = 0
        best = None
        for length in range(5, 801, 5):
            delay, slew = stage(cell, resistance, capacitance, length)
            if slew <= aim:
                spacing = length
            if best is None or delay / length < best[1]:
                best = length, delay / length
        if not spacing:
            fail(f"{name} on {pair} misses {aim:.0f} ps even at 5 um")
        delay, slew = stage(cell, resistance, capacitance, spacing)
        rows.append([pair, f"{resistance * 1000:.1f}", f"{capacitance:.3f}", name, f"{cell['input']:.2f}",
                     f"{cell['area']:.4f}", str(spacing), f"{delay:.1f}", f"{slew:.1f}", f"{delay / spacing:.2f}",
                     str(best[0]), f"{best[1]:.2f}"])

heads = ["Layers", "Ohm/um", "fF/um", "Repeater", "Input fF", "Area um2", "Spacing um", "Stage ps", "Slew ps",
         "ps/um", "Fastest um", "ps/um"]
widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
rule = "  ".join("=" * width for width in widths)
lines = [f".. generated by scripts/wire_plan.py, slew target {arguments.slew:.0f} ps less {arguments.margin:.0f}%", "",
         rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in rows]
lines += [rule, ""]
Path(arguments.rst).write_text("\n".join(lines))
print("\n".join(lines))
