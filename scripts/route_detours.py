#!/usr/bin/env python3
# usage: scripts/route_detours.py ROUTED.def [--list N]
# Prints the routed nets whose wire is longer than twice their pins' half
# perimeter plus 20 um, and at least 50 um. Pins count at their instance's
# origin, so short nets are left out by the 50 um floor.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("--list", type=int, default=20)
args = parser.parse_args()

places = {}
nets = []
section = None
net = None
component = None
with open(args.definition) as handle:
    for line in handle:
        text = line.strip()
        if re.match(r"^(COMPONENTS|PINS|NETS) ", text):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue

        if section in ("COMPONENTS", "PINS"):
            if text.startswith("- "):
                component = text.split()[1]
                if section == "PINS":
                    component = "PIN:" + component
            found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            if found and component:
                places[component.replace("\\", "")] = (int(found.group(1)), int(found.group(2)))

        elif section == "NETS":
            if text.startswith("- "):
                net = {"name": text.split()[1], "pins": [], "length": 0}
                nets.append(net)
            if net is None:
                continue
            if "ROUTED" in text or text.startswith("NEW"):
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", text)
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        net["length"] += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
            else:
                for owner, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    net["pins"].append("PIN:" + pin if owner == "PIN" else owner.replace("\\", ""))
            if text.endswith(";"):
                net = None

detours = []
for net in nets:
    spots = [places[pin] for pin in net["pins"] if pin in places]
    if len(spots) < 2:
        continue
    xs = [spot[0] for spot in spots]
    ys = [spot[1] for spot in spots]
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000
    length = net["length"] / 1000
    if length > 50 and length > 2 * half_perimeter + 20:
        detours.append((length, half_perimeter, net["name"]))

detours.sort(reverse=True)
print(f"{len(nets)} nets, {len(detours)} detoured, {sum(d[0] - d[1] for d in detours):.0f} um over their half perimeters")
for length, half_perimeter, name in detours[:args.list]:
    print(f"{length:9.1f} {half_perimeter:9.1f}  {name}")
