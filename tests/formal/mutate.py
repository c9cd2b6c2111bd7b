#!/usr/bin/env python3
import argparse
import sys

TERM = "search_index == INDEX_W'(i)"


def main():
    parser = argparse.ArgumentParser(description="write a copy of an RTL file with one expression stuck")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--term", default=TERM, help="expression text, which must occur exactly once")
    parser.add_argument("--value", default="1'b0", help="text that replaces it")
    parser.add_argument("--only-index", type=int, help="replace it only in loop iteration i == N")
    args = parser.parse_args()

    text = open(args.source).read()
    count = text.count(args.term)
    if count != 1:
        sys.exit(f"mutate: '{args.term}' occurs {count} times in {args.source}, expected once")

    if args.only_index is None:
        stuck = args.value
    else:
        stuck = f"((i == {args.only_index}) ? {args.value} : ({args.term}))"
    open(args.output, "w").write(text.replace(args.term, stuck))
    print(f"mutate: {args.source} -> {args.output}: '{args.term}' -> '{stuck}'")


if __name__ == "__main__":
    main()
