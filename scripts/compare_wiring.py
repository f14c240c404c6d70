#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_wiring.py : wiring of a metal-only ECO against its start
# ----------------------------------------------------------------------------
# Usage: python3 scripts/compare_wiring.py START.def ECO.def [NETS.txt]
#        python3 scripts/compare_wiring.py --spoil OUT.def START.def ECO.def NETS.txt
#
# A net is touched when its connections differ or it exists in one DEF
# only. Every untouched net must keep its wiring exactly, and the cells,
# pins, special nets and rows must be the same. With NETS.txt (the nets that
# the ECO routed again, one a line) the touched nets must be among them.
# --spoil writes a copy of ECO.def in which the first routed point of the
# first net outside NETS.txt lies one unit east, and compares that copy.
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "REGIONS", "GROUPS")


def read_def(path):
    """Statements of each section by name, and the lines outside them"""
    sections = {name: {} for name in SECTIONS}
    outside = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS:
                    current = words[0]
                elif words and words[0] not in ("#",):
                    outside.append(line.strip())
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                found = re.match(r"-\s+(\S+)", text)
                if found:
                    sections[current][found.group(1)] = text
    return sections, outside


def split_net(text):
    """Connections and wiring of a NETS statement"""
    head, plus, rest = text.partition(" + ")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, " ".join((plus + rest).split())


def spoil(source, target, listed):
    """A copy with one net outside the list moved by one unit"""
    inside = False
    done = False
    with open(source) as original, open(target, "w") as copy:
        for line in original:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and not done:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    current = name.group(1).replace("\\", "")
                point = re.search(r"ROUTED (\S+) \( (\d+) ", line)
                if point and current not in listed:
                    x = int(point.group(2))
                    line = line.replace(point.group(0), f"ROUTED {point.group(1)} ( {x + 1} ", 1)
                    print(f"compare_wiring: {current} moved in {target}")
                    done = True
            copy.write(line)
    if not done:
        raise SystemExit("compare_wiring: no routed net outside the list to spoil")


def main():
    arguments = sys.argv[1:]
    if arguments[0] == "--spoil":
        target, start_def, eco_def, names = arguments[1:5]
        listed = {line.strip().replace("\\", "") for line in open(names) if line.strip()}
        spoil(eco_def, target, listed)
        arguments = [start_def, target, names]
    start, start_outside = read_def(arguments[0])
    eco, eco_outside = read_def(arguments[1])
    rerouted = None
    if len(arguments) > 2:
        rerouted = {line.strip().replace("\\", "") for line in open(arguments[2]) if line.strip()}
    failures = 0

    # Everything but the nets' wiring stays as it was. A group's members may
    # come in another order.
    for section in ("GROUPS",):
        for sections in (start, eco):
            sections[section] = {name: sorted(text.rstrip(";").split()[2:])
                                 for name, text in sections[section].items()}
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS", "GROUPS"):
        differ = sorted(name for name in set(start[section]) | set(eco[section])
                        if start[section].get(name) != eco[section].get(name))
        print(f"compare_wiring: {section.lower()} {len(start[section])} in the start, "
              f"{len(eco[section])} in the ECO, {len(differ)} differ")
        for name in differ[:10]:
            print(f"  differs {section.lower()} {name}")
        failures += len(differ)
    keep = [line for line in start_outside if not line.startswith(("VERSION", "DESIGN"))]
    other = [line for line in eco_outside if not line.startswith(("VERSION", "DESIGN"))]
    if keep != other:
        print("compare_wiring: rows, tracks, vias or the outline differ")
        failures += 1

    # Nets
    touched = []
    kept = 0
    moved = []
    for name in sorted(set(start["NETS"]) | set(eco["NETS"])):
        if name not in start["NETS"] or name not in eco["NETS"]:
            touched.append(name)
            continue
        start_pins, start_wires = split_net(start["NETS"][name])
        eco_pins, eco_wires = split_net(eco["NETS"][name])
        if start_pins != eco_pins:
            touched.append(name)
        elif start_wires == eco_wires:
            kept += 1
        else:
            moved.append(name)
    print(f"compare_wiring: nets {len(start['NETS'])} in the start, {len(eco['NETS'])} in the ECO; "
          f"{len(touched)} touched, {kept} untouched with the same wiring, "
          f"{len(moved)} untouched with other wiring")
    for name in moved[:20]:
        print(f"  moved {name}")
    failures += len(moved)
    if rerouted is not None:
        outside = sorted(name for name in touched if name.replace("\\", "") not in rerouted)
        print(f"compare_wiring: {len(rerouted)} nets routed again by the ECO, "
              f"{len(outside)} touched nets outside that list")
        for name in outside[:10]:
            print(f"  not listed {name}")
        failures += len(outside)
    print(f"compare_wiring: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
