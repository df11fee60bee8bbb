"""Shared pieces of the own simulation checks."""

import json
import os
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools" / "checks" / "simulate.sh"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# The flops get a 100 ps clock-to-Q so that zero-delay clock gates and buffers cannot race
# the data in a netlist
NETLIST_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#0.1"]
RTL_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY="]


# Bad input of the benches' clock check (checks/clock_pair.sv): both clocks made by two
# independent lines from 0, so that axil_clk rises on the falling edges of clk
CLOCK_PAIR = ROOT / "checks" / "clock_pair.sv"
SPLIT_CLOCKS = ("checks/clock_pair.sv", [("""  initial begin : generator
    forever begin
      #(PERIOD / 2);
      clk_rises++;
      axil_clk = ~clk_rises[0];
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end
""", """  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD) axil_clk = ~axil_clk;
""", 1)])


class CheckError(Exception):
    pass


def kit_models(with_cells=True):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    libs = Path(pdk) / "sky130A" / "libs.ref"
    models = [libs / "sky130_sram_macros" / "verilog" / f"{SRAM}.v"]
    if with_cells:
        models += [libs / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
                   libs / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v"]
    for model in models:
        if not model.is_file():
            raise CheckError(f"missing kit model {model}")
    return models


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing RTL file {path}")
    return files


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty input {path}")
    return path


def patch_copy(source, target, edits):
    """Copies source to target with each (old, new, count) edit made exactly count times."""
    text = Path(source).read_text()
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            raise CheckError(f"patch of {source}: '{old.strip()}' found {found} times, not {count}")
        text = text.replace(old, new)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    return Path(target)


def with_bad_input(sources, bad, out):
    """Returns sources with the file that bad = (name, edits) names replaced by its patched copy."""
    name, edits = bad
    patched = patch_copy(ROOT / name, Path(out) / "bad" / Path(name).name, edits)
    replaced = [patched if Path(path).name == patched.name else path for path in sources]
    if patched not in replaced:
        raise CheckError(f"bad input {name} is not among the simulated sources")
    return replaced, patched


def simulate(top, sources, defines, out, plusargs=(), name="sim"):
    """Runs the four-state simulator and returns its exit code and log lines."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    listing = out / f"{name}.f"
    listing.write_text("\n".join(list(defines) + [str(path) for path in sources]) + "\n")
    log = out / f"{name}.log"
    if not SIMULATE.is_file():
        raise CheckError(f"missing simulation wrapper {SIMULATE}")
    command = [str(SIMULATE), top, str(listing), str(log)] + list(plusargs)
    print(f"run: {' '.join(command)}")
    start = time.time()
    code = subprocess.run(command, cwd=ROOT).returncode
    print(f"simulation ended with exit code {code} after {time.time() - start:.1f} s, log {log}")
    if not log.is_file():
        raise CheckError(f"the simulator wrote no log {log}")
    return code, log.read_text(errors="replace").splitlines()


def bench_result(code, lines, tag):
    """The bench passes with exit code 0, one 'TAG PASS' line and no 'TAG FAIL' line."""
    verdicts = [line.strip() for line in lines if line.strip() in (f"{tag} PASS", f"{tag} FAIL")]
    if code != 0:
        return False, f"simulator exit code {code}"
    if verdicts != [f"{tag} PASS"]:
        return False, f"bench verdict lines {verdicts or 'missing'}"
    return True, "bench passed"


def report(check, passed, detail, start):
    print(f"{check}: {'PASS' if passed else 'FAIL'} ({detail}; {time.time() - start:.1f} s)")
    return 0 if passed else 1
