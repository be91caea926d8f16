"""Wire length and vias by layer of every net whose routing a metal-only ECO changed, before and after
    python3 eco_wires.py START.def ECO.def metal_eco.rpt
"""
import re
import sys

start_def, eco_def, report = sys.argv[1:4]

nets = []
with open(report) as handle:
    listing = False
    for line in handle:
        if line.startswith("nets routed again:"):
            listing = True
        elif listing and line.startswith("  "):
            nets.append(line.strip())
if not nets:
    sys.exit(f"{report}: no nets routed again")
edited = set(nets)


def routes(path):
    """Each net's routing text, from the NETS section"""
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("END NETS")]
    found = {}
    for block in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if match:
            start = block.find("+ ROUTED")
            found[match.group(1)] = block[start:] if start >= 0 else ""
    return found


# Every net whose routing differs, the ECO's own and any neighbour that the router moved
old_routes = routes(start_def)
new_routes = routes(eco_def)
nets = sorted(name for name in set(old_routes) | set(new_routes) if old_routes.get(name) != new_routes.get(name))
wanted = set(nets)


def wiring(path):
    """Per net: wire length (um) and via count by layer, from the NETS section"""
    result = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in section.split(";\n"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or match.group(1) not in wanted:
            continue
        layers = {}
        for route in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = route.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index = tokens.index(")", index) + 1
                elif tokens[index].startswith(("+", "RECT")) or tokens[index] == "RECT":
                    break
                else:
                    # a via name
                    via = tokens[index]
                    layers.setdefault(via, [0.0, 0])[1] += 1
                    index += 1
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
            layers.setdefault(layer, [0.0, 0])[0] += length
        result[match.group(1)] = layers
    return result


before = wiring(start_def)
after = wiring(eco_def)
totals = {}
for net in nets:
    for side, table in (("before", before), ("after", after)):
        for layer, (length, vias) in table.get(net, {}).items():
            entry = totals.setdefault(layer, {"before": [0.0, 0], "after": [0.0, 0]})
            entry[side][0] += length
            entry[side][1] += vias
moved = [net for net in nets if net not in edited]
print(f"{len(nets)} nets with changed routing: {len(edited)} that the ECO routed again "
      f"({sum(1 for net in edited if net in old_routes)} of them in the start), {len(moved)} moved by the router "
      f"({' '.join(moved)})")
print(f"{'layer or via':16} {'wire before (um)':>17} {'wire after (um)':>16} {'vias before':>12} {'vias after':>11}")
for layer in sorted(totals):
    entry = totals[layer]
    print(f"{layer:16} {entry['before'][0]:17.1f} {entry['after'][0]:16.1f} {entry['before'][1]:12d} {entry['after'][1]:11d}")
