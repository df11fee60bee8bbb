#!/usr/bin/env python3
"""Proves a netlist of vdisp equal to the RTL with eqcheck, against a reference from gatesyn ref."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

VERDICT = re.compile(r"Verdict: (\S+) \(exit (\d+)\)")


def copy_without_scan_outputs(source, target):
    # scan_out stays as an inner wire, so the chain ends keep their drivers
    text = Path(source).read_text()
    text, in_list = re.subn(r",\s*scan_out\s*\)\s*;", ");", text, count=1)
    if not in_list:
        text, in_list = re.subn(r"\bscan_out\s*,\s*", "", text, count=1)
    text, declared = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
    if not (in_list and declared):
        raise SystemExit(f"equiv: scan_out not found as a port of {source}")
    Path(target).write_text(text)


def invert_output(path):
    # Bad input: m_res_tlast leaves through an inverter, while every load inside keeps its net
    text = Path(path).read_text()
    if text.count("(m_res_tlast)") == 0 or text.count("endmodule") != 1:
        raise SystemExit(f"equiv: no connection of m_res_tlast in {path}")
    text = text.replace("(m_res_tlast)", "(m_res_tlast_inner)")
    text, declared = re.subn(r"\boutput\s+m_res_tlast\s*;",
                             "output m_res_tlast;\n  wire m_res_tlast_inner;", text, count=1)
    if not declared:
        raise SystemExit(f"equiv: no declaration of m_res_tlast in {path}")
    text = text.replace("endmodule", "  assign m_res_tlast = ~m_res_tlast_inner;\nendmodule")
    Path(path).write_text(text)


def run(command, log, cwd=None, timeout=None):
    print(f"run: {' '.join(str(word) for word in command)}")
    with open(log, "w") as stream:
        return subprocess.run([str(word) for word in command], cwd=cwd, stdout=stream,
                              stderr=subprocess.STDOUT, timeout=timeout).returncode


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="folder of write_hints from the same synthesis")
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--scan", action="store_true", help="the netlist holds stitched scan chains")
    parser.add_argument("--bad", action="store_true", help="invert one output in the netlist copy")
    parser.add_argument("--budget", type=int, default=900, help="wall-clock budget in seconds")
    parser.add_argument("--out", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args(argv)
    start = time.time()

    for path in [args.netlist, args.cell_lib, args.sram_lib] + args.rtl:
        if not Path(path).is_file():
            print(f"equiv: FAIL (missing input {path})")
            return 1
    if not (Path(args.hints) / "hints.lec").is_file():
        print(f"equiv: FAIL (no hints.lec in {args.hints})")
        return 1

    # eqcheck refuses paths through a symbolic link and inputs in its working folder
    work = Path(os.path.realpath(args.out))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copy(args.cell_lib, inputs / "cells.lib")
    shutil.copy(args.sram_lib, inputs / "sram.lib")
    shutil.copytree(os.path.realpath(args.hints), inputs / "hints")

    reference = ["gatesyn", "ref", "--top", "vdisp", "--lib", inputs / "cells.lib", "--lib", inputs / "sram.lib",
                 "-o", inputs / "ref.v", "--findings", work / "ref_findings.txt"]
    if args.scan:
        reference += ["--remove-port", "scan_out"]
    if run(reference + [os.path.realpath(path) for path in args.rtl], work / "ref.log") != 0:
        print(f"equiv: FAIL (no reference written, see {work / 'ref.log'})")
        return 1
    findings = (work / "ref_findings.txt").read_text().splitlines()
    if any(line.startswith("stop") for line in findings):
        print(f"equiv: FAIL (the reference was stopped, see {work / 'ref_findings.txt'})")
        return 1
    for line in findings:
        if line.split()[0] in ("x", "undriven", "full_case", "parallel_case", "z"):
            print(f"reference finding: {line}")

    netlist = inputs / "vdisp.v"
    if args.scan:
        copy_without_scan_outputs(args.netlist, netlist)
    else:
        shutil.copy(args.netlist, netlist)
    if args.bad:
        invert_output(netlist)
        print("bad input: m_res_tlast inverted at the port in the netlist copy")

    constants = "constants: {scan_en: 0}\n" if args.scan else ""
    (work / "job.yaml").write_text(
        "input_paths:\n"
        "  - ['in/ref.v', 'in/ref.v.boxes']\n"
        "  - ['in/vdisp.v', 'in/ref.v.boxes']\n"
        "verilog_design1_top: 'vdisp'\n"
        "verilog_design2_top: 'vdisp'\n"
        "liberty_files: ['in/cells.lib', 'in/sram.lib']\n"
        "mode: replace\n"
        "golden_x: free\n"
        "coarse_cells: true\n"
        "clock: ['clk', 'axil_clk']\n"
        "control_rule: off\n"
        f"{constants}"
        "clock_gates: as_enables\n"
        "hints: ['in/hints']\n"
        f"budget_wall_s: {args.budget}\n"
        "threads: 4\n"
        "report_json: report.json\n"
        "log_file: eqcheck.log\n")

    proof_start = time.time()
    try:
        code = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work, timeout=args.budget + 120)
    except subprocess.TimeoutExpired:
        print(f"equiv: FAIL (eqcheck ran past {args.budget + 120} s)")
        return 1
    proof_seconds = time.time() - proof_start
    verdicts = [VERDICT.search(line) for line in (work / "run.log").read_text(errors="replace").splitlines()]
    verdicts = [match for match in verdicts if match]
    for line in (work / "run.log").read_text(errors="replace").splitlines():
        if "Verdict:" in line:
            print(line[line.index("Verdict:"):])
    print(f"eqcheck exit code {code} after {proof_seconds:.1f} s, log {work / 'run.log'}")

    passed = code == 0 and len(verdicts) == 1 and verdicts[0].group(1) == "EQUIVALENT"
    what = f"{args.netlist}{' with scan, scan_en held at 0' if args.scan else ''}"
    if passed:
        detail = "equal to the RTL"
    elif code == 1:
        detail = "differs from the RTL"
    elif code == 2:
        detail = "not proved, no answer within the budget"
    else:
        detail = f"not proved, eqcheck exit code {code}"
    print(f"equiv: {'PASS' if passed else 'FAIL'} ({what} {detail}; proof {proof_seconds:.0f} s, "
          f"{time.time() - start:.0f} s in all)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
