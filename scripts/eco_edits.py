#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_edits.py : netlist edits of a functional ECO
# ----------------------------------------------------------------------------
# Usage: python3 scripts/eco_edits.py --old OLD.v --new NEW.v --start CELLS.txt
#            --liberty LIB... --edits EDITS.txt --report REPORT.txt
#
# CELLS.txt is the routed start written by flow/eco2.tcl: one line a cell,
# pin or port, tab-separated.
import argparse
import gzip
import hashlib
import math
import random
import re
import subprocess
import tempfile
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

WIDTH = 8192
MASK = (1 << WIDTH) - 1
PREFIX = "eco2_"
KEEP_SPARES = False
CLOCK_FANOUT = None
SPARE_PREFIX = "spare_"
ALIASES = {}

SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"DFFHQNx\d_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
DELAY_CELL = re.compile(r"HB\dxp67_ASAP7_75t_(R|L|SL)$")
SE_INVERTER = "INVx2_ASAP7_75t_R"
SE_FANOUT = 32
TREE_BUFFER = "BUFx2_ASAP7_75t_R"
ROOT_INVERTER = "INVx2_ASAP7_75t_R"
ROOT_PINS = 4
ROOT_LOADS = 12
SHARED_TREE_PINS = 2
TREE_PINS = SHARED_TREE_PINS
TREE_REACH = 20000


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.kind = "comb"
        self.state = None


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = alternation()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def alternation():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = alternation()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return node


def python_of(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {python_of(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_of(node[1])} {operator} {python_of(node[2])})"


def smt_of(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_of(node[1], names)})"
    return f"({kind} {smt_of(node[1], names)} {smt_of(node[2], names)})"


def groups(text, start, end):
    """Direct child groups of text[start:end]: (type, argument, body start, body end)."""
    found = []
    opening = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\{|\}")
    depth = 0
    position = start
    current = None
    while True:
        match = opening.search(text, position, end)
        if not match:
            break
        position = match.end()
        token = match.group(0)
        if token == "}":
            depth -= 1
            if depth == 0 and current:
                found.append((current[0], current[1], current[2], match.start()))
                current = None
        else:
            if depth == 0 and match.group(1):
                current = (match.group(1), match.group(2).strip().strip('"'), match.end())
            depth += 1
    return found


def attribute(text, start, end, name):
    """An attribute at the top level of text[start:end]."""
    body = text[start:end]
    depth = 0
    flat = []
    for piece in re.split(r"([{}])", body):
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        elif depth == 0:
            flat.append(piece)
    found = re.search(r"(?<![\w])" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", "".join(flat))
    return found.group(1).strip().strip('"') if found else None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            position = match.end()
            braces = re.compile(r"[{}]")
            while depth:
                brace = braces.search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            cell = Cell(name)
            if attribute(text, match.end(), position - 1, "clock_gating_integrated_cell"):
                cell.kind = "gate"
            for kind, argument, start, end in groups(text, match.end(), position - 1):
                if kind in ("pin", "bus"):
                    direction = attribute(text, start, end, "direction")
                    if kind == "bus":
                        cell.buses[argument] = direction
                    if direction == "input":
                        cell.inputs.append(argument)
                    elif direction == "output":
                        function = attribute(text, start, end, "function")
                        cell.outputs[argument] = parse_expression(function) if function else None
                elif kind == "ff":
                    variables = [part.strip() for part in argument.split(",")]
                    cell.kind = "flop"
                    cell.state = (variables, parse_expression(attribute(text, start, end, "next_state")))
                elif kind == "latch":
                    cell.kind = "latch"
            if cell.kind == "comb" and cell.outputs and all(f is None for f in cell.outputs.values()):
                cell.kind = "tie" if name.startswith("TIE") else "macro"
            cells[name] = cell
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"no Liberty cell for {', '.join(sorted(missing))}")
    return cells


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, tag):
        self.tag = tag
        self.cells = {}
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.port_nets = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kinds = {}

    def index(self, library):
        self.by_plain = {unescaped(inst): inst for inst in self.cells}
        for inst in self.cells:
            if unescaped(inst) in ALIASES:
                self.by_plain.setdefault(ALIASES[unescaped(inst)], inst)
        for inst, pins in self.cells.items():
            cell = library[self.masters[inst]]
            for pin, net in pins.items():
                if is_output(cell, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in self.ports.items():
            net = self.port_nets.get(port, port)
            if direction == "input":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))


def is_output(cell, pin):
    base = pin.split("[")[0]
    return pin in cell.outputs or (base in cell.buses and cell.buses[base] == "output")


def is_input(cell, pin):
    base = pin.split("[")[0]
    return pin in cell.inputs or (base in cell.buses and cell.buses[base] == "input")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, tag):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist(tag)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    widths = {}
    for statement in statements:
        statement = statement.strip()
        declared = re.match(r"(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*);$", statement, re.S)
        if declared:
            kind, high, low, names = declared.groups()
            if kind in ("input", "output"):
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = plain(name.strip())
                    if high is None:
                        netlist.ports[name] = kind
                    else:
                        for bit in range(int(low), int(high) + 1):
                            netlist.ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement, re.S)
        if not found:
            continue
        master, name, connections = found.groups()
        name = plain(name)
        netlist.masters[name] = master
        netlist.cells[name] = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|\\\S+\s|[^()\s])*)\s*\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                members = [plain(member.strip()) for member in value[1:-1].split(",")]
                for index, member in enumerate(members):
                    netlist.cells[name][f"{pin}[{len(members) - 1 - index}]"] = member
            else:
                netlist.cells[name][pin] = plain(value)
    return netlist


def read_start(path):
    """The routed start: cells with places, their pins, and the ports."""
    netlist = Netlist("start")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                _, name, master, x, y, status = fields
                netlist.masters[name] = master
                netlist.cells[name] = {}
                netlist.places[name] = (int(x), int(y), status)
            elif fields[0] == "pin":
                _, name, pin, net = fields
                netlist.cells[name][pin] = net
            elif fields[0] == "port":
                _, port, net, direction = fields
                netlist.ports[port] = direction.lower()
                netlist.port_nets[port] = net
            elif fields[0] == "net":
                netlist.kinds[fields[1]] = fields[2]
    return netlist


def unescaped(name):
    return name.replace("\\", "")


def register_name(name):
    """A register's name in the new synthesis, where a layout holds it under
    the name of the cell that became it"""
    return ALIASES.get(name, name)


# ============================================================================
# Cut points and simulation
# ============================================================================

def flop_output(cell, pin, value):
    """Output pin of a flop whose D held value, scan held off."""
    variables, next_state = cell.state
    names = {pin_name: 0 for pin_name in cell.inputs}
    names["D"] = value
    state = evaluate(next_state, names)
    return evaluate(cell.outputs[pin], {variables[0]: state, variables[1]: MASK ^ state})


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def pattern(name):
    """Random values of a cut point, the same in every netlist. Half the
    words are even, the other half lean to 0 or 1 by a factor of 15."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    block = WIDTH // 8
    for index in range(8):
        words = generator.getrandbits(block)
        if index >= 4:
            extra = [generator.getrandbits(block) for _ in range(3)]
            if generator.random() < 0.5:
                for word in extra:
                    words &= word
            else:
                for word in extra:
                    words |= word
        value |= words << (index * block)
    return value


def source_of(netlist, library, net):
    """Name of the cut point that drives net, or None for logic."""
    driver = netlist.driver.get(net)
    if driver is None:
        return f"undriven:{netlist.tag}:{net}"
    inst, pin = driver
    if inst == "":
        return f"port:{pin}"
    cell = library[netlist.masters[inst]]
    name = unescaped(inst)
    if cell.kind == "flop":
        return f"reg:{register_name(name)}"
    if cell.kind in ("macro", "gate", "latch"):
        return f"cut:{name}/{pin}"
    return None


class Simulation:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            node = self.library[master].outputs[pin]
            self.compiled[key] = eval(f"lambda v, M: {python_of(node)}")
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = source_of(self.netlist, self.library, current)
            if source is not None:
                if source.startswith("reg:"):
                    inst, pin = self.netlist.driver[current]
                    cell = self.library[self.netlist.masters[inst]]
                    self.values[current] = flop_output(cell, pin, pattern(source))
                else:
                    self.values[current] = pattern(source)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            master = self.netlist.masters[inst]
            cell = self.library[master]
            if cell.kind == "tie":
                self.values[current] = MASK if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            pending = [self.netlist.cells[inst].get(name) for name in cell.inputs]
            missing = [item for item in pending if item is not None and item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.values.get(self.netlist.cells[inst].get(name), 0) for name in cell.inputs}
            self.values[current] = self.function(master, pin)(inputs, MASK)
            stack.pop()
        return self.values[net]


# ============================================================================
# Endpoints
# ============================================================================

def endpoints(netlist, library):
    """Each endpoint's key and the net at it: data and clock pins of flops,
    inputs of macros and clock gates, output ports."""
    found = {}
    for inst, pins in netlist.cells.items():
        cell = library[netlist.masters[inst]]
        name = unescaped(inst)
        if cell.kind == "flop":
            found[f"reg:{register_name(name)}"] = pins.get("D")
            found[f"clock:{register_name(name)}"] = pins.get("CLK")
        elif cell.kind in ("macro", "gate", "latch"):
            for pin, net in pins.items():
                if is_input(cell, pin) and not (cell.kind == "gate" and pin == "SE"):
                    found[f"cut:{name}/{pin}"] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found[f"port:{port}"] = netlist.port_nets.get(port, port)
    return found


# ============================================================================
# Proofs
# ============================================================================

class Prover:
    """Equivalence of nets of two netlists over their shared cut points,
    by an SMT solver."""

    def __init__(self, library):
        self.library = library
        self.overrides = {}

    def cone(self, netlist, net, prefix, lines, declared, defined):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (prefix, current)
            if key in defined:
                stack.pop()
                continue
            symbol = f"|{prefix}:{current}|"

            # A net that the patch feeds from the other netlist's logic
            if key in self.overrides:
                other, other_net, inverted = self.overrides[key]
                expression = self.cone(other, other_net, other.tag, lines, declared, defined)
                lines.append(f"(define-fun {symbol} () Bool {'(not ' + expression + ')' if inverted else expression})")
                defined.add(key)
                stack.pop()
                continue
            source = source_of(netlist, self.library, current)
            if source is not None:
                if source.startswith("reg:"):
                    inst, pin = netlist.driver[current]
                    cell = self.library[netlist.masters[inst]]
                    variable = f"|{source}|"
                    if variable not in declared:
                        declared.add(variable)
                        lines.append(f"(declare-const {variable} Bool)")
                    expression = variable if flop_output(cell, pin, MASK) == MASK else f"(not {variable})"
                else:
                    if source.startswith("undriven:"):
                        source = f"undriven:{prefix}:{current}"
                    expression = f"|{source}|"
                    if expression not in declared:
                        declared.add(expression)
                        lines.append(f"(declare-const {expression} Bool)")
                lines.append(f"(define-fun {symbol} () Bool {expression})")
                defined.add(key)
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master = netlist.masters[inst]
            cell = self.library[master]
            if cell.kind == "tie":
                lines.append(f"(define-fun {symbol} () Bool {'true' if master.startswith('TIEHI') else 'false'})")
                defined.add(key)
                stack.pop()
                continue
            nets = {name: netlist.cells[inst].get(name) for name in cell.inputs}
            missing = [item for item in nets.values() if item is not None and (prefix, item) not in defined]
            if missing:
                stack.extend(missing)
                continue
            names = {name: (f"|{prefix}:{item}|" if item is not None else "false") for name, item in nets.items()}
            lines.append(f"(define-fun {symbol} () Bool {smt_of(cell.outputs[pin], names)})")
            defined.add(key)
            stack.pop()
        return f"|{prefix}:{net}|"

    def equal(self, pairs):
        """pairs: (netlist, net, netlist, net, inverted). True where proved
        equal, False where a difference exists."""
        if not pairs:
            return []
        lines = ["(set-option :produce-models false)"]
        declared = set()
        defined = set()
        checks = []
        for first, first_net, second, second_net, inverted in pairs:
            left = self.cone(first, first_net, first.tag, lines, declared, defined)
            right = self.cone(second, second_net, second.tag, lines, declared, defined)
            right = f"(not {right})" if inverted else right
            checks.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(lines + checks) + "\n")
            path = handle.name
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise SystemExit(f"solver answered {result.stdout[:200]!r} {result.stderr[:200]!r}")
        return [answer == "unsat" for answer in answers]

    def equal_all(self, pairs, threads):
        if not pairs:
            return []
        count = max(1, min(threads, len(pairs) // 200 + 1))
        batches = [pairs[index::count] for index in range(count)]
        with ThreadPoolExecutor(count) as pool:
            answers = list(pool.map(self.equal, batches))
        results = [None] * len(pairs)
        for index, batch_answers in enumerate(answers):
            for position, answer in enumerate(batch_answers):
                results[index + position * count] = answer
        return results


# ============================================================================
# Change between the two syntheses
# ============================================================================

def clock_root(netlist, library, net):
    """The port or clock gate behind a clock net, through repeaters."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "":
            return f"port:{pin}"
        master = netlist.masters[inst]
        if library[master].kind == "gate":
            return f"gate:{unescaped(inst)}"
        if not (REPEATER.match(master) or INVERTER.match(master)):
            return None
        net = netlist.cells[inst].get("A")
    return None


def clock_domain(netlist, library, root):
    """The clock port of a root, through clock gates."""
    while root is not None and root.startswith("gate:"):
        inst = netlist.by_plain[root[5:]]
        root = clock_root(netlist, library, netlist.cells[inst].get("CLK"))
    return root


def keep_start_names(old, new):
    """A register that the change keeps under another synthesis name (its
    reset or enable style) takes its old name in the new netlist, so that it
    stays the start's cell."""
    def base(name):
        return name.split("$")[0]
    old_flops = defaultdict(list)
    for name in old.cells:
        if "$" in name:
            old_flops[base(name)].append(name)
    for name in sorted(new.cells):
        if "$" not in name or name in old.cells or not PLAIN_FLOP.match(new.masters[name]):
            continue
        partners = [other for other in old_flops.get(base(name), []) if other not in new.cells]
        if len(partners) == 1:
            new.cells[partners[0]] = new.cells.pop(name)
            new.masters[partners[0]] = new.masters.pop(name)


def compare(old, new, library, prover, threads):
    old_simulation = Simulation(old, library)
    new_simulation = Simulation(new, library)
    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)
    added = sorted(key for key in new_ends if key not in old_ends and key.startswith("reg:"))
    removed = sorted(key for key in old_ends if key not in new_ends and key.startswith("reg:"))

    # Where the old netlist is a layout's, its spare flops are no registers
    # of the design, and the change leaves them to later metal-only fixes
    if KEEP_SPARES:
        removed = [key for key in removed if not key[4:].startswith(SPARE_PREFIX)]
    changed = []
    alike = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends:
            continue
        old_net = old_ends[key]
        if net is None or old_net is None:
            if (net is None) != (old_net is None):
                changed.append(key)
        elif key.startswith("clock:"):
            if clock_root(new, library, net) != clock_root(old, library, old_net):
                changed.append(key)
        elif new_simulation.value(net) != old_simulation.value(old_net):
            changed.append(key)
        else:
            alike.append(key)
    proofs = prover.equal_all([(old, old_ends[key], new, new_ends[key], False) for key in alike], threads)
    proved = sum(proofs)
    changed += [key for key, equal in zip(alike, proofs) if not equal]
    return sorted(changed), added, removed, proved, new_simulation


# ============================================================================
# Edits on the start
# ============================================================================

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def unit_of(name):
    return re.split(r"[\[$]", unescaped(name))[0].rsplit(".", 1)[0]


class Patch:
    def __init__(self, new, start, library, prover, threads):
        self.new = new
        self.start = start
        self.library = library
        self.prover = prover
        self.threads = threads
        self.resolved = {}
        self.cells = {}
        self.nets = []
        self.reconnects = []
        self.counts = defaultdict(int)
        self.notes = []
        self.partners = {}
        self.tree_notes = []
        self.port_nets = {start.port_nets.get(port, port) for port in start.ports}
        self.dropped = set()
        self.scan_sources = {}
        self.removed_notes = []

        self.simulation = Simulation(start, library)
        self.index = defaultdict(list)
        for net, (inst, pin) in start.driver.items():
            if start.kinds.get(net, "SIGNAL") != "SIGNAL":
                continue
            if inst and library[start.masters[inst]].kind == "gate":
                continue
            if inst and KEEP_SPARES and unescaped(inst).startswith(SPARE_PREFIX):
                continue
            self.index[self.simulation.value(net)].append(net)

    # Names of new objects
    def net_name(self, net):
        return f"{PREFIX}net_{net.strip('_')}".replace("[", "_").replace("]", "")

    def add_cell(self, name, master, kind, pins):
        self.cells[name] = {"master": master, "kind": kind, "pins": pins}
        self.counts[kind] += 1

    def add_net(self, name):
        self.nets.append(name)
        return ("net", name)

    # Nets of the new synthesis, as nets of the start or new ones
    def resolve(self, wanted, new_simulation):
        pending = set(wanted)
        while pending:
            frontier = sorted(net for net in pending if net not in self.resolved)
            pending = set()
            candidates = {}
            pairs = []
            for net in frontier:
                driver = self.new.driver.get(net)
                if driver and driver[0] and self.library[self.new.masters[driver[0]]].kind == "tie":
                    candidates[net] = []
                    continue
                value = new_simulation.value(net)
                found = [(item, False) for item in self.index.get(value, [])]
                found += [(item, True) for item in self.index.get(MASK ^ value, [])]
                found.sort(key=lambda item: (item[1], self.delayed(item[0])))
                # The reset alone has over a hundred equal nets, and the
                # nearest leaf must be among those proved
                candidates[net] = found[:200]
                pairs += [(self.new, net, self.start, item, inverted) for item, inverted in candidates[net]]
            proofs = iter(self.prover.equal_all(pairs, self.threads))
            for net in frontier:
                good = [candidate for candidate in candidates[net] if next(proofs)]
                direct = [item for item, inverted in good if not inverted]
                if direct:
                    self.resolved[net] = ("tap", direct)
                elif good:
                    name = f"{self.net_name(net)}_inverted"
                    self.add_cell(f"{PREFIX}inverter_{net.strip('_')}", "INVx1_ASAP7_75t_R", "logic",
                                  {"A": ("tap", [item for item, _ in good]), "Y": self.add_net(name)})
                    self.resolved[net] = ("net", name)
                else:
                    pending |= self.build(net)
        return self.resolved

    # ------------------------------------------------------------------------
    # Mending inside the cones
    # ------------------------------------------------------------------------

    def rectify(self, changed, new_ends, new_simulation, banned=(), depth=6, reach=10, most=4000, least_care=32,
                least_shared=4):
        """Changed endpoints mended at a net N of the start inside their
        cones: every load of N moves to a net M of the new synthesis, chosen
        so that each endpoint behind N takes its new function on the
        simulated patterns. A net N is taken when M costs no more cells than
        rebuilding the changed endpoints behind it. Returns the changed
        endpoints left to rebuild whole."""
        start, library, new = self.start, self.library, self.new
        keys = {}
        for inst, pins in start.cells.items():
            cell = library[start.masters[inst]]
            name = unescaped(inst)
            if cell.kind == "flop":
                keys[(inst, "D")] = f"reg:{register_name(name)}"
            elif cell.kind in ("macro", "gate", "latch"):
                for pin in pins:
                    if is_input(cell, pin) and not (cell.kind == "gate" and pin == "SE"):
                        keys[(inst, pin)] = f"cut:{name}/{pin}"
        for port, direction in start.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                keys[("", port)] = f"port:{port}"
        start_ends = endpoints(start, library)
        current = {}

        def value(net):
            return current[net] if net in current else self.simulation.value(net)

        def forward(net):
            """Comb cells behind net in order, and the endpoints they reach,
            or None where it reaches a scan or clock pin or grows too large."""
            ends, seen = set(), set()
            frontier = [net]
            while frontier:
                following = []
                for item in frontier:
                    for inst, pin in start.loads.get(item, ()):
                        if (inst, pin) in keys:
                            ends.add(keys[(inst, pin)])
                            continue
                        if inst == "" or library[start.masters[inst]].kind != "comb":
                            return None
                        if inst in seen:
                            continue
                        seen.add(inst)
                        if len(seen) > most:
                            return None
                        for out_pin, out_net in start.cells[inst].items():
                            if is_output(library[start.masters[inst]], out_pin):
                                following.append(out_net)
                frontier = following

            # Cells in an order that puts each after the cells feeding it
            waiting = {}
            for inst in seen:
                cell = library[start.masters[inst]]
                sources = {start.driver.get(start.cells[inst].get(pin), ("", ""))[0] for pin in cell.inputs}
                waiting[inst] = {source for source in sources if source in seen}
            order = []
            ready = sorted(inst for inst, sources in waiting.items() if not sources)
            readers = defaultdict(list)
            for inst, sources in waiting.items():
                for source in sources:
                    readers[source].append(inst)
            while ready:
                inst = ready.pop()
                order.append(inst)
                for reader in readers[inst]:
                    waiting[reader].discard(inst)
                    if not waiting[reader]:
                        ready.append(reader)
            return order, ends

        def evaluate(net, forced, order):
            values = {net: forced}
            for inst in order:
                master = start.masters[inst]
                cell = library[master]
                inputs = {pin: values.get(start.cells[inst].get(pin), None) for pin in cell.inputs}
                for pin in cell.inputs:
                    if inputs[pin] is None:
                        other = start.cells[inst].get(pin)
                        inputs[pin] = value(other) if other is not None else 0
                for out_pin, out_net in start.cells[inst].items():
                    if is_output(cell, out_pin):
                        values[out_net] = self.simulation.function(master, out_pin)(inputs, MASK)
            return values

        cost_memo = {}

        def cost(net):
            """Cells that resolving a new net may take, roughly"""
            stack = [net]
            while stack:
                item = stack[-1]
                if item in cost_memo:
                    stack.pop()
                    continue
                driver = new.driver.get(item)
                if driver is None or driver[0] == "":
                    cost_memo[item] = 0
                    stack.pop()
                    continue
                kind = library[new.masters[driver[0]]].kind
                item_value = new_simulation.value(item)
                if kind == "tie" or item_value in self.index:
                    cost_memo[item] = 0
                elif kind != "comb" or (MASK ^ item_value) in self.index:
                    cost_memo[item] = 1
                else:
                    inputs = [new.cells[driver[0]].get(pin) for pin in library[new.masters[driver[0]]].inputs]
                    missing = [other for other in inputs if other is not None and other not in cost_memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    cost_memo[item] = min(1 + sum(cost_memo[other] for other in inputs if other is not None), 10 ** 6)
                stack.pop()
            return cost_memo[net]

        def new_cone(net):
            found, frontier = {net}, [net]
            for _ in range(reach):
                following = []
                for item in frontier:
                    driver = new.driver.get(item)
                    if driver is None or driver[0] == "" or library[new.masters[driver[0]]].kind != "comb":
                        continue
                    for pin in library[new.masters[driver[0]]].inputs:
                        other = new.cells[driver[0]].get(pin)
                        if other is not None and other not in found:
                            found.add(other)
                            following.append(other)
                frontier = following
            return found

        # Candidate nets: the comb-driven nets near each changed endpoint,
        # most shared first
        changed = [key for key in changed if key in start_ends and key in new_ends]
        targets = {}
        shared = defaultdict(set)
        for key in changed:
            frontier = [start_ends[key]]
            for level in range(depth):
                following = []
                for net in frontier:
                    if key in shared[net]:
                        continue
                    driver = start.driver.get(net)
                    if driver is None or driver[0] == "" or library[start.masters[driver[0]]].kind != "comb" \
                            or start.kinds.get(net, "SIGNAL") != "SIGNAL" or net in self.port_nets:
                        continue
                    shared[net].add(key)
                    for pin in library[start.masters[driver[0]]].inputs:
                        other = start.cells[driver[0]].get(pin)
                        if other is not None:
                            following.append(other)
                frontier = following
        order_of = sorted(shared, key=lambda net: (-len(shared[net]), net))

        fixed = set()
        self.substitutions = []
        for net in order_of:
            if shared[net] <= fixed or net in banned:
                continue
            walked = forward(net)
            if walked is None:
                continue
            cells, ends = walked
            if any(key not in new_ends or key not in start_ends for key in ends):
                continue
            zero = evaluate(net, 0, cells)
            one = evaluate(net, MASK, cells)
            need_one = need_zero = 0
            feasible = True
            for key in ends:
                if key not in targets:
                    targets[key] = new_simulation.value(new_ends[key])
                target = targets[key]
                end_net = start_ends[key]
                low = zero.get(end_net, value(end_net))
                high = one.get(end_net, value(end_net))
                if (low ^ target) & (high ^ target):
                    feasible = False
                    break
                care = low ^ high
                need_one |= care & (MASK ^ high ^ target)
                need_zero |= care & (high ^ target)
            if not feasible or need_one & need_zero:
                continue
            # A net that few patterns reach can match a wrong function by
            # chance, so it needs enough patterns that tell its values apart
            care = need_one | need_zero
            pending = [key for key in ends if key in shared[net] and key not in fixed]
            if bin(care).count("1") < least_care or len(pending) < least_shared:
                continue
            choices = set()
            for key in pending:
                choices |= new_cone(new_ends[key])
            best = None
            for other in sorted(choices):
                other_value = new_simulation.value(other)
                for inverted in (False, True):
                    if ((other_value ^ (MASK if inverted else 0) ^ need_one) & care) == 0:
                        price = cost(other) + (1 if inverted else 0)
                        if best is None or price < best[0]:
                            best = (price, other, inverted)
            rebuild = sum(cost(new_ends[key]) for key in pending)
            if best is None or best[0] > rebuild:
                continue
            price, other, inverted = best
            self.substitutions.append((net, other, inverted, sorted(ends), pending))
            fixed |= set(pending) | (set(changed) & ends)
            for key_net, key_value in evaluate(net, new_simulation.value(other) ^ (MASK if inverted else 0),
                                               cells).items():
                current[key_net] = key_value

        # Logic behind a mended net changes its function, so no new net may
        # be resolved onto it
        if not hasattr(self, "full_index"):
            self.full_index = {value_key: list(nets) for value_key, nets in self.index.items()}
        self.index = defaultdict(list, {value_key: list(nets) for value_key, nets in self.full_index.items()})
        behind = set()
        for net, *_ in self.substitutions:
            behind.add(net)
            for inst in forward(net)[0]:
                for pin, out_net in start.cells[inst].items():
                    if is_output(library[start.masters[inst]], pin):
                        behind.add(out_net)
        for value_key in list(self.index):
            kept = [net for net in self.index[value_key] if net not in behind]
            if kept:
                self.index[value_key] = kept
            else:
                del self.index[value_key]
        self.behind = behind
        return [key for key in changed if key not in fixed], start_ends

    def delayed(self, net):
        inst, _ = self.start.driver[net]
        return bool(inst) and bool(DELAY_CELL.match(self.start.masters[inst]))

    def build(self, net):
        """The cell of the new synthesis that drives net, added to the start.
        Returns the nets its inputs need."""
        inst, _ = self.new.driver[net]
        if inst == "":
            raise SystemExit(f"port net {net} has no partner in the start")
        master = self.new.masters[inst]
        cell = self.library[master]
        pins = {}
        for pin in cell.outputs:
            output = self.new.cells[inst].get(pin)
            if output is not None and output not in self.resolved:
                name = self.net_name(output)
                pins[pin] = self.add_net(name)
                self.resolved[output] = ("net", name)
        inputs = {pin: self.new.cells[inst].get(pin) for pin in cell.inputs}
        name = unescaped(inst)
        if cell.kind == "flop":
            found = PLAIN_FLOP.match(master)
            if not found:
                raise SystemExit(f"new register {name} is a {master}")
            master = f"SDFHx1_ASAP7_75t_{found.group(1)}"
            pins["D"] = ("new", inputs["D"])
            pins["CLK"] = ("clock", clock_root(self.new, self.library, inputs["CLK"]))
            self.add_cell(name, master, "flop", pins)
            return {inputs["D"]}
        if cell.kind == "tie":
            self.add_cell(f"{PREFIX}cell_{name.strip('_')}", master, "tie", pins)
            return set()
        if cell.kind != "comb":
            raise SystemExit(f"{name} ({master}) has no partner in the start")
        for pin, item in inputs.items():
            pins[pin] = ("new", item)
        self.add_cell(f"{PREFIX}cell_{name.strip('_')}", master, "logic", pins)
        return {item for item in inputs.values() if item is not None}

    def target(self, item):
        """A pin's connection once its new net is resolved."""
        if item[0] != "new":
            return item
        return self.resolved[item[1]]

    # ------------------------------------------------------------------------
    # Places, taps, clocks and scan
    # ------------------------------------------------------------------------

    def reach(self, net, point):
        """Distance from point to the nearest pin of a start net."""
        best = math.inf
        inst, _ = self.start.driver.get(net, ("", ""))
        members = [inst] + [load for load, _ in self.start.loads.get(net, [])]
        for member in members:
            if member in self.start.places:
                best = min(best, distance(self.start.places[member][:2], point))
        if self.delayed(net) or self.trunk(net):
            best += 50000

        # A port's net is taken last of all, since the views and the port
        # budgets hold its load
        if net in self.port_nets:
            best += 10 ** 9
        return best

    def trunk(self, net):
        """A net that drives repeaters, such as the trunk of the reset tree.
        A pin added there slows every path behind it, so a leaf is taken
        where one lies within 50 um more."""
        return any(load and (REPEATER.match(self.start.masters[load]) or INVERTER.match(self.start.masters[load]))
                   for load, _ in self.start.loads.get(net, []))

    def nearest(self, nets, point):
        return min(nets, key=lambda net: (self.reach(net, point), net))

    def units(self):
        """The unit of every new cell: a register's own, and for logic the
        one unit of all the registers it feeds through new logic."""
        loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, item in cell["pins"].items():
                item = self.target(item)
                if item[0] == "net" and pin not in self.library[cell["master"]].outputs:
                    loads[item[1]].append(name)
        ends = defaultdict(list)
        for inst, pin, item in self.reconnects:
            item = self.target(item)
            if item[0] == "net":
                ends[item[1]].append(unescaped(inst))
        found = {}
        for name, cell in self.cells.items():
            if cell["kind"] == "flop":
                found[name] = unit_of(name)
                continue
            registers = set()
            queue = [name]
            seen = {name}
            while queue:
                current = queue.pop()
                for pin, item in self.cells[current]["pins"].items():
                    item = self.target(item)
                    if item[0] != "net" or pin not in self.library[self.cells[current]["master"]].outputs:
                        continue
                    registers |= {unit_of(end) for end in ends.get(item[1], [])}
                    for load in loads.get(item[1], []):
                        if self.cells[load]["kind"] == "flop":
                            registers.add(unit_of(load))
                        elif load not in seen:
                            seen.add(load)
                            queue.append(load)
            found[name] = registers.pop() if len(registers) == 1 else None
        return found

    def place(self, groups, beside):
        places = self.start.places
        self.units_of = self.units()

        # A register named under beside stands on the start register of the
        # same bit, and the placer takes the nearest free site
        fixed = {}
        for name, cell in self.cells.items():
            for register, partner in beside.items():
                if cell["kind"] != "flop" or not name.startswith(register + "["):
                    continue
                bit = name[len(register):].split("$")[0]
                partners = sorted(inst for inst in self.start.cells if unescaped(inst).startswith(partner + "[")
                                  or unescaped(inst).startswith(partner + "$"))
                same_bit = [inst for inst in partners if unescaped(inst).startswith(partner + bit)]
                if not partners:
                    raise SystemExit(f"no start register {partner} for {name}")
                fixed[name] = places[(same_bit or partners)[0]][:2]
                self.partners[name] = unescaped((same_bit or partners)[0])

        # Cells of a unit that has a group stay inside its region
        def inside(name, point):
            group = groups.get(self.units_of[name])
            if group is None:
                return point
            x_low, y_low, x_high, y_high = group[1]
            return (min(max(point[0], x_low), x_high), min(max(point[1], y_low), y_high))

        producer = {}
        for name, cell in self.cells.items():
            for pin, item in cell["pins"].items():
                if item[0] == "net" and pin in self.library[cell["master"]].outputs:
                    producer[item[1]] = name
        anchors = defaultdict(list)
        links = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, item in cell["pins"].items():
                item = self.target(item)
                if item[0] == "tap":
                    drivers = [self.start.driver[net][0] for net in item[1]]
                    sources = [inst for inst in drivers if inst and not REPEATER.match(self.start.masters[inst])
                               and not INVERTER.match(self.start.masters[inst])]
                    if len(sources) == 1:
                        anchors[name].append(places[sources[0]][:2])
                elif item[0] == "net" and item[1] in producer and producer[item[1]] != name:
                    links[name].append(producer[item[1]])
                    links[producer[item[1]]].append(name)
        for inst, pin, item in self.reconnects:
            item = self.target(item)
            if item[0] == "net" and item[1] in producer:
                anchors[producer[item[1]]] += [places[inst][:2]] * 2

        # A new register is drawn to the middle of its own unit's registers
        # as well, so that each copy of a field sits with its own block
        for name, cell in self.cells.items():
            if cell["kind"] != "flop":
                continue
            unit = unit_of(name) + "."
            members = sorted(places[inst][:2] for inst in self.start.cells
                             if unescaped(inst).startswith(unit) and SCAN_FLOP.match(self.start.masters[inst]))
            if members:
                middle = (sorted(p[0] for p in members)[len(members) // 2],
                          sorted(p[1] for p in members)[len(members) // 2])
                anchors[name] += [middle] * 4
        everything = [point for points in anchors.values() for point in points]
        # A change without new cells has no anchors at all
        middle = (sum(p[0] for p in everything) / max(1, len(everything)),
                  sum(p[1] for p in everything) / max(1, len(everything)))
        self.places = {}
        for name in self.cells:
            points = anchors[name] or [middle]
            self.places[name] = inside(name, (sum(p[0] for p in points) / len(points),
                                              sum(p[1] for p in points) / len(points)))
        self.places.update(fixed)
        for _ in range(200):
            for name in sorted(self.cells):
                if name in fixed:
                    continue
                points = anchors[name] + [self.places[other] for other in links[name]]
                if points:
                    self.places[name] = inside(name, (sum(p[0] for p in points) / len(points),
                                                      sum(p[1] for p in points) / len(points)))
        self.places = {name: (int(x), int(y)) for name, (x, y) in self.places.items()}
        self.groups = {name: groups[unit][0] for name, unit in self.units_of.items() if unit in groups}

    def choose_taps(self):
        for name, cell in self.cells.items():
            for pin, item in cell["pins"].items():
                item = self.target(item)
                if item[0] == "tap":
                    item = ("net", self.nearest(item[1], self.places[name]))
                cell["pins"][pin] = item
        for index, (inst, pin, item) in enumerate(self.reconnects):
            item = self.target(item)
            if item[0] == "tap":
                item = ("net", self.nearest(item[1], self.start.places[inst][:2]))
            self.reconnects[index] = (inst, pin, item)

    def tree_depth(self, net):
        """Repeaters between an input port and a net of its buffer tree, or
        None for a net that logic drives."""
        depth = 0
        while depth < 64:
            inst, _ = self.start.driver.get(net, (None, None))
            if inst is None:
                return None
            if inst == "":
                return depth
            master = self.start.masters[inst]
            if not (REPEATER.match(master) or INVERTER.match(master)):
                return None
            net = self.start.cells[inst].get("A")
            depth += 1
        return None

    def nearest_pin(self, net, point):
        driver, _ = self.start.driver[net]
        members = [driver] + [load for load, _ in self.start.loads.get(net, [])]
        places = [self.start.places[member][:2] for member in members if member in self.start.places]
        return min(places, key=lambda place: distance(place, point)) if places else None

    def share_buffer_roots(self):
        """New pins on a net inside a repeater tree of the start take their
        own repeater, fed from the tree's root, the output of the logic or
        register that drives the tree. The tree's loads and its repeaters'
        sizes were chosen for the old loads alone, so new pins there slow
        every path through it; at the root they add one pin. A tree that
        gains few pins on nets of few loads keeps them."""
        start = self.start
        pins_on = defaultdict(list)
        for name, cell in sorted(self.cells.items()):
            for pin, item in sorted(cell["pins"].items()):
                if item[0] == "net" and item[1] in start.driver and not is_output(self.library[cell["master"]], pin):
                    pins_on[item[1]].append((name, pin))
        by_root = defaultdict(list)
        busiest = defaultdict(int)
        for net, pins in sorted(pins_on.items()):
            root, inverted = net, False
            for _ in range(64):
                inst, _ = start.driver.get(root, ("", ""))
                if not inst:
                    break
                master = start.masters[inst]
                if not (REPEATER.match(master) or INVERTER.match(master)) or DELAY_CELL.match(master):
                    break
                inverted ^= bool(INVERTER.match(master))
                root = start.cells[inst].get("A")
            inst, _ = start.driver.get(root, ("", ""))
            if root == net or not inst or root in self.port_nets or start.kinds.get(root, "SIGNAL") != "SIGNAL" \
                    or self.library[start.masters[inst]].kind not in ("comb", "flop"):
                continue
            by_root[(root, inverted)] += pins
            busiest[(root, inverted)] = max(busiest[(root, inverted)], len(start.loads.get(net, ())))
        self.root_notes = []
        for (root, inverted), pins in sorted(by_root.items()):
            if len(pins) < ROOT_PINS and busiest[(root, inverted)] < ROOT_LOADS:
                continue
            loads = [self.places[name] for name, _ in pins]
            centre = (sum(p[0] for p in loads) // len(loads), sum(p[1] for p in loads) // len(loads))
            buffer = f"{PREFIX}root_{root.strip('_')}{'_inverted' if inverted else ''}".replace("[", "_").replace("]", "")
            output = self.add_net(f"{buffer}_net")
            self.add_cell(buffer, ROOT_INVERTER if inverted else TREE_BUFFER, "tree", {"A": ("net", root), "Y": output})
            self.places[buffer] = centre
            for name, pin in pins:
                self.cells[name]["pins"][pin] = output
            self.root_notes.append((buffer, root, inverted, len(pins)))

    def share_tree_taps(self, groups):
        """Nets of an input port's buffer tree, the resets above all, take
        at most SHARED_TREE_PINS new pins each. More share one buffer, fed
        from the shallowest net of that tree with a pin within TREE_REACH of
        them and placed at that pin. The tree's own registers then keep
        their timing, and the new ones get the signal early."""
        start = self.start
        tree_values = set()
        for port, direction in start.ports.items():
            if direction == "input":
                value = self.simulation.value(start.port_nets.get(port, port))
                tree_values |= {value, MASK ^ value}
        pins_on = defaultdict(list)
        for name, cell in sorted(self.cells.items()):
            for pin, item in sorted(cell["pins"].items()):
                if item[0] == "net" and item[1] in start.driver and pin not in self.library[cell["master"]].outputs:
                    pins_on[item[1]].append((name, pin))
        for net, pins in sorted(pins_on.items()):
            value = self.simulation.value(net)
            if len(pins) <= TREE_PINS or value not in tree_values:
                continue
            loads = [self.places[name] for name, _ in pins]
            centre = (sum(p[0] for p in loads) / len(loads), sum(p[1] for p in loads) / len(loads))
            choices = []
            for other in [net] + self.index.get(value, []):
                depth = self.tree_depth(other)
                place = self.nearest_pin(other, centre)
                if place is not None and (other == net or (depth is not None and distance(place, centre) <= TREE_REACH)):
                    choices.append((depth if depth is not None else 64, distance(place, centre), other, place))
            depth, _, source, point = min(choices)
            buffer = f"{PREFIX}tree_{net.strip('_')}"
            output = self.add_net(f"{buffer}_net")
            self.add_cell(buffer, TREE_BUFFER, "tree", {"A": ("net", source), "Y": output})
            self.places[buffer] = point
            units = {self.units_of.get(name) for name, _ in pins}
            for unit, (group, box) in groups.items():
                if units == {unit} and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                    self.groups[buffer] = group
            for name, pin in pins:
                self.cells[name]["pins"][pin] = output
            self.tree_notes.append((buffer, net, source, len(pins)))

    def scan(self):
        start = self.start
        library = self.library
        flops = [inst for inst, master in start.masters.items() if SCAN_FLOP.match(master) and inst not in self.dropped]
        roots = {inst: clock_root(start, library, start.cells[inst].get("CLK")) for inst in flops}
        domains = {inst: clock_domain(start, library, root) for inst, root in roots.items()}
        scan_inputs = {inst: self.scan_sources.get(inst, start.cells[inst].get("SI")) for inst in flops}

        leaves = {}
        for inst in flops:
            net = start.cells[inst].get("SE")
            driver = start.driver.get(net, ("", ""))[0]
            found = re.match(r"INVx(\d+)_", start.masters.get(driver, ""))
            if found and int(found.group(1)) >= 2:
                leaves[net] = [start.places[driver][:2], len(start.loads[net]), driver]
        self.scan_notes = []
        self.clock_notes = []
        sinks = defaultdict(int)
        for inst in flops:
            sinks[start.cells[inst].get("CLK")] += 1

        for name in sorted(name for name, cell in self.cells.items() if cell["kind"] == "flop"):
            cell = self.cells[name]
            point = self.places[name]
            root = cell["pins"]["CLK"][1]
            domain = clock_domain(self.new, library, root)
            same_root = [inst for inst in flops if roots[inst] == root]
            if CLOCK_FANOUT:
                same_root = [inst for inst in same_root if sinks[start.cells[inst]["CLK"]] < CLOCK_FANOUT]
            if not same_root:
                raise SystemExit(f"no flop of the start is clocked from {root}, as {name} is")
            neighbour = min(same_root, key=lambda inst: (distance(start.places[inst][:2], point), inst))
            cell["pins"]["CLK"] = ("net", start.cells[neighbour]["CLK"])
            sinks[start.cells[neighbour]["CLK"]] += 1
            self.clock_notes.append((name, start.cells[neighbour]["CLK"], unescaped(neighbour)))

            # Chain: the new flop goes in front of its nearest flop of the
            # same clock that is not a synchronizer's second stage
            followers = [inst for inst in flops if domains[inst] == domain and "stage2_q" not in inst]
            follower = min(followers, key=lambda inst: (distance(start.places[inst][:2], point), inst))
            output = cell["pins"]["QN"][1]
            cell["pins"]["SI"] = ("net", scan_inputs[follower])
            self.reconnects.append((follower, "SI", ("net", output)))
            scan_inputs[follower] = output

            # Test enable by the rule for new SE pins
            usable = [net for net, (place, loads, _) in leaves.items() if loads + 1 <= SE_FANOUT]
            leaf = min(usable, key=lambda net: (distance(leaves[net][0], point), net))
            if distance(leaves[leaf][0], point) > 20000:
                pair = f"{PREFIX}scan_enable_{len(self.scan_notes)}"
                self.add_cell(f"{pair}_first", SE_INVERTER, "scan",
                              {"A": ("net", leaf), "Y": self.add_net(f"{pair}_inverted")})
                self.add_cell(f"{pair}_second", SE_INVERTER, "scan",
                              {"A": ("net", f"{pair}_inverted"), "Y": self.add_net(f"{pair}_net")})
                self.places[f"{pair}_first"] = point
                self.places[f"{pair}_second"] = point
                leaves[leaf][1] += 1
                leaves[f"{pair}_net"] = [point, 0, f"{pair}_second"]
                leaf = f"{pair}_net"
            cell["pins"]["SE"] = ("net", leaf)
            leaves[leaf][1] += 1
            self.scan_notes.append((name, domain, unescaped(follower), leaf, leaves[leaf][2]))
        self.leaves = leaves

    # ------------------------------------------------------------------------
    # Logic the change leaves without loads
    # ------------------------------------------------------------------------

    def unloaded(self):
        start = self.start
        loads = {net: set(items) for net, items in start.loads.items()}
        for inst, pin, _ in self.reconnects:
            net = start.cells[inst].get(pin)
            if net in loads:
                loads[net].discard((inst, pin))
        dead = set()
        changed = True
        while changed:
            changed = False
            for inst, pins in start.cells.items():
                if inst in dead:
                    continue
                cell = self.library[start.masters[inst]]
                if cell.kind not in ("comb",) or not cell.outputs:
                    continue
                outputs = [net for pin, net in pins.items() if is_output(cell, pin)]
                if outputs and all(not loads.get(net) for net in outputs):
                    dead.add(inst)
                    changed = True
                    for pin, net in pins.items():
                        if is_input(cell, pin) and net in loads:
                            loads[net].discard((inst, pin))
        return sorted(dead - {inst for inst in start.cells if not any(
            is_output(self.library[start.masters[inst]], pin) for pin in start.cells[inst])})

    # ------------------------------------------------------------------------
    # Removal of dropped registers and of logic left without loads
    # ------------------------------------------------------------------------

    def dead_cells(self, loads, dropped):
        """Start cells whose outputs all lose their loads, from the
        dropped registers back through the logic that fed only them."""
        start = self.start
        loads = {net: set(items) for net, items in loads.items()}
        readers = defaultdict(list)
        for inst, pins in start.cells.items():
            cell = self.library[start.masters[inst]]
            for pin, net in pins.items():
                if is_input(cell, pin):
                    readers[inst].append((pin, net))
        dead = set()
        queue = list(dropped)
        for inst in start.cells:
            cell = self.library[start.masters[inst]]
            if cell.kind in ("comb", "tie", "gate") and cell.outputs:
                queue.append(inst)
        while queue:
            inst = queue.pop()
            if inst in dead:
                continue
            cell = self.library[start.masters[inst]]
            if inst not in dropped:
                if cell.kind not in ("comb", "tie", "gate"):
                    continue
                outputs = [net for pin, net in start.cells[inst].items() if is_output(cell, pin)]
                if not outputs or any(loads.get(net) for net in outputs):
                    continue
            dead.add(inst)
            for pin, net in readers[inst]:
                if net in loads:
                    loads[net].discard((inst, pin))
                    if not loads[net]:
                        driver = start.driver.get(net, ("", ""))[0]
                        if driver and driver not in dead:
                            queue.append(driver)
        return dead

    def remove(self, removed):
        """Cells of the start that the change retires: the registers it
        drops and the logic left without loads once the changed endpoints
        take their new cones. Each scan chain closes over a dropped register,
        its follower taking the dropped register's own scan input."""
        start = self.start
        for key in removed:
            inst = start.by_plain.get(key[4:])
            if inst is None:
                raise SystemExit(f"removed register {key[4:]} has no cell in the start")
            self.dropped.add(inst)
        baseline = self.dead_cells(start.loads, set())

        # Loads once the change is made: the reconnected pins leave their
        # nets, and the new cells' pins join nets of the start
        loads = {net: set(items) for net, items in start.loads.items()}
        for inst, pin, _ in self.reconnects:
            net = start.cells[inst].get(pin)
            if net in loads:
                loads[net].discard((inst, pin))
        for name, cell in self.cells.items():
            for pin, item in cell["pins"].items():
                item = self.target(item)
                if item[0] == "net" and item[1] in start.driver and not is_output(self.library[cell["master"]], pin):
                    loads.setdefault(item[1], set()).add((name, pin))

        # Scan chains over the dropped registers: a scan input, or a
        # repeater that leads only to scan inputs (a hold buffer of the
        # chain), takes the dropped register's own scan input
        def scan_only(inst, seen):
            master = start.masters.get(inst, "")
            if not (REPEATER.match(master) or INVERTER.match(master)) or inst in seen:
                return False
            seen.add(inst)
            output = start.cells[inst].get("Y")
            followers = loads.get(output, ())
            return bool(followers) and all(
                pin == "SI" and load in start.cells or load in start.cells and scan_only(load, seen)
                for load, pin in followers)

        for inst in sorted(self.dropped):
            for pin, net in start.cells[inst].items():
                if not is_output(self.library[start.masters[inst]], pin):
                    continue
                for load, load_pin in sorted(loads.get(net, ())):
                    if load not in start.cells or load in self.dropped and load_pin == "SI":
                        continue
                    if load_pin != "SI" and not (load_pin == "A" and scan_only(load, set())):
                        continue
                    source = start.cells[inst].get("SI")
                    while start.driver.get(source, ("", ""))[0] in self.dropped:
                        source = start.cells[start.driver[source][0]].get("SI")
                    self.reconnects.append((load, load_pin, ("net", source)))
                    loads[net].discard((load, load_pin))
                    loads.setdefault(source, set()).add((load, load_pin))
                    if load_pin == "SI":
                        self.scan_sources[load] = source

        dead = self.dead_cells(loads, self.dropped) - baseline
        for inst in sorted(self.dropped):
            for pin, net in start.cells[inst].items():
                if not is_output(self.library[start.masters[inst]], pin):
                    continue
                alive = sorted(load for load, _ in loads.get(net, ()) if load not in dead)
                if alive:
                    raise SystemExit(f"removed register {unescaped(inst)} still drives {', '.join(alive[:5])}")
        for inst in sorted(dead):
            kind = "flop" if inst in self.dropped else self.library[start.masters[inst]].kind
            self.removed_notes.append((inst, kind))
        return sorted(dead)


# ============================================================================
# Main
# ============================================================================

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--group", action="append", default=[], metavar="UNIT=GROUP:XL,YL,XH,YH")
    parser.add_argument("--beside", action="append", default=[], metavar="REGISTER=START_REGISTER")
    parser.add_argument("--prefix", default="eco2_", help="name prefix of the new cells and nets")
    parser.add_argument("--remove", action="store_true",
                        help="remove the registers the change drops and the logic it leaves without loads")
    parser.add_argument("--keep-spares", action="store_true", help="take no net of a spare cell")
    parser.add_argument("--clock-fanout", type=int, help="most sinks of a clock leaf that takes a new register")
    parser.add_argument("--tree-pins", type=int,
                        help=f"new pins on one net of an input's buffer tree kept there, {SHARED_TREE_PINS} unless given")
    parser.add_argument("--tree-roots", action="store_true",
                        help="feed new pins on a start repeater tree from the tree's root through a new repeater")
    parser.add_argument("--rectify", action="store_true",
                        help="mend changed endpoints at a net inside their cones where that takes fewer cells")
    parser.add_argument("--register", action="append", default=[], metavar="CELL=REGISTER",
                        help="a register of the start and of the old netlist held by a cell of another name, "
                             "such as a spare flop that a metal-only change made a register")
    args = parser.parse_args()
    global PREFIX, KEEP_SPARES, CLOCK_FANOUT, TREE_PINS
    ALIASES.update(value.split("=", 1) for value in args.register)
    PREFIX = args.prefix
    KEEP_SPARES = args.keep_spares
    CLOCK_FANOUT = args.clock_fanout
    if args.tree_pins is not None:
        TREE_PINS = args.tree_pins
    groups = {}
    for value in args.group:
        unit, _, rest = value.partition("=")
        group, _, box = rest.partition(":")
        groups[unit] = (group, tuple(int(number) for number in box.split(",")))
    beside = dict(value.split("=", 1) for value in args.beside)

    old = read_verilog(args.old, "old")
    new = read_verilog(args.new, "new")

    # A register given without the suffix that synthesis adds to its name
    # is the one register of the new synthesis with that stem
    for cell, register in list(ALIASES.items()):
        if "$" in register:
            continue
        matches = sorted(name for name in map(unescaped, new.cells) if name.split("$")[0] == register)
        if len(matches) != 1:
            raise SystemExit(f"{len(matches)} registers of the new synthesis are named {register}, for {cell}")
        ALIASES[cell] = matches[0]
    start = read_start(args.start)
    wanted = set(old.masters.values()) | set(new.masters.values()) | set(start.masters.values())
    wanted |= {"INVx1_ASAP7_75t_R", SE_INVERTER, TREE_BUFFER, ROOT_INVERTER}
    wanted |= {f"SDFHx1_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")}
    library = read_liberty(args.liberty, wanted)
    if args.remove:
        keep_start_names(old, new)
    for netlist in (old, new, start):
        netlist.index(library)
    prover = Prover(library)

    # Endpoints whose logic changed, and registers added or removed
    changed, added, removed, proved, new_simulation = compare(old, new, library, prover, args.threads)
    report = open(args.report, "w")
    report.write(f"endpoints proved unchanged: {proved}\n")
    report.write(f"endpoints changed: {len(changed)}\n")
    for key in changed:
        report.write(f"  changed {key}\n")
    report.write(f"registers added: {len(added)}\n")
    for key in added:
        report.write(f"  added {key[4:]}\n")
    report.write(f"registers removed: {len(removed)}\n")
    for key in removed:
        report.write(f"  removed {key[4:]} ({'removed' if args.remove else 'left in place'})\n")
    renamed = {key.split("$")[0] for key in added} & {key.split("$")[0] for key in removed}
    if renamed:
        raise SystemExit(f"registers renamed by the change: {', '.join(sorted(renamed))}")

    # Nets of the new logic, and where the changed endpoints connect
    new_ends = endpoints(new, library)
    patch = Patch(new, start, library, prover, args.threads)
    wanted_nets = []
    rebuild = changed
    if args.rectify:
        # A mended net with more than a tenth of its endpoints (and more than
        # two) not proved is barred, and the search runs again without it
        banned = set()
        for _ in range(8):
            rebuild, start_ends = patch.rectify(changed, new_ends, new_simulation, banned)
            prover.overrides = {("start", net): (new, other, inverted)
                                for net, other, inverted, _, _ in patch.substitutions}
            checked = sorted(set(changed) | {key for _, _, _, ends, _ in patch.substitutions for key in ends})
            proofs = prover.equal_all([(start, start_ends[key], new, new_ends[key], False) for key in checked
                                       if key not in rebuild], args.threads)
            failed = {key for key, equal in zip([key for key in checked if key not in rebuild], proofs) if not equal}
            wrong = {net for net, _, _, ends, _ in patch.substitutions if len(failed & set(ends)) > max(2, len(ends) // 10)}
            if not wrong:
                break
            banned |= wrong
        complements = {}
        for net, other, inverted, ends, pending in patch.substitutions:
            target = ("new", other)
            if inverted:
                if other not in complements:
                    name = f"{patch.net_name(other)}_complement"
                    patch.add_cell(f"{PREFIX}complement_{other.strip('_')}", "INVx1_ASAP7_75t_R", "logic",
                                   {"A": ("new", other), "Y": patch.add_net(name)})
                    complements[other] = ("net", name)
                target = complements[other]
            for inst, pin in start.loads[net]:
                patch.reconnects.append((inst, pin, target))
            wanted_nets.append(other)
    for key in rebuild:
        kind, _, name = key.partition(":")
        if kind == "reg":
            inst, pin = start.by_plain.get(name), "D"
        elif kind == "cut":
            inst_name, pin = name.rsplit("/", 1)
            inst = start.by_plain.get(inst_name)
        else:
            raise SystemExit(f"{key} changed, which the edits do not cover")
        if inst is None:
            raise SystemExit(f"{key} has no cell in the start")
        patch.reconnects.append((inst, pin, ("new", new_ends[key])))
        wanted_nets.append(new_ends[key])
    for key in added:
        wanted_nets.append(new.cells[new.by_plain[key[4:]]]["QN"])
    patch.resolve(wanted_nets, new_simulation)

    # Every endpoint behind a mended net is proved against the new synthesis;
    # one that still fails after the rounds above is rebuilt whole
    if args.rectify:
        failed = sorted(failed)
        for key in failed:
            if key.startswith("port:"):
                raise SystemExit(f"{key} is not proved behind a mended net, and the edits do not rebuild ports")
            inst_name, pin = (key[4:], "D") if key.startswith("reg:") else key[4:].rsplit("/", 1)
            inst = start.by_plain.get(inst_name)
            patch.reconnects.append((inst, pin, ("new", new_ends[key])))
        patch.resolve([new_ends[key] for key in failed], new_simulation)
        report.write(f"nets mended in place: {len(patch.substitutions)}, {len(banned)} barred; endpoints proved behind "
                     f"them: {len(checked) - len(rebuild) - len(failed)} of {len(checked)}; changed endpoints rebuilt "
                     f"whole: {len(rebuild)}, and {len(failed)} not proved\n")
        for net, other, inverted, ends, pending in patch.substitutions:
            report.write(f"  mended {net}: {len(start.loads[net])} loads, {len(ends)} endpoints behind it "
                         f"({len(pending)} changed), from new net {other}{' inverted' if inverted else ''}\n")
        for key in failed:
            report.write(f"  not proved {key}, rebuilt whole\n")
    for key in added:
        if key[4:] not in patch.cells:
            raise SystemExit(f"new register {key[4:]} matches logic of the start")
    patch.place(groups, beside)
    patch.choose_taps()
    patch.share_tree_taps(groups)
    if args.tree_roots:
        patch.share_buffer_roots()
    retired = patch.remove(removed) if args.remove else []
    patch.scan()

    # Edits
    with open(args.edits, "w") as edits:
        for net in patch.nets:
            edits.write(f"net\t{net}\n")
        for name, cell in sorted(patch.cells.items()):
            x, y = patch.places[name]
            group = patch.groups.get(name, "-")
            edits.write(f"cell\t{odb_name(name)}\t{cell['master']}\t{x}\t{y}\t{cell['kind']}\t{group}\n")
        for name, cell in sorted(patch.cells.items()):
            for pin, item in sorted(cell["pins"].items()):
                edits.write(f"pin\t{odb_name(name)}\t{pin}\t{item[1]}\n")
        final = {}
        for inst, pin, item in patch.reconnects:
            final[(inst, pin)] = item[1]
        for (inst, pin), net in final.items():
            edits.write(f"pin\t{inst}\t{pin}\t{net}\n")
        for inst in retired:
            edits.write(f"remove\t{inst}\n")

    taps = sum(1 for cell in patch.cells.values() for item in cell["pins"].values()
               if item[0] == "net" and item[1] not in patch.nets)
    report.write(f"cells added: {len(patch.cells)}\n")
    for kind in ("logic", "flop", "tie", "tree", "scan"):
        report.write(f"  {kind}: {patch.counts[kind]}\n")
    report.write(f"pins on nets of the start: {taps}\n")
    report.write(f"pins moved on cells of the start: {len(patch.reconnects)}\n")
    for inst, pin, item in patch.reconnects:
        report.write(f"  {unescaped(inst)}/{pin} to {item[1]}\n")
    by_unit = defaultdict(int)
    for name, cell in patch.cells.items():
        if cell["kind"] == "logic":
            by_unit[patch.units_of.get(name) or "shared"] += 1
    for unit, count in sorted(by_unit.items()):
        group = f", group {groups[unit][0]}" if unit in groups else ""
        report.write(f"logic of {unit}: {count}{group}\n")
    for buffer, net, source, count in patch.tree_notes:
        report.write(f"tree {buffer}: {count} new pins of {net}, fed from {source}\n")
    for buffer, root, inverted, count in getattr(patch, "root_notes", []):
        report.write(f"root {buffer}: {count} new pins of the repeater tree of {root}{', inverted' if inverted else ''}\n")
    for name, partner in sorted(patch.partners.items()):
        report.write(f"place {name}: beside {partner}\n")
    for name, net, neighbour in patch.clock_notes:
        report.write(f"clock {name}: {net}, the leaf of {neighbour}\n")
    for name, domain, follower, leaf, driver in patch.scan_notes:
        report.write(f"scan {name}: {domain[5:]} chain, in front of {follower}; "
                     f"SE from {unescaped(driver)} ({patch.cells[driver]['master'] if driver in patch.cells else start.masters[driver]}), "
                     f"{patch.leaves[leaf][1]} loads on {leaf}\n")
    if args.remove:
        kinds = defaultdict(int)
        for _, kind in patch.removed_notes:
            kinds[kind] += 1
        report.write(f"cells removed: {len(retired)}\n")
        for kind in sorted(kinds):
            report.write(f"  {kind}: {kinds[kind]}\n")
        for inst, kind in patch.removed_notes:
            report.write(f"  removed {unescaped(inst)} ({start.masters[inst]}, {kind})\n")
        for load, source in sorted(patch.scan_sources.items()):
            report.write(f"scan {unescaped(load)}: takes {source}, over the removed registers\n")
    else:
        dead = patch.unloaded()
        report.write(f"cells of the start left without loads: {len(dead)}\n")
        for inst in dead:
            report.write(f"  unloaded {unescaped(inst)} ({start.masters[inst]})\n")
    report.close()
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
