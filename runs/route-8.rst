route-8 and signoff-8: release 1.1's first layout
=================================================

``make -C flow gds`` at eight threads, going on from place-3 (runs/place-2.rst): RTL of 66944cd, flow of
a18d522, on the 2,360 x 1,475 um outline. Then the views, the project's checks and ``signoff run
signoff/rhc.toml -j 8`` without ``--record`` (signoff-8), from commit ac5ab94, whose flow inputs equal
a18d522's. The layout took 1 hour 38 minutes from synthesis to GDS.

Figures by stage
----------------

=====================  ========  ========  ========  ========  ===========
Stage                  WNS slow  TNS slow  Hold      Cells     Area (mm2)
=====================  ========  ========  ========  ========  ===========
Placement repair       -0.135    -3.3      n/a       39,783    0.697
Clock tree             -0.132    -0.57     +0.040    42,708    0.800
Global route           -0.060    -0.30     +0.053    43,270    0.810
Routed, extracted      -0.026    -0.14     +0.022    43,278    0.810
ECO, extracted         +0.121    0         +0.048    43,292    0.810
=====================  ========  ========  ========  ========  ===========

Hold is the worse of slow and fast. Global routing had no overflow (Metal2 38.5%, Metal3 39.5% used). The
ECO stage ran one round (setup +0.165 ns on its estimates, +0.121 ns extracted, no pin over its limits),
added 8 design-rule buffers, 3 hold buffers and 3 antenna diodes, and rerouted 90 nets. It moved no scan
tail: stitching ended every chain off a first stage.

Cells
-----

The flow adds 11,085 cells to the 32,207 flip-flops, clock gates and logic cells of synthesis, against
15,834 in release-1:

==============================  ==========  ==========
Cells, final layout             release-1   route-8
==============================  ==========  ==========
Flip-flops, gates and logic     44,003      32,256
Ties                            3,733       466
Port buffers                    239         239
Design-rule buffers             8,043       6,941
Setup buffers                   840         793
Clock tree buffers and loads    2,013       1,984
Clock trim buffers              0           49
Hold buffers                    919         573
Antenna diodes                  47          40
Placed cells                    59,837      43,292
Standard-cell area (mm2)        0.970       0.810
==============================  ==========  ==========

The floorplan check on the final layout gives 51.8% utilization of the core less the keep-out (target 52%)
and every other floorplan and chain rule met. Chains 0 to 7 hold 661 or 662 flops and chain 8 holds 93.

Clock tree
----------

``make -C flow integration`` on the final layout (extracted, from the port, no driving cell or derates):

=======  ======================  ==============  ==========  ================================
Corner   Registers min to max    Mean            Skew        SRAM pins against the mean
=======  ======================  ==============  ==========  ================================
slow     1.649 to 1.950 ns       1.759 ns        0.302 ns    -0.054 to +0.113 ns
fast     0.745 to 0.895 ns       0.793 ns        0.149 ns    -0.017 to +0.056 ns
=======  ======================  ==============  ==========  ================================

In release-1 the register skew was 0.457 ns at slow and the earliest SRAM pin 0.169 ns before the mean.

Sign-off
--------

signoff-8 passed every check but two items of ``clocks`` and, before its sources were regenerated, ``ir``::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 212.65 ps (at most 150),
            u_correct.gen_segment[26].u_segment.gen_group[1].bits[30]$_DFF_PN0_/CLK; 6 of 5383 pins over
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['TopMetal1', 6.16, 1500.0] lies on no wire of VDD

The IR-drop feed points in signoff/rhc.toml were release 1.0's, generated from its 1,530 um die.
``make -C flow power-sources`` on route-8 wrote new ones (32 VDD and 33 VSS straps), and ``signoff run
--only lock,design,ir`` on route-8 with them passed::

    drop/VSS 0.057833 % (at most 3), 0.694 mV at clkbuf_3_2_1_clk (751.92, 827.43)
    drop/VDD 0.044917 % (at most 3), 0.539 mV at clkbuf_1_0__f_gen_lane[2]...gated_clk (1377.84, 506.012)

The clock slew miss sits on leaves of gated groups whose registers the placer spread along their data:
the leaf net of segment 26's upper half drives four registers from 480 to 943 um in x from one
sg13g2_buf_16 at 712 um. In route-8, 277 leaf nets have a sink more than 150 um from their driver and
125 more than 200 um.

signoff-8 in figures:

=============================  ========================  =========================================
Check                          release-1                 signoff-8
=============================  ========================  =========================================
Setup, func slow / typ / fast  +0.047 / +1.653 / +2.545  +0.121 / +1.738 / +2.609
Setup, shift (worst)           +21.756                   +21.391
Hold, slow / typ / fast        +0.167 / +0.091 / +0.032  +0.199 / +0.111 / +0.048
Removal, fast                  +0.195                    +0.192
Port skew, slow                0.217 ns                  0.168 ns
Clock slew at typ              116 ps                    212.65 ps, 6 pins over 150
Power on the workload          69.14 mW                  65.54 mW
Size check                     44,003                    32,207 of 93,000
DRC                            0 markers                 0 markers, 862 rules, 3,466 s
LVS                            10 of 10                  10 of 10
Electrical                     19 of 19                  19 of 19, worst SRAM output 59.7 fF of 64
=============================  ========================  =========================================

The worst setup path at slow runs in the decode from the decode-stage register to the command register
(+0.121 ns); the deposit stage on the shared multiplier, the worst at placement, closed in the flow. The
record check fails as expected: runs/signoff.csv is release-1's, and this run did not record. The rtl check
passed, with 81 of 18,237 compare points resting on 20,000 random cycles rather than a proof (the lanes'
product registers behind the radix-4 recoding), against one in release-1.

eco-10: splitting long clock leaves after routing
--------------------------------------------------

One fix was tried on route-8's routed database, not committed: at the start of the ECO stage, every clock
sink more than 200 um from its leaf driver went behind a new sg13g2_buf_8 at the sinks' centre, and the
nets were routed again (200 splits, 967 nets rerouted, 400 of them clock nets). Extracted after the first
round, the block was far worse than route-8::

    TIMING slow setup: WNS -0.293 ns, TNS -1.585 ns, 15 failing endpoints
    TIMING slow hold: WNS -0.548 ns, TNS -5.631 ns, 23 failing endpoints
    TIMING fast hold: WNS -0.412 ns, TNS -8.176 ns, 48 failing endpoints
    after round 1: setup -0.293 ns, pins over their slew or capacitance limits: 6

The second round's repair did not recover setup, and the run was stopped. Moving 200 leaves by a buffer's
delay after the tree was balanced and repaired undoes the balance, so the fix belongs in the tree stage,
before hold and setup repair: leaves of gated groups limited in reach when the tree is built, or split
and balanced there.

The same split in the tree stage (cts-11, not committed), ahead of the early-leaf trimming and repair on
route-8's placement, split 197 leaves. The trimming can only delay early leaves, so the split ones set
the pace: register skew after the tree rose from 0.219 to 0.413 ns at slow, the SRAM pins came up to
0.308 ns after the registers' mean, and setup after the tree stage fell from -0.132 to -0.307 ns. A leaf
has to be split without moving its arrival, for example by driving each part from the leaf's parent at
the leaf's own level, or its registers kept together at placement.
