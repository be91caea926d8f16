route-9, cts-12 and eco-11: long clock leaves split at their own level
=======================================================================

signoff-8 failed the clock slew limit at typical (150 ps) on six register clock pins of route-8. These
runs find the cause of each and try the fixes that went into release 1.1's flow.

Cause
-----

OpenSTA at typical on route-8's sign-off parasitics, for every register clock pin, with the half
perimeter of its leaf net's sinks: the six pins over the limit sat on two nets.

=============================================================  =========  ==========  =====
Leaf net (driver)                                              Span (um)  Worst slew  Sinks
=============================================================  =========  ==========  =====
segment 26, upper half, second-level leaf (sg13g2_buf_16)      562        212.6 ps    4
clktrim_net_2310792 (early-leaf buffer)                        675        167.6 ps    3
=============================================================  =========  ==========  =====

The first is the small tree that the builder makes below a clock gate: its four last buffers each took
four of the gate's 16 registers, which the placer had spread along their data (the table's bits sit by
their read selects), so one buffer at 712 um drove registers from 479 to 943 um. Its wire to the three
western registers went north round the pin strip of the south-west bank, through about 30 segments and
as many vias; the eastern register, as far away on a straight wire, saw 71 ps. The second is an early-leaf
buffer in front of three registers that the builder had hung straight on an upper-level net of the
registers' tree. In route-8, 100 leaf nets spanned more than 300 um and 291 more than 200 um; the worst
slew fell with the span (114 ps at 469 um, 89 ps at 347 um).

route-9: the split in the tree stage
------------------------------------

``make -C flow gds`` at eight threads from route-8's placement (the same ``3_3_repair.odb``), with the
tree stage of 225c19e: a leaf whose sinks span more than 250 um is cut at the widest gap along its longer
side until each group spans 250 um or less; its buffer moves to the centre of the group nearest to it, and
a copy of the buffer on the same parent net drives each other group from that group's centre. The stage
split 168 leaves with 178 copies and left one whose parent net would have passed the fanout limit; it
added 61 early-leaf buffers (route-8: 49).

=====================  ========  ========  ========  ==============================
Stage                  WNS slow  TNS slow  Hold      route-8
=====================  ========  ========  ========  ==============================
Clock tree             -0.019    -0.03     +0.040    -0.132 / -0.57 / +0.040
Global route           -0.059    -0.29     +0.052    -0.060 / -0.30 / +0.053
Routed, extracted      +0.042    0         -0.002    -0.026 / -0.14 / +0.022
ECO, two rounds        +0.173    0         +0.047    +0.121 / 0 / +0.048
Final                  +0.131    0         +0.047
=====================  ========  ========  ========  ==============================

Hold is the worse of slow and fast. Register skew after the tree, on placement estimates: 0.226 ns at slow
and 0.187 ns at fast (route-8 0.219 and 0.152); SRAM pins 0.075 and 0.065 ns; hclk 0.118 and 0.095 ns
(0.068 and 0.055). Moving leaves by their own wire, not by a buffer, kept the skew within 35 ps of the
unsplit tree, where cts-11's extra level below the leaf had doubled it.

``signoff run signoff/rhc.toml --only clocks -j 4`` on route-9::

    OPEN  clocks       14 of 16 items passed, 246 s
            fail slew/func/typ_1p20V_25C: 180.24 ps (at most 150), u_output.dose_pointer[1]$_DFFE_PN0P_/CLK; 3 of 5383 pins over
            fail slew/shift/typ_1p20V_25C: 180.24 ps (at most 150), the same pins

The segment table's pins are no longer among those over. The three left are u_output.dose_pointer[1],
u_inbuf.read_pointer[9] and u_regs.idle, which the builder hung on ``clknet_4_4_0_clk_regs`` (an
upper-level net, so not a leaf) 600 um apart; they arrived early and one early-leaf buffer took all three.

route-9 found a second miss: two SRAM read-data nets ended the ECO stage over the macro's 64 fF output
limit, 66.7 fF (input buffer 1, A_DOUT[11], 216 um to its only load) and 64.0 fF (lane 2, A_DOUT[2]), in
the flow's extraction at slow (which gave route-8's 59.7 fF, as sign-off did). Both ECO rounds' design-rule
repair found them and left them, since it weighs a new buffering on placement estimates and the routed
wires had detoured through the pin channels.

A run of the tree stage alone from the same placement at the same thread count (the first start of
release 1.1's clean run, stopped) mirrored one cell more in ``optimize_mirroring`` (16,665 against 16,664),
and its databases part from route-9's there: global route read -0.093 ns against -0.059. Release 1.0's
flow had repeated itself (release-1 against route-7); with the split this is not shown any more.

cts-12: early-leaf buffers in groups
------------------------------------

The tree stage of 5e37ee0, at four threads, on the same placement: pins that get an early-leaf buffer are
grouped as long leaves are, one buffer at each group's centre. It added 62 early-leaf buffers. On its
database no net with register or gate sinks spans more than 250 um, but for the leaf kept for its parent's
fanout (398 um, four sinks; under 64 ps in route-9 at typical on slow parasitics) and one delay net of
the builder's (256 um, two sinks). Setup after the stage -0.129 ns; route-9's tree stage gave -0.019 ns at eight
threads, so the two differ in thread count as well as in the grouping and do not measure the grouping alone.

eco-11: SRAM outputs buffered at the pin
----------------------------------------

The ECO stage of 44c25fd on route-9's routed database (``make -C flow eco``, eight threads): an SRAM output
whose extracted load at either corner is over 64 fF less the design-rule margin of 20% (51.2 fF) gets a
buffer at its pin that drives the old loads. The first round buffered nine outputs (52.4 to 66.7 fF) and
rerouted 110 nets; the largest SRAM output load is then 47.5 fF. Setup after the first round +0.132 ns at
slow (extracted), hold +0.047 ns at fast. Nine pins stayed over the flow's own slew target of 1.0 ns
(scan enable of the segment table, 1.19 ns, behind ``fanout9610``), as in route-9 (ten); the Liberty's and
the SDC's limits hold them.

``make -C flow gds`` on it and ``signoff run signoff/rhc.toml --only electrical,clocks,slack -j 4``::

    PASS  electrical   19 of 19 items passed, 163 s
            capacitance/func/slow_1p08V_125C: 0 pins over; worst gen_lane[0].u_lane.u_bank.u_macro/A_DOUT[0] 47.54 fF (at most 64)
            slew/func/slow_1p08V_125C: 0 pins over; worst u_inbuf.u_ib1.u_macro/B_DIN[17] 0.5352 ns (at most 0.5952)
    PASS  slack        36 of 36 items passed, 163 s
    FAIL  clocks       14 of 16 items passed, 267 s
            fail slew/func/typ_1p20V_25C: 180.25 ps (at most 150), u_output.dose_pointer[1]$_DFFE_PN0P_/CLK; 3 of 5383 pins over
            fail slew/shift/typ_1p20V_25C: the same
    figures: period_ns=8.7 setup_slack_ns=0.12955 hold_slack_ns=0.046524

The full sign-off of eco-11 (``signoff run signoff/rhc.toml -j 4``, no record) passed 28 checks, DRC (0
markers, 3,363 s), LVS (10 of 10), IR (0.057%), antenna and crossings among them, and failed clocks (the
three pins above) and record (``runs/signoff.csv`` is release-1's). Power 65.78 mW; setup +0.130 ns at slow,
+1.759 at typ and +2.617 at fast in func; hold +0.201, +0.114 and +0.047 ns; 43,446 placed cells,
0.818 mm2, 51.8% utilization.

The clock slew miss is route-9's three pins behind one early-leaf buffer; eco-11 keeps route-9's tree, so
cts-12's grouping is not in it. Release 1.1's flow has the split, the grouped early-leaf buffers and the
SRAM output buffers together; its clean run is release-2.
