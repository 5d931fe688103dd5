#!/usr/bin/env python3
"""Memory BIST fail flags, each seen at MBIST_STATUS.

Builds the top's bench with the kit's SRAM models beneath a wrapper beside
scripts/bist_fault_inject.sv, and runs the bench's test=bist once with no
fault and once for each SRAM with bit 0 of its data output stuck at 1 during
BIST. The run without a fault must pass. Each run with a fault must stop at its
first MBIST_STATUS check with done, fail (bit 2) and that SRAM's flag (bit 3 + K)
added to what the bench expected, and no other flag: the Interface chapter's
MBIST_STATUS table. A run that does not build, does not show its fault applied,
or ends otherwise fails.
"""
import argparse
import json
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from window_latency import ROOT, SCRIPTS, SRAM_MODELS, patched_copy, report, run, stop, failures

SRAMS = ["u_param_store.u_param_a", "u_param_store.u_param_b"] + [
    f"u_part{p}.{s}" for p in range(4) for s in ("u_bank0", "u_bank1", "u_coef", "u_sincos")]
DONE = 0x1
FAIL = 0x4
FLAG_BASE = 3
JOBS = 4

STATUS = re.compile(r"^BENCH FAIL .*MBIST_STATUS ([0-9a-fA-F]+), expected ([0-9a-fA-F]+)$", re.MULTILINE)
APPLIED = re.compile(r"^BIST FAULT (\d+) ", re.MULTILINE)


def bench_run(bench, fault, period, seconds, work):
    name = "no fault" if fault is None else f"fault {fault} {SRAMS[fault]}"
    log = work / ("run.none.log" if fault is None else f"run.{fault}.log")
    arguments = [str(bench), "+test=bist", f"+period_ns={period}"] + ([] if fault is None else [f"+fault={fault}"])
    error = run(arguments, log, seconds)
    text = log.read_text(errors="replace")
    status = STATUS.search(text)
    applied = [int(match.group(1)) for match in APPLIED.finditer(text)]
    if fault is None:
        if error:
            return name, f"{error}, see {log}"
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            return name, f"no BENCH PASS, see {log}"
        return name, None
    if applied != [fault]:
        return name, f"fault applied {applied}, expected [{fault}], see {log}"
    if not status:
        if "BENCH PASS" in text:
            return name, "bench passed: the fault was not reported"
        return name, f"{error or 'no MBIST_STATUS mismatch'}, see {log}"
    seen, expected = int(status.group(1), 16), int(status.group(2), 16)
    want = expected | DONE | FAIL | (1 << (FLAG_BASE + fault))
    if seen != want:
        return name, f"MBIST_STATUS {seen:06x}, expected {want:06x}"
    return name, None


def main():
    parser = argparse.ArgumentParser(description="memory BIST fail flags under injected SRAM faults")
    parser.add_argument("--design", required=True, help="design description (design.json) whose RTL and bench are read")
    parser.add_argument("--rtl-patch", type=Path, help="patch applied to a copy of the design's RTL")
    parser.add_argument("--faults", type=int, nargs="+", help=f"SRAMs to fault, 0 to {len(SRAMS) - 1}; default: all")
    parser.add_argument("--work", type=Path, required=True, help="scratch folder")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    config = ROOT / arguments.design
    if not config.is_file():
        stop("design", f"{arguments.design} missing")
    design = json.loads(config.read_text())
    bench = design.get("bench", {})
    for key in ("top", "files", "plusargs", "seconds"):
        if key not in bench:
            stop("design", f"{arguments.design} has no bench {key}")
    if "+test=bist" not in bench["plusargs"]:
        stop("design", f"{arguments.design} has no bench run +test=bist")
    clock = next((clock for clock in design.get("clocks", []) if clock["port"] == "clk"), None)
    if clock is None:
        stop("design", f"{arguments.design} has no clock clk")
    faults = arguments.faults if arguments.faults is not None else list(range(len(SRAMS)))
    if not faults or any(fault not in range(len(SRAMS)) for fault in faults):
        stop("faults", f"{faults}: each must lie in 0 to {len(SRAMS) - 1}")

    files = design["files"]
    if arguments.rtl_patch:
        files = patched_copy(files, arguments.rtl_patch, work)
    sources = SRAM_MODELS + [SCRIPTS / "sg13g2_slgcp_1.v"] + [ROOT / name for name in files] \
        + [ROOT / name for name in bench["files"]] + [SCRIPTS / "bist_fault_inject.sv"]
    for path in sources:
        if not Path(path).is_file():
            stop("sources", f"{path} missing")
    print(f"BIST fail flags of {arguments.design}" + (f" with {arguments.rtl_patch}" if arguments.rtl_patch else "")
          + f", {len(faults)} faults", flush=True)

    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(JOBS), "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "--Mdir", str(build), "--top-module", "bist_fault_top", "-o", "bench"]
    command += [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    command += [str(path) for path in sources]
    start = time.monotonic()
    if error := run(command, work / "build.log", 3600):
        stop("build", f"verilator: {error}, see {work / 'build.log'}")
    report("build", f"verilator, {time.monotonic() - start:.0f} s", True)

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(lambda fault: bench_run(build / "bench", fault, clock["period_ns"], bench["seconds"],
                                                        work), [None] + faults))
    for name, verdict in results:
        report(name, verdict or ("passed" if name == "no fault" else "reported"), verdict is None)
    passed = not failures
    report("BIST fail flags", f"{sum(verdict is None for _, verdict in results[1:])} of {len(faults)} faults reported "
                              f"with their own flag, {time.monotonic() - start:.0f} s", passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
