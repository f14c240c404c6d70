# ----------------------------------------------------------------------------
# reset_x_unknowns.py : unknown outputs of the netlist run and their causes
# ----------------------------------------------------------------------------
# Usage: python3 scripts/reset_x_unknowns.py [--listed FILE] NETLIST
#        FOUR_STATE_LOG START_LOG...
#
# A control output that is unknown in the four-state run fails, unless FILE
# lists it with the cause of an X-pessimism that was traced in the netlist.
# The two-state runs from different starts show a dependence on the start
# state, which no listing can excuse. Equal values from a few starts prove
# nothing, since a start state may matter only in a few of them.
import re
import sys

OUTPUTS = 37
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$|fakeregfile")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ROW = re.compile(r"^(\S+): high in (\d+) cycles, unknown in (\d+)(, scan data in func, not judged)?$")
FIRST = re.compile(r"^(\S+): unknown in \d+ of \d+ cycles, first in cycle (\d+)$")
SIGNATURE = re.compile(r"^signature (\S+) ([0-9a-f]{8})$")
CONE_NAMES = 3


def fail(message):
    print(f"RESET-X GATES FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Logs
# ============================================================================

def read_log(path):
    rows, first, signatures = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path} is missing")
    for line in lines:
        if found := ROW.match(line):
            name, high, unknown, scan = found.groups()
            rows[name] = (int(high), int(unknown), scan is None)
        elif found := FIRST.match(line):
            first[found.group(1)] = int(found.group(2))
        elif found := SIGNATURE.match(line):
            signatures[found.group(1)] = found.group(2)
    if len(rows) != OUTPUTS or len(signatures) != OUTPUTS:
        fail(f"{path} gives {len(rows)} outputs and {len(signatures)} signatures of {OUTPUTS}")
    return rows, first, signatures


# ============================================================================
# Netlist cones
# ============================================================================

def read_netlist(path):
    drivers, cells = {}, {}
    for found in INSTANCE.finditer(open(path).read()):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    return drivers, cells


def cone(port, drivers, cells):
    """What drives an output: one register through repeaters, or the registers and inputs of its cone."""
    net, repeaters = port, 0
    while net in drivers and REPEATER.match(cells[drivers[net]][0]):
        net = cells[drivers[net]][1]["A"][0]
        repeaters += 1
    if net in drivers and SEQUENTIAL.search(cells[drivers[net]][0]):
        register = drivers[net].lstrip("\\")
        return f"register {register} ({repeaters} buffer or inverter stages)"

    registers, inputs = set(), set()
    pending, seen = [port], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            inputs.add(net)
            continue
        master, pins = cells[drivers[net]]
        if SEQUENTIAL.search(master):
            registers.add(drivers[net].lstrip("\\"))
            continue
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                pending.extend(nets)
    names = ", ".join(sorted(registers)[:CONE_NAMES])
    more = f" and {len(registers) - CONE_NAMES} more" if len(registers) > CONE_NAMES else ""
    return f"{len(registers)} registers ({names}{more}) and {len(inputs)} inputs"


# ============================================================================
# Verdict
# ============================================================================

arguments = sys.argv[1:]
listed = {}
if arguments[:1] == ["--listed"]:
    for line in open(arguments[1]):
        if line.strip() and not line.startswith("#"):
            name, cause = line.split(None, 1)
            listed[name] = cause.strip()
    arguments = arguments[2:]
if len(arguments) < 3:
    fail("usage: reset_x_unknowns.py [--listed FILE] NETLIST FOUR_STATE_LOG START_LOG...")
netlist, four_state_log, start_logs = arguments[0], arguments[1], arguments[2:]

rows, first, four_state_signatures = read_log(four_state_log)
starts = [read_log(path) for path in start_logs]
for path, (start_rows, _, _) in zip(start_logs, starts):
    unknown = [name for name, (_, count, _) in start_rows.items() if count]
    if unknown:
        fail(f"{path} has unknown outputs in two states: {' '.join(unknown)}")

# A known output must take the same values from every start, or the runs do
# not share their stimulus
for name, (_, unknown, _) in rows.items():
    if unknown == 0:
        for path, (_, _, signatures) in zip(start_logs, starts):
            if signatures[name] != four_state_signatures[name]:
                fail(f"{name} is known in four states but differs in {path}")

drivers, cells = read_netlist(netlist)
failures, excused = [], 0
print(f"{'Output':<20} {'Judged':<6} {'Unknown':>7} {'First':>5}  {'Starts':<26} Driven by")
for name, (_, unknown, judged) in rows.items():
    if unknown == 0:
        continue
    values = len({signatures[name] for _, _, signatures in starts})
    if values == 1:
        starts_text = f"same values from {len(starts)}"
    else:
        starts_text = f"{values} value sets, start state"
    print(f"{name:<20} {'yes' if judged else 'no':<6} {unknown:>7} {first.get(name, '-'):>5}  {starts_text:<26} "
          f"{cone(name, drivers, cells)}")
    if not judged:
        continue
    if values == 1 and name in listed:
        print(f"{'':<20} X-pessimism: {listed[name]}")
        excused += 1
    else:
        failures.append(name)

judged_outputs = sum(1 for _, _, judged in rows.values() if judged)
stale = [name for name in listed if name not in rows or rows[name][1] == 0]
if stale:
    fail(f"listed as X-pessimism but known: {' '.join(stale)}")
if failures:
    fail(f"{len(failures)} of {judged_outputs} control outputs unknown after reset: {' '.join(failures)}")
print(f"RESET-X GATES PASS: {judged_outputs} control outputs known after reset on the netlist, "
      f"{excused} unknown from X-pessimism alone as listed, {len(start_logs)} start states")
