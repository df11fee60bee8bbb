#!/usr/bin/env python3
"""Compares the global-route estimate with extraction, net by net and on the worst path."""

import argparse
import csv
import sys
from pathlib import Path

from rc_tables import InputError, pairs, paragraph, percentile, read_net_delays, read_tsv, rst_table, rst_title


def worst_slack(path, check, corner):
    rows = [row for row in read_tsv(path, ["check", "corner", "endpoint", "slack_ns"])
            if row["check"] == check and row["corner"] == corner]
    if len(rows) != 1:
        raise InputError(f"{path}: {len(rows)} lines of {check} at {corner}, one expected")
    try:
        return float(rows[0]["slack_ns"]), rows[0]["endpoint"]
    except ValueError:
        raise InputError(f"{path}: unparsed slack '{rows[0]['slack_ns']}'") from None


def ratio_stats(nets, estimated, extracted, tolerance):
    ratios = [estimated[net][0] / extracted[net][0] for net in nets]
    if not ratios:
        return None
    return {
        "nets": len(nets),
        "within": sum(abs(ratio - 1) <= tolerance for ratio in ratios) / len(nets),
        "within_2x": sum(abs(ratio - 1) <= 2 * tolerance for ratio in ratios) / len(nets),
        "median": percentile(ratios, 0.5),
        "p05": percentile(ratios, 0.05),
        "p95": percentile(ratios, 0.95),
    }


def correlate(corner, estimated, extracted, count, tolerance):
    """The nets of largest estimated wire delay that reach the routed layout with the same pins,
    all of them and apart by kind, and for comparison the same number chosen by extracted delay."""
    absent = sum(net not in extracted for net in estimated)
    if absent > 0.01 * len(estimated):
        raise InputError(f"{corner}: {absent} of {len(estimated)} estimated nets have no extracted delay")
    alike = [net for net in estimated if net in extracted and extracted[net][2] == estimated[net][2]]
    worst, changed = [], 0
    for net in sorted(estimated, key=lambda net: -estimated[net][0]):
        if len(worst) == count:
            break
        if net in extracted and extracted[net][2] == estimated[net][2]:
            worst.append(net)
        else:
            changed += 1
    if len(worst) < count:
        raise InputError(f"{corner}: only {len(worst)} estimated nets reach the routed layout unchanged")
    missing = [net for net in worst if extracted[net][0] <= 0]
    if missing:
        raise InputError(f"{corner}: {len(missing)} of the worst nets have no extracted wire delay, "
                         f"{missing[0]} first")
    by_extraction = sorted((net for net in alike if extracted[net][0] > 0), key=lambda net: -extracted[net][0])
    result = {
        "worst": worst,
        "changed": changed,
        "range": (estimated[worst[-1]][0], estimated[worst[0]][0]),
        "all": ratio_stats(worst, estimated, extracted, tolerance),
        "signal": ratio_stats([net for net in worst if not estimated[net][1]], estimated, extracted, tolerance),
        "clock": ratio_stats([net for net in worst if estimated[net][1]], estimated, extracted, tolerance),
        "by_extraction": ratio_stats(by_extraction[:count], estimated, extracted, tolerance),
    }
    result["ratio"] = {net: estimated[net][0] / extracted[net][0] for net in worst}
    return result


def read_wires(path):
    """Net -> wire length by layer (um), from report_wire_length -verbose -file."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split()
    if header[:2] != ["tool", "net"] or not any(name.endswith("_wl") for name in header[2:]):
        raise InputError(f"{path}: no header line 'tool net total_wl ... LAYER_wl'")
    layers = [(index, name[:-3]) for index, name in enumerate(header) if name.endswith("_wl") and name != "total_wl"]
    wires = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        try:
            wires[fields[1]] = {layer: float(fields[index]) for index, layer in layers}
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}") from None
    if not wires:
        raise InputError(f"{path}: no nets")
    return wires


def layer_moves(nets, routed_wires, guide_wires, thin, ratio, tolerance):
    """How the wire of the nets moves between the thin layers and the others from global to
    detailed route."""
    missing = [net for net in nets if net not in routed_wires or net not in guide_wires]
    if missing:
        raise InputError(f"{len(missing)} of the worst nets have no wire length, {missing[0]} first")
    layers = sorted({layer for net in nets for layer in guide_wires[net]} |
                    {layer for net in nets for layer in routed_wires[net]})
    totals = {layer: (sum(guide_wires[net].get(layer, 0.0) for net in nets),
                      sum(routed_wires[net].get(layer, 0.0) for net in nets)) for layer in layers}
    shifts, growth, kept, moved = [], [], [], []
    for net in nets:
        guide, routed = sum(guide_wires[net].values()), sum(routed_wires[net].values())
        if guide <= 0 or routed <= 0:
            raise InputError(f"net {net} has no wire after global or detailed route")
        before = sum(guide_wires[net].get(layer, 0.0) for layer in thin) / guide
        after = sum(routed_wires[net].get(layer, 0.0) for layer in thin) / routed
        shifts.append(after - before)
        growth.append(routed / guide)
        (kept if abs(after - before) <= 0.10 else moved).append(abs(ratio[net] - 1) <= tolerance)
    return {
        "totals": totals,
        "growth": (percentile(growth, 0.1), percentile(growth, 0.5), percentile(growth, 0.9)),
        "over_10": sum(abs(shift) > 0.10 for shift in shifts) / len(nets),
        "over_20": sum(abs(shift) > 0.20 for shift in shifts) / len(nets),
        "mean_shift": sum(shifts) / len(shifts),
        "kept": (len(kept), sum(kept) / len(kept) if kept else 0.0),
        "moved": (len(moved), sum(moved) / len(moved) if moved else 0.0),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--estimated", required=True, help="'CORNER=FILE ...', net delays after global route")
    parser.add_argument("--extracted", required=True, help="'CORNER=FILE ...', net delays extracted")
    parser.add_argument("--worst-estimated", required=True, help="'CORNER=FILE ...', worst path after global route")
    parser.add_argument("--worst-extracted", required=True, help="'CORNER=FILE ...', worst path extracted")
    parser.add_argument("--wires-estimated", help="wire length by net and layer of the global route")
    parser.add_argument("--wires-extracted", help="wire length by net and layer of the detailed route")
    parser.add_argument("--thin-layers", default="", help="layers whose share of a net's wire is followed")
    parser.add_argument("--nets", type=int, required=True, help="worst nets compared")
    parser.add_argument("--tolerance", type=float, required=True, help="delay tolerance, as a share")
    parser.add_argument("--share", type=float, required=True, help="share of the nets that must be within it")
    parser.add_argument("--slack-tolerance", type=float, required=True, help="worst-path slack tolerance in ns")
    parser.add_argument("--layout", default="", help="what was measured, for the reports")
    parser.add_argument("--note", default="", help="a line for the report on the estimate's table")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()
    checks = {args.setup_corner: "setup", args.hold_corner: "hold"}

    results, slacks, moves = {}, {}, None
    try:
        files = {kind: pairs(getattr(args, kind), f"--{kind.replace('_', '-')}")
                 for kind in ("estimated", "extracted", "worst_estimated", "worst_extracted")}
        for kind, given in files.items():
            if set(given) != set(checks):
                raise InputError(f"--{kind.replace('_', '-')}: files for {' '.join(sorted(given))}, "
                                 f"expected for {' '.join(checks)}")
        for corner, check in checks.items():
            estimated = read_net_delays(files["estimated"][corner])
            extracted = read_net_delays(files["extracted"][corner])
            results[corner] = correlate(corner, estimated, extracted, args.nets, args.tolerance)
            slacks[corner] = (worst_slack(files["worst_estimated"][corner], check, corner),
                              worst_slack(files["worst_extracted"][corner], check, corner))
        if args.wires_estimated or args.wires_extracted:
            thin = args.thin_layers.split()
            if not thin or not (args.wires_estimated and args.wires_extracted):
                raise InputError("layer moves need --wires-estimated, --wires-extracted and --thin-layers")
            result = results[args.setup_corner]
            moves = layer_moves(result["worst"], read_wires(args.wires_extracted), read_wires(args.wires_estimated),
                                thin, result["ratio"], args.tolerance)
    except (InputError, OSError) as error:
        print(f"rc_correlate: FAIL {error}")
        return 1

    failed = False
    lines = []
    for corner, result in results.items():
        stats = result["all"]
        verdict = "PASS" if stats["within"] >= args.share else "FAIL"
        failed |= verdict == "FAIL"
        clock = result["clock"]["nets"] if result["clock"] else 0
        lines.append(f"{verdict} {corner} share within {args.tolerance * 100:.0f}%: {stats['within'] * 100:.1f}% of the "
                     f"{stats['nets']} worst nets ({clock} clock nets), target {args.share * 100:.0f}% "
                     f"(estimate/extraction median {stats['median']:.3f}, 5% {stats['p05']:.3f}, "
                     f"95% {stats['p95']:.3f}; {result['changed']} nets changed by later steps passed over)")
    for corner, ((estimate, estimate_end), (extraction, extraction_end)) in slacks.items():
        difference = estimate - extraction
        verdict = "PASS" if abs(difference) <= args.slack_tolerance else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {corner} worst {checks[corner]} slack: {estimate:.3f} ns estimated at "
                     f"{estimate_end}, {extraction:.3f} ns extracted at {extraction_end}, difference "
                     f"{difference * 1e3:+.0f} ps, limit {args.slack_tolerance * 1e3:.0f} ps")
    print("\n".join(f"rc_correlate: {line}" for line in lines))

    if args.csv:
        write_csv(args, checks, results, slacks, moves)
    if args.rst:
        write_rst(args, checks, results, slacks, moves)
    return 1 if failed else 0


def write_csv(args, checks, results, slacks, moves):
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["layout", "corner", "nets", "measure", "value", "target"])
        for corner, result in results.items():
            for subset in ("all", "signal", "clock", "by_extraction"):
                stats = result[subset]
                if stats is None:
                    writer.writerow([args.layout, corner, subset, "count", "0", ""])
                    continue
                writer.writerow([args.layout, corner, subset, "count", stats["nets"], ""])
                for measure in ("within", "within_2x", "median", "p05", "p95"):
                    target = f">= {args.share}" if subset == "all" and measure == "within" else ""
                    writer.writerow([args.layout, corner, subset, f"delay_{measure}", f"{stats[measure]:.3f}", target])
        for corner, ((estimate, _), (extraction, _)) in slacks.items():
            check = checks[corner]
            writer.writerow([args.layout, corner, "worst path", f"{check}_slack_estimated_ns", f"{estimate:.3f}", ""])
            writer.writerow([args.layout, corner, "worst path", f"{check}_slack_extracted_ns", f"{extraction:.3f}", ""])
            writer.writerow([args.layout, corner, "worst path", f"{check}_slack_difference_ns",
                             f"{estimate - extraction:.3f}", f"<= {args.slack_tolerance}"])
        if moves:
            corner = args.setup_corner
            for layer, (guide, routed) in moves["totals"].items():
                writer.writerow([args.layout, corner, "all", f"wire_{layer}_global_um", f"{guide:.0f}", ""])
                writer.writerow([args.layout, corner, "all", f"wire_{layer}_detailed_um", f"{routed:.0f}", ""])
            writer.writerow([args.layout, corner, "all", "thin_share_moved_over_10pt", f"{moves['over_10']:.3f}", ""])
            writer.writerow([args.layout, corner, "all", "thin_share_moved_over_20pt", f"{moves['over_20']:.3f}", ""])


def write_rst(args, checks, results, slacks, moves):
    tolerance = f"{args.tolerance * 100:.0f}%"
    lines = rst_title("RC correlation after global route")
    lines += paragraph(f"Generated by flow/rc_correlate.py for {args.layout}.", args.note)
    lines += paragraph(
        f"The {args.nets} nets of largest estimated wire delay after global route are timed again on the",
        "detailed route, before the ECO, with its OpenRCX SPEF. A net's wire delay is the largest delay from",
        "its driver pin to one of its load pins. A net whose driver or loads changed on the way is passed",
        "over, but an antenna diode of the router is not counted as a change. The ratio is estimate over",
        f"extraction. The target is an estimate within {tolerance} of extraction on",
        f"{args.share * 100:.0f}% of the nets, and a worst-path slack within",
        f"{args.slack_tolerance * 1e3:.0f} ps of the same routed layout's.")
    lines += paragraph(
        "Clock nets, the nets that the clock network drives, count among the worst nets and are also shown",
        "apart. The last row of each corner chooses the same number of nets by extracted delay instead, for",
        "comparison only.")
    rows = []
    names = {"all": "worst nets", "signal": "of them signal", "clock": "of them clock",
             "by_extraction": "chosen by extraction"}
    ranges = []
    for corner, result in results.items():
        low, high = result["range"]
        for subset in ("all", "signal", "clock", "by_extraction"):
            stats = result[subset]
            if stats is None:
                rows.append([corner, names[subset], "0", "", "", "", ""])
                continue
            rows.append([corner, names[subset], str(stats["nets"]), f"{stats['within'] * 100:.1f}%",
                         f"{stats['within_2x'] * 100:.1f}%", f"{stats['median']:.3f}",
                         f"{stats['p05']:.3f} to {stats['p95']:.3f}"])
        ranges.append(f"At {corner} the worst nets' estimated delay runs from {low * 1e3:.0f} to "
                      f"{high * 1e3:.0f} ps, and {result['changed']} nets were passed over.")
    lines += paragraph(*ranges)
    lines += rst_table(["corner", "nets", "count", f"within {tolerance}", f"within {2 * args.tolerance * 100:.0f}%",
                        "median ratio", "5% to 95%"], rows)
    rows = []
    for corner, ((estimate, estimate_end), (extraction, extraction_end)) in slacks.items():
        rows.append([corner, checks[corner], f"{estimate:.3f}", estimate_end, f"{extraction:.3f}",
                     extraction_end, f"{(estimate - extraction) * 1e3:+.0f}"])
    lines += rst_table(["corner", "check", "estimated (ns)", "at", "extracted (ns)", "at", "difference (ps)"], rows)
    if moves:
        thin = " and ".join(args.thin_layers.split())
        low, middle, high = moves["growth"]
        kept, moved = moves["kept"], moves["moved"]
        lines += ["Layers", "------", ""]
        lines += paragraph(f"Wire of the worst nets at {args.setup_corner} by layer, after global route (the",
                           "guides) and after detailed route, in um:")
        rows = [[layer, f"{guide:,.0f}", f"{routed:,.0f}"] for layer, (guide, routed) in moves["totals"].items()
                if guide or routed]
        lines += rst_table(["layer", "global route", "detailed route"], rows)
        lines += paragraph(
            f"The detailed route has {middle:.2f} of a net's global-route wire at the median ({low:.2f} to",
            f"{high:.2f} from the 10th to the 90th percentile). The share of a net's wire on {thin} moves by",
            f"more than 10 points on {moves['over_10'] * 100:.0f}% of the nets and by more than 20 points on",
            f"{moves['over_20'] * 100:.0f}% (by {moves['mean_shift'] * 100:+.1f} points on average). Of the",
            f"{kept[0]} nets whose share moves by 10 points or less, {kept[1] * 100:.0f}% are within",
            f"{tolerance}, and of the other {moved[0]}, {moved[1] * 100:.0f}%.")
    Path(args.rst).write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
