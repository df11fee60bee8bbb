#!/usr/bin/env python3
"""Routed wire of an ECO's changed nets before and after it, by layer, and the nets whose routes
differ between the starting DEF and the ECO's; fails if any net that the ECO did not plan to
change has other routes. The DEFs are read with flow/def_file.py, and routes are compared as
read (paths, points, vias and patches), not as text."""

import argparse
import sys
from pathlib import Path

from def_file import Def, DefError

def fail(message):
    sys.exit(f"eco_wire: {message}")


def nets_of(path):
    """The DEF's units and its nets as read, by name."""
    try:
        definition = Def(path)
        return definition.units, {net.name: net for net in definition.nets()}
    except DefError as error:
        fail(str(error))


def length_by_layer(net):
    lengths = {}
    if net is None:
        return lengths
    try:
        for path in net.paths():
            for x1, y1, x2, y2 in path.segments():
                lengths[path.layer] = lengths.get(path.layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    except DefError as error:
        fail(f"net {net.name}: {error}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--changed", required=True, help="the nets that the ECO changed, one a line")
    args = parser.parse_args()

    units, start = nets_of(args.start)
    final_units, final = nets_of(args.final)
    if final_units != units:
        fail(f"{args.start} has {units} units to the micron and {args.final} {final_units}")
    changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
    missing = [name for name in changed if name not in final]
    if missing:
        fail(f"changed nets not in {args.final}: {missing}")
    differ = sorted(name for name, net in final.items()
                    if name not in start or start[name].routes_key() != net.routes_key())
    unplanned = [name for name in differ if name not in changed]
    print(f"eco_wire: {len(differ)} nets with other routes than the start's, "
          f"{len(differ) - len(unplanned)} of them planned, {len(unplanned)} not")
    for name in unplanned[:20]:
        print(f"eco_wire: not planned: {name}")

    before = {name: length_by_layer(start.get(name)) for name in changed}
    after = {name: length_by_layer(final[name]) for name in changed}
    layers = sorted({layer for table in (before, after) for lengths in table.values() for layer in lengths})
    total_before = total_after = 0
    print("layer\tbefore_um\tafter_um")
    for layer in layers:
        layer_before = sum(lengths.get(layer, 0) for lengths in before.values())
        layer_after = sum(lengths.get(layer, 0) for lengths in after.values())
        total_before += layer_before
        total_after += layer_after
        print(f"{layer}\t{layer_before / units:.1f}\t{layer_after / units:.1f}")
    print(f"all\t{total_before / units:.1f}\t{total_after / units:.1f}")
    print(f"eco_wire: the {len(changed)} changed nets hold {total_after / units:.1f} um of wire, "
          f"{(total_after - total_before) / units:+.1f} um against the start")
    if unplanned:
        sys.exit(1)


if __name__ == "__main__":
    main()
