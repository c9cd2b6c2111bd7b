#!/usr/bin/env python3
import argparse
import sys

from netlist import FLAVOUR, read_instances, standard_cells

LIMIT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True, help="partition netlist")
parser.add_argument("--top", required=True, help="top netlist")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

lines = []
failed = False


def result(passed, item, detail):
    global failed
    failed |= not passed
    lines.append(f"{'PASS' if passed else 'FAIL'} {item:<22} {detail}")


def count(cells):
    flavours = {"R": 0, "L": 0, "SL": 0}
    for master, _ in cells:
        flavours[FLAVOUR.search(master).group(1)] += 1
    return flavours


levels = {}
for level, path in (("dir_bank", arguments.bank), ("boyle_dir", arguments.top)):
    try:
        modules = read_instances(path)
        levels[level] = modules[level]
    except (OSError, ValueError, KeyError) as error:
        result(False, f"slvt {level}", f"cannot read {path}: {error}")

if len(levels) == 2:
    copies = sum(1 for master, _ in levels["boyle_dir"] if master == "dir_bank")
    totals = {"R": 0, "L": 0, "SL": 0}
    for level, instances in levels.items():
        flavours = count(standard_cells(instances))
        cells = sum(flavours.values())
        if cells == 0:
            result(False, f"slvt {level}", "no standard cells in the netlist")
            continue
        share = 100.0 * flavours["SL"] / cells
        detail = (f"{share:.1f}% SLVT of {cells} cells (LVT {flavours['L']}, RVT {flavours['R']}, "
                  f"SLVT {flavours['SL']}), limit {LIMIT:.0f}%")
        result(share <= LIMIT, f"slvt {level}", detail)
        weight = copies if level == "dir_bank" else 1
        for flavour in totals:
            totals[flavour] += weight * flavours[flavour]
    cells = sum(totals.values())
    if copies == 0 or cells == 0:
        result(False, "slvt both levels", f"{copies} partition instances in the top netlist")
    else:
        share = 100.0 * totals["SL"] / cells
        result(share <= LIMIT, "slvt both levels",
               f"{share:.1f}% SLVT of {cells} cells (top and {copies} partitions), limit {LIMIT:.0f}%")

lines.append(f"{'FAIL' if failed else 'PASS'} vt_share")
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
