#!/usr/bin/env python3
"""Writes a copy of OpenRCX extraction rules with the wire resistance of one metal scaled.

Extraction is linear in each layer's resistance per micron, so the difference between a net's
extraction with one layer's resistance doubled and its extraction with the rules as they are is
that layer's share of each resistor. The copy is written outside the repository, at run time."""

import argparse
import sys
from pathlib import Path


def scale_rules(text, metal, factor):
    """Scales the last value of each data line of 'Metal METAL RESOVER N' tables."""
    lines, scaled, inside = [], 0, False
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3:
            inside = fields[1] == str(metal) and fields[2] == "RESOVER"
        elif fields[:1] == ["END"]:
            lines.append(line)
            continue
        elif inside and len(fields) == 4 and fields[0] != "DIST":
            try:
                values = [float(field) for field in fields]
            except ValueError:
                raise SystemExit(f"rc_probe_rules: unparsed line in metal {metal}'s resistance: {line}")
            fields[3] = f"{values[3] * factor:.6g}"
            line = " ".join(fields)
            scaled += 1
        lines.append(line)
    return "\n".join(lines) + "\n", scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules", help="the kit's extraction rules")
    parser.add_argument("metal", type=int, help="metal number in the rules (1 is li1 on this kit)")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    args = parser.parse_args()
    text, scaled = scale_rules(Path(args.rules).read_text(), args.metal, args.factor)
    if scaled == 0:
        print(f"rc_probe_rules: FAIL no resistance values of metal {args.metal} in {args.rules}")
        return 1
    Path(args.output).write_text(text)
    print(f"rc_probe_rules: {scaled} resistance values of metal {args.metal} times {args.factor} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
