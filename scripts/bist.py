#!/usr/bin/env python3
"""Memory BIST in RTL and netlist simulation"""
import argparse
import json
import os
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

TOP = "brunig_lsu"
PARTITIONS = ("lsu_quad", "lsu_port")
PACKAGE = "rtl/lsu_pkg.sv"
MAX_BIST_CYCLES = 5000
MACROS = 24
BENCH_TOP = "brunig_lsu_tb.dut"
THREADS = os.environ.get("THREADS", "4")

# register addresses as the bench prints them, {stop, offset}
TOP_BIST_RESULT = 0x203
QUAD_BIST = 0x011
PORT_BIST = 0x101

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def macro_name(number):
    if number < 16:
        return f"quad {number // 4} element {number % 4} buffer"
    bank, half = divmod(number - 16, 2)
    return f"bank {bank} staging macro {half}"


def macro_instance(number):
    if number < 16:
        quad, element = divmod(number, 4)
        pair, side = divmod(element, 2)
        return f"u_quad{quad}.g_pair[{pair}].u_pair.g_buffer[{side}].u_buffer.u_macro"
    bank, half = divmod(number - 16, 2)
    return f"u_port.g_bank[{bank}].u_staging.g_macro[{half}].u_sram.u_macro"


def macro_number(instance):
    for number in range(MACROS):
        if macro_instance(number) == instance:
            return number
    raise RuntimeError(f"no macro instance {instance}, "
                       f"the names run from {macro_instance(0)} to {macro_instance(MACROS - 1)}")


def stuck_consequences(expected, accepted):
    """Starts of the bench errors that a stuck bit in the expected macros explains."""
    allowed = []
    for reply in accepted:
        allowed.append(f"BIST reply {reply:08x}, the model expects")
        allowed.append(f"register {TOP_BIST_RESULT:03x} reads {reply:08x},")
    for quad in range(4):
        bits = sum(1 << number % 4 for number in expected if number // 4 == quad)
        if bits:
            allowed.append(f"register {QUAD_BIST + 64 * quad:03x} reads {bits:08x},")
    bits = sum(1 << number - 16 for number in expected if number >= 16)
    if bits:
        allowed.append(f"register {PORT_BIST:03x} reads {bits:08x},")
    allowed += [f"element {number} " for number in expected if number < 16]
    return tuple(allowed)


def sources_for(view, build, models, macro_models):
    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design["bench"]["files"]
    support = [cell_models.CLOCK_GATE_MODEL, *macro_models]
    if view == "rtl":
        return design["files"] + support + bench
    netlists = []
    for level in (TOP, *PARTITIONS):
        path = build / level / f"{view}.v"
        if not path.exists():
            raise RuntimeError(f"missing {path}")
        netlists.append(str(path))
    return [PACKAGE, models, *support, *netlists, *bench]


def simulate(view, sources, work, plusargs, expected):
    work.mkdir(parents=True, exist_ok=True)
    # A gate-level build takes minutes at -O1 and the run only seconds, so
    # the C++ is compiled without optimisation.
    print(f"bist: {view}: building the bench with Verilator from {len(sources)} files", flush=True)
    seconds = cell_models.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN",
         "--x-initial", "unique", "--x-assign", "unique", "--output-split", "5000",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--Mdir", str(work / "obj"), "--top-module", "brunig_lsu_tb", "-o", "bench", "-j", THREADS,
         "-Irtl", "-Itb", *sources],
        work / "verilator.log", 3600)
    print(f"bist: {view}: built in {seconds:.0f} s", flush=True)

    # random start, as after power-up
    log = work / "bench.log"
    seconds = cell_models.run(
        [str(work / "obj" / "bench"), "+verilator+rand+reset+2", "+verilator+seed+7", "+test=bist", "+period_ns=1",
         *plusargs],
        log, 1800)
    print(f"bist: {view}: ran +test=bist in {seconds:.0f} s", flush=True)
    text = log.read_text(errors="replace")
    replies = [int(value, 16) for value in re.findall(r"^\[\d+\] BIST reply ([0-9a-fA-Fxz]{8})$", text, re.M)
               if "x" not in value.lower()]
    cycles = [int(value) for value in re.findall(r"^FIGURE bist_cycles (-?\d+)", text, re.M)]
    starts = len(re.findall(r"BIST start", text))
    if starts == 0:
        fail(f"{view}: the bench started no BIST, see {log}")
    accepted = []
    for run, (reply, count) in enumerate(zip(replies, cycles), 1):
        failed = [number for number in range(MACROS) if reply >> (8 + number) & 1]
        state = "done" if reply & 1 else "not done"
        verdict = "fail" if reply & 2 else "pass"
        print(f"bist: {view}: run {run}: reply {reply:08x}, {state}, {verdict}, {count} cycles, "
              f"{MACROS - len(failed)} of {MACROS} macros pass", flush=True)
        if not reply & 1:
            fail(f"{view}: BIST run {run} replied without its done bit ({reply:08x})")
        for number in failed:
            print(f"bist: {view}: run {run}: macro {number} fails, {macro_instance(number)} ({macro_name(number)})",
                  flush=True)
        if expected is not None:
            reported = ", ".join(macro_instance(number) for number in failed) or "no macro"
            wanted = ", ".join(macro_instance(number) for number in expected)
            if failed == expected and reply & 2:
                accepted.append(reply)
                print(f"bist: {view}: run {run}: reports exactly the expected {wanted}", flush=True)
            else:
                fail(f"{view}: BIST run {run} reports {reported} ({reply:08x}), expected exactly {wanted}")
        elif reply & 2 or failed:
            numbers = ", ".join(str(number) for number in failed) or "none named"
            fail(f"{view}: BIST run {run} reports a failure ({reply:08x}) of {len(failed)} macros: {numbers}")
        if count > MAX_BIST_CYCLES or count < 0:
            fail(f"{view}: BIST run {run} took {count} cycles, over {MAX_BIST_CYCLES}")
    if len(replies) != starts or len(cycles) != starts:
        fail(f"{view}: {starts} BIST runs, {len(replies)} readable replies and {len(cycles)} cycle counts, see {log}")
    errors = re.findall(r"^ERROR .*$", text, re.M)

    # The bench expects a clean BIST, so with a stuck macro it also flags the
    # reply, the fail registers and the traffic through that macro. Only
    # errors that the expected macros explain are let through.
    if expected is not None:
        allowed = stuck_consequences(expected, accepted)
        others = [line for line in errors if not re.sub(r"^ERROR cycle \d+: ", "", line).startswith(allowed)]
        print(f"bist: {view}: {len(errors) - len(others)} of {len(errors)} bench errors come from the expected macros",
              flush=True)
        if "BENCH PASS" not in text and "BENCH FAIL" not in text:
            fail(f"{view}: the bench did not finish, see {log}")
        elif others:
            fail(f"{view}: the bench failed with {len(others)} other errors, first: {others[0]}")
    elif "BENCH PASS" not in text:
        first = errors[0] if errors else "no BENCH PASS line"
        fail(f"{view}: the bench failed with {len(errors)} errors, first: {first}")


def main():
    parser = argparse.ArgumentParser(description="Memory BIST in RTL and netlist simulation")
    parser.add_argument("--views", nargs="+", default=["rtl", "synth", "final"], choices=["rtl", "synth", "final"])
    parser.add_argument("--macro-model", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--stuck-macro", metavar="INSTANCE",
                        help="macro instance under the top that gets the stuck bit, for example "
                             "u_quad2.g_pair[1].u_pair.g_buffer[0].u_buffer.u_macro")
    parser.add_argument("--expect-fail", action="append", metavar="INSTANCE",
                        help="pass only if every BIST run reports exactly these macro instances")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/sim/bist")
    args = parser.parse_args()
    if args.stuck_macro and args.views != ["rtl"]:
        parser.error("--stuck-macro names RTL instances, so it needs --views rtl")
    start = time.time()
    work_root = pathlib.Path(args.work)
    try:
        macro_models = list(cell_models.MACRO_MODELS)
        for entry in args.macro_model:
            name, path = entry.split("=", 1)
            matches = [model for model in macro_models if pathlib.Path(model).stem == name]
            if not matches:
                raise RuntimeError(f"no macro model named {name}")
            macro_models[macro_models.index(matches[0])] = path
            print(f"bist: {path} stands in for the {name} model", flush=True)

        plusargs = []
        if args.stuck_macro:
            macro_number(args.stuck_macro)
            plusargs.append(f"+stuck_macro={BENCH_TOP}.{args.stuck_macro}")
            print(f"bist: stuck bit in {args.stuck_macro} only", flush=True)
        expected = None
        if args.expect_fail:
            expected = sorted({macro_number(instance) for instance in args.expect_fail})
            print(f"bist: every BIST run must report exactly {', '.join(args.expect_fail)}", flush=True)

        models = None
        if set(args.views) - {"rtl"}:
            models = cell_models.build(pathlib.Path(args.build) / "checks/sim/cells")
        for view in args.views:
            try:
                simulate(view, sources_for(view, pathlib.Path(args.build), models, macro_models), work_root / view,
                         plusargs, expected)
            except RuntimeError as error:
                fail(f"{view}: {error}")
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    print(f"bist: {time.time() - start:.0f} s", flush=True)
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"bist: FAIL {failures[0]}{more}")
        sys.exit(1)
    print("bist: PASS")


if __name__ == "__main__":
    main()
