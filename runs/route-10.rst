route-10: the first layout of release 1.5, stopped at global route
==================================================================

Commit 8ac7ac4 (the scrub window inside rhc_decode, every tree and delay buffer sized to its load after
the tree builder) was started as a clean ``make signoff`` from an empty environment. The run was
stopped by hand during detailed routing, after global route, and its folder was not kept. Before it,
cts-13 tried the tree builder's own options on release-4's placement; beside it, cts-14 built the tree
again on route-10's placement to find the cause. The figures below are from
the logs as read during the runs. A first start of the same commit at 06:47 stopped in global route when
the disk filled; route-10 is the second, from a new clone at 07:41.

Power looked right. ``flow/power_estimate.tcl`` on route-10's tree database, with release-5's workload
activity, gave 58.69 mW (an estimate on placement parasitics, with release 1.4's macro activity, so
without the scrub window), and 9.21 mW in the tree's buffers against 19.13 mW on release-4's tree
database. Timing did not:

==========================================  ===========  ==========  ============================
Stage (slow, setup WNS in ns)               release-4    route-10    cts-14 (on route-10's place)
==========================================  ===========  ==========  ============================
placement repair                            -0.010       -0.042      (same database)
clock tree, after repair                    0.000        -0.189      -0.115
clock tree, hold buffers inserted           (not read)   586         165
clock tree, early-leaf buffers              81           274         76
global route, before repair                 -0.802       -1.210      -1.042
global route, after repair                  -0.049       -0.863      (not finished)
==========================================  ===========  ==========  ============================

Two causes were found.

**The trunks.** Sized by load alone, the trunks' buffers shrank too: the clk root became sg13g2_buf_8
and most trunk levels sg13g2_buf_4, driving long wires. The register tree (clk_regs) and the tree that
feeds the clock gates split at the port, so nothing is common between a free-running register and a
gated one, and their long nets moved apart at global route. In route-10 the worst path at global route
ran from u_decode.decode_valid (free-running, 2.853 ns, behind an early-leaf buffer) to
u_decode.u_deposit bit 20 (gated, 2.608 ns). cts-14 sized only the buffers below the clock gates; the
gated registers then arrived 0.023 ns after the free-running ones on average (1.514 against 1.491 ns on
placement estimates, against 0.081 ns in release-4's tree), and the tree stage needed 76 early-leaf and
165 hold buffers. Its tree drew 14.31 mW by the same estimate, of which the trunks' 204 buf_16 took 5.84
mW and the free-running leaves' 146 buf_16 2.98 mW. The flow of 26b26b2 therefore sizes the buffers
below the gates and the trunks' leaf buffers, whose nets are short, and keeps the trunks' other buffers.

**The synthesis of decode.** The data paths came out longer as well. OpenSTA on the synthesized netlists
alone (slow corner, ideal clocks, no wires) gave these worst slacks in ns:

==========================================  ==========  ==========  ===========
Endpoints                                   6a679d6     8ac7ac4     26b26b2
==========================================  ==========  ==========  ===========
u_decode.u_deposit                          0.679       0.485       0.637
u_decode.u_share_low, u_share_high          1.653       1.421       1.637
gen_lane[*].u_lane.u_product                2.598       2.431       2.638
==========================================  ==========  ==========  ===========

The three RTLs differ only in the scrub counter (three flip-flops and their next state), so this is
ABC's mapping of the flat netlist, not the logic. With the counter inside rhc_decode, the deposit
multiplier's path came out 0.19 ns slower; with the counter in a module of its own (``rhc_scrub_window``,
26b26b2) and rhc_decode as release 1.4 has it, the paths are within 0.04 ns of release 1.4's.

Tree options on release-4's placement (cts-13)
----------------------------------------------

Before route-10, the tree stage alone ran four times on release-4's ``3_3_repair.odb`` (release 1.3's
RTL, 4 threads each), each power figure by ``flow/power_estimate.tcl`` on the tree database:

=====================================================  =========  ==========  ==========  =============
Tree stage                                             Setup WNS  Hold        Early-leaf  Estimate (mW)
                                                       (slow)     buffers     buffers     total, tree
=====================================================  =========  ==========  ==========  =============
release-4 as built                                     0.000      (n/a)       81          68.15, 19.13
tree buffer buf_8, sink buffer buf_4                   -0.010     (not kept)  259         64.81, 15.88
buffers buf_2 to buf_8, tree buffer buf_4              stopped    (note)      382         (not run)
as the second row, then sized to their loads           -0.028     566         718         58.82, 9.98
the builder's own choice, then sized to their loads    +0.019     555         532         58.98, 10.18
=====================================================  =========  ==========  ==========  =============

Naming smaller buffers to the builder kept sg13g2_buf_16 as its characterization buffer, and the tree's
levels with it (1,421 buf_16 left). Without buf_16 in the list, the register tree's latency spread over
2.3 ns and hold repair began at -1.84 ns (the note in the table), so it was stopped. Sizing after the builder gave the most, so route-10 took the
last row, which the timing at global route then showed to be too much on the trunks.

route-11: the tree stage stopped
--------------------------------

26b26b2 was started the same way (route-11). Placement repair ended at -0.016 ns, against -0.042 ns in
route-10. The tree stage then stopped where it hangs the SRAMs' clock pins on the registers' tree::

    Error: cts.tcl, 334 gen_lane\[2\].u_lane.u_bank.u_macro: no free-running leaf of clk within 150 um of its clock pins

No free-running leaf within 150 um of lane 2's bank had room for the macro's two clock pins under the
fanout limit of 8, on a placement that differs from route-10's since the netlist does. Since c06281c the
search goes on to twice the reach when it finds nothing within it. Run by hand on route-11's placement
with that change (cts-15), the tree stage hung lane 2's bank on a leaf 198 um away and ended at +0.059 ns
with 54 early-leaf and 208 hold buffers; ``flow/power_estimate.tcl`` gave 61.46 mW, 12.13 mW of it in
the tree, with release-5's activity. Its global route reached -0.296 ns after repair, as release-6's did
later.

Not checked: route-10 was not routed to the end, so whether the ECO stage could have recovered it is not
known; cts-14 was stopped during global-route repair.
