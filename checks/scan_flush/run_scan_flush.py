#!/usr/bin/env python3
"""Scan shift flush of the stitched layout netlist, on all eight chains."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simcheck  # noqa: E402

HERE = Path(__file__).resolve().parent
TAG = "SCAN-FLUSH"
CHAINS = 8
RESULT = re.compile(r"^SCAN-FLUSH chain (\d+) length (\d+) compared (\d+) errors (\d+)$")


def trace(netlist, include, listing):
    command = [sys.executable, str(HERE / "trace_chains.py"), str(netlist), "--include", str(include),
               "--list", str(listing)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.rstrip())
    if result.stderr:
        print(result.stderr.rstrip())
    return result.returncode == 0


def cut_copy(netlist, listing, chain, copy):
    """Ties the scan input of the middle flop of one chain low in a copy of the netlist."""
    flops = [line.split("\t")[2] for line in listing.read_text().splitlines()
             if line.split("\t")[0] == str(chain)]
    if not flops:
        raise simcheck.CheckError(f"chain {chain} has no flops to cut")
    victim = flops[len(flops) // 2]
    text = netlist.read_text()
    escaped = "\\" + victim + " " if not re.fullmatch(r"[A-Za-z_]\w*", victim) else victim + " "
    start = text.find(" " + escaped)
    end = text.find(";", start)
    statement = text[start:end]
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", statement)
    if start < 0 or count != 1:
        raise simcheck.CheckError(f"scan input of {victim} not found in {netlist}")
    copy.write_text(text[:start] + cut + text[end:])
    print(f"bad input: scan input of {victim}, flop {len(flops) // 2} of chain {chain}, tied low in {copy}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the stitched layout")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="cut one scan connection of a chain")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        bench = simcheck.need_file(HERE / "scan_flush_tb.sv")
        netlist = simcheck.need_file(args.netlist)
        include = out / "chains.svh"
        listing = out / "chains.tsv"
        traced = trace(netlist, include, listing)
        if not traced:
            return simcheck.report("scan_flush", False, f"chains of {netlist} do not trace", start)
        if args.cut is not None:
            # The cut copy must fail its own trace; it is then flushed with the lengths of the
            # intact netlist, so that the simulation shows the break as well
            copy = out / "layout_cut.v"
            cut_copy(netlist, listing, args.cut, copy)
            traced = trace(copy, out / "chains_cut.svh", out / "chains_cut.tsv")
            netlist = copy
        lengths = {}
        for line in include.read_text().splitlines():
            if line.startswith("localparam int CHAIN_LENGTH"):
                lengths = dict(enumerate(int(value) for value in re.findall(r"\d+", line.split("=")[1])))
        if len(lengths) != CHAINS:
            raise simcheck.CheckError(f"unreadable chain lengths in {include}")
        print(f"scan_flush: {netlist}, scan_en high, both clocks 50 ns, "
              f"0011 and walking-one pattern through {CHAINS} chains")
        code, lines = simcheck.simulate(
            "scan_flush_tb", simcheck.kit_models() + [netlist, bench],
            simcheck.NETLIST_DEFINES + [f"+incdir+{out}"], out)
    except simcheck.CheckError as error:
        return simcheck.report("scan_flush", False, str(error), start)

    for line in lines:
        if line.startswith(TAG):
            print(line)
    passed, detail = simcheck.bench_result(code, lines, TAG)
    results = {}
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith(f"{TAG} chain") and " length " in line:
            passed, detail = False, f"unreadable line '{line.strip()}'"
    if sorted(results) != list(range(CHAINS)):
        passed, detail = False, f"results for chains {sorted(results)} only"
    elif any(results[chain][0] != lengths[chain] for chain in range(CHAINS)):
        passed, detail = False, "the bench ran other chain lengths than the trace gave"
    elif not traced:
        passed, detail = False, f"cut netlist: trace failed and {detail}"
    elif passed:
        detail = "chains of " + ", ".join(str(lengths[chain]) for chain in range(CHAINS)) + " flops flushed"
    return simcheck.report("scan_flush", passed, detail, start)


if __name__ == "__main__":
    sys.exit(main())
