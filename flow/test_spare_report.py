"""Tests of the spare report on a small made-up layout. Run from the repository:
python3 -m unittest flow/test_spare_report.py"""

import csv
import os
import re
import subprocess
import sys
import tempfile
import unittest

FLOW = os.path.dirname(os.path.abspath(__file__))
REPORT = os.path.join(FLOW, "spare_report.py")

PINS = {"buf_1": ["A"], "dfrtp_1": ["D", "CLK", "RESET_B"], "inv_1": ["A"], "or3_4": ["A", "B", "C"], "conb_1": [], "tapvpwrvgnd_1": [],
        "fill_1": [], "decap_4": [], "diode_2": ["DIODE"]}


def macro_lef(name, cls, width):
    pins = [(pin, "INPUT", "SIGNAL") for pin in PINS[name]]
    pins += [("HI", "OUTPUT", "SIGNAL"), ("LO", "OUTPUT", "SIGNAL")] if name == "conb_1" else \
        [("X", "OUTPUT", "SIGNAL")] if PINS[name] and name != "diode_2" else []
    pins += [("VPWR", "INOUT", "POWER"), ("VGND", "INOUT", "GROUND")]
    text = f"MACRO sky130_fd_sc_hd__{name}\n  CLASS {cls} ;\n  SIZE {width} BY 2.72 ;\n"
    for pin, direction, use in pins:
        text += (f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER li1 ;\n"
                 f"        RECT 0 0 0.1 0.1 ;\n    END\n  END {pin}\n")
    return text + f"END sky130_fd_sc_hd__{name}\n"


CELLS_LEF = """VERSION 5.7 ;
SITE unithd
  CLASS CORE ;
  SIZE 0.46 BY 2.72 ;
END unithd
""" + "".join(macro_lef(name, cls, width) for name, cls, width in [
    ("buf_1", "CORE", 1.38), ("dfrtp_1", "CORE", 7.36), ("inv_1", "CORE", 1.38), ("or3_4", "CORE", 3.68), ("conb_1", "CORE", 1.38),
    ("tapvpwrvgnd_1", "CORE WELLTAP", 0.46), ("fill_1", "CORE SPACER", 0.46), ("decap_4", "CORE", 1.84),
    ("diode_2", "CORE ANTENNACELL", 0.92)]) + "END LIBRARY\n"

MACRO_LEF = """VERSION 5.7 ;
MACRO sram_a
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END sram_a
END LIBRARY
"""

MIX = """# test mix
sky130_fd_sc_hd__or3_4 2
sky130_fd_sc_hd__conb_1 1   # the tie cell
"""

# Two groups, each an or3_4 pair and a conb. The core runs from (5, 5) to (787, 293.32) um and
# the macro u_mem fills (650, 20) to (750, 70) um, so that with channels under 60 um it has a
# south channel from (635, 5) to (765, 20) and an east one from (750, 5) to (787, 85).
GROUPS = {"01": (100000, 100000), "02": (400000, 100000)}
CHANNEL_WIDTH = "60"


def group_cells(group, x, y):
    return [(f"spare_g{group}_or3_4_0", "sky130_fd_sc_hd__or3_4", x, y),
            (f"spare_g{group}_or3_4_1", "sky130_fd_sc_hd__or3_4", x + 10000, y),
            (f"spare_g{group}_conb_1_0", "sky130_fd_sc_hd__conb_1", x + 5000, y + 2720)]


def layout(drop_groups=(), drop_cell=None, extra=(), logic_at=None, groups=GROUPS):
    """The DEF text: logic cells around the groups, physical cells, a macro, the spares."""
    components = [("u_a", "sky130_fd_sc_hd__buf_1", 150000, 120000), ("u_b", "sky130_fd_sc_hd__inv_1", 380000, 80000),
                  ("u_c", "sky130_fd_sc_hd__conb_1", 250000, 100000),
                  ("TAP_1", "sky130_fd_sc_hd__tapvpwrvgnd_1", 10000, 10000),
                  ("FILLER_1", "sky130_fd_sc_hd__fill_1", 12000, 10000),
                  ("FILLER_2", "sky130_fd_sc_hd__decap_4", 14000, 10000),
                  ("ANTENNA_1", "sky130_fd_sc_hd__diode_2", 16000, 10000),
                  ("u_mem", "sram_a", 650000, 20000)]
    if logic_at:
        components.append(("u_far", "sky130_fd_sc_hd__buf_1", *logic_at))
    nets = [("n1", [("u_a", "X"), ("u_b", "A")])]
    for group, (x, y) in groups.items():
        if group in drop_groups:
            continue
        components += [cell for cell in group_cells(group, x, y) if cell[0] != drop_cell]
        # Every input tied low by the group's conb, as flow/spares.tcl ties them; no high tie net
        nets.append((f"spare_g{group}_lo", [(f"spare_g{group}_conb_1_0", "LO")]
                     + [(f"spare_g{group}_or3_4_{k}", pin) for k in (0, 1) for pin in "ABC"]))
    components += list(extra)
    lines = ["# generated-by: maker 1.0", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 800000 300000 ) ;",
             "ROW ROW_0 unithd 5000 5000 N DO 1700 BY 106 STEP 460 2720 ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class SpareReport(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = lambda name: os.path.join(self.folder.name, name)
        for name, text in [("cells.lef", CELLS_LEF), ("macro.lef", MACRO_LEF), ("mix.txt", MIX)]:
            self.write(name, text)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        with open(self.path(name), "w") as handle:
            handle.write(text)

    def run_report(self, text, groups=2, bound=200, extra=()):
        self.write("layout.def", text)
        return subprocess.run([sys.executable, REPORT, "--def", self.path("layout.def"),
                               "--lef", self.path("cells.lef"), "--lef", self.path("macro.lef"),
                               "--mix", self.path("mix.txt"), "--groups", str(groups), "--bound", str(bound),
                               "--channel-width", CHANNEL_WIDTH, "--out", self.path("report.csv"), *extra],
                              capture_output=True, text=True)

    def rows(self):
        with open(self.path("report.csv")) as handle:
            first = handle.readline()
            return first, list(csv.DictReader(handle))

    def assertFails(self, result, words):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(words, result.stdout)

    def assertPasses(self, result):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def summary(self):
        return {row["name"]: row["value"] for row in self.rows()[1] if row["record"] == "summary"}

    def test_good_layout(self):
        result = self.run_report(layout())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("spare_report: ", result.stdout)
        self.assertIn("3 logic cells, 6 spare cells in 2 groups, 2 complete (expected 2)", result.stdout)
        first, rows = self.rows()
        self.assertTrue(first.startswith("# generated-by: flow/spare_report.py from "))
        self.assertNotIn("maker", first)
        counts = {(row["kind"], row["name"]): int(row["count"]) for row in rows if row["record"] == "count"}
        self.assertEqual(counts, {("logic", "sky130_fd_sc_hd__buf_1"): 1, ("logic", "sky130_fd_sc_hd__inv_1"): 1,
                                  ("logic", "sky130_fd_sc_hd__conb_1"): 1, ("spare", "sky130_fd_sc_hd__or3_4"): 4,
                                  ("spare", "sky130_fd_sc_hd__conb_1"): 2,
                                  ("physical", "sky130_fd_sc_hd__tapvpwrvgnd_1"): 1,
                                  ("physical", "sky130_fd_sc_hd__fill_1"): 1,
                                  ("physical", "sky130_fd_sc_hd__decap_4"): 1,
                                  ("physical", "sky130_fd_sc_hd__diode_2"): 1, ("macro", "sram_a"): 1})
        groups = {row["name"]: row for row in rows if row["record"] == "group"}
        self.assertEqual(sorted(groups), ["g01", "g02"])
        # g01's centre: mean of (101.84, 101.36), (111.84, 101.36), (105.69, 104.08)
        self.assertAlmostEqual(float(groups["g01"]["x_um"]), (101.84 + 111.84 + 105.69) / 3, places=3)
        self.assertAlmostEqual(float(groups["g01"]["y_um"]), (101.36 * 2 + 104.08) / 3, places=3)
        self.assertEqual(groups["g01"]["complete"], "yes")
        # u_a and u_c (145.1 um from g01, 156.7 um from g02) are nearest g01, u_b g02
        self.assertEqual((groups["g01"]["nearest_logic_cells"], groups["g02"]["nearest_logic_cells"]), ("2", "1"))
        summary = {row["name"]: row["value"] for row in rows if row["record"] == "summary"}
        self.assertEqual(summary["logic_cells"], "3")
        self.assertEqual(summary["spare_cells"], "6")
        self.assertEqual(summary["groups"], "2")
        self.assertEqual(summary["bound_um"], "200")
        self.assertEqual(summary["result"], "PASS")
        self.assertIn("u_c", summary["max_distance_cell"])
        self.assertEqual(summary["core_um"], "(5.000, 5.000) to (787.000, 293.320)")
        self.assertEqual((summary["channel_boxes"], summary["channel_area_um2"], summary["channel_cells"]),
                         ("2", str(130 * 15 + 37 * 80), "0"))
        channels = {(row["name"], row["kind"]): row["value"] for row in rows if row["record"] == "channel"}
        self.assertEqual(channels, {("u_mem", "south"): "(635.000, 5.000) to (765.000, 20.000) um, 1950 um2",
                                    ("u_mem", "east"): "(750.000, 5.000) to (787.000, 85.000) um, 2960 um2"})

    def test_bad_one_group_removed(self):
        result = self.run_report(layout(drop_groups=["02"]))
        self.assertFails(result, "1 complete groups, expected 2")
        self.assertEqual(self.rows()[1][-1]["value"], "FAIL")
        # The cells removed and their tie net left
        text = "".join(line for line in layout().splitlines(True)
                       if not line.startswith("    - spare_g02_") or "sky130" not in line)
        count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
        result = self.run_report(text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 3} ;"))
        self.assertFails(result, "1 complete groups, expected 2")
        self.assertIn("tie net spare_g02_lo names 7 pins of cells that the DEF lacks", result.stdout)

    def test_bad_no_group(self):
        result = self.run_report(layout(drop_groups=["01", "02"]), groups=0)
        self.assertFails(result, "no spare group")

    def test_bad_logic_cell_beyond_the_bound(self):
        result = self.run_report(layout(logic_at=(700000, 250000)), bound=200)
        self.assertFails(result, "1 logic cells lie further than 200 um from the nearest complete group")
        self.assertIn("u_far", result.stdout)
        self.assertEqual(self.run_report(layout(logic_at=(700000, 250000)), bound=500).returncode, 0)

    def test_channel_cell_beyond_the_bound(self):
        # u_far lies in u_mem's east channel, some 415 um from g02
        self.assertPasses(self.run_report(layout(logic_at=(760000, 40000)), bound=200))
        summary = self.summary()
        self.assertEqual((summary["logic_cells"], summary["channel_cells"]), ("4", "1"))
        self.assertNotIn("u_far", summary["max_distance_cell"])
        channels = {row["kind"]: row["count"] for row in self.rows()[1] if row["record"] == "channel"}
        self.assertEqual(channels, {"south": "0", "east": "1"})
        result = self.run_report(layout(logic_at=(760000, 40000)), bound=200, extra=["--channel-width", "30"])
        self.assertFails(result, "1 logic cells lie further than 200 um")

    def test_bad_group_in_a_channel(self):
        text = layout(groups={"01": (100000, 100000), "02": (680000, 8000)})
        result = self.run_report(text, bound=500)
        self.assertFails(result, "group g02's centre (686.5, 10.3) um lies in the south channel of u_mem")
        self.assertEqual(self.rows()[1][-1]["value"], "FAIL")

    def test_bad_group_in_the_gap_between_two_macros(self):
        # A second macro u_mem2 at (520, 20) to (620, 70) um leaves a 30 um gap west of u_mem; with
        # 5 um margins a group at the gap's south end lies in neither macro's own south channel
        extra = [("u_mem2", "sram_a", 520000, 20000)]
        text = layout(groups={"01": (100000, 150000), "02": (632000, 8000)}, extra=extra)
        self.assertPasses(self.run_report(text, bound=500, extra=["--macro-margin", "5"]))
        result = self.run_report(text, bound=500, extra=["--macro-margin", "5", "--gap-width", "40"])
        self.assertFails(result, "group g02's centre (638.5, 10.3) um lies in the gap channel of u_mem2|u_mem")

    def test_bad_group_in_the_read_strip(self):
        # Channels under 30 um leave only the south one, so the group lies in the read strip alone
        text = layout(groups={"01": (100000, 100000), "02": (755000, 40000)})
        self.assertPasses(self.run_report(text, bound=500, extra=["--channel-width", "30"]))
        result = self.run_report(text, bound=500, extra=["--channel-width", "30", "--read-strip", "u_mem"])
        self.assertFails(result, "group g02's centre (761.5, 42.3) um lies in the read strip of u_mem")
        channels = {row["kind"]: row["value"] for row in self.rows()[1] if row["record"] == "channel"}
        self.assertEqual(channels["read strip"], "(750.000, 20.000) to (825.000, 70.000) um, 3750 um2")
        result = self.run_report(text, bound=500, extra=["--read-strip", "u_none"])
        self.assertFails(result, "no macro u_none for the read strip")

    def hot_layout(self):
        # u_hot.count_reg lies 246.3 um from g01, u_hot.sum (not a register) 285 um from g02, and
        # u_hot.pin_reg in the east channel
        return layout(extra=[("u_hot.state_reg", "sky130_fd_sc_hd__dfrtp_1", 120000, 130000),
                             ("u_hot.count_reg", "sky130_fd_sc_hd__dfrtp_1", 250000, 200000),
                             ("u_hot.sum", "sky130_fd_sc_hd__buf_1", 300000, 280000),
                             ("u_hot.pin_reg", "sky130_fd_sc_hd__dfrtp_1", 755000, 40000)])

    def test_hot_registers_within_the_hot_bound(self):
        result = self.run_report(self.hot_layout(), bound=300, extra=["--hot", "u_hot.*", "--hot-bound", "260"])
        self.assertPasses(result)
        self.assertIn("hot u_hot.*: 2 registers (1 more in channels), furthest u_hot.count_reg 246.3 um from g01",
                      result.stdout)
        hot = [row for row in self.rows()[1] if row["record"] == "hot"]
        self.assertEqual([(row["name"], row["count"]) for row in hot], [("u_hot.*", "2")])
        self.assertIn("fewest groups within 260 um 1", hot[0]["value"])
        self.assertEqual(self.summary()["hot_registers"], "2")

    def test_bad_hot_register_beyond_the_hot_bound(self):
        result = self.run_report(self.hot_layout(), bound=300, extra=["--hot", "u_hot.*", "--hot-bound", "200"])
        self.assertFails(result, "1 registers of u_hot.* lie further than 200 um from the nearest complete group; "
                                 "worst: u_hot.count_reg 246.3 um from g01")
        self.assertEqual(self.summary()["hot_beyond_bound"], "1")

    def test_bad_hot_pattern_matching_nothing(self):
        result = self.run_report(self.hot_layout(), bound=300,
                                 extra=["--hot", "u_hot.*", "--hot", "u_none.*", "--hot-bound", "260"])
        self.assertFails(result, "hot pattern u_none.* matches no register")
        # u_b is an inverter, and u_hot.pin_reg lies in a channel
        for pattern, words in [("u_b", "hot pattern u_b matches no register"),
                               ("u_hot.pin*", "hot pattern u_hot.pin* matches only registers in channels (1)")]:
            result = self.run_report(self.hot_layout(), bound=300, extra=["--hot", pattern, "--hot-bound", "260"])
            self.assertFails(result, words)

    def test_bad_without_rows(self):
        text = "".join(line for line in layout().splitlines(True) if not line.startswith("ROW "))
        self.assertFails(self.run_report(text), "the DEF has no ROW statement, so no core area")

    def test_bad_incomplete_group(self):
        text = layout(drop_cell="spare_g02_or3_4_1")
        for pin in "ABC":
            text = text.replace(f" ( spare_g02_or3_4_1 {pin} )", "")
        result = self.run_report(text)
        self.assertFails(result, "group g02 is incomplete: missing 1 sky130_fd_sc_hd__or3_4")
        self.assertIn("1 complete groups, expected 2", result.stdout)

    def test_bad_extra_cell_in_a_group(self):
        result = self.run_report(layout(extra=[("spare_g01_buf_1_0", "sky130_fd_sc_hd__buf_1", 120000, 100000)]))
        self.assertFails(result, "group g01 has extra cells: extra 1 sky130_fd_sc_hd__buf_1")

    def test_bad_unreadable_line(self):
        text = layout().replace("    - u_b sky130_fd_sc_hd__inv_1 + PLACED ( 380000 80000 ) N ;",
                                "    - u_b sky130_fd_sc_hd__inv_1 + PLACED ( 380000 80000 N ;")
        result = self.run_report(text)
        self.assertFails(result, "layout.def:11: component entry is not read")
        self.assertFalse(os.path.exists(self.path("report.csv")))

    def test_bad_master_missing_from_the_lefs(self):
        result = self.run_report(layout().replace("sky130_fd_sc_hd__inv_1", "sky130_fd_sc_hd__inv_9"))
        self.assertFails(result, "masters of the DEF missing from the LEFs: sky130_fd_sc_hd__inv_9")

    def test_bad_spare_name(self):
        result = self.run_report(layout().replace("spare_g01_conb_1_0 sky130_fd_sc_hd__conb_1",
                                                  "spare_g01_conb_1_0 sky130_fd_sc_hd__buf_1"))
        self.assertFails(result, "spare cell spare_g01_conb_1_0 (sky130_fd_sc_hd__buf_1) is not named")

    def test_bad_tie_net(self):
        result = self.run_report(layout().replace("( spare_g02_conb_1_0 LO )", "( spare_g02_conb_1_0 LO ) ( u_b A )"))
        self.assertFails(result, "tie net spare_g02_lo reaches cells outside group g02: u_b/A")

    def test_bad_input_off_the_tie_nets(self):
        text = layout().replace(" ( spare_g01_or3_4_0 B )", "")
        result = self.run_report(text)
        self.assertFails(result, "group g01 has 1 inputs off its tie nets spare_g01_lo and spare_g01_hi: "
                                 "spare_g01_or3_4_0/B")
        self.assertEqual(self.run_report(text, extra=["--no-tie-nets"]).returncode, 0)
        text = layout().replace("spare_g02_lo", "spare_g02_hi")
        self.assertEqual(self.run_report(text).returncode, 0)

    def test_bad_mix_line(self):
        self.write("mix.txt", MIX + "sky130_fd_sc_hd__inv_1 two\n")
        result = self.run_report(layout())
        self.assertFails(result, "mix.txt:4: mix line is not '<master> <count>'")


if __name__ == "__main__":
    unittest.main()
