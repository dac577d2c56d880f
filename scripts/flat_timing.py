#!/usr/bin/env python3
"""Flat timing across the hierarchy

    scripts/flat_timing.py [--modes func,bist,shift] [--corners ss,ff] [--spef LEVEL=FILE ...]
"""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

LEVELS = ("lsu_quad", "lsu_port", "brunig_lsu")
SESSION_SECONDS = 2400
RESULT = re.compile(r"^flat_timing: (\w+) (\w+) (setup|hold): WNS (\S+) ps, TNS (\S+) ps$")


def run_session(mode, corner, files, out_dir):
    log = out_dir / f"{mode}_{corner}.log"
    environment = dict(os.environ, MODE=mode, CORNER=corner, OUT_DIR=str(out_dir), THREADS="2", **files)
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/flat_timing.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return mode, corner, status, time.time() - started, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", default="func,bist,shift")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--out", default="build/checks/flat", help="report folder")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL=FILE",
                        help="extraction of a level in place of build/LEVEL/final.spef")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    # Every input must be there before a session starts
    spef_files = {level: f"build/{level}/final.spef" for level in LEVELS}
    for item in args.spef:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            print(f"flat_timing: FAIL bad --spef {item}")
            sys.exit(1)
        spef_files[level] = path
    needed = [f"build/{level}/final.v" for level in LEVELS] + list(spef_files.values())
    needed += [f"constraints/brunig_lsu/{mode}.sdc" for mode in args.modes.split(",")]
    missing = [path for path in needed if not pathlib.Path(path).is_file()]
    if missing:
        print(f"flat_timing: FAIL missing {', '.join(missing)}")
        sys.exit(1)

    files = {f"NETLIST_{level}": f"build/{level}/final.v" for level in LEVELS}
    files.update({f"SPEF_{level}": path for level, path in spef_files.items()})

    # One corner a session, two sessions at a time
    sessions = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = []
        for mode, corner in sessions:
            print(f"flat_timing: starting {mode} at {corner}", flush=True)
            futures.append(pool.submit(run_session, mode, corner, files, out_dir))
        for future in concurrent.futures.as_completed(futures):
            mode, corner, status, seconds, log = future.result()
            lines = log.read_text().splitlines()
            found = {}
            for line in lines:
                match = RESULT.match(line)
                if match:
                    found[match.group(3)] = (float(match.group(4)), float(match.group(5)))
            for line in lines:
                if line.startswith("Error") or line.startswith("flat_timing: ") and "warning" in line:
                    print(f"  {line}")
            if status != 0:
                failures.append(f"{mode} {corner}: sta {'timed out' if status == 'time-out' else f'exited {status}'}, see {log}")
                print(f"flat_timing: {mode} {corner} FAILED after {seconds:.0f} s, last lines of {log}:")
                print("\n".join(f"  {line}" for line in lines[-5:]))
            elif set(found) != {"setup", "hold"}:
                failures.append(f"{mode} {corner}: no WNS lines in {log}")
            else:
                results[(mode, corner)] = found
                print(f"flat_timing: {mode} {corner} done in {seconds:.0f} s", flush=True)

    # Table of the results
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}")
    for mode, corner in sessions:
        if (mode, corner) not in results:
            print(f"  {mode:6} {corner:6} {'not run':>10}")
            continue
        setup, hold = results[(mode, corner)]["setup"], results[(mode, corner)]["hold"]
        print(f"  {mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:11.1f} {hold[0]:10.1f} {hold[1]:11.1f}")
        for kind in ("setup", "hold"):
            if results[(mode, corner)][kind][0] < 0:
                failures.append(f"{mode} {corner} {kind} WNS {results[(mode, corner)][kind][0]:.1f} ps")
    print(f"flat_timing: reports in {out_dir}")

    if failures:
        print(f"flat_timing: FAIL {'; '.join(failures)}")
        sys.exit(1)
    print("flat_timing: PASS (no negative slack in any mode at SS and FF)")


if __name__ == "__main__":
    main()
