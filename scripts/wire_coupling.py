#!/usr/bin/env python3
# usage: scripts/wire_coupling.py ROUTED.def ROUTED.spef [--net NAME ...]
#
# Compares each routed signal net's extracted capacitance (the SPEF's total
# for the net) with the kit's per-layer estimate (the platform's
# set_layer_rc capacitance times the net's routed length on each layer), and
# splits the ratio by the long vertical wires beside each net: those within
# one track pitch on M3 and M5, or two on M7, over more than half of the
# net's longest vertical run. Nets shorter than 40 um are left out. It is
# the analysis behind the last electrical repair's capacitance factor at the
# top (runs/top-closure.rst).
import argparse
import collections
import os
import re
import statistics
import sys

VERTICAL = ("M3", "M5", "M7")
NEIGHBOUR_DBU = {"M3": 80, "M5": 80, "M7": 130}


def layer_capacitance():
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "setRC.tcl")
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"set_layer_rc -layer (M\d+) -resistance \S+ -capacitance (\S+)", line)
            if found:
                values[found.group(1)] = float(found.group(2))
    if not values:
        sys.exit(f"no layer capacitance in {path}")
    return values


def read_routes(path):
    lengths = collections.defaultdict(collections.Counter)
    runs = collections.defaultdict(list)
    section = None
    net = None
    segment = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END NETS"):
                section = None
                continue
            if section != "nets":
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                continue
            found = segment.search(text)
            if not found or net is None:
                continue
            layer = found.group(1)
            x1, y1 = int(found.group(2)), int(found.group(3))
            x2 = x1 if found.group(4) == "*" else int(found.group(4))
            y2 = y1 if found.group(5) == "*" else int(found.group(5))
            lengths[net][layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
            if layer in VERTICAL and x1 == x2 and abs(y2 - y1) > 20000:
                runs[layer].append((x1, min(y1, y2), max(y1, y2), net))
    if not lengths:
        sys.exit(f"no routed nets in {path}")
    return lengths, runs


def read_capacitance(path):
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                if line.startswith("*"):
                    in_map = False
                else:
                    continue
            if line.startswith("*D_NET"):
                parts = line.split()
                totals[names.get(parts[1], parts[1])] = float(parts[2]) * 1000.0
    if not totals:
        sys.exit(f"no D_NET in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("parasitics")
    parser.add_argument("--net", action="append", default=[])
    args = parser.parse_args()

    per_um = layer_capacitance()
    lengths, runs = read_routes(args.definition)
    extracted = read_capacitance(args.parasitics)

    ratios = {}
    for net, by_layer in lengths.items():
        total = sum(by_layer.values())
        if net not in extracted or total < 40.0:
            continue
        estimate = sum(length * per_um.get(layer, 0.0) for layer, length in by_layer.items())
        if estimate > 0:
            ratios[net] = extracted[net] / estimate
    if not ratios:
        sys.exit("no net of 40 um or more with both a route and a parasitic")
    values = sorted(ratios.values())
    decile = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    print(f"nets of 40 um or more: {len(values)}; extracted/estimate median "
          f"{statistics.median(values):.3f}, 10th percentile {decile(0.1):.3f}, "
          f"90th {decile(0.9):.3f}")

    for layer in VERTICAL:
        groups = {"none": [], "one": [], "two or more": []}
        for x, low, high, net in runs[layer]:
            by_layer = lengths[net]
            if net not in ratios or by_layer[layer] < 0.7 * sum(by_layer.values()):
                continue
            beside = sum(
                1 for x2, low2, high2, net2 in runs[layer]
                if net2 != net and 0 < abs(x2 - x) <= NEIGHBOUR_DBU[layer]
                and min(high, high2) - max(low, low2) > 0.5 * (high - low))
            groups["none" if beside == 0 else "one" if beside == 1 else "two or more"].append(ratios[net])
        for name, group in groups.items():
            if group:
                print(f"{layer} neighbours {name}: {len(group)} runs, median {statistics.median(group):.3f}")

    for net in args.net:
        if net not in ratios:
            print(f"{net}: not found or shorter than 40 um")
            continue
        by_layer = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths[net].items()))
        print(f"{net}: {sum(lengths[net].values()):.1f} um ({by_layer}), "
              f"{extracted[net]:.2f} fF extracted, ratio {ratios[net]:.3f}")


if __name__ == "__main__":
    main()
