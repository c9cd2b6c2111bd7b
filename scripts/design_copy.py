"""A design file whose source paths point into a patched copy of the project."""

import argparse
import json
from pathlib import Path


def moved(path, root):
    return str(Path(root) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of the copy")
    parser.add_argument("--root", required=True, help="the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["inc"] = [moved(path, args.root) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path, args.root) for path in bench["files"]]
    bench["inc"] = [moved(path, args.root) for path in bench.get("inc", [])]
    bench["data"] = [moved(path, args.root) for path in bench.get("data", [])]
    for key in ("spec", "model"):
        design[key] = moved(design[key], args.root)
    design["flow"]["sdc"] = [moved(path, args.root) for path in design["flow"]["sdc"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
