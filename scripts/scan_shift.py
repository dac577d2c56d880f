#!/usr/bin/env python3
"""Scan shift through every chain"""
import argparse
import json
import pathlib
import random
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_models  # noqa: E402

MAX_CHAIN_FLOPS = 800
LEVELS = ("lsu_quad", "lsu_port", "brunig_lsu")
PARTITION_LEVELS = ("lsu_quad", "lsu_port")

# Top scan bits that run through a partition: instance, its level, first top bit
PARTITION_CHAINS = (
    ("u_quad0", "lsu_quad", 0),
    ("u_quad1", "lsu_quad", 8),
    ("u_quad2", "lsu_quad", 16),
    ("u_quad3", "lsu_quad", 24),
    ("u_port", "lsu_port", 32),
)
PARTITION_CHAIN_COUNT = 8

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INV\w*_ASAP7")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Tcl list reader for the chain file
def tcl_list(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return words
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while position < len(text) and depth:
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            if depth:
                raise ValueError("unbalanced braces")
            words.append(text[start:position - 1])
        else:
            word = []
            quoted = text[position] == '"'
            if quoted:
                position += 1
            while position < len(text):
                character = text[position]
                if quoted and character == '"':
                    position += 1
                    break
                if not quoted and character.isspace():
                    break
                if character == "\\" and position + 1 < len(text):
                    word.append(text[position + 1])
                    position += 2
                    continue
                word.append(character)
                position += 1
            words.append("".join(word))


def port_index(name, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", plain(name))
    if not match:
        raise ValueError(f"{name} is not a bit of {port}")
    return int(match.group(1))


def read_chains(path):
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            entry = tcl_list(line)
            if len(entry) != 3:
                raise ValueError(f"{len(entry)} fields instead of 3")
            index_in = port_index(entry[0], "scan_in")
            index_out = port_index(entry[1], "scan_out")
            names = [plain(name) for name in tcl_list(entry[2])]
        except ValueError as error:
            raise RuntimeError(f"{path}:{number}: unreadable chain entry ({error})")
        if index_in != index_out:
            fail(f"{path}:{number}: scan_in[{index_in}] ends at scan_out[{index_out}]")
        if index_in in chains:
            fail(f"{path}:{number}: chain {index_in} listed twice")
        chains[index_in] = names
    if not chains:
        raise RuntimeError(f"{path} lists no chain")
    return chains


# Netlist through Yosys, as JSON
def read_netlist(netlist, top, blackbox_netlists, work):
    script = work / "netlist.ys"
    json_path = work / "netlist.json"
    lines = [f"read_liberty -lib {path}" for path in cell_models.liberty_files()]
    lines += [f"read_verilog -sv -lib {path}" for path in cell_models.MACRO_MODELS]
    lines += [f"read_verilog -lib {path}" for path in blackbox_netlists]
    lines += [f"read_verilog {netlist}", f"hierarchy -top {top}", f"write_json {json_path}"]
    script.write_text("\n".join(lines) + "\n")
    seconds = cell_models.run(["yosys", "-q", "-s", str(script)], work / "netlist.log", 900)
    design = json.loads(json_path.read_text())
    if top not in design["modules"]:
        raise RuntimeError(f"{netlist} has no module {top}")
    print(f"scan_shift: {top}: read {netlist} in {seconds:.0f} s", flush=True)
    return design["modules"][top]


class Netlist:
    def __init__(self, module, partition_types=()):
        self.ports = module["ports"]
        self.cells = {plain(name): cell for name, cell in module["cells"].items()}
        self.partition_types = set(partition_types)
        self.input_bits = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for position, bit in enumerate(port["bits"]):
                    self.input_bits[bit] = (name, position)
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None and not cell["connections"]:
                continue
            if directions is None:
                raise RuntimeError(f"cell {name} of type {cell['type']} has no known pins")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.drivers[bit] = (name, pin, position)

    def port_bit(self, port, index):
        if port not in self.ports:
            raise RuntimeError(f"no port {port}")
        bits = self.ports[port]["bits"]
        if index >= len(bits):
            raise RuntimeError(f"{port} has no bit {index}")
        return bits[index]

    def trace(self, bit, start):
        """Walk back from a bit to an input port or a partition pin, collecting scan flops."""
        flops = []
        inversions = 0
        seen = set()
        while True:
            if not isinstance(bit, int):
                return {"error": f"{start} reaches the constant {bit}", "flops": flops}
            if bit in self.input_bits:
                name, position = self.input_bits[bit]
                return {"port": (name, position), "flops": flops, "inversions": inversions}
            if bit in seen:
                return {"error": f"{start} runs in a loop", "flops": flops}
            seen.add(bit)
            if bit not in self.drivers:
                return {"error": f"{start} reaches an undriven net", "flops": flops}
            name, pin, position = self.drivers[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if SCAN_FLOP.match(kind):
                flops.append(name)
                bit = cell["connections"]["SI"][0]
            elif BUFFER.match(kind):
                bit = cell["connections"]["A"][0]
            elif INVERTER.match(kind):
                inversions += 1
                bit = cell["connections"]["A"][0]
            elif kind in self.partition_types:
                return {"instance": (name, kind, pin, position), "flops": flops, "inversions": inversions}
            else:
                return {"error": f"{start} passes through {kind} {name}", "flops": flops}


def check_flops(netlist, chains, level):
    """Every flop on exactly one chain, each chain short enough, SE from scan_en."""
    flops = {name for name, cell in netlist.cells.items() if SEQUENTIAL.match(cell["type"])}
    plain_flops = sorted(name for name in flops if not SCAN_FLOP.match(netlist.cells[name]["type"]))
    if plain_flops:
        fail(f"{level}: {len(plain_flops)} flops without scan, first {plain_flops[0]} "
             f"({netlist.cells[plain_flops[0]]['type']})")
    placed = {}
    for index, names in sorted(chains.items()):
        if len(names) > MAX_CHAIN_FLOPS:
            fail(f"{level}: chain {index} holds {len(names)} flops, over {MAX_CHAIN_FLOPS}")
        if not names:
            fail(f"{level}: chain {index} holds no flop")
        for name in names:
            if name in placed:
                fail(f"{level}: {name} sits on chains {placed[name]} and {index}")
            placed[name] = index
            if name not in flops:
                fail(f"{level}: chain {index} lists {name}, which is not a flop of this level")
    missing = sorted(flops - set(placed))
    if missing:
        fail(f"{level}: {len(missing)} flops on no chain, first {missing[0]}")

    # SE of every scan flop comes from scan_en through buffers only
    enable_bits = set(netlist.ports.get("scan_en", {}).get("bits", []))
    good = set(enable_bits)
    wrong = []
    for name in sorted(flops):
        cell = netlist.cells[name]
        if not SCAN_FLOP.match(cell["type"]):
            continue
        bit = cell["connections"]["SE"][0]
        path = []
        while bit not in good:
            path.append(bit)
            driver = netlist.drivers.get(bit) if isinstance(bit, int) else None
            if driver is None or not BUFFER.match(netlist.cells[driver[0]]["type"]) or len(path) > 64:
                wrong.append(name)
                break
            bit = netlist.cells[driver[0]]["connections"]["A"][0]
        else:
            good.update(path)
    if wrong:
        fail(f"{level}: {len(wrong)} scan flops whose SE does not come from scan_en, first {wrong[0]}")
    print(f"scan_shift: {level}: {len(flops)} flops, {len(chains)} chains, "
          f"longest {max(len(n) for n in chains.values())}", flush=True)


def check_order(netlist, chains, level):
    """Trace each chain from scan_out back to scan_in and hold it to the chain file."""
    for index, names in sorted(chains.items()):
        start = f"{level} chain {index}"
        result = netlist.trace(netlist.port_bit("scan_out", index), start)
        if "error" in result:
            fail(f"{result['error']} after {len(result['flops'])} flops")
            continue
        if result.get("port") != ("scan_in", index):
            fail(f"{start} does not start at scan_in[{index}] but at {result.get('port') or result.get('instance')}")
            continue
        traced = list(reversed(result["flops"]))
        if traced != names:
            if len(traced) != len(names):
                fail(f"{start}: the netlist chain has {len(traced)} flops, the chain file {len(names)}")
            else:
                position = next(p for p in range(len(names)) if traced[p] != names[p])
                fail(f"{start}: flop {position} is {traced[position]} in the netlist, {names[position]} in the chain file")
        if result["inversions"]:
            print(f"scan_shift: {start} has {result['inversions']} inverters besides its flops", flush=True)


def check_partition_chains(netlist, top_bits):
    """Top scan bits of a partition enter and leave that partition on the same chain."""
    for instance, kind, first in PARTITION_CHAINS:
        if instance not in netlist.cells or netlist.cells[instance]["type"] != kind:
            fail(f"brunig_lsu: no {kind} instance {instance}")
            continue
        for chain in range(PARTITION_CHAIN_COUNT):
            index = first + chain
            top_bits.add(index)
            start = f"brunig_lsu chain {index}"
            result = netlist.trace(netlist.port_bit("scan_out", index), start)
            if "error" in result or result["flops"] or result.get("instance") != (instance, kind, "scan_out", chain):
                fail(f"{start}: scan_out[{index}] is not driven from {instance} scan_out[{chain}] "
                     f"({result.get('error') or result.get('instance') or result.get('port')})")
                continue
            bit = netlist.cells[instance]["connections"]["scan_in"][chain]
            result = netlist.trace(bit, f"{instance} scan_in[{chain}]")
            if "error" in result or result["flops"] or result.get("port") != ("scan_in", index):
                fail(f"{start}: {instance} scan_in[{chain}] does not come from scan_in[{index}] "
                     f"({result.get('error') or result.get('instance') or result.get('port')})")


# Shift simulation
def stream_for(chain, length, pattern_length):
    generator = random.Random(1000 + chain)
    pattern = [(position + chain) // 2 % 2 for position in range(pattern_length)]
    return pattern + [generator.getrandbits(1) for _ in range(length - pattern_length)]


def write_wrapper(path, top, ports, width):
    connections = []
    for name, port in ports.items():
        size = len(port["bits"])
        if name in ("clk", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name} ({name})")
        elif port["direction"] == "input":
            connections.append(f"    .{name} ({size}'d0)")
        else:
            connections.append(f"    .{name} ()")
    path.write_text(
        "module scan_dut (\n  input clk,\n  input test_mode,\n  input scan_en,\n"
        f"  input [{width - 1}:0] scan_in,\n  output [{width - 1}:0] scan_out\n);\n\n"
        f"  {top} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def simulate(level, top, netlist_files, ports, lengths, work, models):
    width = len(ports["scan_in"]["bits"])
    if len(ports["scan_out"]["bits"]) != width:
        raise RuntimeError(f"{level}: scan_in and scan_out differ in width")
    # Send 0011 and then a pseudo-random stream, each longer than the longest
    # chain by the time it has come out at scan_out.
    longest = max(lengths.values())
    cycles = 3 * longest + 64
    streams = {chain: stream_for(chain, cycles, longest + 32) for chain in range(width)}
    (work / "scan_in.txt").write_text("".join(
        "".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n" for cycle in range(cycles)))
    write_wrapper(work / "scan_dut.v", top, ports, width)

    sources = [models, cell_models.CLOCK_GATE_MODEL, *cell_models.MACRO_MODELS, *netlist_files,
               str(work / "scan_dut.v"), "tb/scan_shift_tb.sv"]
    print(f"scan_shift: {level}: compiling {len(netlist_files)} netlists for {cycles} shift cycles", flush=True)
    seconds = cell_models.run(
        ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
         f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}", *sources],
        work / "iverilog.log", 1800)
    print(f"scan_shift: {level}: compiled in {seconds:.0f} s", flush=True)
    out_path = work / "scan_out.txt"
    if out_path.exists():
        out_path.unlink()
    seconds = cell_models.run(
        ["vvp", "-n", str(work / "scan_shift.vvp"), f"+in={work / 'scan_in.txt'}", f"+out={out_path}"],
        work / "vvp.log", 3600, echo="scan_shift_tb:", label=f"scan_shift: {level}:")
    print(f"scan_shift: {level}: shifted in {seconds:.0f} s", flush=True)
    if not out_path.exists():
        raise RuntimeError(f"{level}: the bench wrote no {out_path}")
    rows = out_path.read_text().split()
    if len(rows) != cycles or any(len(row) != width for row in rows):
        raise RuntimeError(f"{level}: {out_path} has {len(rows)} rows, {cycles} expected")

    # Compare each chain once its own length has been shifted through
    for chain in range(width):
        if chain not in lengths:
            continue
        length = lengths[chain]
        seen = [row[width - 1 - chain] for row in rows]
        sent = streams[chain]
        inversion = length % 2

        def mismatches(delay, flip):
            return sum(1 for cycle in range(delay - 1, cycles)
                       if seen[cycle] != str(sent[cycle - delay + 1] ^ flip))

        wrong = mismatches(length, inversion)
        if wrong == 0:
            continue
        unknown = sum(1 for value in seen[length - 1:] if value not in "01")
        hint = ""
        for delay in range(max(1, length - 16), length + 17):
            for flip in (0, 1):
                if (delay, flip) == (length, inversion) or mismatches(delay, flip) != 0:
                    continue
                if delay == length:
                    hint = ", its output is inverted"
                else:
                    hint = f", it behaves as {delay} stages{', inverted' if flip != delay % 2 else ''}"
        fail(f"{level} chain {chain}: {wrong} of {cycles - length + 1} bits differ "
             f"({unknown} unknown) for {length} flops{hint}")
    print(f"scan_shift: {level}: compared {len(lengths)} chains", flush=True)


def run_level(level, build, work_root, models, netlist_name):
    work = work_root / level
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = build / level / netlist_name
    chain_path = build / level / "scan_chains.tcl"
    for path in (netlist_path, chain_path):
        if not path.exists():
            raise RuntimeError(f"{level}: missing {path}")
    chains = read_chains(chain_path)
    blackboxes = []
    partition_chains = {}
    if level == "brunig_lsu":
        for partition in PARTITION_LEVELS:
            partition_netlist = build / partition / netlist_name
            partition_chain_file = build / partition / "scan_chains.tcl"
            for path in (partition_netlist, partition_chain_file):
                if not path.exists():
                    raise RuntimeError(f"{level}: missing {path}")
            blackboxes.append(str(partition_netlist))
            partition_chains[partition] = read_chains(partition_chain_file)
    module = read_netlist(netlist_path, level, blackboxes, work)
    netlist = Netlist(module, PARTITION_LEVELS if level == "brunig_lsu" else ())
    check_flops(netlist, chains, level)
    check_order(netlist, chains, level)

    lengths = {index: len(names) for index, names in chains.items()}
    if level == "brunig_lsu":
        top_bits = set()
        check_partition_chains(netlist, top_bits)
        overlap = top_bits & set(chains)
        if overlap:
            fail(f"brunig_lsu: the top's chain file claims partition bits {sorted(overlap)}")
        for instance, kind, first in PARTITION_CHAINS:
            for chain, names in partition_chains[kind].items():
                lengths[first + chain] = len(names)
    width = len(netlist.ports["scan_out"]["bits"])
    unused = sorted(set(range(width)) - set(lengths))
    if unused:
        fail(f"{level}: scan_out bits {unused} belong to no chain")
    simulate(level, level, [str(netlist_path), *blackboxes], netlist.ports, lengths, work, models)


def run_case(netlist_path, chain_path, top, work_root, models):
    work = work_root / top
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chain_path)
    module = read_netlist(netlist_path, top, [], work)
    netlist = Netlist(module)
    check_flops(netlist, chains, top)
    check_order(netlist, chains, top)
    lengths = {index: len(names) for index, names in chains.items()}
    simulate(top, top, [str(netlist_path)], netlist.ports, lengths, work, models)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", default="final.v", help="netlist file name in each level's folder")
    parser.add_argument("--work", default="build/checks/sim/scan_shift")
    parser.add_argument("--case", nargs=3, metavar=("NETLIST", "CHAINS", "TOP"))
    args = parser.parse_args()
    start = time.time()
    work_root = pathlib.Path(args.work)
    try:
        models = cell_models.build(pathlib.Path(args.build) / "checks/sim/cells")
        if args.case:
            run_case(args.case[0], args.case[1], args.case[2], work_root, models)
        else:
            for level in args.levels:
                try:
                    run_level(level, pathlib.Path(args.build), work_root, models, args.netlist)
                except RuntimeError as error:
                    fail(str(error))
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    print(f"scan_shift: {time.time() - start:.0f} s", flush=True)
    if failures:
        more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
        print(f"scan_shift: FAIL {failures[0]}{more}")
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
