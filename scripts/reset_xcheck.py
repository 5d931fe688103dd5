#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import netlist

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist")]
CONTROL_OUTPUTS = ["in_ready", "out_valid", "out_last", "out_link", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                   "s_axi_bvalid", "s_axi_rvalid", "jtag_tdo", "scan_out"]

# outputs added by a later release, each connected in the bench under its define
EXTRA_OUTPUTS = {"jtag_tdo_en": "TDO_ENABLE"}

# Icarus notes every specify path of the kit's cell models that it can't time; the simulation has no delays anyway
NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")

failures = []


def report(target, value, passed):
    print(f"{target:24}  {value:44}  {'PASS' if passed else 'FAIL'}", flush=True)
    if not passed:
        failures.append(target)


def stop(target, reason):
    report(target, reason, False)
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def design_files(config):
    return [ROOT / name for name in json.loads((ROOT / config).read_text())["files"]]


def verilog_of(path, design, work):
    if path.suffix != ".odb":
        return path
    verilog = work / f"{design}.v"
    if error := netlist.from_database(path, verilog, work / f"{design}.log"):
        stop(f"netlist {path}", error)
    return verilog


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the top level's control outputs")
    parser.add_argument("--rtl", type=Path, nargs="+", help="RTL files; default: those of --design")
    parser.add_argument("--design", default="design.json", help="design description whose RTL is read; default: design.json")
    parser.add_argument("--extra-outputs", nargs="+", choices=sorted(EXTRA_OUTPUTS), default=[],
                        help="control outputs of a later release, checked with the others")
    parser.add_argument("--netlist", type=Path, help="the top's netlist (.v, or .odb to write one) in place of its RTL")
    parser.add_argument("--partition", type=Path, help="the partition's netlist; default: its RTL")
    parser.add_argument("--work", type=Path, help="scratch folder")
    arguments = parser.parse_args()

    name = "netlist" if arguments.netlist else "rtl"
    work = (arguments.work or ROOT / "build" / "checks" / "reset_xcheck" / name).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if arguments.netlist:
        for path in (arguments.netlist, arguments.partition):
            if path and not path.is_file():
                stop("netlist", f"{path} missing")
        sources = [verilog_of(arguments.netlist.resolve(), "beryl_rcmc", work)]
        if arguments.partition:
            sources.append(verilog_of(arguments.partition.resolve(), "rcmc_partition", work))
        else:
            sources += design_files("designs/rcmc_partition.json")
        sources += CELL_MODELS
        print(f"reset check of the netlist {arguments.netlist}, partition "
              f"{arguments.partition or 'as RTL'}", flush=True)
    else:
        sources = arguments.rtl or design_files(arguments.design)
        sources += [path for path in CELL_MODELS if path not in sources]
        print(f"reset check of the RTL ({len(sources)} files)", flush=True)
    sources += SRAM_MODELS
    for path in sources:
        if not Path(path).is_file():
            stop("sources", f"{path} missing")

    # compile
    image = work / "reset_xcheck.vvp"
    log = work / "compile.log"
    outputs = CONTROL_OUTPUTS + arguments.extra_outputs
    defines = [f"-D{EXTRA_OUTPUTS[name]}" for name in arguments.extra_outputs]
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", *defines, "-s", "reset_xcheck_tb", "-o",
               str(image), str(ROOT / "scripts" / "reset_xcheck_tb.sv")] + [str(path) for path in sources]
    error = run(command, log, 1800)
    messages = [line for line in log.read_text().splitlines() if not NOISE.search(line)]
    if error:
        for line in messages[:10]:
            print(f"  {line}")
        stop("compile", f"iverilog: {error}, see {log}")

    # simulate
    log = work / "simulation.log"
    if error := run(["vvp", "-n", str(image)], log, 1800):
        stop("simulation", f"vvp: {error}, see {log}")
    samples = {}
    done = False
    for line in log.read_text().splitlines():
        if line == "DONE":
            done = True
        elif line.startswith("SAMPLE"):
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"[0-9.]+", fields[2]) or not re.fullmatch(r"[01xzXZ]+", fields[4]):
                stop("simulation", f"unreadable line '{line}'")
            _, phase, time, output, value = fields
            samples.setdefault(output, []).append((phase, float(time), value.lower()))
    if not done:
        stop("simulation", f"did not reach its end, see {log}")

    for output in outputs:
        seen = samples.get(output)
        if not seen:
            report(output, "never sampled", False)
            continue
        unknown = [(phase, time, value) for phase, time, value in seen if re.search(r"[xz]", value)]
        if unknown:
            phase, time, value = unknown[0]
            state = "Z" if "z" in value and "x" not in value else "X"
            where = "in reset" if phase == "reset" else "after release"
            width = len(value)
            bits = {width - 1 - i for _, _, sample in unknown for i, level in enumerate(sample) if level in "xz"}
            detail = f" bits {bit_ranges(bits)}" if width > 1 else ""
            report(output, f"{state}{detail} {where} at {time:g} ns, {len(unknown)} of {len(seen)} samples", False)
        else:
            levels = {phase: sorted({int(value, 2) for when, _, value in seen if when == phase}) for phase in ("reset", "run")}
            summary = ", ".join(f"{phase} {'/'.join(f'{level:x}' for level in found)}" for phase, found in levels.items())
            report(output, f"known ({summary})", True)

    report("reset check", f"{len(outputs) - len(failures)} of {len(outputs)} outputs known", not failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
