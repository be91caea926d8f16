eco-5: the incremental ECO stage on route-5's routed database
=============================================================

The ECO stage of commit 652ae98 (without its buffer-removal change, which made no difference here since
no long buffer run was left) was run alone with six threads on route-5's ``5_2_route.odb`` and its
extracted parasitics, outside the flow's make. Final, GDS and a sign-off of the layout checks followed
(``signoff run --only placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,drc,lvs,power,ir``,
four jobs). The RTL and everything before detailed routing are route-5's (RTL dd581c2).

Cause
-----

eco-3 repaired route-5 to +0.170 ns and then removed every signal wire and routed the block again, clock
nets included, and ended at -0.147 ns on the weight table's enables. The stage now makes its changes
inside ``global_route -start_incremental`` and ``-end_incremental``, destroys only the wires of nets
whose pins changed or moved, and leaves the rest of the routing as it was.

Figures
-------

The stage inserted 7 buffers for design rules, 1 buffer and 5 pin swaps for setup and 15 hold buffers,
and rerouted 248 of 59,663 nets, 11 of them clock leaf nets of resized registers. Detailed routing of
the patch took 6.5 minutes, the whole stage 16.

====================================  =================  ==================
Point                                 Setup WNS (slow)   Hold slow / fast
====================================  =================  ==================
route-5 routed, extracted             +0.028             -0.001 / -0.060
eco-3, every net routed again         -0.147             +0.079 / +0.020
eco-5 repaired, before routing        +0.170             +0.053 / +0.031
eco-5 routed, extracted (flow)        +0.171             +0.057 / +0.028
eco-5 in sign-off                     +0.171             +0.028
====================================  =================  ==================

Sign-off of the layout checks::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 3891 s
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=69.611 period_ns=8.7 setup_slack_ns=0.17094 hold_slack_ns=0.028083

The only failure is the pending setup row, which no longer has a miss under it. IR was fed at 238
TopMetal2 strap crossings of each net, from a draft of the table that commit 227174a holds: 0.076%. The RTL checks were not run, because the RTL had moved on
to the registered idle (cda2f84) and this layout is of dd581c2.
