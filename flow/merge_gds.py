#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as kdb

# Routing metals of sky130A by GDS layer number: drawing is datatype 20, pin 16
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16


def fail(message):
    sys.exit(f"merge_gds: {message}")


def def_macros(def_path):
    """Masters placed by the DEF's COMPONENTS, and whether it holds metal fill."""
    masters = set()
    fills = 0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
            elif line.startswith("FILLS"):
                fills = int(line.split()[1])
    return masters, fills


def cell_names(gds_path):
    layout = kdb.Layout()
    layout.read(gds_path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters, fills = def_macros(args.def_path)
    if fills:
        fail(f"the DEF holds {fills} metal fill shapes, and this flow maps no fill layer")

    # Cell names of each layout, so that no library cell can take another's name
    owner = {}
    for path in args.gds:
        for name in cell_names(path):
            if name in owner:
                fail(f"cell {name} is in both {owner[name]} and {path}")
            owner[name] = path
    missing = sorted(master for master in masters if master not in owner)
    if missing:
        fail(f"{len(missing)} placed masters have no layout, such as {missing[0]}")

    # DEF with the LEF views, layers by the kit's map
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")

    clashes = sorted(cell.name for cell in layout.each_cell()
                     if cell.name in owner and cell.name not in masters)
    if clashes:
        fail(f"DEF cells {', '.join(clashes[:5])} share names with library cells")

    # Library layouts over the LEF views
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
    for master in masters:
        cell = layout.cell(master)
        if cell is None or cell.is_empty():
            fail(f"{master} is empty after the merge")

    # Top-level pins on the drawing datatype too, so that wires meet them in the metal
    copied = 0
    for name, number in METALS.items():
        pins = kdb.Region(top.shapes(layout.layer(number, PIN)))
        drawing = layout.layer(number, DRAWING)
        uncovered = pins - kdb.Region(top.shapes(drawing))
        copied += uncovered.count()
        top.shapes(drawing).insert(uncovered)
    print(f"merge_gds: {len(masters)} masters from {len(args.gds)} libraries, "
          f"{copied} pin shapes copied to datatype {DRAWING}")

    # Library cells that the design doesn't place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells are left after the merge")
    layout.write(args.out)


if __name__ == "__main__":
    main()
