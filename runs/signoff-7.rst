signoff-7: route-7 and its sign-off, SIGNOFF PASS
==================================================

The layout picture of route-7 equals release-1's (runs/release-1-layout.png, the same file).

route-7 is ``make signoff NUM_CORES=8`` in a clean clone of eafda13 (RTL of cda2f84, flow of 5076fb1), run
with an empty environment (``env -i`` with PATH, PYTHON_EXE and a fresh HOME), the lock's reference copy beside
the clone, started 2026-12-25 18:47 UTC.

The flow ran from synthesis to GDS, the hand-off views, their checks and bad cases, the integration
scripts and their bad cases, and the floorplan check on the placed and on the final layout, all passing
(1 hour 42 minutes to GDS). ``make`` then stopped at the four-state check::

    tb/xcheck.sh selftest
    tb/xcheck.sh: line 8: PDK_ROOT: unbound variable

The top Makefile passed no kit path to the scripts it runs outside ``flow/`` (``flow/Makefile`` sets its
own), and the empty environment had none. Fix (1db2e41): the top Makefile exports ``PDK_ROOT`` and
``FLOW_HOME`` with the machine image's paths as defaults. The same clone was moved to 1db2e41 and ``make
signoff NUM_CORES=6`` run again in an empty environment: make found the flow's results up to date, ran the
views' and integration checks again, then the four-state, scan shift and TopMetal2 scripts and sign-off.
So this is not one uninterrupted run; the release run (release-1) is.

Databases: route-7's ``4_1_cts.odb`` and ``5_2_route.odb`` equal route-6's byte for byte, and its
``6_1_eco.odb`` equals eco-8's (md5), so the flow repeats itself at eight threads.

Flow figures (the flow's own reports; the routed figure is read by the ECO stage with the constraints read
after the parasitics)::

    stage               setup slow   hold slow   setup fast   hold fast
    tree (4_1_cts)      -0.342       +0.198      +2.090       +0.046
    global route        -0.113       +0.232      +2.484       +0.050
    routed, extracted   -0.075       +0.156      +2.584       +0.018
    ECO round 1         -0.005       +0.167      +2.534       +0.032    96 of 60,191 nets rerouted, 0 clock nets
    ECO round 2         +0.047       +0.167      +2.544       +0.032    24 of 60,194 nets rerouted, 0 clock nets

Project scripts::

    xcheck selftest: PASS (good run passes, run without resets fails)
        XCHECK PASS: 964 control and 672 idle checks after reset, all outputs known
    shift_check selftest: PASS (netlist passes, crossed chains fail)
        chains 0 to 7: 684 flops (chain 7: 685), chain 8: 93; 1024 bits each, 0 wrong
    topmetal2_check: PASS (0 TopMetal2 shapes); its bad case fails as expected
    FLOORPLAN CHECK PASSED (placed and final): utilization 52.5%, outline, keep-out, macros, pins, 9 chains
    LIBERTY CHECK PASS rhc_slow.lib at slow within 0.010 ns; rhc_fast.lib at fast within 0.010 ns
    SDC CHECK PASS rhc_func.sdc, rhc_shift.sdc; LEF CHECK PASS rhc.lef; every bad case rejected

Sign-off (``signoff run signoff/rhc.toml -j 6 --record``, 54 minutes)::

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, equiv 6/6, crossings 8/8, antenna 1/1
    PASS  bench 16/16, placement 3/3, grid 7/7, parasitics 3/3, electrical 19/19, slack 36/36
    PASS  corners 12/12, coverage 4/4, power 4/4, clocks 16/16, constrained 19/19, exceptions 3/3
    PASS  sdc 21/21, routing 6/6, macros 7/7, lvs 10/10, ir 2/2, rtl 7/7, gatesim 24/24, mutants 2/2
    PASS  drc 3/3 (3,242 s), goals 4/4
    N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
    SIGNOFF PASS rhc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack by mode and corner (ns)::

    mode   corner              setup     hold      recovery  removal   pulse width
    func   slow_1p08V_125C     +0.047    +0.167    +4.059    +0.633    +3.917
    func   typ_1p20V_25C       +1.653    +0.091    +5.814    +0.346    +4.043
    func   fast_1p32V_m40C     +2.545    +0.032    +6.808    +0.195    +4.139
    shift  slow_1p08V_125C     +21.756   +0.167    -         -         +19.567
    shift  typ_1p20V_25C       +22.534   +0.091    -         -         +19.693
    shift  fast_1p32V_m40C     +22.954   +0.032    -         -         +19.789

Sign-off reports no recovery or removal item in the shift mode. The worst setup path runs from shot_out_ready to u_decode.time_now[5]; the worst hold is at fast in both
modes (+0.032 ns). Other figures: 89,414 synthesized cells, 59,837 placed, utilization 52.3%, wire
3.27 m, 69.1 mW on the bench's workload, IR drop 0.06% (0.75 mV), clock latency 2.18 ns and register
skew 0.457 ns at slow, 0 DRC markers. Mutants: 29 of 30 (survivor 27, listed in the README) and 20 of 20.
