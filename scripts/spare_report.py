# ----------------------------------------------------------------------------
# spare_report.py : spare-cell groups and their reach over the core
# ----------------------------------------------------------------------------
# Usage: python3 scripts/spare_report.py DEF
#        python3 scripts/spare_report.py --spoil missing|untied|renamed|clocked DEF OUT [GROUP]
#
# With --spoil it writes a copy of the DEF that the checks must fail: the
# group (04_3 unless named) removed, the SE pin of its flop left untied, a
# functional scan flop renamed with the spare prefix, or the group's flop
# clocked from its nearest functional flop's leaf with its other pins left
# as they were.
import os
import re
import sys

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEF_FILES = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")] + \
    ["fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# ============================================================================
# Targets
# ============================================================================

PREFIX = "spare_"
MIX = {
    "tie": "TIELOx1_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_R",
    "inv1": "INVx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
}
GRID_ROWS = 7
WORST_DISTANCE_UM = 25.0
HALO_UM = (1.08, 0.27)
# Register columns from the west edge, the centre and the east edge of the
# core, over the height of the host band
COLUMNS = {"west": (0.0, 12.0), "centre": (-12.5, 12.5), "east": (-12.0, 0.0)}

SPOIL_GROUP = "04_3"

GROUP_NAME = re.compile(r"^%s(\d\d_\d)_(\w+)$" % PREFIX)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_(R|L|SL)$")
# Cells that a clock or scan_en tree passes, with the input it passes from
# and whether it inverts
TREE_CELLS = [(re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$"), "A", 0),
              (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$"), "A", 1),
              (re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$"), "CLK", 0)]
CLOCKS = ("clk", "pclk")


# ============================================================================
# Reading
# ============================================================================

def read_lef():
    """Size of every cell and macro, and the direction of each signal pin"""
    sizes, pins = {}, {}
    for name in LEF_FILES:
        master = pin = None
        for line in open(os.path.join(LEF_DIR, name)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
    return sizes, pins


def read_def(path):
    units = 1000.0
    rows, cells, nets = [], {}, {}
    section = None
    net = None
    lines = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append([x, y, None, x + count * step])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            if section == "NETS" and net:
                nets[net] = connections(lines)
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            cells[words[1]] = (words[2], placed and (int(placed.group(2)), int(placed.group(3))),
                               placed and placed.group(4))
        elif section == "NETS":
            if words[0] == "-":
                if net:
                    nets[net] = connections(lines)
                net, lines = words[1], [line]
            elif lines and not lines[-1].rstrip().endswith(";") and "+" not in lines[-1]:
                lines.append(line)
    heights = sorted(set(row[1] for row in rows))
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    rows = [(x, y, y + height, end) for x, y, _, end in rows]
    return units, rows, cells, nets


def connections(lines):
    text = " ".join(lines).split(" + ")[0].split(";")[0]
    return re.findall(r"\( (\S+) (\S+) \)", text)


# ============================================================================
# Plan
# ============================================================================

def plan(units, rows, cells, sizes):
    """Core, macro boxes, keep-outs and the grid points that must hold a group"""
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[3] for r in rows), max(r[2] for r in rows))
    macros = []
    for name, (master, place, orient) in cells.items():
        if master.startswith("fakeregfile") and place:
            width, height = (round(value * units) for value in sizes[master])
            macros.append((name, (place[0], place[1], place[0] + width, place[1] + height), orient))
    if len(macros) != 20:
        raise SystemExit("SPARES FAIL: found %d macros, expected 20" % len(macros))

    north = sorted(box[0] for _, box, orient in macros if box[3] >= core[3] - 1000 and orient == "N")
    pitch_x = (north[1] - north[0]) / 2.0
    origin_x = (core[0] + north[0]) / 2.0
    pitch_y = (core[3] - core[1]) / GRID_ROWS
    columns = int((core[2] - origin_x) / pitch_x) + 1

    halo_x, halo_y = (round(value * units) for value in HALO_UM)
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for _, box, _ in macros]
    band_low = max(box[3] for _, box, _ in macros if box[1] < (core[1] + core[3]) / 2)
    band_high = min(box[1] for _, box, _ in macros if box[1] >= (core[1] + core[3]) / 2)
    anchors = {"west": core[0], "centre": (core[0] + core[2]) / 2.0, "east": core[2]}
    for column, (low, high) in COLUMNS.items():
        keepouts.append((anchors[column] + low * units, band_low, anchors[column] + high * units, band_high))

    planned = []
    for column in range(columns):
        for row in range(GRID_ROWS):
            x = round(origin_x + column * pitch_x)
            y = round(core[1] + (row + 0.5) * pitch_y)
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, box, _ in macros):
                planned.append("%02d_%d" % (column, row))
    return core, keepouts, planned, (columns, pitch_x / units, pitch_y / units)


# ============================================================================
# Reach
# ============================================================================

def reach(rows, groups, units):
    """Worst distance from a row's centre line to the nearest group, where a
    group's distance is that of its farthest cell. For a row at y, group g
    lies at max(x + A, B - x) from x, so the nearest group is found exactly
    by a sweep over the groups' vertices."""
    worst = (-1.0, None, None)
    served = {}
    rows_at = {}
    for row in rows:
        rows_at.setdefault(row[1], []).append(row)
    for y in sorted(rows_at):
        middle = (rows_at[y][0][1] + rows_at[y][0][2]) / 2.0
        spans = [(row[0], row[3]) for row in rows_at[y]]
        shapes = []
        for name, centres in groups.items():
            a = max(-cx + abs(middle - cy) for cx, cy in centres)
            b = max(cx + abs(middle - cy) for cx, cy in centres)
            shapes.append(((b - a) / 2.0, a, b, name))
        shapes.sort()
        count = len(shapes)
        # Prefix minimum of A over vertices left of x, suffix minimum of B right of it
        prefix = [(float("inf"), None)]
        for vertex, a, b, name in shapes:
            prefix.append(min(prefix[-1], (a, name)))
        suffix = [(float("inf"), None)]
        for vertex, a, b, name in reversed(shapes):
            suffix.append(min(suffix[-1], (b, name)))
        suffix.reverse()
        bounds = [float("-inf")] + [shape[0] for shape in shapes] + [float("inf")]
        for low, high in spans:
            for index in range(count + 1):
                left, right = max(low, bounds[index]), min(high, bounds[index + 1])
                if left > right:
                    continue
                (a, rising), (b, falling) = prefix[index], suffix[index]
                points = [left, right]
                crossing = (b - a) / 2.0
                if left < crossing < right:
                    points.append(crossing)
                for x in points:
                    distance, name = min((x + a, rising), (b - x, falling))
                    served[name] = max(served.get(name, 0.0), distance)
                    if distance > worst[0]:
                        worst = (distance, x, middle)
    return worst[0] / units, (worst[1] / units, worst[2] / units), {name: value / units for name, value in served.items()}


# ============================================================================
# Connections
# ============================================================================

def tree_root(net, cells, nets, pin_nets, pins):
    """The port that drives a net through buffers, inverters and clock gates,
    with the inversions on the way; None where another cell drives it"""
    inversions = 0
    for _ in range(64):
        members = nets.get(net, [])
        sources = [instance for instance, pin in members
                   if instance in cells and pins.get(cells[instance][0], {}).get(pin) == "OUTPUT"]
        if not sources:
            ports = [pin for instance, pin in members if instance == "PIN"]
            return (ports[0] if ports else None), inversions
        master = cells[sources[0]][0]
        for pattern, input_pin, inverts in TREE_CELLS:
            if pattern.match(master):
                net = pin_nets.get((sources[0], input_pin))
                inversions += inverts
                break
        else:
            return None, inversions
    return None, inversions


def enabled(net, cells, nets, pin_nets, pins):
    root, inversions = tree_root(net, cells, nets, pin_nets, pins)
    return root == "scan_en" and inversions % 2 == 0


def tied(net, cells, nets):
    return any(instance in cells and TIE.match(cells[instance][0]) for instance, _ in nets.get(net, []))


def judge(name, master, tie_net, cells, nets, pin_nets, pins):
    """Whether a spare cell is in use, from its output's loads or a clock at
    its CLK, and the rules that it breaks"""
    inputs = sorted(pin for pin, direction in pins[master].items() if direction == "INPUT")
    outputs = sorted(pin for pin, direction in pins[master].items() if direction == "OUTPUT")
    driving = [pin for pin in outputs if len(nets.get(pin_nets.get((name, pin)), [])) > 1]
    flop = SCAN_FLOP.match(master)
    clock = flop and tree_root(pin_nets.get((name, "CLK")), cells, nets, pin_nets, pins)[0]
    problems = []

    if not driving and clock not in CLOCKS:
        for pin in inputs:
            net = pin_nets.get((name, pin))
            if net is None:
                problems.append("%s/%s is not tied" % (name, pin))
            elif net != tie_net:
                problems.append("%s/%s is on %s, not on its group's tie net" % (name, pin, net))
        return False, problems

    if flop:
        wrong = []
        for pin in inputs:
            net = pin_nets.get((name, pin))
            if net is None:
                wrong.append("%s open" % pin)
            elif pin == "CLK" and clock not in CLOCKS:
                wrong.append("CLK on %s, which no clock reaches" % net)
            elif pin == "SE" and not enabled(net, cells, nets, pin_nets, pins):
                wrong.append("SE %s" % ("tied" if tied(net, cells, nets) else "on %s, off scan_en's tree" % net))
            elif pin in ("D", "SI") and tied(net, cells, nets):
                wrong.append("%s tied" % pin)
        wrong += ["%s open" % pin for pin in outputs if pin not in driving]
        if wrong:
            problems.append("%s is in use but not connected as a register: %s" % (name, ", ".join(wrong)))
        return True, problems

    signals = 0
    for pin in inputs:
        net = pin_nets.get((name, pin))
        if net is None:
            problems.append("%s/%s is open in a gate in use" % (name, pin))
        elif net != tie_net and tied(net, cells, nets):
            problems.append("%s/%s is on %s, a tie net of another group" % (name, pin, net))
        elif net != tie_net:
            signals += 1
    if not signals:
        problems.append("%s drives %s with every input tied" % (name, pin_nets[(name, driving[0])]))
    return True, problems


def describe(name, master, tie_net, nets, pin_nets, pins):
    """Inputs of a spare cell in use and the loads of its output"""
    inputs, outputs = [], []
    for pin, direction in sorted(pins[master].items()):
        net = pin_nets.get((name, pin))
        if direction == "INPUT":
            inputs.append("%s %s" % (pin, "tied" if net == tie_net else "on %s" % net))
        elif net is not None:
            loads = ["%s/%s" % (instance, load) for instance, load in nets[net] if instance != name]
            more = " and %d more" % (len(loads) - 4) if len(loads) > 4 else ""
            outputs.append("%s drives %s to %s%s" % (pin, net, ", ".join(loads[:4]), more))
    return "%s; %s" % (", ".join(inputs), "; ".join(outputs) or "no load")


# ============================================================================
# Report
# ============================================================================

def report(path):
    sizes, pins = read_lef()
    units, rows, cells, nets = read_def(path)
    core, keepouts, planned, grid = plan(units, rows, cells, sizes)
    failures = []

    print("core: (%.2f, %.2f) to (%.2f, %.2f) um" % tuple(value / units for value in core))
    print("grid: %d columns at %.3f um, %d rows at %.3f um, %d planned groups"
          % (grid[0], grid[1], GRID_ROWS, grid[2], len(planned)))

    # Cells by group
    groups = {}
    for name, (master, place, orient) in cells.items():
        if not name.startswith(PREFIX):
            continue
        found = GROUP_NAME.match(name)
        if not found:
            failures.append("cell %s carries the prefix but names no group" % name)
            continue
        groups.setdefault(found.group(1), {})[found.group(2)] = (name, master, place)
    for group in sorted(set(groups) - set(planned)):
        failures.append("group %s is not on the planned grid" % group)

    # The net on each pin of each cell
    pin_nets = {}
    for net, pins_on in nets.items():
        for instance, pin in pins_on:
            pin_nets[(instance, pin)] = net

    centres = {}
    in_use = {}
    unused = {}
    print("%-6s %5s %20s  %s" % ("Group", "Cells", "Centre (um)", "Cells of the mix"))
    for group in planned:
        members = groups.get(group, {})
        if not members:
            failures.append("group %s is missing" % group)
            continue
        kinds = sorted(members)
        if set(kinds) != set(MIX):
            failures.append("group %s holds %s, planned %s" % (group, " ".join(kinds), " ".join(sorted(MIX))))
        points = []
        used_kinds = []
        tie_net = None
        tie = members.get("tie")
        if tie:
            tie_net = pin_nets.get((tie[0], "L"))
        for kind, (name, master, place) in sorted(members.items()):
            if kind in MIX and master != MIX[kind]:
                failures.append("%s is %s, planned %s" % (name, master, MIX[kind]))
            if not place or master not in sizes:
                failures.append("%s is not placed or has no LEF view (%s)" % (name, master))
                continue
            width, height = (round(value * units) for value in sizes[master])
            box = (place[0], place[1], place[0] + width, place[1] + height)
            for keepout in keepouts:
                if box[0] < keepout[2] and keepout[0] < box[2] and box[1] < keepout[3] and keepout[1] < box[3]:
                    failures.append("%s lies in a register column or a macro halo" % name)
                    break
            centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            points.append(centre)
            if kind == "tie":
                continue

            used, problems = judge(name, master, tie_net, cells, nets, pin_nets, pins)
            failures.extend(problems)
            if used:
                used_kinds.append(kind)
                in_use[name] = (group, master, tie_net)
            else:
                unused.setdefault(master, {})[name] = [centre]
        if tie and tie_net is None:
            failures.append("%s drives no net" % tie[0])
        elif tie:
            for instance, pin in nets[tie_net]:
                if not instance.startswith(PREFIX + group + "_"):
                    failures.append("tie net %s also reaches %s/%s" % (tie_net, instance, pin))
        if points:
            centres[group] = points
            x = sum(point[0] for point in points) / len(points) / units
            y = sum(point[1] for point in points) / len(points) / units
            print("%-6s %5d %20s  %s%s" % (group, len(members), "(%.2f, %.2f)" % (x, y), " ".join(kinds),
                                           "; in use: " + " ".join(used_kinds) if used_kinds else ""))

    # Reach of the groups over the standard-cell rows
    if not centres:
        failures.append("no spare group found")
    else:
        worst, point, served = reach(rows, centres, units)
        farthest = max(served, key=served.get)
        print("reach: a group within %.2f um of every point of the rows, worst at (%.2f, %.2f) um, "
              "bound %.1f um" % (worst, point[0], point[1], WORST_DISTANCE_UM))
        print("reach: widest area served by group %s, %.2f um" % (farthest, served[farthest]))
        if worst > WORST_DISTANCE_UM:
            failures.append("the point (%.2f, %.2f) um lies %.2f um from the nearest group, over %.1f um"
                            % (point[0], point[1], worst, WORST_DISTANCE_UM))

    # Reach of the unused cells of each kind
    print("%-8s %6s  %s" % ("Cell", "Unused", "Nearest unused cell from every point of the rows, worst (um)"))
    for master in sorted(set(MIX.values()) - {MIX["tie"]}, key=list(MIX.values()).index):
        if unused.get(master):
            worst, point, _ = reach(rows, unused[master], units)
            print("%-8s %6d  %.2f at (%.2f, %.2f)" % (master.split("_")[0], len(unused[master]), worst, point[0], point[1]))
        else:
            print("%-8s %6d  none left" % (master.split("_")[0], 0))

    count = sum(len(members) for members in groups.values())
    flops = sum(1 for members in groups.values() for _, master, _ in members.values() if SCAN_FLOP.match(master))
    whole = [group for group in centres if not any(name.startswith(PREFIX + group + "_") for name in in_use)]
    print("groups left whole: %d of %d" % (len(whole), len(centres)))
    print("spare cells: %d in %d groups, %d of them flops" % (count, len(groups), flops))
    print("spare cells in use: %d, %d of them flops" % (len(in_use), sum(1 for group, master, _ in in_use.values()
                                                                          if SCAN_FLOP.match(master))))
    for name, (group, master, tie_net) in sorted(in_use.items()):
        print("in use: %s (group %s, %s): %s" % (name, group, master, describe(name, master, tie_net, nets, pin_nets,
                                                                               pins)))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("SPARES FAIL: %d problem(s) in %s" % (len(failures), path))
        sys.exit(1)
    print("SPARES PASS: %s" % path)


# ============================================================================
# Spoiled copies
# ============================================================================

def untie(nets, group, pin):
    """The NETS section with a pin of the group's flop taken off its tie net"""
    found = re.search(r"(?ms)^\s*- %slow .*?;$" % re.escape(group), nets)
    cut = "( %sflop %s ) " % (group, pin)
    if not found or cut not in found.group(0):
        raise SystemExit("no %sflop %s on %slow" % (group, pin, group))
    return nets[:found.start()] + found.group(0).replace(cut, "", 1) + nets[found.end():]


def spoil(kind, path, out, spoiled=SPOIL_GROUP):
    text = open(path).read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, rest = rest.split("\nEND COMPONENTS", 1)
    middle, rest = rest.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    group = PREFIX + spoiled + "_"

    if kind == "missing":
        names = re.findall(r"^\s*- (%s\w+) " % group, components, re.M)
        if not names:
            raise SystemExit("no group %s to remove" % spoiled)
        components = re.sub(r"^\s*- %s\w+ .*\n" % group, "", components, flags=re.M)
        nets = re.sub(r"^\s*- %s\w+ .*?;\n" % group, "", nets, flags=re.M | re.S)
        nets = re.sub(r"\( %s\w+ \w+ \) ?" % group, "", nets)
        components = re.sub(r"^\d+ ;", "%d ;" % len(re.findall(r"^\s*- ", components, re.M)), components)
        nets = re.sub(r"^\d+ ;", "%d ;" % len(re.findall(r"^    - ", nets, re.M)), nets)
        print("spoiled: group %s removed (%d cells)" % (spoiled, len(names)))
    elif kind == "untied":
        nets = untie(nets, group, "SE")
        print("spoiled: %sflop SE left untied" % group)
    elif kind == "renamed":
        names = [name for name in re.findall(r"^\s*- (\S+) SDFHx1_ASAP7_75t_R ", components, re.M)
                 if not name.startswith(PREFIX)]
        if not names:
            raise SystemExit("no functional scan flop to rename")
        name = names[0]
        components = components.replace("- %s " % name, "- %s%s " % (PREFIX, name), 1)
        nets = nets.replace("( %s " % name, "( %s%s " % (PREFIX, name))
        print("spoiled: %s renamed %s%s" % (name, PREFIX, name))
    elif kind == "clocked":
        _, _, cells, net_pins = read_def(path)
        flop = group + "flop"
        nets = untie(nets, group, "CLK")
        x, y = cells[flop][1]
        neighbours = sorted((abs(place[0] - x) + abs(place[1] - y), name) for name, (master, place, _) in cells.items()
                            if SCAN_FLOP.match(master) and place and not name.startswith(PREFIX))
        neighbour = neighbours[0][1]
        clock = [net for net, members in net_pins.items() if (neighbour, "CLK") in members][0]
        nets, count = re.subn(r"(?m)^(\s*- %s )" % re.escape(clock), lambda found: found.group(1) + "( %s CLK ) " % flop,
                              nets, count=1)
        if count != 1:
            raise SystemExit("no net %s" % clock)
        print("spoiled: %s CLK on %s, the leaf of %s" % (flop, clock, neighbour))
    else:
        raise SystemExit("unknown spoil %s" % kind)

    with open(out, "w") as handle:
        handle.write(head + "\nCOMPONENTS " + components + "\nEND COMPONENTS" + middle + "\nNETS " + nets
                     + "\nEND NETS" + tail)


if __name__ == "__main__":
    if len(sys.argv) in (5, 6) and sys.argv[1] == "--spoil":
        spoil(*sys.argv[2:])
    elif len(sys.argv) == 2:
        report(sys.argv[1])
    else:
        raise SystemExit(__doc__ or "usage: spare_report.py DEF | --spoil KIND DEF OUT")
