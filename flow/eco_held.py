#!/usr/bin/env python3
"""Held routes for an ECO on a routed database: every routed net but the changed ones turned into
a special net with the same shapes, so that the detailed router routes the changed nets around
them and moves no other wire; then the changed nets' routes spliced back into the patched DEF.
The DEFs are read with flow/def_file.py.

Subcommands:
  hold     the patched DEF with every routed net but the changed ones as special wiring
  markers  the router's markers must not touch a changed net
  splice   the changed nets' routes from the routed DEF put into the patched DEF
"""

import argparse
import re
import sys
from pathlib import Path

from def_file import Def, DefError, unescape


def fail(message):
    print(f"eco_held: {message}", file=sys.stderr)
    sys.exit(1)


def layer_widths(lef, units):
    widths = {}
    layer = None
    for line in Path(lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
    return widths


def changed_nets(path):
    return {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}


def read(path):
    try:
        return Def(path)
    except DefError as error:
        fail(str(error))


def nets_of(definition):
    try:
        return definition.nets()
    except DefError as error:
        fail(str(error))


def special_routes(net, widths):
    """A regular net's routes as special wiring with the same shapes: each segment keeps its
    layer's width and the half-width extension at both ends, and patches become rectangles."""
    wires = []
    rects = []
    name = net.name
    for wiring in net.wiring:
        if wiring.status != "ROUTED":
            fail(f"net {name}: {wiring.status} wiring is not read")
    for path in net.paths():
        layer = path.layer
        if layer not in widths:
            fail(f"net {name}: no width for layer {layer}")
        if path.taper or path.style is not None:
            fail(f"net {name}: a path on {layer} with a taper or style is not read")
        width = widths[layer]
        points = []
        x = y = None
        for element in path.elements:
            kind = element[0]
            if kind == "P":
                _, x, y, ext, mask = element
                if ext is not None or mask is not None:
                    extra = f" {ext}" if ext is not None else ""
                    fail(f"net {name}: point ( {x} {y}{extra} ){' with a mask' if mask is not None else ''} "
                         "is not read")
                points.append((x, y))
            elif kind == "R":
                _, dx1, dy1, dx2, dy2, mask = element
                if mask is not None:
                    fail(f"net {name}: patch with a mask is not read")
                x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
                # The database keeps a special rectangle only with one even side: an odd one
                # grows by one manufacturing grid step (5 nm), which only widens the obstacle
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    x2 += 5
                rects.append((layer, x1, y1, x2, y2))
            elif kind == "V":
                _, via, orient, mask, do = element
                if orient is not None or mask is not None or do is not None:
                    fail(f"net {name}: via {via} with an orientation or mask is not read")
                wires.append(f"{layer} 0 ( {x} {y} ) {via}")
            else:
                fail(f"net {name}: {kind} point is not read")
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            wires.append(f"{layer} {width} ( {x1} {y1} {half} ) ( {x2} {y2} {half} )")
    return wires, rects


def hold(args):
    patched = read(args.patched)
    widths = layer_widths(args.tech_lef, patched.units)
    changed = changed_nets(args.changed)

    kept = []
    held = []
    found = set()
    nets = nets_of(patched)
    for net, entry in zip(nets, patched.section("NETS").entries):
        if net.after_wiring:
            fail(f"net {net.name} has attributes after its routes")
        if net.name in changed:
            found.add(net.name)
            if net.wiring:
                fail(f"changed net {net.name} still has routes")
            kept.append(entry.text)
        elif net.wiring:
            wires, rects = special_routes(net, widths)
            lines = [net.head]
            lines += [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
            if wires:
                lines.append("      + ROUTED " + "\n      NEW ".join(wires))
            held.append("\n".join(lines) + " ;\n")
        else:
            kept.append(entry.text)
    if found != changed:
        fail(f"changed nets not in the DEF: {sorted(changed - found)}")

    specials = [entry.text for entry in patched.section("SPECIALNETS").entries] + held
    text = patched.rewrite({"NETS": kept, "SPECIALNETS": specials})
    Path(args.out).write_text(text)
    print(f"eco_held: {len(held)} nets held as special wiring, {len(changed)} left to route, {args.out}")


def splice(args):
    changed = changed_nets(args.changed)
    routes = {}
    for net in nets_of(read(args.routed)):
        if net.name in changed:
            if not net.wiring:
                fail(f"changed net {net.name} was not routed")
            if net.after_wiring:
                fail(f"net {net.name} has attributes after its routes in {args.routed}")
            routes[net.name] = net.wiring_text
    if set(routes) != changed:
        fail(f"changed nets missing from the routed DEF: {sorted(changed - set(routes))}")

    patched = read(args.patched)
    out = []
    for net, entry in zip(nets_of(patched), patched.section("NETS").entries):
        if net.name in changed:
            if net.after_wiring:
                fail(f"net {net.name} has attributes after its routes")
            out.append(net.head + "\n      " + routes[net.name] + " ;\n")
        else:
            out.append(entry.text)
    Path(args.out).write_text(patched.rewrite({"NETS": out}))
    print(f"eco_held: routes of {len(routes)} changed nets spliced into {args.out}")


def markers(args):
    """The router's markers must not touch a changed net. Markers between held nets come from
    their special copies (grown patches) and are not in the layout that the routes go back to."""
    changed = changed_nets(args.changed)
    text = Path(args.drc).read_text()
    sources = re.findall(r"^\s*srcs:(.*)$", text, re.M)
    if text.strip() and not sources:
        fail(f"no marker read in {args.drc}")
    touched = []
    for line in sources:
        nets = {unescape(word[4:]) for word in line.split() if word.startswith("net:")}
        if nets & changed:
            touched.append(line.strip())
    print(f"eco_held: {len(sources)} router markers, {len(touched)} on changed nets")
    for line in touched[:20]:
        print(f"eco_held: marker on a changed net: {line}")
    if touched:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--patched", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("markers")
    command.add_argument("--drc", required=True)
    command.add_argument("--changed", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "markers": markers}[args.command](args)


if __name__ == "__main__":
    main()
