#!/usr/bin/env python3
"""Threshold-voltage mix

    scripts/check_vt_mix.py [--netlist LEVEL=FILE ...]
"""
import argparse
import collections
import pathlib
import re
import sys

MAX_SLVT_SHARE = 0.35
LEVELS = ("lsu_quad", "lsu_port", "brunig_lsu")
PARTITIONS = ("lsu_quad", "lsu_port")
MACROS = ("fakeregfile_64x64", "fakeregfile_32x46")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count_masters(path):
    masters = collections.Counter()
    unknown = collections.Counter()
    modules = 0
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("module "):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if CELL.search(master) or master in MACROS or master in PARTITIONS:
            masters[master] += 1
        else:
            unknown[master] += 1
    return modules, masters, unknown


def flavour_counts(masters):
    flavours = collections.Counter()
    for master, count in masters.items():
        match = CELL.search(master)
        if match:
            flavours[match.group(1)] += count
    return flavours


def share_text(flavours):
    total = sum(flavours.values())
    parts = ", ".join(f"{name} {flavours[name]}" for name in ("R", "L", "SL", "SRAM") if flavours[name])
    return total, f"{flavours['SL']} SLVT of {total} cells ({100 * flavours['SL'] / max(total, 1):.1f}%; {parts})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="netlist of a level in place of build/LEVEL/final.v")
    args = parser.parse_args()

    paths = {level: pathlib.Path(f"build/{level}/final.v") for level in LEVELS}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            print(f"check_vt_mix: FAIL bad --netlist {item}")
            sys.exit(1)
        paths[level] = pathlib.Path(path)

    failures = []
    per_level = {}

    # Count each level's own cells
    for level in LEVELS:
        path = paths[level]
        if not path.is_file():
            failures.append(f"{level}: no netlist {path}")
            print(f"check_vt_mix: {level}: no netlist at {path}")
            continue
        print(f"check_vt_mix: reading {path}")
        modules, masters, unknown = count_masters(path)
        if modules != 1:
            failures.append(f"{level}: {modules} modules in {path}, expected one flat module")
        if unknown:
            failures.append(f"{level}: unknown masters {sorted(unknown)[:5]}")
        flavours = flavour_counts(masters)
        total, text = share_text(flavours)
        per_level[level] = (masters, flavours)
        if total == 0:
            failures.append(f"{level}: no standard cells in {path}")
            continue
        share = flavours["SL"] / total
        print(f"{'PASS' if share <= MAX_SLVT_SHARE else 'FAIL'} {level}: {text}")
        if share > MAX_SLVT_SHARE:
            failures.append(f"{level} SLVT {100 * share:.1f}%")

    # Count the whole hierarchy, each partition once per instance
    if len(per_level) == len(LEVELS):
        top_masters, top_flavours = per_level["brunig_lsu"]
        hierarchy = collections.Counter(top_flavours)
        for partition in PARTITIONS:
            copies = top_masters[partition]
            if copies == 0:
                failures.append(f"the top instantiates no {partition}")
            print(f"check_vt_mix: {copies} instances of {partition}")
            for flavour, count in per_level[partition][1].items():
                hierarchy[flavour] += copies * count
        cells, text = share_text(hierarchy)
        share = hierarchy["SL"] / max(cells, 1)
        print(f"{'PASS' if share <= MAX_SLVT_SHARE else 'FAIL'} hierarchy: {text}")
        if share > MAX_SLVT_SHARE:
            failures.append(f"hierarchy SLVT {100 * share:.1f}%")

    if failures:
        print(f"check_vt_mix: FAIL {'; '.join(failures)}")
        sys.exit(1)
    print(f"check_vt_mix: PASS (limit {100 * MAX_SLVT_SHARE:.0f}% SLVT at every level)")


if __name__ == "__main__":
    main()
