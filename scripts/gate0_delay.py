#!/usr/bin/env python3
"""Gate 0's delay after grp_start at the partition's pin.

Builds the partition's own bench (tb/rcmc_partition_tb.sv) with the kit's SRAM
models and the probe scripts/gate0_delay_probe.sv, runs its two tests, and
compares every count of clock edges from the edge that samples grp_start at the
pin to the edge at which gate 0 is issued with the figure that the Interface
chapter (Timing of a partition) gives. A run that does not build, does not end
with BENCH PASS, or measures no group start fails.
"""
import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

from window_latency import ROOT, SCRIPTS, SRAM_MODELS, patched_copy, report, run, stop, failures

# the Interface chapter's figure, in core cycles
EXPECTED = 11
# each test and the group starts that it makes, at least
TESTS = {"+test=grp_len": 2, "+test=clear_preload": 1}
JOBS = 2

MEASURE = re.compile(r"^GATE0 start edge (\d+) issue edge (\d+) cycles (\d+)$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="gate 0's delay after grp_start at the partition's pin")
    parser.add_argument("--design", required=True, help="the partition's design description, whose RTL is read")
    parser.add_argument("--rtl-patch", type=Path, help="patch applied to a copy of the design's RTL")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    config = ROOT / arguments.design
    if not config.is_file():
        stop("design", f"{arguments.design} missing")
    files = json.loads(config.read_text()).get("files")
    if not files:
        stop("design", f"{arguments.design} lists no files")
    if arguments.rtl_patch:
        files = patched_copy(files, arguments.rtl_patch, work)
    sources = SRAM_MODELS + [SCRIPTS / "sg13g2_slgcp_1.v"] + [ROOT / name for name in files] \
        + [ROOT / "tb" / "rcmc_tb_pkg.sv", ROOT / "tb" / "rcmc_partition_tb.sv", SCRIPTS / "gate0_delay_probe.sv"]
    for path in sources:
        if not Path(path).is_file():
            stop("sources", f"{path} missing")
    print(f"gate 0 delay of {arguments.design}" + (f" with {arguments.rtl_patch}" if arguments.rtl_patch else ""),
          flush=True)

    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(JOBS), "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "--Mdir", str(build), "--top-module", "gate0_delay_top", "-o", "bench"]
    command += [str(path) for path in sources]
    start = time.monotonic()
    if error := run(command, work / "build.log", 3600):
        stop("build", f"verilator: {error}, see {work / 'build.log'}")
    report("build", f"verilator, {time.monotonic() - start:.0f} s", True)

    counts = []
    for plusarg, starts in TESTS.items():
        log = work / f"run.{plusarg.lstrip('+').replace('=', '_')}.log"
        error = run([str(build / "bench"), plusarg], log, 600)
        text = log.read_text(errors="replace")
        measured = [int(match.group(3)) for match in MEASURE.finditer(text)]
        counts += measured
        if error:
            verdict = f"{error}, see {log}"
        elif "BENCH PASS" not in text:
            verdict = f"no BENCH PASS, see {log}"
        elif len(measured) < starts:
            verdict = f"{len(measured)} group starts measured, {starts} expected, see {log}"
        elif any(count != EXPECTED for count in measured):
            verdict = f"expected {EXPECTED}"
        else:
            verdict = None
        report(plusarg.lstrip("+"), f"cycles {measured}" + (f", {verdict}" if verdict else ""), verdict is None)

    passed = not failures and bool(counts) and all(count == EXPECTED for count in counts)
    report("gate 0 delay", f"{sorted(set(counts)) or 'none'} cycles over {len(counts)} group starts, "
                           f"expected {EXPECTED}", passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
