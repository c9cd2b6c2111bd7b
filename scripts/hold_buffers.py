#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import read_instances, read_sizes, standard_cells

LIMIT = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True, help="partition netlist")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
parser.add_argument("--pattern", default=r"(eco\d_)?hold\d+",
                    help="names that hold repair and the ECO stages give their delay cells")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
failed = False


def result(passed, item, detail):
    global failed
    failed |= not passed
    lines.append(f"{'PASS' if passed else 'FAIL'} {item:<22} {detail}")


pattern = re.compile(arguments.pattern + "$")
try:
    sizes = read_sizes(arguments.lef)
except OSError as error:
    sizes = {}
    result(False, "hold cell sizes", str(error))

levels = {}
for level, path in (("dir_bank", arguments.bank), ("boyle_dir", arguments.top)):
    try:
        levels[level] = read_instances(path)[level]
    except (OSError, ValueError, KeyError) as error:
        result(False, f"hold {level}", f"cannot read {path}: {error}")

if len(levels) == 2 and sizes:
    copies = sum(1 for master, _ in levels["boyle_dir"] if master == "dir_bank")
    total_area = 0.0
    total_hold = 0.0
    for level, instances in levels.items():
        cells = standard_cells(instances)
        unknown = sorted({master for master, _ in cells if master not in sizes})
        if unknown:
            result(False, f"hold {level}", f"no LEF size for {', '.join(unknown[:3])}")
            continue
        area = sum(sizes[master] for master, _ in cells)
        hold = [(master, name) for master, name in cells if pattern.match(name.lstrip("\\"))]
        hold_area = sum(sizes[master] for master, _ in hold)
        if area == 0:
            result(False, f"hold {level}", "no standard cells in the netlist")
            continue
        share = 100.0 * hold_area / area
        result(share < LIMIT, f"hold {level}",
               f"{share:.2f}% of cell area, {len(hold)} buffers of {hold_area:.1f} um2 in {area:.1f} um2, "
               f"limit under {LIMIT:.0f}%")
        weight = copies if level == "dir_bank" else 1
        total_area += weight * area
        total_hold += weight * hold_area
    if copies == 0 or total_area == 0:
        result(False, "hold both levels", f"{copies} partition instances in the top netlist")
    else:
        share = 100.0 * total_hold / total_area
        result(share < LIMIT, "hold both levels",
               f"{share:.2f}% of {total_area:.0f} um2 (top and {copies} partitions), limit under {LIMIT:.0f}%")

lines.append(f"{'FAIL' if failed else 'PASS'} hold_buffers")
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
