#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_nets.py : routed nets spliced into a patched DEF
# ----------------------------------------------------------------------------
# Usage: python3 scripts/splice_nets.py PATCHED.def ROUTED.def NETS.txt OUT.def
#
# PATCHED.def holds the ECO's connections with the listed nets unrouted;
# ROUTED.def is the session that routed them around the others. OUT.def is
# PATCHED.def line for line, with each listed net's statement taken from
# ROUTED.def.
import re
import sys


def statements(path, wanted):
    """NETS statements of the wanted nets, as their lines"""
    found = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if current is None:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name and name.group(1) in wanted:
                    current = name.group(1)
                    found[current] = []
                elif name is None:
                    continue
                else:
                    if not line.rstrip().endswith(";"):
                        current = ""
                    continue
            if current:
                found[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return found


def connections(lines):
    head = " ".join(lines).split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    patched, routed, names, output = sys.argv[1:5]
    wanted = {line.strip() for line in open(names) if line.strip()}
    routes = statements(routed, wanted)
    originals = statements(patched, wanted)
    missing = sorted(wanted - set(routes)) + sorted(wanted - set(originals))
    if missing:
        raise SystemExit(f"splice_nets: nets missing from a DEF: {missing[:10]}")
    for name in sorted(wanted):
        if connections(routes[name]) != connections(originals[name]):
            raise SystemExit(f"splice_nets: {name} connects otherwise in {routed}")
        if not any("ROUTED" in line for line in routes[name]):
            raise SystemExit(f"splice_nets: {name} is not routed in {routed}")

    inside = False
    skipping = False
    spliced = 0
    with open(patched) as source, open(output, "w") as target:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                target.write(line)
                continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            name = re.match(r"\s*-\s+(\S+)", line)
            if name and name.group(1) in wanted:
                target.writelines(routes[name.group(1)])
                spliced += 1
                skipping = not line.rstrip().endswith(";")
                continue
            if line.startswith("END NETS"):
                inside = False
            target.write(line)
    if spliced != len(wanted):
        raise SystemExit(f"splice_nets: {spliced} of {len(wanted)} nets spliced")
    print(f"splice_nets: {spliced} nets routed in {routed} spliced into {output}")


if __name__ == "__main__":
    main()
