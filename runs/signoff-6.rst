signoff-6: sign-off of eco-7's layout
=====================================

eco-7's database (route-6 with the two-round ECO stage of 00b0561, six threads) went through the final
stage and the GDS stream of the flow outside make, and then through ``signoff run signoff/rhc.toml -j 4
--only lock,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,crossings,sdc,constrained,exceptions,equiv,drc,lvs,power,ir``
at commit 5b6191b (the same RTL, constraints and sign-off configuration as 00b0561). DRC was stopped after
40 minutes once the routing check had failed, and IR had not reported by then.

Results::

    PASS  lock, antenna, placement, equiv 6/6, grid, parasitics, corners, power, constrained, clocks,
          exceptions, sdc, macros
    PASS  crossings    8 of 8 items passed
    PASS  lvs          10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    FAIL  routing      5 of 10 items passed
            fail rules/Metal_Spacing/Metal2: 9 ... _046776_ at 1615.680 712.513 um ...
            fail rules/Min_Area/Metal2: 7833 ... _000003_ at 494.400 52.080 um ...
            fail rules/Min_Area/Metal3: 1504 ...
            fail rules/Min_Area/Metal4: 476 ...
            fail rules/NS_Metal/Metal2: 1 ... net12977 at 1063.250 252.050 um

Worst slack of each mode and corner (sign-off's timing, ns):

=====  =======  =================  =================
Mode   Corner   Setup              Hold
=====  =======  =================  =================
func   slow     +0.047 time_now    +0.167
func   typical  +1.653             +0.091
func   fast     +2.545             +0.032
shift  slow     +21.756            +0.167
shift  typical  +22.534            +0.091
shift  fast     +22.954            +0.032
=====  =======  =================  =================

Cause of the routing failure: the two-round ECO stage extracts the patched block inside its own session,
and ``extract_parasitics`` drops the router's patches from the database it runs on. The stage then
saved that database, so its 9,823 minimum-area patches and a few spacing fixes were gone. The
single-round stage of eco-5 saved before extracting and passed the same check. Fix: each round writes
its database and extracts it in a session of its own (``flow/extract.tcl``), which also removes the
wrong figures that a second extraction in one session printed (runs/eco-6.rst).

The ``make signoff`` of 00b0561 at eight threads in a clean clone had reached its ECO stage when this was
found and was stopped, since its ECO stage is the same.

eco-8
-----

The ECO stage with the extraction moved to a session of its own ran on route-6's routed database with
eight threads. Round 1 wrote ``6_1_eco_round1.odb``, extracted it in its own session and read -0.005 ns
of setup and +0.032 ns of hold, the same as eco-7's first round. The round-1 database was copied to a
final stage while round 2 was still in detailed routing; round 2 then ran through (its log ends with
+0.047 ns of setup at slow and +0.032 ns of hold at fast, the figures of eco-9), and the stage wrote
``6_1_eco.odb`` three minutes after the copy. An earlier reading of this run as stopped in round 2 was
wrong: the log had been read while the round was running. The round-1 database went through the final
stage and a sign-off of the routing, antenna, slack, electrical and crossing checks (eight jobs)::

    PASS  crossings    8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            gen_lane[2].u_lane.u_bank.u_macro/A_DOUT[3] 66.45 fF (at most 64)
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.004829 ns (at least 0), shot_out_ready to
            u_decode.time_now[10]$_DFFE_PN0P_/D; 1 of 11820 endpoints miss
    PASS  routing      6 of 6 items passed

The routing check passes with the patches kept. Setup and the SRAM pin are what a first round leaves,
and the stage's own figure for setup (-0.005 ns) now agrees with sign-off's. In eco-7 the second round
mended both (signoff-6), so the stage is expected to sign off once its second round runs through.

eco-9
-----

The same stage (5076fb1) ran again on route-6's routed database with fourteen threads, and both rounds
ran through: round 1 ended at -0.005 ns, round 2 rerouted 24 nets, none of them a clock net, and the
stage read +0.047 ns of setup and +0.032 ns of hold on the extraction of its own session. The final stage
and a sign-off of the routing, antenna, slack, electrical and crossing checks (twelve jobs) followed::

    PASS  crossings    8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    FAIL  routing      6 of 11 items passed
            fail pending/rules/Min_Area/Metal2: nothing fails under the pending row ...: remove the row
            (and the same for the other four rows)
    figures: wire_length_um=3.2716e+06 period_ns=8.7 setup_slack_ns=0.046963 hold_slack_ns=0.032253

Every routing rule passes, and the only failures are the pending rows of signoff-6, which were removed.
DRC, LVS, power and IR were not run on this layout.

eco-8, both rounds
------------------

eco-8's two-round database (``6_1_eco.odb``, eight threads) went through the final stage and the GDS
stream outside make at commit af17804 (the flow of 5076fb1), then through ``signoff run signoff/rhc.toml
-j 6 --only drc,lvs,routing,antenna,power,ir,slack,electrical,crossings`` (results of 2026-12-25, 19:58
UTC)::

    PASS  antenna      1 of 1 items passed, 100 s
    PASS  crossings    8 of 8 items passed, 111 s
    PASS  electrical   19 of 19 items passed, 201 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  lvs          10 of 10 items passed, 916 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 3467 s
    figures: wire_length_um=3.2716e+06 power_mw=69.142 period_ns=8.7 setup_slack_ns=0.046963
             hold_slack_ns=0.032253

This is the first layout of the present ECO stage with DRC, LVS, power and IR run on it; all pass, and its
slack equals eco-9's. The flow repeats itself at a fixed thread count (the clean clone of the release
run gave route-6's ``4_1_cts.odb`` and ``5_2_route.odb`` to the byte at eight threads), so a ``make
signoff`` at eight threads is expected to give this layout.
