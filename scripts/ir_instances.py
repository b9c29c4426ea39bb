#!/usr/bin/env python3
# usage: scripts/ir_instances.py TOP_RUN PARTITION_RUN --out TABLE.txt [--instance NAME ...]
import argparse
import csv
import json
import pathlib
import re
import sys

SUPPLY_V = 0.70
RAILS = ("VDD", "VSS")
INSTANCES = ("u_subcarrier_0", "u_subcarrier_1", "u_subcarrier_2", "u_subcarrier_3")
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")


class RunError(Exception):
    pass


# workload, design and power of a sign-off run, from its report
def run_summary(run):
    path = pathlib.Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
        design = report["top"]
        power_mw = float(report["figures"]["power_mw"])
        items = report["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"{path}: no design, power_mw or power check ({error})")
    workload = None
    for item in items:
        found = re.search(r"on the run (\S+?),", item.get("text", ""))
        if item.get("name") == "total" and found:
            workload = found.group(1)
    if workload is None:
        raise RunError(f"{path}: the power check names no workload")
    return {"run": str(run), "design": design, "workload": workload, "power_mw": power_mw}


# Every row is one supply pin of an instance. A hardened block's pins are
# reported under the block instance's own name, so exact names are matched
# (u_subcarrier_0_clock_buffer is a top cell, not a pin of u_subcarrier_0).
def read_voltages(run, rail):
    path = pathlib.Path(run) / "ir" / f"{rail}.voltage.csv"
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or any(column not in header for column in COLUMNS):
                raise RunError(f"{path}: header {header} lacks one of {', '.join(COLUMNS)}")
            index = [header.index(column) for column in COLUMNS]
            for number, fields in enumerate(reader, start=2):
                try:
                    name, terminal, x, y, volts = (fields[i] for i in index)
                    x, y, volts = float(x), float(y), float(volts)
                except (IndexError, ValueError):
                    raise RunError(f"{path}:{number}: unparsed line {','.join(fields)!r}")
                if terminal != rail:
                    raise RunError(f"{path}:{number}: terminal {terminal} on the {rail} file")
                if not 0.0 <= volts <= SUPPLY_V:
                    raise RunError(f"{path}:{number}: {volts} V lies outside 0 to {SUPPLY_V} V")
                drop_mv = 1000.0 * (SUPPLY_V - volts if rail == "VDD" else volts)
                rows.append((name, x, y, drop_mv))
    except OSError as error:
        raise RunError(f"{path}: {error.strerror}")
    if not rows:
        raise RunError(f"{path}: no pin rows")
    return rows


def instance_drop(rows, instance, path):
    drops = [drop for name, _, _, drop in rows if name.replace("\\", "") == instance]
    if not drops:
        raise RunError(f"{path}: no supply pin of {instance}")
    return max(drops), len(drops)


def build_table(top_run, partition_run, instances):
    top = run_summary(top_run)
    partition = run_summary(partition_run)
    if top["workload"] != partition["workload"]:
        raise RunError(f"the top ran {top['workload']} and the partition {partition['workload']}")
    top_rows = {rail: read_voltages(top_run, rail) for rail in RAILS}
    partition_drops = {rail: max(drop for _, _, _, drop in read_voltages(partition_run, rail)) for rail in RAILS}
    results = []
    for instance in instances:
        for rail in RAILS:
            path = pathlib.Path(top_run) / "ir" / f"{rail}.voltage.csv"
            top_drop, nodes = instance_drop(top_rows[rail], instance, path)
            partition_drop = partition_drops[rail]
            total = top_drop + partition_drop
            total_pct = 100.0 * total / (1000.0 * SUPPLY_V)
            scaled_pct = POWER_SCALE * total_pct
            results.append((instance, rail, nodes, top_drop, partition_drop, total, total_pct, scaled_pct,
                             "pass" if scaled_pct <= LIMIT_PCT else "MISS"))
    return top, partition, results


def describe(label, run):
    return f"{label:<15}{run['run']} ({run['design']}, {run['workload']}, {run['power_mw']:.2f} mW)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_run")
    parser.add_argument("partition_run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", action="append", dest="instances")
    arguments = parser.parse_args()
    instances = arguments.instances or list(INSTANCES)

    lines = [f"static IR drop per instance and rail: top drop at the instance's supply pins plus the "
             f"partition's worst drop, held to {LIMIT_PCT:g}% of {SUPPLY_V:.2f} V at {POWER_SCALE:g} times "
             f"the run's power",
             "written by scripts/ir_instances.py"]
    try:
        top, partition, results = build_table(arguments.top_run, arguments.partition_run, instances)
    except RunError as error:
        lines.append(f"FAIL: {error}")
        status = 2
    else:
        lines += [describe("top run", top), describe("partition run", partition), ""]
        lines.append(f"{'instance':<16}{'rail':<6}{'nodes':>6}{'top mV':>8}{'partition mV':>14}{'sum mV':>9}"
                     f"{'sum %':>8}{'at ' + format(POWER_SCALE, 'g') + 'x %':>11}  verdict")
        for instance, rail, nodes, top_drop, partition_drop, total, total_pct, scaled_pct, verdict in results:
            lines.append(f"{instance:<16}{rail:<6}{nodes:>6}{top_drop:>8.2f}{partition_drop:>14.2f}{total:>9.2f}"
                         f"{total_pct:>8.3f}{scaled_pct:>11.3f}  {verdict}")
        misses = sum(1 for result in results if result[-1] != "pass")
        worst = max(result[7] for result in results)
        lines.append("")
        if misses:
            lines.append(f"FAIL: {misses} of {len(results)} over {LIMIT_PCT:g}%, worst {worst:.3f}%")
            status = 1
        else:
            lines.append(f"PASS: {len(results)} of {len(results)} within {LIMIT_PCT:g}%, worst {worst:.3f}%")
            status = 0

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
