#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, relative to the project root")
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    with open(path) as file:
        design = json.load(file)

    # Point the RTL and bench files at the copy, and fail on one that it lacks
    missing = []
    for group in (design["files"], design["bench"]["files"]):
        for index, name in enumerate(group):
            copied = os.path.join(args.copy, name)
            if not os.path.isfile(copied):
                missing.append(name)
            group[index] = copied
    if missing:
        sys.exit(f"copy_design: the copy in {args.copy} lacks {', '.join(missing)}")

    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"copy_design: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {args.copy}")


if __name__ == "__main__":
    main()
