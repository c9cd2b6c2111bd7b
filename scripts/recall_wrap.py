#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="simulation log of +test=recall_count")
parser.add_argument("--status", required=True, help="exit status of the simulator")
parser.add_argument("--copy", required=True, help="name of the RTL copy, for the report")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# the bench's own bound on the count after the wrap
WRAP_LIMIT = 1 << 16

problems = []
if arguments.status != "0":
    problems.append(f"the simulator exited with status {arguments.status}")

try:
    with open(arguments.log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
except OSError as error:
    lines = []
    problems.append(f"no log: {error}")

if not any(line.startswith("summary: test recall_count,") for line in lines):
    problems.append("no summary line of test recall_count")
if any("wrap case not compiled in" in line for line in lines):
    problems.append("the bench was built without RECALL_COUNT_PRESET")

wrapped = [line for line in lines if line.startswith("recall_count: wrapped to")]
value = None
if not wrapped:
    problems.append("no line shows the wrap")
elif len(wrapped) > 1:
    problems.append(f"{len(wrapped)} wrap lines, one expected")
else:
    match = re.fullmatch(r"recall_count: wrapped to (\d+)", wrapped[0])
    if not match:
        problems.append(f"unparsed line: {wrapped[0]}")
    else:
        value = int(match.group(1))
        if value >= WRAP_LIMIT:
            problems.append(f"the count did not pass 2^32, it ended at {value}")

failures = [line for line in lines if line.startswith("BENCH FAIL")]
if failures:
    problems.append(f"{len(failures)} BENCH FAIL lines, first: {failures[0]}")
elif lines.count("BENCH PASS") != 1:
    problems.append("no BENCH PASS line")

with open(arguments.report, "w") as report:
    if problems:
        for problem in problems:
            report.write(f"FAIL recall_count wrap on {arguments.copy}: {problem}\n")
    else:
        report.write(f"PASS recall_count wrap on {arguments.copy}: the count wrapped to {value}, BENCH PASS\n")
sys.exit(1 if problems else 0)
