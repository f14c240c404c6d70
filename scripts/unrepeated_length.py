# ----------------------------------------------------------------------------
# unrepeated_length.py : longest unrepeated bus wire by driver and layer
# ----------------------------------------------------------------------------
# Usage: [BUS_GRADE=1g2] python3 scripts/unrepeated_length.py
#
# Prints the table of the bus plan's section on repeaters, which
# flow/bus_lengths.tcl holds for the ECO stage and the bus report. With
# BUS_GRADE=1g2 it adds the 1.2 GHz grade's table for the east pin segments
# and the delay estimates of the plan's section on the grade.
import bisect
import gzip
import os
import re

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIBRARIES = [
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]

# The design slew keeps the flow's 20% repair margin under the 320 ps limit
DESIGN_SLEW_PS = 256.0
LOAD_FF = 2.0
INPUT_SLEW_ROW = 3
INPUT_SLEW_PS = 40.0

# Kit wire values: ohm/um and fF/um
LAYERS = {"M4": (20.3083, 0.189434), "M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146)}

CLASSES = [
    ("under 0.5", ["INVxp33", "NAND2xp33"]),
    ("0.5 to 1", ["NAND2xp5", "INVxp67"]),
    ("1 to 2", ["SDFHx1", "INVx1", "NAND2x1"]),
    ("2 to 3", ["BUFx2", "INVx2", "NAND2x2"]),
    ("3 to 4", ["BUFx3", "INVx3"]),
    ("4 to 6", ["BUFx4"]),
    ("6 and over", ["BUFx6f"]),
]


def read_text(libraries=LIBRARIES):
    text = ""
    for name in libraries:
        path = os.path.join(LIB_DIR, name)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text += handle.read()
    return text


def transition_table(text, cell, kind):
    start = text.find("cell (%s_ASAP7_75t_R)" % cell)
    if start < 0:
        raise SystemExit("no cell %s in the Liberty files" % cell)
    body = text[start:text.find("cell (", start + 10)]
    found = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', body)
    if not found:
        raise SystemExit("no %s table for %s" % (kind, cell))
    loads = [float(value) for value in found.group(2).split(",")]
    rows = re.findall(r'"([^"]+)"', found.group(3))
    return loads, [float(value) for value in rows[INPUT_SLEW_ROW].split(",")]


def interpolate(value, points, values):
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, value)))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (value - low) / (high - low)


def longest(text, cell, layer):
    resistance, capacitance = LAYERS[layer]
    tables = [transition_table(text, cell, kind) for kind in ("rise_transition", "fall_transition")]
    best = 0
    for length in range(1, 1000):
        load = capacitance * length + LOAD_FF
        slew = max(interpolate(load, *table) for table in tables)
        slew += 2.2 * resistance * length * (capacitance * length / 2 + LOAD_FF) * 1e-3
        if slew > DESIGN_SLEW_PS:
            break
        best = length
    return best


# ============================================================================
# 1.2 GHz grade
# ============================================================================

# An east output leaves 833 - 500 - 30 ps inside the block, less the port
# register's clock arrival after the mean (release 1.1: 10.3 ps). The
# register's QN also drives the scan chain, 3.6 fF with its inverter in
# release 1.1. Every delay takes the 5% late derate.
EAST_BUDGET_PS = 833.0 - 500.0 - 30.0
PORT_SKEW_PS = 10.3
LATE_DERATE = 1.05
CLOCK_SLEW_PS = 30.0
QN_LOAD_FF = 3.6
EAST_LOAD_FF = 10.0
GATE_LOAD_FF = 0.6
PIN_SEGMENT_UM = (53.3, 66.6)
CROSSING_UM = 128.2

LVT_LIBRARIES = [name.replace("_RVT_", "_LVT_") for name in LIBRARIES]


def master(cell):
    """Liberty name of a cell: INVx2 is the RVT cell, INVx2_L the LVT one"""
    name, _, flavour = cell.partition("_")
    return "%s_ASAP7_75t_%s" % (name, flavour or "R")


def cell_body(text, cell):
    start = text.find("cell (%s)" % master(cell))
    if start < 0:
        raise SystemExit("no cell %s in the Liberty files" % master(cell))
    return text[start:text.find("cell (", start + 10)]


def full_table(text, cell, kind):
    found = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);'
                      r'\s*values\s*\(([^;]+)\);', cell_body(text, cell))
    if not found:
        raise SystemExit("no %s table for %s" % (kind, master(cell)))
    slews = [float(value) for value in found.group(1).split(",")]
    loads = [float(value) for value in found.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
    return slews, loads, rows


def input_capacitance(text, cell, pin="A"):
    found = re.search(r"pin \(%s\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.]+)" % pin, cell_body(text, cell))
    if not found:
        raise SystemExit("no capacitance of %s/%s" % (master(cell), pin))
    return float(found.group(1))


def lookup(tables, slew, load):
    values = []
    for slews, loads, rows in tables:
        values.append(interpolate(slew, slews, [interpolate(load, loads, row) for row in rows]))
    return max(values)


def stage(text, cell, slew, layer, length, load):
    """Delay of a cell and its wire, and the slew at the wire's far end"""
    resistance, capacitance = LAYERS[layer]
    total = capacitance * length + load
    elmore = resistance * length * (capacitance * length / 2 + load) * 1e-3
    delays = [full_table(text, cell, kind) for kind in ("cell_rise", "cell_fall")]
    slews = [full_table(text, cell, kind) for kind in ("rise_transition", "fall_transition")]
    return lookup(delays, slew, total) + elmore, lookup(slews, slew, total) + 2.2 * elmore


def chain(text, stages, slew, extra_load=0.0):
    """Derated delay of a chain of (cell, layer, length) from a clock edge or
    an input slew; the register's QN net also carries the scan load"""
    total = 0.0
    for index, (cell, layer, length) in enumerate(stages):
        load = input_capacitance(text, stages[index + 1][0]) if index + 1 < len(stages) else extra_load
        if cell.startswith("SDFH"):
            load += QN_LOAD_FF - input_capacitance(text, "INVx1")
        delay, slew = stage(text, cell, slew, layer, length, load)
        total += delay
    return LATE_DERATE * total


def east_output(text, inverter, port, behind_inverter, behind_port):
    """East output pin segment: register, inverter and port buffer at the pin's
    load, with the clock arrival after the mean"""
    stages = [("SDFHx1", "M4", 0.0), (inverter, "M4", behind_inverter), (port, "M4", behind_port)]
    return chain(text, stages, CLOCK_SLEW_PS, EAST_LOAD_FF) + PORT_SKEW_PS


def east_longest(text, cell, layer, allowance):
    """Longest net that adds no more than the allowance to an east pin
    segment, counting the next cell as the port buffer at the pin's load"""
    buffer_input = input_capacitance(text, "BUFx2")
    slews = [full_table(text, "BUFx2", kind) for kind in ("cell_rise", "cell_fall")]

    def total(length):
        delay, slew = stage(text, cell, INPUT_SLEW_PS, layer, length, buffer_input)
        return delay + lookup(slews, slew, EAST_LOAD_FF), slew

    bare = total(0)[0]
    best = 0
    for length in range(1, 1000):
        delay, slew = total(length)
        if LATE_DERATE * (delay - bare) > allowance or slew > DESIGN_SLEW_PS:
            break
        best = length
    return best


def grade_tables(text):
    cells = east_output(text, "INVx1", "BUFx2", 0.0, 0.0) - PORT_SKEW_PS
    allowance = EAST_BUDGET_PS - PORT_SKEW_PS - cells
    print()
    print("East pin segments at 833 ps: %.1f ps inside the block, %.1f ps of port register skew,"
          % (EAST_BUDGET_PS, PORT_SKEW_PS))
    print("%.1f ps in the register, inverter and port buffer, %.1f ps left for wire" % (cells, allowance))
    print("%-12s %-28s %8s %8s" % ("Drive", "Cells", "M4", "M5, M6"))
    for label, names in CLASSES:
        control = min(east_longest(text, cell, "M4", allowance) for cell in names)
        data = min(min(east_longest(text, cell, "M5", allowance), east_longest(text, cell, "M6", allowance))
                   for cell in names)
        print("%-12s %-28s %5d um %5d um" % (label, ", ".join(names), control, data))

    print()
    print("East output pin segment against %.1f ps, wire on M4 behind the inverter or the port buffer" % EAST_BUDGET_PS)
    print("%-22s %14s %14s %14s %14s" % ("Inverter, port buffer", "inverter %.1f" % PIN_SEGMENT_UM[0],
                                         "inverter %.1f" % PIN_SEGMENT_UM[1], "buffer %.1f" % PIN_SEGMENT_UM[0],
                                         "buffer %.1f" % PIN_SEGMENT_UM[1]))
    for inverter, port in (("INVx1", "BUFx2"), ("INVx2", "BUFx4"), ("INVx2_L", "BUFx4_L"), ("INVx3_L", "BUFx4_L")):
        delays = [east_output(text, inverter, port, length, 0.0) for length in PIN_SEGMENT_UM]
        delays += [east_output(text, inverter, port, 0.0, length) for length in PIN_SEGMENT_UM]
        print("%-22s %11.0f ps %11.0f ps %11.0f ps %11.0f ps" % ("%s, %s" % (inverter, port), *delays))

    print()
    print("Crossing of %.1f um on M4 from the clock edge to a gate input" % CROSSING_UM)
    limits = dict((cell, longest(text, cell, "M4")) for cell in ("SDFHx1", "INVx1", "BUFx2"))
    crossings = (
        ("register to its length, then INVx1", [("SDFHx1", "M4", limits["SDFHx1"]),
                                                ("INVx1", "M4", CROSSING_UM - limits["SDFHx1"])]),
        ("register to its length, then BUFx2", [("SDFHx1", "M4", limits["SDFHx1"]),
                                                ("BUFx2", "M4", CROSSING_UM - limits["SDFHx1"])]),
        ("BUFx2 every 50 um", [("SDFHx1", "M4", 0.0), ("BUFx2", "M4", 50.0), ("BUFx2", "M4", 50.0),
                               ("BUFx2", "M4", CROSSING_UM - 100.0)]),
        ("BUFx2 at its length", [("SDFHx1", "M4", 0.0), ("BUFx2", "M4", limits["BUFx2"]),
                                 ("BUFx2", "M4", CROSSING_UM - limits["BUFx2"])]),
    )
    for label, stages in crossings:
        print("%-36s %5.0f ps" % (label, chain(text, stages, CLOCK_SLEW_PS, GATE_LOAD_FF)))


def main():
    grade = os.environ.get("BUS_GRADE", "")
    if grade not in ("", "1g2"):
        raise SystemExit("BUS_GRADE is empty or 1g2, not %s" % grade)
    text = read_text()
    print("%-12s %-28s %8s %8s" % ("Drive", "Cells", "M4", "M5, M6"))
    for label, cells in CLASSES:
        control = min(longest(text, cell, "M4") for cell in cells)
        data = min(min(longest(text, cell, "M5"), longest(text, cell, "M6")) for cell in cells)
        print("%-12s %-28s %5d um %5d um" % (label, ", ".join(cells), control, data))
    if grade == "1g2":
        grade_tables(text + read_text(LVT_LIBRARIES))


main()
