#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_wiring.py : wiring of a functional ECO against its start
# ----------------------------------------------------------------------------
# Usage: python3 scripts/eco_wiring.py --removed CELLS.txt --removed-nets NETS.txt
#            --added CELLS.txt [--spoil OUT.def] START.def ECO.def REROUTED.txt
#
# The rules of compare_wiring.py, for a change that adds and removes cells.
# Every start cell that the ECO did not remove keeps its statement, and
# every cell the ECO adds is one it lists; fillers may differ, since the
# gaps around new and removed cells are filled again. A start net is gone
# only when it is listed as removed, a net is touched when its connections
# differ or it is new, every touched net must be among those routed again,
# and every other net that is not listed must keep its wiring exactly.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_wiring import read_def, split_net, spoil  # noqa: E402


def names(path, column=0):
    found = set()
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0].strip():
            found.add(fields[column].strip().replace("\\", ""))
    return found


def master(text):
    return text.split()[2] if len(text.split()) > 2 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="cells the ECO removed, name first")
    parser.add_argument("--removed-nets", required=True, help="nets the ECO removed")
    parser.add_argument("--added", required=True, help="cells the ECO added, kind then name")
    parser.add_argument("--spoil", metavar="OUT.def")
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("rerouted")
    args = parser.parse_args()

    removed = names(args.removed)
    removed_nets = names(args.removed_nets)
    added = names(args.added, 1)
    rerouted = names(args.rerouted)
    eco_def = args.eco
    if args.spoil:
        spoil(args.eco, args.spoil, rerouted)
        eco_def = args.spoil
    start, start_outside = read_def(args.start)
    eco, eco_outside = read_def(eco_def)
    failures = 0

    # Cells
    kept = 0
    changed = []
    for name, text in start["COMPONENTS"].items():
        plain = name.replace("\\", "")
        if master(text).startswith("FILLER"):
            continue
        if plain in removed:
            if name in eco["COMPONENTS"]:
                changed.append(f"{plain} is listed as removed but stays")
            continue
        if eco["COMPONENTS"].get(name) != text:
            changed.append(f"{plain} {'is gone' if name not in eco['COMPONENTS'] else 'differs'}")
        else:
            kept += 1
    new_cells = 0
    fillers = [0, 0]
    for name, text in eco["COMPONENTS"].items():
        if master(text).startswith("FILLER"):
            fillers[1] += start["COMPONENTS"].get(name) != text
            continue
        if name in start["COMPONENTS"]:
            continue
        if name.replace("\\", "") in added:
            new_cells += 1
        else:
            changed.append(f"{name.replace(chr(92), '')} is new but not listed")
    fillers[0] = sum(1 for name, text in start["COMPONENTS"].items()
                     if master(text).startswith("FILLER") and eco["COMPONENTS"].get(name) != text)
    print(f"eco_wiring: cells {len(start['COMPONENTS'])} in the start, {len(eco['COMPONENTS'])} in the ECO; "
          f"{kept} kept, {len(removed)} removed, {new_cells} added, fillers {fillers[0]} out and {fillers[1]} in")
    for line in changed[:10]:
        print(f"  cell {line}")
    failures += len(changed)

    # Everything else but the nets stays as it was. A group's members may
    # come in another order, and a removed cell leaves its group.
    for sections in (start, eco):
        sections["GROUPS"] = {name: sorted(member for member in text.rstrip(";").split()[2:]
                                           if member.replace("\\", "") not in removed)
                              for name, text in sections["GROUPS"].items()}
    for section in ("PINS", "SPECIALNETS", "REGIONS", "GROUPS"):
        differ = sorted(name for name in set(start[section]) | set(eco[section])
                        if start[section].get(name) != eco[section].get(name))
        print(f"eco_wiring: {section.lower()} {len(start[section])} in the start, "
              f"{len(eco[section])} in the ECO, {len(differ)} differ")
        for name in differ[:10]:
            print(f"  differs {section.lower()} {name}")
        failures += len(differ)
    keep = [line for line in start_outside if not line.startswith(("VERSION", "DESIGN"))]
    other = [line for line in eco_outside if not line.startswith(("VERSION", "DESIGN"))]
    if keep != other:
        print("eco_wiring: rows, tracks, vias or the outline differ")
        failures += 1

    # Nets
    touched = []
    released = 0
    gone = []
    untouched = 0
    moved = []
    for name in sorted(set(start["NETS"]) | set(eco["NETS"])):
        if name not in eco["NETS"]:
            gone.append(name)
            continue
        if name not in start["NETS"]:
            touched.append(name)
            continue
        start_pins, start_wires = split_net(start["NETS"][name])
        eco_pins, eco_wires = split_net(eco["NETS"][name])
        if start_pins != eco_pins:
            touched.append(name)
        elif name.replace("\\", "") in rerouted:
            released += 1
        elif start_wires == eco_wires:
            untouched += 1
        else:
            moved.append(name)
    unlisted = [name for name in gone if name.replace("\\", "") not in removed_nets]
    outside = [name for name in touched if name.replace("\\", "") not in rerouted]
    print(f"eco_wiring: nets {len(start['NETS'])} in the start, {len(eco['NETS'])} in the ECO; "
          f"{len(gone)} removed, {len(touched)} touched, {released} routed again with the same pins, "
          f"{untouched} untouched with the same wiring, {len(moved)} untouched with other wiring")
    for name in moved[:20]:
        print(f"  moved {name}")
    for name in unlisted[:10]:
        print(f"  removed but not listed {name}")
    print(f"eco_wiring: {len(rerouted)} nets routed again by the ECO, {len(outside)} touched nets outside that list")
    for name in outside[:10]:
        print(f"  not listed {name}")
    failures += len(moved) + len(unlisted) + len(outside)
    print(f"eco_wiring: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
