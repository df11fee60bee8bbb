"""Tests of an ECO's held routes (flow/eco_held.py) and wire report (flow/eco_wire.py) on small
made-up DEFs, each also on a bad input that must fail."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

FLOW = os.path.dirname(os.path.abspath(__file__))
HELD = os.path.join(FLOW, "eco_held.py")
WIRE = os.path.join(FLOW, "eco_wire.py")
sys.path.insert(0, FLOW)

from def_file import Def  # noqa: E402

TECH_LEF = """LAYER li1
  TYPE ROUTING ;
  WIDTH 0.17 ;   # LI 1
END li1
LAYER met1
  TYPE ROUTING ;
  WIDTH 0.14 ;   # Met1 1
  SPACINGTABLE
     WIDTH 3 0.28 ;
END met1
LAYER met2
  TYPE ROUTING ;
  WIDTH 0.14 ;
END met2
"""

PATCHED = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - vccd1 ( * VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - held\\[1\\] ( a X ) ( b A ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( 3000 * ) M1M2_PR
      NEW met2 ( 3000 2000 ) ( * 4000 )
      NEW met1 ( 1000 2000 ) RECT ( -45 -70 50 75 )
      NEW li1 ( 1000 2000 ) L1M1_PR ;
    - eco_new_x ( c X ) ( d A ) + USE SIGNAL ;
    - alone ( e X ) + USE SIGNAL ;
END NETS
END DESIGN
"""

ROUTED = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - eco_new_x ( c X ) ( d A ) + USE SIGNAL
      + ROUTED met1 ( 5000 6000 ) ( 7000 * )
      NEW li1 ( 5000 6000 ) L1M1_PR ;
    - alone ( e X ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def read(path):
    with open(path) as handle:
        return handle.read()


def run(*args):
    return subprocess.run([sys.executable, HELD, *args], capture_output=True, text=True)


class HeldRoutes(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = lambda name: os.path.join(self.folder.name, name)
        for name, text in [("tech.lef", TECH_LEF), ("patched.def", PATCHED), ("routed.def", ROUTED),
                           ("changed.txt", "eco_new_x\n")]:
            with open(self.path(name), "w") as handle:
                handle.write(text)

    def tearDown(self):
        self.folder.cleanup()

    def hold(self, changed="changed.txt"):
        return run("hold", "--patched", self.path("patched.def"), "--changed", self.path(changed),
                   "--tech-lef", self.path("tech.lef"), "--out", self.path("held.def"))

    def test_held_net_becomes_special_with_its_shapes(self):
        result = self.hold()
        self.assertEqual(result.returncode, 0, result.stderr)
        text = read(self.path("held.def"))
        self.assertIn("SPECIALNETS 2 ;", text)
        self.assertIn("NETS 2 ;", text)
        self.assertEqual(text.count("END NETS"), 1)
        self.assertEqual(text.count("END SPECIALNETS"), 1)
        special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
        self.assertIn("met1 140 ( 1000 2000 70 ) ( 3000 2000 70 )", special)
        self.assertIn("met2 140 ( 3000 2000 70 ) ( 3000 4000 70 )", special)
        self.assertIn("met1 0 ( 3000 2000 ) M1M2_PR", special)
        self.assertIn("li1 0 ( 1000 2000 ) L1M1_PR", special)
        # Odd by odd patch (95 x 145) grows by one 5 nm step
        self.assertIn("+ RECT met1 ( 955 1930 ) ( 1055 2075 )", special)
        nets = text[text.index("\nNETS"):]
        self.assertIn("eco_new_x", nets)
        self.assertNotIn("held", nets)
        # The held DEF reads back: the held net is special, with the same wire
        held = Def(self.path("held.def")).check()
        self.assertEqual([net.name for net in held.special_nets()], ["vccd1", "held[1]"])
        self.assertEqual([net.name for net in held.nets()], ["eco_new_x", "alone"])

    def test_splice_puts_the_routes_back(self):
        result = run("splice", "--patched", self.path("patched.def"), "--routed", self.path("routed.def"),
                     "--changed", self.path("changed.txt"), "--out", self.path("spliced.def"))
        self.assertEqual(result.returncode, 0, result.stderr)
        text = read(self.path("spliced.def"))
        entry = re.search(r"- eco_new_x .*?;\n", text, re.S).group(0)
        self.assertIn("+ USE SIGNAL\n      + ROUTED met1 ( 5000 6000 ) ( 7000 * )", entry)
        self.assertTrue(entry.rstrip().endswith("L1M1_PR ;"))
        self.assertEqual(entry.count(";"), 1)
        self.assertIn("+ ROUTED met1 ( 1000 2000 ) ( 3000 * ) M1M2_PR", text)

    def test_bad_changed_net_that_the_def_lacks(self):
        with open(self.path("missing.txt"), "w") as handle:
            handle.write("no_such_net\n")
        result = self.hold("missing.txt")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("changed nets not in the DEF", result.stderr)

    def test_bad_changed_net_left_unrouted(self):
        routed = ROUTED.replace("+ USE SIGNAL\n      + ROUTED met1 ( 5000 6000 ) ( 7000 * )\n"
                                "      NEW li1 ( 5000 6000 ) L1M1_PR ;", "+ USE SIGNAL ;")
        with open(self.path("routed.def"), "w") as handle:
            handle.write(routed)
        result = run("splice", "--patched", self.path("patched.def"), "--routed", self.path("routed.def"),
                     "--changed", self.path("changed.txt"), "--out", self.path("spliced.def"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("was not routed", result.stderr)

    def test_bad_unread_point(self):
        with open(self.path("patched.def"), "w") as handle:
            handle.write(PATCHED.replace("( * 4000 )", "( * 4000 10 )"))
        result = self.hold()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("is not read", result.stderr)

    def test_bad_unreadable_def_line(self):
        with open(self.path("patched.def"), "w") as handle:
            handle.write(PATCHED.replace("      NEW met2 ( 3000 2000 ) ( * 4000 )\n",
                                         "      NEW met2 ( 3000 2000 ) ( * 4000\n"))
        result = self.hold()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("patched.def:11: net entry is not read", result.stderr)
        self.assertFalse(os.path.exists(self.path("held.def")))

    def test_bad_attribute_after_routes(self):
        with open(self.path("patched.def"), "w") as handle:
            handle.write(PATCHED.replace("L1M1_PR ;\n    - eco_new_x", "L1M1_PR + WEIGHT 2 ;\n    - eco_new_x"))
        result = self.hold()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("has attributes after its routes", result.stderr)

    def test_markers(self):
        report = ("violation type: Metal Spacing\n\tsrcs: net:held\\[1\\] net:other\n"
                  "\tbbox = (1.0, 2.0) - (1.1, 2.1) on Layer met1\n")
        with open(self.path("drc.rpt"), "w") as handle:
            handle.write(report)
        result = run("markers", "--drc", self.path("drc.rpt"), "--changed", self.path("changed.txt"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1 router markers, 0 on changed nets", result.stdout)

    def test_bad_marker_on_a_changed_net(self):
        report = "violation type: Short\n\tsrcs: net:eco_new_x net:held\\[1\\]\n\tbbox = (1, 2) - (1, 2)\n"
        with open(self.path("drc.rpt"), "w") as handle:
            handle.write(report)
        result = run("markers", "--drc", self.path("drc.rpt"), "--changed", self.path("changed.txt"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("marker on a changed net", result.stdout)

    def test_bad_unread_report(self):
        with open(self.path("drc.rpt"), "w") as handle:
            handle.write("something else\n")
        result = run("markers", "--drc", self.path("drc.rpt"), "--changed", self.path("changed.txt"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no marker read", result.stderr)


WIRE_START = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( c X ) ( d A ) + USE SIGNAL
      + ROUTED met1 ( 5000 6000 ) ( 7000 * )
      NEW li1 ( 5000 6000 ) L1M1_PR ;
    - b ( e X ) ( f A ) + USE SIGNAL
      + ROUTED met2 ( 1000 1000 ) ( * 4000 ) ;
END NETS
END DESIGN
"""


class WireReport(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = lambda name: os.path.join(self.folder.name, name)
        with open(self.path("start.def"), "w") as handle:
            handle.write(WIRE_START)
        with open(self.path("changed.txt"), "w") as handle:
            handle.write("a\n")

    def tearDown(self):
        self.folder.cleanup()

    def report(self, final):
        with open(self.path("final.def"), "w") as handle:
            handle.write(final)
        return subprocess.run([sys.executable, WIRE, "--start", self.path("start.def"), "--final",
                               self.path("final.def"), "--changed", self.path("changed.txt")],
                              capture_output=True, text=True)

    def test_changed_net_rerouted(self):
        # a longer on met1 and new on met2; b written with its '*' spelled out is the same route
        final = WIRE_START.replace("( 7000 * )", "( 9000 * ) M1M2_PR\n      NEW met2 ( 9000 6000 ) ( * 6500 )") \
            .replace("( * 4000 )", "( 1000 4000 )")
        result = self.report(final)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("eco_wire: 1 nets with other routes than the start's, 1 of them planned, 0 not", result.stdout)
        self.assertIn("met1\t2.0\t4.0\n", result.stdout)
        self.assertIn("met2\t0.0\t0.5\n", result.stdout)
        self.assertIn("+2.5 um against the start", result.stdout)

    def test_bad_unplanned_net_moved(self):
        result = self.report(WIRE_START.replace("( * 4000 )", "( * 4100 )"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("eco_wire: not planned: b", result.stdout)

    def test_bad_unreadable_line(self):
        result = self.report(WIRE_START.replace("( * 4000 )", "( * 4000"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("final.def:9: net entry is not read", result.stderr)


if __name__ == "__main__":
    unittest.main()
