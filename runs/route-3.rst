route-3: one multiply-add for the factor, routed and streamed
=============================================================

RTL of commit 4f8f1c4, flow of ffbba9c, eight threads, from synthesis to GDS and the hand-off
views. Stage times: synthesis 2 min, floorplan to stitching 1.5 min, placement repair 8 min, clock
tree 12 min, global route with repair 28 min, detailed route with antenna rounds 30 min, final and
GDS 6 min.

.. image:: route-3-layout.png
   :width: 600

Change
------

The factor stage now forms ``slope * fraction + (base << 10) + 512`` in one multiply-add and shifts
the sum, where route-1 and route-2 added the base to the shifted product in a second adder. Yosys
then maps the multiply, the rounding constant and the base into one carry-save tree with one final
adder (``alumacc`` reports three ``$macc`` cells and no ``$alu`` in the correction unit, against one
``$alu`` before). The bench, coverage and mutant runs on the new RTL pass as before.

Figures by stage
----------------

Slow corner unless stated, WNS and TNS in ns. Stall is the worst slack from shot_out_ready to any
clock-gate GATE pin and any macro MEN pin.

=====================  =================  ==================  =================  ==========================
Stage                  Setup WNS / TNS    Hold slow / fast    Stall GATE / MEN   Other
=====================  =================  ==================  =================  ==========================
placement repair       -0.172 / -2.3      (ideal clocks)      (ideal clocks)     utilization 52.6%
clock tree             -0.008 / -0.02     +0.135 / +0.045     n/a                gate lead 0.14 to 0.71 ns
global route           -0.484 / -9.3      +0.201 / +0.051     +0.267 / +0.191    overflow 0, utilization 56%
detailed route         not timed          not timed           not timed          0 DRC markers, 0 antennas
final, extracted       -0.288 / -1.3      +0.104 / -0.016     +0.082 / +0.274    23 endpoints; fast setup +2.56
=====================  =================  ==================  =================  ==========================

The final timing reads sign-off's extraction rules with the capacitance scaled by 1.12 at slow and
0.88 at fast. The twelve macro clock pins sit between -0.08 and +0.18 ns of the registers' mean
latency (2.49 ns) after the tree. 21 of the 367 clock gates lead their registers by less than 0.3 ns
or more than 0.6 ns (0.14 to 0.68 ns).

The routed block holds 57,783 cells besides the six macros and the fill: 36,654 logic gates, 5,930
scan flops and clock gates, 8,713 repair buffers, 2,049 clock buffers, 642 hold buffers, 3,731 tie
cells and 64 antenna diodes. Their area is 0.948 mm2, the macros' 0.904 mm2, which is 56.0% of the
core less the keep-out.

Worst path after extraction
---------------------------

The lookup-to-factor multiply-add is still the deepest path, now 0.29 ns short::

    u_correct.u_lookup.gen_group[2].bits[44]/Q (sg13g2_sdfrbpq_2)      2.975
    ... 40 gates of the carry-save tree and final adder ...
    _155021_/Y (sg13g2_xnor2_1)                              0.698    9.567
    u_correct.u_factor.gen_group[1].bits[29]/D

Behind it come shot_out_ready to the lanes' scrub registers (-0.13 ns) and a few decode paths.
