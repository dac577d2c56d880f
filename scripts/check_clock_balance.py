#!/usr/bin/env python3
"""Clock insertion and balance across the hierarchy

    scripts/check_clock_balance.py [--checkpoint NAME] [--summaries DIR]
"""
import argparse
import os
import pathlib
import statistics
import subprocess
import sys

LEVELS = ("lsu_quad", "lsu_port", "brunig_lsu")
PARTITIONS = ("lsu_quad", "lsu_port")
CORNERS = ("ss", "ff")
MAX_BALANCE_PS = 30.0
SESSION_SECONDS = 1800


def measure(level, corner, checkpoint, summary, log, slew=None):
    print(f"check_clock_balance: measuring {level} at {corner} from {checkpoint}.odb", flush=True)
    environment = dict(os.environ, LEVEL=level, LEVEL_DIR=f"build/{level}", CORNER=corner,
                       CHECKPOINT=checkpoint, SUMMARY=str(summary))
    if slew is not None:
        environment["CLOCK_SLEW"] = f"{slew:.2f}"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", "scripts/clock_latency.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    if result.returncode != 0:
        print("".join(open(log).readlines()[-10:]))
        return f"{level} {corner}: openroad exited with {result.returncode}, see {log}"
    return None


def read_summary(path):
    registers = []
    partitions = []
    slews = {}
    port = None
    unclocked = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "register" and len(words) == 2:
            registers.append(float(words[1]))
        elif words[0] == "partition" and len(words) == 4:
            partitions.append((words[1], words[2], None if words[3] == "none" else float(words[3])))
        elif words[0] == "slew" and len(words) == 3:
            slews[words[1]] = float(words[2])
        elif words[:2] == ["port", "clk"] and len(words) == 3:
            port = None if words[2] == "none" else float(words[2])
        elif words[0] == "unclocked" and len(words) == 2:
            unclocked = int(words[1])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if port is None or unclocked is None:
        raise ValueError(f"{path}: no clock port arrival or register count")
    return {"registers": registers, "partitions": partitions, "slews": slews, "port": port, "unclocked": unclocked}


def spread(values):
    return min(values), max(values), statistics.fmean(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checkpoint", default="final", help="database name of every level (default final)")
    parser.add_argument("--summaries", help="directory of earlier LEVEL_CORNER.txt summaries; nothing is measured")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.summaries or "build/checks/clock")
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    # Measure the top, then each partition with the slew at its pins
    if not args.summaries:
        for corner in CORNERS:
            top_summary = out_dir / f"brunig_lsu_{corner}.txt"
            error = measure("brunig_lsu", corner, args.checkpoint, top_summary, out_dir / f"brunig_lsu_{corner}.log")
            if error:
                failures.append(error)
                continue
            top = read_summary(top_summary)
            for level in PARTITIONS:
                slews = [top["slews"][name] for name, master, _ in top["partitions"]
                         if master == level and name in top["slews"]]
                if not slews:
                    failures.append(f"{level} {corner}: no clock slew at its pins in {top_summary}")
                    continue
                error = measure(level, corner, args.checkpoint, out_dir / f"{level}_{corner}.txt",
                                out_dir / f"{level}_{corner}.log", statistics.fmean(slews))
                if error:
                    failures.append(error)
        if failures:
            print(f"check_clock_balance: FAIL {'; '.join(failures)}")
            sys.exit(1)

    for corner in CORNERS:
        summaries = {}
        for level in LEVELS:
            path = out_dir / f"{level}_{corner}.txt"
            if not path.is_file():
                failures.append(f"no summary {path}")
                continue
            try:
                summaries[level] = read_summary(path)
            except ValueError as error:
                failures.append(str(error))
        if len(summaries) != len(LEVELS):
            continue

        # Insertion and skew within each level
        print(f"check_clock_balance: {corner.upper()}, insertion from each level's clk port (ps)")
        print(f"  {'level':12} {'registers':>9} {'min':>8} {'max':>8} {'mean':>8} {'skew':>7}")
        internal = {}
        for level in LEVELS:
            summary = summaries[level]
            if not summary["registers"]:
                failures.append(f"{level} {corner}: no registers measured")
                continue
            if summary["unclocked"]:
                failures.append(f"{level} {corner}: {summary['unclocked']} registers without a clock arrival")
            low, high, mean = spread([time - summary["port"] for time in summary["registers"]])
            internal[level] = (low, high, mean)
            print(f"  {level:12} {len(summary['registers']):9} {low:8.1f} {high:8.1f} {mean:8.1f} {high - low:7.1f}")
        if len(internal) != len(LEVELS):
            continue

        # Registers of each partition seen from the top's clk port
        top = summaries["brunig_lsu"]
        groups = {"top": (internal["brunig_lsu"][0] + top["port"], internal["brunig_lsu"][1] + top["port"],
                          internal["brunig_lsu"][2] + top["port"])}
        print(f"check_clock_balance: {corner.upper()}, registers from the top's clk port (ps)")
        print(f"  {'group':12} {'pin':>8} {'min':>8} {'max':>8} {'mean':>8}")
        print(f"  {'top':12} {'':>8} {groups['top'][0]:8.1f} {groups['top'][1]:8.1f} {groups['top'][2]:8.1f}")
        if sorted({master for _, master, _ in top["partitions"]}) != sorted(PARTITIONS):
            failures.append(f"{corner}: the top's partitions are {top['partitions']}")
        for name, master, pin in top["partitions"]:
            if pin is None:
                failures.append(f"{corner}: no clock arrival at {name}/clk")
                continue
            low, high, mean = internal[master]
            groups[name] = (pin + low, pin + high, pin + mean)
            print(f"  {name:12} {pin:8.1f} {pin + low:8.1f} {pin + high:8.1f} {pin + mean:8.1f}")

        # Balance of the groups' mean arrivals
        means = {name: group[2] for name, group in groups.items()}
        early = min(means, key=means.get)
        late = max(means, key=means.get)
        balance = means[late] - means[early]
        overall = max(group[1] for group in groups.values()) - min(group[0] for group in groups.values())
        passed = balance <= MAX_BALANCE_PS
        print(f"{'PASS' if passed else 'FAIL'} balance {corner}: mean arrivals differ by {balance:.1f} ps "
              f"({early} {means[early]:.1f}, {late} {means[late]:.1f}), limit {MAX_BALANCE_PS:.0f} ps; "
              f"every register within {overall:.1f} ps")
        if not passed:
            failures.append(f"{corner} balance {balance:.1f} ps")

    if failures:
        print(f"check_clock_balance: FAIL {'; '.join(failures)}")
        sys.exit(1)
    print(f"check_clock_balance: PASS (partitions and top within {MAX_BALANCE_PS:.0f} ps at SS and FF)")


if __name__ == "__main__":
    main()
