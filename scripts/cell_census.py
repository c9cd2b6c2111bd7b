#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import FLAVOUR, PHYSICAL, read_instances, read_sizes

FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
HOLD = re.compile(r"(eco\d_)?hold\d+")
SPLIT = re.compile(r"(.*)_split\d+")
PORT_BUFFER = re.compile(r"(input|output)\d+")
REPAIR = re.compile(r"(rebuffer|load_slew|max_length|fanout|max_cap|split|wire)\d+")
REPEATER = re.compile(r"repeater_u_bank\d+_\d+_\d+")
PAD = re.compile(r"_pad\d+_\d+$")
TREE_MASTER = re.compile(r"^(BUF|INV|CKINV)")

parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, nargs="+",
                    help="synthesized netlists of the top (the release's and an ECO's, whose names the layout mixes)")
parser.add_argument("--final", required=True, help="final netlist of the top")
parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs")
parser.add_argument("--def", dest="layout", help="final DEF, for the physical-only cells left out of the netlist")
parser.add_argument("--top", default="boyle_dir")
parser.add_argument("--test-ports", nargs="+", default=["scan_en", "test_mode"])
parser.add_argument("--rst", required=True)
parser.add_argument("--csv", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL cell census: {message}")
    sys.exit(1)


def module_text(path, top):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, flags=re.S | re.M)
    if not match:
        fail(f"{path} holds no complete module {top} (no endmodule, so it may be truncated)")
    return match.group(1)


def instances_of(path, top):
    body = module_text(path, top)
    try:
        instances = read_instances(path)[top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")

    # a second count straight from the text catches statements that the reader skipped
    starts = len(re.findall(r"^\s*\w+_ASAP7_75t_(?:R|L|SL)\s+(?:\\\S+|\w+)\s*\(", body, flags=re.M))
    cells = sum(1 for master, _ in instances if FLAVOUR.search(master))
    if starts != cells:
        fail(f"{path}: {starts} cell statements in the text but {cells} instances read")
    return body, instances


def buffer_pins(body):
    pins = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or not TREE_MASTER.match(match.group(1)):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)", match.group(3)))
        if "A" in connections and "Y" in connections:
            pins[match.group(2)] = (connections["A"], connections["Y"])
    return pins


def tree_from(port, pins):
    loads = defaultdict(list)
    for name, (source, output) in pins.items():
        loads[source].append((name, output))
    reached = set()
    nets = [port]
    while nets:
        for name, output in loads[nets.pop()]:
            if name not in reached:
                reached.add(name)
                nets.append(output)
    return reached


def prefix(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name.lstrip("\\"))
    return match.group(0) if match else name


def family(master):
    return re.sub(r"x\w*_ASAP7_75t_(R|L|SL)$", "", master)


# inputs
if not arguments.lef:
    fail("no cell LEF given")
try:
    sizes = read_sizes(arguments.lef)
except (OSError, UnicodeDecodeError, ValueError) as error:
    fail(f"cannot read the cell LEFs: {error}")
synthesized_names = set()
for path in arguments.synth:
    _, synthesized = instances_of(path, arguments.top)
    if not synthesized:
        fail(f"{path} has no instances")
    synthesized_names |= {name for _, name in synthesized}
body, final = instances_of(arguments.final, arguments.top)

# design repair names the test trees' buffers like any others, so the trees are traced from their ports
pins = buffer_pins(body)
for port in arguments.test_ports:
    if not re.search(rf"^\s*input\s+(\[[^]]*\]\s*)?{re.escape(port)}\s*;", body, flags=re.M):
        fail(f"{arguments.final} has no input port {port}")
trees = {port: tree_from(port, pins) for port in arguments.test_ports}

# classes
CLASSES = [
    ("logic", "synthesized logic", "name in the synthesized netlist, not a flop"),
    ("scan", "synthesized scan flops", "name in the synthesized netlist, master SDF*"),
    ("flop", "synthesized plain flops", "name in the synthesized netlist, master DFF*, ASYNC_DFF*, DHL*, DLL*"),
    ("trunk", "clock trunk and pads", "name clock_*, placed by the clock stage itself"),
    ("cts", "clock tree builder", "name clkbuf_*"),
    ("gates", "clock gate copies", "master ICG*, name of a synthesized gate and _split<digits>"),
    ("ports", "port buffers", "name input<digits> or output<digits>"),
    ("hold", "hold buffers", "name hold<digits>, eco1_hold<digits> or eco2_hold<digits>"),
    ("repeaters", "planned repeaters", "name repeater_<bank>_<net>_<stage>, placed by the wire plan"),
    ("eco", "ECO cells", "name eco1_* or eco2_*, copied from the patched synthesis or added by an ECO stage"),
] + [
    (f"tree {port}", f"{port} buffer tree", f"added buffer or inverter driven from the {port} port through buffers and inverters")
    for port in arguments.test_ports
] + [
    ("repair", "timing and design repair", "name rebuffer, load_slew, max_length, fanout, max_cap, split "
     "or wire and digits"),
    ("tie", "tie cells split per load", "master TIEHI or TIELO, name not in the synthesized netlist"),
    ("physical", "physical-only cells", "master TAPCELL, FILLER or DECAP"),
    ("other", "other", "none of the above"),
]


def origin(master, name):
    bare = name.lstrip("\\")
    if PHYSICAL.match(master):
        return "physical"
    if name in synthesized_names:
        if SCAN_FLOP.match(master):
            return "scan"
        return "flop" if FLOP.match(master) else "logic"
    if bare.startswith("clock_"):
        return "trunk"
    if bare.startswith("clkbuf_"):
        return "cts"
    if master.startswith("ICG") and SPLIT.fullmatch(name) and SPLIT.fullmatch(name).group(1) in synthesized_names:
        return "gates"
    if PORT_BUFFER.fullmatch(bare):
        return "ports"
    if HOLD.fullmatch(bare):
        return "hold"
    if re.match(r"eco\d_", bare):
        return "eco"
    if REPEATER.fullmatch(bare):
        return "repeaters"
    for port, tree in trees.items():
        if name in tree:
            return f"tree {port}"
    if REPAIR.fullmatch(bare):
        return "repair"
    if master.startswith("TIE"):
        return "tie"
    return "other"


counts = Counter()
areas = Counter()
details = defaultdict(Counter)
excluded = Counter()
unknown = set()
for master, name in final:
    if not FLAVOUR.search(master) and not PHYSICAL.match(master):
        excluded[master] += 1
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    kind = origin(master, name)
    counts[kind] += 1
    areas[kind] += sizes[master]
    if kind in ("scan", "flop", "tie"):
        details[kind][family(master)] += 1
    elif kind == "trunk":
        details[kind]["pad" if PAD.search(name) else "trunk"] += 1
    elif kind != "logic":
        details[kind][prefix(name)] += 1
    if kind == "other":
        print(f"other: {name} ({master})")
if unknown:
    fail(f"no LEF size for {', '.join(sorted(unknown)[:5])}")

# totals
total = len(final) - sum(excluded.values())
total_area = sum(sizes[master] for master, _ in final if master not in excluded)
row_count = sum(counts[key] for key, _, _ in CLASSES)
row_area = sum(areas[key] for key, _, _ in CLASSES)
if row_count != total or abs(row_area - total_area) > 1e-6 * max(total_area, 1.0):
    fail(f"rows hold {row_count} cells of {row_area:.1f} um2, the netlist {total} cells of {total_area:.1f} um2")
if total == 0:
    fail(f"{arguments.final} has no standard cells")

# layout cells left out of the netlist
layout = Counter()
layout_area = 0.0
if arguments.layout:
    inside = False
    finished = False
    try:
        with open(arguments.layout) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    finished = True
                    break
                elif inside and len(words) >= 3 and words[0] == "-" and PHYSICAL.match(words[2]):
                    if words[2] not in sizes:
                        fail(f"no LEF size for {words[2]}")
                    layout[PHYSICAL.match(words[2]).group(1)] += 1
                    layout_area += sizes[words[2]]
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {arguments.layout}: {error}")
    if not finished:
        fail(f"{arguments.layout} has no complete COMPONENTS section")

# tables
rows = []
for key, label, rule in CLASSES:
    if key == "physical" and not counts[key]:
        names = "none in the netlist, which is written without taps, fill and decap"
    elif key == "logic":
        names = ""
    else:
        names = ", ".join(f"{name} {count}" for name, count in details[key].most_common())
    rows.append({
        "class": label,
        "count": counts[key],
        "area_um2": f"{areas[key]:.2f}",
        "count_share_pct": f"{100.0 * counts[key] / total:.2f}",
        "area_share_pct": f"{100.0 * areas[key] / total_area:.2f}",
        "recognised_by": rule,
        "names": names,
    })
rows.append({"class": "total", "count": total, "area_um2": f"{total_area:.2f}", "count_share_pct": "100.00",
             "area_share_pct": "100.00", "recognised_by": "", "names": ""})

try:
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    headers = ["class", "cells", "area (um2)", "cells (%)", "area (%)", "names or masters"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, header in enumerate(headers):
        lines.append(f"   {'*' if index == 0 else ' '} - {header}")
    for row in rows:
        values = [row["class"], row["count"], row["area_um2"], row["count_share_pct"], row["area_share_pct"], row["names"]]
        for index, value in enumerate(values):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}".rstrip())
    if excluded:
        lines += ["", "Left out as partitions or macros: "
                  + ", ".join(f"{count} {master}" for master, count in sorted(excluded.items())) + "."]
    if arguments.layout:
        lines += ["", f"The layout adds {sum(layout.values())} physical-only cells of {layout_area:.2f} um2 "
                  f"({', '.join(f'{name} {count}' for name, count in layout.most_common())}), "
                  "which the netlist leaves out."]
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write the tables: {error}")

width = max(len(row["class"]) for row in rows)
for row in rows:
    print(f"{row['class']:<{width}} {row['count']:>7} {row['area_um2']:>12} {row['count_share_pct']:>7}% "
          f"{row['area_share_pct']:>7}%  {row['names']}")
print(f"PASS cell census: {total} cells of {total_area:.2f} um2 in {arguments.final}, "
      f"{counts['other']} unclassified, {arguments.rst}")
