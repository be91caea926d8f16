release-6: sign-off of release 1.5
==================================

``make signoff NUM_CORES=8 START=<repeat-3's clean build of 6a679d6>`` ran from a clean clone of c06281c
in an empty environment (``env -i`` with PATH, PYTHON_EXE, a fresh HOME and ``STEP_DUMP`` set to a folder
of its own), from 2026-12-27 09:51:49 to 12:36:07 UTC (2 hours 44 minutes), status 0, with the lock's reference copy
beside the clone. ``make start`` found repeat-3's build of release 1.4 up to date and checked its views
against ``runs/release-1.4.sha256`` (ten lines OK), and its start of release 1.3 against
``runs/release-1.3.sha256`` (ten lines OK).

One file of the clone was changed during the run. At 11:22:15, while make was running the views'
checks, ``tests/power/run.sh`` was replaced by its version of fe48e4a, before make reached it
later. The version of c06281c builds release 1.4's RTL with release 1.5's file list, which names the
new ``rhc_scrub_window.sv``, so its selftest could only fail (.ci/run on c06281c showed it). c06281c and
fe48e4a differ in that file only, so the layout, the views and every other script are those of both
commits. Release 1.5 is fe48e4a.

The flow took 1 hour 25 minutes from synthesis to the GDS (09:51 to 11:16), beside a second flow and CI.
Stages, slow corner, setup WNS in ns:

==============================  ======  ======================================================
Stage                           WNS     Note
==============================  ======  ======================================================
placement repair                -0.016
clock tree                      +0.059  1,710 buffers resized below the gates and at the
                                        leaves; 54 early-leaf and 208 hold buffers
global route                    -0.296  31 endpoints, TNS -1.891 ns
routed, extracted               +0.002  before the ECO stage
ECO stage, one round            +0.161
final                           +0.156  no pin over the flow's targets; stall +0.299 / +0.558
==============================  ======  ======================================================

After the flow, every project script passed: the views' checks and their bad cases, the integration
reports and their bad cases, the floorplan check on the placed and the final layout (utilization 48.2%
and 50.5%, spare reach 139.7 um) and its three bad cases, the four-state check, ``tests/power/run.sh
selftest`` (fails on release 1.4's RTL with 8,264 accesses outside the window, passes on rtl/),
the flag's seven mutants, the shot-stream comparison (every run equal) and its selftest, the scan shift
check (nine chains, 0 wrong bits; the crossed netlist fails) and the TopMetal2 check's selftest. Then
sign-off, 11:45 to 12:36::

    PASS  frozen       4 of 4 items passed, 234 s
    PASS  slack        36 of 36 items passed, 624 s
    PASS  power        4 of 4 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 2997 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rhc: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ================  ================
Figure                                 release-5 (1.4)   release-6 (1.5)
=====================================  ================  ================
Power (mW)                             68.672            58.538
Setup, func, slow / typ / fast (ns)    +0.166 / +1.748   +0.094 / +1.695
                                       / +2.620          / +2.608
Hold, func, slow / typ / fast (ns)     +0.134 / +0.084   +0.097 / +0.067
                                       / +0.031          / +0.032
Clock skew, clk, slow (ns)             0.347             0.577
Port skew (ns)                         0.164             0.182
Clock slew, typical (ps)               62.1              69.4
Synthesized cells                      32,281            32,415
Placed cells                           44,269            44,692
Standard-cell area (mm2)               0.834             0.791
Signal wire (um)                       2,993,711         2,953,486
IR drop, VSS (%)                       0.072             0.043
Frozen                                 6 of 6            4 of 4
=====================================  ================  ================

The frozen check held ports, pins, pin order and outline to release 1.4's database with 0 changes each;
its counts of the cells that differ (4,649 added, 4,237 removed, 25,832 resized, 39,224 moved, 45,574
nets routed again) are those of a new layout and are not judged. Mutants: 26 of 30. Survivor 11
(stripe_pending stuck at 1 in the scrub window's reload) keeps the scrub reading in every cycle and
changes no output; ``tests/power/run.sh check`` on a copy of the RTL with that mutation fails with 8,264
port B accesses outside the window.

Release run
-----------

``signoff run signoff/rhc.toml --release -j 8 -D layout=<release-6's results> -D start=<repeat-3's
release 1.4>`` from a clean clone of ccf7d21 (runs/signoff.csv committed), with the lock's reference
copy beside it, 12:41:14 to 12:59:18 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 277 s
    PASS  drc          3 of 3 items passed, 1075 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rhc: 31 passed; not applicable: rebuilt, levels, faults

report.json gives ``release`` true; the release DRC ran 590 rules.

Power
-----

Sign-off's power on the same workload as release-5 (``+test=workload``, seed 1, 93,704.714 ns), typical
corner. The units come from ``tests/power/split.tcl`` on each run's sign-off folder, with synthesized
logic shared between units as in runs/power-1.rst:

=======================================  =========  =========  =======
Power (mW)                               release-5  release-6  Change
=======================================  =========  =========  =======
Total                                      68.672     58.538   -10.134
Clock class (tree buffers and gates)       20.276     12.990    -7.286
Macro class                                30.088     27.305    -2.783
Sequential class                            9.932      9.794    -0.138
Combinational class                         8.376      8.449    +0.073
clkbuf_* tree buffers                      15.969      9.484    -6.485
delaybuf* balancing buffers                 1.969      1.590    -0.379
clkload* dummy loads                        0.692      0.496    -0.196
clktrim_* early-leaf buffers                0.472      0.346    -0.126
clkleaf_* long-leaf copies                  0.136      0.201    +0.065
clock gates                                 1.038      0.873    -0.165
grid bank macros, each                   6.55-6.60  5.85-5.90   -0.70
input buffer macros, each                1.90-1.91  1.90-1.91    0.00
registers                                   9.437      9.301    -0.136
repair, hold and port buffers               4.436      4.515    +0.079
logic                                       3.939      3.934    -0.005
=======================================  =========  =========  =======

The clock tree's cells: release-5 had 1,821 clkbuf (all sg13g2_buf_16), 174 clkleaf, 90 delaybuf, 174
clkload and 81 clktrim cells; release-6 has 1,789 clkbuf (221 sg13g2_buf_16, 660 sg13g2_buf_8, 908
sg13g2_buf_4), 213 clkleaf, 73 delaybuf, 161 clkload and 54 clktrim cells. Of the 349 clock gates' trees,
1,441 clkbuf cells sit below the gates. Registers: 5,387 (release-5: 5,383 and the spare that held
STATUS.CLIPPED), of which 4,891 are behind a clock gate in both.

Not checked
-----------

* The start (release 1.4's database) was repeat-3's build; rebuild-1 built 6a679d6 from a clean clone
  the same day and matched release 1.4's sums.
* The test script replaced mid-run, as said above.
* Which registers make the larger clock spread (0.577 ns against 0.347 ns) was not analysed.
