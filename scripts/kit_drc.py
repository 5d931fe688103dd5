"""The kit's main DRC deck on a layout, in KLayout's tiling mode.

This stands in for sign-off's drc at the top, whose decks read the flat top
and need more memory than the machine has (signoff/pending, beryl_rcmc:drc).
It runs the IHP SG13G2 kit's ihp-sg13g2.drc as the kit ships it, with
run_mode=tiling (500 um tiles with 30 um borders, the deck's own setting),
and reads the report database that it writes. It passes only when KLayout
ends without error, the report exists and parses, and it holds no marker.

Usage: kit_drc.py --gds FILE --top CELL --work DIR [--threads N] [--make-bad]
--make-bad first writes, into DIR, a small layout with two Metal1 shapes
0.10 um apart (the kit's Metal1 spacing is 0.18 um) and checks that instead;
that run must fail.
"""

import argparse
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                    "ihp-sg13g2.drc")


def report(target, value, passed):
    print(f"{target:<34}  {value:<56}  {'PASS' if passed else 'FAIL'}")
    return passed


def make_bad(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    metal1 = layout.layer(8, 0)
    cell.shapes(metal1).insert(db.Box(0, 0, 1000, 5000))
    cell.shapes(metal1).insert(db.Box(1100, 0, 2100, 5000))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--make-bad", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    gds = args.gds
    if args.make_bad:
        gds = os.path.join(args.work, "bad.gds")
        make_bad(gds, args.top)
    if not gds or not os.path.isfile(gds):
        report("kit drc input", f"{gds} missing", False)
        return 1
    if not os.path.isfile(DECK):
        report("kit drc deck", f"{DECK} missing", False)
        return 1
    lyrdb = os.path.join(args.work, "main.lyrdb")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={args.top}",
               "-rd", "run_mode=tiling", "-rd", f"threads={args.threads}", "-rd", f"report={os.path.abspath(lyrdb)}",
               "-rd", f"log={os.path.abspath(os.path.join(args.work, 'main.log'))}"]
    with open(os.path.join(args.work, "klayout.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    ok = report("kit drc run", f"klayout exited with {result.returncode}", result.returncode == 0)
    if not os.path.isfile(lyrdb):
        report("kit drc report", f"{lyrdb} missing", False)
        return 1
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except ElementTree.ParseError as error:
        report("kit drc report", f"not parsed: {error}", False)
        return 1
    items = root.find("items")
    if items is None:
        report("kit drc report", "no <items> section", False)
        return 1
    counts = collections.Counter()
    for item in items.findall("item"):
        category = item.findtext("category", default="?").strip("'")
        counts[category] += 1
    for category, count in sorted(counts.items()):
        print(f"  {category:<32}  {count} markers")
    ok &= report("kit drc markers", f"{sum(counts.values())} in {len(counts)} rules", not counts)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
