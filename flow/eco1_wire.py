#!/usr/bin/env python3
"""Routed wire of the ECO's changed nets before and after it, by layer, and the nets whose routes
differ between the release's DEF and the ECO's."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco1_wire: {message}")


def nets_of(path):
    text = Path(path).read_text()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    nets = {}
    for chunk in text[start:end].split("\n    - ")[1:]:
        name = chunk.split(None, 1)[0].replace("\\", "")
        routed = chunk.find("+ ROUTED")
        nets[name] = chunk[routed:] if routed >= 0 else ""
    return nets


def length_by_layer(routes):
    lengths = {}
    for statement in re.split(r"(?:\+ ROUTED|NEW)\s", routes)[1:]:
        words = statement.split(None, 1)
        if len(words) < 2:
            continue
        points = []
        x = y = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)[^)]*\)", words[1].split("RECT")[0]):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[words[0]] = lengths.get(words[0], 0) + abs(x2 - x1) + abs(y2 - y1)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the release's final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    start = nets_of(args.start)
    final = nets_of(args.final)
    changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
    differ = sorted(name for name in final if start.get(name) != final[name])
    unplanned = [name for name in differ if name not in changed]
    print(f"eco1_wire: {len(differ)} nets with other routes than the release's, "
          f"{len(differ) - len(unplanned)} of them planned, {len(unplanned)} not")
    for name in unplanned[:20]:
        print(f"eco1_wire: not planned: {name}")

    layers = sorted({layer for name in changed for table in (start.get(name, ""), final[name])
                     for layer in length_by_layer(table)})
    total_before = total_after = 0
    print("layer\tbefore_um\tafter_um")
    for layer in layers:
        before = sum(length_by_layer(start.get(name, "")).get(layer, 0) for name in changed)
        after = sum(length_by_layer(final[name]).get(layer, 0) for name in changed)
        total_before += before
        total_after += after
        print(f"{layer}\t{before / args.units:.1f}\t{after / args.units:.1f}")
    print(f"all\t{total_before / args.units:.1f}\t{total_after / args.units:.1f}")
    print(f"eco1_wire: the {len(changed)} changed nets hold {total_after / args.units:.1f} um of wire, "
          f"{(total_after - total_before) / args.units:+.1f} um against the release")
    if unplanned:
        sys.exit(1)


if __name__ == "__main__":
    main()
