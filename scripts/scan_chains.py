# ----------------------------------------------------------------------------
# scan_chains.py : scan chain lengths and polarity from a netlist
# ----------------------------------------------------------------------------
# Usage: python3 scripts/scan_chains.py NETLIST PLUSARGS [BROKEN]
#
# Follows each chain from scan_in[i] to scan_out[i] through buffers and
# inverters, writes its length and polarity as plusargs of the shift bench,
# and with BROKEN also writes a copy of the netlist in which two flops of
# chain 3 have swapped their scan inputs.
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


def main():
    netlist, plusargs = sys.argv[1], sys.argv[2]
    text, cells, loads = read_netlist(netlist)

    chains = []
    for index in range(CHAINS):
        flops, inversions = trace(index, cells, loads)
        chains.append(flops)
        print(f"chain {index}: {len(flops)} flops, {inversions} inversions, "
              f"first {flops[0].lstrip(chr(92))}, last {flops[-1].lstrip(chr(92))}")
        with open(plusargs, "a" if index else "w") as handle:
            handle.write(f"+length{index}={len(flops)} +invert{index}={inversions % 2}\n")

    on_chains = sum(len(flops) for flops in chains)
    scan_flops = sum(1 for master, _, _, _ in cells.values() if SCAN_FLOP.match(master))
    print(f"scan flops: {scan_flops}, on chains: {on_chains}")
    if on_chains != scan_flops:
        raise SystemExit(f"{scan_flops - on_chains} scan flops are on no chain")

    if len(sys.argv) > 3:
        first, second = (chains[BROKEN_CHAIN][position] for position in BROKEN_POSITIONS)
        with open(sys.argv[3], "w") as handle:
            handle.write(swap_scan_inputs(text, cells, first, second))
        print(f"broken copy: scan inputs of {first.lstrip(chr(92))} and {second.lstrip(chr(92))} swapped")


if __name__ == "__main__":
    main()
