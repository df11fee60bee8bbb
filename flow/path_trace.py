#!/usr/bin/env python3
"""One timing path, arc by arc, side by side in several timing views.

Each view is a JSON path report (report_checks -format json) of the same startpoint and
endpoint. The arcs are matched by pin: a wire arc ends on a cell's input pin and carries the
net's delay, a cell arc ends on its output pin. For each arc the table gives, per view, the
delay, the slew at the arc's end (for a cell arc, also the slew at its input) and, for a cell
arc, the load that its output drives. The summary gives the start arrival, the capture clock's
arrival, the required time and the slack. The differences are taken against the last view.
"""

import argparse
import csv
import json
import sys


class Fail(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fail(str(error))
    if not text.strip():
        raise Fail(f"{path}: empty report")
    if text.lstrip().startswith("{"):
        check = load_json(path, text)
    else:
        check = load_text(path, text)
    for key in ("source_path", "target_clock_path", "required_time", "slack", "startpoint", "endpoint"):
        if key not in check:
            raise Fail(f"{path}: no {key}")
    if not check["source_path"] or not check["target_clock_path"]:
        raise Fail(f"{path}: a path without points")
    return check


def load_json(path, text):
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        raise Fail(f"{path}: unparsed report ({error})")
    checks = data.get("checks") or []
    if len(checks) != 1:
        raise Fail(f"{path}: {len(checks)} paths, one expected")
    return checks[0]


def load_text(path, text):
    """A full path report with the fanout, capacitance and slew columns, times in ns, one path:
    the launch clock's path, the data path from the startpoint's pin to the data arrival, the
    capture clock's path to the endpoint's register, and the required time and slack. Values
    are kept in seconds, as in the JSON report."""
    lines = text.splitlines()
    start = next((line.split(":", 1)[1].split("(")[0].strip() for line in lines
                  if line.startswith("Startpoint:")), None)
    if start is None:
        raise Fail(f"{path}: no startpoint")
    if sum(1 for line in lines if line.startswith("Startpoint:")) != 1:
        raise Fail(f"{path}: more than one path")
    header = next((line for line in lines if line.lstrip().startswith("Fanout")), None)
    if header is None:
        raise Fail(f"{path}: no column header with Fanout")
    names = header.split()
    if names[:5] != ["Fanout", "Cap", "Slew", "Delay", "Time"]:
        raise Fail(f"{path}: columns {names}, Fanout Cap Slew Delay Time expected")
    ends = []
    position = 0
    for name in names[:5]:
        position = header.index(name, position) + len(name)
        ends.append(position)

    def columns(line):
        values = []
        begin = 0
        for end in ends:
            field = line[begin:end].strip()
            values.append(float(field) * 1e-9 if field and names[len(values)] in ("Delay", "Time", "Slew")
                          else float(field) * 1e-12 if field and names[len(values)] == "Cap"
                          else float(field) if field else None)
            begin = end
        return values, line[ends[-1]:].strip()

    phase = "launch"
    source, target = [], []
    net = ""
    required = slack = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("-") or line is header or ":" in line.split("(")[0]:
            continue
        try:
            values, description = columns(line)
        except ValueError:
            raise Fail(f"{path}:{number}: unparsed line")
        if description.endswith("(net)"):
            net = description[:-5].strip()
            continue
        if description.startswith("slack"):
            slack = values[4]
            continue
        if description == "data arrival time":
            phase = "capture"
            continue
        if description == "data required time":
            required = values[4]
            phase = "end"
            continue
        if phase == "end":
            continue
        parts = description.split()
        if len(parts) < 3 or parts[0] not in "^v" or not parts[-1].startswith("("):
            continue
        pin = " ".join(parts[1:-1])
        cell = parts[-1].strip("()")
        point = {"instance": pin.rsplit("/", 1)[0] if "/" in pin else "", "cell": cell, "pin": pin, "net": net,
                 "arrival": values[4], "slew": values[2], "capacitance": values[1]}
        if values[4] is None:
            raise Fail(f"{path}:{number}: a point without its time")
        if phase == "launch" and (pin == start or pin.startswith(start + "/")):
            phase = "data"
        if phase == "data":
            source.append(point)
        elif phase == "capture":
            target.append(point)
    if slack is None or required is None:
        raise Fail(f"{path}: no required time or slack")
    if not source:
        raise Fail(f"{path}: no data path from {start}")
    return {"startpoint": start, "endpoint": source[-1]["pin"], "source_path": source,
            "target_clock_path": target, "required_time": required, "slack": slack}


def arcs(check):
    """Arcs of the data path by the pin where each ends."""
    out = {}
    order = []
    path = check["source_path"]
    for k, point in enumerate(path):
        pin = point["pin"]
        previous = path[k - 1] if k else None
        if previous is None:
            kind = "start"
            delay = 0.0
        else:
            same_cell = point.get("instance") and point.get("instance") == previous.get("instance")
            kind = "cell" if same_cell else "wire"
            delay = point["arrival"] - previous["arrival"]
        out[pin] = {
            "kind": kind,
            "cell": point.get("cell", ""),
            "net": (path[k + 1].get("net", "") if k + 1 < len(path) else "") if kind == "cell"
            else point.get("net", ""),
            "out_net": point.get("net", ""),
            "delay": delay,
            "slew": point.get("slew"),
            "in_slew": previous.get("slew") if (previous is not None and kind == "cell") else None,
            "load": point.get("capacitance") if kind in ("cell", "start") else None,
            "arrival": point["arrival"],
        }
        order.append(pin)
    return order, out


def ns(value):
    return "" if value is None else f"{value * 1e9:.4f}"


def ff(value):
    return "" if value is None else f"{value * 1e15:.2f}"


def write_nets(args, views, reference, pins):
    """Per net of the data path: held or not, the difference that its driver's arc and its wire
    arc make against each view, and its wire by layer and vias in global and detailed route."""
    if not (args.nets and args.wires):
        raise Fail("--nets and --wires go together")
    held = {}
    with open(args.nets) as handle:
        if handle.readline().rstrip("\n") != "net\theld":
            raise Fail(f"{args.nets}: not a nets file")
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            held[name] = value == "1"
    wires = {}
    with open(args.wires) as handle:
        header = handle.readline().split()
        if header[:4] != ["tool", "net", "total_wl", "#pins"]:
            raise Fail(f"{args.wires}: not a wire-length report")
        layers = header[5:]
        for line in handle:
            f = line.split()
            if len(f) != len(header):
                raise Fail(f"{args.wires}: unparsed line '{line.strip()}'")
            wires[(f[0].rstrip(":"), f[1])] = (float(f[2]), int(f[4]), dict(zip(layers, map(float, f[5:]))))
    if not held:
        raise Fail(f"{args.nets}: no nets")
    per = {}
    for name, _, _, table in views[:-1]:
        for pin in pins:
            if pin in table and pin in reference[3]:
                arc = reference[3][pin]
                key = (name, arc["net"])
                per[key] = per.get(key, 0.0) + arc["delay"] - table[pin]["delay"]
    with open(args.rst, "a") as handle:
        handle.write("The data path's nets: held to the long nets' layers or not, the difference that the arc "
                     "driving each net and its wire arc make (" + reference[0] + " less " + views[0][0] + "), and "
                     "the net's wire in um by layer with its via count, in global route (grt) and detailed route "
                     "(drt).\n\n.. list-table::\n   :header-rows: 1\n\n   * - net\n     - held\n"
                     "     - difference (ns)\n     - grt wire by layer (um), vias\n     - drt wire by layer (um), vias\n")
        for net in held:
            if (views[0][0], net) not in per:
                continue
            cells = []
            for tool in ("grt", "drt"):
                if (tool, net) not in wires:
                    cells.append("not reported")
                    continue
                _, vias, by_layer = wires[(tool, net)]
                parts = [f"{layer.replace('_wl', '')} {value:.0f}" for layer, value in by_layer.items() if value >= 0.5]
                cells.append((", ".join(parts) or "none") + f"; {vias} vias")
            handle.write(f"   * - ``{net}``\n     - {'yes' if held[net] else 'no'}\n"
                         f"     - {per[(views[0][0], net)] * 1e9:+.4f}\n     - {cells[0]}\n     - {cells[1]}\n")
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=2, action="append", metavar=("NAME", "JSON"), required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--nets", help="the data path's nets, held or not (stage_drift's .nets file)")
    parser.add_argument("--wires", help="their wire by layer in global and detailed route (.wires file)")
    args = parser.parse_args()
    try:
        if len(args.view) < 2:
            raise Fail("two views or more are compared")
        views = []
        for name, path in args.view:
            check = load(path)
            order, table = arcs(check)
            views.append((name, check, order, table))
        ends = {(v[1]["startpoint"], v[1]["endpoint"]) for v in views}
        if len(ends) != 1:
            raise Fail(f"the views trace different paths: {sorted(ends)}")
        reference = views[-1]
        pins = list(reference[2])
        for name, _, order, _ in views[:-1]:
            for pin in order:
                if pin not in pins:
                    pins.append(pin)

        names = [v[0] for v in views]
        header = ["pin", "kind", "cell", "net"]
        for name in names:
            header += [f"{name}_delay_ns", f"{name}_slew_ns", f"{name}_in_slew_ns", f"{name}_load_ff"]
        for name in names[:-1]:
            header.append(f"{reference[0]}_minus_{name}_ns")
        rows = []
        for pin in pins:
            first = next(v[3][pin] for v in reversed(views) if pin in v[3])
            row = [pin, first["kind"], first["cell"], first["net"]]
            for _, _, _, table in views:
                arc = table.get(pin)
                if arc is None:
                    row += ["absent", "", "", ""]
                else:
                    row += [ns(arc["delay"]), ns(arc["slew"]), ns(arc["in_slew"]), ff(arc["load"])]
            for _, _, _, table in views[:-1]:
                if pin in table and pin in reference[3]:
                    row.append(ns(reference[3][pin]["delay"] - table[pin]["delay"]))
                else:
                    row.append("")
            rows.append(row)

        summary = []
        for label, getter in (
            ("start arrival", lambda c: c["source_path"][0]["arrival"]),
            ("data arrival", lambda c: c["source_path"][-1]["arrival"]),
            ("capture clock arrival", lambda c: c["target_clock_path"][-1]["arrival"]),
            ("required", lambda c: c["required_time"]),
            ("slack", lambda c: c["slack"]),
        ):
            values = [getter(v[1]) for v in views]
            summary.append((label, values))

        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow([f"# Generated by flow/path_trace.py: {args.title}"])
            writer.writerow(header)
            writer.writerows(rows)
            for label, values in summary:
                writer.writerow([label, "summary", "", ""] + [x for v in values for x in (ns(v), "", "", "")]
                                + [ns(values[-1] - v) for v in values[:-1]])

        # Nets and cells ranked by their share of the difference against each view
        with open(args.rst, "w") as handle:
            handle.write(f"{args.title}\n{'=' * len(args.title)}\n\n")
            handle.write(f"Generated by flow/path_trace.py from the views' path reports; the full table is in "
                         f"{args.csv.rsplit('/', 1)[-1]}.\n\nPath from {views[0][1]['startpoint']} to "
                         f"{views[0][1]['endpoint']}, views: {', '.join(names)}; differences are "
                         f"{reference[0]} less each view, in ns.\n\n")
            handle.write(".. list-table::\n   :header-rows: 1\n\n")
            handle.write("   * - \n" + "".join(f"     - {n}\n" for n in names))
            for label, values in summary:
                handle.write(f"   * - {label}\n" + "".join(f"     - {ns(v)}\n" for v in values))
            handle.write("\n")
            for name, _, _, table in views[:-1]:
                diffs = []
                for pin in pins:
                    if pin in table and pin in reference[3]:
                        arc = reference[3][pin]
                        diffs.append((arc["delay"] - table[pin]["delay"], pin, arc["kind"], arc["net"]))
                diffs.sort(key=lambda d: -abs(d[0]))
                total = sum(d[0] for d in diffs)
                wire = sum(d[0] for d in diffs if d[2] == "wire")
                cell = sum(d[0] for d in diffs if d[2] == "cell")
                handle.write(f"{reference[0]} less {name}: data path {total * 1e9:+.4f} ns, of which wire arcs "
                             f"{wire * 1e9:+.4f} and cell arcs {cell * 1e9:+.4f}. Largest arcs:\n\n")
                handle.write(".. list-table::\n   :header-rows: 1\n\n   * - arc ends at\n     - kind\n"
                             "     - net\n     - difference (ns)\n")
                for d in diffs[:10]:
                    handle.write(f"   * - ``{d[1]}``\n     - {d[2]}\n     - ``{d[3]}``\n     - {d[0] * 1e9:+.4f}\n")
                handle.write("\n")
        if args.nets or args.wires:
            write_nets(args, views, reference, pins)
    except Fail as error:
        print(f"path_trace: FAIL {error}", file=sys.stderr)
        return 1
    print(f"path_trace: {len(pins)} pins in {len(args.view)} views, {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
