release-1: the make signoff of release 1.0 and the release run
==============================================================

make signoff
------------

``make signoff NUM_CORES=8`` in a clean clone of 1db2e41 (RTL of cda2f84, flow of 5076fb1, the top
Makefile's kit paths of 1db2e41), with the lock's reference copy beside it, run once without a restart in an
empty environment (``env -i`` with PATH, PYTHON_EXE and a fresh HOME), started 2026-12-25 20:35 UTC.
The flow took 1 hour 47 minutes to GDS and the views.

Its databases equal route-7's (signoff-7): ``6_1_eco.odb``, ``6_final.odb`` and ``6_final.v`` have the same
md5 sums, and the integration reports (``clocks.csv``, ``density.csv``) are the same files. The flow's
figures are therefore route-7's (runs/signoff-7.rst): setup -0.075 ns after routing, +0.047 ns after the
two ECO rounds (96 and 24 nets rerouted, no clock net), hold +0.032 ns at fast.

Project scripts, all passing::

    check-views, check-views-bad: SDC CHECK PASS rhc_func.sdc and rhc_shift.sdc; LEF CHECK PASS rhc.lef;
        LIBERTY CHECK PASS rhc_slow.lib at slow and rhc_fast.lib at fast within 0.010 ns; each bad view
        (project SDC, broken SDC, stock LEF, both-corner Liberty) rejected
    integration, check-integration-bad: clocks.csv and density.csv; each bad input rejected
    check, check-final: FLOORPLAN CHECK PASSED on the placed and the final layout (utilization 52.5%)
    xcheck selftest: PASS (964 control and 672 idle checks, all outputs known; fails without resets)
    shift_check selftest: PASS (chains 0 to 6: 684 flops, chain 7: 685, chain 8: 93, 1024 bits each,
        0 wrong; crossed chains fail)
    topmetal2_check selftest: PASS (0 TopMetal2 shapes; the bad case fails)

Sign-off (``signoff run signoff/rhc.toml -j 8 --record``)::

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, placement 3/3, antenna 1/1, equiv 6/6
    PASS  grid 7/7, crossings 8/8, parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12
    PASS  bench 16/16, macros 7/7, constrained 19/19, clocks 16/16, exceptions 3/3, sdc 21/21
    PASS  coverage 4/4, routing 6/6, power 4/4, gatesim 24/24, rtl 7/7, ir 2/2, lvs 10/10
    PASS  mutants 2/2, drc 3/3 (3,565 s), goals 4/4
    N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
    SIGNOFF PASS rhc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Finished 2026-12-25 23:20 UTC (2 hours 45 minutes in all). Every item's text in its ``report.json``
equals signoff-7's, and the ``runs/signoff.csv`` it wrote equals signoff-7's.

``--record`` wrote ``runs/signoff.csv``, which is committed (the same file as signoff-7's).

Release run
-----------

``signoff run signoff/rhc.toml --release -j 7 -D layout=<release-1's results>`` from a clean clone of
7eee6af (the design of 1db2e41 and the ``runs/signoff.csv`` of signoff-7) with the lock's reference copy beside it,
in an empty environment, started 2026-12-25 22:10 UTC once release-1's flow had written its final
database, GDS and netlist, and run beside release-1's own sign-off (21 minutes)::

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, antenna 1/1, equiv 6/6, parasitics 3/3
    PASS  bench 16/16, electrical 19/19, slack 36/36, corners 12/12, grid 7/7, placement 3/3
    PASS  crossings 8/8, coverage 4/4, clocks 16/16, constrained 19/19, exceptions 3/3, sdc 21/21
    PASS  routing 6/6, macros 7/7, power 4/4, lvs 10/10, gatesim 24/24, rtl 7/7, ir 2/2, drc 3/3
    PASS  mutants 2/2, goals 4/4, record 17/17
    N/A   frozen (the configuration freezes nothing), rebuilt (no view listed), levels (no hardened
          block), faults (no [[fault]] listed)
    figures: synth_cells=89414 cell_area_um2=9.7011e+05 wire_length_um=3.2716e+06 power_mw=69.142
             period_ns=8.7 setup_slack_ns=0.046963 hold_slack_ns=0.032253
    SIGNOFF PASS rhc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and ``"verdict": "PASS"``. The record check compared 15 figures
with ``runs/signoff.csv`` of signoff-7, all within 2% (the slacks within 2% of the period); the largest
difference is power, 69.142 mW against 69.141 mW.

Slack by mode and corner is signoff-7's table (runs/signoff-7.rst): setup +0.047 ns worst (func, slow),
hold +0.032 ns worst (fast, both modes), removal +0.195 ns worst (func, fast).
