#!/usr/bin/env python3
"""Pictures of the ECO 1 layout from its DEF: the whole block with the new cells ringed, and a
close view of each group of new cells with the nets that the ECO routed."""

import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (40, 60, 110)
WIRE = (95, 95, 95)
NEW_CELL = (255, 220, 0)
NEW_WIRE = {"li1": (255, 90, 90), "met1": (255, 90, 90), "met2": (90, 200, 255),
            "met3": (120, 255, 120), "met4": (255, 120, 255)}
RING = (255, 220, 0)


def fail(message):
    sys.exit(f"eco1_picture: {message}")


def master_sizes(lefs, units):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    start = text.index("\nCOMPONENTS ")
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:text.index("\nEND COMPONENTS", start)], re.M):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    start = text.index("\nNETS ")
    nets = {}
    for chunk in text[start:text.index("\nEND NETS", start)].split("\n    - ")[1:]:
        nets[chunk.split(None, 1)[0].replace("\\", "")] = chunk
    return units, die, components, nets


def segments(routes):
    """Wire segments of a net's routes as (layer, x1, y1, x2, y2)."""
    out = []
    for statement in re.split(r"(?:\+ ROUTED|NEW)\s", routes)[1:]:
        words = statement.split(None, 1)
        if len(words) < 2:
            continue
        layer = words[0]
        points = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*[^)]*\)", words[1].split("RECT")[0]):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            out.append((layer, x1, y1, x2, y2))
    return out


class Canvas:
    def __init__(self, window, width):
        self.x0, self.y0, self.x1, self.y1 = window
        self.width = width
        self.scale = width / (self.x1 - self.x0)
        self.height = max(1, round((self.y1 - self.y0) * self.scale))
        self.pixels = [bytearray(BACKGROUND * self.width) for _ in range(self.height)]

    def box(self, x1, y1, x2, y2, color, outline=False, grow=0):
        left = int((min(x1, x2) - self.x0) * self.scale) - grow
        right = int((max(x1, x2) - self.x0) * self.scale) + grow
        top = int((self.y1 - max(y1, y2)) * self.scale) - grow
        bottom = int((self.y1 - min(y1, y2)) * self.scale) + grow
        left, right = max(left, 0), min(right, self.width - 1)
        top, bottom = max(top, 0), min(bottom, self.height - 1)
        if left > right or top > bottom:
            return
        for row in range(top, bottom + 1):
            if outline and top < row < bottom:
                for column in (left, right):
                    self.pixels[row][3 * column:3 * column + 3] = bytes(color)
            else:
                self.pixels[row][3 * left:3 * right + 3] = bytes(color) * (right - left + 1)

    def ring(self, x, y, radius, color):
        for step in range(720):
            angle = step * math.pi / 360
            for thickness in range(3):
                column = int((x - self.x0) * self.scale + (radius + thickness) * math.cos(angle))
                row = int((self.y1 - y) * self.scale + (radius + thickness) * math.sin(angle))
                if 0 <= column < self.width and 0 <= row < self.height:
                    self.pixels[row][3 * column:3 * column + 3] = bytes(color)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                               + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changed", required=True, help="the nets that the ECO routed")
    parser.add_argument("--out", required=True, help="the whole block's picture; close views beside it")
    args = parser.parse_args()

    units, die, components, nets = read_def(args.def_path)
    sizes = master_sizes(args.lef, units)
    changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"changed nets not in the DEF: {missing}")
    new_cells = [component for component in components if component[0].startswith("eco1_")]
    if not new_cells:
        fail("no new cell (eco1_*) in the DEF")

    def extent(component):
        name, master, x, y, orient = component
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # Whole block: macros, the new cells ringed, the ECO's nets
    whole = Canvas(die, 1600)
    for component in components:
        if component[1].startswith("sky130_sram"):
            whole.box(*extent(component), MACRO)
    for name in changed:
        for layer, x1, y1, x2, y2 in segments(nets[name]):
            whole.box(x1, y1, x2, y2, NEW_WIRE.get(layer, RING), grow=1)
    for component in new_cells:
        x1, y1, x2, y2 = extent(component)
        whole.box(x1, y1, x2, y2, NEW_CELL, grow=2)
        whole.ring((x1 + x2) / 2, (y1 + y2) / 2, 14, RING)
    whole.write(args.out)

    # Close views: every cell and wire, the new ones in colour
    groups = {}
    for component in new_cells:
        group = "bin" if component[0].startswith("eco1_bin_") else \
            "pixel" if component[0].startswith("eco1_pix") else "registers"
        groups.setdefault(group, []).append(component)
    margin = 25 * units
    for group, members in sorted(groups.items()):
        boxes = [extent(component) for component in members]
        window = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
                  max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)
        view = Canvas(window, 1000)
        for component in components:
            x1, y1, x2, y2 = extent(component)
            if x2 < window[0] or x1 > window[2] or y2 < window[1] or y1 > window[3]:
                continue
            if "__fill" in component[1] or "__decap" in component[1] or "__tap" in component[1]:
                continue
            view.box(x1, y1, x2, y2, MACRO if component[1].startswith("sky130_sram") else CELL, outline=True)
        for name, chunk in nets.items():
            if name in changed:
                continue
            for layer, x1, y1, x2, y2 in segments(chunk):
                if max(x1, x2) < window[0] or min(x1, x2) > window[2] or max(y1, y2) < window[1] \
                        or min(y1, y2) > window[3]:
                    continue
                view.box(x1, y1, x2, y2, WIRE)
        for name in changed:
            for layer, x1, y1, x2, y2 in segments(nets[name]):
                view.box(x1, y1, x2, y2, NEW_WIRE.get(layer, RING), grow=1)
        for component in members:
            view.box(*extent(component), NEW_CELL)
        view.write(args.out.replace(".png", f"_{group}.png"))
    print(f"eco1_picture: {len(new_cells)} new cells and {len(changed)} nets drawn, {args.out}")


if __name__ == "__main__":
    main()
