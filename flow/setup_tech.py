#!/usr/bin/env python3
"""Cell lists and run-time macro views for a sky130hd block, derived from the installed kit."""

import argparse
import hashlib
import os
import re
import subprocess
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
PRIMARY_SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}

# Operating points for the figures in the reasons (ns, pF)
PROBE_SLEW = 0.1
PROBE_LOAD = 0.010
HOLD_SLEW = 0.05
HOLD_LOAD = 0.005

# Rule thresholds
WEAK_DRIVE_RATIO = 4.0
HOLD_DELAY_RATIO = 1.8
HOLD_AREA_RATIO = 4.0
CLOCK_BALANCE = 0.20
CLOCK_LOAD_SHARE = 0.25
NPC_SPACING = 0.27


def fail(message):
    sys.exit(f"setup_tech: {message}")


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]

    def first(self, kind):
        found = self.find(kind)
        return found[0] if found else None


GROUP_OPEN = re.compile(r'^\s*([\w.]+)\s*\((.*)\)\s*\{\s*$')
SIMPLE_ATTR = re.compile(r'^\s*([\w.]+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX_ATTR = re.compile(r'^\s*([\w.]+)\s*\((.*)\)\s*;?\s*$')


def split_args(text):
    return [a.strip().strip('"') for a in re.findall(r'"[^"]*"|[^,]+', text) if a.strip()]


def read_liberty(path):
    """Cells of a Liberty file by name."""
    return {c.args[0]: c for c in read_library(path).find("cell")}


def read_library(path):
    """The library group of a Liberty file."""
    if not os.path.isfile(path):
        fail(f"missing Liberty file {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = Group("root", [])
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped == "}":
            stack.pop()
            if not stack:
                fail(f"{path}:{number}: unbalanced brace")
            continue
        match = GROUP_OPEN.match(stripped)
        if match:
            group = Group(match.group(1), split_args(match.group(2)))
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = COMPLEX_ATTR.match(stripped)
        if match and ":" not in stripped.split("(")[0]:
            stack[-1].attrs.setdefault(match.group(1), split_args(match.group(2)))
            continue
        match = SIMPLE_ATTR.match(stripped)
        if match:
            stack[-1].attrs[match.group(1)] = match.group(2).strip('"')
            continue
        fail(f"{path}:{number}: unparsed line: {stripped[:80]}")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at end of file")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def numbers(values):
    return [float(v) for v in ",".join(values).replace('"', "").split(",") if v.strip()]


def lookup(table, slew, load):
    """Bilinear interpolation in a delay table indexed by input slew and output load."""
    index_1 = numbers(table.attrs["index_1"])
    index_2 = numbers(table.attrs["index_2"])
    flat = numbers(table.attrs["values"])
    rows = [flat[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]

    def bracket(axis, value):
        for i in range(len(axis) - 2):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    s = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    t = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - s) * (1 - t) * rows[i][j] + s * (1 - t) * rows[i + 1][j]
            + (1 - s) * t * rows[i][j + 1] + s * t * rows[i + 1][j + 1])


def pins(cell, direction):
    return [p for p in cell.find("pin") if p.attrs.get("direction") == direction]


def arc_delays(cell, slew, load):
    """Worst rise and fall delay over the combinational arcs of a cell."""
    rise = fall = 0.0
    for pin in pins(cell, "output"):
        for timing in pin.find("timing"):
            if timing.attrs.get("timing_type", "combinational") != "combinational":
                continue
            if timing.first("cell_rise"):
                rise = max(rise, lookup(timing.first("cell_rise"), slew, load))
            if timing.first("cell_fall"):
                fall = max(fall, lookup(timing.first("cell_fall"), slew, load))
    return rise, fall


def drive_slope(cell):
    """Delay added per pF of load on the weakest output arc, at the probe slew."""
    worst = 0.0
    for pin in pins(cell, "output"):
        for timing in pin.find("timing"):
            for kind in ("cell_rise", "cell_fall"):
                table = timing.first(kind)
                if table is None:
                    continue
                slope = (lookup(table, PROBE_SLEW, 0.05) - lookup(table, PROBE_SLEW, 0.005)) / 0.045
                worst = max(worst, slope)
    return worst


def is_single_stage(cell, inverting):
    inputs = pins(cell, "input")
    outputs = pins(cell, "output")
    if len(inputs) != 1 or len(outputs) != 1 or cell.first("ff") or cell.first("latch"):
        return False
    name = inputs[0].args[0]
    function = outputs[0].attrs.get("function", "").replace(" ", "").strip("()")
    return function == (f"!{name}" if inverting else name)


# LEF reader

def read_lef(path):
    """Pins with their shapes and the layers of each obstruction, for every macro."""
    if not os.path.isfile(path):
        fail(f"missing LEF file {path}")
    macros = {}
    macro = pin = layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"pins": {}, "obs_layers": set(), "pin_layers": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs, pin = True, None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs_layers"].add(layer)
                elif pin is not None:
                    macro["pin_layers"].add(layer)
            elif words[0] == "RECT" and pin is not None and not in_obs:
                pin["rects"].append((layer, *map(float, words[1:5])))
    if not macros:
        fail(f"{path}: no MACRO read")
    return macros


def grid_access(pin, y_grid, cut):
    """True when a met1 track crosses one of the pin's li1 shapes with room for a contact."""
    half = cut / 2
    for layer, x1, y1, x2, y2 in pin["rects"]:
        if layer != "li1" or x2 - x1 < cut - 1e-6:
            continue
        if any(y - half >= y1 - 1e-6 and y + half <= y2 + 1e-6 for y in y_grid):
            return True
    return False


def read_tracks(path):
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 10 and words[0] == "make_tracks":
                options = dict(zip(words[2::2], map(float, words[3::2])))
                tracks[words[1]] = options
    if "li1" not in tracks or "met1" not in tracks:
        fail(f"{path}: no li1 or met1 tracks")
    return tracks


# Cell layouts

def npc_steps(gds, spacing):
    """Cells whose npc stops short of a side edge, from flow/npc_steps.py in KLayout."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "npc_steps.py")
    try:
        result = subprocess.run(["klayout", "-b", "-r", script, "-rd", f"gds={gds}", "-rd", f"spacing={spacing}"],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"npc probe of {gds} could not run: {error}")
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith("NPC ")]
    if result.returncode != 0 or not lines or lines[-1] != ["NPC", "done"]:
        fail(f"npc probe of {gds} failed: {result.stderr.strip()[-300:]}")
    steps = {}
    for words in lines[:-1]:
        if len(words) != 4:
            fail(f"npc probe line not understood: {' '.join(words)}")
        steps.setdefault(words[1], []).append((words[2], float(words[3])))
    return steps


# Platform set

def platform_dont_use(config_path):
    if not os.path.isfile(config_path):
        fail(f"missing platform configuration {config_path}")
    with open(config_path) as handle:
        text = handle.read().replace("\\\n", " ")
    names = []
    for match in re.finditer(r'^\s*export\s+DONT_USE_CELLS\s*\+?\??=\s*(.*)$', text, flags=re.M):
        names.extend(match.group(1).split())
    if not names:
        fail(f"{config_path}: no DONT_USE_CELLS")
    return names


# Rules

def drive_suffix(name):
    return name.rsplit("_", 1)[-1]


def storage_signature(group):
    return tuple(sorted((k, v) for k, v in group.attrs.items()))


def scan_twins(cells):
    """Signature of each scan flop's test-mode view, for matching plain flops to their scan twins."""
    twins = set()
    for name, cell in cells.items():
        test = cell.first("test_cell")
        if test is None or test.first("ff") is None:
            continue
        outputs = tuple(sorted(p.args[0] for p in test.find("pin") if "function" in p.attrs))
        twins.add((storage_signature(test.first("ff")), outputs, drive_suffix(name)))
    return twins


def classify(corners, lef_macros, tracks, platform, npc, block):
    """Don't-use, hold-fix and clock-cell lists; corners maps slow, fast and typical to (name, cells)."""
    slow_corner, ss = corners["slow"]
    fast_corner, ff = corners["fast"]
    typical_corner, tt = corners["typical"]
    names = sorted(ss)
    for corner, cells in corners.values():
        if sorted(cells) != names:
            fail(f"cell set of {corner} differs from {slow_corner}")

    dont_use = {}
    hold = {}
    clock = {}

    # Platform entries, with what the kit shows of each
    for name in platform:
        if name not in ss:
            fail(f"platform don't-use cell {name} is not in the Liberty")
        cell = ss[name]
        macro = lef_macros.get(name, {"obs_layers": set(), "pin_layers": set()})
        upper = sorted(l for l in macro["obs_layers"] | macro["pin_layers"] if re.fullmatch(r"met[2-5]", l))
        extra = sorted({g.args[0] for g in cell.find("pg_pin")} - PRIMARY_SUPPLIES)
        if upper:
            reason = f"platform set; drawn metal on {upper[0]} to {upper[-1]} blocks routing over it"
        elif cell.attrs.get("is_isolation_cell") == "true":
            reason = "platform set; isolation cell for power domains"
            if block.one_supply:
                reason += ", which the block does not have"
        elif cell.attrs.get("is_level_shifter") == "true":
            reason = "platform set; level shifter"
            if block.one_supply:
                reason += ", the block has one supply"
        elif not pins(cell, "output"):
            reason = "platform set; no output, only an always-on pin that drains a switched supply"
        elif extra:
            reason = f"platform set; second supply pin {extra[0]}"
            if block.one_supply:
                reason += ", the block has one supply"
        else:
            reason = "platform set"
        dont_use[name] = reason

    # Reference figures
    inv_slope = drive_slope(ss[CELL_PREFIX + "inv_1"])
    buf_hold = max(arc_delays(ff[CELL_PREFIX + "buf_1"], HOLD_SLEW, HOLD_LOAD))
    twins = scan_twins(ss)
    buf_area = float(ss[CELL_PREFIX + "buf_1"].attrs["area"])
    tie_area = float(ss[CELL_PREFIX + "conb_1"].attrs["area"])
    y_pitch, y_offset = tracks["met1"]["-y_pitch"], tracks["met1"]["-y_offset"]
    contact = 0.17

    for name in names:
        if name in dont_use:
            continue
        cell = ss[name]
        short = name[len(CELL_PREFIX):]
        outputs = pins(cell, "output")
        if not outputs:
            continue
        area = float(cell.attrs["area"])

        # Hold and clock cells first, since both are also barred from ordinary logic
        if is_single_stage(cell, inverting=False):
            delay = max(arc_delays(ff[name], HOLD_SLEW, HOLD_LOAD))
            if delay >= HOLD_DELAY_RATIO * buf_hold and area <= HOLD_AREA_RATIO * buf_area:
                hold[name] = (f"delay buffer, {delay * 1000:.0f} ps at {fast_corner} "
                              f"({HOLD_SLEW * 1000:.0f} ps in, {HOLD_LOAD * 1000:.0f} fF), "
                              f"{delay / buf_hold:.1f} times buf_1, area {area:.1f} um2")
                dont_use[name] = "delay cell, reserved for hold repair"
                continue
        if short.startswith("clk") and (is_single_stage(cell, False) or is_single_stage(cell, True)):
            max_cap = float(pins(tt[name], "output")[0].attrs["max_capacitance"])
            rise, fall = arc_delays(tt[name], PROBE_SLEW, CLOCK_LOAD_SHARE * max_cap)
            mismatch = abs(rise - fall) / max(rise, fall)
            kind = "inverter" if is_single_stage(cell, True) else "buffer"
            if mismatch <= CLOCK_BALANCE:
                clock[name] = (f"clock {kind}, rise and fall within {mismatch * 100:.0f}% at {typical_corner} "
                               f"with {CLOCK_LOAD_SHARE * max_cap * 1000:.0f} fF, drives up to {max_cap * 1000:.0f} fF")
                dont_use[name] = "balanced clock " + kind + ", reserved for the clock tree"
            else:
                dont_use[name] = (f"clock {kind} with rise and fall {mismatch * 100:.0f}% apart "
                                  f"at {typical_corner}, too unbalanced for the tree and wasted on logic")
            continue

        # Storage without a scan twin
        storage = cell.first("ff") or cell.first("latch")
        if storage is not None and cell.first("test_cell") is None and "clock_gating_integrated_cell" not in cell.attrs:
            if cell.first("latch") is not None:
                if block.no_latches:
                    dont_use[name] = "latch without a scan twin; the block is edge-triggered and has no latches"
                    continue
            elif block.full_scan:
                signature = (storage_signature(storage),
                             tuple(sorted(p.args[0] for p in outputs)), drive_suffix(name))
                if signature not in twins:
                    dont_use[name] = "flip-flop without a scan twin of the same function and drive"
                    continue

        # Clock gates without a test enable
        if block.full_scan and cell.attrs.get("clock_gating_integrated_cell", "").endswith("posedge") and \
                "precontrol" not in cell.attrs["clock_gating_integrated_cell"]:
            dont_use[name] = "clock gate without a test enable; in a fully scanned block every gate takes the scan enable"
            continue

        # Tri-state outputs
        if block.no_tri_state and any("three_state" in p.attrs for p in outputs):
            dont_use[name] = "tri-state output; the block has no shared bus"
            continue

        # Outputs without a function
        if not any("function" in p.attrs or "state_function" in p.attrs for p in outputs):
            dont_use[name] = "outputs without a Liberty function, so synthesis and checks can't use it"
            continue

        # Constant outputs larger than the tie cell
        functions = {p.attrs.get("function", "").strip("()") for p in outputs}
        if functions <= {"0", "1"} and area > tie_area:
            dont_use[name] = f"constant outputs only, {area / tie_area:.0f} times the area of conb_1"
            continue

        # Weak drive
        slope = drive_slope(cell)
        if slope > WEAK_DRIVE_RATIO * inv_slope:
            dont_use[name] = (f"weak drive for long wires, {slope * 10:.0f} ps per 10 fF at {slow_corner} "
                              f"against {inv_slope * 10:.0f} for inv_1")
            continue

        # npc that stops just short of a side edge leaves a slot against a neighbour's npc
        # that reaches the shared edge; the tie cell is kept and padded by the layout instead
        if name in npc and short != "conb_1":
            side, distance = min(npc[name], key=lambda step: step[1])
            dont_use[name] = (f"npc stops {distance * 1000:.0f} nm short of its {side} edge, so a neighbour "
                              f"whose npc reaches that edge leaves a slot under npc.2's {NPC_SPACING} um spacing")
            continue

        # Pins off the routing grid
        macro = lef_macros.get(name)
        if macro is None:
            fail(f"{name} has no LEF view")
        for pin_name, pin in sorted(macro["pins"].items()):
            if pin["use"] != "SIGNAL" or not any(r[0] == "li1" for r in pin["rects"]):
                continue
            top = max(r[4] for r in pin["rects"])
            y_grid = [y_offset + k * y_pitch for k in range(int(top / y_pitch) + 2)]
            if not grid_access(pin, y_grid, contact):
                dont_use[name] = f"pin {pin_name} has no li1 shape that a met1 track crosses with room for a contact"
                break

    return dont_use, hold, clock


# Run-time macro views

def macro_liberty(name, source, target, slew_free):
    """Copy of a macro's Liberty without the max_transition of the buses in slew_free."""
    with open(source) as handle:
        lines = handle.readlines()
    if not any(re.match(rf'\s*cell\s*\(\s*"?{re.escape(name)}"?\s*\)', line) for line in lines):
        fail(f"{source}: no cell {name}")
    out = []
    bus = None
    removed = []
    for line in lines:
        match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            bus = match.group(1)
        if bus in slew_free and re.match(r'\s*max_transition\s*:', line):
            removed.append(bus)
            continue
        out.append(line)
    if sorted(removed) != sorted(slew_free):
        fail(f"{source}: expected one max_transition on each of {', '.join(slew_free)}, found {removed}")
    write_text(target, "".join(out))


def macro_lef(name, source, target, gate_area):
    """Copy of a macro's LEF with a gate area on every input pin, so that antenna repair sees the nets."""
    with open(source) as handle:
        lines = handle.readlines()
    if not any(line.split()[:2] == ["MACRO", name] for line in lines):
        fail(f"{source}: no MACRO {name}")
    if any("ANTENNA" in line for line in lines):
        fail(f"{source}: already has antenna values; review the set-up")
    out = []
    pin = None
    added = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        out.append(line)
        if pin and words[:2] == ["DIRECTION", "INPUT"]:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {gate_area} ;\n")
            added += 1
        if words[:1] == ["PORT"]:
            pin = None
    inputs = sum(1 for line in lines if line.split()[:2] == ["DIRECTION", "INPUT"])
    if added == 0 or added != inputs:
        fail(f"{source}: {inputs} input pins but {added} antenna lines added")
    write_text(target, "".join(out))
    return added


# Output

def write_text(path, text):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def write_list(path, title, entries):
    width = max(len(n) for n in entries) + 2
    lines = [f"# {title}\n"]
    lines += [f"{name:<{width}}{reason}\n" for name, reason in sorted(entries.items())]
    write_text(path, "".join(lines))


def corner_file(text):
    corner, _, path = text.partition("=")
    if not corner or not path:
        raise argparse.ArgumentTypeError(f"expected CORNER=LIBERTY, got '{text}'")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")

    # Kit and platform
    parser.add_argument("--slow", required=True, type=corner_file, metavar="CORNER=LIB",
                        help="cell Liberty for drive strength and setup")
    parser.add_argument("--fast", required=True, type=corner_file, metavar="CORNER=LIB",
                        help="cell Liberty for hold delay")
    parser.add_argument("--typical", required=True, type=corner_file, metavar="CORNER=LIB",
                        help="cell Liberty for clock balance")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--platform-config", required=True, help="the platform's config.mk")
    parser.add_argument("--platform-tracks", required=True, help="the platform's make_tracks.tcl")

    # Macros
    parser.add_argument("--macro", nargs=3, action="append", default=[], metavar=("NAME", "LIB", "LEF"))
    parser.add_argument("--slew-free", nargs="*", default=[], metavar="BUS",
                        help="buses of every macro whose max_transition the run-time Liberty drops")
    parser.add_argument("--antenna-gate-area", type=float, help="um2 given to every macro input pin")

    # What the block does not have
    parser.add_argument("--one-supply", action="store_true", help="one supply, no power domains")
    parser.add_argument("--no-latches", action="store_true")
    parser.add_argument("--no-tri-state", action="store_true", help="no shared bus")
    parser.add_argument("--full-scan", action="store_true", help="every flop and clock gate on a scan chain")
    options = parser.parse_args()
    if options.macro and options.antenna_gate_area is None:
        fail("--antenna-gate-area is needed with --macro")

    inputs = [options.cell_lef, options.cell_gds, options.platform_config, options.platform_tracks]
    inputs += [path for _, path in (options.slow, options.fast, options.typical)]
    inputs += [path for _, lib, lef in options.macro for path in (lib, lef)]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input file {path}")
    os.makedirs(options.out, exist_ok=True)

    # Kit data
    corners = {role: (corner, read_liberty(path)) for role, (corner, path) in
               (("slow", options.slow), ("fast", options.fast), ("typical", options.typical))}
    lef_macros = read_lef(options.cell_lef)
    tracks = read_tracks(options.platform_tracks)
    platform_set = platform_dont_use(options.platform_config)

    # Lists
    npc = npc_steps(options.cell_gds, NPC_SPACING)
    dont_use, hold, clock = classify(corners, lef_macros, tracks, platform_set, npc, options)
    if not hold or not clock:
        fail("the hold-fix or clock-cell list came out empty")
    missing = set(platform_set) - set(dont_use)
    if missing:
        fail(f"platform cells left out of the don't-use list: {sorted(missing)}")
    write_list(os.path.join(options.out, "dont_use.txt"), "cell  reason (cells barred from logic)", dont_use)
    write_list(os.path.join(options.out, "hold_fix.txt"), "cell  reason (cells for hold repair)", hold)
    write_list(os.path.join(options.out, "clock_cells.txt"), "cell  reason (cells for the clock tree)", clock)

    # Macro views
    out = os.path.abspath(options.out)
    macro_libs = []
    macro_lefs = []
    antenna_pins = 0
    for name, lib, lef in options.macro:
        macro_libs.append(os.path.join(out, os.path.basename(lib)))
        macro_lefs.append(os.path.join(out, os.path.basename(lef)))
        macro_liberty(name, lib, macro_libs[-1], options.slew_free)
        antenna_pins += macro_lef(name, lef, macro_lefs[-1], options.antenna_gate_area)

    # Make fragment for the flow
    def names(entries):
        return " ".join(sorted(entries))
    fragment = [
        "TECH_DONT_USE := " + names(dont_use),
        "TECH_HOLD_CELLS := " + names(hold),
        "TECH_CLOCK_CELLS := " + names(clock),
        "TECH_MACRO_LIBS := " + " ".join(macro_libs),
        "TECH_MACRO_LEFS := " + " ".join(macro_lefs),
    ]
    write_text(os.path.join(options.out, "tech.mk"), "\n".join(fragment) + "\n")

    digest = hashlib.sha256()
    for name in ("dont_use.txt", "hold_fix.txt", "clock_cells.txt"):
        with open(os.path.join(options.out, name), "rb") as handle:
            digest.update(handle.read())
    print(f"setup_tech: {len(dont_use)} don't-use ({len(platform_set)} from the platform), "
          f"{len(hold)} hold-fix, {len(clock)} clock cells; "
          f"{len(options.macro)} macro copies with {antenna_pins} antenna pins; lists sha256 {digest.hexdigest()[:16]}")


if __name__ == "__main__":
    main()
