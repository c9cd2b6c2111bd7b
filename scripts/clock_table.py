#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--corners", nargs=2, required=True, help="arrival CSV of the slow and the fast corner")
parser.add_argument("--csv", required=True, help="joined table")
parser.add_argument("--rst", required=True, help="summary by instance")
arguments = parser.parse_args()

KEY = ("clock", "kind", "level", "group")
rows = {}
corners = []
for path in arguments.corners:
    try:
        with open(path) as handle:
            entries = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"FAIL clock table: {error}")
    if not entries:
        sys.exit(f"FAIL clock table: {path} is empty")
    corner = entries[0]["corner"]
    corners.append(corner)
    for entry in entries:
        key = tuple(entry[name] for name in KEY)
        row = rows.setdefault(key, {name: entry[name] for name in KEY} | {"count": entry["count"]})
        for figure in ("min", "max", "mean"):
            row[f"{corner}_{figure}_ps"] = entry[f"{figure}_ps"]

missing = [key for key, row in rows.items() if any(f"{corner}_mean_ps" not in row for corner in corners)]
if missing:
    sys.exit(f"FAIL clock table: {len(missing)} sinks at one corner only, first {missing[0]}")

order = {"port": 0, "flops": 1, "sram": 2}


def level_order(level):
    return (0, 0) if level == "top" else (1, int(level.removeprefix("u_bank")))


fields = list(KEY) + ["count"] + [f"{corner}_{figure}_ps" for corner in corners for figure in ("min", "max", "mean")]
ordered = sorted(rows.values(), key=lambda row: (row["clock"], level_order(row["level"]), order[row["kind"]], row["group"]))
with open(arguments.csv, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields)
    writer.writeheader()
    writer.writerows(ordered)

# one line for each instance and kind of sink
summary = defaultdict(lambda: {"count": 0} | {corner: [float("inf"), float("-inf"), 0.0] for corner in corners})
for row in ordered:
    entry = summary[(row["clock"], row["level"], row["kind"])]
    count = int(row["count"])
    entry["count"] += count
    for corner in corners:
        figures = entry[corner]
        figures[0] = min(figures[0], float(row[f"{corner}_min_ps"]))
        figures[1] = max(figures[1], float(row[f"{corner}_max_ps"]))
        figures[2] += count * float(row[f"{corner}_mean_ps"])

lines = [".. list-table::", "   :header-rows: 1", "", "   * - clock", "     - instance", "     - sinks", "     - count"]
for corner in corners:
    lines += [f"     - {corner.upper()} min, max, mean (ps)"]
for (clock, level, kind), entry in sorted(summary.items(), key=lambda item: (item[0][0], level_order(item[0][1]), order[item[0][2]])):
    lines += [f"   * - ``{clock}``", f"     - {level}", f"     - {kind}", f"     - {entry['count']}"]
    for corner in corners:
        low, high, total = entry[corner]
        lines += [f"     - {low:.0f}, {high:.0f}, {total / entry['count']:.0f}"]
with open(arguments.rst, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"PASS clock table: {len(ordered)} rows at {' and '.join(corners)}, {arguments.csv}")
