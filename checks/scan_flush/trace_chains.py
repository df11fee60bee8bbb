#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
# Single-input cells that a chain may pass between two flops, and whether each inverts: the
# buffers, inverters and every delay cell that the hold repair may use (the technology set-up's
# hold list holds clkdlybuf4s* and dlygate4sd*)
PASS_CELL = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|bufinv)_\d+$")
INVERTING = ("inv", "clkinv", "bufinv")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Returns instances (name -> (cell, pins)) and net aliases of assign statements."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise TraceError(f"{path} holds {len(modules)} modules, not one flat module")
    text = text.replace("endmodule", ";")
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise TraceError(f"unparsed statement in {path}: {statement[:100]}")
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if not pins and body.strip():
            raise TraceError(f"unparsed connections of {name}: {body[:100]}")
        instances[net_name(name)] = (cell, pins)
    if not instances:
        raise TraceError(f"no instances in {path}")
    return instances, aliases


def trace(instances, aliases):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    port_of = {}
    for port, net in aliases.items():
        port_of.setdefault(net, []).append(port)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}

    def next_stops(net, inverted, depth=0):
        """Scan flops whose SCD the net reaches through pass cells, and output ports."""
        if depth > 64:
            raise TraceError(f"more than 64 pass cells in a row after net {net}")
        stops = [("port", port, inverted) for port in [net] + port_of.get(net, [])
                 if re.fullmatch(r"scan_out\[\d+\]", port)]
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "SCD":
                stops.append(("flop", name, inverted))
            elif pin == "A" and PASS_CELL.search(cell):
                output = pins.get("X", pins.get("Y"))
                if output:
                    flip = PASS_CELL.search(cell).group(1) in INVERTING
                    stops += next_stops(output, inverted ^ flip, depth + 1)
        return stops

    chains = []
    seen = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverted = False
        while True:
            stops = next_stops(net, inverted)
            if len(stops) != 1:
                where = f"after flop {flops[-1]}" if flops else "at scan_in"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                raise TraceError(f"chain {chain} {where} (position {len(flops)}) reaches {found}, "
                                 "not exactly one scan flop or its scan_out")
            kind, name, inverted = stops[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise TraceError(f"chain {chain} ends on {name}")
                break
            if name in seen:
                raise TraceError(f"flop {name} stands on chain {seen[name]} and chain {chain}")
            seen[name] = chain
            flops.append(name)
            net = instances[name][1].get("Q")
            if not net:
                raise TraceError(f"scan flop {name} of chain {chain} has no Q connection")
        chains.append((chain, len(flops), inverted, flops))
    unchained = scan_flops - set(seen)
    return chains, len(scan_flops), sorted(unchained)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--include", help="write the chain lengths as a SystemVerilog include")
    parser.add_argument("--list", help="write each chain's flops, in shift order")
    args = parser.parse_args(argv)

    try:
        instances, aliases = read_netlist(args.netlist)
        chains, flop_count, unchained = trace(instances, aliases)
    except (TraceError, OSError) as error:
        print(f"trace: FAIL ({error})")
        return 1

    for chain, length, inverted, flops in chains:
        print(f"trace: chain {chain} holds {length} flops{', inverted' if inverted else ''}")
    on_chains = sum(length for _, length, _, _ in chains)
    print(f"trace: {on_chains} of {flop_count} scan flops on the {CHAINS} chains")
    if unchained:
        print(f"trace: FAIL ({len(unchained)} scan flops on no chain, such as {unchained[0]})")
        return 1
    if any(length == 0 for _, length, _, _ in chains):
        print("trace: FAIL (an empty chain)")
        return 1

    if args.include:
        lengths = ", ".join(str(length) for _, length, _, _ in chains)
        inversions = ", ".join(str(int(inverted)) for _, _, inverted, _ in chains)
        Path(args.include).write_text(
            f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n"
            f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inversions}}};\n")
    if args.list:
        with open(args.list, "w") as stream:
            for chain, _, _, flops in chains:
                for position, name in enumerate(flops):
                    stream.write(f"{chain}\t{position}\t{name}\n")
    print("trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
