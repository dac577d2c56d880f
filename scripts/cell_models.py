#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells"""
import glob
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
CLOCK_GATE_MODEL = "tb/asap7_clock_gate.v"
MACRO_MODELS = ("rtl/macros/fakeregfile_64x64.sv", "rtl/macros/fakeregfile_32x46.sv")


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    lib_dir = pathlib.Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in FLAVOURS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(str(lib_dir / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if not found:
                raise RuntimeError(f"no {group} {flavour} typical Liberty in {lib_dir}")
            files.append(found[0])
        sequential = lib_dir / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib"
        if not sequential.exists():
            raise RuntimeError(f"missing {sequential}")
        files.append(str(sequential))
    return files


def physical_cells(known):
    """Empty modules for the kit's cells without signal pins (taps, fillers, decaps)."""
    lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    modules = []
    for flavour in ("R", "L", "SL"):
        lef = lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not lef.exists():
            raise RuntimeError(f"missing {lef}")
        name = None
        signal = False
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                signal = False
            elif words[:1] == ["USE"] and words[1] not in ("POWER", "GROUND"):
                signal = True
            elif name and words == ["END", name]:
                if not signal and name not in known:
                    modules.append(f"module {name}();\nendmodule\n")
                    known.add(name)
                name = None
    return modules


def run(command, log_path, timeout, echo=None, label=None):
    """Run a tool with its output in a log, showing lines that start with echo under label."""
    start = time.time()
    timer = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if echo and line.startswith(echo):
                print(f"{label or echo} {line[len(echo):].strip()}", flush=True)
        process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        raise RuntimeError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if process.returncode != 0:
        lines = pathlib.Path(log_path).read_text(errors="replace").splitlines()
        tail = [line for line in lines if "sorry:" not in line][-15:]
        raise RuntimeError(f"{command[0]} exited {process.returncode}, see {log_path}:\n" + "\n".join(tail))
    return time.time() - start


# The kit has no Verilog for its standard cells, so Yosys writes the models
# from the typical Liberty. read_liberty leaves out the clock gates, whose
# model is written by hand.
def build(work_dir):
    """Write cells.v in work_dir once, and return its path."""
    work_dir = pathlib.Path(work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    models = work_dir / "cells.v"
    libraries = liberty_files()
    inputs = libraries + [__file__]
    if models.exists() and models.stat().st_mtime > max(os.path.getmtime(path) for path in inputs):
        return str(models)

    # Write under this process's own names, so that checks run in parallel
    # can share the folder.
    temporary = work_dir / f"cells.{os.getpid()}.v"
    script = work_dir / f"cells.{os.getpid()}.ys"
    lines = [f"read_liberty -overwrite -ignore_miss_func {path}" for path in libraries]
    lines.append(f"write_verilog -noattr {temporary}")
    script.write_text("\n".join(lines) + "\n")
    seconds = run(["yosys", "-q", "-s", str(script)], work_dir / f"cells.{os.getpid()}.log", 600)
    text = temporary.read_text()
    known = set(re.findall(r"^module (\w+)\(", text, re.M))
    empty = physical_cells(known)
    temporary.write_text(text + "\n" + "".join(empty))
    os.replace(temporary, models)
    script.unlink()
    count = len(known)
    print(f"cells: {count} models from {len(libraries)} Liberty files in {seconds:.0f} s, "
          f"{len(empty)} of them empty physical cells", flush=True)
    if count < 100:
        raise RuntimeError(f"only {count} cell models in {models}")
    return str(models)


if __name__ == "__main__":
    print(build(sys.argv[1] if len(sys.argv) > 1 else "build/checks/cells"))
