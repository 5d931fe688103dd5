#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="design description of an ECO's patched copy of the sources")
    parser.add_argument("--design", type=Path, required=True, help="the frozen design's design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--sdc", nargs="*", default=[], help="the ECO's constraints, read after the frozen design's")
    parser.add_argument("--plusargs", nargs="*", default=[], help="bench runs that the ECO's testbench adds, after the frozen design's")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    prefix = arguments.copy.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    design["flow"]["sdc"] = design["flow"]["sdc"] + arguments.sdc
    for plusarg in arguments.plusargs:
        if plusarg in design["bench"]["plusargs"]:
            raise SystemExit(f"eco_design: {plusarg} is already a bench run")
        design["bench"]["plusargs"].append(plusarg)
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} missing from the patched copy")
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
