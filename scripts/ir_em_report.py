#!/usr/bin/env python3
import argparse
import csv
import filecmp
import json
import re
import sys
from pathlib import Path

# The specification's grid limits, which apply at 1.25 times the activity's power.
POWER_SCALE = 1.25
DROP_LIMIT_PCT = 2.0
DENSITY_LIMIT = 0.70
SUPPLY = 1.2
NETS = ("VDD", "VSS")

failures = []


def fail(message):
    print(f"FAIL: {message}", flush=True)
    failures.append(message)


def power_mw(folder):
    path = folder / "report.json"
    try:
        return float(json.loads(path.read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power_mw in {path}: {error}")
        return None


# the sum of an instances table's total power, in mW
def table_mw(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, None)
            if not header or header[0] != "instance" or header[-1] != "total_w":
                fail(f"{path} does not start with the columns instance, ..., total_w")
                return None
            return sum(float(row[-1]) for row in reader) * 1e3
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path}: {error}")
        return None


# worst drop of a rail from a NET.voltage.csv, and the worst at instances matching a prefix
def drops(path, net, prefix=None):
    worst = None
    at_prefix = None
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} does not start with the expected columns")
                return None, None
            for row in reader:
                volts = float(row[5])
                drop = (SUPPLY - volts if net == "VDD" else volts) * 1e3
                worst = drop if worst is None else max(worst, drop)
                if prefix and row[0].startswith(prefix):
                    at_prefix = drop if at_prefix is None else max(at_prefix, drop)
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path}: {error}")
        return None, None
    if worst is None:
        fail(f"{path} holds no node")
    return worst, at_prefix


# the worst ratio per activity, net and layer from current_density.py's report
def densities(path):
    found = {}
    pattern = re.compile(r"^(workload|bist) (VDD|VSS) (\S+)\s{2,}([0-9.]+) of limit, (.*?)\s{2,}(PASS|FAIL)$")
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
        return found
    for line in lines:
        match = pattern.match(line)
        if match:
            activity, net, layer, ratio, place, _ = match.groups()
            found[activity, net, layer] = (float(ratio) * DENSITY_LIMIT, place)
        elif not re.match(r"^(currents at |(workload|bist) (VDD|VSS) shapes\s|current density\s)", line):
            fail(f"{path.name}: unparsed line: {line.strip()}")
    if not any(line.startswith("current density") for line in lines):
        fail(f"{path.name}: the report did not finish")
    for line in lines:
        if re.match(r"^(workload|bist) (VDD|VSS) shapes\s.*FAIL$", line):
            fail(f"{path.name}: {line.split('  ')[0]} has segments on no shape")
    return found


def main():
    parser = argparse.ArgumentParser(description="the grid's drop and current density at 1.25 times each activity's power")
    parser.add_argument("--partition-odb", type=Path, required=True)
    parser.add_argument("--top-odb", type=Path, required=True)
    parser.add_argument("--partition-workload", type=Path, required=True, help="sign-off's output of the partition")
    parser.add_argument("--partition-bist", type=Path, required=True, help="sign-off's power and ir run of the partition under BIST")
    parser.add_argument("--top-workload", type=Path, required=True)
    parser.add_argument("--top-bist", type=Path, required=True)
    parser.add_argument("--top-runs", type=Path, required=True, help="ACTIVITY_with and ACTIVITY_without folders of the top's own runs")
    parser.add_argument("--density", action="append", default=[], help="LEVEL=current_density.py report")
    arguments = parser.parse_args()

    # every sign-off run must have read the released database
    runs = {("rcmc_partition", "workload"): arguments.partition_workload, ("rcmc_partition", "bist"): arguments.partition_bist,
            ("beryl_rcmc", "workload"): arguments.top_workload, ("beryl_rcmc", "bist"): arguments.top_bist}
    for (level, activity), folder in runs.items():
        release = arguments.partition_odb if level == "rcmc_partition" else arguments.top_odb
        read = folder / "layout" / "final.odb"
        if not read.is_file() or not filecmp.cmp(read, release, shallow=False):
            fail(f"{level} {activity}: {read} is not the released {release}")

    # Sign-off's power of the top counts each partition at its own run's
    # power, while its instances table lists the partitions at 0 W, so the
    # top's own cells are the table's sum and the whole is that plus four
    # partitions.
    print(f"Power at the typical corner, and the scale of {POWER_SCALE}")
    print()
    print(f"{'activity':10} {'partition mW':>13} {'top cells mW':>13} {'top, sign-off mW':>17} {'whole mW':>9} {'scaled mW':>10}")
    power = {}
    for activity in ("workload", "bist"):
        partition = power_mw(runs["rcmc_partition", activity])
        signoff_top = power_mw(runs["beryl_rcmc", activity])
        cells = table_mw(runs["beryl_rcmc", activity] / "power" / "instances.tsv")
        power[activity] = (partition, signoff_top, cells)
        if None not in (partition, signoff_top, cells):
            whole = 4 * partition + cells
            print(f"{activity:10} {partition:13.2f} {cells:13.2f} {signoff_top:17.2f} {whole:9.2f} {whole * POWER_SCALE:10.2f}")
    print()

    # Drop at 1.25 times the power. The top's figure is its own run with the
    # partitions drawing, scaled up where that run reads less than sign-off's
    # on the same load. Where sign-off's power of the top holds the
    # partitions (over 1% above its own cells), its run is compared with the
    # own run with the partitions drawing in the workload, where both count
    # them at the workload's power, and that factor serves both activities;
    # otherwise with the own run without them, activity by activity.
    partitions_in_signoff = None
    if None not in power["workload"]:
        partitions_in_signoff = power["workload"][1] > 1.01 * power["workload"][2]
    calibration = {}
    for net in NETS:
        signoff_top, _ = drops(runs["beryl_rcmc", "workload"] / "ir" / f"{net}.voltage.csv", net)
        with_blocks, _ = drops(arguments.top_runs / "workload_with" / f"{net}.voltage.csv", net)
        if partitions_in_signoff and None not in (signoff_top, with_blocks):
            calibration[net] = max(1.0, signoff_top / with_blocks)
    if partitions_in_signoff is None:
        fail("no power of the top's sign-off run, so its drop can't be compared")
    else:
        print("Sign-off's top counts the partitions' power: " + ("yes, factors from the workload run with them" if partitions_in_signoff
                                                                  else "no, factors from the runs without them"))
        print()
    print(f"Static drop at {POWER_SCALE} times the power, mV (% of {SUPPLY} V)")
    print()
    print(f"{'activity':10} {'rail':5} {'partition':>16} {'top, sign-off':>16} {'top, own run':>14} {'top, at blocks':>15} "
          f"{'factor':>7} {'top':>16} {'sum':>16}  verdict")
    for activity in ("workload", "bist"):
        for net in NETS:
            partition, _ = drops(runs["rcmc_partition", activity] / "ir" / f"{net}.voltage.csv", net)
            signoff_top, _ = drops(runs["beryl_rcmc", activity] / "ir" / f"{net}.voltage.csv", net)
            with_blocks, at_blocks = drops(arguments.top_runs / f"{activity}_with" / f"{net}.voltage.csv", net, "u_part")
            without, _ = drops(arguments.top_runs / f"{activity}_without" / f"{net}.voltage.csv", net)
            if None in (partition, signoff_top, with_blocks, without) or at_blocks is None:
                fail(f"{activity} {net}: a drop is missing")
                continue
            if partitions_in_signoff:
                if net not in calibration:
                    fail(f"{activity} {net}: no workload drop to compare with sign-off's")
                    continue
                factor = calibration[net]
            else:
                factor = max(1.0, signoff_top / without)
            top = with_blocks * factor * POWER_SCALE
            part = partition * POWER_SCALE
            total = top + part
            passed = total <= DROP_LIMIT_PCT / 100 * SUPPLY * 1e3
            if not passed:
                fail(f"{activity} {net}: {total:.2f} mV over {DROP_LIMIT_PCT}%")

            def cell(value):
                return f"{value:.2f} ({value / SUPPLY / 10:.2f}%)"
            print(f"{activity:10} {net:5} {cell(part):>16} {cell(signoff_top * POWER_SCALE):>16} "
                  f"{with_blocks * POWER_SCALE:14.2f} {at_blocks * factor * POWER_SCALE:15.2f} {factor:7.2f} {cell(top):>16} "
                  f"{cell(total):>16}  {'PASS' if passed else 'FAIL'}")
    print()

    print(f"Current density at {POWER_SCALE} times the power, as a share of DCCURRENTDENSITY (limit {DENSITY_LIMIT})")
    print()
    print(f"{'level':15} {'activity':10} {'rail':5} {'layer':10} {'share':>6}  {'worst segment or via array':58} verdict")
    reports = dict(given.split("=", 1) for given in arguments.density)
    for level in ("rcmc_partition", "beryl_rcmc"):
        if level not in reports:
            fail(f"no current density report of {level}")
            continue
        found = densities(Path(reports[level]))
        for activity in ("workload", "bist"):
            for net in NETS:
                layers = [key for key in found if key[:2] == (activity, net)]
                if not layers:
                    fail(f"{level} {activity} {net}: no layer in the current density report")
                for key in layers:
                    share, place = found[key]
                    passed = share < DENSITY_LIMIT
                    if not passed:
                        fail(f"{level} {activity} {net} {key[2]}: {share:.3f} of the limit")
                    print(f"{level:15} {activity:10} {net:5} {key[2]:10} {share:6.3f}  {place:58} {'PASS' if passed else 'FAIL'}")
    print()
    print(f"ir-em: {len(failures)} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
