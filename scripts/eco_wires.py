#!/usr/bin/env python3
# usage: $PYTHON_EXE scripts/eco_wires.py BEFORE.def AFTER.def
#
# Lists the nets whose routing differs between two DEFs of one level, and
# fails when any of them kept its pins: an ECO may route again only the nets
# whose pins changed, or whose cells were added, moved or resized.
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                components[words[1]] = (words[2], placed.groups() if placed else None)
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1]
                    text = [line]
                else:
                    text.append(line)
                if line.rstrip().endswith(";"):
                    body = "".join(text)
                    split = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", body, maxsplit=1)
                    pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", split[0])))
                    routing = " ".join(split[1].split()) if len(split) > 1 else ""
                    nets[name] = (pins, routing)
    return components, nets


def main():
    if len(sys.argv) != 3:
        print(__doc__ or "usage: eco_wires.py BEFORE.def AFTER.def")
        return 2
    before_cells, before_nets = read_def(sys.argv[1])
    after_cells, after_nets = read_def(sys.argv[2])
    if not before_nets or not after_nets:
        print("FAIL: no NETS section read")
        return 1
    changed_cells = {name for name, state in after_cells.items() if before_cells.get(name) != state}
    rerouted = []
    touched = 0
    kept = 0
    for name, (pins, routing) in after_nets.items():
        old = before_nets.get(name)
        pins_changed = old is None or old[0] != pins or any(cell in changed_cells for cell, _ in pins)
        touched += pins_changed
        if old is not None and old[1] == routing:
            kept += 1
        elif not pins_changed:
            rerouted.append(name)
    print(f"{len(after_nets)} nets, {touched} with new or changed pins or cells, "
          f"{kept} with the same routing, {len(rerouted)} routed again without a change")
    for name in rerouted[:20]:
        print(f"  rerouted: {name}")
    if rerouted:
        print("FAIL: nets routed again that the ECO did not touch")
        return 1
    print("PASS: only touched nets were routed again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
