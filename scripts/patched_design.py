#!/usr/bin/env python3
"""Writes the design file of a patched copy of the sources."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True, help="folder that holds the patched rtl/, tb/ and model/")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        copy = os.path.join(args.prefix, path)
        if not os.path.exists(copy):
            sys.exit(f"the patched copy has no {path}")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
