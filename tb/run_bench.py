#!/usr/bin/env python3
"""Builds the testbench with Verilator and runs every run listed in design.json."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"


def models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    models = [SRAM_MODEL, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise SystemExit(f"missing model {model}")
    return [str(model) for model in models]


def build(design, out, threads):
    bench = design["bench"]
    sources = [str(ROOT / name) for name in design["files"] + bench["files"]]
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", str(threads), "--Mdir", str(out / "obj"), "-o", "bench",
    ]
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / folder}")
    command += models() + sources
    log = out / "build.log"
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"build failed, see {log}")
    print(f"built in {time.time() - start:.0f} s")
    return out / "obj" / "bench"


def run(binary, plusargs, period, out):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = out / f"{name}.log"
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as stream:
        bench = subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        try:
            code = bench.wait(timeout=900)
        except subprocess.TimeoutExpired:
            bench.kill()
            bench.wait()
            code = "time-out"
    seconds = time.time() - start
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line or line.startswith("%Error") for line in lines)
    passed = code == 0 and not failed and bool(bench_lines) and bench_lines[-1] == "BENCH PASS"
    figures = [line for line in lines if line.startswith("FIGURE ")]
    return name, passed, seconds, figures, log


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "tb2" / "verilator"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    parser.add_argument("runs", nargs="*", help="plusargs of the runs to do (default: design.json's)")
    args = parser.parse_args(argv)

    design = json.loads((ROOT / "design.json").read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "obj" / "bench" if args.no_build else build(design, out, args.threads)
    if not binary.is_file():
        raise SystemExit(f"no bench binary at {binary}")
    period = design["clocks"][0]["period_ns"]

    total = 0.0
    failures = 0
    for plusargs in args.runs or design["bench"]["plusargs"]:
        name, passed, seconds, figures, log = run(binary, plusargs, period, out)
        total += seconds
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {seconds:6.1f} s  {' '.join(figures)}")
        if not passed:
            print(f"      see {log}")
    print(f"{total:.1f} s in all")
    passed_count = len(args.runs or design["bench"]["plusargs"]) - failures
    print(f"{passed_count} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
