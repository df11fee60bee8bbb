#!/usr/bin/env python3
"""Held routes for the ECO: every routed net but the changed ones turned into a special net with
the same shapes, so that the detailed router routes the changed nets around them and moves no
other wire; then the changed nets' routes spliced back into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)")


def fail(message):
    print(f"eco1_held: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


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


def split_section(text, keyword):
    """Returns the text before the section, its entries and the text after it."""
    match = re.search(rf"^{keyword} (\d+) ;\n", text, re.M)
    end = text.find(f"\nEND {keyword}\n", match.end() - 1) if match else -1
    if not match or end < 0:
        fail(f"no {keyword} section")
    body = text[match.end():end + 1]
    entries = ["- " + chunk for chunk in re.split(r"^\s*- ", body, flags=re.M) if chunk.strip()]
    if len(entries) != int(match.group(1)):
        fail(f"{keyword} says {match.group(1)} entries and holds {len(entries)}")
    return text[:match.start()], entries, text[end + len(f"\nEND {keyword}\n"):]


def entry_name(entry):
    return plain(entry.split()[1])


def routing_of(entry):
    """The entry without its routes, and its routes ('' for none); routes must come last."""
    start = entry.find("+ ROUTED")
    if start < 0:
        return entry, ""
    body = entry[start:].rstrip()
    if not body.endswith(";"):
        fail(f"net {entry_name(entry)} does not end its routes with ';'")
    if re.search(r"\+ (?!ROUTED)[A-Z]", body):
        fail(f"net {entry_name(entry)} has attributes after its routes")
    return entry[:start], body[:-1].strip()


def special_routes(name, routes, widths):
    """A regular net's routes as special wiring with the same shapes: each segment keeps its
    layer's width and the half-width extension at both ends, and patches become rectangles."""
    wires = []
    rects = []
    for statement in re.split(r"(?:^|\s)(?:\+ ROUTED|NEW)\s", routes):
        statement = statement.strip()
        if not statement:
            continue
        layer, rest = statement.split(None, 1)
        if layer not in widths:
            fail(f"net {name}: no width for layer {layer}")
        width = widths[layer]
        points = []
        x = y = None
        tail = []
        for token in re.finditer(r"\([^)]*\)|\S+", rest):
            text = token.group(0)
            if text.startswith("(") and tail and tail[-1] == "RECT":
                values = [int(value) for value in text.strip("()").split()]
                if len(values) != 4 or x is None:
                    fail(f"net {name}: bad patch {text}")
                x1, y1, x2, y2 = x + values[0], y + values[1], x + values[2], y + values[3]
                # The database keeps a special rectangle only with one even side: an odd one
                # grows by one manufacturing grid step (5 nm), which only widens the obstacle
                if (x2 - x1) % 2 and (y2 - y1) % 2:
                    x2 += 5
                rects.append((layer, x1, y1, x2, y2))
                tail.pop()
            elif text.startswith("("):
                match = POINT.fullmatch(text)
                if not match or match.group(3) is not None:
                    fail(f"net {name}: point {text} is not read")
                x = x if match.group(1) == "*" else int(match.group(1))
                y = y if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
            elif text == "RECT":
                tail.append(text)
            elif re.fullmatch(r"[A-Za-z_][\w.$\[\]]*", text):
                wires.append(f"{layer} 0 ( {x} {y} ) {text}")
            else:
                fail(f"net {name}: token {text} is not read")
        half = width // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            wires.append(f"{layer} {width} ( {x1} {y1} {half} ) ( {x2} {y2} {half} )")
    return wires, rects


def hold(args):
    text = Path(args.patched).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = layer_widths(args.tech_lef, units)
    changed = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}

    before, nets, after = split_section(text, "NETS")
    kept = []
    held = []
    found = set()
    for entry in nets:
        name = entry_name(entry)
        head, routes = routing_of(entry)
        if name in changed:
            found.add(name)
            if routes:
                fail(f"changed net {name} still has routes")
            kept.append(entry)
        elif routes:
            wires, rects = special_routes(name, routes, widths)
            lines = [head.rstrip()]
            lines += [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
            if wires:
                lines.append("      + ROUTED " + "\n      NEW ".join(wires))
            held.append("\n".join(lines) + " ;\n")
        else:
            kept.append(entry)
    if found != changed:
        fail(f"changed nets not in the DEF: {sorted(changed - found)}")

    nets_text = f"NETS {len(kept)} ;\n" + "".join("    " + entry for entry in kept) + "END NETS\n"
    head_text, specials, tail_text = split_section(before + nets_text + after, "SPECIALNETS")
    specials += ["- " + entry[2:] for entry in held]
    specials_text = f"SPECIALNETS {len(specials)} ;\n" + "".join("    " + entry for entry in specials) \
        + "END SPECIALNETS\n"
    Path(args.out).write_text(head_text + specials_text + tail_text)
    print(f"eco1_held: {len(held)} nets held as special wiring, {len(changed)} left to route, {args.out}")


def splice(args):
    changed = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}
    _, routed_nets, _ = split_section(Path(args.routed).read_text(), "NETS")
    routes = {}
    for entry in routed_nets:
        name = entry_name(entry)
        if name in changed:
            head, body = routing_of(entry)
            if not body:
                fail(f"changed net {name} was not routed")
            routes[name] = body
    if set(routes) != changed:
        fail(f"changed nets missing from the routed DEF: {sorted(changed - set(routes))}")

    before, nets, after = split_section(Path(args.patched).read_text(), "NETS")
    out = []
    for entry in nets:
        name = entry_name(entry)
        if name in changed:
            head, body = routing_of(entry)
            head = head.rstrip()
            if head.endswith(";"):
                head = head[:-1].rstrip()
            entry = head + "\n      " + routes[name] + " ;\n"
        out.append("    " + entry)
    nets_text = f"NETS {len(nets)} ;\n" + "".join(out) + "END NETS\n"
    Path(args.out).write_text(before + nets_text + after)
    print(f"eco1_held: routes of {len(routes)} changed nets spliced into {args.out}")


def markers(args):
    """The router's markers must not touch a changed net. Markers between held nets come from
    their special copies (grown patches) and are not in the layout that the routes go back to."""
    changed = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}
    text = Path(args.drc).read_text()
    sources = re.findall(r"^\s*srcs:(.*)$", text, re.M)
    if text.strip() and not sources:
        fail(f"no marker read in {args.drc}")
    touched = []
    for line in sources:
        nets = {plain(word[4:]) for word in line.split() if word.startswith("net:")}
        if nets & changed:
            touched.append(line.strip())
    print(f"eco1_held: {len(sources)} router markers, {len(touched)} on changed nets")
    for line in touched[:20]:
        print(f"eco1_held: marker on a changed net: {line}")
    if touched:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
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
