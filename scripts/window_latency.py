#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist")]

# the specification's bound on window read to output port, in core cycles
LIMIT = 12
JOBS = 2

FIGURE = re.compile(r"^FIGURE window_latency_cycles (\d+)$", re.MULTILINE)
SUMMARY = re.compile(r"^window read to port: worst (\d+) cycles over (\d+) gates", re.MULTILINE)
BENCH_FAIL = re.compile(r"BENCH FAIL.*")
OVER_LIMIT = re.compile(r"(\d+) cycles, limit \d+")

failures = []


def report(target, value, passed):
    print(f"{target:24}  {value:72}  {'PASS' if passed else 'FAIL'}", flush=True)
    if not passed:
        failures.append(target)


def stop(target, reason):
    report(target, reason, False)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


# The patch names its files from the folder that holds rtl/, as the ECO patches do.
def patched_copy(files, patch, work):
    roots = set()
    for name in files:
        parts = Path(name).parts
        if "rtl" not in parts:
            stop("rtl patch", f"{name} lies outside an rtl folder")
        roots.add(Path(*parts[:parts.index("rtl")]))
    if len(roots) != 1:
        stop("rtl patch", f"the design's files lie under {len(roots)} rtl folders")
    source = ROOT / roots.pop()
    copy = work / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    if error := run(["patch", "-s", "-p1", "-i", str(patch.resolve())], work / "patch.log", 60, cwd=copy):
        stop("rtl patch", f"{patch}: {error}, see {work / 'patch.log'}")
    return [copy / (ROOT / name).relative_to(source) for name in files]


def measure(bench, plusarg, period, seconds, work):
    name = " ".join(argument.lstrip("+") for argument in plusarg.split())
    log = work / f"run.{re.sub(r'[^A-Za-z0-9_.-]', '_', name)}.log"
    start = time.monotonic()
    error = run([str(bench), *plusarg.split(), f"+period_ns={period}"], log, seconds)
    elapsed = time.monotonic() - start
    text = log.read_text(errors="replace")
    figure = FIGURE.search(text)
    summary = SUMMARY.search(text)
    failed = BENCH_FAIL.search(text)
    worst = int(figure.group(1)) if figure else None
    gates = int(summary.group(2)) if summary else None

    # the bench stops at the first gate over its limit, so that gate's figure is a lower bound
    stopped = False
    if failed and (over := OVER_LIMIT.search(failed.group(0))):
        worst = int(over.group(1))
        stopped = True

    if error:
        verdict = f"{error}, see {log}"
    elif failed:
        verdict = failed.group(0)
    elif not figure:
        verdict = f"no FIGURE window_latency_cycles line, see {log}"
    elif not summary:
        verdict = f"no gate count, see {log}"
    elif "BENCH PASS" not in text:
        verdict = f"no BENCH PASS, see {log}"
    elif worst > LIMIT:
        verdict = f"worst {worst} cycles, limit {LIMIT}"
    else:
        verdict = None
    return name, worst, stopped, gates, elapsed, verdict


def main():
    parser = argparse.ArgumentParser(description="window read to output port latency, measured by the top's bench "
                                                 "built with its probe")
    parser.add_argument("--design", required=True, help="design description (design.json) whose RTL and bench are read")
    parser.add_argument("--rtl-patch", type=Path, help="patch applied to a copy of the design's RTL")
    parser.add_argument("--runs", nargs="+", help="bench runs (plusargs) to make; default: every run of the design")
    parser.add_argument("--skip", nargs="*", default=[], help="bench runs left out, each with no input stream")
    parser.add_argument("--work", type=Path, help="scratch folder")
    arguments = parser.parse_args()

    work = (arguments.work or ROOT / "build" / "checks" / "window_latency").resolve()
    work.mkdir(parents=True, exist_ok=True)
    config = ROOT / arguments.design
    if not config.is_file():
        stop("design", f"{arguments.design} missing")
    design = json.loads(config.read_text())
    bench = design.get("bench", {})
    for key in ("top", "files", "plusargs", "seconds"):
        if key not in bench:
            stop("design", f"{arguments.design} has no bench {key}")
    for skipped in arguments.skip:
        if skipped not in bench["plusargs"]:
            stop("design", f"{skipped}, to be left out, is not a bench run of {arguments.design}")
    plusargs = [plusarg for plusarg in arguments.runs or bench["plusargs"] if plusarg not in arguments.skip]
    if not plusargs:
        stop("design", f"{arguments.design} lists no bench runs")
    for plusarg in plusargs:
        if plusarg not in bench["plusargs"]:
            stop("design", f"{plusarg} is not a bench run of {arguments.design}")
    clock = next((clock for clock in design.get("clocks", []) if clock["port"] == "clk"), None)
    if clock is None:
        stop("design", f"{arguments.design} has no clock clk")

    files = design["files"]
    if arguments.rtl_patch:
        files = patched_copy(files, arguments.rtl_patch, work)
    sources = SRAM_MODELS + [SCRIPTS / "sg13g2_slgcp_1.v"] + [ROOT / name for name in files] \
        + [ROOT / name for name in bench["files"]]
    for path in sources:
        if not Path(path).is_file():
            stop("sources", f"{path} missing")
    print(f"window latency of {arguments.design}" + (f" with {arguments.rtl_patch}" if arguments.rtl_patch else "")
          + f", {len(plusargs)} bench runs", flush=True)

    # build
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(JOBS), "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", "-DWINDOW_LATENCY_PROBE", "--Mdir", str(build), "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    command += [str(path) for path in sources]
    start = time.monotonic()
    if error := run(command, work / "build.log", 3600):
        stop("build", f"verilator: {error}, see {work / 'build.log'}")
    report("build", f"verilator, {time.monotonic() - start:.0f} s", True)

    # runs, each as its own process
    seconds = bench["seconds"]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(lambda plusarg: measure(build / "bench", plusarg, clock["period_ns"], seconds, work),
                                plusargs))
    for name, worst, stopped, gates, elapsed, verdict in results:
        if stopped:
            figures = f"stopped at {worst}"
        else:
            figures = f"worst {'none' if worst is None else worst}, {'no' if gates is None else gates} gates"
        report(name, f"{figures}, {elapsed:.1f} s" + (f", {verdict}" if verdict else ""), verdict is None)

    measured = [worst for _, worst, _, _, _, _ in results if worst is not None]
    worst = max(measured) if measured else None
    bound = " or more" if any(stopped for _, _, stopped, _, _, _ in results) else ""
    gates = sum(gates for _, _, _, gates, _, _ in results if gates is not None)
    passed = not failures and worst is not None and worst <= LIMIT
    runs = sum(verdict is None for *_, verdict in results)
    report("window latency", f"worst {'none' if worst is None else worst}{bound} cycles, {runs} of {len(results)} runs "
                             f"passed, {gates} gates, limit {LIMIT}", passed)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
