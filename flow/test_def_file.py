"""Tests of the DEF reader (flow/def_file.py) on a small made-up DEF and LEF: what it reads, and
that every malformed line fails with its file and line instead of being skipped."""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from def_file import Def, DefError, extent, read_def, read_lef_macros, read_lef_sites  # noqa: E402

DEF = """# generated-by: maker 1.0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 unithd 5060 5440 N DO 10 BY 1 STEP 460 0 ;
TRACKS X 230 DO 100 STEP 460 LAYER li1 ;
GCELLGRID X 0 DO 10 STEP 6900 ;
VIAS 1 ;
    - via2_3 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 5 ;
    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) N ;
    - u\\[1\\] sky130_fd_sc_hd__inv_1 + SOURCE TIMING + FIXED ( 3000 2000 ) FS ;
    - u_c sky130_fd_sc_hd__buf_1 + UNPLACED ;
    - u_m macro_a + FIXED ( 10000 10000 ) E + HALO SOFT 1 2 3 4 ;
    - u_d sky130_fd_sc_hd__inv_1 + SOURCE DIST + WEIGHT 3 + PLACED ( 5000 2000 ) S ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2000 242 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 5000 396000 ) ( 40020 1089100 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - vccd1 ( PIN vccd1 ) ( * VPWR ) + USE POWER
      + ROUTED met4 0 + SHAPE STRIPE ( 2500 4000 ) via5_6 DO 2 BY 1 STEP 100 0
      NEW met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 9000 * )
      + RECT met1 ( 0 0 ) ( 10 20 ) ;
END SPECIALNETS
NETS 3 ;
    - a\\[0\\] ( u_a X ) ( u\\[1\\] A ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( 3000 * ) M1M2_PR
      NEW met2 ( 3000 2000 ) ( * 4000 60 ) MASK 2 ( * 5000 )
      NEW met1 ( 1000 2000 ) RECT ( -45 -70 50 75 )
      NEW met3 ( 0 0 ) ( 10 0 ) VIRTUAL ( 20 0 ) ( 30 0 )
      NEW li1 ( 1000 2000 ) L1M1_PR ;
    - clk ( PIN clk ) ( u_d A ) + USE CLOCK ;
    - lonely ;
END NETS
END DESIGN
"""

LEF = """VERSION 5.7 ;
MACRO sky130_fd_sc_hd__buf_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER li1 ;
    END
  END A
  OBS
    LAYER li1 ;
  END
END sky130_fd_sc_hd__buf_1
MACRO sky130_fd_sc_hd__inv_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__inv_1
MACRO macro_a
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END macro_a
END LIBRARY
"""

SITES = """VERSION 5.7 ;
SITE unithd
  SYMMETRY Y ;
  CLASS CORE ;
  SIZE 0.46 BY 2.72 ;
END unithd
SITE unithddbl
  CLASS CORE ;
  SIZE 0.46 BY 5.44 ;
END unithddbl
END LIBRARY
"""


class Reader(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def read(self, text=DEF):
        return read_def(self.write("test.def", text), check=True)

    def fails(self, text, line, words):
        """The DEF must fail, naming its line and the words."""
        with self.assertRaises(DefError) as caught:
            self.read(text)
        message = str(caught.exception)
        self.assertIn(f"test.def:{line}:", message)
        self.assertIn(words, message)

    def test_reads_header_and_sections(self):
        definition = self.read()
        self.assertEqual(definition.units, 1000)
        self.assertEqual(definition.design, "top")
        self.assertEqual(definition.die, (0, 0, 100000, 50000))
        self.assertEqual(definition.generated_by, "maker 1.0")
        self.assertEqual(definition.rows, [("ROW_0", "unithd", 5060, 5440, "N")])
        self.assertEqual(list(definition.sections),
                         ["VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"])

    def test_components(self):
        components = {component.name: component for component in self.read().components()}
        self.assertEqual(len(components), 5)
        second = components["u[1]"]
        self.assertEqual((second.master, second.status, second.x, second.y, second.orient, second.source),
                         ("sky130_fd_sc_hd__inv_1", "FIXED", 3000, 2000, "FS", "TIMING"))
        self.assertEqual(second.line, 16)
        self.assertEqual(components["u_c"].status, "UNPLACED")
        self.assertFalse(components["u_c"].placed)
        self.assertEqual(components["u_m"].attributes["HALO"], (True, 1, 2, 3, 4))
        self.assertEqual((components["u_d"].status, components["u_d"].orient, components["u_d"].attributes),
                         ("PLACED", "S", {"WEIGHT": 3}))

    def test_fast_and_full_component_readers_agree(self):
        definition = self.read()
        for entry in definition.section("COMPONENTS").entries:
            fast, full = definition._component(entry), definition._component_full(entry)
            self.assertEqual([getattr(fast, slot) for slot in fast.__slots__],
                             [getattr(full, slot) for slot in full.__slots__])

    def test_pins(self):
        pin, = self.read().pins()
        self.assertEqual((pin.name, pin.net, pin.direction, pin.use), ("clk", "clk", "INPUT", "SIGNAL"))
        self.assertEqual(pin.ports, [{"shapes": [("LAYER", "met2", [(-70, -242), (70, 243)], [])],
                                      "placement": ("PLACED", 2000, 242, "N")}])

    def test_nets_and_wiring(self):
        nets = {net.name: net for net in self.read().nets()}
        net = nets["a[0]"]
        self.assertEqual(net.pins, [("u_a", "X"), ("u[1]", "A")])
        self.assertEqual(net.attributes, {"USE": "SIGNAL"})
        self.assertEqual(net.head, "    - a\\[0\\] ( u_a X ) ( u\\[1\\] A ) + USE SIGNAL")
        self.assertTrue(net.wiring_text.startswith("+ ROUTED met1 ( 1000 2000 )"))
        self.assertTrue(net.wiring_text.endswith("L1M1_PR"))
        paths = net.paths()
        self.assertEqual([path.layer for path in paths], ["met1", "met2", "met1", "met3", "li1"])
        self.assertEqual(paths[0].elements, [("P", 1000, 2000, None, None), ("P", 3000, 2000, None, None),
                                             ("V", "M1M2_PR", None, None, None)])
        self.assertEqual(paths[1].elements, [("P", 3000, 2000, None, None), ("P", 3000, 4000, 60, None),
                                             ("P", 3000, 5000, None, 2)])
        self.assertEqual(paths[2].elements[1], ("R", -45, -70, 50, 75, None))
        self.assertEqual(paths[3].segments(), [(0, 0, 10, 0), (20, 0, 30, 0)])
        self.assertEqual(paths[1].segments(), [(3000, 2000, 3000, 4000), (3000, 4000, 3000, 5000)])
        self.assertEqual(nets["clk"].pins, [("PIN", "clk"), ("u_d", "A")])
        self.assertEqual((nets["clk"].wiring, nets["clk"].head), ([], "    - clk ( PIN clk ) ( u_d A ) + USE CLOCK"))
        self.assertEqual((nets["lonely"].pins, nets["lonely"].wiring), ([], []))

    def test_special_nets(self):
        net, = self.read().special_nets()
        self.assertEqual(net.pins, [("PIN", "vccd1"), ("*", "VPWR")])
        first, second = net.paths()
        self.assertEqual((first.layer, first.width, first.shape), ("met4", 0, "STRIPE"))
        self.assertEqual(first.elements[1], ("V", "via5_6", None, None, (2, 1, 100, 0)))
        self.assertEqual((second.width, second.shape, second.segments()), (480, "FOLLOWPIN", [(0, 0, 9000, 0)]))
        self.assertEqual(net.shapes, [("RECT", "met1", [(0, 0), (10, 20)], None, None)])

    def test_routes_compare_as_read(self):
        same = DEF.replace("( 3000 2000 ) ( * 4000 60 )", "( 3000   2000 ) ( 3000 4000 60 )")
        left = {net.name: net.routes_key() for net in self.read().nets()}
        right = {net.name: net.routes_key() for net in self.read(same).nets()}
        self.assertEqual(left, right)
        moved = {net.name: net.routes_key() for net in self.read(DEF.replace("( * 5000 )", "( * 5010 )")).nets()}
        self.assertNotEqual(left["a[0]"], moved["a[0]"])

    def test_rewrite_keeps_every_other_byte(self):
        definition = self.read()
        self.assertEqual(definition.rewrite({}), DEF)
        entries = [entry.text for entry in definition.section("NETS").entries]
        self.assertEqual(definition.rewrite({"NETS": entries}), DEF)
        text = definition.rewrite({"NETS": entries[1:], "VIAS": []})
        self.assertIn("NETS 2 ;\n    - clk", text)
        self.assertIn("VIAS 0 ;\nEND VIAS\n", text)
        self.assertEqual(self.read(text).section("COMPONENTS").entries[0].line, 14)

    def test_a_point_after_a_via_is_not_read(self):
        net = self.read(DEF.replace("( 3000 * ) M1M2_PR", "( 3000 * ) M1M2_PR ( 3000 9000 )")).nets()[0]
        with self.assertRaises(DefError):
            net.paths()[0].segments()

    def test_bad_malformed_lines(self):
        """Each malformed line fails, naming the line (the entry's first line)."""
        cases = [
            ("    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) N ;",
             "    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) Q ;", 15, "component entry is not read"),
            ("    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) N ;",
             "    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 N ;", 15, "component entry is not read"),
            ("    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) N ;",
             "    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) N", 15, "does not end with ';'"),
            ("    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 1000 2000 ) N ;",
             "    - u_a sky130_fd_sc_hd__buf_1 + PLACED ( 10x0 2000 ) N ;", 15, "component entry is not read"),
            ("+ HALO SOFT 1 2 3 4 ;", "+ GLOW 1 ;", 18, "attribute + GLOW"),
            ("( * 4000 60 )", "( * 4000 60", 39, "net entry is not read"),
            ("( 1000 2000 ) ( 3000 * ) M1M2_PR", "( * 2000 ) ( 3000 * ) M1M2_PR", 38, "first point has '*'"),
            ("RECT ( -45 -70 50 75 )", "RECT ( -45 -70 50 )", 40, "RECT is not"),
            ("+ USE CLOCK ;", "+ USE CLOCK + COLOUR red ;", 43, "attribute + COLOUR"),
            ("( PIN clk ) ( u_d A )", "( PIN clk ) ( u_d A", 43, "net entry is not read"),
            ("+ SHAPE FOLLOWPIN ( 0 0 )", "+ SHAPE FOLLOWPIN ( 0 0", 33, "special net entry is not read"),
            ("        + PLACED ( 2000 242 ) N ;", "        + PLACED ( 2000 242 ) ;", 25, "pin entry is not read"),
            ("GCELLGRID X 0 DO 10 STEP 6900 ;", "GCELLGRID X 0 DO ten STEP 6900 ;", 10, "GCELLGRID statement"),
            ("ROW ROW_0 unithd 5060 5440 N DO", "ROW ROW_0 unithd 5060 5440 Q DO", 8, "ROW statement"),
            ("BUSBITCHARS \"[]\" ;", "BUSBITCHARS \"[]\" ;\nFROBNICATE 3 ;", 5, "is not read"),
            ("COMPONENTS 5 ;", "COMPONENTS 6 ;", 14, "says 6 entries and holds 5"),
            ("END NETS\n", "", 36, "no END NETS"),
            ("END DESIGN\n", "", 46, "no END DESIGN"),
            ("END DESIGN\n", "END DESIGN\nextra\n", 47, "text after END DESIGN"),
            ("NETS 3 ;\n", "NETS 3 ;\nstray words\n", 37, "text before the first entry"),
        ]
        for old, new, line, words in cases:
            with self.subTest(new=new):
                self.assertIn(old, DEF)
                self.fails(DEF.replace(old, new, 1), line, words)

    def test_bad_without_units(self):
        with self.assertRaises(DefError) as caught:
            self.read(DEF.replace("UNITS DISTANCE MICRONS 1000 ;\n", ""))
        self.assertIn("no UNITS", str(caught.exception))

    def test_bad_missing_section(self):
        with self.assertRaises(DefError) as caught:
            self.read().section("GROUPS")
        self.assertIn("no GROUPS section", str(caught.exception))

    def test_lef_macros(self):
        macros = read_lef_macros([self.write("cells.lef", LEF)])
        self.assertEqual(sorted(macros), ["macro_a", "sky130_fd_sc_hd__buf_1", "sky130_fd_sc_hd__inv_1"])
        self.assertEqual((macros["sky130_fd_sc_hd__buf_1"].cls, macros["sky130_fd_sc_hd__buf_1"].size(1000)),
                         ("CORE", (1380, 2720)))
        self.assertEqual(macros["macro_a"].cls, "BLOCK")
        self.assertEqual(macros["sky130_fd_sc_hd__buf_1"].pins, {"A": ("INPUT", None)})
        components = {component.name: component for component in self.read().components()}
        self.assertEqual(extent(components["u_m"], macros, 1000), (10000, 10000, 20000, 30000))

    def test_row_boxes_and_sites(self):
        sites = read_lef_sites([self.write("tech.lef", SITES), self.write("cells.lef", LEF)])
        self.assertEqual(sites, {"unithd": (0.46, 2.72), "unithddbl": (0.46, 5.44)})
        text = DEF.replace("ROW ROW_0 unithd 5060 5440 N DO 10 BY 1 STEP 460 0 ;",
                           "ROW ROW_0 unithd 5060 5440 N DO 10 BY 1 STEP 460 0 ;\n"
                           "ROW ROW_1 unithddbl 5060 8160 FS ;\n"
                           "ROW ROW_2 unithd 5060 13600 N DO 2 BY 3 STEP 460 2720 ;")
        self.assertEqual(self.read(text).row_boxes(sites),
                         [(5060, 5440, 9660, 8160), (5060, 8160, 5520, 13600), (5060, 13600, 5980, 21760)])
        with self.assertRaises(DefError) as caught:
            self.read().row_boxes({"unithddbl": (0.46, 5.44)})
        self.assertIn("test.def:8: site unithd of row ROW_0 is in no LEF given", str(caught.exception))

    def test_bad_sites(self):
        for old, new, words in [("  SIZE 0.46 BY 2.72 ;\n", "", "site unithd has no SIZE"),
                                ("SIZE 0.46 BY 2.72", "SIZE 0.46 2.72", "SIZE of site unithd is not read"),
                                ("END unithddbl\n", "", "site unithddbl has no END")]:
            with self.subTest(words=words):
                with self.assertRaises(DefError) as caught:
                    read_lef_sites([self.write("tech.lef", SITES.replace(old, new))])
                self.assertIn(words, str(caught.exception))

    def test_bad_lef(self):
        cases = [("  SIZE 20 BY 10 ;\n", "  SIZE 20 10 ;\n", "SIZE of macro_a is not read"),
                 ("  SIZE 20 BY 10 ;\n", "", "macro macro_a has no SIZE"),
                 ("END macro_a\n", "", "has no END"),
                 ("  END A\n", "", "pin A of macro sky130_fd_sc_hd__buf_1 has no END"),
                 ("    DIRECTION INPUT ;\n", "    DIRECTION INPUT\n", "DIRECTION of pin A")]
        for old, new, words in cases:
            with self.subTest(new=new):
                with self.assertRaises(DefError) as caught:
                    read_lef_macros([self.write("cells.lef", LEF.replace(old, new))])
                self.assertIn(words, str(caught.exception))


if __name__ == "__main__":
    unittest.main()
