spares-1, eco-12 and place-4: spare cells, the ECO's slew repair and the outline of release 1.3
===============================================================================================

spares-1: spare groups on release 1.2's outline
-----------------------------------------------

The first spare groups (``flow/spares.tcl`` of 3adf78e with one flip-flop a group and no rule on where the
logic lies) went into release-3's own stitched database (3_2_stitch.odb of 90b3da1, which the flow repeats
file for file), and the stages ran from placement repair to global route on 8 threads, each from the
previous one's database. There were 52 groups of twelve cells, 8,586 um2. The tree stage hung the spare
flip-flops on its trees without a fault; a first trial of the code had shown that a ``dont_touch`` cell's
pins cannot be reconnected (ODB-0369), which is why the flip-flops are kept only from the end of the tree
stage.

=====================  ===========  ===========  =============================
Stage                  release-3    spares-1     Floorplan check
=====================  ===========  ===========  =============================
Placement repair       698,522 um2  707,034 um2  48.7%, reach 137.6 um
Clock tree             809,754 um2  821,439 um2  52.2%, reach 139.3 um
Global route           818,530 um2  830,935 um2  52.47%
=====================  ===========  ===========  =============================

At global route the cells differ from release-3's by 12,405 um2, by the names the flow gives them:

=============================  ==========
Cells                          Difference
=============================  ==========
Spare cells                    +8,586
Tree buffers (clkbuf)          +1,996
Trim buffers (clktrim)         +566
Leaf copies (clkleaf)          +272
Dummy loads (clkload)          +129
Repair buffers, other          +856
=============================  ==========

About one tree buffer was added for each spare flip-flop, since a lone register far from the others gets
a leaf of its own. Release-3 gained 427 um2 from global route to the final layout, which would have put
this layout at 52.48%, at the limit of the 52% target. The outline therefore grows (place-4 below).

A rule that left out grid points with no cell within 150 um at global placement dropped six groups in
the corners of the core (north-west of G0, beside G3 and the keep-out). It was tried on a clean build of
3adf78e and stopped: placement repair then put the scan pins' port buffers in the south-west corner 240
to 252 um from the nearest group (18 cells, floorplan check failed), and spares-1's global route has a
wire buffer at (33, 1072) um, north of IB0, which would have stood 357 um from a group. Every grid point
on the rows keeps its group.

eco-12: slew repair on extracted parasitics
-------------------------------------------

The ECO stage of 3adf78e ran on release-3's routed database and extractions (5_2_route.odb and its SPEF,
4 threads), then the final stage. Its first round now finds every net with a pin over the flow's 1.0 ns
less the 20% margin on the extraction and buffers its driver at the pin (sg13g2_buf_4), before
design-rule repair. It buffered 24 drivers, from 1.338 ns (_48356_/Y, one load) down to 0.80 ns, among
them segment 5's enable (_44646_/Y, 1.149 ns) and u_ahb.request_addr[9]'s net (1.028 ns), and six SRAM
outputs as before, and rerouted 70 nets. After the round no pin was over a limit, so no second round ran.

================================  =====================  =====================
Figure                            release-3              eco-12
================================  =====================  =====================
Setup after the ECO, slow         +0.109 ns              +0.146 ns
Setup, final, slow / fast         +0.092 / +2.612 ns     +0.097 / +2.536 ns
Hold, final, slow / fast          +0.162 / +0.032 ns     +0.162 / +0.032 ns
6_final_targets.rpt               7 pins over slew       none
================================  =====================  =====================

Why release-3's seven pins were over (6_final.odb and its slow extraction, OpenSTA; placement estimates
with the flow's wire model; routed length from 6_final.def):

==========================  =========  ===========  ==========  ===========  ==============
Net                         HPWL (um)  Routed (um)  Estimate    Extracted    Slew, estimate
                                                    (fF)        (fF)         / extracted (ns)
==========================  =========  ===========  ==========  ===========  ==============
segment 5's enable          253        787          53.4        176.4        0.391 / 1.148
request_addr[9]             439        823          96.8        158.8        0.620 / 1.012
==========================  =========  ===========  ==========  ===========  ==============

Segment 5's enable is u_correct.gen_segment[5].u_segment.enable, driven by _44646_ (sg13g2_nor2_2) into
two clock-gate enables; request_addr[9] is the net of that flip-flop's Q, with three loads.

Both nets were routed far longer than their bounding boxes: the enable net 3.1 times (492 um of it on
Metal5), the address net 1.9 times. The estimates that placement repair, the tree stage and the ECO's
design-rule repair use follow the placed pins, so they read both nets well under the 0.8 ns at which
repair acts, and only the extraction shows the detours. Segment 5's enable is the weaker driver of the
two (a NOR with two series p-channel devices) and its gates are the ones that the tree builder moved
about 100 um further, which lengthened the net. The address net feeds the AHB slave's decode and the
scan input of request_wdata[0] at the far end of the south-west corner.

place-4: the outline of release 1.3
-----------------------------------

Floorplan to placement repair of fa18340 (2,376 x 1,485 um, two flip-flops a group, lines from y = 140
um), from the synthesized netlist of 3adf78e, 8 threads. The power grid built without a fault, and the
feed points for sign-off were generated from its database (``flow/power_sources.tcl``, 33 straps a
net).

======================================  ======================
Figure                                  place-4
======================================  ======================
Spare groups                            52 (104 flip-flops, 4 on hclk)
Spare cells                             676 cells, 11,888 um2
Standard cells, placement repair        709,354 um2
Utilization (floorplan check)           48.1%
Reach, worst                            135.6 um (wire5599)
Floorplan check                         passed
======================================  ======================

Release-3 grew by 120,435 um2 from placement repair to the final layout; with about 5,500 um2 more tree
buffers for the spare flip-flops, the final layout comes to about 835,000 um2 and 51.8% of the new core
less the keep-out (3,355,395 um2).
