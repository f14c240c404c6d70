# ----------------------------------------------------------------------------
# unit_cells.py : cell count and area of each top-level unit
# ----------------------------------------------------------------------------
# Usage: python3 scripts/unit_cells.py NETLIST TOP LIBERTY...
#
# NETLIST keeps its modules. Every cell below an instance of TOP counts to
# that instance; cells of TOP itself count to "(top)". Macros are counted
# apart, since the specification's cell estimate covers standard cells only.
import gzip
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*[#(;].*?\bendmodule\b", text, flags=re.S):
        name = found.group(1).lstrip("\\")
        body = found.group(0)
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            found_instance = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$.\[\]]+)\s*\(", statement, flags=re.S)
            if not found_instance:
                continue
            master = found_instance.group(1).lstrip("\\")
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic"):
                continue
            instances.append((master, found_instance.group(2).lstrip("\\")))
        modules[name] = instances
    return modules


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    areas = read_areas(sys.argv[3:])
    modules = read_modules(netlist)
    totals = {}

    def count(module):
        if module in totals:
            return totals[module]
        cells, area, macros = 0, 0.0, 0
        for master, _ in modules.get(module, []):
            if master in modules:
                sub_cells, sub_area, sub_macros = count(master)
                cells, area, macros = cells + sub_cells, area + sub_area, macros + sub_macros
            elif master.startswith("fakeregfile"):
                macros += 1
            elif master in areas:
                cells, area = cells + 1, area + areas[master]
            else:
                sys.exit(f"unit_cells: {master} in {module} is neither a module nor a library cell")
        totals[module] = (cells, area, macros)
        return totals[module]

    units = {}
    own_cells, own_area = 0, 0.0
    for master, instance in modules[top]:
        if master in modules:
            unit = instance.split(".")[0]
            cells, area, macros = count(master)
            previous = units.get(unit, (0, 0.0, 0))
            units[unit] = (previous[0] + cells, previous[1] + area, previous[2] + macros)
        elif master in areas:
            own_cells, own_area = own_cells + 1, own_area + areas[master]
    units["(top)"] = (own_cells, own_area, 0)

    total_cells = sum(value[0] for value in units.values())
    total_area = sum(value[1] for value in units.values())
    print(f"{'unit':14s} {'cells':>8s} {'area_um2':>10s} {'macros':>6s}")
    for unit in sorted(units, key=lambda name: -units[name][0]):
        cells, area, macros = units[unit]
        print(f"{unit:14s} {cells:8d} {area:10.1f} {macros:6d}")
    print(f"{'total':14s} {total_cells:8d} {total_area:10.1f}")


main()
