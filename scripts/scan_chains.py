# ----------------------------------------------------------------------------
# scan_chains.py : scan chain lengths and polarity from a netlist
# ----------------------------------------------------------------------------
# Usage: python3 scripts/scan_chains.py NETLIST PLUSARGS [BROKEN]
#        python3 scripts/scan_chains.py --spoil renamed|untied|clocked NETLIST OUT
#
# Follows each chain from scan_in[i] to scan_out[i] through buffers and
# inverters, writes its length and polarity as plusargs of the shift bench,
# and with BROKEN also writes a copy of the netlist in which two flops of
# chain 3 have swapped their scan inputs. A spare flop with CLK, D, SE and SI
# on tie cells and QN open is unused and counted apart. Any other spare flop
# is in use and must be on a chain like every functional flop. --spoil writes
# a copy that must fail: a flop of chain 3 renamed with the spare prefix, a
# spare flop's SE left open, or a spare flop clocked from a leaf of chain 3's
# clock and left off every chain.
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

BROKEN_CHAIN = 3
BROKEN_POSITIONS = (100, 110)

SPARE_PREFIX = "spare_"
SPARE_FLOP = re.compile(r"spare_\d\d_\d_flop$")
SPARE_INPUTS = ("CLK", "D", "SE", "SI")
TIE = re.compile(r"TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)$")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    for found in INSTANCE.finditer(text):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins, found.start(3), found.end(3))
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return text, cells, loads


def next_stage(net, cells, loads):
    """Scan inputs and ports reached from net through repeaters, each with its inversions."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d\]", net):
            reached.append((net, None, inversions))
        for name, pin in loads.get(net, []):
            master, pins, _, _ = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append((net, name, inversions))
            elif REPEATER.match(master) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins["Y"], inversions + 1))
    return reached


def is_spare(name):
    return name.lstrip("\\").startswith(SPARE_PREFIX)


def bare(name):
    return name.lstrip("\\")


def check_spares(text, cells, loads):
    """Spare flops split into unused (inputs on tie cells, QN open) and in use,
    each in use with the pins that make it so"""
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\S+)\s*;", text, re.M))
    unused, used = [], {}
    for name in sorted(name for name, (master, _, _, _) in cells.items() if SCAN_FLOP.match(master) and is_spare(name)):
        if not SPARE_FLOP.fullmatch(bare(name)):
            raise SystemExit(f"spare flop {bare(name)}: names no group")
        pins = cells[name][1]
        uses = []
        for pin in SPARE_INPUTS:
            net = pins.get(pin, "")
            ties = [load for load, tie_pin in loads.get(net, [])
                    if TIE.match(cells[load][0]) and tie_pin in ("L", "H")]
            if not net:
                uses.append(f"{pin} open")
            elif not ties:
                uses.append(f"{pin} on {bare(net)}")
        net = pins.get("QN", "")
        if net and (len(loads.get(net, [])) > 1 or net.split("[")[0] in ports):
            uses.append(f"QN on {bare(net)}")
        if uses:
            used[name] = ", ".join(uses)
        else:
            unused.append(name)
    return unused, used


def trace(index, cells, loads):
    flops = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        reached = next_stage(net, cells, loads)
        if len(reached) != 1:
            names = ", ".join(name or port for port, name, _ in reached) or "nothing"
            raise SystemExit(f"chain {index}: after {len(flops)} flops, {net} reaches {names}")
        port, name, stage_inversions = reached[0]
        inversions += stage_inversions
        if name is None:
            if port != f"scan_out[{index}]":
                raise SystemExit(f"chain {index} ends at {port}")
            return flops, inversions
        if name in flops:
            raise SystemExit(f"chain {index} loops at {name}")
        flops.append(name)
        inversions += 1
        net = cells[name][1]["QN"]


def swap_scan_inputs(text, cells, first, second):
    edits = []
    for name, other in ((first, second), (second, first)):
        _, pins, start, end = cells[name]
        body = text[start:end]
        replaced = re.sub(r"\.SI\(\s*[^()]*?\s*\)", f".SI({cells[other][1]['SI']})", body)
        if replaced == body:
            raise SystemExit(f"no scan input changed on {name}")
        edits.append((start, end, replaced))
    for start, end, replaced in sorted(edits, reverse=True):
        text = text[:start] + replaced + text[end:]
    return text


def spoil(kind, netlist, out):
    text, cells, loads = read_netlist(netlist)
    unused = check_spares(text, cells, loads)[0]
    if kind == "renamed":
        name = trace(BROKEN_CHAIN, cells, loads)[0][BROKEN_POSITIONS[0]]
        renamed = "\\" + SPARE_PREFIX + name[1:] if name.startswith("\\") else SPARE_PREFIX + name
        text, count = re.subn(r"(?m)^(\s*\w+\s+)" + re.escape(name) + r"(\s)", lambda found: found.group(1) + renamed
                              + found.group(2), text, count=1)
        print(f"spoiled: {bare(name)} renamed {bare(renamed)}")
    elif kind in ("untied", "clocked"):
        if not unused:
            raise SystemExit("no unused spare flop to spoil")
        name = unused[0]
        _, pins, start, end = cells[name]
        if kind == "untied":
            body = re.sub(r"\.SE\(\s*[^()]*?\s*\)", ".SE()", text[start:end])
            print(f"spoiled: {bare(name)} SE left open")
        else:
            neighbour = trace(BROKEN_CHAIN, cells, loads)[0][BROKEN_POSITIONS[0]]
            clock = cells[neighbour][1]["CLK"]
            body = re.sub(r"\.CLK\(\s*[^()]*?\s*\)", f".CLK({clock}{' ' if clock.startswith(chr(92)) else ''})",
                          text[start:end])
            print(f"spoiled: {bare(name)} CLK on {bare(clock)}, the leaf of {bare(neighbour)}")
        text, count = text[:start] + body + text[end:], 1
    else:
        raise SystemExit(f"unknown spoil {kind}")
    if count != 1:
        raise SystemExit(f"spoil {kind} changed nothing")
    with open(out, "w") as handle:
        handle.write(text)


def main():
    if sys.argv[1] == "--spoil":
        spoil(*sys.argv[2:5])
        return
    netlist, plusargs = sys.argv[1], sys.argv[2]
    text, cells, loads = read_netlist(netlist)
    unused, used = check_spares(text, cells, loads)

    chains = []
    for index in range(CHAINS):
        flops, inversions = trace(index, cells, loads)
        chains.append(flops)
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions, "
              f"first {bare(flops[0])}, last {bare(flops[-1])}")
        with open(plusargs, "a" if index else "w") as handle:
            handle.write(f"+length{index}={len(flops)} +invert{index}={inversions % 2}\n")

    # Spare flops in use count as functional flops
    places = {name: (index, position) for index, flops in enumerate(chains) for position, name in enumerate(flops)}
    on_chains = sum(len(flops) for flops in chains)
    scan_flops = sum(1 for master, _, _, _ in cells.values() if SCAN_FLOP.match(master)) - len(unused)
    print(f"scan flops: {scan_flops}, on chains: {on_chains}")
    if unused or used:
        print(f"spare flops: {len(unused)} unused, counted apart, and {len(used)} in use")
    for name, uses in sorted(used.items()):
        if name in places:
            print(f"spare flop {bare(name)} in use on chain {places[name][0]} at flop {places[name][1]} ({uses})")
    off = [name for name in used if name not in places]
    for name in sorted(off):
        print(f"spare flop {bare(name)} is neither unused nor on a chain ({used[name]})")
    if off:
        raise SystemExit(f"{len(off)} spare flops in use are on no chain")
    if on_chains != scan_flops:
        raise SystemExit(f"{scan_flops - on_chains} scan flops are on no chain")

    if len(sys.argv) > 3:
        first, second = (chains[BROKEN_CHAIN][position] for position in BROKEN_POSITIONS)
        with open(sys.argv[3], "w") as handle:
            handle.write(swap_scan_inputs(text, cells, first, second))
        print(f"broken copy: scan inputs of {bare(first)} and {bare(second)} swapped")


if __name__ == "__main__":
    main()
