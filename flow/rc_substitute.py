#!/usr/bin/env python3
"""Takes the estimate after global route apart, net by net, on the nets that the RC correlation
compares, and puts the routed layout's parts in place of the estimate's one at a time.

prepare: reads the compared nets, the estimate's SPEF and its probes, the extraction's SPEF and
its probes, and writes each net's parts (parts.tsv) and one SPEF for each step, which is the
estimate's own with each compared net's resistance and capacitance scaled to the step's values.
report: reads the net delays that the timing sessions got from those SPEFs and writes the
substitution table."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

from rc_correlate import correlate
from rc_tables import InputError, pairs, paragraph, percentile, read_net_delays, read_tsv, rst_table, rst_title
from spef import pin_node, read_spef, write_scaled_spef

# Wire layers of the probes with their metal numbers in the extraction rules, and via layers,
# set from --wires and --vias
WIRES, VIAS, METALS = (), (), {}

# Steps, each with what it takes from the routed layout; cumulative steps first, then single ones
STEPS = {
    "estimate": ("the estimate as it is, timed from its own SPEF", set()),
    "length": ("+ routed wire length by layer on the path to the worst load", {"length"}),
    "vias": ("+ routed vias and pin access on that path", {"length", "vias"}),
    "capacitance": ("+ extracted total capacitance", {"length", "vias", "capacitance"}),
    "resistance": ("+ extracted resistance to the worst load (the kit's resistance per um on the routed lengths)",
                   {"length", "vias", "capacitance", "resistance"}),
    "only_vias": ("routed vias and pin access alone", {"vias"}),
    "only_capacitance": ("extracted total capacitance alone", {"capacitance"}),
    "only_resistance": ("extracted resistance to the worst load alone", {"resistance"}),
}


def probes(manifest):
    rows = read_tsv(manifest, ["probe", "spef"])
    return {row["probe"]: row["spef"] for row in rows}


def parts(label, nets, spefs, ends, unit):
    """Path resistance from the driver to the worst load in the base SPEF and each probe, and
    the part of each wire and via layer: probe minus base, which is the layer's resistance on
    the path, since each probe doubles one layer's. Wires in um by unit[layer] (ohm/um), vias
    in cuts by unit[via] (ohm)."""
    base = read_spef(spefs["base"], nets)
    result = {}
    probe_nets = {name: read_spef(spefs[name], nets) for name in WIRES + VIAS}
    for net in nets:
        driver, load = ends[net]
        total = base[net].path_resistance(driver, load)
        if total is None:
            raise InputError(f"{label}: no path from {driver} to {load} on net {net}")
        row = {"R": total, "C": base[net].total * 1e3}
        for name in WIRES + VIAS:
            probed = probe_nets[name][net].path_resistance(driver, load)
            if probed is None:
                raise InputError(f"{label}: no path from {driver} to {load} on net {net} in probe {name}")
            row[f"R_{name}"] = probed - total
            row[f"n_{name}"] = (probed - total) / unit[name]
        row["R_rest"] = total - sum(row[f"R_{name}"] for name in WIRES + VIAS)
        result[net] = row
    return result


def table_units(paths, rules):
    """Resistance per um (ohm) of each wire layer, and per cut of each via, in the estimate's
    table for the given rules (flow/layer_rc.tcl and flow/layer_rc_fitted.tcl's form)."""
    units = {}
    text = "\n".join(Path(path).read_text() for path in paths.split())
    for line in text.splitlines():
        fields = line.replace("{", " ").replace("}", " ").split()
        if fields[:1] == [rules]:
            values = fields[1:]
            for index in range(0, len(values), 3):
                units[values[index]] = float(values[index + 1]) * 1e3
        if fields[:2] == ["set", "via_rc"]:
            for index in range(2, len(fields), 2):
                units[fields[index]] = float(fields[index + 1]) * 1e3
    missing = [name for name in WIRES + VIAS if name not in units]
    if missing:
        raise InputError(f"{paths}: no {rules} value for {' '.join(missing)}")
    return units


def extraction_units(rules, vias, metals):
    """Resistance per um of each wire layer at its least width in the extraction rules, whose
    metal numbers metals gives (layer -> number), and the via resistance per cut that extraction takes, from
    the layout's via resistance script ('foreach {layer ohms} {VIA OHMS ...}')."""
    units, metal, inside = {}, None, False
    for line in Path(rules).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            metal = int(fields[1])
            inside = fields[2] == "RESOVER" and len(fields) == 4 and fields[3] == "0"
        elif inside and len(fields) == 4 and fields[0] != "DIST":
            for name, number in metals.items():
                if number == metal:
                    units.setdefault(name, float(fields[3]) * 1e3)
            inside = False
    found = False
    for line in Path(vias).read_text().splitlines():
        if line.strip().startswith("foreach {layer ohms} {"):
            values = line.split("{")[2].split("}")[0].split()
            for index in range(0, len(values), 2):
                units[values[index]] = float(values[index + 1])
            found = True
    if not found:
        raise InputError(f"{vias}: no line 'foreach {{layer ohms}} {{VIA OHMS ...}}'")
    missing = [name for name in WIRES + VIAS if name not in units]
    if missing:
        raise InputError(f"{rules}: no resistance for {' '.join(missing)}")
    return units


def step_values(kinds, estimate, routed, units):
    """Resistance and capacitance of one net at a step."""
    resistance = estimate["R"]
    if "length" in kinds:
        resistance += sum((routed[f"n_{name}"] - estimate[f"n_{name}"]) * units[name] for name in WIRES)
    if "vias" in kinds:
        resistance += sum((routed[f"n_{name}"] - estimate[f"n_{name}"]) * units[name] for name in VIAS)
    if "resistance" in kinds:
        resistance = routed["R"]
    capacitance = routed["C"] if "capacitance" in kinds else estimate["C"]
    return resistance, capacitance


def compared(args):
    estimated = read_net_delays(args.estimated)
    extracted = read_net_delays(args.extracted)
    result = correlate(args.corner, estimated, extracted, args.nets, args.tolerance)
    loads = {row["net"]: row["worst_load"] for row in read_tsv(args.extracted, ["net", "worst_load"])}
    ends = {}
    for net in result["worst"]:
        driver = estimated[net][2][0]
        ends[net] = (pin_node(driver), pin_node(loads[net]))
    return result, ends, estimated


def prepare(args):
    result, ends, estimated = compared(args)
    nets = set(result["worst"])
    table = table_units(args.table, args.rules)
    extraction = extraction_units(args.extraction_rules, args.via_ohms, METALS)
    estimate_parts = parts("estimate", nets, probes(args.estimate_probes), ends, table)
    routed_parts = parts("extraction", nets, probes(args.extraction_probes), ends, extraction)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = ["R", "C"] + [f"{kind}_{name}" for name in WIRES + VIAS for kind in ("R", "n")] + ["R_rest"]
    with open(out / "parts.tsv", "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["net", "clock", "driver", "worst_load", "ratio"] +
                        [f"est_{column}" for column in columns] + [f"ext_{column}" for column in columns])
        for net in result["worst"]:
            writer.writerow([net, int(estimated[net][1]), ends[net][0], ends[net][1], f"{result['ratio'][net]:.4f}"] +
                            [f"{estimate_parts[net][column]:.4f}" for column in columns] +
                            [f"{routed_parts[net][column]:.4f}" for column in columns])
    for step, (_, kinds) in STEPS.items():
        scales = {}
        for net in nets:
            resistance, capacitance = step_values(kinds, estimate_parts[net], routed_parts[net], table)
            if resistance <= 0 or capacitance <= 0:
                raise InputError(f"step {step}: net {net} would get {resistance:.1f} ohm and {capacitance:.4f} fF")
            scales[net] = (capacitance / estimate_parts[net]["C"], resistance / estimate_parts[net]["R"])
        done = write_scaled_spef(probes(args.estimate_probes)["base"], out / f"{step}.spef", scales)
        if done != nets:
            raise InputError(f"step {step}: {len(nets - done)} compared nets not found in the estimate's SPEF")
    print(f"rc_substitute: parts of {len(nets)} nets and {len(STEPS)} step SPEFs in {out}")
    return 0


def read_parts(path):
    rows = read_tsv(path, ["net", "ratio", "est_R", "ext_R", "est_C", "ext_C"])
    parts_of = {}
    for number, row in enumerate(rows, 2):
        try:
            values = {key: float(value) for key, value in row.items()
                      if key.startswith(("est_", "ext_")) or key == "ratio"}
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed value") from None
        parts_of[row["net"]] = (
            {key[4:]: value for key, value in values.items() if key.startswith("est_")},
            {key[4:]: value for key, value in values.items() if key.startswith("ext_")})
    return parts_of


def share(values, tolerance):
    return sum(abs(value - 1) <= tolerance for value in values) / len(values)


def write_report(args):
    result, _, estimated = compared(args)
    nets = result["worst"]
    out = Path(args.out)
    parts_of = read_parts(out / "parts.tsv")
    if set(parts_of) != set(nets):
        raise InputError(f"{out / 'parts.tsv'}: not the compared nets of {args.estimated}; run prepare again")
    table = table_units(args.table, args.rules)
    extracted = read_net_delays(args.extracted)
    steps = []
    for step, (text, kinds) in STEPS.items():
        timed = read_net_delays(out / f"nets_{step}.tsv")
        missing = [net for net in nets if net not in timed]
        if missing:
            raise InputError(f"{out}/nets_{step}.tsv: {len(missing)} compared nets missing, {missing[0]} first")
        ratios = [timed[net][0] / extracted[net][0] for net in nets]
        values = [step_values(kinds, *parts_of[net], table) for net in nets]
        steps.append({
            "step": step, "text": text, "within": share(ratios, args.tolerance),
            "within_2x": share(ratios, 2 * args.tolerance), "median": statistics.median(ratios),
            "p05": percentile(ratios, 0.05), "p95": percentile(ratios, 0.95),
            "r_median": statistics.median(r / parts_of[net][1]["R"] for net, (r, _) in zip(nets, values)),
            "r_within": share([r / parts_of[net][1]["R"] for net, (r, _) in zip(nets, values)], args.tolerance),
            "c_median": statistics.median(c / parts_of[net][1]["C"] for net, (_, c) in zip(nets, values)),
            "c_within": share([c / parts_of[net][1]["C"] for net, (_, c) in zip(nets, values)], args.tolerance),
        })
        if step == "estimate":
            readback = max(abs(timed[net][0] - estimated[net][0]) for net in nets)
    if readback > args.readback_tolerance:
        raise InputError(f"the estimate timed from its own SPEF differs from the estimate by up to "
                         f"{readback * 1e3:.2f} ps on the compared nets, more than "
                         f"{args.readback_tolerance * 1e3:.2f} ps")
    parts_rows = []
    for name in WIRES + VIAS:
        unit = "um" if name in WIRES else "cuts"
        estimate = sum(parts_of[net][0][f"n_{name}"] for net in nets)
        routed = sum(parts_of[net][1][f"n_{name}"] for net in nets)
        estimate_r = sum(parts_of[net][0][f"R_{name}"] for net in nets)
        routed_r = sum(parts_of[net][1][f"R_{name}"] for net in nets)
        parts_rows.append([name, unit, f"{estimate:,.0f}", f"{routed:,.0f}", f"{estimate_r:,.0f}", f"{routed_r:,.0f}",
                           f"{statistics.median(parts_of[net][0][f'n_{name}'] for net in nets):.1f}",
                           f"{statistics.median(parts_of[net][1][f'n_{name}'] for net in nets):.1f}"])
    totals = [sum(parts_of[net][side]["R"] for net in nets) for side in (0, 1)]
    rest = [sum(parts_of[net][side]["R_rest"] for net in nets) for side in (0, 1)]
    capacitance = [sum(parts_of[net][side]["C"] for net in nets) for side in (0, 1)]
    print("\n".join(f"rc_substitute: {row['step']}: {row['within'] * 100:.1f}% within "
                    f"{args.tolerance * 100:.0f}%, median {row['median']:.3f}" for row in steps))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["layout", "corner", "step", "measure", "value"])
            for row in steps:
                for measure in ("within", "within_2x", "median", "p05", "p95", "r_median", "r_within",
                                "c_median", "c_within"):
                    writer.writerow([args.layout, args.corner, row["step"], measure, f"{row[measure]:.3f}"])
            for line in parts_rows:
                writer.writerow([args.layout, args.corner, "parts", f"{line[0]}_estimate_{line[1]}", line[2].replace(",", "")])
                writer.writerow([args.layout, args.corner, "parts", f"{line[0]}_routed_{line[1]}", line[3].replace(",", "")])
    if args.rst:
        write_rst(args, steps, parts_rows, totals, rest, capacitance, readback, result)
    return 0


def write_rst(args, steps, parts_rows, totals, rest, capacitance, readback, result):
    tolerance = f"{args.tolerance * 100:.0f}%"
    lines = rst_title("Wire estimate taken apart")
    lines += paragraph(f"Generated by flow/rc_substitute.py for {args.layout}, at {args.corner}.")
    lines += paragraph(
        f"The {len(result['worst'])} nets are those that the RC correlation compares: the nets of largest",
        "estimated wire delay after global route that reach the routed layout with the same pins. A net's",
        "worst load is the load of its largest wire delay on the routed layout, and its path is the",
        "path of least resistance from the driver to that load. Each layer's part of the path's",
        "resistance is measured by a probe that doubles that layer's resistance alone: in the",
        "estimate on the global routes with the table, and in OpenRCX's extraction of the routed",
        "layout with the kit's rules and via resistance. Wire length is that part over the",
        "resistance per um (the table's for the estimate, the kit's rules at the least width for",
        "the extraction), and via cuts are that part over the resistance of one cut.")
    lines += paragraph(
        "Each step then puts the routed layout's value of one part in place of the estimate's, by",
        "scaling the resistance or capacitance of the net in the estimate's own SPEF, and the nets",
        "are timed again from that SPEF. A step keeps the estimate's network: where along the path",
        "the capacitance sits and how the branches split stays as global route made it.",
        f"Timed from its own SPEF, the estimate is within {readback * 1e3:.2f} ps of the estimate on",
        "every compared net. The last three rows take one part alone.")
    rows = [[row["step"], row["text"], f"{row['within'] * 100:.1f}%", f"{row['within_2x'] * 100:.1f}%",
             f"{row['median']:.3f}", f"{row['p05']:.3f} to {row['p95']:.3f}", f"{row['r_median']:.3f}",
             f"{row['r_within'] * 100:.0f}%", f"{row['c_median']:.3f}", f"{row['c_within'] * 100:.0f}%"]
            for row in steps]
    lines += rst_table(["step", "from the routed layout", f"delay within {tolerance}",
                        f"within {2 * args.tolerance * 100:.0f}%", "median delay ratio", "5% to 95%",
                        "median R ratio", f"R within {tolerance}", "median C ratio", f"C within {tolerance}"], rows)
    lines += ["Parts of the path", "-----------------", ""]
    lines += paragraph(
        "Sums over the compared nets of the path from the driver to the worst load, and the median",
        f"of one net. Path resistance in all: {totals[0]:,.0f} ohm estimated and {totals[1]:,.0f} ohm",
        f"extracted, of which the probes leave {rest[0]:,.0f} and {rest[1]:,.0f} ohm to no layer. Total",
        f"wire capacitance of the nets: {capacitance[0]:,.0f} fF estimated and {capacitance[1]:,.0f} fF",
        "extracted.")
    lines += rst_table(["layer", "unit", "estimate", "routed", "estimate (ohm)", "routed (ohm)",
                        "median net, estimate", "median net, routed"], parts_rows)
    Path(args.rst).write_text("\n".join(lines))


def read_wire_counts(path):
    """Net -> (length by layer, via count) from report_wire_length -verbose."""
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines:
        raise InputError(f"{path}: missing or empty")
    header = lines[0].split()
    if header[:2] != ["tool", "net"] or "#vias" not in header:
        raise InputError(f"{path}: no header line 'tool net total_wl #pins #vias ...'")
    result = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        try:
            layers = {name[:-3]: float(value) for name, value in zip(header, fields)
                      if name.endswith("_wl") and name != "total_wl"}
            result[fields[1]] = (layers, int(fields[header.index("#vias")]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}") from None
    return result


def network_lines(net, limit):
    lines = [f"{len(net.resistors)} resistors, {len(net.caps)} nodes with capacitance, "
             f"{net.total * 1e3:.2f} fF in all"]
    for a, b, ohms in net.resistors[:limit]:
        lines.append(f"R {a} -> {b}: {ohms:.2f} ohm")
    if len(net.resistors) > limit:
        lines.append(f"... {len(net.resistors) - limit} more resistors")
    return lines


def write_trace(args):
    out = Path(args.out)
    parts_of = read_parts(out / "parts.tsv")
    nets = args.trace_nets.split()
    missing = [net for net in nets if net not in parts_of]
    if missing:
        raise InputError(f"trace: {' '.join(missing)} not among the compared nets of {out / 'parts.tsv'}")
    estimated = read_net_delays(args.estimated)
    extracted = read_net_delays(args.extracted)
    ends = {row["net"]: (row["driver"], row["worst_load"])
            for row in read_tsv(out / "parts.tsv", ["net", "driver", "worst_load"])}
    guides = read_tsv(args.guides, ["net", "kind", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "name"])
    grt = read_wire_counts(args.wires_estimated)
    routed = read_wire_counts(args.wires_extracted)
    estimate_net = read_spef(probes(args.estimate_probes)["base"], set(nets))
    extraction_net = read_spef(probes(args.extraction_probes)["base"], set(nets))
    lines = rst_title("Three nets traced from global route to extraction")
    lines += paragraph(
        f"Generated by flow/rc_substitute.py for {args.layout}, at {args.corner}, from the same probes",
        "and parts as the substitution table. Guides are the global route's boxes; the estimate's",
        "values are those on the path from the driver to the worst load in its SPEF, the routed wire is",
        "the whole net's, and the extraction's values are on the same path in OpenRCX's SPEF.")
    for kind, net in zip(args.trace_kinds.split(","), nets):
        estimate, extraction = parts_of[net]
        title = f"{kind}: {net}"
        lines += [title, "-" * len(title), ""]
        own = [row for row in guides if row["net"] == net]
        pins = [row for row in own if row["kind"] == "pin"]
        boxes = [row for row in own if row["kind"] == "guide"]
        if not pins or not boxes:
            raise InputError(f"{args.guides}: no guides or pins of {net}")
        xs = [float(row["x0_um"]) for row in pins]
        ys = [float(row["y0_um"]) for row in pins]
        lines += paragraph(
            f"{len(pins)} pins and {max(xs) - min(xs) + max(ys) - min(ys):.1f} um of pin span; driver",
            f"{ends[net][0]}, worst load {ends[net][1]}; guides in {len(boxes)} boxes:",
            ", ".join(f"{layer} {sum(1 for row in boxes if row['layer'] == layer)}"
                      for layer in sorted({row["layer"] for row in boxes})) + ".")
        guide_layers, guide_vias = grt[net]
        routed_layers, routed_vias = routed[net]
        rows = [["guides (whole net)"] + [f"{guide_layers.get(name, 0):.1f}" for name in WIRES] +
                [str(guide_vias), "", "", ""],
                ["estimate (path)"] + [f"{estimate[f'n_{name}']:.1f}" for name in WIRES] +
                [" ".join(f"{name} {estimate[f'n_{name}']:.0f}" for name in VIAS), f"{estimate['R']:.1f}",
                 f"{estimate['C']:.1f}", f"{estimated[net][0] * 1e3:.2f}"],
                ["routed wire (whole net)"] + [f"{routed_layers.get(name, 0):.1f}" for name in WIRES] +
                [str(routed_vias), "", "", ""],
                ["extraction (path)"] + [f"{extraction[f'n_{name}']:.1f}" for name in WIRES] +
                [" ".join(f"{name} {extraction[f'n_{name}']:.0f}" for name in VIAS), f"{extraction['R']:.1f}",
                 f"{extraction['C']:.1f}", f"{extracted[net][0] * 1e3:.2f}"]]
        lines += rst_table(["view"] + [f"{name} (um)" for name in WIRES] +
                           ["vias", "R to worst load (ohm)", "C (fF)", "wire delay (ps)"], rows)
        lines += paragraph("Resistance on the path by part, estimate against extraction, in ohm: " +
                           ", ".join(f"{name} {estimate[f'R_{name}']:.1f} / {extraction[f'R_{name}']:.1f}"
                                     for name in WIRES + VIAS) + ".")
        lines += ["The estimate's network::", ""] + ["   " + line for line in network_lines(estimate_net[net], 12)] + [""]
        lines += ["OpenRCX's network::", ""] + ["   " + line for line in network_lines(extraction_net[net], 12)] + [""]
    Path(args.rst).write_text("\n".join(lines))
    print(f"rc_substitute: {len(nets)} nets traced in {args.rst}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["prepare", "report", "trace"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--estimated", required=True, help="net delays after global route")
    parser.add_argument("--extracted", required=True, help="net delays of the routed layout, with worst_load")
    parser.add_argument("--nets", type=int, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--estimate-probes", help="manifest of the estimate's probe SPEFs")
    parser.add_argument("--extraction-probes", help="manifest of the extraction's probe SPEFs")
    parser.add_argument("--table", help="the estimate's table (flow/layer_rc.tcl's form)")
    parser.add_argument("--rules", help="the table's rules for the corner: max, nom or min")
    parser.add_argument("--extraction-rules", help="the kit's extraction rules for the corner")
    parser.add_argument("--via-ohms", help="the layout's via resistance script, which extraction takes")
    parser.add_argument("--wires", required=True,
                        help="'LAYER=METAL ...', wire layers of the probes and their metal numbers in the rules")
    parser.add_argument("--vias", required=True, help="via layers of the probes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--readback-tolerance", type=float, default=2e-5,
                        help="largest difference in ns between the estimate and the estimate timed from its SPEF")
    parser.add_argument("--layout", default="")
    parser.add_argument("--trace-nets", help="nets to trace, among the compared ones")
    parser.add_argument("--trace-kinds", help="what each traced net stands for, comma-separated")
    parser.add_argument("--guides", help="guides and pins of the traced nets (flow/rc_guides.tcl)")
    parser.add_argument("--wires-estimated", help="wire length by net and layer of the global route")
    parser.add_argument("--wires-extracted", help="wire length by net and layer of the detailed route")
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    args = parser.parse_args()
    global WIRES, VIAS, METALS
    try:
        METALS = {name: int(number) for name, number in pairs(args.wires, "--wires").items()}
    except (InputError, ValueError) as error:
        print(f"rc_substitute: FAIL --wires: {error}")
        return 1
    WIRES, VIAS = tuple(METALS), tuple(args.vias.split())
    try:
        if args.mode == "prepare":
            return prepare(args)
        if args.mode == "trace":
            return write_trace(args)
        return write_report(args)
    except (InputError, OSError) as error:
        print(f"rc_substitute: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
