#!/usr/bin/env python3
"""Read the hand-off views of a block against each other and against its own port timing."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import setup_tech  # noqa: E402

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "I": "input", "O": "output", "B": "inout"}

failures = []


def fail(message):
    sys.exit(f"compare_views: {message}")


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")
    return condition


def named_file(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"expected CORNER=PATH, got '{text}'")
    return name, path


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# LEF abstract

def read_lef(path):
    """Macro name, die size, and each pin's direction, use, side and layers."""
    text = read_text(path)
    macros = re.findall(r'^MACRO\s+(\S+)', text, flags=re.M)
    if len(macros) != 1:
        fail(f"{path}: expected one MACRO, found {len(macros)}")
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, flags=re.M)
    if size is None:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, flags=re.M | re.S):
        name, body = match.groups()
        direction = re.search(r'DIRECTION\s+(\w+)', body)
        use = re.search(r'USE\s+(\w+)', body)
        if direction is None:
            fail(f"{path}: pin {name} has no DIRECTION")
        layers = set()
        sides = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = map(float, words[1:5])
                layers.add(layer)
                sides |= {side for side, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                                      ("south", y1 <= 0), ("north", y2 >= height)) if touches}
        pins[name] = {"direction": DIRECTIONS[direction.group(1)], "use": use.group(1) if use else "SIGNAL",
                      "layers": layers, "sides": sides}
    if not pins:
        fail(f"{path}: no PIN read")
    if "OBS" not in text:
        check(False, f"{path}: no obstructions")
    return macros[0], pins


# Verilog netlist

def read_netlist(path):
    """Module name and port directions of a one-module netlist, buses taken bit by bit."""
    text = read_text(path)
    modules = re.findall(r'^\s*module\s+(\w+)', text, flags=re.M)
    if len(modules) != 1:
        fail(f"{path}: expected one module, found {len(modules)}")
    ports = {}
    header_end = text.index(";", text.index("module"))
    for match in re.finditer(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$\\\[\].]+)\s*;',
                             text[header_end:], flags=re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"{path}: no ports read")
    return modules[0], ports


# Liberty timing model

def read_model(path):
    """The model's cell: pins with direction and clock flag, supply pins, timing groups and templates."""
    try:
        library = setup_tech.read_library(path)
    except SystemExit as error:
        fail(str(error))
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: expected one cell, found {len(cells)}")
    cell = cells[0]
    templates = {t.args[0]: t for t in library.find("lu_table_template")}
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pin.attrs.setdefault("direction", group.attrs.get("direction"))
                pins[pin.args[0]] = pin
    supplies = {g.args[0] for g in cell.find("pg_pin")}
    return cell.args[0], pins, supplies, templates


def axis(table, templates, number):
    values = table.attrs.get(f"index_{number}")
    if values is None and table.args and table.args[0] in templates:
        values = templates[table.args[0]].attrs.get(f"index_{number}")
    return setup_tech.numbers(values) if values else None


def table_value(table, templates, first, second):
    """A Liberty table read at two axis values, linear between points and beyond the ends."""
    values = setup_tech.numbers(table.attrs["values"])
    index_1 = axis(table, templates, 1)
    index_2 = axis(table, templates, 2)
    if index_1 is None:
        return values[0]

    def between(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(points) - 2, sum(1 for p in points if p <= value) - 1))
        return low, low + 1, (value - points[low]) / (points[low + 1] - points[low])

    i, j, s = between(index_1, first)
    if index_2 is None:
        return values[i] + s * (values[j] - values[i])
    k, m, t = between(index_2, second)
    width = len(index_2)
    row = [values[i * width + k] + t * (values[i * width + m] - values[i * width + k]),
           values[j * width + k] + t * (values[j * width + m] - values[j * width + k])]
    return row[0] + s * (row[1] - row[0])


def model_arcs(pins, templates):
    """Model values by (pin, kind, edge, related pin): setup and hold, and late and early delay."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            related = timing.attrs.get("related_pin")
            kind = timing.attrs.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                tables = {"rise": timing.first("rise_constraint"), "fall": timing.first("fall_constraint")}
                key = "setup" if kind == "setup_rising" else "hold"
            elif kind == "rising_edge":
                tables = {"rise": timing.first("cell_rise"), "fall": timing.first("cell_fall")}
                key = "early" if "sdf_cond" in timing.attrs else "late"
            else:
                continue
            for edge, table in tables.items():
                if table is not None:
                    arcs[(name, key, edge, related)] = table
    return arcs


# SDC and SPEF

def read_sdc(path):
    """Clock ports by clock name, the load on each output port, and the design's late and early derates."""
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    for match in re.finditer(r'^create_clock\s+(.*)$', text, flags=re.M):
        line = match.group(1)
        name = re.search(r'-name\s+\{?([\w$]+)\}?', line)
        port = re.search(r'get_ports\s+\{?([\w$\[\]]+)\}?', line)
        if name is None or port is None:
            fail(f"{path}: create_clock not understood: {line[:80]}")
        clocks[name.group(1)] = port.group(1)
    if not clocks:
        fail(f"{path}: no create_clock")
    loads = {}
    for match in re.finditer(r'^set_load\s+(?:-pin_load\s+)?([\d.]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]', text, flags=re.M):
        for port in match.group(2).strip("{}").split():
            loads[port] = float(match.group(1))
    derates = {"late": 1.0, "early": 1.0}
    for match in re.finditer(r'^set_timing_derate\s+-(late|early)\s+([\d.]+)\s*$', text, flags=re.M):
        derates[match.group(1)] = float(match.group(2))
    return clocks, loads, derates


def read_spef_ports(path):
    """Design name and port directions from a SPEF's header, up to its first net."""
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    design = None
    names = {}
    ports = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                break
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                ports[names.get(words[0], words[0]).replace("\\", "")] = DIRECTIONS[words[1]]
    if design is None or not ports:
        fail(f"{path}: no *DESIGN or *PORTS before the first net")
    return design, ports


# Port timing of the block

def read_ports(path):
    text = read_text(path).splitlines()
    header = text[0].split("\t") if text else []
    if header[:4] != ["port", "direction", "delay", "edge"]:
        fail(f"{path}: not a port timing table")
    rows = []
    for number, line in enumerate(text[1:], 2):
        words = line.split("\t")
        if len(words) == 3 and words[2] == "none":
            rows.append({"port": words[0], "direction": words[1], "delay": None})
            continue
        if len(words) != len(header):
            fail(f"{path}:{number}: {len(words)} fields, expected {len(header)}")
        row = dict(zip(header, words))
        for field in ("period_ns", "arrival_ns", "required_ns", "slack_ns"):
            row[field] = float(row[field])
        rows.append(row)
    return rows


def compare_timing(corner, rows, pins, arcs, templates, clocks, loads, derates, tolerance):
    """Each measured port value against the model's, and every model arc against a measured value.

    The model's delays to outputs are written without the design's derates, which the chip applies to
    the block's arcs as to any cell, so they are scaled by them here. Its setup and hold values hold
    the block's derates already. Its delay tables count the output's own wire, which it gives as the
    pin's capacitance, into the load.
    """
    matched = set()
    worst = {}
    compared = 0
    for row in rows:
        if row["delay"] is None:
            stray = [key for key in arcs if key[0] == row["port"]]
            check(not stray, f"{corner}: {row['port']} has no timed path but the model has {len(stray)} arcs on it")
            continue
        if row["launch"] != row["capture"]:
            print(f"note {corner}: {row['port']} runs from {row['launch']} to {row['capture']}, not compared")
            continue
        clock_port = clocks.get(row["launch"])
        if not check(clock_port is not None, f"{corner}: clock {row['launch']} of {row['port']} is not in the SDC"):
            continue
        if row["direction"] == "input":
            kind = "setup" if row["delay"] == "max" else "hold"
            measured = row["period_ns"] - row["slack_ns"] if kind == "setup" else -row["slack_ns"]
            second = 0.0
        else:
            kind = "late" if row["delay"] == "max" else "early"
            measured = row["arrival_ns"]
            second = loads.get(row["port"])
            if not check(second is not None, f"{corner}: no load on output {row['port']} in the SDC"):
                continue
        key = (row["port"], kind, row["edge"], clock_port)
        table = arcs.get(key)
        if row["direction"] == "output" and table is not None:
            second += float(pins[row["port"]].attrs.get("capacitance", 0.0))
        if not check(table is not None, f"{corner}: the model has no {kind} {row['edge']} arc from {clock_port} "
                                        f"on {row['port']}, the block times {measured:.3f} ns"):
            continue
        matched.add(key)
        modelled = table_value(table, templates, 0.0, second)
        if kind in derates:
            modelled *= derates[kind]
        difference = modelled - measured
        compared += 1
        if abs(difference) > abs(worst.get(kind, (0.0, ""))[0]):
            worst[kind] = (difference, f"{row['port']} {row['edge']}")
        check(abs(difference) <= tolerance,
              f"{corner}: {kind} {row['edge']} of {row['port']}: model {modelled:.3f} ns, block {measured:.3f} ns")
    unmatched = sorted(set(arcs) - matched)
    check(not unmatched, f"{corner}: {len(unmatched)} model arcs without a timed path, such as "
                         f"{' '.join(unmatched[0]) if unmatched else ''}")
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            print(f"{corner}: {kind}, largest difference {worst[kind][0] * 1000:+.1f} ps ({worst[kind][1]})")
    return compared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--netlist-pg", required=True, help="netlist with supply pins")
    parser.add_argument("--liberty", type=named_file, action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--ports", type=named_file, action="append", required=True, metavar="CORNER=TSV",
                        help="port timing of the block, from views.tcl's ports view")
    parser.add_argument("--spef", type=named_file, action="append", default=[], metavar="CORNER=SPEF")
    parser.add_argument("--sdc", required=True, help="the mode's SDC view, for clock ports and loads")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    options = parser.parse_args()

    # Names and directions
    macro, lef_pins = read_lef(options.lef)
    signals = {n: p["direction"] for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}
    supplies = {n for n, p in lef_pins.items() if p["use"] in ("POWER", "GROUND")}
    module, netlist = read_netlist(options.netlist)
    module_pg, netlist_pg = read_netlist(options.netlist_pg)
    check(module == macro and module_pg == macro, f"cell names differ: LEF {macro}, netlists {module} and {module_pg}")

    def same_ports(label, ports):
        missing = sorted(set(signals) - set(ports))
        extra = sorted(set(ports) - set(signals))
        turned = sorted(n for n in set(signals) & set(ports) if signals[n] != ports[n])
        check(not missing, f"{label}: {len(missing)} LEF pins missing, such as {missing[:3]}")
        check(not extra, f"{label}: {len(extra)} pins that the LEF lacks, such as {extra[:3]}")
        check(not turned, f"{label}: {len(turned)} pins of another direction, such as {turned[:3]}")

    same_ports(options.netlist, netlist)
    same_ports(options.netlist_pg, {n: d for n, d in netlist_pg.items() if n not in supplies})
    check(supplies and supplies <= set(netlist_pg),
          f"supply pins {sorted(supplies)} of the LEF are not all in {options.netlist_pg}")
    for corner, path in options.spef:
        design, ports = read_spef_ports(path)
        check(design == macro, f"{path}: design {design}, not {macro}")
        same_ports(path, ports)

    # Clocks
    clocks, loads, derates = read_sdc(options.sdc)
    print(f"clocks in {options.sdc}: " + ", ".join(f"{n} on {p}" for n, p in sorted(clocks.items())))
    print(f"output delays of the models taken times the SDC's derates, late {derates['late']} and early {derates['early']}")

    # Models and the block's port timing, corner by corner
    ports_by_corner = dict(options.ports)
    compared = 0
    for corner, path in options.liberty:
        name, pins, model_supplies, templates = read_model(path)
        check(name == macro, f"{path}: cell {name}, not {macro}")
        same_ports(path, {n: p.attrs.get("direction") for n, p in pins.items()})
        check(model_supplies == supplies, f"{path}: supply pins {sorted(model_supplies)}, LEF {sorted(supplies)}")
        model_clocks = {n for n, p in pins.items() if p.attrs.get("clock") == "true"}
        check(model_clocks == set(clocks.values()),
              f"{path}: clock pins {sorted(model_clocks)}, SDC clock ports {sorted(clocks.values())}")
        if not check(corner in ports_by_corner, f"no port timing of corner {corner}"):
            continue
        arcs = model_arcs(pins, templates)
        compared += compare_timing(corner, read_ports(ports_by_corner[corner]), pins, arcs, templates,
                                   clocks, loads, derates, options.tolerance)

    # Pins by side and layer
    groups = {}
    for name, pin in lef_pins.items():
        key = (" ".join(sorted(pin["sides"])) or "inside", " ".join(sorted(pin["layers"])), pin["use"].lower())
        groups.setdefault(key, []).append(name)
    for (sides, layers, use), names in sorted(groups.items()):
        print(f"pins {sides:12} {layers:6} {use:7} {len(names):4}")

    summary = (f"{len(signals)} signal and {len(supplies)} supply pins, {len(options.liberty)} models, "
               f"{compared} port values compared within {options.tolerance * 1000:.0f} ps")
    if failures:
        print(f"compare_views: FAIL, {len(failures)} differences; {summary}")
        sys.exit(1)
    print(f"compare_views: PASS, {summary}")


if __name__ == "__main__":
    main()
