#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="read the verdict of a bounded check and an induction from an ABC log")
    parser.add_argument("log")
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    args = parser.parse_args()

    text = open(args.log).read()
    statuses = [int(value) for value in re.findall(r"^Status = (-?\d+)", text, re.M)]
    clean = re.search(r"^No output asserted in (\d+) frames", text, re.M)
    failed = re.search(r"^Output (\d+) of miter .* was asserted in frame (\d+)", text, re.M)
    frames = [int(value) for value in re.findall(r"^Frame +(\d+) :", text, re.M)]
    proved = re.search(r"^Networks are equivalent", text, re.M)
    exit_code = re.search(r"^formal: exit (\d+)", text, re.M)

    if not exit_code or exit_code.group(1) != "0":
        verdict = "undecided: the prover did not end normally"
        ok = False
    elif failed:
        verdict = f"different: the designs part in cycle {failed.group(2)} from reset"
        ok = args.expect == "different"
    elif clean and proved and len(statuses) == 2 and statuses[1] == 1 and frames:
        depth = frames[-1] + 1
        base = int(clean.group(1))
        if base <= depth:
            verdict = f"undecided: the bounded check covers {base} cycles, fewer than the induction's {depth + 1}"
            ok = False
        else:
            verdict = f"equivalent: no difference in {base} cycles from reset, and {depth}-step induction holds"
            ok = args.expect == "equivalent"
    else:
        verdict = "undecided: the log holds no complete verdict"
        ok = False

    print(("PASS " if ok else "FAIL ") + verdict + f" (expected {args.expect})")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
