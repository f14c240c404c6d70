# ----------------------------------------------------------------------------
# pin_table.py : pins of the abstract by edge and interface
# ----------------------------------------------------------------------------
# Usage: python3 scripts/pin_table.py views/orillia_dbc.lef
#
# Prints the pin table of the integration notes, section 3.
import re
import sys

GROUPS = [
    ("West", "``hc_cpl_*``", r"hc_cpl_(?!credit)"),
    ("West", "``hc_cpl_credit``", r"hc_cpl_credit$"),
    ("West", "``hc_req_*``", r"hc_req_(?!credit)"),
    ("West", "``hc_req_credit``", r"hc_req_credit$"),
    ("East", "``fab_cpl_credit``", r"fab_cpl_credit$"),
    ("East", "``fab_cpl_*``", r"fab_cpl_(?!credit|dbg_credit)"),
    ("East", "``fab_cpl_dbg_credit``", r"fab_cpl_dbg_credit$"),
    ("East", "``fab_req_*``", r"fab_req_(?!dbg_credit|credit)"),
    ("East", "``fab_req_dbg_credit``", r"fab_req_dbg_credit$"),
    ("East", "``fab_req_credit``", r"fab_req_credit$"),
    ("South", "``rp0_*``", r"rp0_"),
    ("South", "``rp1_*``", r"rp1_"),
    ("South", "``rp2_*``", r"rp2_"),
    ("South", "``rp3_*``", r"rp3_"),
    ("North", "``apb_*``", r"apb_"),
    ("North", "``irq``", r"irq$"),
    ("North", "``scan_*``", r"scan_"),
    ("North", "``pclk``", r"pclk$"),
    ("North", "``clk``", r"clk$"),
    ("North", "``rst_n``, ``presetn``", r"(rst_n|presetn)$"),
]


def read_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for found in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        if "USE POWER" in found.group(2) or "USE GROUND" in found.group(2):
            continue
        layer, rect = re.search(r"LAYER (\S+) ;\s*RECT ([^;]+);", found.group(2)).groups()
        x1, y1, x2, y2 = (float(value) for value in rect.split())
        pins[found.group(1)] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return width, height, pins


def main():
    width, height, pins = read_pins(sys.argv[1])
    taken = set()
    print("%-5s  %-24s  %4s  %-11s  %s" % ("Edge", "Interface", "Pins", "Layers", "Position (um)"))
    for edge, label, pattern in GROUPS:
        names = [name for name in pins if re.match(pattern, name) and name not in taken]
        if not names:
            raise SystemExit("no pin for %s" % label)
        taken.update(names)
        layers = sorted({pins[name][0] for name in names})
        along = [pins[name][2] if edge in ("West", "East") else pins[name][1] for name in names]
        low, high = min(along), max(along)
        position = "%.2f" % low if low == high else "%.2f to %.2f" % (low, high)
        print("%-5s  %-24s  %4d  %-11s  %s" % (edge, label, len(names), ", ".join(layers), position))
    left = sorted(set(pins) - taken)
    if left:
        raise SystemExit("pins in no group: %s" % ", ".join(left[:10]))
    counts = {}
    for name, (layer, x, y) in pins.items():
        edge = "West" if x < 1 else "East" if x > width - 1 else "South" if y < 1 else "North"
        counts[edge] = counts.get(edge, 0) + 1
    print("edges: " + ", ".join("%s %d" % (edge, counts.get(edge, 0)) for edge in ("West", "East", "South", "North")))


main()
