#!/usr/bin/env python3
"""Walk the clock trees of a layout's DEF from the clock ports: levels, cell masters by level,
fanout, wire by level (routed wire by layer where the DEF holds routes, else half perimeter),
non-default rules, and each clock gate's place against its loads."""

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "axil_clk")
# Cells that pass the clock on, by master pattern, and the output pin
PASS = ((re.compile(r"__sdlclkp_"), "GCLK"),
        (re.compile(r"__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_"), "X"),
        (re.compile(r"__(clkinv|inv|clkinvlp)_"), "Y"))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def tokens(text):
    return re.findall(r"\(|\)|;|[^\s()]+", text)


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        m = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                      entry, re.S)
        if m:
            comps[m.group(1)] = (m.group(2), int(m.group(3)) / dbu, int(m.group(4)) / dbu, m.group(5))
    pins = {}
    psec = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if psec:
        for entry in psec.group(1).split(";\n"):
            m = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            p = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if m and p:
                pins[m.group(1)] = (int(p.group(1)) / dbu, int(p.group(2)) / dbu)
    nets = {}
    nsec = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r";\s*\n", nsec):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, rest = entry.partition("+")
        name = head.split()[1].replace("\\", "")
        conns = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ndr = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\S+)", entry)
        wire = collections.Counter()
        vias = 0
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER)\s(.*)", entry, re.S)
        if routed:
            body = routed.group(2)
            body = re.split(r"\n\s*\+\s*(?!ROUTED|FIXED)", body)[0]
            for seg in re.split(r"\bNEW\b", body):
                tok = tokens(seg)
                if not tok:
                    continue
                layer = tok[0]
                pts = []
                i = 1
                last = None
                while i < len(tok):
                    if tok[i] == "(":
                        x, y = tok[i + 1], tok[i + 2]
                        j = i + 3
                        while tok[j] != ")":
                            j += 1
                        if last is None:
                            last = (int(x), int(y))
                        else:
                            nx = last[0] if x == "*" else int(x)
                            ny = last[1] if y == "*" else int(y)
                            pts.append((last, (nx, ny)))
                            last = (nx, ny)
                        i = j + 1
                    elif tok[i] == "RECT":
                        break
                    elif re.match(r"^[A-Za-z]", tok[i]) and tok[i] not in ("MASK", "TAPER", "STYLE"):
                        vias += 1
                        i += 1
                    else:
                        i += 1
                for a, b in pts:
                    wire[layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / dbu
        nets[name] = dict(conns=conns, ndr=ndr.group(1) if ndr else "", use=use.group(1) if use else "",
                          wire=wire, vias=vias)
    rules = re.findall(r"^\s*-\s+(\S+)", (re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES",
                                                       text, re.S | re.M) or re.match("()", "")).group(1), re.M)
    return dbu, comps, pins, nets, rules


def passes(master):
    for pattern, pin in PASS:
        if pattern.search(master):
            return pin
    return None


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--layout", action="append", required=True, metavar="NAME=DEF",
                    help="a layout's name in the CSV and its DEF; repeat for more")
    ap.add_argument("--lef", action="append", default=[])
    ap.add_argument("--csv", help="figures by layout, clock and level")
    ap.add_argument("--gates", help="each clock gate against the registers below it")
    a = ap.parse_args()
    sizes = read_lef_sizes(a.lef)
    rows, gate_rows = [], []
    for spec in a.layout:
        name, _, def_file = spec.partition("=")
        walk(name, def_file, sizes, rows, gate_rows)
    if a.csv:
        with open(a.csv, "w", newline="") as f:
            f.write("# generated by flow/clock_tree_walk.py from the layouts' DEFs: " +
                    "; ".join(a.layout) + "\n")
            w = csv.writer(f)
            w.writerow(["layout", "clock", "level", "nets", "fanout_per_net", "sinks", "gates", "hpwl_um",
                        "routed_um", "routed_by_layer", "ndr", "driver_masters"])
            w.writerows(rows)
    if a.gates:
        with open(a.gates, "w", newline="") as f:
            f.write("# generated by flow/clock_tree_walk.py from the layouts' DEFs: " +
                    "; ".join(a.layout) + "\n")
            w = csv.writer(f)
            w.writerow(["layout", "clock", "gate", "level", "registers_below", "to_middle_um", "farthest_um",
                        "x", "y"])
            w.writerows(gate_rows)


def walk(layout, def_file, sizes, rows, gate_rows):
    """Walk one layout's trees, print its levels and add its rows."""
    dbu, comps, pins, nets, rules = read_def(def_file)

    def centre(inst):
        master, x, y, orient = comps[inst]
        w, h = sizes.get(master, (0, 0))
        return x + w / 2, y + h / 2

    net_of_pin = {}
    for name, net in nets.items():
        for inst, pin in net["conns"]:
            net_of_pin[(inst, pin)] = name

    def gate_sinks(gate):
        """The registers below a gate, through buffers and inverters but not through other gates."""
        found = []
        stack = [net_of_pin.get((gate, "GCLK"))]
        seen = set()
        while stack:
            name = stack.pop()
            if name is None or name in seen:
                continue
            seen.add(name)
            for inst, pin in nets[name]["conns"]:
                if inst in ("PIN", gate):
                    continue
                out = passes(comps[inst][0])
                if out and pin in ("A", "CLK") and "sdlclkp" not in comps[inst][0]:
                    stack.append(net_of_pin.get((inst, out)))
                elif out != pin:
                    found.append(inst)
        return found or [gate]

    first_gate = len(gate_rows)
    print(f"layout {layout}: {def_file}; non-default rules in the DEF: {rules or 'none'}")
    for clock in CLOCKS:
        root = next((n for n, v in nets.items() if ("PIN", clock) in v["conns"]), None)
        if root is None:
            sys.exit(f"no net on port {clock}")
        level_of = {root: 1}
        queue = [root]
        stats = collections.defaultdict(lambda: dict(nets=0, masters=collections.Counter(), fanout=0,
                                                      sinks=0, hpwl=0.0, wire=collections.Counter(),
                                                      ndr=collections.Counter(), gates=0, vias=0))
        sink_level = collections.Counter()
        while queue:
            name = queue.pop(0)
            net = nets[name]
            lev = level_of[name]
            st = stats[lev]
            st["nets"] += 1
            drv = [(i, p) for i, p in net["conns"] if i != "PIN" and passes(comps[i][0]) == p]
            st["masters"][comps[drv[0][0]][0].replace("sky130_fd_sc_hd__", "") if drv else "port"] += 1
            loads = [(i, p) for i, p in net["conns"] if (i, p) not in drv and i != "PIN"]
            st["fanout"] += len(loads)
            pts = [centre(i) for i, _ in net["conns"] if i != "PIN"]
            pts += [pins[p] for i, p in net["conns"] if i == "PIN" and p in pins]
            if pts:
                xs, ys = zip(*pts)
                st["hpwl"] += max(xs) - min(xs) + max(ys) - min(ys)
            st["wire"].update(net["wire"])
            st["vias"] += net["vias"]
            st["ndr"][net["ndr"] or "default"] += 1
            for inst, pin in loads:
                out = passes(comps[inst][0])
                if out and pin in ("A", "CLK"):
                    nxt = net_of_pin.get((inst, out))
                    if "sdlclkp" in comps[inst][0]:
                        st["gates"] += 1
                        lpts = [centre(i) for i in gate_sinks(inst)]
                        gx, gy = centre(inst)
                        cx = sum(p[0] for p in lpts) / len(lpts)
                        cy = sum(p[1] for p in lpts) / len(lpts)
                        far = max(abs(p[0] - gx) + abs(p[1] - gy) for p in lpts)
                        gate_rows.append([layout, clock, inst, lev, len(lpts),
                                          f"{abs(gx - cx) + abs(gy - cy):.1f}", f"{far:.1f}",
                                          f"{gx:.1f}", f"{gy:.1f}"])
                    if nxt and nxt not in level_of:
                        level_of[nxt] = lev + 1
                        queue.append(nxt)
                else:
                    st["sinks"] += 1
                    sink_level[lev] += 1
        print(f"{clock}: {len(level_of)} nets, {sum(sink_level.values())} sinks, levels 1 to {max(level_of.values())}")
        print("  level nets fanout/net sinks gates hpwl_um wire_um(by layer) ndr masters")
        for lev in sorted(stats):
            st = stats[lev]
            wire = " ".join(f"{k}:{v:.0f}" for k, v in sorted(st["wire"].items()))
            masters = " ".join(f"{k}:{v}" for k, v in st["masters"].most_common())
            ndr = " ".join(f"{k}:{v}" for k, v in st["ndr"].items())
            print(f"  {lev:2d} {st['nets']:5d} {st['fanout'] / st['nets']:6.1f} {st['sinks']:5d} {st['gates']:4d} "
                  f"{st['hpwl']:9.0f} {sum(st['wire'].values()):9.0f} [{wire}] {ndr} {masters}")
            rows.append([layout, clock, lev, st["nets"], f"{st['fanout'] / st['nets']:.2f}", st["sinks"],
                         st["gates"], f"{st['hpwl']:.0f}", f"{sum(st['wire'].values()):.0f}",
                         " ".join(f"{k}:{v:.0f}" for k, v in sorted(st["wire"].items())), ndr, masters])
        tot_h = sum(s["hpwl"] for s in stats.values())
        tot_w = sum(sum(s["wire"].values()) for s in stats.values())
        print(f"  total hpwl {tot_h:.0f} um, routed {tot_w:.0f} um")
    g = gate_rows[first_gate:]
    if g:
        d = sorted(float(r[5]) for r in g)
        print(f"gates: {len(g)}, distance to the middle of the registers below them: median {d[len(d)//2]:.1f} um, "
              f"90% {d[int(len(d)*0.9)]:.1f}, max {d[-1]:.1f}")
        for r in sorted(g, key=lambda r: -r[4])[:5]:
            print("  gate", *r[2:])


if __name__ == "__main__":
    main()
