"""reStructuredText table of the spare groups from the placement repair stage's spare_groups.rpt
    python3 spare_table.py build/flow/reports/ihp-sg13g2/rhc/base/spare_groups.rpt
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
