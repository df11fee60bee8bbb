#!/usr/bin/env python3
"""Compares the global-route estimate with extraction, net by net and on the worst path."""

import argparse
import csv
import sys
from pathlib import Path

from rc_tables import InputError, read_tsv

WORST_NETS = 500
DELAY_TOLERANCE = 0.10
SHARE_TARGET = 0.95
SLACK_TOLERANCE_NS = 0.150
CHECKS = {"ss_100C_1v60": "setup", "ff_n40C_1v95": "hold"}


def read_delays(path):
    """Net -> (wire delay in ns, its pins). Antenna diodes are no part of the pins, since the
    router adds them to nets that are otherwise unchanged."""
    delays = {}
    for number, row in enumerate(read_tsv(path, ["net", "wire_delay_ns", "driver", "loads"]), 2):
        try:
            loads = frozenset(pin for pin in row["loads"].split() if not pin.endswith("/DIODE"))
            pins = (row["driver"], loads)
            delays[row["net"]] = (float(row["wire_delay_ns"]), pins)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed delay '{row['wire_delay_ns']}'") from None
    return delays


def worst_slack(paths, check, corner):
    slacks = []
    for path in paths:
        for number, row in enumerate(read_tsv(path, ["check", "corner", "endpoint", "slack_ns"]), 2):
            if row["check"] == check and row["corner"] == corner:
                try:
                    slacks.append(float(row["slack_ns"]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed slack '{row['slack_ns']}'") from None
    if not slacks:
        raise InputError(f"no {check} slack at {corner} in {' '.join(paths)}")
    return min(slacks)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def correlate(corner, estimated, extracted):
    """The worst estimated nets that reach the routed layout with the same pins."""
    absent = sum(net not in extracted for net in estimated)
    if absent > 0.01 * len(estimated):
        raise InputError(f"{corner}: {absent} of {len(estimated)} estimated nets have no extracted delay")
    ranked = sorted(estimated, key=lambda net: -estimated[net][0])
    worst, changed = [], 0
    for net in ranked:
        if len(worst) == WORST_NETS:
            break
        if net in extracted and extracted[net][1] == estimated[net][1]:
            worst.append(net)
        else:
            changed += 1
    if len(worst) < WORST_NETS:
        raise InputError(f"{corner}: only {len(worst)} estimated nets reach the routed layout unchanged")
    missing = [net for net in worst if extracted[net][0] <= 0]
    ratios = [estimated[net][0] / extracted[net][0] for net in worst if net not in missing]
    within = sum(abs(ratio - 1) <= DELAY_TOLERANCE for ratio in ratios)
    return {
        "nets": len(worst),
        "changed": changed,
        "missing": len(missing),
        "within_10": within / len(worst),
        "within_20": sum(abs(ratio - 1) <= 0.2 for ratio in ratios) / len(worst),
        "median": percentile(ratios, 0.5),
        "p05": percentile(ratios, 0.05),
        "p95": percentile(ratios, 0.95),
        "range": (estimated[worst[-1]][0], estimated[worst[0]][0]),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimated", action="append", required=True, help="CORNER=FILE, after global route")
    parser.add_argument("--extracted", action="append", required=True, help="CORNER=FILE, extracted")
    parser.add_argument("--slack-estimated", action="append", required=True, help="slacks after global route")
    parser.add_argument("--slack-extracted", action="append", required=True, help="slacks, extracted")
    parser.add_argument("--run", default="")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()

    results, slacks = {}, {}
    try:
        files = {}
        for kind, items in (("estimated", args.estimated), ("extracted", args.extracted)):
            for item in items:
                corner, _, path = item.partition("=")
                if corner not in CHECKS:
                    raise InputError(f"unknown corner {corner}")
                files.setdefault(corner, {})[kind] = path
        for corner in CHECKS:
            if set(files.get(corner, {})) != {"estimated", "extracted"}:
                raise InputError(f"no estimated or no extracted net delays at {corner}")
            results[corner] = correlate(corner, read_delays(files[corner]["estimated"]),
                                        read_delays(files[corner]["extracted"]))
        for corner, check in CHECKS.items():
            slacks[corner] = (worst_slack(args.slack_estimated, check, corner),
                              worst_slack(args.slack_extracted, check, corner))
    except (InputError, OSError) as error:
        print(f"rc_correlate: FAIL {error}")
        return 1

    failed = False
    lines = []
    for corner, result in results.items():
        verdict = "PASS" if result["within_10"] >= SHARE_TARGET else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {corner} share within 10%: {result['within_10'] * 100:.1f}% of the "
                     f"{result['nets']} worst nets, target {SHARE_TARGET * 100:.0f}% (estimate/extraction "
                     f"median {result['median']:.3f}, 5% {result['p05']:.3f}, 95% {result['p95']:.3f}; "
                     f"{result['changed']} nets changed by later steps passed over, {result['missing']} "
                     f"without extracted delay)")
    for corner, (estimate, extraction) in slacks.items():
        difference = estimate - extraction
        verdict = "PASS" if abs(difference) <= SLACK_TOLERANCE_NS else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict} {corner} worst {CHECKS[corner]} slack: {estimate:.3f} ns estimated, "
                     f"{extraction:.3f} ns extracted, difference {difference * 1e3:+.0f} ps, "
                     f"limit {SLACK_TOLERANCE_NS * 1e3:.0f} ps")
    print("\n".join(f"rc_correlate: {line}" for line in lines))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "corner", "measure", "value", "target"])
            for corner, result in results.items():
                for measure in ("within_10", "within_20", "median", "p05", "p95"):
                    target = f">= {SHARE_TARGET}" if measure == "within_10" else ""
                    writer.writerow([args.run, corner, f"delay_{measure}", f"{result[measure]:.3f}", target])
            for corner, (estimate, extraction) in slacks.items():
                check = CHECKS[corner]
                writer.writerow([args.run, corner, f"{check}_slack_estimated_ns", f"{estimate:.3f}", ""])
                writer.writerow([args.run, corner, f"{check}_slack_extracted_ns", f"{extraction:.3f}", ""])
                writer.writerow([args.run, corner, f"{check}_slack_difference_ns",
                                 f"{estimate - extraction:.3f}", f"<= {SLACK_TOLERANCE_NS}"])
    if args.rst:
        write_rst(args.rst, args.run, results, slacks)
    return 1 if failed else 0


def write_rst(path, run, results, slacks):
    rows = []
    for corner, result in results.items():
        low, high = result["range"]
        rows.append([corner, f"{low * 1e3:.0f} to {high * 1e3:.0f} ps", str(result["changed"]),
                     f"{result['within_10'] * 100:.1f}%", f"{result['within_20'] * 100:.1f}%",
                     f"{result['median']:.3f}", f"{result['p05']:.3f} to {result['p95']:.3f}"])
    slack_rows = []
    for corner, (estimate, extraction) in slacks.items():
        slack_rows.append([corner, CHECKS[corner], f"{estimate:.3f}", f"{extraction:.3f}",
                           f"{(estimate - extraction) * 1e3:+.0f}"])
    lines = ["=====================================", "RC correlation after global route",
             "=====================================", "",
             f"Generated by flow/rc_correlate.py for {run}.", "",
             f"The {WORST_NETS} nets of largest estimated wire delay after global route are timed again on",
             "the detailed route, before the ECO, with its OpenRCX SPEF. A net whose driver or loads",
             "changed on the way is passed over, but an antenna diode of the router is not counted as",
             "a change. The ratio is estimate over extraction. The target is an estimate within 10% of",
             f"extraction on {SHARE_TARGET * 100:.0f}% of the nets, and a worst-path slack within "
             f"{SLACK_TOLERANCE_NS * 1e3:.0f} ps of the same routed layout's.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [["corner", "estimated delay", "passed over", "within 10%", "within 20%", "median ratio",
                 "5% to 95%"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    for row in [["corner", "check", "estimated (ns)", "extracted (ns)", "difference (ps)"]] + slack_rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
