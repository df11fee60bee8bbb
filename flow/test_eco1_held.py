"""Tests of the ECO's held routes (flow/eco1_held.py) on a small made-up DEF, each also on a bad
input that must fail."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

FLOW = os.path.dirname(os.path.abspath(__file__))
HELD = os.path.join(FLOW, "eco1_held.py")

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
    - eco1_new_x ( c X ) ( d A ) + USE SIGNAL ;
    - alone ( e X ) + USE SIGNAL ;
END NETS
END DESIGN
"""

ROUTED = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - eco1_new_x ( c X ) ( d A ) + USE SIGNAL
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
                           ("changed.txt", "eco1_new_x\n")]:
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
        self.assertIn("eco1_new_x", nets)
        self.assertNotIn("held", nets)

    def test_splice_puts_the_routes_back(self):
        result = run("splice", "--patched", self.path("patched.def"), "--routed", self.path("routed.def"),
                     "--changed", self.path("changed.txt"), "--out", self.path("spliced.def"))
        self.assertEqual(result.returncode, 0, result.stderr)
        text = read(self.path("spliced.def"))
        entry = re.search(r"- eco1_new_x .*?;\n", text, re.S).group(0)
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

    def test_markers(self):
        report = ("violation type: Metal Spacing\n\tsrcs: net:held\\[1\\] net:other\n"
                  "\tbbox = (1.0, 2.0) - (1.1, 2.1) on Layer met1\n")
        with open(self.path("drc.rpt"), "w") as handle:
            handle.write(report)
        result = run("markers", "--drc", self.path("drc.rpt"), "--changed", self.path("changed.txt"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1 router markers, 0 on changed nets", result.stdout)

    def test_bad_marker_on_a_changed_net(self):
        report = "violation type: Short\n\tsrcs: net:eco1_new_x net:held\\[1\\]\n\tbbox = (1, 2) - (1, 2)\n"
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


if __name__ == "__main__":
    unittest.main()
