#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import netlist

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist")]
PARTITIONS = 4
CHAINS = 8

# flops left off the chains on purpose, by level and name pattern, with the reason
OFF_CHAIN = [
    ("beryl_rcmc", "TAP", r"u_test\.u_tap\..+",
     "clocked by TCK, which the tester holds still during scan, and kept off the chains by the specification"),
]

# cycles shifted past the longest possible chain, so that every match is checked over this many bits
MARGIN = 128

failures = []


def report(target, value, passed):
    print(f"{target:32}  {value:44}  {'PASS' if passed else 'FAIL'}", flush=True)
    if not passed:
        failures.append(target)


def stop(target, reason):
    report(target, reason, False)
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except FileNotFoundError:
            return f"{command[0]} not found"
    return None if result.returncode == 0 else f"exit code {result.returncode}, see {log}"


# cells with a flip-flop in the kit's Liberty; latches and clock gates are not among them
def flop_cells():
    cells = re.split(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", LIBERTY.read_text())
    return {name for name, body in zip(cells[1::2], cells[2::2]) if re.search(r"\bff\s*\(", body)}


def verilog_of(path, design, work):
    if path.suffix != ".odb":
        return path
    verilog = work / f"{design}.v"
    if error := netlist.from_database(path, verilog, work / f"{design}.log"):
        stop(f"netlist {path}", error)
    return verilog


def chains(level, linked):
    if level == "rcmc_partition":
        return [(i, i) for i in range(CHAINS)]
    found = [(8 + i, 32 + i) for i in range(CHAINS)]
    if linked:
        found += [(i, 8 * p + i) for p in range(PARTITIONS) for i in range(CHAINS)]
    return found


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.aliases = {}
        self.flops = {}
        for module in modules.values():
            self.index(module)

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].ports
        if cell in self.cells:
            return self.cells[cell].ports
        return {}

    def index(self, module):
        drivers = {}
        alias = {}
        for target, source in module.assigns:
            alias[target] = source
        for instance in module.instances:
            ports = self.directions(instance.cell)
            for pin, bits in instance.pins.items():
                if ports.get(pin) != "output":
                    continue
                names = self.modules[instance.cell].bits(pin) if instance.cell in self.modules else [pin]
                for port_bit, net in zip(names, bits):
                    drivers[net] = (instance, port_bit)
        self.drivers[module.name] = drivers
        self.aliases[module.name] = alias
        self.flops[module.name] = [instance for instance in module.instances if "SCD" in self.directions(instance.cell)]

    # walk back from a net to an input port; returns (input bit, flops passed, inversions) or raises with the break
    def trace(self, module, net):
        drivers = self.drivers[module.name]
        alias = self.aliases[module.name]
        inputs = set(module.port_bits("input"))
        flops = []
        inversions = 0
        for _ in range(10 ** 6):
            while net in alias:
                net = alias[net]
            if net in inputs:
                return net, flops, inversions
            if net not in drivers:
                raise LookupError(f"{net} in {module.name} has no driver")
            instance, pin = drivers[net]
            cell = instance.cell
            if cell in self.modules:
                block = self.modules[cell]
                inner, block_flops, block_inversions = self.trace(block, pin)
                flops += block_flops
                inversions += block_inversions
                index = block.bits(inner.split("[")[0]).index(inner)
                net = instance.pins[inner.split("[")[0]][index]
            elif "SCD" in self.directions(cell):
                if pin not in ("Q", "Q_N"):
                    raise LookupError(f"{net} is driven by {instance.name} ({cell}) pin {pin}")
                inversions += pin == "Q_N"
                flops.append(instance)
                net = instance.pins["SCD"][0]
            elif re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
                net = instance.pins["A"][0]
            elif re.fullmatch(r"sg13g2_and2_\d+", cell) and instance.name.startswith("scan_out_gate"):
                # the gate that holds scan_out low outside scan mode
                net = instance.pins["A"][0]
            elif re.fullmatch(r"sg13g2_inv_\d+", cell):
                inversions += 1
                net = instance.pins["A"][0]
            else:
                raise LookupError(f"{net} is driven by {instance.name} ({cell})")
        raise LookupError(f"loop through {net}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level's netlist")
    parser.add_argument("--level", choices=("rcmc_partition", "beryl_rcmc"), required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="the level's netlist (.v, or .odb to write one)")
    parser.add_argument("--partition", type=Path, help="the partition's netlist, linked into the top")
    parser.add_argument("--work", type=Path, help="scratch folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--off-chain", nargs=3, action="append", default=[], metavar=("LABEL", "PATTERN", "REASON"),
                        help="a further entry for the level's flops left off the chains")
    arguments = parser.parse_args()

    work = (arguments.work or ROOT / "build" / "checks" / "scan_shift" / arguments.level).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan shift of {arguments.level} from {arguments.netlist}"
          + (f", partition {arguments.partition}" if arguments.partition else ""), flush=True)

    sources = {arguments.level: arguments.netlist}
    if arguments.level == "beryl_rcmc":
        if not arguments.partition:
            stop("partition netlist", "not given; the top can't be simulated without it")
        sources["rcmc_partition"] = arguments.partition
    for path in sources.values():
        if not path.is_file():
            stop(f"netlist {path}", "missing")
    sources = [verilog_of(path.resolve(), design, work) for design, path in sources.items()]

    # cell models: the kit's Liberty, and the clock gate that yosys leaves out
    cells = work / "cells.v"
    error = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
                work / "cells.log", 300)
    if error:
        stop("cell models", error)

    try:
        modules = netlist.read(sources)
        cell_ports = netlist.read([cells, SCRIPTS / "sg13g2_slgcp_1.v"], ports_only=True)
    except netlist.ParseError as error:
        stop("netlist", str(error))
    if arguments.level not in modules:
        stop("netlist", f"no module {arguments.level}")
    if arguments.level == "beryl_rcmc" and "rcmc_partition" not in modules:
        stop("netlist", "no module rcmc_partition in the partition's netlist")

    # chains traced from their scan outputs
    tracer = Tracer(modules, cell_ports)
    top = modules[arguments.level]
    expected = chains(arguments.level, arguments.level == "beryl_rcmc")
    traced = {}
    for scan_in, scan_out in expected:
        try:
            source, flops, inversions = tracer.trace(top, f"scan_out[{scan_out}]")
            if source != f"scan_in[{scan_in}]":
                traced[scan_out] = f"starts at {source}"
            elif inversions % 2:
                traced[scan_out] = "inverts"
            else:
                traced[scan_out] = flops
        except LookupError as error:
            traced[scan_out] = f"broken: {error}"
    registers = flop_cells()
    for name in sorted({arguments.level, "rcmc_partition"} & modules.keys()):
        flops = {id(flop) for flop in tracer.flops[name]}
        on_chains = set()
        for scan_in, scan_out in expected:
            if isinstance(traced[scan_out], list):
                on_chains |= {id(flop) for flop in traced[scan_out]} & flops
        report(f"{name} flops on a chain", f"{len(on_chains)} of {len(flops)}", flops and on_chains == flops)

        # flops off the chains, scan or plain, each matched by an entry
        entries = [entry for entry in OFF_CHAIN if entry[0] == name]
        if name == arguments.level:
            entries += [(name, *entry) for entry in arguments.off_chain]
        matched = {label: 0 for _, label, _, _ in entries}
        unmatched = 0
        off_chains = sorted((instance for instance in modules[name].instances
                             if instance.cell in registers and id(instance) not in on_chains),
                            key=lambda instance: instance.name)
        for instance in off_chains:
            label = next((label for _, label, pattern, _ in entries if re.fullmatch(pattern, instance.name)), None)
            if label:
                matched[label] += 1
            else:
                unmatched += 1
            report(f"{name} off chain {instance.name}", f"{instance.cell}, {label or 'no entry'}", label is not None)
        for _, label, pattern, reason in entries:
            report(f"{name} off-chain entry {label}", f"{matched[label]} flops, {reason}", matched[label] > 0)
        report(f"{name} flops off the chains", f"{len(off_chains)}, {unmatched} without an entry", unmatched == 0)

    # shift simulation
    longest = max(len(flops) for flops in tracer.flops.values())
    cycles = longest + MARGIN
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--Mdir", str(build),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "-DFUNCTIONAL", "--top-module", "scan_shift_tb"]
    if arguments.level == "beryl_rcmc":
        command.append("-DTOP_LEVEL")
    command += [str(path) for path in [SCRIPTS / "scan_shift_tb.sv", cells, SCRIPTS / "sg13g2_slgcp_1.v"] + SRAM_MODELS + sources]
    error = run(command, work / "verilator.log", 3600)
    if error:
        stop("simulation build", error)
    log = work / "shift.log"
    error = run([str(build / "Vscan_shift_tb"), f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"],
                log, 600)
    if error:
        stop("simulation", error)
    applied = []
    seen = []
    for line in log.read_text().splitlines():
        if line.startswith("SHIFT"):
            fields = line.split()
            if len(fields) != 4 or not all(re.fullmatch(r"[0-9a-fA-F]+", field) for field in fields[2:]):
                stop("simulation", f"unreadable line '{line}'")
            applied.append(int(fields[2], 16))
            seen.append(int(fields[3], 16))
    if len(applied) != cycles:
        stop("simulation", f"{len(applied)} of {cycles} cycles in {log}")
    print(f"{cycles} shift cycles simulated, {longest} scan flops in the largest netlist", flush=True)

    for scan_in, scan_out in expected:
        sent = [(word >> scan_in) & 1 for word in applied]
        received = [(word >> scan_out) & 1 for word in seen]
        length = next((delay for delay in range(cycles - MARGIN + 1)
                       if received[delay:] == sent[:cycles - delay]), None)
        structure = traced[scan_out]
        target = f"scan_in[{scan_in}] -> scan_out[{scan_out}]"
        if length is None:
            detail = "pattern never seen" if isinstance(structure, list) else structure
            report(target, f"length none, {detail}"[:120], False)
        elif not isinstance(structure, list):
            report(target, f"length {length}, {structure}"[:120], False)
        elif length != len(structure):
            report(target, f"length {length}, {len(structure)} flops traced", False)
        else:
            report(target, f"length {length}", length > 0)

    passed = len(expected) - sum(target.startswith("scan_in") for target in failures)
    report("scan shift", f"{passed} of {len(expected)} chains", not failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
