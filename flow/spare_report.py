#!/usr/bin/env python3
"""Spare-cell report of a placed or routed DEF: cells by master, logic and spare apart, the spare
groups against their mix, and each logic cell's distance to the nearest complete group.

Spare cells are named spare_gNN_<master short name>_<k> (spare_g07_or3_4_0 is an
sky130_fd_sc_hd__or3_4 of group g07), and a group's tie nets are spare_gNN_lo and spare_gNN_hi.
The mix (--mix) holds '<master> <count>' lines with full master names and '#' comments; a group
is complete when it holds exactly the mix's masters and counts.

Cells are sorted as follows (LEF CLASS from --lef, master names as in sky130):
  spare     the instance name starts with 'spare_' (it must then follow the pattern above)
  physical  physical-only cells, by the LEF CLASS CORE WELLTAP (well taps), CORE SPACER (fill),
            CORE ANTENNACELL (antenna diodes) and ENDCAP, or by the master's short name
            (decap_*, lpflow_decapkapwr_*, fill_*, tap*_*, diode_*, fakediode_*), because the
            kit's LEF gives the decaps CLASS CORE and sky130_ef_sc_hd__decap_12 CLASS BLOCK
  macro     LEF CLASS BLOCK (the SRAMs), counted apart
  logic     every other cell of a LEF CLASS CORE (CORE, CORE TIEHIGH, ...)
A master missing from the LEFs, or of another class, fails.

The report fails (exit 1) when a group is incomplete or holds extra cells, when the number of
complete groups differs from --groups or there is no group, when a signal input of a complete
group's cell is not on the group's tie nets or a tie net reaches a cell outside its group (unless
--no-tie-nets; LEF DIRECTION INPUT, USE not POWER or GROUND), when a logic or spare cell is not
placed, when a logic cell's centre lies further than --bound um (Manhattan) from the centre of
the nearest complete group (the mean of its cells' centres), or when any line of the DEF or the
mix cannot be read. The CSV (--out) is removed first and written again unless the inputs cannot
be read (an unreadable line, a master missing from the LEFs, an unplaced cell); its last rows say
PASS or FAIL and why.
"""

import argparse
import csv
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from def_file import DefError, read_def, read_lef_macros

SPARE_NAME = re.compile(r"spare_g(\d+)_(.+)_(\d+)")
LIBRARY_PREFIX = "sky130_fd_sc_hd__"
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


def report(args):
    failures = []
    mix = read_mix(args.mix)
    macros = read_lef_macros(args.lef)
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
    unplaced = [component.name for component in logic + [cell for cells in groups.values() for cell in cells]
                if not component.placed]
    if unplaced:
        raise Failure(f"{len(unplaced)} logic or spare cells are not placed: {', '.join(unplaced[:WORST_SHOWN])}")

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
        rows.append({"group": group, "cells": len(cells), "x": x.mean(), "y": y.mean(),
                     "complete": not short and not extra, "detail": detail, "nearest": 0, "worst": None})
    if not groups:
        failures.append("no spare group (no cell named spare_gNN_...)")
    if len(complete) != args.groups:
        failures.append(f"{len(complete)} complete groups, expected {args.groups}")

    # Tie nets: each group's own, reaching only its cells, and every signal input of a group's cells
    # (LEF DIRECTION INPUT, USE other than POWER and GROUND) on one of them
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

    # Distance of each logic cell to the nearest complete group
    worst = None
    beyond = 0
    worst_cells = []
    if logic and complete:
        index_of = {row["group"]: index for index, row in enumerate(rows)}
        chosen = [index_of[group] for group in complete]
        centre_x = numpy.array([rows[index]["x"] for index in chosen])
        centre_y = numpy.array([rows[index]["y"] for index in chosen])
        x, y = centres(logic)
        nearest = numpy.empty(len(logic), dtype=numpy.int64)
        distance = numpy.empty(len(logic))
        for start in range(0, len(logic), CHUNK):
            block = numpy.abs(x[start:start + CHUNK, None] - centre_x[None, :]) \
                + numpy.abs(y[start:start + CHUNK, None] - centre_y[None, :])
            nearest[start:start + CHUNK] = block.argmin(axis=1)
            distance[start:start + CHUNK] = block[numpy.arange(len(block)), nearest[start:start + CHUNK]]
        for position, count in enumerate(numpy.bincount(nearest, minlength=len(chosen))):
            rows[chosen[position]]["nearest"] = int(count)
        for position in range(len(chosen)):
            members = distance[nearest == position]
            rows[chosen[position]]["worst"] = float(members.max()) if len(members) else None
        order = numpy.argsort(-distance, kind="stable")
        worst = (float(distance[order[0]]), logic[order[0]].name, complete[nearest[order[0]]])
        beyond = int((distance > args.bound).sum())
        worst_cells = [(float(distance[index]), logic[index].name, complete[nearest[index]])
                       for index in order[:WORST_SHOWN]]
        if beyond:
            failures.append(f"{beyond} logic cells lie further than {args.bound:g} um from the nearest complete "
                            "group; worst: " + ", ".join(f"{name} {value:.1f} um from {group}"
                                                         for value, name, group in worst_cells
                                                         if value > args.bound))
    return definition, counts, rows, complete, tie_nets, logic, worst, beyond, failures


def write_csv(args, definition, counts, rows, complete, tie_nets, logic, worst, beyond, failures):
    spare = sum(count for (kind, _), count in counts.items() if kind == "spare")
    with open(args.out, "w", newline="") as stream:
        source = f" ({definition.generated_by})" if definition.generated_by else ""
        stream.write(f"# generated-by: flow/spare_report.py from {args.def_path}{source}, mix {args.mix}, "
                     f"{args.groups} groups expected, bound {args.bound:g} um\n")
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["record", "name", "kind", "count", "x_um", "y_um", "complete", "nearest_logic_cells",
                        "value"])
        order = {"logic": 0, "spare": 1, "physical": 2, "macro": 3}
        for (kind, master), count in sorted(counts.items(), key=lambda item: (order[item[0][0]], item[0][1])):
            table.writerow(["count", master, kind, count, "", "", "", "", ""])
        for row in rows:
            ties = tie_nets.get(row["group"], {})
            tie_text = "tie nets " + ", ".join(f"{level} {ties[level]} pins" if level in ties else f"no {level}"
                                               for level in ("lo", "hi"))
            value = "; ".join(part for part in [
                row["detail"],
                "" if args.no_tie_nets else tie_text,
                f"furthest of its nearest logic cells {row['worst']:.1f} um" if row["worst"] is not None else ""] if part)
            table.writerow(["group", row["group"], "spare", row["cells"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                            "yes" if row["complete"] else "no", row["nearest"] if row["complete"] else "", value])
        summary = [
            ("logic_cells", len(logic)),
            ("spare_cells", spare),
            ("physical_cells", sum(count for (kind, _), count in counts.items() if kind == "physical")),
            ("macros", sum(count for (kind, _), count in counts.items() if kind == "macro")),
            ("groups", len(rows)),
            ("groups_complete", len(complete)),
            ("groups_expected", args.groups),
            ("max_distance_um", f"{worst[0]:.3f}" if worst else ""),
            ("max_distance_cell", f"{worst[1]} (to {worst[2]})" if worst else ""),
            ("bound_um", f"{args.bound:g}"),
            ("cells_beyond_bound", beyond),
        ]
        for name, value in summary:
            table.writerow(["summary", name, "", "", "", "", "", "", value])
        for failure in failures:
            table.writerow(["failure", "", "", "", "", "", "", "", failure])
        table.writerow(["summary", "result", "", "", "", "", "", "", "FAIL" if failures else "PASS"])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="the placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with the DEF's masters (repeat)")
    parser.add_argument("--mix", required=True, help="the spare group's mix, '<master> <count>' lines")
    parser.add_argument("--groups", type=int, required=True, help="the number of complete groups expected")
    parser.add_argument("--bound", type=float, required=True,
                        help="largest distance in um from a logic cell to the nearest complete group")
    parser.add_argument("--out", required=True, help="the CSV report")
    parser.add_argument("--no-tie-nets", action="store_true", help="do not check the groups' tie nets")
    args = parser.parse_args()

    began = time.time()
    Path(args.out).unlink(missing_ok=True)
    try:
        result = report(args)
    except (Failure, DefError) as error:
        print(f"spare_report: FAIL ({error})")
        sys.exit(1)
    definition, counts, rows, complete, tie_nets, logic, worst, beyond, failures = result
    write_csv(args, *result)
    spare = sum(count for (kind, _), count in counts.items() if kind == "spare")
    print(f"spare_report: {args.def_path}: {len(logic)} logic cells, {spare} spare cells in {len(rows)} groups, "
          f"{len(complete)} complete (expected {args.groups})")
    if worst:
        print(f"spare_report: furthest logic cell {worst[1]}, {worst[0]:.1f} um from group {worst[2]} "
              f"(bound {args.bound:g} um, {beyond} beyond)")
    for failure in failures:
        print(f"spare_report: FAIL: {failure}")
    print(f"spare_report: {'FAIL' if failures else 'PASS'}, {args.out}, {time.time() - began:.1f} s")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
