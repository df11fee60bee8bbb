#!/usr/bin/env python3
"""Pictures of an ECO layout from its DEF: the whole block with the ECO's new cells ringed and
the nets that it routed in colour, and a close view of each group of new cells with every cell
and wire around it. New cells are those whose names start with --new-prefix; --group NAME=PREFIX
(repeated, first match wins) sorts them into close views, each written beside --out as
OUT_NAME.png; without --group, all new cells make one close view, OUT_new.png. The DEF and the
LEF sizes are read with flow/def_file.py."""

import argparse
import math
import struct
import sys
import zlib
from pathlib import Path

from def_file import Def, DefError, read_lef_macros

BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (40, 60, 110)
WIRE = (95, 95, 95)
NEW_CELL = (255, 220, 0)
NEW_WIRE = {"li1": (255, 90, 90), "met1": (255, 90, 90), "met2": (90, 200, 255),
            "met3": (120, 255, 120), "met4": (255, 120, 255)}
RING = (255, 220, 0)


def fail(message):
    sys.exit(f"eco_picture: {message}")


def segments(net):
    """Wire segments of a net's routes as (layer, x1, y1, x2, y2)."""
    try:
        return [(path.layer, *segment) for path in net.paths() for segment in path.segments()]
    except DefError as error:
        fail(f"net {net.name}: {error}")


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
    parser.add_argument("--new-prefix", required=True, help="the name prefix of the ECO's new cells")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=PREFIX",
                        help="a close view of the new cells whose names start with PREFIX")
    parser.add_argument("--out", required=True, help="the whole block's picture; close views beside it")
    args = parser.parse_args()

    groups_by_prefix = []
    for option in args.group:
        group, separator, prefix = option.partition("=")
        if not separator or not group or not prefix.startswith(args.new_prefix):
            fail(f"--group {option} is not NAME=PREFIX with PREFIX starting {args.new_prefix}")
        groups_by_prefix.append((group, prefix))
    if not groups_by_prefix:
        groups_by_prefix = [("new", args.new_prefix)]

    try:
        definition = Def(args.def_path)
        units, die = definition.units, definition.die
        components = [component for component in definition.components() if component.placed]
        nets = {net.name: net for net in definition.nets()}
        macros = read_lef_macros(args.lef)
    except DefError as error:
        fail(str(error))
    changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"changed nets not in the DEF: {missing}")
    new_cells = [component for component in components if component.name.startswith(args.new_prefix)]
    if not new_cells:
        fail(f"no new cell ({args.new_prefix}*) in the DEF")

    def extent(component):
        macro = macros.get(component.master)
        if macro is None:
            fail(f"no size for {component.master}")
        width, height = macro.size(units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    # Whole block: macros, the new cells ringed, the ECO's nets
    whole = Canvas(die, 1600)
    for component in components:
        if component.master.startswith("sky130_sram"):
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
        group = next((group for group, prefix in groups_by_prefix if component.name.startswith(prefix)), None)
        if group is None:
            fail(f"new cell {component.name} is in no --group")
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
            if "__fill" in component.master or "__decap" in component.master or "__tap" in component.master:
                continue
            view.box(x1, y1, x2, y2, MACRO if component.master.startswith("sky130_sram") else CELL, outline=True)
        for name, net in nets.items():
            if name in changed:
                continue
            for layer, x1, y1, x2, y2 in segments(net):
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
    print(f"eco_picture: {len(new_cells)} new cells and {len(changed)} nets drawn, {args.out}")


if __name__ == "__main__":
    main()
