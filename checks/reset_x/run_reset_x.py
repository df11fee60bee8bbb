#!/usr/bin/env python3
"""Four-state reset check of the RTL or a netlist, from an all-X start."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simcheck  # noqa: E402

HERE = Path(__file__).resolve().parent
TAG = "RESET-X"
SUMMARY = re.compile(r"^RESET-X checked (\d+) cycles after (\d+) reset cycles: (\d+) unknown samples$")
CLOCKS = re.compile(r"^RESET-X clocks: axil_clk rose (\d+) times, (\d+) of them off a shared edge$")
WATCH_CYCLES = 1200

# Bad input for the own-fails target: the packer's TVALID register without its reset.
# A clock gate enable without its reset term is no bad input for the RTL, because the
# simulator takes the gate's 0-to-X output as a rising edge and the reset then acts.
BAD_INPUTS = {
    "packer_reset": ("rtl/vdisp_packer.sv", [(
        "            m_res_tvalid <= 1'b0;\n            m_res_tdata <= 32'd0;\n",
        "            m_res_tdata <= 32'd0;\n", 1)]),
    # the clock pair from two independent lines, axil_clk rising on clk's falling edges
    "split_clocks": simcheck.SPLIT_CLOCKS,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="a gate-level netlist instead of the RTL")
    parser.add_argument("--stitched", action="store_true",
                        help="the netlist's scan chains are stitched, so scan_out is not watched")
    parser.add_argument("--bad", choices=sorted(BAD_INPUTS), help="run a patched copy of the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    start = time.time()
    out = Path(args.out)

    try:
        bench = simcheck.need_file(HERE / "reset_x_tb.sv")
        if args.netlist:
            design = [simcheck.need_file(args.netlist)]
            models = simcheck.kit_models()
            defines = simcheck.NETLIST_DEFINES
            what = f"netlist {args.netlist}"
        else:
            design = simcheck.rtl_files()
            models = simcheck.kit_models()
            defines = simcheck.RTL_DEFINES
            what = "RTL"
        sources = models + design + [simcheck.need_file(simcheck.CLOCK_PAIR), bench]
        if args.bad:
            sources, patched = simcheck.with_bad_input(sources, BAD_INPUTS[args.bad], out)
            what = f"{what} with bad input {args.bad} ({patched})"
        print(f"reset_x: {what}, both resets low for 8 clk cycles, then {WATCH_CYCLES} cycles watched"
              f"{', scan_out not watched' if args.stitched else ''}")

        plusargs = ["+stitched"] if args.stitched else []
        code, lines = simcheck.simulate("reset_x_tb", sources, defines, out, plusargs)
    except simcheck.CheckError as error:
        return simcheck.report("reset_x", False, str(error), start)

    for line in lines:
        if line.startswith(TAG):
            print(line)
    summaries = [SUMMARY.match(line.strip()) for line in lines if line.startswith(f"{TAG} checked")]
    clocks = [CLOCKS.match(line.strip()) for line in lines if line.startswith(f"{TAG} clocks:")]
    passed, detail = simcheck.bench_result(code, lines, TAG)
    if len(summaries) != 1 or summaries[0] is None or len(clocks) != 1 or clocks[0] is None:
        passed, detail = False, "no readable summary or clock line"
    elif int(summaries[0].group(1)) != WATCH_CYCLES:
        passed, detail = False, f"only {summaries[0].group(1)} cycles watched"
    elif int(clocks[0].group(1)) == 0 or int(clocks[0].group(2)) != 0:
        passed, detail = False, (f"axil_clk rose {clocks[0].group(1)} times, {clocks[0].group(2)} of them "
                                 "off a rising edge of clk")
    elif passed:
        detail = f"{what}: no unknown control output in {WATCH_CYCLES} cycles"
    return simcheck.report("reset_x", passed, detail, start)


if __name__ == "__main__":
    sys.exit(main())
