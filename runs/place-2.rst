place-2 and place-3: trial synthesis and placement of the recovered RTL
=======================================================================

Both runs go from synthesis through placement repair at eight threads, with the clock tree and scan-tail
changes of ab376b3 and b17d417 in the flow (they act only from stitching on). place-2 ran the RTL of
9c58696 with the flow of 231ff06, place-3 the RTL of 66944cd with the flow of a18d522.

place-2: lanes and tables recovered, on release 1.0's outline
---------------------------------------------------------------

RTL with the recovered lanes, correction unit and weight table, release 1.0's decode, ORFS's synthesis
script, on the 2,448 x 1,530 um die. Flat synthesis wrote 48,022 cells, of which 10,261 are ABC's buffers
(89,414 and 45,409 in release-1). The table and lane selects account for most of the buffers that went.
After placement repair the block held 49,061 cells and 0.784 mm2 (release-1: 55,998 cells, 0.851 mm2).

Worst setup at slow, ideal clocks, -0.152 ns (TNS -3.1 ns), from a lane's class register through the
lane's one adder to the bypass word of another lane (flat synthesis shares the class registers across
lanes). Release-1 stood at -0.323 ns at the same stage.

place-3: the recovered RTL on the new outline
---------------------------------------------

The full RTL of release 1.1 (decode included), our own ABC script without the wire-load model, and tie
cells shared by up to eight pins, on a 1.6:1 die of 2,360 x 1,475 um. Its run went on to the layout as
route-8.

The first attempt, with the banks at x = 700 and 1,445 um, stopped in the power grid::

    [WARNING PDN-0178] Remaining channel (2171.0400, 1319.0000) - (2209.7800, 1451.7400) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The 39 um strip of rows between the north-east bank's halo and the keep-out held no TopMetal1 strap. The
banks moved 45 um west (x = 655 and 1,400), which makes the strip 85 um wide.

=====================================  ==========  ==========  ==========
After                                  release-1   place-2     place-3
=====================================  ==========  ==========  ==========
Synthesis, cells                       89,414      48,022      32,225
Synthesis, less buffers and ties       44,003      37,761      32,207
Floorplan, ties                        3,742       3,742       475
Placement repair, cells                55,998      49,061      39,783
Placement repair, area (mm2)           0.851       0.784       0.697
Placement repair, WNS slow (ns)        -0.323      -0.152      -0.135
Utilization at placement               49.2%       n/a         48.4%
=====================================  ==========  ==========  ==========

In place-3 the worst path runs in the decode from the product stage's valid flag, which selects the
operands of the shared multiplier, into the deposit register (-0.135 ns). The floorplan check passes,
with every macro, pin, keep-out and chain rule met and utilization 48.4% at placement. From release-1,
cells grew 14% in area from placement repair to the final layout (clock tree, hold and later repair),
which puts place-3's final utilization at about 51.5%. That fixes the outline at 2,360 x 1,475 um.

The synthesis script
--------------------

On release 1.0's RTL, one layout with our own ABC script (no wire-load model) reached -0.831 ns at global
route against release-1's -0.113 ns, with the same cells less buffers. To judge the script on release
1.1's RTL, place-3's design also ran with ORFS's script at six threads (a copy of a18d522 with the script
change taken out, not committed), to global route:

=====================================  =============  ==============
Stage, slow setup WNS (ns)             Our script     ORFS's script
=====================================  =============  ==============
Synthesis, cells                       32,225         41,413
Placement repair, area (mm2)           0.697          0.698
Placement repair                       -0.135         -0.175
Clock tree                             -0.132         -0.237
Global route                           -0.060         -0.096
Global route, hold fast                +0.053         +0.052
=====================================  =============  ==============

On the recovered RTL our script is no worse at any stage, so it stays. Its area gain at placement is
small (0.1%), because most of the buffers in release 1.0's netlist sat on the table and weight selects
that release 1.1 writes as AND-OR.
