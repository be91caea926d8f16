route-2: slew targets, corner-scaled estimates and output buffers on route-1's RTL
==================================================================================

RTL of commit 0bd068a (as route-1), flow of ffbba9c. The run restarted from route-1's stitched
database, so synthesis, floorplan, placement and scan are route-1's. Placement repair to global route
ran at eight threads, detailed routing at seven. The routed database was extracted as sign-off
extracts it and timed at both corners, which is the starting point of the ECO stage.

Cause
-----

Route-1's worst paths ended in single small gates that drove long wires. At global route the
decode's last xor2_1 drove 112 fF at 1.4 ns of slew, which is under Liberty's limit, so no repair
touched it. Extraction then found 215 fF, 2.7 ns of slew and a register setup time half as long
again (signoff-1). The net runs around the upper input buffer macro, which global placement had put
between the gate and its register, so its routed length was about three times its placed length.
Against sign-off's extraction the estimates were low for long nets (1.27 times for nets over 100 fF,
1.14 for 50 to 100 fF, on a seventh of route-1's nets) and high for short ones, and sign-off scales
the extracted capacitance by about 11% at the slow corner.

Fix
---

* Repair works to flow-only targets: 1.0 ns of slew, 500 um of wire and a 20% margin on
  capacitance. Sign-off keeps Liberty's limits.
* The platform's wire estimates are set per corner, with capacitance scaled by 1.12 at slow and
  0.88 at fast. The final stage writes and reads the SPEF of each corner scaled the same way.
* Each output port gets an sg13g2_buf_4 at its pin (109 buffers), so that a register among its
  fan-in no longer drives the port wire.
* After the tree, a clock net with more than eight loads gets a second driver for half of them.
  This split the hclk root, which drove 16.

Figures
-------

Slow corner unless stated; WNS and TNS in ns.

=====================  =================  ================  ==========================
Stage                  route-1            route-2           Note
=====================  =================  ================  ==========================
placement repair       -0.269 / -2.6      -0.140 / -2.2     utilization 51.4%, 52%
clock tree             -0.369 / -6.0      -0.248 / -5.7     hold fast +0.028, +0.041
global route           -0.428 / -6.0      -0.742 / -13.5    utilization 56% in route-2
routed, extracted      -1.563 (sign-off)  -0.425 / -2.6     17 endpoints; hold fast -0.006
=====================  =================  ================  ==========================

The routed figure of route-2 is the flow's own timing on sign-off's extraction with the corner
scale, read before the ECO stage. At global route the sixteen worst endpoints were the correction
unit's lookup-to-factor paths (-0.742 ns), a 16 x 11 multiply and a 19-bit add in series, with
the decode (-0.68 ns on one endpoint, the detour above) and small misses in the decode's later
stages (-0.23 ns) and the lanes (-0.12 ns) behind them. Placement-level estimates cannot see the
detours, which is why global route read worse than the tree here and the routed result better.

The lookup-to-factor depth is in the RTL, so the next run merges the add into the multiply
(commit 4f8f1c4). A first attempt that moved half of the multiply into the lookup stage made that
stage miss by 0.86 ns at placement repair, because the table's 32-way select already fans out
there, and was dropped before commit.

Not checked: route-2 was not streamed or signed off; it served to judge the flow changes.
