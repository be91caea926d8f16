route-17 to route-21: the arithmetic that limits route-13, judged at placement repair
=====================================================================================

route-13's final layout misses 8.00 ns on three classes (runs/route-12.rst): lookup to factor -0.238 ns,
shot_out_ready to the shot time -0.203 ns, decode_valid to decode's deposit multiplier -0.097 ns, and
deposit to energy -0.027 ns. These runs read those paths, changed the RTL or the synthesis at each cause,
and judged each change at placement repair. None was kept: main's design and flow are still release 1.6's
(6a142a3). The changes are in ``runs/route-19.patch`` (route-17 is its ``rhc_decode`` time register alone)
and ``runs/route-21.patch`` (route-20 is route-21 without decode's registered operand selects), both
against 6a142a3; route-18 is described below. Every run was on 8 threads from a clone of 6a142a3 with the
change applied, on 27 December.

Slack is at the slow corner in ns, on the flow's own estimates after placement repair (placement parasitics
scaled as sign-off scales them, ideal clocks), read from each run's ``3_3_repair.odb`` by one script
(find_timing_paths, the worst path of each endpoint, grouped by launch and capture register bank).
"Zero wire" is OpenSTA on the synthesized netlist alone, without wires, from and to the same banks.

The causes read on route-13's final layout
------------------------------------------

- **Shot time.** ``shot_clock`` and ``base`` were enable flip-flops. Synthesis folded the enable into the
  increment, so shot_out_ready entered the carry chain at its low end: NOR2, a fan-out buffer, then eight
  gates of carry to bit 11 (``time_now[9]`` to ``[11]`` fail, the low bits pass).
- **Factor.** lookup to factor: six XNOR2 stages of the partial-product tree, then a carry chain of about
  twenty NAND2/NAND3 gates, 3.4 ns, into ``factor_wide[15:17]``; capture clock 0.16 ns earlier than launch.
- **Deposit.** decode_valid through its fan-out tree (1.3 ns of buffers) to the operand selects, then the
  16 x 16 multiply-add, whose final adder is again a carry chain of NAND2 gates.

The carry chains come from synthesis. ABC maps the whole flat block at once, with no delay target in
``flow/abc.script`` (``map`` without ``-D``; the script that Yosys's ``abc -D 8000`` writes for ABC, seen
with ``-showtmp``, only sources ours, so ``ABC_CLOCK_PERIOD_IN_PS`` never reaches it): it maps for the
block's own longest path and then recovers area on every path shorter than that one, in its own delay model,
which counts no wire and no fan-out. A carry chain that ABC rates as no slower than the block's longest
path is as good as a prefix adder to it.

The runs
--------

=========  ===================================================================  ================  ==========
Run        Change against 6a142a3                                               Worst (failing)   Outcome
=========  ===================================================================  ================  ==========
route-13   (release 1.6's layout, for comparison)                               -0.177 (24)       final -0.238
route-17   shot time and base in a gated register bank (``u_time``)             -0.769 (116)      stopped
route-18   route-17 and the factor's multiply split at bit 5 of the fraction    -2.423 (127)      stopped
route-19   route-17 and the four multiply-adds mapped apart (SYNTH_MAP_APART)   -0.744 (35)       stopped
route-20   route-19 with Kogge-Stone final adders of kit cells                  -0.350 (33)       stopped
route-21   route-20 and decode's operand selects as registers                   -0.228 (71)       see below
=========  ===================================================================  ================  ==========

**route-17: the shot time behind a clock gate.** ``shot_clock`` and ``base`` become one ``rhc_gated_reg`` of
23 bits enabled by ``time_enable``, so the stall reaches them only at the gates' enables and the increment
sees registers alone. ``tests/rtl_equivalence/run.sh`` as the patch changes it (test_enable held at 0, each
gated bank read as an enable register, equiv_simple then equiv_induct) proved this decode equal to release
1.5's, every one of its 5,175 compared signals. The shot time left the failing list, but the flat mapping of the rest
moved: the stall paths into the lanes' scrub registers failed by 0.769 ns (62 endpoints), deposit -0.325,
factor -0.277.

**route-18: the factor's multiply split across two stages.** The lookup stage adds slope times the
fraction's low five bits to the base and the rounding constant (28 bits, registered instead of the base
and the low fraction: 65 bits instead of 58), and the factor stage adds slope times the high five bits,
shifted by five. Each term is exact in 28 bits. A lockstep Verilator bench of the two correction units
(not kept) compared 200,006 random edges, equal; its run over every slope and fraction was stopped when
the change was dropped. The lookup stage, a one-of-32 select with 4.5 ns to spare on
route-13, became the worst path: the select's fan-out and the new multiply-add, again with a carry chain,
-2.423 ns.

**route-19: the multiply-adds mapped apart.** The factor ramp, the dose product, decode's deposit
multiplier with its operand selects and the two share products move into modules of their own
(``rhc_ramp``, ``rhc_dose_product``, ``rhc_deposit_product``, ``rhc_share_product``); synthesis keeps their
hierarchy for mapping, so that ABC maps each against its own longest path, and flattens the netlist
before it is written. Cells 32,415 to 33,748; synthesized area +0.6%. The patch's equivalence script
proved ``rhc_correct`` equal to release 1.5's (1,522 signals); on ``rhc_decode`` it did not finish within
its 20-minute limit, in SAT on the share products, so route-19's decode is not proved. Zero wire against route-13's netlist:

==================================  ==========  ========
Banks                               route-13    route-19
==================================  ==========  ========
lookup to factor                    +1.937      +2.970
factor to shot_out                  +1.776      +1.848
deposit to energy                   +0.937      +1.591
decode_valid to deposit             -0.063      +0.321
==================================  ==========  ========

At placement repair the factor gained 0.19 ns and every other class but one ended at -0.025 ns or better,
but decode's deposit multiplier failed by 0.744 ns: its operand selects, now inside the module, reached the
multiplier through 2.4 ns of NOR, inverter and fan-out buffers (1.7 ns on route-13), and its final adder is
still a carry chain of fifteen NAND2 gates. Two probes at synthesis only: with the selects left outside the
module, zero wire gave -0.540 on decode_valid to deposit; with the deposit multiplier mapped with the rest
of the block and the other three apart, -0.436.

**route-20: final adders that synthesis cannot turn into carry chains.** ``rtl/gen_arith.py`` writes the
four modules of route-19 as a carry-save tree of full adders (written as XOR and majority terms, mapped by
synthesis apart from the block as in route-19) and a Kogge-Stone final adder of kit cells
(sg13g2_and2_1, sg13g2_xor2_1, sg13g2_a21o_1), which synthesis keeps as instances and placement repair may
size. The signed ramp is summed as an unsigned product with the slope's sign bit inverted, less the
fraction times 2^15. A Verilator bench compared each generated module with route-19's expression on
4,000,000 random inputs, with all-ones and all-zeros operands among them: no difference. Synthesized area
as route-19's. The bench (16 runs) passed. At placement repair the factor reached +0.138 ns, the shares
+0.021 ns; decode's deposit multiplier -0.350 ns: its carry-save tree took 3.5 ns and its Kogge-Stone
adder 1.2 ns, but its operand selects still 2.4 ns, through an O21AI_1 with 0.61 ns of slew.

**route-21: decode's operand selects as registers.** Four one-hot flags (low half, high half, the record's
operands, the area as second operand) are loaded on each advance edge with the values that decode_valid
and product_valid will have, and select the operands by AND-OR; synthesis merged the first with
decode_valid. The bench (16 runs) passed; ``--only coverage,mutants`` passed (26 of 30 and 18 of 20
caught; among the survivors one inverted carry-save term of the ramp and two low partial-product bits
of the deposit and share products). Not proved equal to release 1.5: the flags are new state, and no
equivalence run was made for it. At placement repair the deposit class reached +0.278 ns, the factor
+0.210 ns, the shares +0.081 ns. What failed instead: the clip flag through the dose product
(factor to u_regs.clipped, -0.228 ns), and, once more moved by the flat mapping, the stall into the
lanes' scrub address registers (-0.198 ns, 29 endpoints), enable flip-flops whose enable holds the stall
as the shot time's did.

Classes at placement repair (worst slack, failing endpoints):

========================================================  ============  ============  ============  ============  ============  ============
Launch to capture                                         route-13      route-17      route-18      route-19      route-20      route-21
========================================================  ============  ============  ============  ============  ============  ============
u_correct.u_lookup to u_correct.u_factor                  -0.177 (3)    -0.277 (4)    +0.048        +0.011        +0.138        +0.210
u_correct.u_sum to u_correct.u_lookup                     met           +0.101        -2.423 (17)   met           +0.118        +0.068
u_correct.u_factor to u_regs.clipped                      -0.042 (1)    -0.114 (1)    -0.342 (1)    +0.140        -0.198 (1)    -0.228 (1)
decode_valid (route-21: operand flags) to u_deposit       -0.083 (2)    -0.325 (4)    -0.843 (7)    -0.744 (6)    -0.350 (6)    -0.068 (2)
the same to u_partial and the decode stage                -0.083 (4)    -0.254 (14)   -0.840 (18)   -0.420 (18)   -0.299 (18)   -0.016 (2)
u_decode.u_deposit to u_share_low and u_energy            -0.048 (5)    -0.247 (20)   -0.805 (21)   -0.007 (2)    +0.021        +0.081
shot_out_ready to the shot time                           +0.046        met           met           met           met           met
shot_out_ready to the lanes' scrub registers              +0.006        -0.769 (62)   -0.200 (9)    +0.030        +0.030        -0.198 (29)
gen_lane[*].u_lane.u_term to u_product                    +0.012        -0.015 (3)    -0.918 (18)   -0.019 (1)    -0.006 (1)    -0.007 (2)
========================================================  ============  ============  ============  ============  ============  ============

"met" is better than +0.3 ns. Placement repair's own report after its third pass: route-13 -0.103 (7),
route-17 -0.807 (102), route-18 -2.367 (123), route-19 -0.667 (24), route-20 -0.314 (23), route-21 -0.189 (37).
Total negative slack on these estimates: route-13 -0.96, route-17 -26.2, route-18 -64.1, route-19 -7.2,
route-20 -3.1, route-21 -3.3 ns.

What they show
--------------

Each change fixed the path that it was aimed at and moved another, since any change to the flat block
moves ABC's mapping of all of it (route-17 changed 23 registers of decode, and the lanes' scrub logic came
out 0.8 ns slower). Mapping the multiply-adds apart (route-19) was the first change that left the rest of
the block in place, and it showed what remained: the final adders, which ABC left as carry chains whether
it mapped them with the block or alone. Kit-cell final adders (route-20) and registered operand selects
(route-21) took the factor, the deposit and the shares to +0.08 to +0.28 ns at placement repair, the
classes that limit route-13. At that point the classes that fail are the clip flag behind the dose
product and, again, stall paths into enable flip-flops of the lanes.

route-21 was taken on through the tree stage (its flow from placement, beside these records). After the
tree, with propagated clocks, against route-13 at the same stage (worst slack, failing endpoints):

==================================================  ============  ============
Launch to capture                                   route-13      route-21
==================================================  ============  ============
u_correct.u_lookup to u_correct.u_factor            -0.261 (5)    +0.285
decode_valid to u_deposit                           -0.419 (5)    -0.247 (4)
decode_valid to u_partial and the decode stage      -0.452 (19)   -0.102 (4)
u_decode.u_deposit to u_share_low and u_energy      -0.235 (13)   +0.259
shot_out_ready to the shot time                     -0.298 (4)    met
shot_out_ready to the lanes' scrub registers        -0.319 (20)   -0.552 (49)
shot_out_ready to the output buffer's entries       +0.282        -0.351 (8)
u_correct.u_factor to u_regs.clipped                -0.192 (1)    -0.504 (1)
==================================================  ============  ============

The tree stage's own report: route-13 -0.452 ns, route-21 -0.600 ns. "met" is better than +0.3 ns. At global
route (the stage's own report) route-21 failed by 1.240 ns, TNS -122.9 (route-13: -1.029, -77.5), worst on
the deposit again, from an operand flag: the carry-save tree 4.5 ns of NAND2/NAND3 gates of size 1, the
Kogge-Stone adder 1.5 ns, the overflow OR 0.5 ns. route-21's flow was left running beyond global route.

Not tried, and what the runs point to: the lanes' scrub address registers behind clock gates, as the shot
time is in route-17; the clip flag computed from the factor's range and the dose's top bits, ahead of the
dose product; then a flow from route-21 beyond placement. Placement repair is not the final layout: from
route-13's placement to its final layout the worst slack went from -0.177 to -0.238 ns, and the shot
time's class from +0.046 to -0.203 ns once the clocks were built.
