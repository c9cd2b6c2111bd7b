#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
NUMBERS = ["loads", "gate_enables", "hpwl_um", "routed_um", *LAYERS, "buffers", "placement", "clock", "routing",
           "later", "rebuffer_placement", "area_um2", "remaining", "load_slew_ps", "sink_slew_ps",
           "driver_delay_ps", "net_delay_ps"]
TEXT = ["net", "keep", "driver", "driver_cell", "tree", "ports", "partition_pins", "main_layer"]
THRESHOLDS = [100, 150, 200, 288]

CLASSES = ["request link", "result link", "crossbar port", "data-array command", "owner recall",
           "register port", "scan enable tree", "test_mode tree", "scan chain", "credits and bank resets",
           "clock-gate enable", "top logic, local"]
REQUEST = {"req_valid", "req_data"}
RESULT = {"res_valid", "res_data"}
CREDIT = {"res_credit", "recall_credit", "rst_n", "req_credit", "wb_credit"}
SCAN = {"scan_in", "scan_out"}
PORT_CLASSES = [("xr", "crossbar port"), ("dac_", "data-array command"), ("orc_", "owner recall"),
                ("ahb_", "register port"), ("scan_in", "scan chain"), ("scan_out", "scan chain")]

parser = argparse.ArgumentParser()
parser.add_argument("--all", required=True, help="rows with every repair buffer, on the sign-off extraction")
parser.add_argument("--none", required=True, help="rows with no repair buffer, estimated by placement")
parser.add_argument("--placement", required=True, help="rows with the placement and clock stages' buffers only")
parser.add_argument("--rst", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL repair nets: {message}")
    sys.exit(1)


def read_rows(path, keep):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in TEXT + NUMBERS if name not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} lacks the columns {', '.join(missing)}")
            rows = {}
            for number, row in enumerate(reader, start=2):
                if None in row or any(row[name] is None for name in reader.fieldnames):
                    fail(f"{path} line {number} has {len(row)} fields, the header {len(reader.fieldnames)}")
                for name in NUMBERS:
                    try:
                        row[name] = float(row[name])
                    except ValueError:
                        fail(f"{path} line {number}: {name} is '{row[name]}', not a number")
                if row["keep"] != keep:
                    fail(f"{path} line {number} was written with REPAIR_KEEP={row['keep']}, not {keep}")
                if row["net"] in rows:
                    fail(f"{path} line {number} repeats the net {row['net']}")
                rows[row["net"]] = row
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no nets")
    return rows


def pin_names(field):
    return [name for name in field.split(",") if name]


def bank_pins(row):
    found = []
    for name in pin_names(row["partition_pins"]):
        match = re.fullmatch(r"u_bank(\d+)/(\w+)(\[\d+\])?", name)
        if not match:
            fail(f"net {row['net']}: partition pin {name} not understood")
        found.append((int(match.group(1)), match.group(2)))
    return found


def classify(row):
    if row["tree"] == "scan_en":
        return "scan enable tree", None
    if row["tree"] == "test_mode":
        return "test_mode tree", None
    pins = bank_pins(row)
    kinds = {pin for _, pin in pins}
    banks = sorted({bank for bank, _ in pins})
    if kinds & SCAN:
        return "scan chain", None
    if kinds & REQUEST:
        return "request link", banks
    if kinds & RESULT:
        return "result link", banks
    if kinds & CREDIT:
        return "credits and bank resets", None
    for port in pin_names(row["ports"]):
        for start, label in PORT_CLASSES:
            if port.startswith(start):
                return label, None
    if row["gate_enables"]:
        return "clock-gate enable", None
    return "top logic, local", None


def median(values):
    return statistics.median(values) if values else 0.0


def integer(value):
    return f"{int(round(value)):,}"


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in [headers] + rows:
        for index, value in enumerate(line):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}".rstrip())
    return lines


full = read_rows(arguments.all, "all")
bare = read_rows(arguments.none, "none")
placed = read_rows(arguments.placement, "placement")
for name, rows in (("none", bare), ("placement", placed)):
    if set(rows) != set(full):
        fail(f"the {name} rows cover {len(rows)} nets, the full rows {len(full)}, and the sets differ")
for net, row in full.items():
    stages = row["placement"] + row["clock"] + row["routing"] + row["later"]
    if stages != row["buffers"]:
        fail(f"net {net}: {int(stages)} buffers by stage but {int(row['buffers'])} in the tree")
    if row["remaining"] != row["buffers"]:
        fail(f"net {net}: {int(row['remaining'])} buffers measured of {int(row['buffers'])}")
    if bare[net]["remaining"]:
        fail(f"net {net}: {int(bare[net]['remaining'])} buffers left in the unbuffered net")
    if placed[net]["remaining"] != row["placement"] + row["clock"]:
        fail(f"net {net}: {int(placed[net]['remaining'])} buffers left, not the placement stage's")

# classes
groups = defaultdict(list)
by_bank = defaultdict(Counter)
for net, row in full.items():
    label, banks = classify(row)
    row["class"] = label
    groups[label].append(net)
    if banks is not None:
        by_bank[label][",".join(str(bank) for bank in banks) if len(banks) == 1 else "several"] += 1
for label in groups:
    if label not in CLASSES:
        fail(f"class {label} is not in the table")

headers = ["class", "nets", "buffers (placement / clock / routing / later)", "area (um2)",
           "length median / max (um)", "routed median / max (um)", "main layer", "typical driver",
           "slew with, median / worst (ps)", "slew without, median / worst (ps)",
           "delay with, median / worst (ps)", "delay without, median / worst (ps)"]
table = []
totals = Counter()
for label in CLASSES:
    nets = groups.get(label, [])
    if not nets:
        table.append([label, "0"] + [""] * 10)
        continue
    rows = [full[net] for net in nets]
    stage = {name: sum(row[name] for row in rows) for name in ("buffers", "placement", "clock", "routing", "later")}
    for name, value in stage.items():
        totals[name] += value
    totals["nets"] += len(rows)
    totals["area"] += sum(row["area_um2"] for row in rows)
    layer = Counter()
    for row in rows:
        for name in LAYERS:
            layer[name] += row[name]
    driver = Counter(re.sub(r"_ASAP7_75t_\w+$", "", row["driver_cell"]) for row in rows).most_common(1)[0][0]
    with_slew = [row["load_slew_ps"] for row in rows]
    without_slew = [bare[net]["load_slew_ps"] for net in nets]
    with_delay = [row["driver_delay_ps"] + row["net_delay_ps"] for row in rows]
    without_delay = [bare[net]["driver_delay_ps"] + bare[net]["net_delay_ps"] for net in nets]
    table.append([
        label, integer(len(rows)),
        f"{integer(stage['buffers'])} ({integer(stage['placement'])} / {integer(stage['clock'])} / "
        f"{integer(stage['routing'])} / {integer(stage['later'])})",
        f"{sum(row['area_um2'] for row in rows):.1f}",
        f"{median([row['hpwl_um'] for row in rows]):.0f} / {max(row['hpwl_um'] for row in rows):.0f}",
        f"{median([row['routed_um'] for row in rows]):.0f} / {max(row['routed_um'] for row in rows):.0f}",
        layer.most_common(1)[0][0], driver,
        f"{median(with_slew):.0f} / {max(with_slew):.0f}", f"{median(without_slew):.0f} / {max(without_slew):.0f}",
        f"{median(with_delay):.0f} / {max(with_delay):.0f}", f"{median(without_delay):.0f} / {max(without_delay):.0f}",
    ])
table.append(["total", integer(totals["nets"]),
              f"{integer(totals['buffers'])} ({integer(totals['placement'])} / {integer(totals['clock'])} / "
              f"{integer(totals['routing'])} / {integer(totals['later'])})", f"{totals['area']:.1f}"] + [""] * 8)
lines = ["Buffered nets by class", ""] + list_table(headers, table)

# links by bank
lines += ["", "Link nets by bank", ""]
banks = sorted({key for counter in by_bank.values() for key in counter}, key=lambda key: (key == "several", key))
lines += list_table(["class"] + [f"bank {key}" if key != "several" else "several" for key in banks],
                    [[label] + [str(by_bank[label][key]) for key in banks] for label in ("request link", "result link")])

# placement rebuffering under the routing stage's buffers
rebuffered = [net for net, row in full.items() if row["rebuffer_placement"]]
again = [net for net in rebuffered if full[net]["routing"]]
lines += ["", "Placement rebuffering and the routing stage", ""]
lines += list_table(["nets", "count", "rebuffer cells from placement"], [
    ["holding rebuffer cells from placement", integer(len(rebuffered)),
     integer(sum(full[net]["rebuffer_placement"] for net in rebuffered))],
    ["of those, buffered again by the routing stage", integer(len(again)),
     integer(sum(full[net]["rebuffer_placement"] for net in again))],
])

# routing-stage buffers by class, with the slew their nets had without them
routed = [net for net, row in full.items() if row["routing"]]
lines += ["", "Routing-stage buffers by class", ""]
rows = []
for label in CLASSES + ["total"]:
    nets = [net for net in routed if label == "total" or full[net]["class"] == label]
    if not nets:
        continue
    counts = []
    for limit in THRESHOLDS:
        counts.append(str(sum(1 for net in nets if placed[net]["sink_slew_ps"] > limit)))
    rows.append([label, integer(len(nets)), integer(sum(full[net]["routing"] for net in nets)),
                 f"{median([placed[net]['sink_slew_ps'] for net in nets]):.0f} / "
                 f"{max(placed[net]['sink_slew_ps'] for net in nets):.0f}"] + counts)
lines += list_table(["class", "nets", "routing-stage buffers", "slew without them, median / worst (ps)"]
                    + [f"over {limit} ps" for limit in THRESHOLDS], rows)

try:
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {arguments.rst}: {error}")

print("\n".join(lines))
print(f"PASS repair nets: {len(full)} nets, {integer(totals['buffers'])} buffers, {arguments.rst}")
