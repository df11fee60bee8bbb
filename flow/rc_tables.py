"""Tab-separated tables of the layout reports, as the RC fit, correlation and margins read them."""

import csv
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
