#!/usr/bin/env python3
"""Setup and hold margin of each layout stage, from the drift of its timing view to sign-off's."""

import argparse
import csv
import fnmatch
import math
import statistics
import sys
import textwrap
from pathlib import Path

from rc_tables import InputError, paragraph, rst_table, rst_title

COLUMNS = ["layout", "folder", "source", "stage", "check", "corner", "population", "drift_mean_ns",
           "drift_statistic_ns", "drift_max_ns", "worst_endpoint", "guard_ns", "margin_ns"]
CHECK_COLUMNS = ["layout", "folder", "measured_at", "stage", "check", "corner", "population",
                 "drift_statistic_ns", "drift_max_ns", "worst_endpoint", "margin_ns", "table_layouts", "verdict"]
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "grt": "global route", "drt": "detailed route"}

# One-sided 95% quantile of Student's t by degrees of freedom, for the prediction bound of the
# statistic on a further layout
T95 = {2: 2.920, 3: 2.353, 4: 2.132, 5: 2.015, 6: 1.943, 7: 1.895, 8: 1.860, 9: 1.833, 10: 1.812}

# Fewest endpoints that a view must time, against a view cut short
ENDPOINTS_MIN = 1000


def read_slacks(path, check, corner):
    """Endpoint -> slack in ns, from one view's file."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "corner", "endpoint", "slack_ns"]:
        raise InputError(f"{path}: no header line 'check corner endpoint slack_ns'")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        if fields[0] != check or fields[1] != corner:
            raise InputError(f"{path}:{number}: {fields[0]} at {fields[1]}, {check} at {corner} expected")
        try:
            slacks[fields[2]] = float(fields[3])
        except ValueError:
            raise InputError(f"{path}:{number}: no slack for {fields[2]} ('{fields[3]}')") from None
    if len(slacks) < ENDPOINTS_MIN:
        raise InputError(f"{path}: {len(slacks)} endpoints, {ENDPOINTS_MIN} or more expected")
    return slacks


def worst(slacks, count):
    return set(sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))[:count])


def nearest_rank(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def measure(layout, args, corners):
    """(stage, check) -> drift figures of one layout. The population is the worst endpoints of the
    stage's view together with the worst of sign-off's view, so that neither side's error alone
    chooses it."""
    measured = {}
    for check, corner in corners.items():
        reference = read_slacks(layout["views"].format(view=args.reference, corner=corner), check, corner)
        for stage in args.stages.split():
            view = read_slacks(layout["views"].format(view=stage, corner=corner), check, corner)
            missing = set(view) ^ set(reference)
            if len(missing) > 0.01 * len(reference):
                raise InputError(f"{layout['id']} {stage} {check}: {len(missing)} endpoints are timed in only one of "
                                 f"the two views, {sorted(missing)[0]} first")
            excluded = args.exclude.get(stage, [])
            common = {endpoint: view[endpoint] for endpoint in view if endpoint in reference
                      and not any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in excluded)}
            # Sorted, so that a tie for the largest drift names the same endpoint in every run
            population = sorted(worst(common, args.endpoints) | worst({e: reference[e] for e in common}, args.endpoints))
            drifts = {endpoint: common[endpoint] - reference[endpoint] for endpoint in population}
            measured[(stage, check)] = {
                "population": len(drifts),
                "mean": statistics.fmean(drifts.values()),
                "statistic": nearest_rank(drifts.values(), args.coverage),
                "max": max(drifts.values()),
                "worst": max(drifts, key=drifts.get),
            }
    return measured


def margin_of(values, step):
    """Upper 95% prediction bound of the statistic on a further layout of the same flow, rounded
    up to the step and never below zero."""
    count = len(values)
    guard = T95[min(count - 1, max(T95))] * statistics.stdev(values) * math.sqrt(1 + 1 / count)
    mean = statistics.fmean(values)
    return guard, max(0.0, math.ceil(round((mean + guard) / step, 6)) * step)


def build(layouts, measured, args, corners):
    stages = args.stages.split()
    rows, margins = [], {}
    for stage in stages:
        for check, corner in corners.items():
            values = [measured[layout["id"]][(stage, check)]["statistic"] for layout in layouts]
            guard, margin = margin_of(values, args.step)
            margins[(stage, check)] = (guard, margin)
            for layout in layouts:
                figures = measured[layout["id"]][(stage, check)]
                rows.append([layout["id"], layout["folder"], layout["source"], stage, check, corner,
                             figures["population"], f"{figures['mean']:.4f}", f"{figures['statistic']:.4f}",
                             f"{figures['max']:.4f}", figures["worst"], f"{guard:.4f}", f"{margin:.3f}"])
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    coverage = f"{args.coverage * 100:.0f}th percentile"
    sources = [f"{layout['folder']} ({layout['source']})" for layout in layouts]
    lines = ["# Generated by flow/stage_margins.py through make stage-margins, which rewrites it"]
    lines += [f"# {line}" for line in textwrap.wrap(
        f"Drift of each stage's timing view to sign-off's extraction on the source layouts "
        f"{'; '.join(sources)}", width=94, break_long_words=False)]
    lines.append("")
    for (stage, check), (_, margin) in margins.items():
        lines.append(f"set stage_margin({stage},{check}) {margin:.3f}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    ids = [layout["id"] for layout in layouts]
    setup, hold = corners["setup"], corners["hold"]
    text = rst_title("Stage margins")
    text += paragraph("Generated by flow/stage_margins.py (make stage-margins) from the source layouts below,",
                      "each built by the make target that it names, at the commit that it names.")
    text += rst_table(["layout", "folder", "built by"],
                      [[layout["id"], layout["folder"], layout["source"]] for layout in layouts])
    text += paragraph(
        "Each source is a finished layout. Its netlist and placement are timed as each stage times its",
        "own: placement with ideal clocks and the placement estimate, the clock tree with propagated",
        "clocks and the placement estimate, global route with the estimate of the global routes that the",
        "final database keeps (the global-route stage's own after the long nets' move, and those that the",
        "repair rounds routed again), and the detailed-route stage with the parasitics that the ECO last",
        "judged on. Sign-off's own",
        f"extraction of the same layout is the reference, setup at {setup} and hold at {hold}. The drift",
        "of an endpoint is the view's slack less sign-off's, so a positive drift is optimism of the view.",
        "Since every view times the same netlist, no repair of a later stage moves it.")
    for stage, patterns in args.exclude.items():
        text += paragraph(f"The {STAGE_NAMES.get(stage, stage)} row leaves out the endpoints {', '.join(patterns)},",
                          "which the next stage's row covers.")
    text += paragraph(
        f"The population is the {args.endpoints} worst endpoints of the view together with the",
        f"{args.endpoints} worst of sign-off's, and a layout's statistic is the {coverage} of the",
        "drift over it. The margin is the upper 95% prediction bound of that statistic on a further",
        "layout, from its mean and standard deviation over the sources (Student's t), rounded up to",
        f"{args.step * 1e3:.0f} ps and never below 0. 'make stage-margins-check' confirms it on a layout",
        "that is none of the sources.")
    header = ["stage", "check"] + [f"{layout_id} (ns)" for layout_id in ids] + ["guard (ns)", "margin (ns)"]
    body = []
    for (stage, check), (guard, margin) in margins.items():
        body.append([STAGE_NAMES.get(stage, stage), check] +
                    [f"{measured[layout_id][(stage, check)]['statistic']:.4f}" for layout_id in ids] +
                    [f"{guard:.4f}", f"{margin:.3f}"])
    text += rst_table(header, body)
    text += paragraph("Drift of each layout, mean, statistic and largest, with the endpoint of the largest:")
    body = []
    for (stage, check) in margins:
        for layout_id in ids:
            figures = measured[layout_id][(stage, check)]
            body.append([STAGE_NAMES.get(stage, stage), check, layout_id, figures["population"],
                         f"{figures['mean']:.4f} / {figures['statistic']:.4f} / {figures['max']:.4f}",
                         figures["worst"]])
    text += rst_table(["stage", "check", "layout", "endpoints", "drift (ns)", "at"], body)
    Path(args.rst).write_text("\n".join(text))
    for (stage, check), (guard, margin) in margins.items():
        values = " ".join(f"{measured[layout_id][(stage, check)]['statistic']:.4f}" for layout_id in ids)
        print(f"stage_margins: {stage} {check} drift {values} ns, guard {guard:.4f} ns, margin {margin:.3f} ns")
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
    if len(sources) < 3:
        raise InputError(f"{path}: margins from {len(sources)} layouts, three or more expected")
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
            verdict = "PASS" if figures["statistic"] <= margin + 1e-9 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"stage_margins: {verdict} {stage} {check_name}: drift statistic {figures['statistic']:.4f} ns "
                  f"{'within' if verdict == 'PASS' else 'above'} its margin of {margin:.3f} ns "
                  f"(largest {figures['max']:.4f} ns at {figures['worst']})")
            rows.append([stage, check_name, corner, figures, f"{margin:.3f}", verdict])

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(CHECK_COLUMNS)
            for stage, check_name, corner, figures, margin, verdict in rows:
                writer.writerow([layout["id"], layout["folder"], args.commit, stage, check_name, corner,
                                 figures["population"], f"{figures['statistic']:.4f}", f"{figures['max']:.4f}",
                                 figures["worst"], margin, " ".join(sources), verdict])
    if args.rst:
        text = rst_title("Stage margin check")
        text += paragraph(f"Generated by flow/stage_margins.py for layout {layout['id']} ({layout['folder']}),",
                          f"measured at {args.commit}, against {args.check}, whose margins come from layouts",
                          f"{', '.join(sources)}. The statistic is the {args.coverage * 100:.0f}th percentile of the",
                          "drift over the population that the table's report describes.")
        if layout["id"] in sources:
            text += paragraph("The layout is one of the table's own sources, so this is no confirmation.")
        body = [[STAGE_NAMES.get(stage, stage), check_name, figures["population"], f"{figures['statistic']:.4f}",
                 f"{figures['max']:.4f}", figures["worst"], margin or "none", verdict]
                for stage, check_name, corner, figures, margin, verdict in rows]
        text += rst_table(["stage", "check", "endpoints", "statistic (ns)", "largest (ns)", "at", "margin (ns)",
                           "result"], body)
        Path(args.rst).write_text("\n".join(text))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("ID", "FOLDER", "SOURCE", "VIEWS"),
                        help="layout id and folder, how it was built, and its views' endpoint slacks with {view} "
                             "and {corner} in the name")
    parser.add_argument("--stages", required=True, help="stages that get a margin")
    parser.add_argument("--reference", required=True, help="the view that the drift is taken to")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--endpoints", type=int, required=True, help="worst endpoints of each view in the population")
    parser.add_argument("--coverage", type=float, required=True, help="share of the population under the statistic")
    parser.add_argument("--exclude", action="append", default=[], metavar="STAGE:PATTERN",
                        help="endpoints that a stage's row leaves to the next stage")
    parser.add_argument("--step", type=float, default=0.01, help="margins are rounded up to this, in ns")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--tcl", help="Tcl file of the margins, for the layout stages")
    parser.add_argument("--check", help="margin table to confirm on the one layout given")
    args = parser.parse_args()
    corners = {"setup": args.setup_corner, "hold": args.hold_corner}
    excludes = {}
    for item in args.exclude:
        stage, _, pattern = item.partition(":")
        if stage not in args.stages.split() or not pattern:
            parser.error(f"--exclude {item}: give STAGE:PATTERN with one of the stages")
        excludes.setdefault(stage, []).append(pattern)
    args.exclude = excludes
    layouts = [dict(zip(("id", "folder", "source", "views"), values)) for values in args.layout]
    if args.check:
        if len(layouts) != 1:
            parser.error("--check confirms one layout")
    elif not (args.csv and args.rst and args.tcl):
        parser.error("give --check, or --csv, --rst and --tcl")
    if not 0.5 <= args.coverage <= 1:
        parser.error("--coverage is a share between 0.5 and 1")

    try:
        if not args.check:
            ids = [layout["id"] for layout in layouts]
            if len(set(ids)) != len(ids):
                raise InputError(f"a layout is given twice: {' '.join(ids)}")
            if len(layouts) < 3:
                raise InputError("the prediction bound needs three source layouts or more")
        measured = {layout["id"]: measure(layout, args, corners) for layout in layouts}
    except (InputError, OSError) as error:
        print(f"stage_margins: FAIL {error}")
        return 1
    if args.check:
        return check(layouts[0], measured[layouts[0]["id"]], args, corners)
    return build(layouts, measured, args, corners)


if __name__ == "__main__":
    sys.exit(main())
