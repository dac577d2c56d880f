#!/usr/bin/env python3
"""Floorplan and scan check

Holds a placed level and its flow settings to the floorplan and scan
targets of the specification: utilisation, top channels, keep-outs at
macros, pin sides, macro orientation, scan chains and routing layers.
Prints each rule with PASS or FAIL and exits non-zero on any failure.

    scripts/check_floorplan.py LEVEL [--settings FILE] [--layout FILE | --odb FILE] [--routed]

The layout is read from the level's placed database through
`openroad -python`, or from a layout report written by an earlier run.
With --routed the routed database (default LEVEL_DIR/final.odb) is held
to the measured utilisation and the top's channels only.
"""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

# Targets of the specification
UTILISATION = 0.54
UTILISATION_TOLERANCE = 0.03
ROUTED_TOLERANCE = 0.02
MAX_CHANNEL_UM = 10.0
MAX_CHAIN_FLOPS = 800
PARTITION_CHAINS = 8
TOP_LAYER = {"lsu_quad": "M6", "lsu_port": "M6", "brunig_lsu": "M7"}
PARTITIONS = ("lsu_quad", "lsu_port")
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}


# Layout dump, run inside openroad -python
def dump_layout(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / units, shape.yMin() / units, shape.xMax() / units, shape.yMax() / units]

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            location = inst.getLocation()
            macros.append({
                "name": inst.getName(), "master": inst.getMaster().getName(), "orient": inst.getOrient(),
                "bbox": box(inst.getBBox()), "origin": [location[0], location[1]],
                "status": inst.getPlacementStatus()})

    # Cells that intrude on a macro's halo, counted per macro later
    halo_cells = []
    macro_boxes = [m["bbox"] for m in macros]
    used = 0
    taps = 0
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
        if master.getName().startswith("TAPCELL"):
            taps += master.getWidth() * master.getHeight()
        if master.isBlock():
            continue
        cell = box(inst.getBBox())
        for macro in macro_boxes:
            gap = max(macro[0] - cell[2], cell[0] - macro[2], macro[1] - cell[3], cell[1] - macro[3])
            if gap < 1.0:
                halo_cells.append([inst.getName(), gap, macro])
        if master.getName().startswith("SDF"):
            si = inst.findITerm("SI").getNet()
            driver = None
            if si is not None:
                for term in si.getITerms():
                    if term.isOutputSignal():
                        driver = term.getInst().getName()
                for term in si.getBTerms():
                    if term.getIoType() == "INPUT":
                        driver = "port:" + term.getName()
            flops[inst.getName()] = {"si": driver}

    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                pins.append({"name": term.getName(), "layer": shape.getTechLayer().getName(), "bbox": box(shape)})

    supply_layers = set()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())

    # Scan chains from each scan input port through SI
    chains = []
    by_driver = {}
    for name, flop in flops.items():
        by_driver.setdefault(flop["si"], []).append(name)
    for term in block.getBTerms():
        if term.getName().startswith("scan_in"):
            length = 0
            current = "port:" + term.getName()
            seen = set()
            while current in by_driver and len(by_driver[current]) == 1 and current not in seen:
                seen.add(current)
                current = by_driver[current][0]
                length += 1
            chains.append({"port": term.getName(), "flops": length})

    core = block.getCoreArea()
    layout = {
        "level": block.getName(), "die": box(block.getDieArea()), "core": box(core),
        "grid": database.getTech().getManufacturingGrid() / units,
        "macros": macros,
        "blockages": [{"bbox": box(b.getBBox()), "soft": b.isSoft()} for b in block.getBlockages()],
        "pins": pins, "halo_cells": halo_cells,
        "used_um2": used / units / units, "tap_um2": taps / units / units, "core_um2": core.dx() * core.dy() / units / units,
        "scan_flops": len(flops), "self_looped": sum(1 for n, f in flops.items() if f["si"] == n),
        "chains": chains, "supply_layers": sorted(supply_layers)}
    pathlib.Path(out_path).write_text(json.dumps(layout))


# Settings
def read_settings(path):
    """Plain `set NAME VALUE` lines of a settings file; expr values are evaluated."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, text = match.groups()
        expression = re.fullmatch(r"\[expr \{(.+)\}\]", text)
        if expression and re.fullmatch(r"[\d.\s+\-*/()]+", expression.group(1)):
            values[name] = eval(expression.group(1))
        elif re.fullmatch(r"-?[\d.]+", text):
            values[name] = float(text)
        elif text.startswith("{") and text.endswith("}"):
            values[name] = text[1:-1].split()
        else:
            values[name] = text
    return values


def read_sizing(path):
    sizing = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            sizing[key] = float(value)
    return sizing


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def layer_number(name):
    return int(name[1:])


# Expected pin sides
def expected_side(level, name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    bus, index = match.group(1), int(match.group(2) or 0)
    if level == "lsu_quad":
        if bus.startswith("pe_") or bus in ("scan_in", "scan_out"):
            return "north"
        if bus.startswith("mem_") or bus.startswith("tag_"):
            return "south"
        return {"ring_in_valid": "west", "ring_in_data": "west",
                "ring_out_valid": "east", "ring_out_data": "east"}.get(bus)
    if level == "lsu_port":
        width = {"quad_req_valid": 1, "quad_req_data": 128, "quad_req_credit": 4,
                 "quad_rsp_valid": 1, "quad_rsp_data": 76}
        if bus in width:
            return ("west", "north", "north", "east")[index // width[bus]]
        if bus.startswith("l1_") or bus in ("scan_in", "scan_out"):
            return "south"
        if bus.startswith("ring_in"):
            return "east"
        if bus.startswith("ring_out"):
            return "west"
        return None
    if bus.startswith("pe_"):
        return "north"
    if bus.startswith("l1_") or bus == "clk":
        return "south"
    if bus.startswith("cfg_") or bus in ("rst_n", "test_mode", "scan_en"):
        return "west"
    if bus in ("scan_in", "scan_out"):
        return "north" if index < 32 else "south" if index < 40 else "west"
    return None


def pin_side(pin, die):
    x0, y0, x1, y1 = pin["bbox"]
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def channel_gaps(boxes):
    # Only the nearest partition to the east and to the north bounds a channel.
    gaps = []
    for first in boxes:
        east = []
        north = []
        for second in boxes:
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            if second[0] >= first[2] and overlap_y > 0:
                east.append(second[0] - first[2])
            if second[1] >= first[3] and overlap_x > 0:
                north.append(second[1] - first[3])
        gaps.extend(min(side) for side in (east, north) if side)
    return gaps


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def check(level, settings, layout, sizing, report):
    # Settings: utilisation target and routing layers
    report.rule("settings utilisation target", settings.get("target_utilisation") == UTILISATION
                if level in PARTITIONS else True,
                f"target_utilisation {settings.get('target_utilisation', 'none')}, specification {UTILISATION}"
                if level in PARTITIONS else "the top has no utilisation target")
    layers = settings.get("routing_layers")
    if not layers:
        report.rule("routing layers", False, "no routing_layers in the settings")
    else:
        top = max(layer_number(layer) for layer in layers)
        report.rule("routing layers", top <= layer_number(TOP_LAYER[level]),
                    f"signals on {'-'.join(layers)}, limit {TOP_LAYER[level]}")

    # Settings: channels
    channels = {name: value for name, value in settings.items() if "channel" in name and isinstance(value, float)}
    if level == "brunig_lsu" or channels:
        wide = {name: value for name, value in channels.items() if value > MAX_CHANNEL_UM}
        report.rule("channels in settings", bool(channels) and not wide,
                    ", ".join(f"{name} {value:.3f} um" for name, value in channels.items())
                    + f", limit {MAX_CHANNEL_UM} um" if channels else "no channel settings")

    if layout is None:
        report.rule("layout", False, "no placed layout to check")
        return

    die = layout["die"]
    macros = sorted(layout.get("macros", []), key=lambda m: natural_key(m["name"]))

    # Utilisation of a partition, projected from placement to routing
    # What placement has grown beyond the scan swap counts against the repair
    # allowance; the clock tree, hold buffers and the rest of repair are added.
    if level in PARTITIONS:
        if not sizing or "used_um2" not in layout:
            report.rule("utilisation", False, "no sizing report or area figures")
        else:
            cells = layout["used_um2"] - layout["tap_um2"] - sizing["macro_um2"]
            placed_growth = cells - sizing["synth_cell_um2"] - sizing["scan_growth_um2"]
            repair_left = max(0.0, sizing["synth_cell_um2"] * sizing["repair_growth"] - placed_growth)
            still_to_come = sizing["synth_cell_um2"] * sizing["clock_tree_growth"] + sizing["hold_um2"] + repair_left
            placed = layout["used_um2"] / layout["core_um2"]
            projected = (layout["used_um2"] + still_to_come) / layout["core_um2"]
            report.rule("utilisation", placed <= UTILISATION
                        and abs(projected - UTILISATION) <= UTILISATION_TOLERANCE,
                        f"placed {100 * placed:.1f}%, projected after routing {100 * projected:.1f}%, "
                        f"target {100 * UTILISATION:.0f} +/- {100 * UTILISATION_TOLERANCE:.0f}%")

    # Channels between partitions at the top
    if level == "brunig_lsu":
        gaps = channel_gaps([m["bbox"] for m in macros if m["master"] in PARTITIONS])
        report.rule("channels in layout", bool(gaps) and max(gaps) <= MAX_CHANNEL_UM,
                    f"{len(gaps)} channels, widest {max(gaps):.3f} um" if gaps else "no partitions found")

    # Macros: placement, grid and orientation
    if not macros:
        report.rule("macros", False, "no macros in the layout")
    else:
        grid = layout.get("grid", 0.001)
        off_grid = [m["name"] for m in macros
                    if any(abs(v / grid - round(v / grid)) > 1e-6 for v in m["bbox"])]
        outside = [m["name"] for m in macros
                   if m["bbox"][0] < die[0] or m["bbox"][1] < die[1] or m["bbox"][2] > die[2] or m["bbox"][3] > die[3]]
        unfixed = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
        report.rule("macro placement", not (off_grid or outside or unfixed),
                    f"{len(macros)} macros, off grid {off_grid}, outside {outside}, not fixed {unfixed}")
        wrong = []
        by_master = {}
        for macro in macros:
            by_master.setdefault(macro["master"], []).append(macro)
        for master, group in by_master.items():
            for index, macro in enumerate(group):
                if master in PARTITIONS:
                    expected = "R0"
                else:
                    expected = "MY" if index % 2 == 0 else "R0"
                if macro["orient"] != expected:
                    wrong.append(f"{macro['name']} {macro['orient']} (expected {expected})")
        report.rule("macro orientation", not wrong,
                    "even macro of each pair MY, its partner R0" + (": " + "; ".join(wrong) if wrong else ""))

        # Keep-outs
        halo = settings.get("macro_halo", 0.0)
        intruders = [cell for cell in layout.get("halo_cells", []) if cell[1] < halo - 1e-6]
        report.rule("macro halo", not intruders,
                    f"no cell within {halo} um of a macro" if not intruders
                    else f"{len(intruders)} cells within {halo} um, first {intruders[0][0]}")
        keepout = settings.get("pin_edge_keepout")
        if keepout is not None:
            missing = []
            for macro in macros:
                x0, y0, x1, y1 = macro["bbox"]
                pins_east = macro["orient"] in ("MY", "R180")
                found = False
                for blockage in layout.get("blockages", []):
                    bx0, by0, bx1, by1 = blockage["bbox"]
                    touches = abs(bx0 - x1) < 1e-3 if pins_east else abs(bx1 - x0) < 1e-3
                    if blockage["soft"] and touches and bx1 - bx0 >= keepout - 1e-3 and by0 <= y0 and by1 >= y1:
                        found = True
                if not found:
                    missing.append(macro["name"])
            report.rule("pin-edge keep-out", not missing,
                        f"{keepout} um soft blockage at every macro pin edge"
                        + (f", missing at {missing}" if missing else ""))

    # Pins: side and layer direction
    pins = layout.get("pins", [])
    if not pins:
        report.rule("pin sides", False, "no pins in the layout")
    else:
        wrong_side = []
        wrong_layer = []
        too_high = []
        for pin in pins:
            side = pin_side(pin, die)
            expected = expected_side(level, pin["name"])
            if expected and side != expected:
                wrong_side.append(f"{pin['name']} {side}")
            vertical = pin["layer"] in VERTICAL_LAYERS
            if vertical != (side in ("north", "south")):
                wrong_layer.append(f"{pin['name']} {pin['layer']} {side}")
            if layer_number(pin["layer"]) > layer_number(TOP_LAYER[level]):
                too_high.append(pin["name"])
        report.rule("pin sides", not wrong_side,
                    f"{len(pins)} pins" + (f", {len(wrong_side)} on the wrong side: {wrong_side[:5]}" if wrong_side else ""))
        report.rule("pin layers", not (wrong_layer or too_high),
                    "vertical layers north and south, horizontal east and west"
                    + (f", wrong {wrong_layer[:5]}" if wrong_layer else "")
                    + (f", above {TOP_LAYER[level]} {too_high[:5]}" if too_high else ""))

    # Supply layers of a partition stay within its own layers
    if level in PARTITIONS:
        supply = layout.get("supply_layers", [])
        high = [layer for layer in supply if layer_number(layer) > layer_number(TOP_LAYER[level])]
        report.rule("supply layers", bool(supply) and not high,
                    f"grid on {', '.join(supply) or 'nothing'}, limit {TOP_LAYER[level]}")

    # Scan chains
    flops = layout.get("scan_flops")
    chains = layout.get("chains", [])
    if flops is None:
        report.rule("scan chains", False, "no scan figures in the layout")
    elif flops == 0:
        report.rule("scan chains", False, "no scan flops")
    elif not any(chain["flops"] for chain in chains):
        count = PARTITION_CHAINS if level in PARTITIONS else 4
        balanced = -(-flops // count)
        report.rule("scan chains", balanced <= MAX_CHAIN_FLOPS,
                    f"not stitched yet: {flops} scan flops over {count} chains, "
                    f"{balanced} a chain when balanced, limit {MAX_CHAIN_FLOPS}")
    else:
        longest = max(chain["flops"] for chain in chains)
        stitched = sum(chain["flops"] for chain in chains)
        report.rule("scan chains", longest <= MAX_CHAIN_FLOPS and stitched == flops,
                    f"{len(chains)} chains, longest {longest} flops, {stitched} of {flops} flops on chains, "
                    f"limit {MAX_CHAIN_FLOPS}")


def check_routed(level, layout, report):
    # Utilisation as built, with the clock tree and repair in place
    if level in PARTITIONS:
        if not layout.get("core_um2"):
            report.rule("utilisation", False, "no core area in the layout")
        else:
            used = layout["used_um2"] / layout["core_um2"]
            report.rule("utilisation", abs(used - UTILISATION) <= ROUTED_TOLERANCE,
                        f"{100 * used:.1f}% ({layout['used_um2']:.0f} of {layout['core_um2']:.0f} um2, "
                        f"taps {layout['tap_um2']:.0f} um2), target {100 * UTILISATION:.0f} "
                        f"+/- {100 * ROUTED_TOLERANCE:.0f}%")
    else:
        print("check_floorplan: the top has no utilisation target")

    if level == "brunig_lsu":
        gaps = channel_gaps([m["bbox"] for m in layout.get("macros", []) if m["master"] in PARTITIONS])
        report.rule("channels in layout", bool(gaps) and max(gaps) <= MAX_CHANNEL_UM,
                    f"{len(gaps)} channels, widest {max(gaps):.3f} um" if gaps else "no partitions found")


def main():
    if os.environ.get("CHECK_FLOORPLAN_DUMP"):
        odb_path, out_path = os.environ["CHECK_FLOORPLAN_DUMP"].split(",")
        dump_layout(odb_path, out_path)
        return

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("lsu_quad", "lsu_port", "brunig_lsu"))
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--layout", help="layout report (JSON) in place of the database")
    parser.add_argument("--odb", help="placed database (default LEVEL_DIR/8_place.odb)")
    parser.add_argument("--routed", action="store_true",
                        help="check the routed database (default LEVEL_DIR/final.odb) for utilisation and channels")
    args = parser.parse_args()

    level_dir = pathlib.Path(os.environ.get("LEVEL_DIR", f"build/{args.level}"))
    settings_path = args.settings or f"flow/{args.level}/settings.tcl"
    print(f"check_floorplan: {args.level}, settings {settings_path}")
    settings = read_settings(settings_path)

    layout = None
    if args.layout:
        print(f"check_floorplan: layout from {args.layout}")
        layout = json.loads(pathlib.Path(args.layout).read_text())
    else:
        odb_path = args.odb or str(level_dir / ("final.odb" if args.routed else "8_place.odb"))
        if pathlib.Path(odb_path).is_file():
            print(f"check_floorplan: reading {odb_path}")
            with tempfile.TemporaryDirectory() as scratch:
                out_path = os.path.join(scratch, "layout.json")
                result = subprocess.run(
                    ["openroad", "-python", "-exit", "-no_init", __file__],
                    env=dict(os.environ, CHECK_FLOORPLAN_DUMP=f"{odb_path},{out_path}"),
                    capture_output=True, text=True, timeout=600)
                if result.returncode != 0 or not os.path.isfile(out_path):
                    print(result.stdout[-2000:], result.stderr[-2000:])
                    print("FAIL layout: the database could not be read")
                    sys.exit(1)
                layout = json.loads(pathlib.Path(out_path).read_text())
            if not args.routed:
                (level_dir / "reports").mkdir(parents=True, exist_ok=True)
                (level_dir / "reports" / "layout.json").write_text(json.dumps(layout))
        else:
            print(f"check_floorplan: no database at {odb_path}")

    report = Report()
    if args.routed:
        if layout is None:
            report.rule("layout", False, "no routed layout to check")
        else:
            check_routed(args.level, layout, report)
    else:
        check(args.level, settings, layout, read_sizing(level_dir / "reports" / "sizing.txt"), report)
    if report.failed:
        print(f"check_floorplan: {args.level} FAIL ({len(report.failed)} rules: {', '.join(report.failed)})")
        sys.exit(1)
    print(f"check_floorplan: {args.level} PASS")


if __name__ == "__main__":
    main()
