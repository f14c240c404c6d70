# ----------------------------------------------------------------------------
# unrepeated_length.py : longest unrepeated bus wire by driver and layer
# ----------------------------------------------------------------------------
# Usage: python3 scripts/unrepeated_length.py
#
# Prints the table of the bus plan's section on repeaters, which
# flow/bus_lengths.tcl holds for the ECO stage and the bus report.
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


def read_text():
    text = ""
    for name in LIBRARIES:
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


def main():
    text = read_text()
    print("%-12s %-28s %8s %8s" % ("Drive", "Cells", "M4", "M5, M6"))
    for label, cells in CLASSES:
        control = min(longest(text, cell, "M4") for cell in cells)
        data = min(min(longest(text, cell, "M5"), longest(text, cell, "M6")) for cell in cells)
        print("%-12s %-28s %5d um %5d um" % (label, ", ".join(cells), control, data))


main()
