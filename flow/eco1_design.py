#!/usr/bin/env python3
"""Writes a design file of the patched copy, with its paths from the project's root. The RTL and
the bench may each come from the copy or from the project, for the benches' cross runs."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the design.json whose keys are kept")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--rtl", choices=["copy", "project"], default="copy")
    parser.add_argument("--bench", choices=["copy", "project"], default="copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.source).read_text())
    prefix = args.prefix.rstrip("/")

    def moved(path, where):
        target = f"{prefix}/{path}" if where == "copy" else path
        if not Path(target).exists():
            raise SystemExit(f"eco1_design: {target} is missing")
        return target

    design["files"] = [moved(path, args.rtl) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.bench) for path in bench["files"]]
    bench["data"] = [moved(path, args.bench) for path in bench["data"]]
    if args.bench == "copy":
        bench["plusargs"] = [f"{plusargs} +cases={prefix}/tests/cases" for plusargs in bench["plusargs"]]
        design["model"] = moved(design["model"], "copy")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco1_design: {args.out}, RTL of the {args.rtl}, bench of the {args.bench}")


if __name__ == "__main__":
    main()
