#!/usr/bin/env python3
"""Spare-cell report of a placed or routed DEF: cells by master, the spare groups against their
mix, each logic cell's distance to the nearest complete group, the macros' channels, and the hot
registers' distance to the groups. It exits 1 on any failure, and on any input that it cannot read.

Spare cells are named spare_gNN_<master short name>_<k> (spare_g07_or3_4_0 is an
sky130_fd_sc_hd__or3_4 of group g07), and a group's tie nets are spare_gNN_lo and spare_gNN_hi.
A group is complete when it holds exactly the mix's masters and counts. The kit's LEF gives the
decaps CLASS CORE, so physical-only cells are also known by their masters' names.
"""

import argparse
import csv
import fnmatch
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path
from types import SimpleNamespace

import numpy

from def_file import DefError, extent, read_def, read_lef_macros, read_lef_sites

SPARE_NAME = re.compile(r"spare_g(\d+)_(.+)_(\d+)")
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
SIDES = ("south", "north", "west", "east")
TIE_NET = re.compile(r"spare_(g\d+)_(lo|hi)")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"(decap|lpflow_decapkapwr|fill|tap[a-z0-9]*|diode|fakediode)_\d+")
WORST_SHOWN = 10
CHUNK = 4096


class Failure(Exception):
    pass


def short_name(master):
    return master.split("__", 1)[1] if "__" in master else master


def spare_short_name(master):
    """The master's name in a spare's: without the library's prefix, as flow/spares.tcl writes it
    (sky130_fd_sc_hd__or3_4 is or3_4; other masters keep their whole name)."""
    return master[len(LIBRARY_PREFIX):] if master.startswith(LIBRARY_PREFIX) else master


def read_mix(path):
    """{master: count} from '<master> <count>' lines; '#' starts a comment."""
    mix = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the mix {path} ({error})")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
            raise Failure(f"{path}:{number}: mix line is not '<master> <count>': {line.strip()}")
        if words[0] in mix:
            raise Failure(f"{path}:{number}: {words[0]} is in the mix twice")
        mix[words[0]] = int(words[1])
    if not mix:
        raise Failure(f"{path}: the mix holds no master")
    return mix


def kind_of(macro):
    """physical, macro or logic by the LEF class and the master's short name; None if unknown."""
    cls = macro.cls or ""
    if cls in PHYSICAL_CLASSES or cls.startswith("ENDCAP") or PHYSICAL_NAMES.fullmatch(short_name(macro.name)):
        return "physical"
    if cls == "BLOCK":
        return "macro"
    if cls == "CORE" or cls.startswith("CORE "):
        return "logic"
    return None


def is_register(master):
    return master.startswith(LIBRARY_PREFIX) and "df" in master[len(LIBRARY_PREFIX):]


def channel_boxes(core, blocks, width, margin, gap_width=0):
    """Each strip narrower than width between a macro and the core edge that it faces, as
    {macro, side, box} with the box in um, and each gap under gap_width between two macros of a
    row over their common height ("gap", macro "west|east"); where the strip between both macros
    and the south or the north edge is narrower than width, the gap runs on to that edge."""
    core_x1, core_y1, core_x2, core_y2 = core
    channels = []
    blocks = list(blocks)
    for west_name, west in blocks:
        for east_name, east in blocks:
            gap = east[0] - west[2]
            low, high = max(west[1], east[1]), min(west[3], east[3])
            if not 0 < gap < gap_width or high <= low:
                continue
            if low - core_y1 < width:
                low = core_y1
            if core_y2 - high < width:
                high = core_y2
            channels.append({"macro": f"{west_name}|{east_name}", "side": "gap",
                             "box": (west[2], low, east[0], high), "cells": 0})
    for name, (x1, y1, x2, y2) in blocks:
        strips = {
            "south": (y1 - core_y1, (x1 - margin, core_y1, x2 + margin, y1)),
            "north": (core_y2 - y2, (x1 - margin, y2, x2 + margin, core_y2)),
            "west": (x1 - core_x1, (core_x1, y1 - margin, x1, y2 + margin)),
            "east": (core_x2 - x2, (x2, y1 - margin, core_x2, y2 + margin)),
        }
        for side in SIDES:
            gap, box = strips[side]
            if 0 < gap < width:
                channels.append({"macro": name, "side": side, "box": box, "cells": 0})
    return channels


def inside(x, y, box):
    x1, y1, x2, y2 = box
    return (x > x1) & (x < x2) & (y > y1) & (y < y2)


def label(channel):
    if channel["side"] == "read strip":
        return f"the read strip of {channel['macro']}"
    return f"the {channel['side']} channel of {channel['macro']}"


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def nearest_groups(x, y, centre_x, centre_y, bound=None):
    """Each point's nearest group, its Manhattan distance and, given a bound, how many groups lie
    within it."""
    nearest = numpy.empty(len(x), dtype=numpy.int64)
    distance = numpy.empty(len(x))
    within = numpy.zeros(len(x), dtype=numpy.int64)
    for start in range(0, len(x), CHUNK):
        block = numpy.abs(x[start:start + CHUNK, None] - centre_x[None, :]) \
            + numpy.abs(y[start:start + CHUNK, None] - centre_y[None, :])
        stop = start + len(block)
        nearest[start:stop] = block.argmin(axis=1)
        distance[start:stop] = block.min(axis=1)
        if bound is not None:
            within[start:stop] = (block <= bound).sum(axis=1)
    return nearest, distance, within


def report(args):
    failures = []
    mix = read_mix(args.mix)
    macros = read_lef_macros(args.lef)
    sites = read_lef_sites(args.lef)
    missing = sorted(master for master in mix if master not in macros)
    if missing:
        raise Failure(f"mix masters missing from the LEFs: {', '.join(missing)}")
    wrong = sorted(master for master in mix if kind_of(macros[master]) != "logic")
    if wrong:
        raise Failure(f"mix masters that are not logic standard cells: {', '.join(wrong)}")
    definition = read_def(args.def_path, check=True)
    units = definition.units
    components = definition.components()

    missing = sorted({component.master for component in components if component.master not in macros})
    if missing:
        raise Failure(f"{len(missing)} masters of the DEF missing from the LEFs: {', '.join(missing[:20])}")
    kinds = {master: kind_of(macros[master]) for master in {component.master for component in components}}
    unknown = sorted(master for master, kind in kinds.items() if kind is None)
    if unknown:
        raise Failure("masters of a LEF class that the report does not sort: "
                      + ", ".join(f"{master} ({macros[master].cls})" for master in unknown))

    # Sort the cells
    counts = Counter()
    logic = []
    blocks = []
    groups = defaultdict(list)
    for component in components:
        if component.name.startswith("spare_"):
            match = SPARE_NAME.fullmatch(component.name)
            if not match or match.group(2) != spare_short_name(component.master):
                raise Failure(f"spare cell {component.name} ({component.master}) is not named "
                              "spare_gNN_<master short name>_<k>")
            counts["spare", component.master] += 1
            groups["g" + match.group(1)].append(component)
        else:
            kind = kinds[component.master]
            counts[kind, component.master] += 1
            if kind == "logic":
                logic.append(component)
            elif kind == "macro":
                blocks.append(component)
    unplaced = [component.name for component in logic + blocks + [cell for cells in groups.values() for cell in cells]
                if not component.placed]
    if unplaced:
        raise Failure(f"{len(unplaced)} logic, macro or spare cells are not placed: "
                      + ", ".join(unplaced[:WORST_SHOWN]))

    def centres(cells):
        x = numpy.empty(len(cells))
        y = numpy.empty(len(cells))
        for index, component in enumerate(cells):
            width, height = macros[component.master].size(units)
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x[index] = component.x + width / 2
            y[index] = component.y + height / 2
        return x / units, y / units

    # Core and channels
    rows_boxes = definition.row_boxes(sites)
    if not rows_boxes:
        raise Failure("the DEF has no ROW statement, so no core area")
    core = tuple(function(box[index] for box in rows_boxes) / units
                 for function, index in ((min, 0), (min, 1), (max, 2), (max, 3)))
    block_boxes = {component.name: tuple(value / units for value in extent(component, macros, units))
                   for component in blocks}
    channels = channel_boxes(core, block_boxes.items(), args.channel_width, args.macro_margin, args.gap_width)
    if args.read_strip:
        box = block_boxes.get(args.read_strip)
        if box is None:
            raise Failure(f"no macro {args.read_strip} for the read strip")
        channels.append({"macro": args.read_strip, "side": "read strip",
                         "box": (box[2], box[1], box[2] + args.read_strip_width, box[3]), "cells": 0})
    logic_x, logic_y = centres(logic)
    in_channel = numpy.zeros(len(logic), dtype=bool)
    for channel in channels:
        hit = inside(logic_x, logic_y, channel["box"])
        channel["cells"] = int(hit.sum())
        in_channel |= hit

    # Groups against the mix
    rows = []
    complete = []
    for group in sorted(groups, key=lambda name: (int(name[1:]), name)):
        cells = groups[group]
        held = Counter(component.master for component in cells)
        short = {master: mix[master] - held[master] for master in mix if held[master] < mix[master]}
        extra = {master: held[master] - mix.get(master, 0) for master in held if held[master] > mix.get(master, 0)}
        x, y = centres(cells)
        detail = "; ".join([f"missing {count} {master}" for master, count in sorted(short.items())]
                           + [f"extra {count} {master}" for master, count in sorted(extra.items())])
        if short:
            failures.append(f"group {group} is incomplete: {detail}")
        elif extra:
            failures.append(f"group {group} has extra cells: {detail}")
        else:
            complete.append(group)
        row = {"group": group, "cells": len(cells), "x": x.mean(), "y": y.mean(),
               "complete": not short and not extra, "detail": detail, "nearest": 0, "worst": None, "channel": None}
        for channel in channels:
            if inside(row["x"], row["y"], channel["box"]):
                row["channel"] = label(channel)
                failures.append(f"group {group}'s centre ({row['x']:.1f}, {row['y']:.1f}) um lies in {label(channel)}")
                break
        rows.append(row)
    if not groups:
        failures.append("no spare group (no cell named spare_gNN_...)")
    if len(complete) != args.groups:
        failures.append(f"{len(complete)} complete groups, expected {args.groups}")

    # Tie nets
    # Each group's tie nets reach only its own cells, and every signal input of its cells is on one
    names = {component.name for component in components}
    tie_nets = defaultdict(dict)
    if not args.no_tie_nets:
        net_of = {}
        for net in definition.nets():
            for cell, pin in net.pins:
                if cell.startswith("spare_"):
                    net_of[cell, pin] = net.name
            match = TIE_NET.fullmatch(net.name)
            if not match:
                continue
            group, level = match.groups()
            tie_nets[group][level] = len(net.pins)
            if group not in groups:
                failures.append(f"tie net {net.name} has no group {group}")
            absent = [f"{cell}/{pin}" for cell, pin in net.pins if cell not in names]
            strangers = [f"{cell}/{pin}" for cell, pin in net.pins
                         if cell in names and not cell.startswith(f"spare_{group}_")]
            if absent:
                failures.append(f"tie net {net.name} names {len(absent)} pins of cells that the DEF lacks: "
                                + ", ".join(absent[:WORST_SHOWN]))
            if strangers:
                failures.append(f"tie net {net.name} reaches cells outside group {group}: "
                                + ", ".join(strangers[:WORST_SHOWN]))
            if not net.pins:
                failures.append(f"tie net {net.name} has no pin")
        for group in complete:
            ties = (f"spare_{group}_lo", f"spare_{group}_hi")
            loose = [f"{component.name}/{pin}" for component in groups[group]
                     for pin, (direction, use) in sorted(macros[component.master].pins.items())
                     if direction == "INPUT" and use not in ("POWER", "GROUND")
                     and net_of.get((component.name, pin)) not in ties]
            if loose:
                failures.append(f"group {group} has {len(loose)} inputs off its tie nets {ties[0]} and {ties[1]}: "
                                + ", ".join(loose[:WORST_SHOWN]))

    # Distance to the nearest complete group
    # Channel cells are left out: they are the SRAM pins' buffers and flops, which no fix rewires
    index_of = {row["group"]: index for index, row in enumerate(rows)}
    chosen = [index_of[group] for group in complete]
    centre_x = numpy.array([rows[index]["x"] for index in chosen])
    centre_y = numpy.array([rows[index]["y"] for index in chosen])
    held = numpy.flatnonzero(~in_channel)
    worst = None
    beyond = 0
    if len(held) and complete:
        nearest, distance, _ = nearest_groups(logic_x[held], logic_y[held], centre_x, centre_y)
        for position, count in enumerate(numpy.bincount(nearest, minlength=len(chosen))):
            rows[chosen[position]]["nearest"] = int(count)
        for position in range(len(chosen)):
            members = distance[nearest == position]
            rows[chosen[position]]["worst"] = float(members.max()) if len(members) else None
        order = numpy.argsort(-distance, kind="stable")
        worst = (float(distance[order[0]]), logic[held[order[0]]].name, complete[nearest[order[0]]])
        beyond = int((distance > args.bound).sum())
        if beyond:
            failures.append(f"{beyond} logic cells lie further than {args.bound:g} um from the nearest complete "
                            "group; worst: " + ", ".join(f"{logic[held[index]].name} {distance[index]:.1f} um from "
                                                         f"{complete[nearest[index]]}"
                                                         for index in order[:WORST_SHOWN]
                                                         if distance[index] > args.bound))

    # Hot registers
    hot = []
    registers = [index for index, component in enumerate(logic) if is_register(component.master)]
    for pattern in args.hot:
        matched = [index for index in registers if fnmatch.fnmatchcase(logic[index].name, pattern)]
        bounded = [index for index in matched if not in_channel[index]]
        entry = {"pattern": pattern, "registers": len(bounded), "channel": len(matched) - len(bounded),
                 "worst": None, "fewest": None, "beyond": 0}
        hot.append(entry)
        if not matched:
            failures.append(f"hot pattern {pattern} matches no register")
            continue
        if not bounded:
            failures.append(f"hot pattern {pattern} matches only registers in channels ({len(matched)})")
            continue
        if not complete:
            failures.append(f"hot pattern {pattern}: no complete group to hold its registers to")
            continue
        nearest, distance, within = nearest_groups(logic_x[bounded], logic_y[bounded], centre_x, centre_y,
                                                   args.hot_bound)
        far = int(distance.argmax())
        entry["worst"] = (float(distance[far]), logic[bounded[far]].name, complete[nearest[far]])
        entry["fewest"] = int(within.min())
        entry["beyond"] = int((distance > args.hot_bound).sum())
        if entry["beyond"]:
            failures.append(f"{entry['beyond']} registers of {pattern} lie further than {args.hot_bound:g} um from "
                            f"the nearest complete group; worst: {entry['worst'][1]} {entry['worst'][0]:.1f} um "
                            f"from {entry['worst'][2]}")

    return SimpleNamespace(counts=counts, rows=rows, complete=complete, tie_nets=tie_nets, logic=logic,
                           core=core, channels=channels, channel_cells=int(in_channel.sum()), worst=worst,
                           beyond=beyond, hot=hot, failures=failures)


def write_csv(args, result):
    counts = result.counts
    with open(args.out, "w", newline="") as stream:
        hot = f", hot bound {args.hot_bound:g} um for {' '.join(args.hot)}" if args.hot else ""
        strip = f", read strip of {args.read_strip}" if args.read_strip else ""
        stream.write(f"# generated-by: flow/spare_report.py from {args.def_path}, mix {args.mix}, "
                     f"{args.groups} groups expected, bound {args.bound:g} um{hot}, channels under "
                     f"{args.channel_width:g} um{strip}\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["record", "name", "kind", "count", "x_um", "y_um", "complete", "nearest_logic_cells",
                        "value"])
        order = {"logic": 0, "spare": 1, "physical": 2, "macro": 3}
        for (kind, master), count in sorted(counts.items(), key=lambda item: (order[item[0][0]], item[0][1])):
            table.writerow(["count", master, kind, count, "", "", "", "", ""])
        for channel in result.channels:
            x1, y1, x2, y2 = channel["box"]
            table.writerow(["channel", channel["macro"], channel["side"], channel["cells"], f"{(x1 + x2) / 2:.3f}",
                            f"{(y1 + y2) / 2:.3f}", "", "",
                            f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um, {area(channel['box']):.0f} um2"])
        for row in result.rows:
            ties = result.tie_nets.get(row["group"], {})
            tie_text = "tie nets " + ", ".join(f"{level} {ties[level]} pins" if level in ties else f"no {level}"
                                               for level in ("lo", "hi"))
            value = "; ".join(part for part in [
                row["detail"],
                "" if args.no_tie_nets else tie_text,
                f"centre in {row['channel']}" if row["channel"] else "",
                f"furthest of its nearest logic cells {row['worst']:.1f} um" if row["worst"] is not None else ""] if part)
            table.writerow(["group", row["group"], "spare", row["cells"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                            "yes" if row["complete"] else "no", row["nearest"] if row["complete"] else "", value])
        for entry in result.hot:
            worst = entry["worst"]
            value = "; ".join(part for part in [
                f"furthest {worst[1]} {worst[0]:.1f} um from {worst[2]}" if worst else "",
                f"fewest groups within {args.hot_bound:g} um {entry['fewest']}" if entry["fewest"] is not None else "",
                f"{entry['beyond']} beyond" if entry["beyond"] else "",
                f"{entry['channel']} in channels, left out" if entry["channel"] else ""] if part)
            table.writerow(["hot", entry["pattern"], "register", entry["registers"], "", "", "", "", value])
        summary = [
            ("logic_cells", len(result.logic)),
            ("channel_cells", result.channel_cells),
            ("spare_cells", sum(count for (kind, _), count in counts.items() if kind == "spare")),
            ("physical_cells", sum(count for (kind, _), count in counts.items() if kind == "physical")),
            ("macros", sum(count for (kind, _), count in counts.items() if kind == "macro")),
            ("core_um", "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*result.core)),
            ("channel_boxes", len(result.channels)),
            ("channel_area_um2", f"{sum(area(channel['box']) for channel in result.channels):.0f}"),
            ("groups", len(result.rows)),
            ("groups_complete", len(result.complete)),
            ("groups_expected", args.groups),
            ("max_distance_um", f"{result.worst[0]:.3f}" if result.worst else ""),
            ("max_distance_cell", f"{result.worst[1]} (to {result.worst[2]})" if result.worst else ""),
            ("bound_um", f"{args.bound:g}"),
            ("cells_beyond_bound", result.beyond),
        ]
        if args.hot:
            summary += [
                ("hot_bound_um", f"{args.hot_bound:g}"),
                ("hot_registers", sum(entry["registers"] for entry in result.hot)),
                ("hot_beyond_bound", sum(entry["beyond"] for entry in result.hot)),
            ]
        for name, value in summary:
            table.writerow(["summary", name, "", "", "", "", "", "", value])
        for failure in result.failures:
            table.writerow(["failure", "", "", "", "", "", "", "", failure])
        table.writerow(["summary", "result", "", "", "", "", "", "", "FAIL" if result.failures else "PASS"])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="a LEF with the DEF's masters or its rows' sites (repeat)")
    parser.add_argument("--mix", required=True, help="the spare group's mix, '<master> <count>' lines")
    parser.add_argument("--groups", type=int, required=True, help="the number of complete groups expected")
    parser.add_argument("--bound", type=float, required=True,
                        help="largest distance in um from a logic cell outside the channels to the nearest "
                             "complete group")
    parser.add_argument("--hot", action="append", default=[], metavar="PATTERN",
                        help="instance names of hot registers, a glob such as 'u_dp.cost*' (repeat)")
    parser.add_argument("--hot-bound", type=float, metavar="UM",
                        help="largest distance in um from a hot register to the nearest complete group")
    parser.add_argument("--channel-width", type=float, default=400,
                        help="a strip between a macro and the core edge narrower than this (um) is a channel")
    parser.add_argument("--gap-width", type=float, default=0,
                        help="a gap between two macros of a row narrower than this (um) is a channel")
    parser.add_argument("--macro-margin", type=float, default=15,
                        help="how far a channel reaches past the macro's sides (um)")
    parser.add_argument("--read-strip", metavar="NAME", help="the macro whose east side holds read-data rows")
    parser.add_argument("--read-strip-width", type=float, default=75, help="the read-data rows' width (um)")
    parser.add_argument("--out", required=True, help="the CSV report")
    parser.add_argument("--no-tie-nets", action="store_true", help="do not check the groups' tie nets")
    args = parser.parse_args()
    if bool(args.hot) != (args.hot_bound is not None):
        parser.error("--hot and --hot-bound go together")

    began = time.time()
    Path(args.out).unlink(missing_ok=True)
    try:
        result = report(args)
    except (Failure, DefError) as error:
        print(f"spare_report: FAIL ({error})")
        sys.exit(1)
    write_csv(args, result)

    spare = sum(count for (kind, _), count in result.counts.items() if kind == "spare")
    print(f"spare_report: {args.def_path}: {len(result.logic)} logic cells, {spare} spare cells in "
          f"{len(result.rows)} groups, {len(result.complete)} complete (expected {args.groups})")
    sides = Counter(channel["side"] for channel in result.channels)
    print(f"spare_report: {len(result.channels)} channel boxes, "
          f"{sum(area(channel['box']) for channel in result.channels) / 1e6:.3f} mm2 in all ("
          + ", ".join(f"{sides[side]} {side}" for side in SIDES + ("gap", "read strip") if sides[side])
          + f"), holding {result.channel_cells} logic cells that the bound leaves out")
    if result.worst:
        print(f"spare_report: furthest logic cell {result.worst[1]}, {result.worst[0]:.1f} um from group "
              f"{result.worst[2]} (bound {args.bound:g} um, {result.beyond} beyond)")
    for entry in result.hot:
        worst = entry["worst"]
        text = f"spare_report: hot {entry['pattern']}: {entry['registers']} registers"
        if entry["channel"]:
            text += f" ({entry['channel']} more in channels)"
        if worst:
            text += (f", furthest {worst[1]} {worst[0]:.1f} um from {worst[2]}, each within {args.hot_bound:g} um "
                     f"of {entry['fewest']} or more groups")
        print(text)
    for failure in result.failures:
        print(f"spare_report: FAIL: {failure}")
    print(f"spare_report: {'FAIL' if result.failures else 'PASS'}, {args.out}, {time.time() - began:.1f} s")
    if result.failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
