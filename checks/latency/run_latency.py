#!/usr/bin/env python3
"""Pixel-to-histogram latency of the RTL, measured at the bank macros."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simcheck  # noqa: E402

HERE = Path(__file__).resolve().parent
TAG = "LATENCY"
LIMIT = 6
SUMMARY = re.compile(r"^LATENCY beats (\d+), V writes (\d+), U writes (\d+), "
                     r"edges from port to write (\d+) to (\d+)$")
CLOCKS = re.compile(r"^LATENCY clocks: axil_clk rose (\d+) times, (\d+) of them off a shared edge$")

# Bad input for the own-fails target: two more register stages between the intake and both
# histogram pipelines, which makes the write land seven edges after the beat
DELAY_DECLARATION = """    // Histograms
    logic [22:0] pix_late [2];

    always_ff @(posedge clk) begin
        pix_late[0] <= {pix_valid, pix_bank, pix_byte, pix_v_word, pix_u_word};
        pix_late[1] <= pix_late[0];
    end

"""
BAD_INPUTS = {
    "two_stages": ("rtl/vdisp.sv", [
        ("    // Histograms\n    assign v_rd_en", DELAY_DECLARATION + "    assign v_rd_en", 1),
        (".pix_valid   (pix_valid),", ".pix_valid   (pix_late[1][22]),", 2),
        (".pix_bank    (pix_bank),", ".pix_bank    (pix_late[1][21:20]),", 2),
        (".pix_byte    (pix_byte),", ".pix_byte    (pix_late[1][19:18]),", 2),
        (".pix_word    (pix_v_word),", ".pix_word    (pix_late[1][17:9]),", 1),
        (".pix_word    (pix_u_word),", ".pix_word    (pix_late[1][8:0]),", 1),
    ]),
    # the clock pair from two independent lines, axil_clk rising on clk's falling edges
    "split_clocks": simcheck.SPLIT_CLOCKS,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bad", choices=sorted(BAD_INPUTS), help="run a patched copy of the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    start = time.time()
    out = Path(args.out)

    try:
        bench = simcheck.need_file(HERE / "latency_tb.sv")
        design = simcheck.rtl_files()
        what = "RTL"
        sources = (simcheck.kit_models() + design
                   + [simcheck.need_file(simcheck.CLOCK_PAIR), bench])
        if args.bad:
            sources, patched = simcheck.with_bad_input(sources, BAD_INPUTS[args.bad], out)
            what = f"{what} with bad input {args.bad} ({patched})"
        print(f"latency: {what}, counted beats against the V and U port-0 writes, limit {LIMIT} edges")
        code, lines = simcheck.simulate("latency_tb", sources, simcheck.RTL_DEFINES, out)
    except simcheck.CheckError as error:
        return simcheck.report("latency", False, str(error), start)

    for line in lines:
        if line.startswith(TAG) or line.startswith("FIGURE"):
            print(line)
    passed, detail = simcheck.bench_result(code, lines, TAG)
    summaries = [SUMMARY.match(line.strip()) for line in lines if line.startswith(f"{TAG} beats")]
    clocks = [CLOCKS.match(line.strip()) for line in lines if line.startswith(f"{TAG} clocks:")]
    if len(summaries) != 1 or summaries[0] is None or len(clocks) != 1 or clocks[0] is None:
        return simcheck.report("latency", False, "no readable summary or clock line", start)
    beats, v_writes, u_writes, best, worst = (int(value) for value in summaries[0].groups())
    axil_rises, off_edge = (int(value) for value in clocks[0].groups())
    if axil_rises == 0 or off_edge != 0:
        passed, detail = False, f"axil_clk rose {axil_rises} times, {off_edge} of them off a rising edge of clk"
    elif beats == 0 or v_writes != beats or u_writes != beats:
        passed, detail = False, f"{beats} beats but {v_writes} V and {u_writes} U writes"
    elif worst > LIMIT:
        passed, detail = False, f"pixel to histogram write takes {worst} edges, above {LIMIT}"
    elif passed:
        detail = f"{what}: pixel to histogram write in {worst} edges (least {best}), limit {LIMIT}"
    return simcheck.report("latency", passed, detail, start)


if __name__ == "__main__":
    sys.exit(main())
