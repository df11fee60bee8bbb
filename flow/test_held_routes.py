"""Tests of the long nets' bounded move (flow/held_routes.py) and the path trace
(flow/path_trace.py) on small made-up inputs, each also on a bad input that must fail."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

FLOW = os.path.dirname(os.path.abspath(__file__))
HELD = os.path.join(FLOW, "held_routes.py")
TRACE = os.path.join(FLOW, "path_trace.py")

# Four gcells in a row, 10 units wide, one row high; met1 and met3 horizontal, met2 and met4
# vertical. Each gcell has 4 tracks on every layer. met3 blocks 2 tracks in gcell 1 on the
# zero-adjustment route (physical tracks 2 there), and the stage's route blocks 1 more on
# every layer (its adjustment).
X = [0, 10, 20, 30]
LAYERS = [("met1", "HORIZONTAL"), ("met2", "VERTICAL"), ("met3", "HORIZONTAL"), ("met4", "VERTICAL")]


def grid_text(blocked, wires):
    lines = [f"x\t{','.join(map(str, X))}", "y\t0"]
    for layer, direction in LAYERS:
        lines.append(f"layer\t{layer}\t{direction}")
        caps = [4, 4, 4, 4]
        uses = [blocked.get((layer, i), 0) + wires.get((layer, i), 0) for i in range(4)]
        lines.append(f"cap\t{layer}\t0\t{','.join(map(str, caps))}")
        lines.append(f"use\t{layer}\t0\t{','.join(map(str, uses))}")
    return "\n".join(lines) + "\n"


def read(path):
    with open(path) as handle:
        return handle.read()


def routes_text(nets):
    out = []
    for name, segments in nets:
        out.append(name)
        out.append("(")
        out.extend(segments)
        out.append(")")
    return "\n".join(out) + "\n"


class Case(unittest.TestCase):
    def setUp(self):
        self.dir = tempfile.TemporaryDirectory()
        self.path = self.dir.name

    def tearDown(self):
        self.dir.cleanup()

    def write(self, name, text):
        path = os.path.join(self.path, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_tool(self, *args):
        return subprocess.run([sys.executable, *args], capture_output=True, text=True)


class HeldRoutes(Case):
    def tracks(self):
        # The zero-adjustment route: one short net on met1 over edge 0; met3 blocked 2 in gcell 1
        zero_routes = routes_text([("z", ["5 5 met1 15 5 met1"])])
        zero_grid = grid_text({("met3", 1): 2}, {("met1", 0): 1})
        result = self.run_tool(HELD, "tracks", "--grid", self.write("zg.tsv", zero_grid),
                               "--routes", self.write("zr.txt", zero_routes),
                               "--out", os.path.join(self.path, "tracks.tsv"))
        self.assertEqual(result.returncode, 0, result.stderr)
        return os.path.join(self.path, "tracks.tsv")

    def stage(self, extra_met3_in_1=0):
        # Held net h runs on met1 from gcell 0 to gcell 3 (edges 0, 1, 2). Net o fills met3 in
        # gcell 1 up to its physical tracks when extra_met3_in_1 is 2.
        nets = [("h", ["5 5 met1 35 5 met1"])]
        wires = {("met1", 0): 1, ("met1", 1): 1, ("met1", 2): 1}
        for k in range(extra_met3_in_1):
            nets.append((f"o{k}", ["15 5 met3 25 5 met3"]))
            wires[("met3", 1)] = wires.get(("met3", 1), 0) + 1
        blocked = {(layer, i): 1 for layer, _ in LAYERS for i in range(4)}
        blocked[("met3", 1)] = 3
        grid = self.write("g.tsv", grid_text(blocked, wires))
        routes = self.write("r.txt", routes_text(nets))
        held = self.write("held.txt", "h\n")
        return grid, routes, held

    def move(self, grid, routes, held, tracks):
        out = os.path.join(self.path, "out.txt")
        result = self.run_tool(HELD, "move", "--grid", grid, "--routes", routes, "--tracks", tracks,
                               "--held", held, "--layers", "met3-met4", "--order", "met1,met2,met3,met4",
                               "--dbu", "1", "--tag", "t", "--out", out,
                               "--report", os.path.join(self.path, "usage.tsv"),
                               "--moves", os.path.join(self.path, "moves.tsv"),
                               "--usage", os.path.join(self.path, "u.tsv"))
        return result, out

    def test_moves_where_tracks_are_free(self):
        tracks = self.tracks()
        result, out = self.move(*self.stage(0), tracks)
        self.assertEqual(result.returncode, 0, result.stderr)
        text = read(out)
        self.assertIn("5 5 met3 35 5 met3", text)
        self.assertNotIn("met1 35 5 met1", text)

    def test_keeps_wire_where_tracks_are_full(self):
        tracks = self.tracks()
        result, out = self.move(*self.stage(2), tracks)
        self.assertEqual(result.returncode, 0, result.stderr)
        text = read(out)
        # Edge 1 (gcell 1 to 2) has no free met3 track: that run stays on met1, the others go up
        self.assertIn("5 5 met3 15 5 met3", text)
        self.assertIn("15 5 met1 25 5 met1", text)
        self.assertIn("25 5 met3 35 5 met3", text)
        report = read(os.path.join(self.path, "usage.tsv")).splitlines()
        held_met3 = [line for line in report if line.startswith("t\theld\tmet3")][0].split("\t")
        self.assertEqual(held_met3[5], "0", "no met3 edge may go over its physical tracks")

    def test_measure_counts_an_unbounded_move(self):
        tracks = self.tracks()
        grid, routes, held = self.stage(2)
        moved = self.write("moved.txt", routes_text([("h", ["5 5 met3 35 5 met3"]),
                                                     ("o0", ["15 5 met3 25 5 met3"]),
                                                     ("o1", ["15 5 met3 25 5 met3"])]))
        result = self.run_tool(HELD, "measure", "--grid", grid, "--routes", routes, "--moved", moved,
                               "--tracks", tracks, "--order", "met1,met2,met3,met4", "--dbu", "1",
                               "--tag", "m", "--report", os.path.join(self.path, "usage.tsv"),
                               "--moves", os.path.join(self.path, "moves.tsv"))
        self.assertEqual(result.returncode, 0, result.stderr)
        report = read(os.path.join(self.path, "usage.tsv")).splitlines()
        held_met3 = [line for line in report if line.startswith("m\theld\tmet3")][0].split("\t")
        self.assertEqual(held_met3[5:7], ["1", "1"])

    def test_fails_on_a_grid_below_the_wires(self):
        tracks = self.tracks()
        grid, routes, held = self.stage(0)
        bad = self.write("bad.tsv", read(grid).replace("use\tmet1\t0\t2,2,2,1", "use\tmet1\t0\t0,2,2,1"))
        self.assertNotEqual(read(bad), read(grid))
        result, _ = self.move(bad, routes, held, tracks)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stderr)

    def test_fails_without_tracks(self):
        result, _ = self.move(*self.stage(0), os.path.join(self.path, "none.tsv"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stderr)

    def test_fails_on_a_route_cut_short(self):
        tracks = self.tracks()
        grid, _, held = self.stage(0)
        routes = self.write("cut.txt", "h\n(\n5 5 met1 35 5 met1\n")
        result, _ = self.move(grid, routes, held, tracks)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stderr)
        self.assertIn(" of h", result.stderr)


def check(arrivals, net_names, slack):
    path = []
    for k, (pin, arrival) in enumerate(arrivals):
        instance = pin.split("/")[0] if "/" in pin else ""
        path.append({"instance": instance, "cell": "c", "pin": pin, "net": net_names[k], "arrival": arrival,
                     "slew": 1e-11, "capacitance": 1e-15})
    return {"checks": [{"startpoint": "a", "endpoint": "u/D", "source_path": path,
                        "target_clock_path": [{"pin": "u/CLK", "arrival": 1e-9}],
                        "required_time": 5e-9, "slack": slack}]}


class PathTrace(Case):
    def test_differences_by_arc(self):
        nets = ["a", "a", "n1", "n1"]
        one = check([("a", 0), ("b/A", 1e-10), ("b/X", 3e-10), ("u/D", 4e-10)], nets, 1e-9)
        two = check([("a", 0), ("b/A", 2e-10), ("b/X", 4e-10), ("u/D", 7e-10)], nets, 0.7e-9)
        result = self.run_tool(TRACE, "--title", "t", "--view", "one", self.write("1.json", json.dumps(one)),
                               "--view", "two", self.write("2.json", json.dumps(two)),
                               "--csv", os.path.join(self.path, "t.csv"), "--rst", os.path.join(self.path, "t.rst"))
        self.assertEqual(result.returncode, 0, result.stderr)
        rows = {line.split(",")[0]: line.split(",") for line in read(os.path.join(self.path, "t.csv")).splitlines()}
        self.assertEqual(rows["b/A"][-1].strip(), "0.1000")
        self.assertEqual(rows["u/D"][-1].strip(), "0.2000")
        self.assertIn("wire arcs +0.3000", read(os.path.join(self.path, "t.rst")))

    def test_text_report(self):
        def report(d1, d2, slack):
            t1 = 5.0 + d1
            t2 = t1 + d2
            return "\n".join([
                "Startpoint: a (input port clocked by clk)",
                "Endpoint: u (rising edge-triggered flip-flop clocked by clk)",
                "",
                "Fanout        Cap       Slew      Delay       Time   Description",
                "-" * 60,
                "                                0.00000    0.00000   clock clk (rise edge)",
                "                     0.10000    0.50000    0.50000 ^ r/CLK (dff)",
                "                                5.00000    5.00000 v input external delay",
                "     1    0.00100    0.05000    0.00000    5.00000 v a (in)",
                "                                                     a (net)",
                f"                     0.05000 {d1:10.5f} {t1:10.5f} v b/A (buf)",
                f"     1    0.00200    0.06000 {d2:10.5f} {t2:10.5f} v b/X (buf)",
                "                                                     n1 (net)",
                f"                     0.06000    0.00000 {t2:10.5f} v u/D (dff)",
                f"{'':40s}{t2:10.5f}   data arrival time",
                "",
                "                               10.00000   10.00000   clock clk (rise edge)",
                "                     0.10000    0.60000   10.60000 ^ u/CLK (dff)",
                "                               -0.10000   10.50000   library setup time",
                "                                          10.50000   data required time",
                f"{'':40s}{slack:10.5f}   slack (MET)",
                ""])
        one = self.write("1.rpt", report(0.1, 0.2, 5.2))
        two = self.write("2.rpt", report(0.15, 0.25, 5.1))
        result = self.run_tool(TRACE, "--title", "t", "--view", "one", one, "--view", "two", two,
                               "--csv", os.path.join(self.path, "t.csv"), "--rst", os.path.join(self.path, "t.rst"))
        self.assertEqual(result.returncode, 0, result.stderr)
        rows = {line.split(",")[0]: line.split(",") for line in read(os.path.join(self.path, "t.csv")).splitlines()}
        self.assertEqual(rows["b/A"][-1].strip(), "0.0500")
        self.assertEqual(rows["b/X"][-1].strip(), "0.0500")
        self.assertEqual(rows["capture clock arrival"][-1].strip(), "0.0000")
        self.assertEqual(rows["slack"][-1].strip(), "-0.1000")
        cut = self.write("3.rpt", report(0.1, 0.2, 5.2).replace("data required time", "data needed"))
        result = self.run_tool(TRACE, "--title", "t", "--view", "one", one, "--view", "three", cut,
                               "--csv", os.path.join(self.path, "t.csv"), "--rst", os.path.join(self.path, "t.rst"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no required time", result.stderr)

    def test_fails_on_an_empty_report(self):
        one = check([("a", 0), ("u/D", 1e-10)], ["a", "a"], 1e-9)
        result = self.run_tool(TRACE, "--title", "t", "--view", "one", self.write("1.json", json.dumps(one)),
                               "--view", "two", self.write("2.json", ""),
                               "--csv", os.path.join(self.path, "t.csv"), "--rst", os.path.join(self.path, "t.rst"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("empty report", result.stderr)


if __name__ == "__main__":
    unittest.main()
