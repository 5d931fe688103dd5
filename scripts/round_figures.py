# Figures of a level's routed databases, one row per round: antenna diodes
# (cells whose master is an sg13g2_antenna*), routed signal wire in um, and the
# nets that check_antennas finds over the kit's limit. Run in openroad -python:
#   openroad -python -exit scripts/round_figures.py LABEL=DB.odb [LABEL=DB.odb ...]
# Setup and hold per round are in each round's log (FLW-0941 and FLW-0950
# lines); this script reads no timing.
import re
import sys
import tempfile
import time

import openroad

rows = []
for argument in sys.argv[1:]:
    label, _, path = argument.partition("=")
    if not path:
        sys.exit(f"{argument}: expected LABEL=DB.odb")
    start = time.time()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    diodes = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_antenna"))
    wire = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        routed = net.getWire()
        if routed:
            wire += routed.getLength()
    with tempfile.NamedTemporaryFile(suffix=".rpt") as report:
        result = design.evalTclString(f"check_antennas -report_file {report.name}")
        text = open(report.name).read()
    if not re.fullmatch(r"\d+", str(result).strip()):
        sys.exit(f"{label}: check_antennas returned {result!r}, not a count of nets")
    rows.append((label, diodes, wire / dbu, int(str(result).strip())))
    print(f"{label}: read in {time.time() - start:.0f} s", flush=True)

print("round\tdiodes\twire_um\tantenna_nets")
for label, diodes, wire, nets in rows:
    print(f"{label}\t{diodes}\t{wire:.1f}\t{nets}")
