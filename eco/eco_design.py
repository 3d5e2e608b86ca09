#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design.json of a patched source copy
# =============================================================================

import argparse
import json
import sys


def moved(value, copied, source):
    for path in copied:
        if value == path or value.startswith(path + "/"):
            return f"{source}/{value}"
    return value


def rewrite(node, copied, source):
    if isinstance(node, dict):
        return {key: rewrite(value, copied, source) for key, value in node.items()}
    if isinstance(node, list):
        return [rewrite(value, copied, source) for value in node]
    if isinstance(node, str):
        return moved(node, copied, source)
    return node


def main():
    parser = argparse.ArgumentParser(description="point design.json at a patched copy")
    parser.add_argument("design", help="the repository's design.json")
    parser.add_argument("source", help="folder of the copy, relative to the repository root")
    parser.add_argument("copied", nargs="+", help="folders and files held in the copy")
    args = parser.parse_args()
    with open(args.design) as f:
        design = json.load(f)
    copied = [path.rstrip("/") for path in args.copied]
    json.dump(rewrite(design, copied, args.source.rstrip("/")), sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
