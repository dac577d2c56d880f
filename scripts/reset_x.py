#!/usr/bin/env python3
"""Four-state reset simulation"""
import argparse
import json
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TOP = "brunig_lsu"
PARTITIONS = ("lsu_quad", "lsu_port")
BENCH = "tb/reset_x_tb.sv"
PACKAGE = "rtl/lsu_pkg.sv"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def rtl_sources(replacements):
    design = json.loads(pathlib.Path("design.json").read_text())
    files = []
    for path in design["files"]:
        files.append(replacements.pop(path, path))
    if replacements:
        raise RuntimeError(f"no RTL file {', '.join(replacements)} in design.json")
    return files + list(cell_models.MACRO_MODELS) + [cell_models.CLOCK_GATE_MODEL]


def netlist_sources(view, build, models):
    files = []
    for level in (TOP, *PARTITIONS):
        path = build / level / f"{view}.v"
        if not path.exists():
            raise RuntimeError(f"missing {path}")
        files.append(str(path))
    return [PACKAGE, models, cell_models.CLOCK_GATE_MODEL, *cell_models.MACRO_MODELS, *files]


def simulate(view, sources, work):
    work.mkdir(parents=True, exist_ok=True)
    print(f"reset_x: {view}: compiling {len(sources)} files", flush=True)
    seconds = cell_models.run(
        ["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb", "-I", "rtl", *sources, BENCH],
        work / "iverilog.log", 1800)
    print(f"reset_x: {view}: compiled in {seconds:.0f} s", flush=True)
    seconds = cell_models.run(["vvp", "-n", str(work / "reset_x.vvp")], work / "vvp.log", 3600,
                              echo="reset_x_tb:", label=f"reset_x: {view}:")
    lines = (work / "vvp.log").read_text(errors="replace").splitlines()
    print(f"reset_x: {view}: simulated in {seconds:.0f} s", flush=True)
    bench_lines = [line for line in lines if line.startswith("reset_x_tb:")]
    if not bench_lines or bench_lines[-1] not in ("reset_x_tb: PASS", "reset_x_tb: FAIL"):
        fail(f"{view}: the bench ended without a verdict, see {work / 'vvp.log'}")
    elif bench_lines[-1] == "reset_x_tb: FAIL":
        first = next((line for line in bench_lines if re.match(r"reset_x_tb: FAIL .", line)), "")
        fail(f"{view}: {first[len('reset_x_tb: FAIL '):] or 'see ' + str(work / 'vvp.log')}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation")
    parser.add_argument("--views", nargs="+", default=["rtl", "synth", "final"], choices=["rtl", "synth", "final"])
    parser.add_argument("--replace", action="append", default=[], metavar="RTL_FILE=VARIANT")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/sim/reset_x")
    args = parser.parse_args()
    start = time.time()
    work_root = pathlib.Path(args.work)
    build = pathlib.Path(args.build)
    try:
        replacements = dict(entry.split("=", 1) for entry in args.replace)
        for original, variant in replacements.items():
            print(f"reset_x: rtl: {variant} stands in for {original}", flush=True)
        models = None
        if set(args.views) - {"rtl"}:
            models = cell_models.build(build / "checks/sim/cells")
        for view in args.views:
            try:
                if view == "rtl":
                    sources = [PACKAGE] + [path for path in rtl_sources(dict(replacements)) if path != PACKAGE]
                else:
                    sources = netlist_sources(view, build, models)
                simulate(view, sources, work_root / view)
            except RuntimeError as error:
                fail(f"{view}: {error}")
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    print(f"reset_x: {time.time() - start:.0f} s", flush=True)
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"reset_x: FAIL {failures[0]}{more}")
        sys.exit(1)
    print("reset_x: PASS")


if __name__ == "__main__":
    main()
