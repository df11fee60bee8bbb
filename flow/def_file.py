#!/usr/bin/env python3
"""The flow's one reader of DEF files (DEF 5.8 as OpenROAD writes it) and of the LEF macros that
a DEF places. The held-route session (eco_held.py), the wire report (eco_wire.py), the ECO
picture (eco_picture.py) and the spare report (spare_report.py) read their DEFs with it.

What is read, and how strictly:

* The header statements (VERSION, NAMESCASESENSITIVE, DIVIDERCHAR, BUSBITCHARS, DESIGN,
  TECHNOLOGY, UNITS, HISTORY, DIEAREA, ROW, TRACKS, GCELLGRID, COMPONENTMASKSHIFT) and END DESIGN,
  each by its own form.
* COMPONENTS: name, master, placement status, location and orientation, with every attribute
  of the DEF 5.8 syntax but PROPERTY values that hold spaces.
* PINS: net, direction, use, and each port's shapes and placement.
* NETS and SPECIALNETS: each net's pins and attributes, and its wiring path by path, point by
  point, with vias, patches (RECT), masks and virtual points; special nets' own shapes
  (+ RECT, + POLYGON) too.
* The other sections (VIAS, NONDEFAULTRULES, REGIONS, BLOCKAGES, SLOTS, FILLS, SCANCHAINS,
  GROUPS, STYLES, PINPROPERTIES, PROPERTYDEFINITIONS) are kept as text: their declared entry
  count and the form of each entry ("- ... ;") are checked, their contents are not interpreted.

Anything else fails with DefError, naming the file and line: a reader that cannot read a line
must stop the check that uses it, never skip the line. Sections are split into entries when the
file is opened; components, pins and nets are read on first use (Def.components(), Def.nets(),
...), and Def.check() reads them all.

Each entry keeps its text, so that a script can write sections again with some entries changed
and every other byte as it was (Def.rewrite). Names are given unescaped ("a\\[1\\]" is "a[1]").
"""

import gc
import re
from pathlib import Path

ORIENTS = frozenset(("N", "S", "E", "W", "FN", "FS", "FE", "FW"))
PLACEMENTS = frozenset(("PLACED", "FIXED", "COVER"))
WIRING = frozenset(("ROUTED", "FIXED", "COVER", "NOSHIELD"))
SPECIAL_WIRING = frozenset(("ROUTED", "FIXED", "COVER", "SHIELD"))
PATH_END = frozenset(("NEW", "+", ";"))

# Sections whose entries start with "- " and whose header carries the entry count
COUNTED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
                    "STYLES")
SECTION_HEADER = re.compile(r"(%s) (\d+) ;" % "|".join(COUNTED_SECTIONS))
ENTRY_START = re.compile(r"\n[ \t]*- ")

INTEGER = r"-?\d+"
POINT = r"\( (-?\d+) (-?\d+) \)"
ROW = re.compile(rf"ROW (\S+) (\S+) ({INTEGER}) ({INTEGER}) (N|S|E|W|FN|FS|FE|FW)"
                 rf"(?: DO (\d+) BY (\d+)(?: STEP ({INTEGER}) ({INTEGER}))?)?(?: \+ PROPERTY .*)? ;")
TRACKS = re.compile(rf"TRACKS(?: MASK \d+(?: SAMEMASK)?)? ([XY]) ({INTEGER}) DO (\d+) STEP ({INTEGER})"
                    r"(?: LAYER( \S+)+)? ;")
GCELLGRID = re.compile(rf"GCELLGRID ([XY]) ({INTEGER}) DO (\d+) STEP ({INTEGER}) ;")
DIEAREA = re.compile(rf"DIEAREA((?: {POINT})+) ;")
HEADER = {
    "VERSION": re.compile(r"VERSION (\S+) ;"),
    "NAMESCASESENSITIVE": re.compile(r"NAMESCASESENSITIVE (ON|OFF) ;"),
    "DIVIDERCHAR": re.compile(r'DIVIDERCHAR "(\S)" ;'),
    "BUSBITCHARS": re.compile(r'BUSBITCHARS "(\S\S)" ;'),
    "DESIGN": re.compile(r"DESIGN (\S+) ;"),
    "TECHNOLOGY": re.compile(r"TECHNOLOGY (\S+) ;"),
    "UNITS": re.compile(r"UNITS DISTANCE MICRONS (\d+) ;"),
    "HISTORY": re.compile(r"HISTORY .*;", re.S),
    "COMPONENTMASKSHIFT": re.compile(r"COMPONENTMASKSHIFT( \S+)+ ;"),
    "DIEAREA": DIEAREA,
    "ROW": ROW,
    "TRACKS": TRACKS,
    "GCELLGRID": GCELLGRID,
}

# The common form of a component, read by one match; any other form goes to the full reader
COMPONENT = re.compile(r"[ \t]*- (\S+) (\S+)(?: \+ SOURCE (NETLIST|DIST|USER|TIMING))?"
                       r" \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;\s*")


class DefError(Exception):
    """A DEF or LEF that the reader cannot read; the message names the file and line."""


def _without_gc(read):
    """Reading makes many small objects and no cycles; the collector's passes over them cost a
    third of the time, so it waits until the read is done."""
    def wrapped(*args, **kwargs):
        enabled = gc.isenabled()
        gc.disable()
        try:
            return read(*args, **kwargs)
        finally:
            if enabled:
                gc.enable()
    wrapped.__doc__ = read.__doc__
    return wrapped


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


class Entry:
    """One entry of a section: its first line's number and its text, from the start of that line
    (indentation included) to the newline after its ';'."""
    __slots__ = ("line", "text")

    def __init__(self, line, text):
        self.line = line
        self.text = text

    def name(self):
        return unescape(self.text.split(None, 2)[1])


class Section:
    __slots__ = ("name", "line", "start", "end", "entries")

    def __init__(self, name, line, start, end, entries):
        self.name = name
        self.line = line          # the header's line
        self.start = start        # offset of the header line
        self.end = end            # offset after the END line
        self.entries = entries


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "source", "attributes", "line")

    def __init__(self, name, master, status, x, y, orient, source, attributes, line):
        self.name = name
        self.master = master
        self.status = status      # PLACED, FIXED, COVER, UNPLACED, or None when not given
        self.x = x
        self.y = y
        self.orient = orient
        self.source = source
        self.attributes = attributes
        self.line = line

    @property
    def placed(self):
        return self.status in PLACEMENTS


class RoutePath:
    """One path of a net's wiring, which '+ ROUTED' (or FIXED, COVER, ...) or NEW starts.

    elements, in the file's order, each a tuple:
      ("P", x, y, ext, mask)               a point; '*' already replaced by the previous value
      ("V", name, orient, mask, do)        a via at the previous point; do is (nx, ny, sx, sy)
      ("R", dx1, dy1, dx2, dy2, mask)      a patch, relative to the previous point
      ("VIRTUAL", x, y)                    a virtual point (no wire from the previous point)
    width, shape and style are those of special wiring (None on regular nets but style)."""
    __slots__ = ("layer", "width", "shape", "style", "taper", "elements")

    def __init__(self, layer, width, shape, style, taper, elements):
        self.layer = layer
        self.width = width
        self.shape = shape
        self.style = style
        self.taper = taper
        self.elements = elements

    def key(self):
        return (self.layer, self.width, self.shape, self.style, self.taper, tuple(self.elements))

    def __eq__(self, other):
        return isinstance(other, RoutePath) and self.key() == other.key()

    def __hash__(self):
        return hash(self.key())

    def segments(self):
        """The wire segments as (x1, y1, x2, y2), between consecutive points. A point after a via
        would be on another layer, which the reader does not know: it fails."""
        out = []
        previous = None
        via = False
        for element in self.elements:
            kind = element[0]
            if kind == "P":
                if via:
                    raise DefError(f"path on {self.layer} goes on after a via, which is not read")
                if previous is not None:
                    out.append((previous[0], previous[1], element[1], element[2]))
                previous = (element[1], element[2])
            elif kind == "V":
                via = True
            elif kind == "VIRTUAL":
                previous = (element[1], element[2])
        return out


class Wiring:
    """One wiring statement of a net: its status and its paths."""
    __slots__ = ("status", "shield", "paths")

    def __init__(self, status, shield, paths):
        self.status = status      # ROUTED, FIXED, COVER, NOSHIELD (regular), SHIELD (special)
        self.shield = shield      # the shielded net of a special SHIELD wiring
        self.paths = paths

    def key(self):
        return (self.status, self.shield, tuple(path.key() for path in self.paths))

    def __eq__(self, other):
        return isinstance(other, Wiring) and self.key() == other.key()

    def __hash__(self):
        return hash(self.key())


class Net:
    """A regular or special net.

    pins         [(component, pin)], component '*' for every component, 'PIN' for a port
    attributes   {keyword: value} of the net (USE, SOURCE, WEIGHT, ...)
    wiring       [Wiring]
    shapes       special nets' '+ RECT' and '+ POLYGON': (kind, layer, points, mask, shape)
    head         the entry's text before its wiring (or before its ';' when it has none),
                 without trailing space
    wiring_text  the entry's text from its first wiring to its ';', stripped ('' for none)
    after_wiring attribute keywords that follow a wiring in the entry"""
    __slots__ = ("name", "special", "pins", "attributes", "wiring", "shapes", "head", "wiring_text",
                 "after_wiring", "line")

    def __init__(self, name, special, line):
        self.name = name
        self.special = special
        self.line = line
        self.pins = []
        self.attributes = {}
        self.wiring = []
        self.shapes = []
        self.head = ""
        self.wiring_text = ""
        self.after_wiring = []

    def paths(self):
        return [path for wiring in self.wiring for path in wiring.paths]

    def routes_key(self):
        return tuple(wiring.key() for wiring in self.wiring)


class Pin:
    """A port of the design: its net, direction, use, and ports, each a dict with 'shapes'
    [(kind, layer, points, extra)] and 'placement' (status, x, y, orient) or None."""
    __slots__ = ("name", "net", "special", "direction", "use", "attributes", "ports", "line")

    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.net = None
        self.special = False
        self.direction = None
        self.use = None
        self.attributes = {}
        self.ports = []


class Def:
    """A DEF file, split into header statements and sections; see the module's description."""

    @_without_gc
    def __init__(self, path):
        self.path = str(path)
        try:
            self.text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise DefError(f"{path}: cannot read the file ({error})") from None
        self.header = []          # (keyword, line, text) of every header statement
        self.sections = {}
        self.version = self.design = self.units = None
        self.die_points = []
        self.rows = []
        self.generated_by = None
        self._components = self._pins = self._nets = self._special_nets = None
        self._split()

    # Where and what

    def fail(self, line, message):
        raise DefError(f"{self.path}:{line}: {message}")

    @property
    def die(self):
        """The die area's bounding box (x1, y1, x2, y2)."""
        xs = [x for x, _ in self.die_points]
        ys = [y for _, y in self.die_points]
        return min(xs), min(ys), max(xs), max(ys)

    def row_boxes(self, sites):
        """Each ROW's box (x1, y1, x2, y2) in DEF units, from its site's size in microns
        ({site: (width, height)}), its site count and its step; a site missing from sites fails."""
        boxes = []
        for keyword, line, statement in self.header:
            if keyword != "ROW":
                continue
            match = ROW.fullmatch(statement)
            site = match.group(2)
            if site not in sites:
                self.fail(line, f"site {site} of row {match.group(1)} is in no LEF given")
            width, height = (round(size * self.units) for size in sites[site])
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)), int(match.group(4))
            count_x, count_y = (int(match.group(6)), int(match.group(7))) if match.group(6) else (1, 1)
            step_x, step_y = (int(match.group(8)), int(match.group(9))) if match.group(8) else (width, height)
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        return boxes

    def section(self, name):
        if name not in self.sections:
            raise DefError(f"{self.path}: no {name} section")
        return self.sections[name]

    # The file's structure

    def _split(self):
        text = self.text
        size = len(text)
        position = 0
        line = 1
        ended = False
        while position < size:
            newline = text.find("\n", position)
            stop = size if newline < 0 else newline + 1
            stripped = text[position:stop].strip()
            if not stripped or stripped.startswith("#"):
                if stripped.startswith("# generated-by:") and self.generated_by is None:
                    self.generated_by = stripped[len("# generated-by:"):].strip()
                position = stop
                line += 1
                continue
            if ended:
                self.fail(line, "text after END DESIGN")
            keyword = stripped.split(None, 1)[0]
            if stripped == "END DESIGN":
                ended = True
                position = stop
                line += 1
                continue
            header = SECTION_HEADER.fullmatch(stripped)
            if header or stripped == "PROPERTYDEFINITIONS":
                position, line = self._read_section(stripped, header, position, stop, line)
                continue
            # A header statement, which may run over lines to its ';'
            statement_line = line
            end = stop
            while not text[position:end].rstrip().endswith(";"):
                if end >= size:
                    self.fail(statement_line, f"statement '{stripped[:60]}' has no ';'")
                following = text.find("\n", end)
                end = size if following < 0 else following + 1
                line += 1
            statement = " ".join(text[position:end].split())
            self._read_header(keyword, statement, statement_line)
            position = end
            line += 1
        if not ended:
            self.fail(line, "no END DESIGN (the file is cut short)")
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS statement")

    def _read_header(self, keyword, statement, line):
        form = HEADER.get(keyword)
        if form is None:
            self.fail(line, f"statement '{statement[:60]}' is not read")
        match = form.fullmatch(statement)
        if not match:
            self.fail(line, f"{keyword} statement '{statement[:80]}' is not read")
        self.header.append((keyword, line, statement))
        if keyword == "VERSION":
            self.version = match.group(1)
        elif keyword == "DESIGN":
            self.design = match.group(1)
        elif keyword == "UNITS":
            self.units = int(match.group(1))
        elif keyword == "DIEAREA":
            values = [int(value) for value in re.findall(INTEGER, match.group(1))]
            self.die_points = list(zip(values[0::2], values[1::2]))
        elif keyword == "ROW":
            self.rows.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)),
                              match.group(5)))

    def _read_section(self, stripped, header, position, stop, line):
        text = self.text
        name = header.group(1) if header else "PROPERTYDEFINITIONS"
        if name in self.sections:
            self.fail(line, f"a second {name} section")
        marker = f"END {name}"
        # The END line: the first line after the header that is exactly the marker
        end = stop
        while True:
            found = text.find(marker, end)
            if found < 0:
                self.fail(line, f"{name} section has no {marker}")
            line_start = text.rfind("\n", 0, found) + 1
            line_end = text.find("\n", found)
            line_end = len(text) if line_end < 0 else line_end + 1
            if text[line_start:line_end].strip() == marker:
                break
            end = found + len(marker)
        body = text[stop:line_start]
        first = line + 1
        entries = []
        if name == "PROPERTYDEFINITIONS":
            for number, body_line in enumerate(body.splitlines(), first):
                if body_line.strip() and not body_line.rstrip().endswith(";"):
                    self.fail(number, "property definition has no ';'")
        else:
            # Entries start on a line whose first word is '-'; the header's newline comes first
            starts = [match.start() + 1 for match in ENTRY_START.finditer(text, stop - 1, line_start)]
            if text[stop:starts[0] if starts else line_start].strip():
                self.fail(first, f"{name}: text before the first entry is not read")
            starts.append(line_start)
            number = first
            for index in range(len(starts) - 1):
                chunk = text[starts[index]:starts[index + 1]]
                entries.append(Entry(number, chunk))
                if not chunk.rstrip().endswith(";"):
                    self.fail(number, f"{name} entry does not end with ';'")
                number += chunk.count("\n")
            count = int(header.group(2))
            if len(entries) != count:
                self.fail(line, f"{name} says {count} entries and holds {len(entries)}")
        end_line = line + 1 + body.count("\n")
        self.sections[name] = Section(name, line, position, line_end, entries)
        return line_end, end_line + 1

    # Entries read on first use

    @_without_gc
    def components(self):
        if self._components is None:
            section = self.sections.get("COMPONENTS")
            self._components = [self._component(entry) for entry in section.entries] if section else []
        return self._components

    @_without_gc
    def pins(self):
        if self._pins is None:
            section = self.sections.get("PINS")
            self._pins = [self._pin(entry) for entry in section.entries] if section else []
        return self._pins

    @_without_gc
    def nets(self):
        if self._nets is None:
            section = self.sections.get("NETS")
            self._nets = [self._net(entry, False) for entry in section.entries] if section else []
        return self._nets

    @_without_gc
    def special_nets(self):
        if self._special_nets is None:
            section = self.sections.get("SPECIALNETS")
            self._special_nets = [self._net(entry, True) for entry in section.entries] if section else []
        return self._special_nets

    def check(self):
        """Reads every entry that the reader knows, so that any line it cannot read fails."""
        self.components()
        self.pins()
        self.nets()
        self.special_nets()
        return self

    def rewrite(self, replacements):
        """The file's text with the named sections' entries replaced ({name: [entry text]}, each
        entry as Entry.text is) and their counts set again; every other byte as it was."""
        pieces = []
        position = 0
        for section in sorted(self.sections.values(), key=lambda section: section.start):
            if section.name not in replacements:
                continue
            entries = replacements[section.name]
            pieces.append(self.text[position:section.start])
            pieces.append(f"{section.name} {len(entries)} ;\n")
            pieces.extend(entries)
            pieces.append(f"END {section.name}\n")
            position = section.end
        missing = set(replacements) - set(self.sections)
        if missing:
            raise DefError(f"{self.path}: no {', '.join(sorted(missing))} section")
        pieces.append(self.text[position:])
        return "".join(pieces)

    def _entry_failed(self, entry, kind, error):
        """Fails on the line of the entry where the reader stopped."""
        line, text = _error_line(entry, error)
        self.fail(line, f"{kind} entry is not read ({_reason(error)}): '{_short(text)}'")

    # Components

    def _component(self, entry):
        match = COMPONENT.fullmatch(entry.text)
        if match:
            name, master, source, status, x, y, orient = match.groups()
            return Component(unescape(name), master, status, int(x), int(y), orient, source, {}, entry.line)
        return self._component_full(entry)

    def _component_full(self, entry):
        tokens = entry.text.split()
        try:
            if tokens[0] != "-" or tokens[-1] != ";" or len(tokens) < 4:
                raise ValueError("not '- name master ... ;'")
            component = Component(unescape(tokens[1]), tokens[2], None, None, None, None, None, {}, entry.line)
            i = 3
            while tokens[i] == "+":
                keyword = tokens[i + 1]
                i += 2
                if keyword in PLACEMENTS:
                    x, y, i = _point(tokens, i)
                    if tokens[i] not in ORIENTS:
                        raise ValueError(f"orientation {tokens[i]}")
                    component.status, component.x, component.y, component.orient = keyword, x, y, tokens[i]
                    i += 1
                elif keyword == "UNPLACED":
                    component.status = keyword
                elif keyword == "SOURCE":
                    if tokens[i] not in ("NETLIST", "DIST", "USER", "TIMING"):
                        raise ValueError(f"source {tokens[i]}")
                    component.source = tokens[i]
                    i += 1
                elif keyword in ("EEQMASTER", "REGION", "MASKSHIFT"):
                    component.attributes[keyword] = tokens[i]
                    i += 1
                elif keyword == "WEIGHT":
                    component.attributes[keyword] = int(tokens[i])
                    i += 1
                elif keyword == "HALO":
                    soft = tokens[i] == "SOFT"
                    i += soft
                    component.attributes[keyword] = (soft, *(int(value) for value in tokens[i:i + 4]))
                    i += 4
                elif keyword == "ROUTEHALO":
                    component.attributes[keyword] = (int(tokens[i]), tokens[i + 1], tokens[i + 2])
                    i += 3
                elif keyword == "PROPERTY":
                    values = []
                    while tokens[i] not in ("+", ";"):
                        if tokens[i].startswith('"') and not (len(tokens[i]) > 1 and tokens[i].endswith('"')):
                            raise ValueError("a property value with spaces")
                        values.append(tokens[i])
                        i += 1
                    if not values or len(values) % 2:
                        raise ValueError("property without name and value")
                    component.attributes.setdefault(keyword, []).extend(zip(values[0::2], values[1::2]))
                else:
                    raise ValueError(f"attribute + {keyword}")
            if i != len(tokens) - 1:
                raise ValueError(f"'{tokens[i]}'")
            return component
        except (IndexError, ValueError) as error:
            self._entry_failed(entry, "component", error)

    # Pins

    def _pin(self, entry):
        tokens = entry.text.split()
        try:
            if tokens[0] != "-" or tokens[-1] != ";":
                raise ValueError("not '- name ... ;'")
            pin = Pin(unescape(tokens[1]), entry.line)
            port = None
            i = 2
            while tokens[i] == "+":
                keyword = tokens[i + 1]
                i += 2
                if keyword == "NET":
                    pin.net = unescape(tokens[i])
                    i += 1
                elif keyword == "SPECIAL":
                    pin.special = True
                elif keyword == "DIRECTION":
                    if tokens[i] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                        raise ValueError(f"direction {tokens[i]}")
                    pin.direction = tokens[i]
                    i += 1
                elif keyword == "USE":
                    pin.use = tokens[i]
                    i += 1
                elif keyword in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                    pin.attributes[keyword] = tokens[i]
                    i += 1
                elif keyword == "PORT":
                    port = {"shapes": [], "placement": None}
                    pin.ports.append(port)
                elif keyword in ("LAYER", "POLYGON", "VIA"):
                    if port is None:
                        port = {"shapes": [], "placement": None}
                        pin.ports.append(port)
                    name = tokens[i]
                    i += 1
                    extra = []
                    while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        extra.append((tokens[i], int(tokens[i + 1])))
                        i += 2
                    points = []
                    while tokens[i] == "(":
                        x, y, i = _point(tokens, i)
                        points.append((x, y))
                    if (keyword == "LAYER" and len(points) != 2) or (keyword == "VIA" and len(points) != 1) \
                            or (keyword == "POLYGON" and len(points) < 3):
                        raise ValueError(f"+ {keyword} with {len(points)} points")
                    port["shapes"].append((keyword, name, points, extra))
                elif keyword in PLACEMENTS:
                    if port is None:
                        port = {"shapes": [], "placement": None}
                        pin.ports.append(port)
                    x, y, i = _point(tokens, i)
                    if tokens[i] not in ORIENTS:
                        raise ValueError(f"orientation {tokens[i]}")
                    port["placement"] = (keyword, x, y, tokens[i])
                    i += 1
                else:
                    raise ValueError(f"attribute + {keyword}")
            if i != len(tokens) - 1:
                raise ValueError(f"'{tokens[i]}'")
            return pin
        except (IndexError, ValueError) as error:
            self._entry_failed(entry, "pin", error)

    # Nets

    def _net(self, entry, special):
        text = entry.text
        tokens = text.split()
        kind = "special net" if special else "net"
        try:
            if tokens[0] != "-" or tokens[-1] != ";" or len(tokens) < 3:
                raise ValueError("not '- name ... ;'")
            net = Net(unescape(tokens[1]), special, entry.line)
            i = 2
            # Pins: ( component pin [+ SYNTHESIZED] ), or MUSTJOIN ( component pin )
            while tokens[i] in ("(", "MUSTJOIN"):
                if tokens[i] == "MUSTJOIN":
                    net.attributes["MUSTJOIN"] = True
                    i += 1
                if tokens[i] != "(" or tokens[i + 3] not in (")", "+"):
                    raise ValueError("pin is not '( component pin )'")
                net.pins.append((unescape(tokens[i + 1]), unescape(tokens[i + 2])))
                i += 3
                if tokens[i] == "+":
                    if tokens[i + 1] != "SYNTHESIZED":
                        raise ValueError(f"pin attribute + {tokens[i + 1]}")
                    i += 2
                if tokens[i] != ")":
                    raise ValueError("pin is not '( component pin )'")
                i += 1
            while tokens[i] == "+":
                keyword = tokens[i + 1]
                i += 2
                if keyword in (SPECIAL_WIRING if special else WIRING):
                    shield = None
                    if keyword == "SHIELD":
                        shield = unescape(tokens[i])
                        i += 1
                    paths, i = self._paths(tokens, i, special)
                    net.wiring.append(Wiring(keyword, shield, paths))
                    continue
                if net.wiring:
                    net.after_wiring.append(keyword)
                if keyword in ("USE", "SOURCE", "PATTERN", "NONDEFAULTRULE", "ORIGINAL", "SHIELDNET"):
                    net.attributes[keyword] = unescape(tokens[i])
                    i += 1
                elif keyword in ("WEIGHT", "ESTCAP", "FREQUENCY", "VOLTAGE"):
                    net.attributes[keyword] = float(tokens[i]) if "." in tokens[i] else int(tokens[i])
                    i += 1
                elif keyword == "FIXEDBUMP":
                    net.attributes[keyword] = True
                elif special and keyword in ("RECT", "POLYGON"):
                    mask = None
                    if tokens[i] == "+" and tokens[i + 1] == "MASK":
                        mask = int(tokens[i + 2])
                        i += 3
                    layer = tokens[i]
                    i += 1
                    points = []
                    while tokens[i] == "(":
                        x, y, i = _point(tokens, i)
                        points.append((x, y))
                    if (keyword == "RECT" and len(points) != 2) or len(points) < 2:
                        raise ValueError(f"+ {keyword} with {len(points)} points")
                    net.shapes.append((keyword, layer, points, mask, None))
                else:
                    raise ValueError(f"attribute + {keyword}")
            if i != len(tokens) - 1:
                raise ValueError(f"'{tokens[i]}'")
        except (IndexError, ValueError) as error:
            self._entry_failed(entry, kind, error)
        # The entry's text around its wiring, for scripts that write it again
        semicolon = text.rstrip().rfind(";")
        if net.wiring:
            start = _wiring_start(text, special)
            net.head = text[:start].rstrip()
            net.wiring_text = text[start:semicolon].strip()
        else:
            net.head = text[:semicolon].rstrip()
        return net

    def _paths(self, tokens, i, special):
        """The paths of one wiring from tokens[i] (its first layer) to the token after them."""
        paths = []
        while True:
            layer = tokens[i]
            i += 1
            width = shape = style = taper = None
            if special:
                width = int(tokens[i])
                i += 1
                while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE"):
                    if tokens[i + 1] == "SHAPE":
                        shape = tokens[i + 2]
                    else:
                        style = int(tokens[i + 2])
                    i += 3
            else:
                if tokens[i] == "TAPER":
                    taper = "TAPER"
                    i += 1
                elif tokens[i] == "TAPERRULE":
                    taper = ("TAPERRULE", tokens[i + 1])
                    i += 2
                if tokens[i] == "STYLE":
                    style = int(tokens[i + 1])
                    i += 2
            elements = []
            x = y = None
            mask = None
            while True:
                token = tokens[i]
                if token == "(":
                    text_x, text_y = tokens[i + 1], tokens[i + 2]
                    if tokens[i + 3] == ")":
                        ext = None
                        i += 4
                    elif tokens[i + 4] == ")":
                        ext = int(tokens[i + 3])
                        i += 5
                    else:
                        raise ValueError(f"point ( {text_x} {text_y} {tokens[i + 3]} ...")
                    if text_x == "*":
                        if x is None:
                            raise ValueError("a path's first point has '*'")
                    else:
                        x = int(text_x)
                    if text_y == "*":
                        if y is None:
                            raise ValueError("a path's first point has '*'")
                    else:
                        y = int(text_y)
                    elements.append(("P", x, y, ext, mask))
                    mask = None
                elif token in PATH_END:
                    break
                elif token == "MASK":
                    if mask is not None:
                        raise ValueError("two masks")
                    mask = int(tokens[i + 1])
                    i += 2
                elif token == "RECT":
                    if special or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                        raise ValueError("RECT is not 'RECT ( dx1 dy1 dx2 dy2 )'")
                    elements.append(("R", int(tokens[i + 2]), int(tokens[i + 3]), int(tokens[i + 4]),
                                     int(tokens[i + 5]), mask))
                    mask = None
                    i += 7
                elif token == "VIRTUAL":
                    if special or mask is not None:
                        raise ValueError("VIRTUAL here")
                    vx, vy, i = _point(tokens, i + 1)
                    elements.append(("VIRTUAL", vx, vy))
                else:
                    if token in (")", "DO", "BY", "STEP") or token[0] in "()":
                        raise ValueError(f"'{token}' in a path")
                    orient = do = None
                    i += 1
                    if tokens[i] in ORIENTS:
                        orient = tokens[i]
                        i += 1
                    if special and tokens[i] == "DO":
                        if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                            raise ValueError("via array is not 'DO n BY n STEP x y'")
                        do = (int(tokens[i + 1]), int(tokens[i + 3]), int(tokens[i + 5]), int(tokens[i + 6]))
                        i += 7
                    elements.append(("V", token, orient, mask, do))
                    mask = None
            if not elements or elements[0][0] != "P":
                raise ValueError(f"path on {layer} does not start with a point")
            if mask is not None:
                raise ValueError("a mask of nothing")
            paths.append(RoutePath(layer, width, shape, style, taper, elements))
            if tokens[i] != "NEW":
                return paths, i
            i += 1


WIRING_START = {
    False: re.compile(r"(?:^|\s)\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s"),
    True: re.compile(r"(?:^|\s)\+\s+(?:ROUTED|FIXED|COVER|SHIELD)\s"),
}


def _wiring_start(text, special):
    match = WIRING_START[special].search(text)
    return text.index("+", match.start())


def _point(tokens, i):
    """( x y ) at tokens[i]: x, y and the index after it."""
    if tokens[i] != "(" or tokens[i + 3] != ")":
        raise ValueError(f"point is not '( x y )' at '{' '.join(tokens[i:i + 4])}'")
    return int(tokens[i + 1]), int(tokens[i + 2]), i + 4


def _error_line(entry, error):
    """The line number and text of the entry's line that holds the token where the reader
    stopped: the innermost reading frame's token index 'i', mapped onto the entry's lines. The
    index is taken from the traceback so that reading pays nothing for it."""
    index = None
    trace = error.__traceback__
    while trace is not None:
        names = trace.tb_frame.f_locals
        if "tokens" in names and isinstance(names.get("i"), int):
            index = names["i"]
        trace = trace.tb_next
    lines = entry.text.rstrip("\n").split("\n")
    if index is not None:
        seen = 0
        for offset, text in enumerate(lines):
            seen += len(text.split())
            if index < seen:
                return entry.line + offset, text
    last = len(lines) - 1 if index is not None else 0
    return entry.line + last, lines[last]


def _reason(error):
    if isinstance(error, IndexError):
        return "it ends too early"
    return str(error)


def _short(text):
    text = " ".join(text.split())
    return text if len(text) <= 160 else text[:157] + "..."


def read_def(path, check=False):
    """The DEF at path; with check, every entry read at once."""
    definition = Def(path)
    return definition.check() if check else definition


# LEF macros

class Macro:
    __slots__ = ("name", "cls", "width", "height", "pins", "lef", "line")

    def __init__(self, name, lef, line):
        self.name = name
        self.lef = lef
        self.line = line
        self.cls = None           # e.g. "CORE", "CORE WELLTAP", "BLOCK"
        self.width = self.height = None   # microns
        self.pins = {}            # pin name: (DIRECTION, USE), None where the LEF gives none

    def size(self, units):
        """Width and height in DEF units."""
        return round(self.width * units), round(self.height * units)


@_without_gc
def read_lef_macros(paths):
    """Every MACRO of the LEFs by name, with its CLASS, SIZE and its pins' DIRECTION and USE. A
    macro defined again must be the same; a macro without SIZE, an unclosed macro or pin, and an
    unread SIZE, CLASS, DIRECTION or USE fail."""
    macros = {}
    for lef in paths:
        try:
            lines = Path(lef).read_text(errors="replace").splitlines()
        except OSError as error:
            raise DefError(f"{lef}: cannot read the file ({error})") from None
        macro = None
        skip_to = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if skip_to is not None:
                if words == skip_to:
                    skip_to = None
                continue
            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif words[0] in ("DIRECTION", "USE"):
                    if len(words) < 3 or words[-1] != ";":
                        raise DefError(f"{lef}:{number}: {words[0]} of pin {pin} of {macro.name} is not read")
                    value = " ".join(words[1:-1])
                    direction, use = macro.pins[pin]
                    macro.pins[pin] = (value, use) if words[0] == "DIRECTION" else (direction, value)
                elif words[0] == "PORT":
                    skip_to = ["END"]
                continue
            if macro is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        raise DefError(f"{lef}:{number}: MACRO line is not read")
                    macro = Macro(words[1], lef, number)
                continue
            if words == ["END", macro.name]:
                if macro.width is None:
                    raise DefError(f"{lef}:{macro.line}: macro {macro.name} has no SIZE")
                known = macros.get(macro.name)
                if known and (known.cls, known.width, known.height, known.pins) \
                        != (macro.cls, macro.width, macro.height, macro.pins):
                    raise DefError(f"{lef}:{macro.line}: macro {macro.name} differs from {known.lef}")
                macros.setdefault(macro.name, macro)
                macro = None
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro.pins[pin] = (None, None)
            elif words[0] == "OBS":
                skip_to = ["END"]
            elif words[0] == "CLASS":
                if words[-1] != ";" or len(words) < 3:
                    raise DefError(f"{lef}:{number}: CLASS of {macro.name} is not read")
                macro.cls = " ".join(words[1:-1])
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise DefError(f"{lef}:{number}: SIZE of {macro.name} is not read")
                try:
                    macro.width, macro.height = float(words[1]), float(words[3])
                except ValueError:
                    raise DefError(f"{lef}:{number}: SIZE of {macro.name} is not read") from None
            elif words[0] == "MACRO":
                raise DefError(f"{lef}:{number}: MACRO {words[1:]} inside macro {macro.name}")
        if pin is not None:
            raise DefError(f"{lef}: pin {pin} of macro {macro.name} has no END")
        if macro is not None:
            raise DefError(f"{lef}:{macro.line}: macro {macro.name} has no END")
        if skip_to is not None:
            raise DefError(f"{lef}: a PORT or OBS block has no {' '.join(skip_to)}")
    return macros


def read_lef_sites(paths):
    """Every SITE defined in the LEFs, {name: (width, height)} in microns. A site defined again
    must be the same; a site without SIZE, an unclosed site and an unread SIZE fail."""
    sites = {}
    for lef in paths:
        try:
            lines = Path(lef).read_text(errors="replace").splitlines()
        except OSError as error:
            raise DefError(f"{lef}: cannot read the file ({error})") from None
        macro = None
        site = size = None
        start = 0
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if macro is not None:
                if words == ["END", macro]:
                    macro = None
                continue
            if site is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2:
                    site, size, start = words[1], None, number
                continue
            if words == ["END", site]:
                if size is None:
                    raise DefError(f"{lef}:{start}: site {site} has no SIZE")
                if sites.setdefault(site, size) != size:
                    raise DefError(f"{lef}:{start}: site {site} differs from an earlier LEF's")
                site = None
            elif words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    raise DefError(f"{lef}:{number}: SIZE of site {site} is not read")
                try:
                    size = float(words[1]), float(words[3])
                except ValueError:
                    raise DefError(f"{lef}:{number}: SIZE of site {site} is not read") from None
        if site is not None:
            raise DefError(f"{lef}:{start}: site {site} has no END")
        if macro is not None:
            raise DefError(f"{lef}: macro {macro} has no END")
    return sites


def extent(component, macros, units):
    """The component's box (x1, y1, x2, y2) from its location and its master's size."""
    macro = macros.get(component.master)
    if macro is None:
        raise DefError(f"no LEF macro for {component.master} (component {component.name})")
    width, height = macro.size(units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height
