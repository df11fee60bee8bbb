#!/usr/bin/env python3
"""Fits the estimates' wire resistance and capacitance to the block's own extraction."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy as np

from rc_tables import InputError, read_tsv

RULES = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}

# Nets of the largest extracted wire delay that set the resistance factor
DELAY_NETS = 500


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


def read_table(path):
    """The 'set layer_rc' table of a Tcl file: rules -> layer -> (kohm/um, pF/um)."""
    path = Path(path)
    if not path.is_file():
        raise FitError(f"{path}: missing")
    match = re.search(r"^set layer_rc \{\n(.*?)\n\}$", path.read_text(), re.M | re.S)
    if not match:
        raise FitError(f"{path}: no 'set layer_rc' table")
    table = {}
    for line in match.group(1).splitlines():
        entry = re.fullmatch(r"\s*(\w+) \{((?:\s*\w+ \{\S+ \S+\})+)\}\s*", line)
        if not entry:
            raise FitError(f"{path}: unparsed table line: {line.strip()}")
        table[entry.group(1)] = {layer: (float(r), float(c)) for layer, r, c in
                                 re.findall(r"(\w+) \{(\S+) (\S+)\}", entry.group(2))}
    if set(table) != set(RULES.values()):
        raise FitError(f"{path}: the table holds rules {' '.join(sorted(table))}")
    return table


def read_probes(path):
    """Net -> length by layer (um), net -> Steiner length (um), net -> pins."""
    length, steiner, pins = {}, {}, {}
    layers = []
    for row in read_tsv(path, ["probe", "layer", "spef"]):
        probe = parse_spef(row["spef"])
        for net, (cap, conn) in probe.items():
            # 1 fF per micron
            if row["probe"] == "placement":
                steiner[net] = cap * 1e3
            else:
                length.setdefault(net, {})[row["layer"]] = cap * 1e3
                pins.setdefault(net, conn)
        if row["probe"] == "route":
            layers.append(row["layer"])
    if not layers or not steiner:
        raise FitError(f"{path}: no layer or no placement probe")
    return layers, length, steiner, pins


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


def fit_capacitance(corner, spef_path, layers, length, steiner, pins):
    """Per-layer capacitance by least squares of each net's extracted capacitance."""
    extracted = parse_spef(spef_path)
    used, skipped = [], {"not extracted": 0, "pins differ": 0, "no wire": 0}
    for net, conn in pins.items():
        if net not in extracted:
            skipped["not extracted"] += 1
        elif extracted[net][1] != conn:
            skipped["pins differ"] += 1
        elif sum(length[net].values()) <= 0:
            skipped["no wire"] += 1
        else:
            used.append(net)
    if len(used) < 1000:
        raise FitError(f"{corner}: only {len(used)} nets are alike in estimate and extraction")
    if skipped["not extracted"] > 0.01 * len(pins):
        raise FitError(f"{spef_path}: {skipped['not extracted']} of {len(pins)} estimated nets "
                       "are not in it")

    lengths = np.array([[length[net].get(layer, 0.0) for layer in layers] for net in used])
    cap = np.array([extracted[net][0] for net in used])
    capacitance = nnls(lengths, cap)
    fitted = lengths @ capacitance

    # Placement, for comparison: one value per micron of Steiner tree
    placed = np.array([steiner.get(net, 0.0) for net in used])
    on_tree = placed > 0
    long_nets = lengths.sum(axis=1) >= 100
    error = fitted[long_nets] / cap[long_nets] - 1
    return {
        "corner": corner,
        "layers": layers,
        "capacitance": capacitance.tolist(),
        "nets": len(used),
        "skipped": skipped,
        "length_share": (lengths.sum(axis=0) / lengths.sum()).tolist(),
        "long_nets": int(long_nets.sum()),
        "cap_within_10": float(np.mean(np.abs(error) <= 0.10)),
        "cap_rms": float(np.sqrt(np.mean(error ** 2))),
        "placement_c": float(nnls(placed[on_tree, None], cap[on_tree])[0]),
    }


def net_pins(row):
    """Driver and loads of a net, without the antenna diodes that the router adds."""
    return row["driver"], frozenset(pin for pin in row["loads"].split() if not pin.endswith("/DIODE"))


def fit_resistance(corner, with_wire, without_wire, extracted):
    """One factor on the layers' resistance, from the wire delay of the slowest extracted nets.

    Wire delay is linear in wire resistance once capacitance is fixed, so an estimate at the
    trial resistance and one with it at nearly zero give the delay of any factor.
    """
    delays, pins = [], []
    for path in (with_wire, without_wire, extracted):
        rows = read_tsv(path, ["net", "wire_delay_ns", "driver", "loads"])
        delays.append({row["net"]: float(row["wire_delay_ns"]) for row in rows})
        pins.append({row["net"]: net_pins(row) for row in rows})
    trial, base, routed = delays
    absent = sum(net not in routed for net in trial)
    if absent > 0.01 * len(trial):
        raise FitError(f"{extracted}: {absent} of {len(trial)} estimated nets are not in it")
    nets = [net for net in routed if net in trial and net in base and routed[net] > 0
            and pins[0][net] == pins[2][net]]
    if len(nets) < DELAY_NETS:
        raise FitError(f"{corner}: only {len(nets)} nets are alike in estimate and extraction")
    slowest = sorted(nets, key=lambda net: -routed[net])[:DELAY_NETS]
    target = np.array([routed[net] for net in slowest])
    slope = np.array([trial[net] - base[net] for net in slowest]) / target
    offset = np.array([base[net] for net in slowest]) / target
    factor = float(np.sum(slope * (1 - offset)) / np.sum(slope * slope))
    if not factor > 0:
        raise FitError(f"{corner}: the resistance factor comes out at {factor}")
    return factor, len(nets)


def write_tcl(path, table, run):
    lines = ["# Generated by flow/rc_fit.py through make rc-fit, which rewrites it",
             f"# Fitted to the extraction of {run}",
             "",
             "# Per micron of estimated wire, by the rules of each corner: resistance in kohm/um and",
             "# capacitance in pF/um",
             "set layer_rc {"]
    for rules in ("max", "nom", "min"):
        entries = " ".join(f"{layer} {{{r:.4e} {c:.4e}}}" for layer, (r, c) in table[rules].items())
        lines.append(f"  {rules} {{{entries}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_reports(csv_path, rst_path, fits, basis, table, run):
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "corner", "rules", "layer", "resistance_kohm_per_um", "capacitance_pf_per_um",
                         "before_resistance_kohm_per_um", "before_capacitance_pf_per_um", "length_share"])
        for fit in fits:
            rules = RULES[fit["corner"]]
            for index, layer in enumerate(fit["layers"]):
                new, old = table[rules][layer], basis[rules].get(layer)
                writer.writerow([run, fit["corner"], rules, layer, f"{new[0]:.4e}", f"{new[1]:.4e}",
                                 f"{old[0]:.4e}" if old else "", f"{old[1]:.4e}" if old else "",
                                 f"{fit['length_share'][index]:.3f}"])

    lines = ["=======================", "Fitted wire RC of vdisp", "=======================", "",
             f"Generated by flow/rc_fit.py for {run}.", "",
             "The estimates price a net by its global-route length on each layer. Capacitance per",
             "layer is a least-squares fit of every net's extracted capacitance (ground, fringe and",
             "coupling to its real neighbours) to those lengths. Resistance keeps the ratio between",
             "layers of the values before, and one factor per corner scales it so that the estimated",
             f"wire delay of the {DELAY_NETS} nets of largest extracted wire delay matches extraction",
             "in the least-squares sense, by relative error. Values are in ohm and fF per micron.", ""]
    for fit in fits:
        rules = RULES[fit["corner"]]
        title = f"{fit['corner']} ({rules} rules)"
        lines += [title, "-" * len(title), ""]
        rows = []
        for index, layer in enumerate(fit["layers"]):
            new, old = table[rules][layer], basis[rules].get(layer, (0.0, 0.0))
            rows.append([layer, f"{fit['length_share'][index] * 100:.1f}%", f"{new[0] * 1e3:.4f}",
                         f"{old[0] * 1e3:.4f}", f"{new[1] * 1e3:.4f}", f"{old[1] * 1e3:.4f}"])
        lines += rst_table(["layer", "share of wire", "R fitted", "R before", "C fitted", "C before"], rows)
        skipped = ", ".join(f"{count} {reason}" for reason, count in fit["skipped"].items() if count)
        lines += [f"The capacitance fit used {fit['nets']:,} nets ({skipped or 'none'} left out). On the "
                  f"{fit['long_nets']:,} nets of 100 um or more the fitted capacitance is within 10% of "
                  f"extraction for {fit['cap_within_10'] * 100:.1f}% "
                  f"(RMS error {fit['cap_rms'] * 100:.1f}%). "
                  f"The resistance factor is {fit['factor']:.3f}. A placement estimate fitted the same way "
                  f"to Steiner length would take {fit['placement_c'] * 1e3:.4f} fF/um.", ""]
    Path(rst_path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    cap = sub.add_parser("capacitance", help="fit capacitance and write a trial table")
    cap.add_argument("--probes", required=True, help="manifest of flow/dump_net_layers.tcl")
    cap.add_argument("--spef", action="append", required=True, help="CORNER=FILE, extracted")
    cap.add_argument("--basis", required=True, help="Tcl file with the table that the run used")
    cap.add_argument("--trial", required=True, help="trial table to write")
    cap.add_argument("--fits", required=True, help="JSON of the fit to write")
    res = sub.add_parser("resistance", help="fit the resistance factor and write the table")
    res.add_argument("--fits", required=True)
    res.add_argument("--delays", action="append", required=True,
                     help="CORNER=TRIAL,WITHOUT,EXTRACTED net delay files")
    res.add_argument("--run", required=True)
    res.add_argument("--tcl", required=True)
    res.add_argument("--csv", required=True)
    res.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        if args.step == "capacitance":
            basis = read_table(args.basis)
            layers, length, steiner, pins = read_probes(args.probes)
            fits = []
            for item in args.spef:
                corner, _, path = item.partition("=")
                if corner not in RULES:
                    raise FitError(f"unknown corner {corner}")
                fits.append(fit_capacitance(corner, path, layers, length, steiner, pins))
            trial = {rules: dict(values) for rules, values in basis.items()}
            for fit in fits:
                rules = RULES[fit["corner"]]
                for layer, value in zip(fit["layers"], fit["capacitance"]):
                    if layer not in basis[rules]:
                        raise FitError(f"{args.basis}: no resistance of {layer} for the {rules} rules")
                    if value <= 0:
                        raise FitError(f"{fit['corner']}: the fit leaves {layer} without capacitance")
                    trial[rules][layer] = (basis[rules][layer][0], value)
            write_tcl(args.trial, trial, "trial")
            Path(args.fits).write_text(json.dumps({"basis": basis, "trial": trial, "fits": fits}, indent=1))
            for fit in fits:
                print(f"rc_fit: {fit['corner']} capacitance within 10% on "
                      f"{fit['cap_within_10'] * 100:.1f}% of {fit['long_nets']} long nets")
            return 0

        saved = json.loads(Path(args.fits).read_text())
        basis, table, fits = saved["basis"], saved["trial"], saved["fits"]
        delays = {}
        for item in args.delays:
            corner, _, paths = item.partition("=")
            delays[corner] = paths.split(",")
            if len(delays[corner]) != 3:
                raise FitError(f"--delays {item}: three files expected")
        for fit in fits:
            if fit["corner"] not in delays:
                raise FitError(f"no net delays for {fit['corner']}")
            fit["factor"], fit["timed_nets"] = fit_resistance(fit["corner"], *delays[fit["corner"]])
            rules = RULES[fit["corner"]]
            table[rules] = {layer: (r * fit["factor"], c) for layer, (r, c) in table[rules].items()}
    except (FitError, OSError, ValueError, KeyError) as error:
        print(f"rc_fit: FAIL {error}", file=sys.stderr)
        return 1

    write_tcl(args.tcl, table, args.run)
    write_reports(args.csv, args.rst, fits, basis, table, args.run)
    for fit in fits:
        rules = RULES[fit["corner"]]
        values = " ".join(f"{layer} {r * 1e3:.4f}/{c * 1e3:.4f}" for layer, (r, c) in table[rules].items())
        print(f"rc_fit: {fit['corner']} ohm/fF per um {values}, resistance factor {fit['factor']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
