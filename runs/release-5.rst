release-5: the make signoff of release 1.4 and the release run
==============================================================

make signoff
------------

``make signoff NUM_CORES=8 START=<release-4's clone>`` in a clean clone of 6a679d6, run once without a
restart in an empty environment (``env -i`` with PATH, PYTHON_EXE and a fresh HOME), from 2026-12-27
02:50:55 to 04:28:20 UTC (1 hour 37 minutes), status 0. ``START`` named release-4's clean clone of
c5d07d4, whose build was release 1.3's signed-off layout: ``make start`` found it up to date and checked
its views against ``runs/release-1.3.sha256`` (ten lines OK), and the ECO stage checked them again. No
reference copy of the lock stood beside the clone, so sign-off's lock check read N/A here; the release
run below compared it. A second clean clone built its own start and the same flow at the same time (run
repeat-3, runs/repeat-3.rst), and CI ran on 6a679d6 alongside (12 passed, 0 failed, 03:04 to 03:39).

The run synthesised the RTL (for equivalence), ran ``eco/clipped/edits.tcl`` through
``flow/metal_eco.tcl`` on release 1.3's ``6_final.odb`` (the stage's detailed routing took 4 minutes 14
seconds, with no violation left and no antenna violation), extracted the result at both corners, wrote
the flow's reports and streamed the GDS. Its ``6_final.odb`` and ``6_final.def`` are equal byte for
byte to clipped-1's and to repeat-3's. The spare cells used, the nets tapped and the wiring by layer are
those of runs/clipped-1.rst, and the README lists them.

The flow's reports on the ECO's extraction: ``6_final_targets.rpt`` reads ``0 pins over slew, 0 over
capacitance, 0 nets over fanout``; the corners report gives setup +0.114 / +2.591 ns and hold +0.134 /
+0.031 ns at slow / fast with the flow's constraints (release-4: +0.114 / +2.591 and +0.135 / +0.031); the
stall report's worst gate and macro enables are +0.268 and +0.472 ns at slow (release-4: +0.267 and
+0.470). The new paths (``metal_eco_paths.rpt``):

==================================================  ==========  ==========  =========  =========
Endpoint                                            Setup slow  Setup fast  Hold slow  Hold fast
==================================================  ==========  ==========  =========  =========
spare_g27_dff_0/D                                       +0.547      +3.024     +0.835     +0.305
spare_g27_dff_0/SCD                                     +7.303      +7.972     +0.524     +0.185
u_cdc.response_rdata[3]/D                               +3.915      +6.795     +0.895     +0.326
gen_lane[3]...u_product bit 8/SCD                       +7.632      +8.127     +0.199     +0.032
==================================================  ==========  ==========  =========  =========

No hold or slew fix was needed. The project's scripts all passed: the views' checks and their bad
inputs, the integration report and its bad inputs, the ECO picture, the floorplan check on release
1.3's placed database and on the final layout (utilization 51.8%, 13 spares in use, 5,384 scan flops on
the chains, chain 5 of 662, chains within 0.2%, worst reach 138.7 um) and its spare-group bad case
(500 cells farther, 216.9 um), the four-state selftest, ``tests/clipped_mutants/run.sh`` (all seven
caught), ``tests/shot_stream/run.sh`` (every run's shots equal to release 1.3's) and its selftest, the
scan shift selftest (every chain shifts, the crossed chains fail; the flag joined chain 5) and the
TopMetal2 selftest.

Sign-off
--------

::

    N/A   lock         (no reference copy of the lock beside the clone, so nothing was compared)
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  frozen       6 of 6 items passed, 228 s
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed (0 of 44075 signal nets open)
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed (68.67 mW on test=workload)
    PASS  coverage     4 of 4 items passed (377 of 377 lines, 210 of 211 branches)
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed (5339 of 5424 next states proved, 85 on random runs)
    PASS  ir           2 of 2 items passed (VDD 0.054%, VSS 0.072%)
    PASS  mutants      2 of 2 items passed (27 of 30, 20 of 20)
    PASS  drc          3 of 3 items passed (862 KLayout rules)
    SIGNOFF PASS rhc: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34

Equiv compared the layout's netlist with the synthesis of release 1.4's RTL and proved all 5,384
registers, matching the spare flip-flop spare_g27_dff_0 to the RTL's ``u_regs.clipped`` without a
setting. The mutants' survivors are 19, 25 and 31, as before; the segment read-back added to
``+test=ahb`` now catches what was mutant 6. ``--record`` wrote ``runs/signoff.csv`` (committed in
38e520b).

Release run
-----------

``signoff run signoff/rhc.toml --release -j 8`` from a clean clone of 38e520b (6a679d6 with release-5's
``runs/signoff.csv``), with the lock's reference copy beside it, ``layout`` on release-5's results and
``start`` on release-4's, in an empty environment, 2026-12-27 04:28:55 to 04:45:52 UTC::

    PASS  lock         2 of 2 items passed
    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed (590 KLayout rules)
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rhc: 31 passed; not applicable: rebuilt, levels, faults

``report.json`` gives ``"release": true``, and the record check passed 17 of 17 items against release-5's ``runs/signoff.csv``.

What was not run
----------------

The start was not rebuilt in this run (repeat-3 rebuilt it). The directed review cases and the mutant
proofs are not part of ``make signoff``; CI runs the review cases. Timing of the new paths in the table
is OpenSTA's with the flow's constraints; sign-off's slack check covers them only through its worst
paths, all of which are elsewhere.
