#!/usr/bin/env python3
"""Fits the estimates' wire resistance and capacitance to the extraction of one or more layouts."""

import argparse
import csv
import json
import re
import sys
import textwrap
from pathlib import Path

import numpy as np

from rc_tables import InputError, pairs, paragraph, read_net_delays, read_tsv, rst_table, rst_title

UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
WIRES = ("signal", "clock")

# Fewest nets that a fit takes, and the share of estimated nets that may be missing from an
# extraction before the SPEF counts as cut short
SIGNAL_NETS_MIN = 1000
CLOCK_NETS_MIN = 10
ABSENT_SHARE = 0.01

# Nets of this length or more judge the capacitance fit
LONG_NET_UM = 100

# Factors that the ceiling tries, relative to the trial table
CEILING_GRID = np.exp(np.linspace(np.log(1 / 16), np.log(16), 241))

FitError = InputError


def parse_spef(path):
    """Net name -> (total capacitance in pF, connected pins)."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise FitError(f"{path}: missing or empty")
    names, nets = {}, {}
    c_unit = None
    section = net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key == "*D_NET":
                    if c_unit is None:
                        raise FitError(f"{path}: no *C_UNIT before the nets")
                    net = [resolve(names, fields[1]), float(fields[2]) * c_unit, set()]
                    section = None
                elif key == "*C_UNIT":
                    c_unit = float(fields[1]) * UNITS[fields[2].upper()]
                elif key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif section == "*NAME_MAP" and len(fields) == 2 and key[1:].isdigit():
                    names[key] = fields[1].replace("\\", "")
                elif section == "*PORTS" and len(fields) == 2:
                    pass
                elif not key.startswith("*"):
                    raise FitError(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets[net[0]] = (net[1], frozenset(net[2]))
                net = None
            elif section == "*CONN" and key in ("*P", "*I"):
                net[2].add(resolve(names, fields[1]))
            elif section == "*CAP" and key.isdigit() and len(fields) in (3, 4):
                pass
            elif section == "*RES" and key.isdigit() and len(fields) == 4:
                pass
            else:
                raise FitError(f"{path}:{number}: unparsed line in net {net[0]}: {line.strip()}")
    if net is not None:
        raise FitError(f"{path}: net {net[0]} has no *END")
    if not nets:
        raise FitError(f"{path}: no nets")
    return nets


def resolve(names, token):
    """A SPEF name or pin with its name-map index replaced, without escapes."""
    base, colon, pin = token.partition(":")
    return names.get(base, base.replace("\\", "")) + colon + pin


def read_table(path, rules_needed):
    """The tables of a Tcl file: rules -> layer -> (kohm/um, pF/um), and rules -> signal and clock
    wire -> (kohm/um, pF/um), or None where the file has no wire table."""
    path = Path(path)
    if not path.is_file():
        raise FitError(f"{path}: missing")
    text = path.read_text()
    tables = {}
    for name, keys in (("layer_rc", None), ("wire_rc", WIRES)):
        match = re.search(rf"^set {name} \{{\n(.*?)\n\}}$", text, re.M | re.S)
        if not match:
            tables[name] = None
            continue
        table = {}
        for line in match.group(1).splitlines():
            entry = re.fullmatch(r"\s*(\w+) \{((?:\s*\w+ \{\S+ \S+\})+)\}\s*", line)
            if not entry:
                raise FitError(f"{path}: unparsed line of {name}: {line.strip()}")
            table[entry.group(1)] = {key: (float(r), float(c)) for key, r, c in
                                     re.findall(r"(\w+) \{(\S+) (\S+)\}", entry.group(2))}
            if keys and set(table[entry.group(1)]) != set(keys):
                raise FitError(f"{path}: {name} of the {entry.group(1)} rules is not {' and '.join(keys)}")
        missing = set(rules_needed) - set(table)
        if missing:
            raise FitError(f"{path}: {name} has no {' '.join(sorted(missing))} rules")
        tables[name] = table
    if tables["layer_rc"] is None:
        raise FitError(f"{path}: no 'set layer_rc' table")
    return tables["layer_rc"], tables["wire_rc"]


def read_probes(path, layers):
    """Net -> length by layer (um) after global route, net -> estimated length at placement (um),
    net -> pins."""
    length, placed, pins = {}, {}, {}
    probed = []
    for row in read_tsv(path, ["probe", "layer", "spef"]):
        probe = parse_spef(row["spef"])
        for net, (cap, conn) in probe.items():
            # 1 fF per micron
            if row["probe"] == "placement":
                placed[net] = cap * 1e3
            else:
                length.setdefault(net, {})[row["layer"]] = cap * 1e3
                pins.setdefault(net, conn)
        if row["probe"] == "route":
            probed.append(row["layer"])
    if probed != layers:
        raise FitError(f"{path}: probes of {' '.join(probed)}, layers {' '.join(layers)} expected")
    if not placed:
        raise FitError(f"{path}: no placement probe")
    return length, placed, pins


def read_clock_nets(path):
    return {net for net, (_, clock, _) in read_net_delays(path).items() if clock}


def read_spans(path):
    """Net -> half perimeter of its pins' bounding box (um), with the database's escapes removed."""
    spans = {}
    for number, row in enumerate(read_tsv(path, ["net", "span_um"]), 2):
        try:
            spans[row["net"].replace("\\", "")] = float(row["span_um"])
        except ValueError:
            raise FitError(f"{path}:{number}: unparsed span '{row['span_um']}'") from None
    return spans


def nnls(matrix, target):
    """Least squares with coefficients of zero or more (Lawson and Hanson)."""
    cols = matrix.shape[1]
    passive = np.zeros(cols, dtype=bool)
    x = np.zeros(cols)
    for _ in range(3 * cols + 10):
        gradient = matrix.T @ (target - matrix @ x)
        free = ~passive & (gradient > 1e-12 * max(1.0, np.abs(gradient).max()))
        if not free.any():
            break
        passive[np.argmax(np.where(free, gradient, -np.inf))] = True
        while True:
            z = np.zeros(cols)
            z[passive] = np.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            shrinking = passive & (z <= 0)
            step = np.min(x[shrinking] / (x[shrinking] - z[shrinking]))
            x = x + step * (z - x)
            passive &= x > 1e-15
    return x


def within(fitted, target, tolerance=0.10):
    error = fitted / target - 1
    return float(np.mean(np.abs(error) <= tolerance)), float(np.sqrt(np.mean(error ** 2)))


def fit_capacitance(corner, layouts, layers):
    """Per-layer capacitance of signal wire after global route, and one value per micron for
    signal and for clock wire at placement, each by least squares over the nets of all layouts."""
    rows = {"layer": [], "signal": [], "clock": []}
    per_layout = []
    for layout in layouts:
        extracted = parse_spef(layout["spef"].format(corner=corner))
        pins, length, placed, clock = layout["pins"], layout["length"], layout["placed"], layout["clock"]
        skipped = {"not extracted": 0, "pins differ": 0, "no wire": 0}
        counts = {"layer": 0, "signal": 0, "clock": 0}
        for net, conn in pins.items():
            if net not in extracted:
                skipped["not extracted"] += 1
                continue
            if extracted[net][1] != conn:
                skipped["pins differ"] += 1
                continue
            cap = extracted[net][0]
            route = [length[net].get(layer, 0.0) for layer in layers]
            if net in clock:
                if placed.get(net, 0.0) > 0:
                    rows["clock"].append((layout["id"], [placed[net]], cap, route))
                    counts["clock"] += 1
                continue
            if sum(route) <= 0:
                skipped["no wire"] += 1
                continue
            rows["layer"].append((layout["id"], route, cap, route))
            counts["layer"] += 1
            if placed.get(net, 0.0) > 0:
                rows["signal"].append((layout["id"], [placed[net]], cap, route))
                counts["signal"] += 1
        if skipped["not extracted"] > ABSENT_SHARE * len(pins):
            raise FitError(f"{layout['spef'].format(corner=corner)}: {skipped['not extracted']} of "
                           f"{len(pins)} estimated nets are not in it")
        per_layout.append({"id": layout["id"], "skipped": skipped, "nets": counts})

    if len(rows["layer"]) < SIGNAL_NETS_MIN or len(rows["signal"]) < SIGNAL_NETS_MIN:
        raise FitError(f"{corner}: only {len(rows['layer'])} signal nets are alike in estimate and extraction")
    if len(rows["clock"]) < CLOCK_NETS_MIN:
        raise FitError(f"{corner}: only {len(rows['clock'])} clock nets are alike in estimate and extraction")

    fit = {"corner": corner, "layers": layers, "layouts": per_layout}
    for kind, data in rows.items():
        ids = np.array([row[0] for row in data])
        lengths = np.array([row[1] for row in data])
        cap = np.array([row[2] for row in data])
        route = np.array([row[3] for row in data])
        values = nnls(lengths, cap) if kind == "layer" else np.linalg.lstsq(lengths, cap, rcond=None)[0]
        if not (values > 0).all():
            raise FitError(f"{corner}: the {kind} fit leaves a value at {values.tolist()}")
        fitted = lengths @ values
        long_nets = lengths.sum(axis=1) >= LONG_NET_UM
        result = {"capacitance": values.tolist(), "nets": len(data), "long_nets": int(long_nets.sum()),
                  "layer_share": (route.sum(axis=0) / route.sum()).tolist() if route.sum() > 0 else None,
                  "by_layout": {}}
        if long_nets.any():
            result["within_10"], result["rms"] = within(fitted[long_nets], cap[long_nets])
        for layout in layouts:
            mine = long_nets & (ids == layout["id"])
            if mine.any():
                share, rms = within(fitted[mine], cap[mine])
                result["by_layout"][layout["id"]] = {"long_nets": int(mine.sum()), "within_10": share,
                                                     "rms": rms}
        fit[kind] = result
    return fit


def basis_wire(basis_layers, basis_wire, rules, kind, share, layers):
    """The wire value that a trial starts from: the table's own where it has one, else the
    layers' resistance weighted by where the nets run after global route."""
    if basis_wire is not None:
        return basis_wire[rules][kind][0]
    return sum(basis_layers[rules][layer][0] * weight for layer, weight in zip(layers, share))


# Smallest delay change, in ns, by which a net counts as priced by a wire: one step of the net
# delay tables
PRICED_DELAY = 1e-5


def widest(nets, span, count, layout_of, what):
    """The count nets of largest pin span of each layout."""
    chosen = []
    for layout in sorted(set(layout_of.values())):
        mine = [net for net in nets if layout_of[net] == layout]
        if len(mine) < count:
            raise FitError(f"layout {layout}: only {len(mine)} {what} nets are alike in estimate and extraction, "
                           f"{count} needed")
        chosen += sorted(mine, key=lambda net: -span[net])[:count]
    return chosen


def fit_factor(nets, trial, base, target):
    """One factor on a resistance, from the wire delay of the nets at the trial value and at a
    millionth of it, by least squares of the relative error. Wire delay is linear in the
    resistance once capacitance is fixed, so the two estimates give the delay of any factor.
    None where the delays do not depend on the resistance."""
    goal = np.array([target[net] for net in nets])
    slope = np.array([trial[net] - base[net] for net in nets]) / goal
    offset = np.array([base[net] for net in nets]) / goal
    if np.abs(slope).max() < 1e-6:
        return None, None
    unpriced = float(np.mean(np.abs(slope) < 1e-6))
    if unpriced > 0.5:
        raise FitError(f"the wire delays of {unpriced * 100:.0f}% of the fitted nets do not depend on the "
                       "resistance that is fitted")
    factor = float(np.sum(slope * (1 - offset)) / np.sum(slope * slope))
    if not factor > 0:
        raise FitError(f"a resistance factor comes out at {factor}")
    ratio = offset + factor * slope
    return factor, {"nets": len(nets), "within_10": float(np.mean(np.abs(ratio - 1) <= 0.10)),
                    "median": float(np.median(ratio))}


def ratio_stats(ratio):
    if not len(ratio):
        return {"nets": 0, "within_10": None, "median": None}
    return {"nets": len(ratio), "within_10": float(np.mean(np.abs(ratio - 1) <= 0.10)),
            "median": float(np.median(ratio))}


def fit_layer_factors(nets, trial, thin0, base, target, groups):
    """A factor on the thin layers' resistance and one on the others', from the wire delay of the
    nets with the trial table, with the thin layers' resistance at a millionth, and with all of it
    at a millionth, by non-negative least squares of the relative error. Once capacitance is fixed
    a net's delay is base + f_thin * A + f_thick * B, A being what the thin layers add at the trial
    values and B what the others add. Each net is judged with the group that adds more of its delay
    at the fitted factors, and one factor on all layers is fitted beside for comparison."""
    goal = np.array([target[net] for net in nets])
    offset = np.array([base[net] for net in nets]) / goal
    slopes = {"thin": np.array([trial[net] - thin0[net] for net in nets]) / goal,
              "thick": np.array([thin0[net] - base[net] for net in nets]) / goal}
    for name, slope in slopes.items():
        if np.abs(slope).max() < 1e-6:
            raise FitError(f"the wire delays of the fitted nets do not depend on the {' '.join(groups[name])} "
                           "resistance")
    matrix = np.column_stack([slopes["thin"], slopes["thick"]])
    values = nnls(matrix, 1 - offset)
    factors = {"thin": float(values[0]), "thick": float(values[1])}
    for name, factor in factors.items():
        if not factor > 0:
            free = np.linalg.lstsq(matrix, 1 - offset, rcond=None)[0]
            raise FitError(f"the {' '.join(groups[name])} resistance factor comes out at {factor:.4g} "
                           f"(unbounded fit {free[0]:.4g} and {free[1]:.4g})")
    ratio = offset + matrix @ values
    thin_nets = factors["thin"] * slopes["thin"] >= factors["thick"] * slopes["thick"]

    both = slopes["thin"] + slopes["thick"]
    single = float(np.sum(both * (1 - offset)) / np.sum(both * both))
    single_ratio = offset + single * both
    stats = {"thin": ratio_stats(ratio[thin_nets]), "thick": ratio_stats(ratio[~thin_nets])}
    comparison = {"one_factor": single,
                  "two": {"thin": stats["thin"], "thick": stats["thick"], "all": ratio_stats(ratio)},
                  "one": {"thin": ratio_stats(single_ratio[thin_nets]),
                          "thick": ratio_stats(single_ratio[~thin_nets]), "all": ratio_stats(single_ratio)}}
    return factors, stats, comparison


def fit_resistance(corner, layouts, count, clock_count, groups):
    """Factors on the thin and the other layers' resistance after global route and on the signal
    and clock wire at placement, each from the nets of largest pin span of every layout."""
    delays = {kind: {} for kind in ("grt", "grt_thin0", "grt_wire0", "place", "place_signal0", "place_clock0")}
    routed, clock, layout_of, span = {}, {}, {}, {}
    for layout in layouts:
        extracted = read_net_delays(layout["extracted"].format(corner=corner))
        trials = {kind: read_net_delays(layout["delays"].format(kind=kind, corner=corner)) for kind in delays}
        absent = sum(net not in extracted for net in trials["grt"])
        if absent > ABSENT_SHARE * len(trials["grt"]):
            raise FitError(f"{layout['extracted'].format(corner=corner)}: {absent} of {len(trials['grt'])} "
                           "estimated nets are not in it")
        absent = sum(net not in layout["spans"] for net in trials["grt"])
        if absent > ABSENT_SHARE * len(trials["grt"]):
            raise FitError(f"{layout['span']}: {absent} of {len(trials['grt'])} estimated nets have no pin span")
        for net, (delay, is_clock, pins) in extracted.items():
            if delay <= 0 or net not in layout["spans"] or any(net not in trial for trial in trials.values()):
                continue
            if trials["grt"][net][2] != pins:
                continue
            key = (layout["id"], net)
            routed[key] = delay
            clock[key] = is_clock
            layout_of[key] = layout["id"]
            span[key] = layout["spans"][net]
            for kind, trial in trials.items():
                delays[kind][key] = trial[net][0]

    try:
        signal_worst = widest([key for key in routed if not clock[key]], span, count, layout_of, "signal")
        clock_worst = widest([key for key in routed if clock[key]], span, clock_count, layout_of, "clock")
    except FitError as error:
        raise FitError(f"{corner}: {error}") from None

    try:
        factors, stats, comparison = fit_layer_factors(signal_worst, delays["grt"], delays["grt_thin0"],
                                                       delays["grt_wire0"], routed, groups)
    except FitError as error:
        raise FitError(f"{corner}: {error}") from None
    # Placement prices a held net by its layers, not by the signal wire, so each placement
    # wire is fitted on the widest nets whose estimate it sets
    for name, is_clock, count_of, base in (("signal", False, count, "place_signal0"),
                                           ("clock", True, clock_count, "place_clock0")):
        priced = [key for key in routed if clock[key] == is_clock
                  and delays["place"][key] - delays[base][key] > PRICED_DELAY]
        if not priced and name == "clock":
            factors[name], stats[name] = None, None
            continue
        try:
            nets = widest(priced, span, count_of, layout_of, f"{name} nets priced by the {name} wire at placement")
        except FitError as error:
            raise FitError(f"{corner}: {error}") from None
        factors[name], stats[name] = fit_factor(nets, delays["place"], delays[base], routed)
        if factors[name] is None and name != "clock":
            raise FitError(f"{corner}: the {name} wire delays do not depend on the {name} resistance")
    return factors, stats, comparison


def ceiling(corner, layout, count, tolerance, factors):
    """The largest share of the compared nets of one layout within the tolerance that any pair of
    factors on the thin and the other layers' resistance gives. The compared nets are the count
    nets of largest estimated wire delay with the trial table whose pins are alike in the routed
    layout before the ECO, as the correlation takes them, and stay the same over the grid."""
    trials = {kind: read_net_delays(layout["delays"].format(kind=kind, corner=corner))
              for kind in ("grt", "grt_thin0", "grt_wire0")}
    routed = read_net_delays(layout["compared"].format(corner=corner))
    compared = []
    for net in sorted(trials["grt"], key=lambda net: -trials["grt"][net][0]):
        if len(compared) == count:
            break
        if net in routed and routed[net][2] == trials["grt"][net][2] and all(net in trial for trial in trials.values()):
            compared.append(net)
    if len(compared) < count:
        raise FitError(f"{corner}: only {len(compared)} estimated nets of layout {layout['id']} reach the routed "
                       "layout unchanged")
    goal = np.array([routed[net][0] for net in compared])
    if not (goal > 0).all():
        raise FitError(f"{corner}: a compared net of layout {layout['id']} has no extracted wire delay")
    base = np.array([trials["grt_wire0"][net][0] for net in compared]) / goal
    thin = np.array([trials["grt"][net][0] - trials["grt_thin0"][net][0] for net in compared]) / goal
    thick = np.array([trials["grt_thin0"][net][0] - trials["grt_wire0"][net][0] for net in compared]) / goal

    shares = np.array([np.mean(np.abs(base[:, None] + k * thin[:, None] + CEILING_GRID[None, :] * thick[:, None]
                                      - 1) <= tolerance + 1e-9, axis=0) for k in CEILING_GRID])
    # The ceiling must be reached inside the grid: where it is reached on the edge alone, or where
    # no pair of factors brings a compared net within the tolerance, a factor beyond the grid may do
    # better. Where the share is flat, as when a layer pair carries little of the compared nets'
    # delay, the inside reaches it too; of the factors that reach it, the one nearest the trial
    # table is reported.
    top = shares.max()
    last = len(CEILING_GRID) - 1
    inside = [(i, j) for i, j in zip(*np.nonzero(shares == top)) if 0 < i < last and 0 < j < last]
    if top == 0:
        raise FitError(f"{corner}: the ceiling of layout {layout['id']} lies on the edge of the factors tried "
                       "(no pair of them brings a compared net within the tolerance)")
    if not inside:
        raise FitError(f"{corner}: the ceiling of layout {layout['id']} lies on the edge of the factors tried")
    centre = (len(CEILING_GRID) - 1) / 2
    best = min(inside, key=lambda ij: ((ij[0] - centre) ** 2 + (ij[1] - centre) ** 2, ij))

    def share(thin_factor, thick_factor):
        return float(np.mean(np.abs(base + thin_factor * thin + thick_factor * thick - 1) <= tolerance + 1e-9))
    return {"layout": layout["id"], "nets": count, "clock_nets": sum(trials["grt"][net][1] for net in compared),
            "ceiling": float(shares[best]), "thin": float(CEILING_GRID[best[0]]),
            "thick": float(CEILING_GRID[best[1]]), "trial": share(1.0, 1.0),
            "fitted": share(factors["thin"], factors["thick"])}


def write_tcl(path, layer_rc, wire_rc, header):
    lines = ["# Generated by flow/rc_fit.py through make rc-fit, which rewrites it"]
    lines += [f"# {line}" for text in header for line in textwrap.wrap(text, width=94, break_long_words=False)]
    lines += ["",
              "# Per micron of wire estimated after global route, by layer and by the rules of each",
              "# corner: resistance in kohm/um and capacitance in pF/um",
              "set layer_rc {"]
    for rules, values in layer_rc.items():
        entries = " ".join(f"{layer} {{{r:.4e} {c:.4e}}}" for layer, (r, c) in values.items())
        lines.append(f"  {rules} {{{entries}}}")
    lines += ["}", "",
              "# Per micron of wire estimated at placement, for signal and clock nets",
              "set wire_rc {"]
    for rules, values in wire_rc.items():
        entries = " ".join(f"{kind} {{{values[kind][0]:.4e} {values[kind][1]:.4e}}}" for kind in WIRES)
        lines.append(f"  {rules} {{{entries}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def percent(share):
    return "" if share is None else f"{share * 100:.1f}%"


def ratio_text(value):
    return "" if value is None else f"{value:.3f}"


def write_reports(csv_path, rst_path, saved, table, wires, header):
    corner_rules, layers, groups = saved["corner_rules"], saved["layers"], saved["groups"]
    thin, thick = "/".join(groups["thin"]), "/".join(groups["thick"])
    basis, basis_wires, kit = saved["basis"], saved["basis_wire"], saved["kit"]
    label = " ".join(f"{layout['id']}" for layout in saved["layouts"])
    tolerance = f"{saved['tolerance'] * 100:.0f}%"
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["layouts", "measured_at", "corner", "rules", "wire", "resistance_kohm_per_um",
                         "capacitance_pf_per_um", "before_resistance_kohm_per_um",
                         "before_capacitance_pf_per_um", "kit_resistance_kohm_per_um", "kit_capacitance_pf_per_um",
                         "length_share"])
        for fit in saved["fits"]:
            rules = corner_rules[fit["corner"]]
            for index, layer in enumerate(layers):
                new, old, given = table[rules][layer], basis[rules].get(layer), kit[rules].get(layer)
                writer.writerow([label, saved["commit"], fit["corner"], rules, layer, f"{new[0]:.4e}",
                                 f"{new[1]:.4e}", f"{old[0]:.4e}" if old else "", f"{old[1]:.4e}" if old else "",
                                 f"{given[0]:.4e}" if given else "", f"{given[1]:.4e}" if given else "",
                                 f"{fit['layer']['layer_share'][index]:.3f}"])
            for kind in WIRES:
                new = wires[rules][kind]
                old = basis_wires[rules][kind] if basis_wires else None
                writer.writerow([label, saved["commit"], fit["corner"], rules, f"{kind} wire", f"{new[0]:.4e}",
                                 f"{new[1]:.4e}", f"{old[0]:.4e}" if old else "", f"{old[1]:.4e}" if old else "",
                                 "", "", ""])

    lines = rst_title("Fitted wire RC")
    lines += paragraph("Generated by flow/rc_fit.py.", *header)
    lines += paragraph(
        "After global route the estimate prices a net by its routed length on each layer. The capacitance",
        "of each layer is a non-negative least-squares fit of every signal net's extracted capacitance",
        "(ground, fringe and coupling) to those lengths, over the nets of all layouts. Resistance keeps the",
        f"ratio between the layers of the table before within each of two groups, {thin} and {thick}, and",
        "each group takes a factor per corner. The two factors are fitted together, by non-negative least",
        f"squares of the relative error, so that the estimated wire delay of the {saved['fit_nets']:,} signal",
        "nets of largest pin span (half the perimeter of the pins' bounding box) of each layout matches",
        "extraction. Via resistance is priced on both sides and is not fitted.")
    lines += paragraph(
        "The nets are chosen by pin span because it is fixed by the placement alone. Nets chosen by",
        "their extracted or their estimated delay are those whose error runs one way, since the per-net",
        "error spreads far wider than 10%, and a factor fitted on them takes up that choice. The",
        "correlation compares the nets of largest estimated delay, which are long: on these layouts",
        "95% of them span about 160 um or more. The nets of largest span reach down to that span, and",
        "they include the nets under the long-net length, which are free to run on",
        f"{thin}, so that both factors are set.")
    lines += paragraph(
        "The groups take a factor each because a single factor on all layers prices the nets that run",
        f"mostly on {thin} differently from those that run mostly on {thick}, as the comparison under",
        f"each corner shows. A net counts with {thin} when the resistance of those layers adds more of its",
        f"estimated wire delay at the fitted factors than that of {thick}.")
    lines += paragraph(
        "At placement the estimate prices a net by one value per micron of its estimated length. Clock",
        "nets, found in the timer as the nets that the clock network drives, are fitted apart from signal",
        "nets and are left out of the layer fit. Capacitance is fitted as for the layers, and resistance by",
        f"a factor as above, on the {saved['clock_nets']:,} clock nets of largest pin span of each layout",
        "for the clock wire.")
    lines += paragraph(
        f"The kit's values are those of the table before any fit ({saved['kit_source']}): OpenRCX on",
        "200 um probe wires with the kit's min, nom and max rules, the mean of a lone wire and one between",
        "two taken tracks. The fit starts from the table that the layouts were built with (before).")
    lines += paragraph(
        f"The ceiling of a layout is the largest share of its {saved['compared_nets']} compared nets within",
        f"{tolerance} that any pair of factors on {thin} and {thick} resistance gives, the capacitance",
        "being held at its fitted values. The compared nets are those of the correlation, the nets of",
        "largest estimated wire delay with the trial table whose pins reach the routed layout before",
        "the ECO unchanged, against that layout's extraction, and they are held fixed over the factors",
        "tried. A net's estimated delay is linear in the two factors, so the trial timings give it at",
        "every pair. Where the ceiling lies far below the target share, the error is in the route",
        "topology that the estimate assumes and no per-layer table can meet the target. Where it lies",
        "near, the table is the lever.")
    if saved["resistance"] == "kit":
        lines += paragraph(
            "The table takes the kit's resistance on every layer, and the fitted factors are shown beside",
            "it only. Fitted to the delay of any population, the two factors take up the error of the",
            "route's topology, which the ceiling below shows to be far wider than 10%: they price",
            f"{thin} under the kit and {thick} over it, which no wire has. The kit's resistance is what",
            "extraction applies to each micron of wire, and with it the clock nets, which run almost",
            "wholly on the upper layers and whose capacitance the fit meets, come out near their",
            "extraction.")
    lines += paragraph("Values are in ohm and fF per micron.")
    for fit in saved["fits"]:
        corner = fit["corner"]
        rules = corner_rules[corner]
        title = f"{corner} ({rules} rules)"
        lines += [title, "-" * len(title), ""]
        rows = []
        for index, layer in enumerate(layers):
            new, old = table[rules][layer], basis[rules].get(layer, (0.0, 0.0))
            given = kit[rules].get(layer)
            fitted = fit["fitted_resistance"][layer]
            rows.append([layer, f"{fit['layer']['layer_share'][index] * 100:.1f}%", f"{new[0] * 1e3:.4f}",
                         f"{fitted * 1e3:.4f}", f"{given[0] * 1e3:.4f}" if given else "",
                         f"{fitted / given[0]:.2f}" if given else "", f"{old[0] * 1e3:.4f}", f"{new[1] * 1e3:.4f}",
                         f"{given[1] * 1e3:.4f}" if given else "", f"{old[1] * 1e3:.4f}"])
        for kind in WIRES:
            new = wires[rules][kind]
            old = basis_wires[rules][kind] if basis_wires else None
            rows.append([f"{kind} wire at placement", "", f"{new[0] * 1e3:.4f}", f"{new[0] * 1e3:.4f}", "", "",
                         f"{old[0] * 1e3:.4f}" if old else "from the layers", f"{new[1] * 1e3:.4f}", "",
                         f"{old[1] * 1e3:.4f}" if old else "from the layers"])
        lines += rst_table(["wire", "share of signal wire", "R table", "R fitted", "R kit", "R fitted / kit",
                            "R before", "C table", "C kit", "C before"], rows)

        rows = []
        for kind, what in (("layer", "layers after global route"), ("signal", "signal wire at placement"),
                           ("clock", "clock wire at placement")):
            result = fit[kind]
            for layout in saved["layouts"]:
                mine = result["by_layout"].get(layout["id"])
                if mine:
                    rows.append([what, layout["id"], f"{mine['long_nets']:,}", f"{mine['within_10'] * 100:.1f}%",
                                 f"{mine['rms'] * 100:.1f}%"])
        lines += paragraph(f"Capacitance on the nets of {LONG_NET_UM} um or more, fitted against extracted:")
        lines += rst_table(["fit", "layout", "nets", "within 10%", "RMS error"], rows)

        rows = []
        for kind in ("thin", "thick", "signal", "clock"):
            factor, stats = fit["factors"][kind], fit["factor_stats"][kind]
            name = "/".join(groups[kind]) if kind in groups else kind
            if factor is None:
                rows.append([name, "not fitted", "", "", ""])
            else:
                rows.append([name, f"{factor:.3f}", f"{stats['nets']:,}", percent(stats["within_10"]),
                             ratio_text(stats["median"])])
        lines += paragraph("Resistance factors on the trial table, with the wire delay of the nets that set them. Both layer",
                           "factors are set by all of those nets together, and each is shown on the nets that",
                           "run mostly on its layers:")
        lines += rst_table(["wire", "factor", "nets", "within 10%", "median ratio"], rows)

        comparison = fit["layer_comparison"]
        rows = []
        for kind, what in (("thin", f"mostly {'/'.join(groups['thin'])}"),
                           ("thick", f"mostly {'/'.join(groups['thick'])}"), ("all", "all")):
            two, one = comparison["two"][kind], comparison["one"][kind]
            rows.append([what, f"{two['nets']:,}", percent(two["within_10"]), ratio_text(two["median"]),
                         percent(one["within_10"]), ratio_text(one["median"])])
        lines += paragraph(f"The same nets with one factor on all layers ({comparison['one_factor']:.3f}) in",
                           "place of the two:")
        lines += rst_table(["nets", "count", "within 10%, two factors", "median ratio, two factors",
                            "within 10%, one factor", "median ratio, one factor"], rows)
        if fit["ceilings"]:
            rows = []
            for result in fit["ceilings"]:
                rows.append([result["layout"], f"{result['nets']} ({result['clock_nets']} clock)",
                             percent(result["trial"]), percent(result["fitted"]), percent(result["ceiling"]),
                             f"{table[rules][groups['thin'][0]][0] / fit['factors']['thin'] * result['thin'] * 1e3:.4f}",
                             f"{table[rules][groups['thick'][0]][0] / fit['factors']['thick'] * result['thick'] * 1e3:.4f}"])
            lines += paragraph(f"Compared nets within {tolerance} of the routed layout before the ECO, with the trial",
                               "table, with the fitted table and at the ceiling, and the resistance of the ceiling:")
            lines += rst_table(["layout", "compared nets", "trial", "fitted", "ceiling", f"R {thin} at ceiling",
                                f"R {thick} at ceiling"], rows)
        if fit["factors"]["clock"] is None:
            lines += paragraph("The estimate's clock net delays do not depend on the clock wire resistance, so",
                               "the clock wire keeps the resistance that the trial started from.")
        skipped = {}
        for layout in fit["layouts"]:
            for reason, count in layout["skipped"].items():
                skipped[reason] = skipped.get(reason, 0) + count
        text = ", ".join(f"{count:,} {reason}" for reason, count in skipped.items() if count)
        lines += paragraph(f"Nets left out of the capacitance fits: {text or 'none'}.")
    Path(rst_path).write_text("\n".join(lines))


def layout_specs(items, names):
    layouts = []
    for values in items:
        layout = dict(zip(names, values))
        if any(other["id"] == layout["id"] for other in layouts):
            raise FitError(f"layout {layout['id']} is given twice")
        layouts.append(layout)
    return layouts


def capacitance_step(args):
    corner_rules = pairs(args.corner_rules, "--corner-rules")
    if len(set(corner_rules.values())) != len(corner_rules):
        raise FitError(f"--corner-rules {args.corner_rules}: one set of rules serves two corners")
    layers = args.layers.split()
    basis, basis_wire_table = read_table(args.basis, corner_rules.values())
    layouts = layout_specs(args.layout, ["id", "folder", "probes", "nets", "spef"])
    for layout in layouts:
        layout["length"], layout["placed"], layout["pins"] = read_probes(layout["probes"], layers)
        layout["clock"] = read_clock_nets(layout["nets"])
    fits = [fit_capacitance(corner, layouts, layers) for corner in corner_rules]

    trial, trial_wire = {}, {}
    for rules, values in basis.items():
        trial[rules] = dict(values)
    for fit in fits:
        rules = corner_rules[fit["corner"]]
        for layer, value in zip(layers, fit["layer"]["capacitance"]):
            if layer not in basis[rules]:
                raise FitError(f"{args.basis}: no resistance of {layer} for the {rules} rules")
            trial[rules][layer] = (basis[rules][layer][0], value)
        trial_wire[rules] = {}
        for kind in WIRES:
            share = fit[kind]["layer_share"]
            resistance = basis_wire(basis, basis_wire_table, rules, kind, share, layers)
            trial_wire[rules][kind] = (resistance, fit[kind]["capacitance"][0])
    write_tcl(args.trial, trial, trial_wire, ["Trial table of the fit"])
    saved = {"corner_rules": corner_rules, "layers": layers, "basis": basis, "basis_wire": basis_wire_table,
             "trial": trial, "trial_wire": trial_wire, "fits": fits,
             "layouts": [{"id": layout["id"], "folder": layout["folder"]} for layout in layouts]}
    Path(args.fits).write_text(json.dumps(saved, indent=1))
    for fit in fits:
        print(f"rc_fit: {fit['corner']} capacitance of {fit['layer']['nets']} signal and "
              f"{fit['clock']['nets']} clock nets, the layers' within 10% on "
              f"{fit['layer']['within_10'] * 100:.1f}% of the long nets")


def source_note(folder):
    """How a source layout was built, from the note that its make target leaves."""
    note = Path(folder) / "source.txt"
    if not note.is_file():
        return ""
    fields = dict(line.split("\t", 1) for line in note.read_text().splitlines() if "\t" in line)
    return f", {fields.get('target', 'no target')} at {fields.get('commit', 'no commit')}"


def resistance_step(args):
    saved = json.loads(Path(args.fits).read_text())
    corner_rules = saved["corner_rules"]
    layouts = layout_specs(args.layout, ["id", "delays", "extracted", "span", "compared"])
    if [layout["id"] for layout in layouts] != [layout["id"] for layout in saved["layouts"]]:
        raise FitError(f"{args.fits}: fitted on {' '.join(layout['id'] for layout in saved['layouts'])}, "
                       f"net delays given for {' '.join(layout['id'] for layout in layouts)}")
    table = {rules: {layer: tuple(values) for layer, values in layer_values.items()}
             for rules, layer_values in saved["trial"].items()}
    wires = {rules: {kind: tuple(values) for kind, values in kinds.items()}
             for rules, kinds in saved["trial_wire"].items()}
    thin = args.thin_layers.split()
    if not thin or not set(thin) < set(saved["layers"]):
        raise FitError(f"--thin-layers '{args.thin_layers}' must be some of the layers {' '.join(saved['layers'])}, "
                       "not all")
    check_corners = args.check_corners.split()
    fitted_corners = [fit["corner"] for fit in saved["fits"]]
    if not check_corners or not set(check_corners) <= set(fitted_corners):
        raise FitError(f"--check-corners '{args.check_corners}' must be some of the fitted corners "
                       f"{' '.join(fitted_corners)}")
    if args.fit_nets < args.compared_nets:
        raise FitError(f"--fit-nets {args.fit_nets} is fewer than the {args.compared_nets} compared nets")
    saved["kit"], _ = read_table(args.kit, corner_rules.values())
    saved["kit_source"] = args.kit_source
    for layout in layouts:
        layout["spans"] = read_spans(layout["span"])
    table_layers = list(next(iter(table.values())))
    groups = {"thin": thin, "thick": [layer for layer in table_layers if layer not in thin]}
    saved["groups"] = groups
    for fit in saved["fits"]:
        rules = corner_rules[fit["corner"]]
        fit["factors"], fit["factor_stats"], fit["layer_comparison"] = fit_resistance(
            fit["corner"], layouts, args.fit_nets, args.clock_nets, groups)
        fit["ceilings"] = []
        if fit["corner"] in check_corners:
            fit["ceilings"] = [ceiling(fit["corner"], layout, args.compared_nets, args.tolerance, fit["factors"])
                               for layout in layouts]
        fit["fitted_resistance"] = {layer: r * fit["factors"]["thin" if layer in thin else "thick"]
                                    for layer, (r, c) in table[rules].items()}
        if args.resistance == "kit":
            missing = [layer for layer in table[rules] if layer not in saved["kit"][rules]]
            if missing:
                raise FitError(f"{args.kit}: no {rules} resistance for {' '.join(missing)}")
            table[rules] = {layer: (saved["kit"][rules][layer][0], c) for layer, (r, c) in table[rules].items()}
        else:
            table[rules] = {layer: (fit["fitted_resistance"][layer], c) for layer, (r, c) in table[rules].items()}
        for kind in WIRES:
            factor = fit["factors"][kind] or 1.0
            resistance, capacitance = wires[rules][kind]
            wires[rules][kind] = (resistance * factor, capacitance)
    saved["commit"] = args.commit
    saved["resistance"] = args.resistance
    saved["fit_nets"], saved["clock_nets"] = args.fit_nets, args.clock_nets
    saved["compared_nets"], saved["tolerance"] = args.compared_nets, args.tolerance
    layouts_text = ", ".join(f"{layout['id']} ({layout['folder']}{source_note(layout['folder'])})"
                             for layout in saved["layouts"])
    header = [f"Fitted to the extraction of layouts {layouts_text}, measured at {args.commit}.",
              "Layer resistance is the kit's, capacitance and the placement wire are fitted."
              if args.resistance == "kit" else "Layer resistance and capacitance are fitted."]
    write_tcl(args.tcl, table, wires, header)
    write_reports(args.csv, args.rst, saved, table, wires, header)
    for fit in saved["fits"]:
        rules = corner_rules[fit["corner"]]
        values = " ".join(f"{layer} {r * 1e3:.4f}/{c * 1e3:.4f}" for layer, (r, c) in table[rules].items())
        values += " " + " ".join(f"{kind} {wires[rules][kind][0] * 1e3:.4f}/{wires[rules][kind][1] * 1e3:.4f}"
                                 for kind in WIRES)
        factors = " ".join(f"{'/'.join(groups.get(kind, [kind]))} {'-' if value is None else f'{value:.3f}'}"
                           for kind, value in fit["factors"].items())
        print(f"rc_fit: {fit['corner']} ohm/fF per um {values}; resistance factors {factors}")
        for result in fit["ceilings"]:
            print(f"rc_fit: {fit['corner']} layout {result['layout']} within {args.tolerance * 100:.0f}% on "
                  f"{result['fitted'] * 100:.1f}% of its {result['nets']} compared nets with the table, ceiling "
                  f"{result['ceiling'] * 100:.1f}% at factors {result['thin']:.3f} and {result['thick']:.3f} "
                  "of the trial")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    cap = sub.add_parser("capacitance", help="fit capacitance and write a trial table")
    cap.add_argument("--layout", nargs=5, action="append", required=True,
                     metavar=("ID", "FOLDER", "PROBES", "NETS", "SPEF"),
                     help="layout id and folder, probe manifest of flow/dump_net_layers.tcl, net delays "
                          "that flag the clock nets, and its extracted SPEF with {corner} in the name")
    cap.add_argument("--corner-rules", required=True, help="'CORNER=RULES ...', the corners to fit")
    cap.add_argument("--layers", required=True, help="routing layers of the estimate")
    cap.add_argument("--basis", required=True, help="Tcl file with the table that the layouts used")
    cap.add_argument("--trial", required=True, help="trial table to write")
    cap.add_argument("--fits", required=True, help="JSON of the fit to write")
    res = sub.add_parser("resistance", help="fit the resistance factors and write the table")
    res.add_argument("--fits", required=True)
    res.add_argument("--layout", nargs=5, action="append", required=True,
                     metavar=("ID", "DELAYS", "EXTRACTED", "SPAN", "COMPARED"),
                     help="layout id, its trial net delays with {kind} and {corner} in the name, its "
                          "extracted net delays with {corner} in the name, the pin span of its nets, and "
                          "the net delays of its routed layout before the ECO with {corner} in the name")
    res.add_argument("--thin-layers", required=True,
                     help="layers whose resistance takes a factor of its own, apart from the other layers'")
    res.add_argument("--fit-nets", type=int, required=True,
                     help="signal nets of largest pin span of each layout that set the factors")
    res.add_argument("--clock-nets", type=int, required=True,
                     help="clock nets of largest pin span of each layout that set the clock wire factor")
    res.add_argument("--compared-nets", type=int, required=True,
                     help="nets of largest estimated wire delay that the correlation compares")
    res.add_argument("--tolerance", type=float, required=True, help="relative error that counts as within")
    res.add_argument("--check-corners", required=True, help="corners of the correlation, for the ceiling")
    res.add_argument("--kit", required=True, help="Tcl file with the kit's table")
    res.add_argument("--kit-source", required=True, help="where the kit's table comes from, for the report")
    res.add_argument("--resistance", choices=("fit", "kit"), required=True,
                     help="the layer resistance that the table takes: the fitted factors or the kit's")
    res.add_argument("--commit", required=True)
    res.add_argument("--tcl", required=True)
    res.add_argument("--csv", required=True)
    res.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        if args.step == "capacitance":
            capacitance_step(args)
        else:
            resistance_step(args)
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"rc_fit: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
