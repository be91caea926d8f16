route-1: die from the measured area, clock tree, routing and GDS
================================================================

RTL of commit 0bd068a, flow of 8787c97, eight threads. Stage times: synthesis 2 min, floorplan to
placement repair 7 min, clock tree 6 min, global route 7 min, detailed route 48 min (25 for the first
pass and 23 for three antenna rounds), final and GDS 7 min.

.. image:: route-1-layout.png
   :width: 600

Die
---

Placement repair in place-1 left 0.796 mm2 of cells. With about 4% more for the tree and its repair,
0.83 mm2 of cells and 0.904 mm2 of macros fill 52% of 3.33 mm2, the core less the keep-out. At 1.6:1 with
20 um around the core for the ring that is a die of 2,360 x 1,475 um. The banks stay flush with the core's
top and bottom edges at x 680 and 1,425 (a 60 um gap), the input buffer pair faces across the 120 um channel
at mid-height, and the keep-out is the square from (2,210, 1,325) to the north-east corner. The floorplan
check passed at 51.4%. CI on a clean clone of 8787c97 gave the same placement figures (clk WNS
-0.269 ns, TNS -2.622 ns, hclk +7.917 ns, 51.4%), so the flow repeats exactly at eight threads.

Placement repair first strung chains of 20 to 25 ``rebuffer`` cells on the lookup-to-factor paths in
``u_correct``. The flow now removes those chains by name and repairs once more with sizing only, which took
the stage from -0.76 ns to -0.27 ns.

The first clock tree, with a buffer distance of 100 um, spread the register latencies from 1.03 to 2.97 ns
and missed hold by 1.3 ns. At 200 um the spread fell to 0.42 ns (2.20 to 2.58 ns, mean 2.42 ns), and the
twelve macro clock pins sit between -0.05 and +0.10 ns of that mean.

Figures by stage
----------------

Slow corner unless stated. Stall is the worst slack from shot_out_ready to any clock-gate GATE pin and any
macro MEN pin, with propagated clocks and 5% derates.

=====================  =================  ==================  =================  ==========================
Stage                  Setup WNS / TNS    Hold slow / fast    Stall GATE / MEN   Other
=====================  =================  ==================  =================  ==========================
placement repair       -0.269 / -2.6      (ideal clocks)      (ideal clocks)     utilization 51.4%
clock tree             -0.369 / -6.0      +0.081 / +0.028     +0.088 / +0.209    fast setup +2.09
global route           -0.428 / -6.0      +0.155 / +0.052     +0.329 / +0.721    overflow 0
detailed route         not timed          not timed           not timed          0 DRC markers, 0 antennas
final, extracted       -1.029 / -5.3      -0.026 / -0.042     +0.266 / +0.756    fast setup +2.71
=====================  =================  ==================  =================  ==========================

The routed block holds 55,867 cells besides the macros: 2,022 clock buffers (88,000 um2), 6,260 repair
buffers (52,000 um2), 580 hold buffers and 115 antenna diodes. Utilization rose to 54.6%, most of it in the
clock tree, which is built of sg13g2_buf_16 throughout.

Worst path after extraction
---------------------------

The decode's shot-centre arithmetic ends in an xor2_1 that drives a long wire into the decode register::

    u_inbuf.u_record.gen_group[3].bits[56]/Q (sg13g2_sdfrbpq_1)    2.623
    fanout5793/X (sg13g2_buf_1)                           1.314    3.937
    fanout5792/X (sg13g2_buf_1)                           0.762    4.699
    ...
    _114600_/X (sg13g2_xor2_1)                            1.897   10.711
    u_decode.u_decode_stage.gen_group[2].bits[46]/D                10.780

Two buf_1 cells on the record bits and the last xor2_1 take 4 ns between them. Repair at global route did
not buffer that net. The second group of failing paths, about -0.4 ns, is the logic depth of the lookup to
factor in ``u_correct``.

What is open
------------

Setup misses by 1.03 ns at the slow corner and hold by up to 42 ps at both corners after extraction. The
final timing of this run reads one nominal SPEF for both corners, so its figures are indicative. Sign-off
extracts each corner on its own. Twelve of 367 clock gates lead their registers by less than 0.3 ns or
more than 0.6 ns. The kit's DRC and LVS decks, clock-pin slew and IR drop were not run in this record.
