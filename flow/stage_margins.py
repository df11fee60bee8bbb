#!/usr/bin/env python3
"""Setup and hold margin of each layout stage, from its slack drift to the extracted layout."""

import argparse
import csv
import math
import sys
import textwrap
from pathlib import Path

from rc_tables import InputError, paragraph, rst_table, rst_title

COLUMNS = ["layout", "folder", "measured_at", "stage", "check", "corner", "endpoints", "drift_mean_ns",
           "drift_p95_ns", "drift_max_ns", "worst_endpoint", "guard_ns", "margin_ns"]
CHECK_COLUMNS = ["layout", "folder", "measured_at", "stage", "check", "corner", "drift_max_ns", "worst_endpoint",
                 "margin_ns", "table_layouts", "verdict"]
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "grt": "global route", "drt": "detailed route"}

# The extracted slack that this script recomputes must reproduce the flow's own report of the
# reference stage within this much
REPRODUCED_NS = 0.002


def read_slacks(path, corners):
    """(check, corner) -> endpoint -> slack in ns."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "corner", "endpoint", "slack_ns"]:
        raise InputError(f"{path}: no header line 'check corner endpoint slack_ns'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        check, corner, endpoint, value = fields
        if corners.get(check) != corner:
            raise InputError(f"{path}:{number}: {check} at {corner} is not a check of the table")
        try:
            slacks.setdefault((check, corner), {})[endpoint] = float(value)
        except ValueError:
            raise InputError(f"{path}:{number}: no slack for {endpoint} ('{value}')") from None
    return slacks


def drifts(stage_slacks, extracted, stage, check, corner, count):
    rows = stage_slacks.get((check, corner), {})
    if len(rows) != count:
        raise InputError(f"{stage}: {len(rows)} {check} endpoints at {corner}, {count} expected")
    reference = extracted.get((check, corner), {})
    missing = [endpoint for endpoint in rows if endpoint not in reference]
    if missing:
        raise InputError(f"{stage}: no extracted {check} slack for {len(missing)} endpoints, {missing[0]} first")
    return {endpoint: slack - reference[endpoint] for endpoint, slack in rows.items()}


def summary(values):
    ordered = sorted(values.values())
    return {
        "mean": sum(ordered) / len(ordered),
        "p95": ordered[min(len(ordered) - 1, math.ceil(0.95 * len(ordered)) - 1)],
        "max": ordered[-1],
        "worst": max(values, key=values.get),
        "endpoints": len(ordered),
    }


def measure(layout, args, corners):
    """(stage, check) -> drift figures of one layout. The drift is the stage's slack less the
    extracted slack of the same endpoint, on the endpoints that the stage itself reports worst."""
    extracted = {}
    for corner in corners.values():
        for key, values in read_slacks(layout["extracted"].format(corner=corner), corners).items():
            extracted.setdefault(key, {}).update(values)

    reference = read_slacks(layout["stages"].format(stage=args.reference), corners)
    for check, corner in corners.items():
        for endpoint, difference in drifts(reference, extracted, args.reference, check, corner,
                                           args.endpoints).items():
            if abs(difference) > REPRODUCED_NS:
                raise InputError(f"{layout['id']} {args.reference}: the extracted {check} slack of {endpoint} "
                                 f"differs from the stage report by {difference * 1e3:.1f} ps")

    measured = {}
    for stage in args.stages.split():
        slacks = read_slacks(layout["stages"].format(stage=stage), corners)
        for check, corner in corners.items():
            measured[(stage, check)] = summary(drifts(slacks, extracted, stage, check, corner, args.endpoints))
    return measured


def margin_of(statistics, step):
    """The largest statistic plus the spread between the layouts, rounded up to the step and never
    below zero."""
    guard = max(statistics) - min(statistics)
    return guard, max(0.0, math.ceil(round((max(statistics) + guard) / step, 6)) * step)


def build(layouts, measured, args, corners):
    stages = args.stages.split()
    rows, margins = [], {}
    for stage in stages:
        for check, corner in corners.items():
            statistics = [measured[layout["id"]][(stage, check)]["max"] for layout in layouts]
            guard, margin = margin_of(statistics, args.step)
            margins[(stage, check)] = (guard, margin)
            for layout in layouts:
                figures = measured[layout["id"]][(stage, check)]
                rows.append([layout["id"], layout["folder"], args.commit, stage, check, corner,
                             figures["endpoints"], f"{figures['mean']:.4f}", f"{figures['p95']:.4f}",
                             f"{figures['max']:.4f}", figures["worst"], f"{guard:.4f}", f"{margin:.3f}"])
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    sources = ", ".join(f"{layout['id']} ({layout['folder']})" for layout in layouts)
    lines = ["# Generated by flow/stage_margins.py through make stage-margins, which rewrites it"]
    lines += [f"# {line}" for line in textwrap.wrap(f"Slack drift to extraction on layouts {sources}, measured at "
                                                   f"{args.commit}", width=94, break_long_words=False)]
    lines.append("")
    for (stage, check), (_, margin) in margins.items():
        lines.append(f"set stage_margin({stage},{check}) {margin:.3f}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    ids = [layout["id"] for layout in layouts]
    setup, hold = corners["setup"], corners["hold"]
    text = rst_title("Stage margins")
    text += paragraph(f"Generated by flow/stage_margins.py from layouts {sources}, measured at {args.commit}.")
    text += paragraph(
        f"Each stage's slack on the {args.endpoints} endpoints that its own report lists as worst is compared",
        f"with the slack of the same endpoints on the layout's {args.reference} stage, with its OpenRCX SPEF,",
        f"setup at {setup} and hold at {hold}. The drift is the stage slack less the extracted slack, so a",
        "positive drift is optimism of the stage. A layout's statistic is its largest drift. The margin is",
        "the largest statistic over the layouts plus a guard, the spread of the statistic between them,",
        f"rounded up to {args.step * 1e3:.0f} ps and never below 0. An endpoint that has its stage's margin",
        "in hand meets at extraction, and 'make stage-margins-check' confirms every margin on a layout that",
        "is none of these.")
    header = ["stage", "check"] + [f"{layout_id} (ns)" for layout_id in ids] + ["guard (ns)", "margin (ns)"]
    body = []
    for (stage, check), (guard, margin) in margins.items():
        body.append([STAGE_NAMES.get(stage, stage), check] +
                     [f"{measured[layout_id][(stage, check)]['max']:.4f}" for layout_id in ids] +
                     [f"{guard:.4f}", f"{margin:.3f}"])
    text += rst_table(header, body)
    text += paragraph("Drift of each layout, mean, 95th percentile and largest, with the endpoint of the largest:")
    body = []
    for (stage, check) in margins:
        for layout_id in ids:
            figures = measured[layout_id][(stage, check)]
            body.append([STAGE_NAMES.get(stage, stage), check, layout_id,
                         f"{figures['mean']:.4f} / {figures['p95']:.4f} / {figures['max']:.4f}", figures["worst"]])
    text += rst_table(["stage", "check", "layout", "drift (ns)", "at"], body)
    Path(args.rst).write_text("\n".join(text))
    for (stage, check), (guard, margin) in margins.items():
        statistics = " ".join(f"{measured[layout_id][(stage, check)]['max']:.4f}" for layout_id in ids)
        print(f"stage_margins: {stage} {check} drift max {statistics} ns, guard {guard:.4f} ns, margin {margin:.3f} ns")
    return 0


def read_table(path, stages, corners):
    """(stage, check) -> margin, and the table's source layouts."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        rows = list(reader)
    if header != COLUMNS:
        raise InputError(f"{path}: header is not {','.join(COLUMNS)}")
    margins, sources = {}, {}
    for number, row in enumerate(rows, 2):
        if len(row) != len(COLUMNS):
            raise InputError(f"{path}:{number}: unparsed line: {','.join(row)}")
        fields = dict(zip(COLUMNS, row))
        key = (fields["stage"], fields["check"])
        if fields["stage"] not in stages or corners.get(fields["check"]) != fields["corner"]:
            raise InputError(f"{path}:{number}: {key[0]} {key[1]} at {fields['corner']} is no row of the check")
        try:
            margin = float(fields["margin_ns"])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed margin '{fields['margin_ns']}'") from None
        if margins.setdefault(key, margin) != margin:
            raise InputError(f"{path}:{number}: a second margin for {key[0]} {key[1]}")
        sources.setdefault(fields["layout"], set()).add(key)
    if len(sources) < 2:
        raise InputError(f"{path}: margins from {len(sources)} layout, two or more expected")
    for layout_id, keys in sources.items():
        if keys != set(margins):
            raise InputError(f"{path}: layout {layout_id} lacks rows that the others have")
    return margins, sorted(sources)


def check(layout, measured, args, corners):
    stages = args.stages.split()
    try:
        margins, sources = read_table(args.check, stages, corners)
    except (InputError, OSError) as error:
        print(f"stage_margins: FAIL {error}")
        return 1
    failed = False
    rows = []
    if layout["id"] in sources:
        print(f"stage_margins: FAIL layout {layout['id']} ({layout['folder']}) is one of the table's sources, "
              f"{' '.join(sources)}, and cannot confirm it")
        failed = True
    for stage in stages:
        for check_name, corner in corners.items():
            figures = measured[(stage, check_name)]
            margin = margins.get((stage, check_name))
            if margin is None:
                print(f"stage_margins: FAIL no margin for {stage} {check_name} in {args.check}")
                failed = True
                rows.append([stage, check_name, corner, figures, "", "FAIL"])
                continue
            verdict = "PASS" if figures["max"] <= margin + 1e-9 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"stage_margins: {verdict} {stage} {check_name}: drift of {figures['max']:.4f} ns at "
                  f"{figures['worst']} {'within' if verdict == 'PASS' else 'above'} its margin of {margin:.3f} ns")
            rows.append([stage, check_name, corner, figures, f"{margin:.3f}", verdict])

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(CHECK_COLUMNS)
            for stage, check_name, corner, figures, margin, verdict in rows:
                writer.writerow([layout["id"], layout["folder"], args.commit, stage, check_name, corner,
                                 f"{figures['max']:.4f}", figures["worst"], margin, " ".join(sources), verdict])
    if args.rst:
        text = rst_title("Stage margin check")
        text += paragraph(f"Generated by flow/stage_margins.py for layout {layout['id']} ({layout['folder']}),",
                          f"measured at {args.commit}, against {args.check}, whose margins come from layouts",
                          f"{', '.join(sources)}.")
        if layout["id"] in sources:
            text += paragraph("The layout is one of the table's own sources, so this is no confirmation.")
        body = [[STAGE_NAMES.get(stage, stage), check_name, f"{figures['max']:.4f}", figures["worst"],
                 margin or "none", verdict] for stage, check_name, corner, figures, margin, verdict in rows]
        text += rst_table(["stage", "check", "largest drift (ns)", "at", "margin (ns)", "result"], body)
        Path(args.rst).write_text("\n".join(text))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("ID", "FOLDER", "STAGES", "EXTRACTED"),
                        help="layout id and folder, its stage slack reports with {stage} in the name, and the "
                             "extracted slack of the listed endpoints with {corner} in the name")
    parser.add_argument("--stages", required=True, help="stages that get a margin")
    parser.add_argument("--reference", required=True, help="the extracted stage that the drift is taken to")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--endpoints", type=int, required=True, help="endpoints that each stage report lists")
    parser.add_argument("--step", type=float, default=0.01, help="margins are rounded up to this, in ns")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--tcl", help="Tcl file of the margins, for the layout stages")
    parser.add_argument("--check", help="margin table to confirm on the one layout given")
    args = parser.parse_args()
    corners = {"setup": args.setup_corner, "hold": args.hold_corner}
    layouts = [dict(zip(("id", "folder", "stages", "extracted"), values)) for values in args.layout]
    if args.check:
        if len(layouts) != 1:
            parser.error("--check confirms one layout")
    elif not (args.csv and args.rst and args.tcl):
        parser.error("give --check, or --csv, --rst and --tcl")

    try:
        if not args.check:
            ids = [layout["id"] for layout in layouts]
            if len(set(ids)) != len(ids):
                raise InputError(f"a layout is given twice: {' '.join(ids)}")
            if len(layouts) < 2:
                raise InputError("the guard between layouts needs two layouts or more")
        measured = {layout["id"]: measure(layout, args, corners) for layout in layouts}
    except (InputError, OSError) as error:
        print(f"stage_margins: FAIL {error}")
        return 1
    if args.check:
        return check(layouts[0], measured[layouts[0]["id"]], args, corners)
    return build(layouts, measured, args, corners)


if __name__ == "__main__":
    sys.exit(main())
