#!/usr/bin/env python3
"""Design description reader

Prints the top module, or the RTL file list, of a design JSON file.
"""
import json
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("top", "files", "inc"):
        sys.exit("usage: design_files.py DESIGN_JSON top|files|inc")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    value = design.get(sys.argv[2]) or []
    print(value if isinstance(value, str) else " ".join(value))


if __name__ == "__main__":
    main()
