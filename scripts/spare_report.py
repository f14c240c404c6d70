# ----------------------------------------------------------------------------
# spare_report.py : spare-cell groups and their reach over the core
# ----------------------------------------------------------------------------
# Usage: python3 scripts/spare_report.py DEF
#        python3 scripts/spare_report.py --spoil missing|untied|renamed DEF OUT
#
# With --spoil it writes a copy of the DEF that the checks must fail: group
# 04_3 removed, the SE pin of its flop left untied, or a functional scan flop
# renamed with the spare prefix.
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

    # Each pin of each spare cell, with the other pins on its net
    pin_nets = {}
    for net, pins_on in nets.items():
        for instance, pin in pins_on:
            if instance.startswith(PREFIX):
                pin_nets[(instance, pin)] = net

    centres = {}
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
            points.append(((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0))

            # Inputs on the group's tie net, outputs open
            for pin, direction in sorted(pins[master].items()):
                net = pin_nets.get((name, pin))
                if kind == "tie":
                    continue
                if direction == "INPUT":
                    if net is None:
                        failures.append("%s/%s is not tied" % (name, pin))
                    elif net != tie_net:
                        failures.append("%s/%s is on %s, not on its group's tie net" % (name, pin, net))
                elif net is not None and len(nets[net]) > 1:
                    failures.append("%s/%s is connected (%s)" % (name, pin, net))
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
            print("%-6s %5d %20s  %s" % (group, len(members), "(%.2f, %.2f)" % (x, y), " ".join(kinds)))

    # Reach over the standard-cell rows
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

    count = sum(len(members) for members in groups.values())
    flops = sum(1 for members in groups.values() for _, master, _ in members.values() if SCAN_FLOP.match(master))
    print("spare cells: %d in %d groups, %d of them flops" % (count, len(groups), flops))
    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        print("SPARES FAIL: %d problem(s) in %s" % (len(failures), path))
        sys.exit(1)
    print("SPARES PASS: %s" % path)


# ============================================================================
# Spoiled copies
# ============================================================================

def spoil(kind, path, out):
    text = open(path).read()
    head, rest = text.split("\nCOMPONENTS ", 1)
    components, rest = rest.split("\nEND COMPONENTS", 1)
    middle, rest = rest.split("\nNETS ", 1)
    nets, tail = rest.split("\nEND NETS", 1)
    group = PREFIX + SPOIL_GROUP + "_"

    if kind == "missing":
        names = re.findall(r"^\s*- (%s\w+) " % group, components, re.M)
        if not names:
            raise SystemExit("no group %s to remove" % SPOIL_GROUP)
        components = re.sub(r"^\s*- %s\w+ .*\n" % group, "", components, flags=re.M)
        nets = re.sub(r"^\s*- %s\w+ .*?;\n" % group, "", nets, flags=re.M | re.S)
        nets = re.sub(r"\( %s\w+ \w+ \) ?" % group, "", nets)
        components = re.sub(r"^\d+ ;", "%d ;" % len(re.findall(r"^\s*- ", components, re.M)), components)
        nets = re.sub(r"^\d+ ;", "%d ;" % len(re.findall(r"^    - ", nets, re.M)), nets)
        print("spoiled: group %s removed (%d cells)" % (SPOIL_GROUP, len(names)))
    elif kind == "untied":
        pin = "( %sflop SE ) " % group
        if pin not in nets:
            raise SystemExit("no %sflop SE on a net" % group)
        nets = nets.replace(pin, "", 1)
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
    else:
        raise SystemExit("unknown spoil %s" % kind)

    with open(out, "w") as handle:
        handle.write(head + "\nCOMPONENTS " + components + "\nEND COMPONENTS" + middle + "\nNETS " + nets
                     + "\nEND NETS" + tail)


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--spoil":
        spoil(*sys.argv[2:])
    elif len(sys.argv) == 2:
        report(sys.argv[1])
    else:
        raise SystemExit(__doc__ or "usage: spare_report.py DEF | --spoil KIND DEF OUT")
