# Table of cells per unit from a hierarchical netlist in Yosys JSON
#   python3 unit_size.py units.json
import json
import re
import sys

netlist = json.load(open(sys.argv[1]))
modules = {name: body for name, body in netlist["modules"].items()
           if not body.get("attributes", {}).get("blackbox")}

# Clock gates and synchronizers are counted apart from the units that hold them
SHARED = ("rhc_clock_gate", "rhc_sync", "rhc_reset_sync")


def base(name):
    # The front end names a module after its instance (rhc_lane$rhc.gen_lane[0].u_lane)
    return name.lstrip("\\").split("$")[0]


def count(module, totals, unit):
    for cell in modules[module]["cells"].values():
        kind = cell["type"]
        if kind in modules:
            inner = base(kind)
            if inner in SHARED:
                count(kind, totals, "Clock gates, synchronizers")
                totals["Clock gates, synchronizers"]["instances"].add(f"{module}.{kind}")
            else:
                count(kind, totals, unit)
            continue
        entry = totals.setdefault(unit, {"cells": 0, "buffers": 0, "flops": 0, "macros": 0, "instances": set()})
        if kind.startswith("RM_IHPSG13"):
            entry["macros"] += 1
            continue
        entry["cells"] += 1
        if re.match(r"sg13g2_(buf|dlygate)", kind):
            entry["buffers"] += 1
        if re.match(r"sg13g2_(s?dfr|dff|sdf)", kind):
            entry["flops"] += 1


totals = {}
for name, cell in modules["rhc"]["cells"].items():
    kind = cell["type"]
    if kind in modules:
        unit = base(kind)
        unit = "Clock gates, synchronizers" if unit in SHARED else unit
        count(kind, totals, unit)
        totals[unit]["instances"].add(f"rhc.{kind}")
    else:
        entry = totals.setdefault("rhc (top level)", {"cells": 0, "buffers": 0, "flops": 0, "macros": 0, "instances": set()})
        entry["cells"] += 1
        if re.match(r"sg13g2_(buf|dlygate)", kind):
            entry["buffers"] += 1

print(f"{'Unit':32s} {'Instances':>9s} {'Cells':>8s} {'Buffers':>8s} {'Flops':>7s} {'Macros':>6s}")
all_cells = 0
all_buffers = 0
all_flops = 0
for unit in sorted(totals, key=lambda u: -totals[u]["cells"]):
    entry = totals[unit]
    print(f"{unit:32s} {len(entry['instances']) or '':>9} {entry['cells']:8d} {entry['buffers']:8d} {entry['flops']:7d} "
          f"{entry['macros'] or '':>6}")
    all_cells += entry["cells"]
    all_buffers += entry["buffers"]
    all_flops += entry["flops"]
print(f"{'Total':32s} {'':>9s} {all_cells:8d} {all_buffers:8d} {all_flops:7d}")
