"""Tab-separated tables of the layout reports, as the RC fit, correlation and margins read them."""

import csv
import textwrap
from pathlib import Path


class InputError(Exception):
    pass


def read_tsv(path, columns):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            raise InputError(f"{path}: expected the columns {' '.join(columns)}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise InputError(f"{path}:{number}: wrong number of fields")
    return rows


def read_net_delays(path):
    """Net -> (wire delay in ns, clock net or not, pins). Antenna diodes are no part of the pins,
    since the router adds them to nets that are otherwise unchanged."""
    delays = {}
    for number, row in enumerate(read_tsv(path, ["net", "wire_delay_ns", "clock", "driver", "loads"]), 2):
        try:
            delay = float(row["wire_delay_ns"])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed delay '{row['wire_delay_ns']}'") from None
        if row["clock"] not in ("0", "1"):
            raise InputError(f"{path}:{number}: unparsed clock flag '{row['clock']}'")
        loads = frozenset(pin for pin in row["loads"].split() if not pin.endswith("/DIODE"))
        delays[row["net"]] = (delay, row["clock"] == "1", (row["driver"], loads))
    return delays


def pairs(text, what):
    """'A=x B=y' -> {A: x, B: y}."""
    result = {}
    for item in text.split():
        key, equals, value = item.partition("=")
        if not equals or not key or not value or key in result:
            raise InputError(f"{what}: unparsed item '{item}' in '{text}'")
        result[key] = value
    if not result:
        raise InputError(f"{what}: empty")
    return result


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def rst_title(text):
    rule = "=" * len(text)
    return [rule, text, rule, ""]


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), width=96, break_long_words=False, break_on_hyphens=False) + [""]
