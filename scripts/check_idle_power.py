#!/usr/bin/env python3
"""Idle power against full load"""
import argparse
import concurrent.futures
import functools
import json
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

MAX_IDLE_SHARE = 0.15
MIN_ANNOTATED = 0.95
# The netlist's window opens in the same cycle as the RTL's. The idle bench
# once raised reset on the rising edge, which the RTL and the netlist runs
# ordered differently against the design's own edge, and the netlist's
# window opened a cycle early (run r22); reset now rises on the falling
# edge like every other input. Any shift means the two runs went different
# ways.
MAX_SHIFT_CYCLES = 0
TOP = "brunig_lsu"
LEVELS = ("lsu_quad", "lsu_port", TOP)
SCOPE = ("vcd_window", "bench", "dut")
OUT_DIR = pathlib.Path("build/checks/idlepower")
RUNS = {
    "workload": {"bench": "brunig_lsu_tb", "verdict": "BENCH PASS", "window": ("window_start_ns", "window_end_ns")},
    "idle": {"bench": "idle_tb", "verdict": "IDLE PASS", "window": ("idle_start_ns", "idle_end_ns")},
}
# The netlists compile for hours at the default C++ optimisation, and a few
# thousand cycles run fast enough without it. Yosys names most nets with a
# leading underscore, which Verilator leaves out of the trace unless told.
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTITOP", "--output-split", "20000", "-CFLAGS", "-O0"]
FLOAT = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class Failure(Exception):
    pass


def run(command, log, timeout):
    print(f"idle_power: {' '.join(command[:2])} ... > {log}", flush=True)
    try:
        seconds = cell_models.run(command, log, timeout)
    except RuntimeError as error:
        raise Failure(str(error))
    print(f"idle_power: done in {seconds:.0f} s", flush=True)
    return pathlib.Path(log).read_text(errors="replace")


def simulation_models(netlists):
    cells = cell_models.build(OUT_DIR / "cells")
    macros = list(cell_models.MACRO_MODELS)
    defined = set()
    for path in [cells, cell_models.CLOCK_GATE_MODEL, *macros]:
        defined.update(re.findall(r"^module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    masters = set()
    for path in netlists:
        for module in parse_netlist(path).values():
            masters.update(master for master, _, _ in module["instances"])
    missing = sorted(masters - defined - set(LEVELS))
    if missing:
        raise Failure(f"no simulation model for {', '.join(missing[:5])}")
    return [cells, cell_models.CLOCK_GATE_MODEL, *macros]


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    return path.read_text(errors="replace")


def figure(text, name, run_name):
    match = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
    if not match:
        raise Failure(f"{run_name}: the run printed no FIGURE {name}")
    return int(match.group(1))


def build(name, bench, bench_files, design_files, trace, jobs=4):
    folder = OUT_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + ["--top-module", "vcd_window", f"-DVCD_BENCH={bench}", "--Mdir", str(folder / "obj"),
                           "-o", "sim"]
    if trace:
        command += ["--trace", "--trace-underscore"]
    command += design_files + bench_files + ["scripts/vcd_window.sv"]

    # Keep a simulator that is newer than its sources and built the same way
    simulator = folder / "obj" / "sim"
    recorded = folder / "command.txt"
    sources = [*design_files, *bench_files, "scripts/vcd_window.sv"]
    if (simulator.is_file() and recorded.is_file() and recorded.read_text() == " ".join(command[2:])
            and simulator.stat().st_mtime > max(pathlib.Path(path).stat().st_mtime for path in sources)):
        print(f"idle_power: {simulator} is up to date", flush=True)
        return
    recorded.unlink(missing_ok=True)
    run(command[:2] + ["-j", str(jobs)] + command[2:], folder / "build.log", 3600)
    recorded.write_text(" ".join(command[2:]))


def simulate(name, log, plusargs, cycles=None):
    folder = OUT_DIR / name
    arguments = [str(folder / "obj" / "sim")] + plusargs
    if cycles:
        arguments += [f"+vcd={folder / 'raw.vcd'}", f"+vcd_cycles={cycles}"]
    text = run(arguments, log, 3600)
    verdict(text, name.split("_")[0], str(log))
    return text


def verdict(text, name, label):
    for word in ("BENCH FAIL", "IDLE FAIL", "%Error"):
        if word in text:
            raise Failure(f"{name}: {label} says {word}")
    if RUNS[name]["verdict"] not in text:
        raise Failure(f"{name}: {label} ends without {RUNS[name]['verdict']}")


# Windows by clock cycle
# Every bench raises window_on for the cycles it measures, and vcd_window
# reports that marker and its own dump in cycles counted from time zero.
def marker(text, name, label):
    cycles = []
    for edge, key in zip(("rose", "fell"), RUNS[name]["window"]):
        found = re.findall(rf"^vcd_window: window_on {edge} in cycle (\d+) at ({FLOAT}) ns$", text, re.M)
        if len(found) != 1:
            raise Failure(f"{name}: {label} has {len(found)} lines on window_on as it {edge}, not one")
        cycle, moment = int(found[0][0]), float(found[0][1])

        # Hold the marker to the window the bench prints, rounded to the nanosecond
        printed = figure(text, key, f"{name}: {label}")
        if abs(moment - printed) > 0.5:
            raise Failure(f"{name}: window_on {edge} at {moment:.3f} ns in {label}, away from the bench's "
                          f"{key} {printed}")
        cycles.append(cycle)
    return cycles


def align(name, rtl_text, netlist_text, labels, cycles=None):
    rtl_start, rtl_end = marker(rtl_text, name, labels[0])
    start, end = marker(netlist_text, name, labels[1])
    if end - start != rtl_end - rtl_start:
        raise Failure(f"{name}: the netlist window lasts {end - start} cycles from window_on, "
                      f"the RTL window {rtl_end - rtl_start}")
    if abs(start - rtl_start) > MAX_SHIFT_CYCLES:
        raise Failure(f"{name}: window_on rose in cycle {start} of the netlist run and {rtl_start} of the RTL run, "
                      f"more than {MAX_SHIFT_CYCLES} apart")

    # Dump of the netlist run
    opened = re.findall(rf"^vcd_window: dumping (\S+) for (\d+) cycles from cycle (\d+) at ({FLOAT}) ns$",
                        netlist_text, re.M)
    closed = re.findall(rf"^vcd_window: window closed in cycle (\d+) at ({FLOAT}) ns$", netlist_text, re.M)
    if len(opened) != 1 or len(closed) != 1:
        raise Failure(f"{name}: {labels[1]} has {len(opened)} dump openings and {len(closed)} closings, not one each")
    dumped, first = int(opened[0][1]), int(opened[0][2])
    last = int(closed[0][0])
    if first != start:
        raise Failure(f"{name}: the dump opened in cycle {first}, window_on rose in cycle {start}")
    if last - first != dumped or (cycles is not None and dumped != cycles):
        raise Failure(f"{name}: the dump ran from cycle {first} to {last} when {cycles or dumped} cycles were asked")
    if dumped > end - start:
        raise Failure(f"{name}: the dump of {dumped} cycles runs past the window of {end - start}")
    window = {"rtl_start": rtl_start, "start": start, "cycles": dumped, "length": end - start,
              "start_ns": float(opened[0][3]), "end_ns": float(closed[0][1])}
    print(f"idle_power: {name} window {dumped} of {end - start} cycles from window_on, in cycle {start} of the netlist "
          f"run and {rtl_start} of the RTL run, {window['start_ns']:.3f} to {window['end_ns']:.3f} ns", flush=True)
    return window


# Structural netlist reader
# Enough Verilog for the Yosys and OpenROAD netlists: declarations and named
# port connections of constants, bits, vectors and concatenations. Assigns
# make no pins, so they are skipped.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


def tokens(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if base == 0:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(character * base if character in "xz?" else format(int(character, 16), f"0{base}b")
                       for character in digits)
    width = int(size) if size else len(bits)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (fill * width + bits)[-width:]
    return [("", "x" if bit in "xz?" else bit) for bit in bits]


class Statement:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise Failure(f"{self.path}: expected '{expected}' but read '{item[1]}' in "
                          f"{' '.join(text for _, text in self.items[:12])} ...")
        self.position += 1
        return item

    def expression(self, ranges):
        kind, text = self.take()
        if kind == "const":
            return constant_bits(text)
        if kind == "num" and self.peek()[1] == "{":
            count = int(text)
            self.take("{")
            bits = self.expression(ranges)
            self.take("}")
            return bits * count
        if text == "{":
            bits = []
            while True:
                bits += self.expression(ranges)
                if self.take()[1] == "}":
                    return bits
        if kind != "id":
            raise Failure(f"{self.path}: cannot read a connection at '{text}'")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
        elif text in ranges:
            high, low = ranges[text]
        else:
            return [(text, None)]
        step = -1 if high >= low else 1
        return [(text, index) for index in range(high, low + step, step)]


@functools.lru_cache(maxsize=None)
def parse_netlist(path):
    modules = {}
    module = None
    items = []
    for item in tokens(path):
        items.append(item)
        if item[1] not in (";", "endmodule"):
            continue
        statement = Statement(items, path)
        items = []
        first = statement.peek()[1]
        if first == "endmodule":
            module = None
            continue
        if first == "module":
            statement.take()
            module = {"ports": [], "ranges": {}, "instances": []}
            modules[statement.take()[1]] = module
            continue
        if module is None:
            raise Failure(f"{path}: statement outside a module: {first}")
        if first in DECLARATIONS:
            direction = statement.take()[1]
            while statement.peek()[1] in DECLARATIONS or statement.peek()[1] in ("signed",):
                statement.take()
            bounds = None
            if statement.peek()[1] == "[":
                statement.take("[")
                high = int(statement.take()[1])
                statement.take(":")
                low = int(statement.take()[1])
                statement.take("]")
                bounds = (high, low)
            while statement.peek()[1] not in (";", "end"):
                kind, name = statement.take()
                if kind == "id":
                    if bounds:
                        module["ranges"][name] = bounds
                    if direction in ("input", "output", "inout"):
                        module["ports"].append(name)
            continue
        if first == "assign":
            continue
        master = statement.take()[1]
        if statement.peek()[1] == "#":
            depth = 0
            while True:
                symbol = statement.take()[1]
                depth += symbol == "("
                depth -= symbol == ")"
                if symbol == ")" and depth == 0:
                    break
        name = statement.take()[1]
        statement.take("(")
        connections = {}
        while statement.peek()[1] == ".":
            statement.take(".")
            pin = statement.take()[1]
            statement.take("(")
            connections[pin] = [] if statement.peek()[1] == ")" else statement.expression(module["ranges"])
            statement.take(")")
            if statement.peek()[1] == ",":
                statement.take(",")
        statement.take(")")
        statement.take(";")
        module["instances"].append((master, name, connections))
    return modules


# Pin activity in the VCD
# Verilator inlines the cell models and traces nets, not cell pins, while
# OpenSTA takes activity only from leaf pins. The header is written afresh
# with every cell pin listed under the code of its net, and vector bits that
# reach a pin get codes of their own.
def read_header(path):
    variables = {}
    stack = []
    header = []
    with open(path, "rb") as source:
        for raw in source:
            line = raw.decode(errors="replace")
            header.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width = int(words[2])
                bounds = None
                if len(words) > 6:
                    match = re.match(r"\[(\d+)(?::(\d+))?\]$", words[5])
                    if not match:
                        raise Failure(f"{path}: cannot read the range in {line.strip()}")
                    high = int(match.group(1))
                    bounds = (high, int(match.group(2)) if match.group(2) else high)
                variables.setdefault("/".join(stack), {})[words[4]] = (words[3], width, bounds)
            elif words[0] == "$enddefinitions":
                return header, variables
    raise Failure(f"{path} has no $enddefinitions")


def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def annotate(raw, annotated, netlists, window, clock):
    started = time.time()
    header, variables = read_header(raw)
    modules = {}
    for path in netlists.values():
        modules.update(parse_netlist(path))
    codes = {code for scope in variables.values() for code, _, _ in scope.values()}
    serial = 0

    def new_code():
        nonlocal serial
        while True:
            serial += 1
            number, code = serial, ""
            while number:
                number, digit = divmod(number, 94)
                code += chr(33 + digit)
            if code not in codes:
                codes.add(code)
                return code

    constants = {value: new_code() for value in "01x"}
    used = set()
    splits = {}
    counts = {"pins": 0, "unconnected": 0, "missing": 0}
    missing = []

    def bit_code(scope, net, index):
        if net == "":
            used.add(constants[index])
            return constants[index]
        found = scope.get(net if index is None else f"{net}[{index}]")
        if found and found[2] is None:
            used.add(found[0])
            return found[0]
        vector = scope.get(net)
        if vector is None or vector[2] is None:
            return None
        code, width, (high, low) = vector
        bit = low if index is None else index
        position = high - bit if high >= low else bit - high
        if not 0 <= position < width:
            return None
        entry = splits.setdefault(code, {"width": width, "bits": {}})
        if position not in entry["bits"]:
            entry["bits"][position] = new_code()
        return entry["bits"][position]

    lines = []
    top_scope = variables.get("/".join(SCOPE))
    if top_scope is None:
        raise Failure(f"{raw} has no scope {'/'.join(SCOPE)}")

    # Top ports keep their own variables
    for port in modules[TOP]["ports"]:
        if port not in top_scope:
            raise Failure(f"{raw} has no top port {port}")
        code, width, bounds = top_scope[port]
        used.add(code)
        suffix = f" [{bounds[0]}:{bounds[1]}]" if bounds and width > 1 else ""
        lines.append(f"$var wire {width} {code} {port}{suffix} $end\n")

    # Cell pins of every level
    def walk(module_name, scope_path):
        scope = variables.get("/".join(scope_path), {})
        for master, name, connections in modules[module_name]["instances"]:
            if master in modules:
                lines.append(f"$scope module {sta_name(name)} $end\n")
                walk(master, scope_path + (name,))
                lines.append("$upscope $end\n")
                continue
            pins = []
            for pin, bits in connections.items():
                if not bits:
                    counts["unconnected"] += 1
                for offset, (net, index) in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    counts["pins"] += 1
                    code = bit_code(scope, net, index)
                    if code is None:
                        counts["missing"] += 1
                        if len(missing) < 10:
                            missing.append(f"{'/'.join(scope_path[len(SCOPE):] + (name, pin_name))} on "
                                           f"{net}{'' if index is None else f'[{index}]'}")
                        continue
                    pins.append(f"$var wire 1 {code} {pin_name} $end\n")
            if pins:
                lines.append(f"$scope module {sta_name(name)} $end\n")
                lines.extend(pins)
                lines.append("$upscope $end\n")

    walk(TOP, SCOPE)
    print(f"idle_power: {counts['pins']} connected cell pins, {counts['unconnected']} left open, "
          f"{counts['missing']} on nets missing from the trace, "
          f"{sum(len(entry['bits']) for entry in splits.values())} vector bits split out", flush=True)
    for entry in missing:
        print(f"idle_power:   missing {entry}")

    # Header, then the value changes inside the window
    match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", "".join(header))
    if not match:
        raise Failure(f"{raw} has no timescale")
    unit = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
    end = round(window[1] / unit)
    previous = {code: ["?"] * entry["width"] for code, entry in splits.items()}
    clock_code = top_scope[clock["port"]][0]
    clock_edges = 0
    clock_value = None
    with open(raw, "rb") as source, open(annotated, "wb") as target:
        target.write(f"$timescale {match.group(1)}{match.group(2)} $end\n".encode())
        for name in SCOPE:
            target.write(f"$scope module {name} $end\n".encode())
        target.write("".join(lines).encode())
        for value, code in constants.items():
            target.write(f"$var wire 1 {code} const_{value} $end\n".encode())
        target.write(b"$upscope $end\n" * len(SCOPE) + b"$enddefinitions $end\n")
        for raw_line in source:
            if raw_line.startswith(b"$enddefinitions"):
                break
        last = None
        for raw_line in source:
            first = raw_line[:1]
            if first == b"#":
                moment = int(raw_line[1:])
                if moment > end:
                    break
                target.write(raw_line)
                if last is None:
                    target.write("".join(f"{value}{code}\n" for value, code in constants.items()).encode())
                last = moment
            elif first in b"01xzXZ" and first:
                code = raw_line[1:].strip().decode()
                if code in used:
                    target.write(raw_line)
                if code == clock_code:
                    clock_edges += clock_value is not None and first != clock_value
                    clock_value = first
            elif first in (b"b", b"B"):
                value, code = raw_line[1:].decode().split()
                if code in used:
                    target.write(raw_line)
                if code in splits:
                    entry = splits[code]
                    width = entry["width"]
                    value = value.lower()
                    value = ((value[0] if value[0] in "xz" else "0") * width + value)[-width:]
                    old = previous[code]
                    changes = [f"{value[position]}{bit}\n" for position, bit in entry["bits"].items()
                               if value[position] != old[position]]
                    previous[code] = value
                    target.write("".join(changes).encode())
            elif first == b"$":
                target.write(raw_line)
        if last is None:
            raise Failure(f"{raw} holds no value changes")
        if last < end:
            target.write(f"#{end}\n".encode())

    # OpenSTA takes the ungated clock's activity from the SDC rather than the
    # VCD, so the simulated clock must toggle at the constrained rate.
    expected = 2 * (window[1] - window[0]) / clock["period_ns"]
    print(f"idle_power: {clock['port']} toggles {clock_edges} times in the window, {expected:.0f} at its period",
          flush=True)
    if abs(clock_edges - expected) > 2:
        raise Failure(f"{clock['port']} toggles {clock_edges} times in the window, not {expected:.0f}")
    print(f"idle_power: wrote {annotated} ({annotated.stat().st_size / 1e6:.0f} MB) in {time.time() - started:.0f} s",
          flush=True)
    return counts


def power_figures(folder, run_name):
    print(f"idle_power: {run_name} reads {folder}/{run_name}_power.txt, _macros.txt, _annotation.txt and "
          f"_clock_pins.txt", flush=True)
    total = None
    for line in read(folder / f"{run_name}_power.txt").splitlines():
        match = re.match(rf"^Total\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})", line)
        if match:
            total = [float(value) for value in match.groups()]
    if total is None:
        raise Failure(f"no Total line in {folder / f'{run_name}_power.txt'}")
    macro = [0.0] * 4
    rows = 0
    for line in read(folder / f"{run_name}_macros.txt").splitlines():
        match = re.match(rf"^\s*({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+({FLOAT})\s+(\S+)\s*$", line)
        if match:
            values = [float(value) for value in match.groups()[:4]]
            macro = [a + b for a, b in zip(macro, values)]
            rows += 1
    if rows != 24:
        raise Failure(f"{rows} register-file rows in {folder / f'{run_name}_macros.txt'}, expected 24")
    annotation = read(folder / f"{run_name}_annotation.txt")
    clocks = re.search(r"^clock_pins (\d+) vcd (\d+) clock (\d+) other (\d+)$",
                       read(folder / f"{run_name}_clock_pins.txt"), re.M)
    if not clocks:
        raise Failure(f"no clock pin count in {folder / f'{run_name}_clock_pins.txt'}")
    return total, macro, annotation, [int(count) for count in clocks.groups()]


def measure(args):
    # Inputs of the routed hierarchy
    netlists = {level: f"build/{level}/{args.stage}.v" for level in LEVELS}
    spefs = {level: f"build/{level}/final.spef" for level in LEVELS} if args.stage == "final" else {}
    needed = list(netlists.values()) + list(spefs.values())
    missing = [path for path in needed if not pathlib.Path(path).is_file()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")
    print(f"idle_power: {args.stage} netlists {', '.join(netlists.values())}", flush=True)
    print(f"idle_power: parasitics {', '.join(spefs.values()) if spefs else 'none'}", flush=True)
    (OUT_DIR / "stage.txt").unlink(missing_ok=True)
    design = json.loads(pathlib.Path("design.json").read_text())
    models = simulation_models(netlists.values())
    benches = {"workload": design["bench"]["files"], "idle": ["tb/idle_tb.sv"]}
    plusargs = {"workload": ["+test=workload"], "idle": [f"+idle_cycles={args.idle_cycles}"]}
    rtl = design["files"] + models[1:]
    gates = ["rtl/lsu_pkg.sv"] + models + list(netlists.values())

    # Windows of the RTL runs
    rtl_texts = {}
    cycles = {}
    for name, settings in RUNS.items():
        print(f"idle_power: {name} runs {settings['bench']} {' '.join(plusargs[name])} on RTL", flush=True)
        build(f"{name}_rtl", settings["bench"], benches[name], rtl, False)
        text = rtl_texts[name] = simulate(f"{name}_rtl", OUT_DIR / f"{name}_rtl.log", plusargs[name])
        first, last = marker(text, name, f"{name}_rtl.log")
        cycles[name] = last - first
        if name == "workload" and args.workload_cycles:
            cycles[name] = min(cycles[name], args.workload_cycles)
        print(f"idle_power: {name} window in RTL from cycle {first} to {last}, dumping {cycles[name]} cycles "
              f"of the netlist run", flush=True)

    # Build the netlist simulations side by side on four cores
    vcds = {name: OUT_DIR / f"{name}_{args.stage}.vcd" for name in RUNS}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
        jobs = [pool.submit(build, f"{name}_{args.stage}", RUNS[name]["bench"], benches[name], gates, True,
                            4 // len(RUNS)) for name in RUNS]
        for job in jobs:
            job.result()

    # Activity of the netlist in each window
    results = {}
    windows = {}
    for name, settings in RUNS.items():
        folder = OUT_DIR / f"{name}_{args.stage}"
        vcd = vcds[name]
        log = OUT_DIR / f"{name}_netlist.log"
        print(f"idle_power: {name} runs {settings['bench']} {' '.join(plusargs[name])} on the {args.stage} "
              f"netlists", flush=True)
        text = simulate(f"{name}_{args.stage}", log, plusargs[name], cycles[name])
        window = windows[name] = align(name, rtl_texts[name], text, (f"{name}_rtl.log", log.name), cycles[name])
        annotate(folder / "raw.vcd", vcd, netlists, (window["start_ns"], window["end_ns"]), design["clocks"][0])
        (folder / "raw.vcd").unlink()

        # Power at TT
        environment = {"OUT_DIR": str(OUT_DIR), "RUN": name, "VCD": str(vcd), "SCOPE": "/".join(SCOPE),
                       **{f"NETLIST_{level}": path for level, path in netlists.items()},
                       **{f"SPEF_{level}": path for level, path in spefs.items()}}
        command = ["env", *[f"{key}={value}" for key, value in environment.items()],
                   "sta", "-no_init", "-no_splash", "-exit", "scripts/idle_power.tcl"]
        print(f"idle_power: {name} power at TT from {vcd}", flush=True)
        text = run(command, OUT_DIR / f"{name}_sta.log", 3600)
        for line in text.splitlines():
            if line.startswith(("idle_power:", "Annotated")):
                print(f"  {line}")
        if spefs:
            report = OUT_DIR / f"{name}_parasitics.txt"
            text = read(report)
            found = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
            loaded = re.search(r"^loaded_unannotated (\d+)$", text, re.M)
            if len(found) != 2 or not loaded:
                raise Failure(f"no parasitic annotation summary in {report}")
            print(f"  {name}: {', '.join(f'{count} {kind}' for count, kind in found)} drivers, "
                  f"{loaded.group(1)} of them with loads")
            if int(loaded.group(1)) or int(found[1][0]):
                raise Failure(f"{name}: loaded drivers without extracted parasitics, see {report}")
        results[name] = power_figures(OUT_DIR, name)
    (OUT_DIR / "stage.txt").write_text(f"{args.stage}\n")
    return windows, results


def judge(windows, results):
    # Standard-cell power of both runs
    print(f"  {'run':9} {'total mW':>10} {'macros mW':>10} {'cells mW':>10} {'leakage mW':>11}")
    cells = {}
    for name, (total, macro, annotation, clocks) in results.items():
        cells[name] = total[3] - macro[3]
        print(f"  {name:9} {1e3 * total[3]:10.3f} {1e3 * macro[3]:10.3f} {1e3 * cells[name]:10.3f} "
              f"{1e3 * (total[2] - macro[2]):11.3f}")
    for name, (total, macro, annotation, clocks) in results.items():
        counts = re.findall(r"^(\w+)\s+(\d+)\s*$", annotation, re.M)
        pins = sum(int(count) for _, count in counts)
        from_vcd = sum(int(count) for origin, count in counts if origin == "vcd")
        print(f"  {name} pin activity from: {', '.join(f'{origin} {count}' for origin, count in counts)}")
        print(f"  {name} register clock pins: {clocks[0]}, {clocks[1]} from the VCD, {clocks[2]} on the ungated "
              f"clock, {clocks[3]} other")
        if pins == 0 or from_vcd < MIN_ANNOTATED * pins:
            raise Failure(f"{name}: {from_vcd} of {pins} pins have simulated activity, "
                          f"below {100 * MIN_ANNOTATED:.0f}%")
        if clocks[0] == 0 or clocks[3] > 0:
            raise Failure(f"{name}: {clocks[3]} of {clocks[0]} register clock pins lack simulated activity")
    if cells["workload"] <= 0:
        raise Failure("no standard-cell power in the workload run")
    share = cells["idle"] / cells["workload"]
    print(f"{'PASS' if share <= MAX_IDLE_SHARE else 'FAIL'} idle share: {100 * share:.1f}% of the workload's "
          f"standard-cell power ({1e3 * cells['idle']:.3f} of {1e3 * cells['workload']:.3f} mW, windows of "
          f"{windows['idle']['cycles']} and {windows['workload']['cycles']} cycles), limit {100 * MAX_IDLE_SHARE:.0f}%")
    return share


def main():
    parser = argparse.ArgumentParser(description="Idle power against full load")
    parser.add_argument("--stage", default="final", choices=("final", "synth"),
                        help="synth tries the flow on the synthesized netlists, without parasitics, and fails")
    parser.add_argument("--workload-cycles", type=int, help="shorten the workload window")
    parser.add_argument("--idle-cycles", type=int, default=1000)
    parser.add_argument("--reports", help="judge earlier run logs and power reports in this folder; nothing is run")
    args = parser.parse_args()
    OUT_DIR.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        if args.reports:
            folder = pathlib.Path(args.reports)
            print(f"idle_power: judging the logs and reports in {folder}, nothing is run", flush=True)
            windows = {}
            for name in RUNS:
                labels = (f"{name}_rtl.log", f"{name}_netlist.log")
                texts = [read(folder / label) for label in labels]
                for text, label in zip(texts, labels):
                    verdict(text, name, label)
                windows[name] = align(name, *texts, labels)
            results = {name: power_figures(folder, name) for name in RUNS}
            stage = folder / "stage.txt"
            if stage.is_file():
                args.stage = stage.read_text().strip()
        else:
            windows, results = measure(args)
        share = judge(windows, results)
        if args.stage != "final":
            raise Failure(f"figures from the {args.stage} netlists without parasitics are a trial only")
        if share > MAX_IDLE_SHARE:
            raise Failure(f"idle at {100 * share:.1f}% of full load")
    except Failure as failure:
        print(f"idle_power: FAIL {failure} ({time.time() - started:.0f} s)")
        sys.exit(1)
    print(f"idle_power: PASS (idle at {100 * share:.1f}% of full load, {time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
