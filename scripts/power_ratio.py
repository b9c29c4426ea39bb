#!/usr/bin/env python3
# usage: scripts/power_ratio.py VIRUS_RUN SUSTAINED_RUN [--partition VIRUS_RUN SUSTAINED_RUN] --out RATIO.txt
import argparse
import json
import pathlib
import re
import sys

COPIES = 4


class RunError(Exception):
    pass


def run_summary(run):
    path = pathlib.Path(run) / "report.json"
    try:
        report = json.loads(path.read_text())
        design = report["top"]
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        macro_mw = float(figures["macro_power_mw"])
        check = report["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"{path}: no design, power_mw, macro_power_mw or power check ({error})")
    workload = None
    for item in check.get("items", []):
        found = re.search(r"on the run (\S+?),", item.get("text", ""))
        if item.get("name") == "total" and found:
            workload = found.group(1)
    if workload is None:
        raise RunError(f"{path}: the power check names no workload")

    # power that the top counted for each copy of a hardened block
    blocks = {}
    for note in check.get("notes", []):
        found = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if found:
            blocks[found.group(1)] = float(found.group(2))
    return {"run": str(run), "design": design, "workload": workload, "power_mw": power_mw,
            "macro_mw": macro_mw, "cells_mw": power_mw - macro_mw, "blocks": blocks}


def pair(virus_run, sustained_run):
    virus = run_summary(virus_run)
    sustained = run_summary(sustained_run)
    if virus["design"] != sustained["design"]:
        raise RunError(f"the runs are of {virus['design']} and {sustained['design']}")
    if "virus" not in virus["workload"] or "virus" in sustained["workload"]:
        raise RunError(f"{virus['run']} ran {virus['workload']} and {sustained['run']} ran {sustained['workload']}, "
                       "not the virus and the sustained workload")
    if virus["workload"] == sustained["workload"]:
        raise RunError(f"both runs are {virus['workload']}, so there is no ratio to take")
    return virus, sustained


# The top's report counts each partition copy at its own run's power, rounded
# to 10 uW, so the partition runs given must be those that the top read. A
# top run that names no such power took the partition's as macro_mw, and its
# macro power then holds the copies and the same other macros as the run
# that names it.
def check_partition(top, partition, other_macros_mw):
    name = partition["design"]
    if name in top["blocks"]:
        counted = top["blocks"][name]
    elif other_macros_mw is not None:
        counted = (top["macro_mw"] - other_macros_mw) / COPIES
    else:
        raise RunError(f"{top['run']}: the power check does not say what each {name} counts with")
    # The virus run's copies are rounded to 10 uW, and the sustained run's
    # are derived through that figure, so one rounding step is allowed.
    if abs(counted - partition["power_mw"]) > 0.012:
        raise RunError(f"{top['run']} counts each {name} at {counted:.2f} mW, "
                       f"{partition['run']} gives {partition['power_mw']:.2f} mW")
    return top["macro_mw"] - COPIES * counted


def describe(label, run):
    return (f"{label:<21}{run['run']} ({run['design']}, {run['workload']}): "
            f"{run['power_mw']:.2f} mW, macros {run['macro_mw']:.2f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("virus_run")
    parser.add_argument("sustained_run")
    parser.add_argument("--partition", nargs=2, metavar=("VIRUS_RUN", "SUSTAINED_RUN"),
                        help="the partition's runs of both workloads, for a top's whole block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["standard-cell power (total less macros) of the power virus against the sustained workload",
             "written by scripts/power_ratio.py"]
    try:
        virus, sustained = pair(arguments.virus_run, arguments.sustained_run)
        lines += [describe("virus run", virus), describe("sustained run", sustained)]
        rows = [(f"{virus['design']} cells", virus["cells_mw"], sustained["cells_mw"], True)]
        if arguments.partition:
            partition_virus, partition_sustained = pair(*arguments.partition)
            other_macros_mw = check_partition(virus, partition_virus, None)
            check_partition(sustained, partition_sustained, other_macros_mw)
            lines += [describe("partition virus", partition_virus),
                      describe("partition sustained", partition_sustained)]
            # The virus's complementing words leave the metrics, and with them the
            # top's own datapath, nearly still, so that row is recorded and not
            # held (specification, Workloads). The rule holds on the netlists.
            rows[0] = (f"{virus['design']} own cells", virus["cells_mw"], sustained["cells_mw"], False)
            rows.append((f"{partition_virus['design']} cells", partition_virus["cells_mw"],
                         partition_sustained["cells_mw"], True))
            rows.append((f"whole block cells ({virus['design']} + {COPIES} x {partition_virus['design']})",
                         virus["cells_mw"] + COPIES * partition_virus["cells_mw"],
                         sustained["cells_mw"] + COPIES * partition_sustained["cells_mw"], True))
    except RunError as error:
        lines.append(f"FAIL: {error}")
        status = 2
    else:
        width = max(len(row[0]) for row in rows) + 2
        lines += ["", f"{'figure':<{width}}{'virus mW':>10}{'sustained mW':>14}{'ratio':>8}  verdict"]
        misses = 0
        held = sum(row[3] for row in rows)
        for label, virus_mw, sustained_mw, is_held in rows:
            if sustained_mw <= 0.0:
                lines.append(f"{label:<{width}}{virus_mw:>10.2f}{sustained_mw:>14.2f}{'':>8}  FAIL, no sustained power")
                misses += 1
                continue
            if is_held:
                verdict = "pass" if virus_mw > sustained_mw else "MISS"
                misses += verdict != "pass"
            else:
                verdict = "recorded"
            lines.append(f"{label:<{width}}{virus_mw:>10.2f}{sustained_mw:>14.2f}{virus_mw / sustained_mw:>8.3f}  {verdict}")
        lines.append("")
        if misses:
            lines.append(f"FAIL: the virus does not exceed the sustained workload in {misses} of {held}")
            status = 1
        else:
            lines.append(f"PASS: the virus exceeds the sustained workload in {held} of {held}")
            status = 0

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
