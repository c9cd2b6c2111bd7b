#!/usr/bin/env python3
import argparse
import bisect
import re
from pathlib import Path

HCLK_PERIOD = 5000

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="name of the netlist under test, for the report")
parser.add_argument("--runs", nargs="+", required=True, help="CORNER/PHASE.log files of the timed runs")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

trial_line = re.compile(
    r"^trial (\w+) reset offset (-?\d+) ps at (\d+) ps: access (\w+) after \d+, next (\w+) after \d+, "
    r"flops (agree|disagree (.*))$")
summary_line = re.compile(r"^summary (\w+) offsets (-?\d+) to (-?\d+) by (\d+) ps: (\d+) trials")
verdict_line = re.compile(r"^reset_edge (\w+): (\d+) passed, (\d+) failed$")
status_line = re.compile(r"^exit status (\d+)$")


def spans(offsets, step):
    """Offsets in runs of one step, as text."""
    if not offsets:
        return "none"
    offsets = sorted(offsets)
    parts = []
    start = previous = offsets[0]
    for offset in offsets[1:] + [None]:
        if offset is not None and offset - previous <= step:
            previous = offset
            continue
        parts.append(f"{start}" if start == previous else f"{start} to {previous}")
        if offset is not None:
            start = previous = offset
    return ", ".join(parts) + " ps"


def port_violations(path, trials):
    """Trials whose reset edge is followed by a timing-check violation on a flop of the port."""
    times = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 4:
            raise SystemExit(f"{path}: unparsed line: {line}")
        if ".u_register_port." in fields[1]:
            times.append(int(fields[0]))
    times.sort()
    hit = set()
    for offset, reset_time in trials:
        index = bisect.bisect_left(times, reset_time)
        if index < len(times) and times[index] < reset_time + 3 * HCLK_PERIOD:
            hit.add(offset)
    return hit


lines = []
failed_runs = 0
for run in arguments.runs:
    path = Path(run)
    corner = path.parent.name
    name = f"reset_edge {arguments.top} {corner} {path.stem}"
    text = path.read_text().splitlines() if path.exists() else []
    summary = next((summary_line.match(line) for line in text if summary_line.match(line)), None)
    verdict = next((verdict_line.match(line) for line in text if verdict_line.match(line)), None)
    status = next((status_line.match(line) for line in text if status_line.match(line)), None)
    if not (summary and verdict and status):
        lines.append(f"FAIL {name}: no verdict in {path}, the run did not finish")
        failed_runs += 1
        continue
    step = int(summary.group(4))
    trials = []
    disagree = []
    first_hang = []
    next_hang = []
    next_error = []
    okay = []
    kinds = {}
    for line in text:
        match = trial_line.match(line)
        if not match:
            continue
        offset = int(match.group(2))
        trials.append((offset, int(match.group(3))))
        if match.group(4) == "HANG":
            first_hang.append(offset)
        if match.group(4) == "OKAY":
            okay.append(offset)
        if match.group(5) == "HANG":
            next_hang.append(offset)
        if match.group(5) == "ERROR":
            next_error.append(offset)
        if match.group(7):
            disagree.append(offset)
            kind = re.sub(r"^after edge (\d+): ", r"edge \1, ", match.group(7))
            kinds.setdefault(kind, []).append(offset)
    count = int(summary.group(5))
    passed = int(verdict.group(2))
    if len(trials) != count:
        lines.append(f"FAIL {name}: {len(trials)} trial lines for {count} trials in {path}")
        failed_runs += 1
        continue
    failed = count - passed
    if (failed == 0) != (status.group(1) == "0"):
        lines.append(f"FAIL {name}: exit status {status.group(1)} with {failed} failed trials")
        failed_runs += 1
        continue
    checks = path.with_suffix(".tchk")
    if not checks.exists():
        lines.append(f"FAIL {name}: no timing-check report {checks}")
        failed_runs += 1
        continue
    violated = port_violations(checks, trials)
    verdict_word = "PASS" if failed == 0 else "FAIL"
    failed_runs += failed != 0
    lines.append(f"{verdict_word} {name}: {count} trials, offsets {summary.group(2)} to {summary.group(3)} "
                 f"by {step} ps, {failed} failed")
    lines.append(f"     flops disagree: {len(disagree)} ({spans(disagree, step)})")
    for kind, offsets in sorted(kinds.items(), key=lambda item: min(item[1])):
        lines.append(f"       {kind}: {len(offsets)} ({spans(offsets, step)})")
    lines.append(f"     access OKAY: {len(okay)} ({spans(okay, step)})")
    lines.append(f"     access hangs: {len(first_hang)} ({spans(first_hang, step)})")
    lines.append(f"     next access hangs: {len(next_hang)} ({spans(next_hang, step)})")
    lines.append(f"     next access errors: {len(next_error)} ({spans(next_error, step)})")
    lines.append(f"     timing-check violation on a port flop: {len(violated)} trials ({spans(list(violated), step)})")

Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
raise SystemExit(1 if failed_runs else 0)
