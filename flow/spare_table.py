"""reStructuredText table of the spare groups from the placement repair stage's spare_groups.rpt
    python3 spare_table.py build/flow/reports/ihp-sg13g2/rhc/base/spare_groups.rpt [metal_eco.rpt]
"""
import sys

rows = []
with open(sys.argv[1]) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0].startswith("spare_g"):
            rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3]))
if not rows:
    sys.exit(f"{sys.argv[1]}: no spare groups")

# Two groups to a line of the table, to keep it short
header = ("Group", "x (um)", "y (um)", "Clock")
widths = (10, 9, 9, 5)
rule = "  ".join("=" * width for width in widths * 2)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header * 2, widths * 2)).rstrip())
print(rule)
for index in range(0, len(rows), 2):
    cells = []
    for group, x, y, clock in rows[index:index + 2]:
        cells += [group.ljust(10), f"{x:,.2f}".rjust(9), f"{y:,.2f}".rjust(9), clock.ljust(5)]
    print("  ".join(cells).rstrip())
print(rule)

# With the report of a metal-only ECO, the spares left in every group by kind
if len(sys.argv) > 2:
    full = {"inv": 2, "buf": 1, "nand2": 1, "nor2": 1, "a21oi": 1, "mux2": 1, "xor2": 1, "dff": 2}
    used = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].startswith("spare_g"):
                group, kind = fields[0].split("_")[1:3]
                used.setdefault("spare_" + group, {}).setdefault(kind, 0)
                used["spare_" + group][kind] += 1
    if not used:
        sys.exit(f"{sys.argv[2]}: no spare cells in use")
    kinds = list(full)
    widths = [10] + [5] * len(kinds)
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Group"] + kinds, widths)).rstrip())
    print(rule)
    left = {kind: 0 for kind in kinds}
    for group, _, _, _ in rows:
        counts = [full[kind] - used.get(group, {}).get(kind, 0) for kind in kinds]
        for kind, count in zip(kinds, counts):
            left[kind] += count
        print("  ".join([group.ljust(10)] + [str(count).rjust(5) for count in counts]).rstrip())
    print("  ".join(["Total".ljust(10)] + [str(left[kind]).rjust(5) for kind in kinds]).rstrip())
    print(rule)
