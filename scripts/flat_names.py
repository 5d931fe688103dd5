"""Rename the top's escaped names that hold a '/' for the flat timing check.

Sign-off writes the top's netlist and SPEF from its database, where the
flattened names of the strip (u_strip0/tbl_rdata[32]$_DFF_P_ and the like)
hold a '/'. OpenSTA's Verilog reader keeps such a name escaped, its SPEF
reader does not, and the two then do not match: every such net and instance
pin stays without parasitics, about 39,000 SPEF lines a corner at the top.
This script writes copies of both files in which each '/' inside an escaped
Verilog identifier and inside a SPEF name-map entry becomes SLASH_MARK, the
same on both sides, so that the names match again.
"""

import argparse
import re
import sys

SLASH_MARK = "__slash__"


def rename_netlist(text):
    # an escaped identifier runs from a backslash to the next white space
    return re.sub(r"\\(\S+)", lambda m: "\\" + m.group(1).replace("/", SLASH_MARK), text)


def rename_spef(text):
    lines = text.split("\n")
    in_map = False
    renamed = 0
    for index, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map and (line.startswith("*PORTS") or line.startswith("*D_NET") or line.startswith("*POWER_NETS")
                       or line.startswith("*GROUND_NETS")):
            in_map = False
        if in_map and line.startswith("*") and " " in line:
            key, name = line.split(" ", 1)
            if "/" in name:
                lines[index] = key + " " + name.replace("/", SLASH_MARK)
                renamed += 1
    if "*NAME_MAP" not in text:
        raise SystemExit("flat_names: no *NAME_MAP in the SPEF")
    return "\n".join(lines), renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs=2, metavar=("IN", "OUT"), required=True)
    parser.add_argument("--spef", nargs=2, metavar=("IN", "OUT"), action="append", default=[])
    args = parser.parse_args()
    with open(args.netlist[0]) as source:
        netlist = source.read()
    if SLASH_MARK in netlist:
        raise SystemExit(f"flat_names: {args.netlist[0]} already holds {SLASH_MARK}")
    with open(args.netlist[1], "w") as target:
        target.write(rename_netlist(netlist))
    for source_path, target_path in args.spef:
        with open(source_path) as source:
            spef, renamed = rename_spef(source.read())
        with open(target_path, "w") as target:
            target.write(spef)
        print(f"flat_names: {renamed} names with '/' renamed in {source_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
