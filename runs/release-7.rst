release-7, signoff-9, signoff-10: release 1.6's layout at 8.00 ns
===================================================================

release-7 was to be the one ``make signoff`` of release 1.6. It did not complete, and release 1.6's
layout is route-13's final database, signed off directly in signoff-10. This record gives what each run
did and what it found.

release-7
---------

``make signoff NUM_CORES=8`` ran from a clean clone of 5008751 in an empty environment, with the lock's
reference copy beside it, from 15:59:53 on 27 December. At 17:21:03, while the flow was in global route,
the clone's ``flow/eco.tcl`` was replaced by 4e5547e's (sizes and pin swaps only), before make reached the
ECO stage, since route-13 had shown that the stage as committed strings rebuffer chains and then stops
(runs/route-12.rst). The run was stopped at 18:16 in its ECO stage, when signoff-9 had shown that the
final stage of that commit leaves the stall trunk's supply pins on no net.

- Its start, ``make start`` beside the flow, cloned fe48e4a into ``build/release-1.5``, built release 1.5
  with that commit's own flow to the views and ran ``sha256sum -c runs/release-1.5.sha256``: all 10 lines
  OK. So release 1.5 rebuilds from fe48e4a as its section of the release history says.
- Its flow reported the same figures as route-13 wherever both had run: placement repair's first pass at
  -1.438 ns, the tree stage at -0.452 ns with 19.194 ns and 99 endpoints failing.

signoff-9
---------

``signoff run signoff/rhc.toml -j 8 -D layout=<route-13's results> -D start=<release-6's results> -D
period=8.25`` from a clean clone of 4e5547e, started 17:53:31, stopped at about 18:17 after 20 checks.
Besides what a run at 8.25 ns must fail (the SDC's period against the design's target of 8.00 ns, and the
power check, whose workload runs at 8.00 ns), it found one fault of the layout::

    fail pins: 32 supply pins are on no net of their kind (global_connect ties cells that were added
    late): stall_trunk_2_03890/VDD, stall_trunk_2_03890/VSS, stall_trunk_2_13889/VDD, ...

global_connect skips dont_touch cells, and the trunk's 16 buffers are placed after the grid's last
connection and kept dont_touch. 1a2a2ad lifts the flag for the final stage's global_connect; route-13's
final stage was run again on its ECO database (3 min 41 s), with the same timing report. The checks
that signoff-9 passed before it was stopped: lock, design, size, structure, equiv 6 of 6, placement,
antenna, frozen 4 of 4, crossings 8 of 8, exceptions, coverage, routing, macros, gatesim 24 of 24, rtl 7
of 7, LVS 10 of 10, mutants.

The period
----------

``signoff run ... --only slack -D period=P`` on route-13's final database (before the supply fix, which
moves no timing), from the same clone:

==========  =======================  ===============
Period      Worst setup slack (ns)   slack check
==========  =======================  ===============
8.20 ns     -0.038                   fail
8.25 ns     +0.012                   36 of 36 pass
8.30 ns     +0.062                   36 of 36 pass
==========  =======================  ===============

``--only power -D period=8.00``: 63.16 mW on the workload at 8.00 ns (clock network 14.74, macros 28.86,
sequential 10.34, combinational 9.22), 5,593.7 nJ over 88,564.7 ns.

signoff-10
----------

``signoff run signoff/rhc.toml -j 12 -D layout=<route-13's results> -D start=<release-7's build of
release 1.5>`` from a clean clone of 1a2a2ad with the lock's reference copy beside it, at 8.00 ns, started
18:19:22.

It ended at 19:09:17 in SIGNOFF FAIL, 29 checks passed, failed ``slack`` and ``record`` (``rebuilt``,
``levels`` and ``faults`` not applicable)::

    FAIL  slack        35 of 36 items passed, 337 s
    PASS  grid         7 of 7 items passed, 338 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       13 of 17 items passed, 0 s
            fail max_delays_ns: 84, recorded as 86.1 (within 1.72)
            fail period_ns: 8, recorded as 8.7 (within 0.174)
            fail power_mw: 63.16, recorded as 58.538 (within 1.17)
            fail setup_slack_ns: -0.23814, recorded as 0.093632 (within 0.16)

The setup miss is -0.238 ns at slow, 16 endpoints (+1.293 ns at typical, +2.137 ns at fast); hold is
+0.134 / +0.082 / +0.038 ns. Goals 5 of 5: period 8.00 ns, power 63.16 mW (at most 67.2), shot interval
4 and latency 19 cycles on the bench at 8.00 ns. Among the passes: DRC 0 markers, LVS 10 of 10, grid 7 of
7 (the trunk's supplies connected), IR drop 0.057% (0.69 mV), equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24,
mutants (26 of 30, as release 1.5), coverage, frozen 4 of 4 against release 1.5's database as release-7
rebuilt it, clocks (clock slew 102.9 ps of 150 at typical). The record failed because runs/signoff.csv
held release 1.5's figures; ``signoff run ... --only slack,sdc,exceptions,power,record --record`` on the
same layout then wrote release 1.6's (run record-1, 19:12 to 19:15 from the same clone: slack failed
as before, sdc, exceptions and power passed; it renewed hold, maximum delays, period, power and setup in
runs/signoff.csv). tb/pending was the locked row alone, whose
key is no check's, so the two failures made the verdict FAIL rather than OPEN; the setup item and the
record now have rows of their own.

The project's scripts on route-13's final database
--------------------------------------------------

Run in route-13's clone: ``make -C flow check-final`` passed (utilization 50.9%, spares 1.48% of the cell
area with the worst reach 139.7 um, 5,387 of 5,387 flops on nine chains within 0.2%), once before and
once after the supply fix; ``scan/shift_check.sh selftest`` passed (every chain shifts 1,024 bits, and the
crossed netlist fails); ``tests/topmetal2_check.py selftest`` passed (before the fix). The scripts on the
RTL (the bench, coverage and mutants, the four-state check, the review cases, the stripe-start test, the
flag's mutants, the shot-stream comparison, the power check, the RTL equivalence) passed in CI on
8d08842, whose RTL, bench and tests are release 1.6's.

What was not run
----------------

No ``make signoff`` of release 1.6's commit ran uninterrupted, so its hand-off views, their checks and
``make checksums`` were not made for this layout, and no second flow of the same commit was compared with
it. The pictures (``make -C flow pictures``) and the integration reports were made in route-13's clone. route-13 itself ran in pieces (runs/route-12.rst).
