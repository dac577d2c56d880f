#!/usr/bin/env python3
"""Partition abstract obstructions

Rewrites the OBS section of a partition's abstract LEF so that the top sees
the partition's routing layers as closed. Each layer from M1 to M6 becomes
one block over the partition, except for a strip along the edges on the pin
layers, where the partition's own shapes stay as they are so that the pins
keep their access. On M6 the block leaves out the power straps, which are
the partition's supply pins and take the top's vias. Implant and other
layers are left out, since the top's router never sees them.
"""
import re
import sys

ROUTING_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
PIN_LAYERS = ("M4", "M5")
EDGE_STRIP_UM = 1.0
STRAP_CLEARANCE_UM = 0.072


def rects_by_layer(lines):
    layers = {}
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            layers.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
    return layers


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: abstract_lef.py LEF")
    path = sys.argv[1]
    text = open(path).read()

    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"abstract_lef.py: no SIZE or OBS section in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    shapes = rects_by_layer(obs.group(1).splitlines())

    # Supply straps on M6, from the power pins
    straps = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
            straps += rects_by_layer(pin.group(2).splitlines()).get("M6", [])
    if not straps:
        sys.exit(f"abstract_lef.py: no M6 supply pins in {path}")

    strip = EDGE_STRIP_UM
    interior = (strip, strip, width - strip, height - strip)
    out = ["  OBS"]
    for layer in ROUTING_LAYERS:
        out.append(f"    LAYER {layer} ;")
        if layer in PIN_LAYERS:
            blocks = [interior]
            blocks += [rect for rect in shapes.get(layer, []) if not (
                rect[0] >= interior[0] and rect[1] >= interior[1] and
                rect[2] <= interior[2] and rect[3] <= interior[3])]
        elif layer == "M6":
            bands = [(0.0, height)]
            for strap in sorted(straps, key=lambda rect: rect[1]):
                low, high = strap[1] - STRAP_CLEARANCE_UM, strap[3] + STRAP_CLEARANCE_UM
                next_bands = []
                for band in bands:
                    if high <= band[0] or low >= band[1]:
                        next_bands.append(band)
                        continue
                    if low > band[0]:
                        next_bands.append((band[0], low))
                    if high < band[1]:
                        next_bands.append((high, band[1]))
                bands = next_bands
            blocks = [(0.0, low, width, high) for low, high in bands if high - low > 0.001]
        else:
            blocks = [(0.0, 0.0, width, height)]
        for rect in blocks:
            out.append("      RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
    out.append("  END")

    text = text[:obs.start()] + "\n".join(out) + "\n" + text[obs.end():]
    open(path, "w").write(text)
    kept = sum(1 for line in out if "RECT" in line)
    print(f"abstract_lef: {path} has {kept} obstructions on M1 to M6 "
          f"({len(straps)} M6 supply straps left open)")


if __name__ == "__main__":
    main()
