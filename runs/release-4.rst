release-4: the make signoff of release 1.3 and the release run
===============================================================

make signoff
------------

``make signoff NUM_CORES=8`` in a clean clone of c5d07d4, with the lock's reference copy beside it, run once
without a restart in an empty environment (``env -i`` with PATH, PYTHON_EXE, a fresh HOME and
``STEP_DUMP`` set to a folder of its own), from 2026-12-26 20:44:33 to END_TIME UTC, status 0. A second
clean clone ran the flow through the views at the same time (run repeat-2, runs/repeat-2.rst), and the two
shared the machine's 15 cores. The flow took about 1 hour 32 minutes from synthesis to the views.

Figures by stage (flow reports, slow corner unless named; hold is the worse of slow and fast; cells and
area from the databases, fill aside, spare cells included):

=====================  ========  ========  ========  ========  ===========
Stage                  WNS slow  TNS slow  Hold      Cells     Area (mm2)
=====================  ========  ========  ========  ========  ===========
Placement repair       -0.010    -0.04     n/a       40,463    0.709
Clock tree             0.000     0         +0.044    43,605    0.823
Global route           -0.049    -0.34     +0.052    44,223    0.834
ECO, one round         +0.166    0         +0.031
Final                  +0.114    0         +0.031    44,269    0.834
=====================  ========  ========  ========  ========  ===========

Placement repair placed 52 spare groups (676 cells, 2 groups on hclk), moved the 349 clock gates to the
middle of their registers (the farthest by 590 um) and mirrored 15,110 cells on one thread; the tree
stage split 169 long leaves with 174 copies of their buffers, added 81 early-leaf buffers and mirrored
16,565 cells on one thread. Global routing had no overflow. The ECO stage's one round buffered nine SRAM
outputs (51.4 to 68.8 fF) and 23 drivers whose nets were over 0.8 ns of slew on the routed extraction
(up to 1.087 ns, _48642_/Y), and rerouted 72 nets, no clock net among them. After the round no pin was
over a limit and setup had +0.166 ns, so no second round ran.

Cells of the final layout by class: 32,207 flip-flops, clock gates and logic cells, 466 ties, 239 port
buffers, 6,913 design-rule buffers, 739 setup buffers, 2,085 clock tree buffers and 174 loads, 81
early-leaf buffers, 9 SRAM output buffers, 23 ECO slew buffers, 627 hold buffers, 30 antenna diodes and
676 spare cells: 44,269 placed cells (43,593 without the spares), 0.834 mm2 (0.822 mm2 without the
spares' 11,888 um2).

The flow's own targets (``<stage>_targets.rpt``: pins over the flow's 1.0 ns slew, the Liberty's
capacitance and the SDC's fanout of 8, on each stage's own parasitics) list none at any stage, from
placement repair to the final layout.

Spare cells (floorplan check on the final layout): 52 whole groups, 104 sg13g2_inv_2, 52 each of
sg13g2_buf_2, sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_mux2_1 and sg13g2_xor2_1, 104
sg13g2_sdfrbpq_1 and 156 sg13g2_tielo; 11,888 um2, 1.42% of the final standard-cell area (1.68% of the
placed area). Inputs tied by their own group, outputs open, fixed, ``dont_touch``; flip-flops on clk
(100) and hclk (4). Every functional cell within 150 um of a whole group, the worst 138.7 um (wire11995)
on the final layout and 135.6 um (wire5599) on the placed one.

Clock tree (``make -C flow integration``, extracted, from the port, no driving cell or derates; the
spare flip-flops counted apart by ``flow/clock_report.tcl`` of a later commit, run on release-4's final
database, since the run's own report counted them with the registers):

=======  =====  ==========  =====  ========  ========  =========  ========
Corner   Clock  Sinks       Pins   Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
=======  =====  ==========  =====  ========  ========  =========  ========
slow     clk    registers   5,290  1.653     2.008     1.796      0.354
slow     clk    SRAMs       12     1.688     1.954     1.845      0.266
slow     clk    spares      100    1.653     1.919     1.728      0.266
slow     hclk   registers   93     0.408     0.504     0.464      0.095
slow     hclk   spares      4      0.480     0.567     0.529      0.087
fast     clk    registers   5,290  0.743     0.918     0.810      0.175
fast     clk    SRAMs       12     0.764     0.919     0.841      0.155
fast     clk    spares      100    0.741     0.897     0.780      0.156
fast     hclk   registers   93     0.195     0.247     0.220      0.052
fast     hclk   spares      4      0.229     0.299     0.265      0.070
=======  =====  ==========  =====  ========  ========  =========  ========

The run's own ``clocks.csv`` (spares among the registers) gives clk's registers 5,390 pins, 0.355 ns of
skew at slow and 0.177 ns at fast, and hclk's 97 pins, 0.159 and 0.104 ns.

The SRAM clock pins arrive from 108 ps before to 158 ps after the registers' mean at slow, and from 46 ps
before to 109 ps after it at fast. The input buffer macros are the late ones: the flow's own report on
the final layout (with the SDC's derates) puts IB0 and IB1 at +0.176 and +0.171 ns and the four banks at
-0.104 to +0.102 ns. The tree stage had hung IB0 and IB1 on leaves 73 and 128 um away whose registers
arrived +0.019 and +0.018 ns from the mean on placement estimates; the wires to the macros' pins came out
later once routed and extracted, and nothing after the tree stage moves a macro's clock pin. So the
specification's 150 ps is missed by 8 ps at slow on IB0 (release-3: 113 ps). Hold at the macros' inputs
is met at every corner (below).

Stall fan-out (the flow's stall report on the final layout): shot_out_ready to the clock gates' enables
+0.267 ns and to the macro enables +0.470 ns at slow. Clock gates lead their registers by 0.471 to 0.857
ns, 72 of 349 outside 0.3 to 0.6 ns (release-3: 86).
