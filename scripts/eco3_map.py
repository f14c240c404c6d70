#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco3_map.py : release 2.2 change mapped onto spare cells
# ----------------------------------------------------------------------------
# Usage: python3 scripts/eco3_map.py --old OLD.v --new NEW.v --start CELLS.txt
#            --liberty LIB... --edits EDITS.txt --report REPORT.txt
#            [--beside REGISTER=START_REGISTER:BIT]... [--protect REGISTER]...
#
# CELLS.txt is the routed start written by flow/eco3.tcl. No cell is added,
# removed or moved: every gate of the change is a spare cell of release 2.1,
# and the edits are connections only.
import argparse
import atexit
import os
import re
import shutil
import sys
import tempfile
import time
from collections import ChainMap, defaultdict
from itertools import combinations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_edits as base  # noqa: E402

PREFIX = "eco3_"
SPARE_CELL = re.compile(r"^spare_(\d\d_\d)_([a-z]+\d?\d?)$")
SPARE_KINDS = {"inv": ("inv0", "inv1"), "nand2": ("nand2",), "nor2": ("nor2",), "aoi21": ("aoi21",),
               "oai21": ("oai21",), "aoi22": ("aoi22",), "buf": ("buf",), "flop": ("flop",)}

# Longest leg behind each driver within 5% of the period, from the design
# plan's spare-cell section; a start cell drives as an INVx1 at worst
LEG_UM = {"INVx2": 49.5, "NAND2x1": 30.1, "NOR2x1": 30.6, "AOI21x1": 29.6, "OAI21x1": 30.2,
          "AOI22x1": 30.4, "BUFx2": 56.6, "SDFHx1": 25.3}
START_LEG_UM = 29.0

# New SE pins by the rule of the design review (LC-3)
SE_FANOUT = 32
SE_REACH_UM = 20.0

# Pins of a changed endpoint's cone where a patch is tried, counted from D,
# and the spare masters of a trial patch
PATCH_DEPTH = 3
TRIAL_MASTERS = {"inv": "INVx2_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R"}

SCAN_FLOP = re.compile(r"SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")


def plain(name):
    return base.unescaped(name)


def master_stem(master):
    return master.split("_ASAP7")[0]


# ============================================================================
# The start with the change applied
# ============================================================================

class Patched:
    """Release 2.1's netlist with changed connections, readable by the
    simulator and the prover. A spare flop that becomes a register is seen
    under the register's name, so that it meets the same cut point as the
    register of the new synthesis."""

    def __init__(self, start, library, tag):
        self.start = start
        self.library = library
        self.tag = tag
        self.cells = ChainMap({}, start.cells)
        self.masters = ChainMap({}, start.masters)
        self.driver = ChainMap({}, start.driver)
        self.ports = start.ports
        self.port_nets = start.port_nets
        self.aliases = {}

    def copy(self, tag):
        other = Patched(self.start, self.library, tag)
        other.cells.maps[0].update({name: dict(pins) for name, pins in self.cells.maps[0].items()})
        other.masters.maps[0].update(self.masters.maps[0])
        other.driver.maps[0].update(self.driver.maps[0])
        other.aliases = dict(self.aliases)
        return other

    def name_of(self, inst):
        return self.aliases.get(inst, inst)

    def connect(self, inst, pin, net):
        inst = self.name_of(inst)
        pins = dict(self.cells[inst])
        pins[pin] = net
        self.cells.maps[0][inst] = pins
        if base.is_output(self.library[self.masters[inst]], pin):
            self.driver.maps[0][net] = (inst, pin)

    def alias(self, spare, register):
        """The spare flop under the new register's name"""
        self.aliases[spare] = register
        self.masters.maps[0][register] = self.masters[spare]
        self.cells.maps[0][register] = dict(self.cells[spare])
        self.cells.maps[0][spare] = {}

    def netlist(self):
        """A plain netlist of the patched start, indexed, for full comparison"""
        netlist = base.Netlist(self.tag)
        for name, pins in self.cells.items():
            if not pins and name in self.aliases:
                continue
            netlist.cells[name] = dict(pins)
            netlist.masters[name] = self.masters[name]
        netlist.ports = dict(self.ports)
        netlist.port_nets = dict(self.port_nets)
        netlist.index(self.library)
        return netlist


def support(netlist, library, net):
    """Cut points behind a net: ports, registers, macro and gate outputs"""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        source = base.source_of(netlist, library, current)
        if source is not None:
            found.add(source)
            continue
        inst, _ = netlist.driver[current]
        cell = library[netlist.masters[inst]]
        if cell.kind == "tie":
            continue
        stack.extend(netlist.cells[inst].get(pin) for pin in cell.inputs)
    return found


def cone_nets(netlist, library, net):
    """Nets of the combinational cone behind a net, cut points included"""
    nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets or current is None:
            continue
        nets.add(current)
        if base.source_of(netlist, library, current) is not None:
            continue
        inst, _ = netlist.driver[current]
        cell = library[netlist.masters[inst]]
        stack.extend(netlist.cells[inst].get(pin) for pin in cell.inputs)
    return nets


# ============================================================================
# Mapping
# ============================================================================

class Mapping:
    def __init__(self, start, new, library, prover, threads, dbu, protected_nets):
        self.start = start
        self.new = new
        self.library = library
        self.prover = prover
        self.threads = threads
        self.dbu = dbu
        self.protected = protected_nets
        # Port nets keep their loads, so a new pin takes the net behind the
        # port's buffer
        self.port_nets = set(start.port_nets.get(port, port) for port in start.ports)
        self.patch = Patched(start, library, "patched")
        self.simulation = base.Simulation(start, library)
        self.new_simulation = base.Simulation(new, library)
        self.index = defaultdict(list)
        for net, (inst, _) in start.driver.items():
            if inst and plain(inst).startswith("spare_"):
                continue
            self.index[self.simulation.value(net)].append(net)
        self.spares = self.find_spares()
        self.used = {}
        self.nets = []
        self.notes = []
        self.proofs = []
        self.chains = []
        self.roles = []
        self.reconnected = []
        self.register_nets = {}
        self.trial_count = 0

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------

    def find_spares(self):
        """Every unused spare cell: inputs on its group's tie net, output open"""
        spares = defaultdict(list)
        for inst, master in self.start.masters.items():
            found = SPARE_CELL.match(plain(inst))
            if not found or found.group(2) == "tie":
                continue
            group, kind = found.groups()
            tie = f"spare_{group}_low"
            cell = self.library[master]
            pins = self.start.cells[inst]
            if all(pins.get(pin) == tie for pin in cell.inputs) and \
                    not any(pin in pins for pin in cell.outputs):
                spares[kind].append(inst)
        return spares

    def place(self, inst):
        return self.start.places[inst][:2]

    def microns(self, first, second):
        return (abs(first[0] - second[0]) + abs(first[1] - second[1])) / self.dbu

    def take(self, kind, point, use, group=None):
        """The unused spare of a kind in the given group, or else the one
        nearest to a point"""
        choices = [inst for member in SPARE_KINDS[kind] for inst in self.spares[member] if inst not in self.used]
        if not choices:
            raise SystemExit(f"no spare {kind} left for {use}")
        own = [inst for inst in choices if SPARE_CELL.match(plain(inst)).group(1) == group]
        inst = min(own or choices, key=lambda name: (self.microns(self.place(name), point), name))
        self.used[inst] = use
        return inst

    def group_for(self, kinds, point):
        """The group nearest to a point with a free cell of every kind that
        a patch needs, so that its cells stand together"""
        free = defaultdict(lambda: defaultdict(int))
        places = {}
        for kind in set(kinds):
            for member in SPARE_KINDS[kind]:
                for inst in self.spares[member]:
                    if inst not in self.used:
                        group = SPARE_CELL.match(plain(inst)).group(1)
                        free[group][kind] += 1
                        places.setdefault(group, self.place(inst))
        needed = defaultdict(int)
        for kind in kinds:
            needed[kind] += 1
        groups = [group for group, counts in free.items() if all(counts[kind] >= n for kind, n in needed.items())]
        if not groups:
            return None
        return min(groups, key=lambda group: (self.microns(places[group], point), group))

    def new_net(self, name):
        name = f"{PREFIX}{name}"
        if name in self.nets or name in self.start.driver:
            raise SystemExit(f"net {name} exists")
        self.nets.append(name)
        return name

    def gate(self, kind, point, use, inputs, output, group=None):
        """A spare gate with its inputs cut from the tie net"""
        inst = self.take(kind, point, use, group)
        for pin, net in inputs.items():
            if net in self.protected:
                raise SystemExit(f"{use}: {net} is in a protected cone")
            self.patch.connect(inst, pin, net)
        out_pin = next(iter(self.library[self.start.masters[inst]].outputs))
        self.patch.connect(inst, out_pin, output)
        return inst

    # ------------------------------------------------------------------------
    # Nets of the start by proof
    # ------------------------------------------------------------------------

    def equals(self, netlist, net, point, inverted=False, limit=200):
        """Nets of the start proved equal to a net of another netlist (or its
        complement), nearest to a point first"""
        simulation = {id(self.new): self.new_simulation, id(self.start): self.simulation}[id(netlist)]
        value = simulation.value(net)
        if inverted:
            value ^= base.MASK
        candidates = [item for item in self.index.get(value, [])
                      if item not in self.protected and item not in self.port_nets]
        candidates.sort(key=lambda item: (self.microns(self.driver_place(item), point), item))
        candidates = candidates[:limit]
        answers = self.prover.equal_all([(netlist, net, self.start, item, inverted) for item in candidates],
                                        self.threads)
        return [item for item, good in zip(candidates, answers) if good]

    def equal_cut(self, source, point, inverted=False):
        """Nets of the start proved equal to a cut point of the new synthesis"""
        kind, _, name = source.partition(":")
        if kind == "port":
            net = self.new.port_nets.get(name, name)
        elif kind == "reg":
            inst = self.new.by_plain[name]
            net = self.new.cells[inst]["QN"]
            inverted = not inverted
        else:
            raise SystemExit(f"cut point {source} is not a port or register")
        found = self.equals(self.new, net, point, inverted)
        if not found:
            raise SystemExit(f"no net of the start equals {source}")
        polarity = inverted if kind == "port" else not inverted
        self.proofs.append((found[0], f"{'~' if polarity else ''}{source}"))
        return found[0]

    def driver_place(self, net):
        inst, _ = self.start.driver.get(net, ("", ""))
        if inst and inst in self.start.places:
            return self.place(inst)
        loads = [inst for inst, _ in self.start.loads.get(net, []) if inst in self.start.places]
        return self.place(loads[0]) if loads else (0, 0)

    def prove_pair(self, first, first_net, second, second_net, inverted, claim):
        if not self.prover.equal([(first, first_net, second, second_net, inverted)])[0]:
            raise SystemExit(f"not proved: {claim}")
        self.proofs.append((second_net, claim))

    # ------------------------------------------------------------------------
    # New registers
    # ------------------------------------------------------------------------

    def new_register(self, register, partner):
        """A spare flop for a new register, on its partner's clock leaf"""
        start_partner = self.start.by_plain.get(partner)
        if start_partner is None:
            raise SystemExit(f"no register {partner} in the start")
        flop = self.take("flop", self.place(start_partner), f"register {register.split('$')[0]}")
        self.patch.connect(flop, "CLK", self.start.cells[start_partner]["CLK"])
        self.patch.alias(flop, register)
        output = self.new_net(f"{register.split('$')[0].replace('.', '_')}_qn")
        self.patch.connect(flop, "QN", output)
        self.notes.append((flop, f"register {register.split('$')[0]}, CLK on "
                                 f"{self.start.cells[start_partner]['CLK']} of {partner.split('$')[0]}"))
        return flop, start_partner, output

    def data_source(self, net, partner, bit):
        """The cut point that a new register takes in place of its partner's
        data bit: the one behind the partner's data input, at the new bit"""
        sources = support(self.start, self.library, net)
        partner_bit = re.search(r"\[(\d+)\]", partner)
        if len(sources) != 1 or partner_bit is None:
            raise SystemExit(f"{partner}'s data input reads {sorted(sources)}")
        source = sources.pop()
        if f"[{partner_bit.group(1)}]" not in source:
            raise SystemExit(f"{partner}'s data input reads {source}, not its own bit")
        return source.replace(f"[{partner_bit.group(1)}]", f"[{bit}]")

    def apb_register(self, register, partner, bit):
        """pclk register written like its partner, whose D is an AO32 of the
        write enable with the reset and its data bit, or the hold term:
        D = NAND2(data, reset) or the register kept, in one AOI22"""
        flop, start_partner, output = self.new_register(register, partner)
        driver, _ = self.start.driver[self.start.cells[start_partner]["D"]]
        if not self.start.masters[driver].startswith("AO32"):
            raise SystemExit(f"{partner}'s D is driven by a {self.start.masters[driver]}, not an AO32")
        pins = self.start.cells[driver]
        write, reset, data_bit, hold = pins["A1"], pins["A2"], pins["A3"], pins["B2"]
        point = self.place(flop)
        reset_port = self.start.port_nets.get("presetn", "presetn")
        self.prove_pair(self.start, reset_port, self.start, reset, False, f"reset of {partner}: presetn")
        self.prove_pair(self.start, write, self.start, hold, True, f"hold of {partner}: ~write")
        self.roles.append((write, f"write enable of {partner} (AO32 A1)"))
        data = self.equal_cut(self.data_source(data_bit, partner, bit), point)

        term = self.new_net(f"{register.split('$')[0].replace('.', '_')}_data")
        d_net = self.new_net(f"{register.split('$')[0].replace('.', '_')}_d")
        group = self.group_for(["nand2", "aoi22"], point)
        self.gate("nand2", point, f"{register.split('$')[0]}: ~(data bit & reset) from {data}, {reset}",
                  {"A": data, "B": reset}, term, group)
        self.gate("aoi22", point, f"{register.split('$')[0]}: D = write ? data & reset : q, the partner's enables",
                  {"A1": write, "A2": term, "B1": hold, "B2": output}, d_net, group)
        self.patch.connect(flop, "D", d_net)
        return flop

    def core_register(self, register, partner, bit):
        """clk register written like its partner, whose D is AND2(reset,
        AO32(~apply, ~hold, q, data, apply)): the mux in one AOI22, the
        hold in a NAND2 and the reset in the last gate, a NOR2 on the
        inverted reset tap of the partner's reset branch"""
        flop, start_partner, output = self.new_register(register, partner)
        point = self.place(flop)
        driver, _ = self.start.driver[self.start.cells[start_partner]["D"]]
        if not self.start.masters[driver].startswith("AND2"):
            raise SystemExit(f"{partner}'s D is driven by a {self.start.masters[driver]}, not an AND2")
        reset_port = self.start.port_nets.get("rst_n", "rst_n")
        reset = None
        term = None
        for pin in ("A", "B"):
            net = self.start.cells[driver][pin]
            if self.prover.equal([(self.start, reset_port, self.start, net, False)])[0]:
                reset = net
            else:
                term = net
        if reset is None or term is None:
            raise SystemExit(f"{partner}'s D gate has no reset input")
        self.proofs.append((reset, f"reset of {partner}: rst_n"))
        mux, _ = self.start.driver[term]
        if not self.start.masters[mux].startswith("AO32"):
            raise SystemExit(f"{partner}'s data term is a {self.start.masters[mux]}, not an AO32")
        pins = self.start.cells[mux]
        apply, not_apply, not_hold = pins["B2"], pins["A1"], pins["A2"]
        self.prove_pair(self.start, apply, self.start, not_apply, True, f"~apply of {partner}")
        self.roles.append((apply, f"apply of {partner} (AO32 B2)"))
        self.roles.append((not_hold, f"~hold of {partner} (AO32 A2)"))
        data_inverted = self.equal_cut(self.data_source(pins["B1"], partner, bit), point, inverted=True)

        # The inverted reset: a tap of the partner's own reset branch where one
        # is proved, else the nearest
        ancestors = []
        net = reset
        while net in self.start.driver and self.start.driver[net][0]:
            inst, _ = self.start.driver[net]
            ancestors.append(net)
            net = self.start.cells[inst].get("A")
            if net is None:
                break
        inverted = self.equals(self.start, reset_port, point, inverted=True)
        on_branch = [item for item in inverted if self.start.cells[self.start.driver[item][0]].get("A") in ancestors]
        reset_inverted = (on_branch or inverted)[0]
        self.proofs.append((reset_inverted, "~rst_n, " + ("a tap of the partner's reset branch" if on_branch
                                                          else "the nearest inverted reset")))

        selected = self.new_net(f"{register.split('$')[0].replace('.', '_')}_mux")
        held = self.new_net(f"{register.split('$')[0].replace('.', '_')}_held")
        d_net = self.new_net(f"{register.split('$')[0].replace('.', '_')}_d")
        name = register.split("$")[0]
        group = self.group_for(["aoi22", "nand2", "nor2"], point)
        self.gate("aoi22", point, f"{name}: apply ? data bit : q, the partner's enables",
                  {"A1": apply, "A2": data_inverted, "B1": not_apply, "B2": output}, selected, group)
        self.gate("nand2", point, f"{name}: ~(mux & ~hold)", {"A": selected, "B": not_hold}, held, group)
        self.gate("nor2", point, f"{name}: D, reset from {reset_inverted} in the last gate",
                  {"A": reset_inverted, "B": held}, d_net, group)
        self.patch.connect(flop, "D", d_net)
        return flop

    # ------------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------------

    def patch_pins(self, net):
        """Input pins of the start's cone behind a net, nearest first"""
        found = []
        frontier = [net]
        for depth in range(1, PATCH_DEPTH + 1):
            following = []
            for current in frontier:
                if base.source_of(self.start, self.library, current) is not None:
                    continue
                inst, _ = self.start.driver[current]
                cell = self.library[self.start.masters[inst]]
                if cell.kind != "comb":
                    continue
                for pin in cell.inputs:
                    item = self.start.cells[inst].get(pin)
                    if item is not None:
                        found.append((depth, inst, pin, item))
                        following.append(item)
            frontier = following
        return found

    def reader_terms(self, endpoint, registers):
        """Sibling nets of each new register's QN at the gates of the new
        synthesis that read it on the way to the endpoint"""
        inst = self.new.by_plain[endpoint]
        cone = cone_nets(self.new, self.library, self.new.cells[inst]["D"])
        terms = []
        for register in registers:
            output = self.new.cells[self.new.by_plain[register]]["QN"]
            if output not in cone:
                continue
            for reader, pin in self.new.loads.get(output, []):
                out_net = next(net for name, net in self.new.cells[reader].items()
                               if base.is_output(self.library[self.new.masters[reader]], name))
                if out_net not in cone:
                    continue
                group = [self.new.cells[reader][name] for name in self.library[self.new.masters[reader]].inputs
                         if name[0] == pin[0] and name != pin]
                terms.append((register, group))
        return terms

    def trial(self, state, inst, pin, net, form, register_net, terms):
        """A patch of one pin in a copy of the state. With "and" the pin's net
        n becomes n & (terms | QN): OAI21 and INV, the terms' own net for one
        term, a NAND2 of their complements for two. With "or" it becomes
        n | ~QN: INV and NAND2."""
        self.trial_count += 1
        tag = f"trial{self.trial_count}"
        cells = []
        if form == "and":
            if len(terms) == 1:
                either = terms[0][1]
            else:
                either = f"{tag}_either"
                cells.append(("nand2", {"A": terms[0][1], "B": terms[1][1]}, either))
            cells.append(("oai21", {"A1": either, "A2": register_net, "B": net}, f"{tag}_inverted"))
            cells.append(("inv", {"A": f"{tag}_inverted"}, f"{tag}_result"))
        else:
            cells.append(("inv", {"A": net}, f"{tag}_inverted"))
            cells.append(("nand2", {"A": f"{tag}_inverted", "B": register_net}, f"{tag}_result"))
        patch = state.copy(tag)
        for index, (kind, inputs, output) in enumerate(cells):
            name = f"{tag}_{index}_{kind}"
            patch.masters.maps[0][name] = TRIAL_MASTERS[kind]
            patch.cells.maps[0][name] = dict(inputs, Y=output)
            patch.driver.maps[0][output] = (name, "Y")
        patch.connect(inst, pin, cells[-1][2])
        return patch, cells

    def endpoint(self, endpoint, registers):
        """A changed endpoint: the cheapest proved patch of one pin of its
        start cone"""
        start_inst = self.start.by_plain[endpoint]
        new_inst = self.new.by_plain[endpoint]
        point = self.place(start_inst)
        terms = self.reader_terms(endpoint, registers)
        if not terms:
            raise SystemExit(f"{endpoint} changed, and no new register reaches it")
        options = []
        for register, group in terms:
            register_net = self.register_nets[register]
            mapped = []
            for net in group:
                same = self.equals(self.new, net, point)
                inverted = self.equals(self.new, net, point, inverted=True)
                mapped.append((net, same, inverted))
            # Subsets of the sibling terms, fewest first; a sibling with an
            # equal net of the start enters as it is, a pair through a NAND2
            # of their complements
            for size in range(1, len(mapped) + 1):
                for subset in combinations(mapped, size):
                    if size == 1 and subset[0][1]:
                        options.append(("and", register, register_net, [(subset[0][0], subset[0][1][0])]))
                    elif size == 2 and all(item[2] for item in subset):
                        options.append(("and", register, register_net,
                                        [(item[0], item[2][0]) for item in subset]))
            options.append(("or", register, register_net, []))
        trials = []
        pins = self.patch_pins(self.start.cells[start_inst]["D"])
        print(f"eco3_map: {endpoint}: {len(pins)} pins, {len(options)} patches each", file=sys.stderr, flush=True)
        # A patch upstream of its own terms would close a loop
        behind = {id(option): set().union(*[cone_nets(self.start, self.library, start_net)
                                            for _, start_net in option[3]])
                  for option in options}
        for depth, inst, pin, net in pins:
            if net in self.protected:
                continue
            outputs = {item for name, item in self.start.cells[inst].items()
                       if base.is_output(self.library[self.start.masters[inst]], name)}
            for option in options:
                form, register, register_net, chosen = option
                if outputs & behind[id(option)]:
                    continue
                patch, cells = self.trial(self.patch, inst, pin, net, form, register_net, chosen)
                trials.append((len(cells), depth, inst, pin, net, form, register, chosen, patch, cells))
        answers = self.prover.equal_all([(self.new, self.new.cells[new_inst]["D"], patch,
                                          patch.cells[start_inst]["D"], False) for *_, patch, _ in trials],
                                        self.threads)
        good = [item for item, answer in zip(trials, answers) if answer]
        if not good:
            raise SystemExit(f"{endpoint}: no patch of its cone within {PATCH_DEPTH} gates is proved")
        good.sort(key=lambda item: (item[0], item[1], plain(item[2]), item[3]))
        size, depth, inst, pin, net, form, register, chosen, _, cells = good[0]
        name = endpoint.split("$")[0]
        self.notes.append((None, f"{name}: {len(good)} of {len(trials)} trial patches proved; "
                                 f"{plain(inst)}/{pin} ({net}) becomes "
                                 + (f"{net} & ({' | '.join(item[1] for item in chosen)} | ~{register.split('$')[0]})"
                                    if form == "and" else f"{net} | {register.split('$')[0]}")))
        for new_net, start_net in chosen:
            self.proofs.append((start_net, f"{new_net} of the new synthesis"))

        # The chosen patch on spare cells near the patched cell
        stem = name.replace(".", "_").replace("[", "_").replace("]", "")
        nets = {}
        cell_place = self.place(inst)
        group = self.group_for([kind for kind, _, _ in cells], cell_place)
        for kind, inputs, output in cells:
            nets[output] = self.new_net(f"{stem}_{kind}")
        for kind, inputs, output in cells:
            target = f"{plain(inst)}/{pin}"
            use = {("and", "nand2"): f"{name}: either select term",
                   ("and", "oai21"): f"{name}: ~({net} & (select | ~PAUSE))",
                   ("and", "inv"): f"{name}: {net} & (select | ~PAUSE) into {target}",
                   ("or", "inv"): f"{name}: ~{net}",
                   ("or", "nand2"): f"{name}: {net} | PAUSE into {target}"}[(form, kind)]
            self.gate(kind, cell_place, use, {key: nets.get(value, value) for key, value in inputs.items()},
                      nets[output], group)
        self.patch.connect(inst, pin, nets[cells[-1][2]])
        self.reconnected.append((inst, pin, net, nets[cells[-1][2]]))

    # ------------------------------------------------------------------------
    # Long legs, scan and clock
    # ------------------------------------------------------------------------

    def loads_of(self, net):
        """Loads of a net as patched: the start's that kept it, and every
        changed pin on it"""
        loads = []
        for inst, pin in self.start.loads.get(net, []):
            name = self.patch.name_of(inst)
            if inst and self.patch.cells[name].get(pin) == net and (inst, pin) not in loads:
                loads.append((name, pin))
        for inst, pins in self.patch.cells.maps[0].items():
            for pin, item in pins.items():
                if item == net and not base.is_output(self.library[self.patch.masters[inst]], pin) \
                        and (inst, pin) not in loads:
                    loads.append((inst, pin))
        return loads

    def real(self, inst):
        """The start's name of a cell, for a spare flop seen as a register"""
        for spare, register in self.patch.aliases.items():
            if register == inst:
                return spare
        return inst

    def leg_limit(self, net):
        inst, _ = self.patch.driver[net]
        stem = master_stem(self.patch.masters[inst])
        return LEG_UM.get(stem, START_LEG_UM) if plain(self.real(inst)).startswith("spare_") else START_LEG_UM

    def repeat(self, net):
        """Loads beyond the driver's longest leg go behind spare BUFx2, each
        within the leg of the one before"""
        inst, _ = self.patch.driver[net]
        origin = self.place(self.real(inst))
        limit = self.leg_limit(net)
        far = [(load, pin) for load, pin in self.loads_of(net)
               if self.microns(self.place(self.real(load)), origin) > limit]
        if not far:
            return 0
        target = self.place(self.real(far[0][0]))
        current, reach, source = origin, limit, net
        count = 0
        while self.microns(current, target) > reach:
            choices = [item for item in self.spares["buf"] if item not in self.used
                       and self.microns(self.place(item), current) <= reach
                       and self.microns(self.place(item), target) < self.microns(current, target)]
            if not choices:
                raise SystemExit(f"no spare BUFx2 on the way from {net} to {plain(far[0][0])}")
            buffer = min(choices, key=lambda item: (self.microns(self.place(item), target), item))
            self.used[buffer] = f"repeater of {net}, {self.microns(current, self.place(buffer)):.1f} um on"
            output = self.new_net(f"{net.replace(PREFIX, '')}_repeated{count}")
            self.patch.connect(buffer, "A", source)
            self.patch.connect(buffer, "Y", output)
            self.notes.append((buffer, f"repeater of {net}, "
                                       f"{self.microns(current, self.place(buffer)):.1f} um from its driver"))
            current, reach, source = self.place(buffer), LEG_UM["BUFx2"], output
            count += 1
        for load, pin in far:
            self.patch.connect(load, pin, source)
        return count

    def scan(self, flop, register, partner):
        """The new flop goes into its partner's chain in front of the
        partner, with SE by the rule of the design review"""
        start_partner = self.start.by_plain[partner]
        before = self.start.cells[start_partner]["SI"]
        output = self.patch.cells[register]["QN"]
        self.patch.connect(flop, "SI", before)
        self.patch.connect(start_partner, "SI", output)

        # Leaf inverters of scan_en with their loads as patched so far
        leaves = {}
        for inst, pins in self.patch.cells.items():
            net = pins.get("SE")
            if net is None or not SCAN_FLOP.match(self.patch.masters[inst]):
                continue
            driver, _ = self.patch.driver.get(net, ("", ""))
            found = re.match(r"INVx(\d+)_", self.patch.masters.get(driver, ""))
            if found and int(found.group(1)) >= 2 and not plain(self.real(driver)).startswith("spare_"):
                leaves.setdefault(net, [self.place(driver), 0, driver])
        for net in leaves:
            leaves[net][1] = len(self.loads_of(net))
        point = self.place(flop)
        usable = [net for net, (place, loads, _) in leaves.items() if loads + 1 <= SE_FANOUT]
        leaf = min(usable, key=lambda net: (self.microns(leaves[net][0], point), net))
        if self.microns(leaves[leaf][0], point) > SE_REACH_UM:
            first = self.new_net(f"{register.split('$')[0].replace('.', '_')}_se_inverted")
            second = self.new_net(f"{register.split('$')[0].replace('.', '_')}_se")
            group = self.group_for(["inv", "inv"], point)
            self.gate("inv", point, f"{register.split('$')[0]}: scan_en pair, first", {"A": leaf}, first, group)
            self.gate("inv", point, f"{register.split('$')[0]}: scan_en pair, second", {"A": first}, second, group)
            leaf = second
        self.patch.connect(flop, "SE", leaf)
        driver = self.patch.driver[leaf][0]
        self.chains.append((register.split("$")[0], plain(partner), before, leaf, plain(self.real(driver)),
                            self.patch.masters[driver], len(self.loads_of(leaf)),
                            self.microns(self.place(self.real(driver)), point)))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--beside", action="append", default=[], metavar="REGISTER=START_REGISTER:BIT")
    parser.add_argument("--protect", action="append", default=[], metavar="REGISTER")
    args = parser.parse_args()

    # The solver's input files go to a folder of this run, removed at exit
    tempfile.tempdir = tempfile.mkdtemp(prefix="eco3_map_")
    atexit.register(shutil.rmtree, tempfile.tempdir, True)
    began = time.time()

    def progress(step):
        print(f"eco3_map: {step} after {time.time() - began:.0f} s", file=sys.stderr, flush=True)

    old = base.read_verilog(args.old, "old")
    new = base.read_verilog(args.new, "new")
    start = base.read_start(args.start)
    wanted = set(old.masters.values()) | set(new.masters.values()) | set(start.masters.values())
    library = base.read_liberty(args.liberty, wanted)
    for netlist in (old, new, start):
        netlist.index(library)
    prover = base.Prover(library)
    report = open(args.report, "w")
    progress("netlists read")

    # The change, between the two syntheses and between the start and the new
    # synthesis: both must name the same endpoints
    changed, added, removed, proved, _ = base.compare(old, new, library, prover, args.threads)
    report.write(f"syntheses: {proved} endpoints proved unchanged, {len(changed)} changed, "
                 f"{len(added)} registers added, {len(removed)} removed\n")
    for key in changed:
        report.write(f"  changed {key}\n")
    for key in added:
        report.write(f"  added {key}\n")
    start_changed, start_added, start_removed, start_proved, _ = base.compare(start, new, library, prover,
                                                                              args.threads)
    spare_flops = [key for key in start_removed if SPARE_CELL.match(key[4:])]
    report.write(f"start against the new synthesis: {start_proved} endpoints proved unchanged, "
                 f"{len(start_changed)} changed, {len(start_added)} registers added, "
                 f"{len(start_removed)} removed ({len(spare_flops)} of them spare flops)\n")
    if start_changed != changed or start_added != added or len(start_removed) != len(spare_flops) + len(removed):
        raise SystemExit("the start differs from the new synthesis elsewhere than the old synthesis does")
    if removed:
        raise SystemExit(f"registers removed by the change: {removed}")
    progress("change found")

    # Nets that must not gain a load: every net of a protected register's
    # data cone
    protected = set()
    for register in args.protect:
        matches = [inst for inst in start.cells if plain(inst).startswith(register + "$")]
        if len(matches) != 1:
            raise SystemExit(f"protected register {register} matches {len(matches)} cells")
        protected |= cone_nets(start, library, start.cells[matches[0]]["D"])
    mapping = Mapping(start, new, library, prover, args.threads, args.dbu, protected)
    spare_count = {kind: len(items) for kind, items in mapping.spares.items()}
    report.write(f"unused spare cells at the start: {sum(spare_count.values())} "
                 f"({', '.join(f'{kind} {count}' for kind, count in sorted(spare_count.items()))})\n")

    # New registers, by the partner each stands beside
    beside = {}
    for value in args.beside:
        register, _, rest = value.partition("=")
        partner, _, bit = rest.rpartition(":")
        beside[register] = (partner, int(bit))
    registers = {}
    for key in added:
        name = key[4:]
        stem = name.split("$")[0]
        if stem not in beside:
            raise SystemExit(f"new register {name} has no partner")
        partner = next((plain(inst) for inst in start.cells if plain(inst).startswith(beside[stem][0] + "$")), None)
        if partner is None:
            raise SystemExit(f"no start register {beside[stem][0]}")
        clock = base.clock_domain(new, library, base.clock_root(new, library, new.cells[new.by_plain[name]]["CLK"]))
        registers[name] = (partner, beside[stem][1], clock)
    flops = {}
    for name, (partner, bit, clock) in sorted(registers.items()):
        if clock == "port:pclk":
            flop = mapping.apb_register(name, partner, bit)
        elif clock == "port:clk":
            flop = mapping.core_register(name, partner, bit)
        else:
            raise SystemExit(f"new register {name} on clock {clock}")
        flops[name] = flop
        mapping.register_nets[name] = mapping.patch.cells[name]["QN"]
        progress(f"register {name.split('$')[0]} mapped")

    # Changed endpoints, each by one proved patch
    for key in changed:
        if not key.startswith("reg:"):
            raise SystemExit(f"{key} changed, which the mapping does not cover")
        mapping.endpoint(key[4:], sorted(registers))
        progress(f"endpoint {key[4:].split('$')[0]} patched")

    # Scan, then legs beyond their drivers' reach
    for name, flop in sorted(flops.items()):
        mapping.scan(flop, name, registers[name][0])
    repeaters = 0
    for net in list(mapping.nets):
        if net in mapping.patch.driver:
            repeaters += mapping.repeat(net)

    progress("scan and repeaters")

    # The whole patched netlist against the new synthesis, every endpoint
    final = mapping.patch.netlist()
    final_changed, final_added, final_removed, final_proved, _ = base.compare(final, new, library, prover,
                                                                              args.threads)
    report.write(f"patched start against the new synthesis: {final_proved} endpoints proved unchanged, "
                 f"{len(final_changed)} changed, {len(final_added)} registers added, "
                 f"{len(final_removed)} removed (unused spare flops)\n")
    if final_changed or final_added or any(not SPARE_CELL.match(key[4:]) for key in final_removed):
        for key in final_changed + final_added:
            report.write(f"  differs {key}\n")
        report.close()
        raise SystemExit("the patched start is not equal to the new synthesis")

    # Protected cones: no new load, no changed connection
    touched = set()
    for inst, pins in mapping.patch.cells.maps[0].items():
        before = start.cells.get(mapping.real(inst), {})
        for pin, net in pins.items():
            if before.get(pin) != net:
                touched |= {net, before.get(pin)}
    hit = sorted(net for net in touched & protected if net)
    report.write(f"protected cones ({', '.join(args.protect)}): {len(protected)} nets, "
                 f"{len(hit)} touched\n")
    if hit:
        raise SystemExit(f"protected nets touched: {hit}")

    # Edits: new nets, then every changed connection of a start cell
    edits = open(args.edits, "w")
    for net in mapping.nets:
        edits.write(f"net\t{net}\n")
    count = 0
    for inst, pins in sorted(mapping.patch.cells.maps[0].items()):
        real = mapping.real(inst)
        if not pins:
            continue
        before = start.cells[real]
        for pin, net in sorted(pins.items()):
            if before.get(pin) != net:
                edits.write(f"pin\t{real}\t{pin}\t{net}\n")
                count += 1
    for inst in sorted(mapping.used):
        edits.write(f"spare\t{inst}\n")
    edits.close()

    # Report
    report.write(f"spare cells used: {len(mapping.used)}\n")
    kinds = defaultdict(int)
    for inst in mapping.used:
        kinds[master_stem(start.masters[inst])] += 1
    report.write(f"  by kind: {', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}\n")
    for inst, use in sorted(mapping.used.items(), key=lambda item: plain(item[0])):
        group = SPARE_CELL.match(plain(inst)).group(1)
        x, y = mapping.place(inst)
        report.write(f"  {plain(inst):18s} group {group}  {master_stem(start.masters[inst]):8s} "
                     f"({x / args.dbu:7.2f}, {y / args.dbu:7.2f}) um  {use}\n")
    report.write(f"repeaters: {repeaters}\n")
    report.write(f"connections changed: {count}, new nets: {len(mapping.nets)}\n")
    for inst, pin, before, after in mapping.reconnected:
        report.write(f"  moved {plain(inst)}/{pin} from {before} to {after}\n")
    for inst, note in mapping.notes:
        report.write(f"note {plain(inst) + ': ' if inst else ''}{note}\n")
    for net, claim in mapping.proofs:
        report.write(f"proved {net}: {claim}\n")
    for net, claim in mapping.roles:
        report.write(f"role {net}: {claim}, held by the whole comparison\n")
    for register, partner, before, leaf, driver, master, loads, distance in mapping.chains:
        report.write(f"scan {register}: in front of {partner} (SI from {before}), SE on {leaf} from {driver} "
                     f"({master_stem(master)}, {loads} loads, {distance:.1f} um)\n")

    # Legs as mapped
    for net in mapping.nets:
        if net not in mapping.patch.driver:
            continue
        inst, _ = mapping.patch.driver[net]
        origin = mapping.place(mapping.real(inst))
        longest = max((mapping.microns(mapping.place(mapping.real(load)), origin) for load, _ in mapping.loads_of(net)),
                      default=0.0)
        report.write(f"leg {net}: {len(mapping.loads_of(net))} loads, longest {longest:.1f} um "
                     f"of {mapping.leg_limit(net):.1f}\n")

    # Nets of the start that gained a pin, from their driver to each new pin
    gained = defaultdict(list)
    for inst, pins in mapping.patch.cells.maps[0].items():
        real = mapping.real(inst)
        if not pins:
            continue
        for pin, net in pins.items():
            if net in start.driver and start.cells[real].get(pin) != net and \
                    not base.is_output(library[start.masters[real]], pin):
                gained[net].append(real)
    for net, loads in sorted(gained.items()):
        driver, _ = start.driver[net]
        origin = mapping.driver_place(net)
        longest = max(mapping.microns(mapping.place(load), origin) for load in loads)
        report.write(f"leg {net}: {len(loads)} new pins, longest {longest:.1f} um from "
                     f"{plain(driver) if driver else 'its port'}\n")
    report.close()
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
