release-9: release 1.7 signed off
=================================

release-9 is ``make signoff NUM_CORES=8 START=<release 1.5 rebuilt from fe48e4a>`` of 9027e26 in an empty
environment, from 15:01:36 to 16:42:33 on 28 December, status 0. It ran in a copy of route-23's clean
clone (runs/route-22.rst) pulled to 9027e26. Between route-23's commit and 9027e26 no input of a stage
before the ECO changed, so make took route-23's files up to detailed routing and its routed parasitics,
and redid the ECO stage (whose script changed), the final stage, the GDS and the views. The start was
route-22's own rebuild of release 1.5 from fe48e4a, whose views make checked again against
``runs/release-1.5.sha256`` (10 of 10 OK).

The ECO stage
-------------

The sizing rounds repeated route-23 exactly (``6_1_eco_round1.odb`` to ``round3.odb`` and their SPEF have
route-23's SHA-256), and the new last round ran on its -0.132 ns. From the stage's log::

    after the sizing rounds: setup -0.132 ns
    round 4: u_correct.u_factor.gen_group[2].bits[32]$_DFF_P_/D at -0.132 ns: _33862_/Y (sg13g2_nand2_2) drives 79.0 fF
    round 4: u_correct.u_factor.gen_group[1].bits[30]$_DFF_P_/D at -0.059 ns: _33869_/Y (sg13g2_nor2b_2) drives 83.6 fF
    round 4: u_correct.u_factor.gen_group[1].bits[31]$_DFF_P_/D at 0.040 ns: _33867_/Y (sg13g2_nand2_2) drives 59.2 fF
    round 4: gates buffered on setup paths: 3
    round 4: nets rerouted: 8 of 44337, clock nets among them: 0

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup, slow (WNS / TNS, ns)
     - Failing endpoints
   * - routed (route-23)
     - -0.178 / -0.293
     - 3
   * - after sizing rounds 1, 2, 3
     - -0.136, -0.168, -0.132
     - 2, 3, 2
   * - after the buffering round
     - +0.059 / 0
     - 0
   * - final (flow's report)
     - +0.059 / 0; hold +0.090 at slow, +0.034 at fast; setup at fast +2.756
     - 0

The final stage's targets report 0 pins over slew or capacitance and one net of nine loads against the
flow's fanout count of eight (``net10489``: five buffers and four antenna diodes that routing added).
Sign-off's fanout check, which counts the SDC's limit on the Liberty's fanout loads, found no pin over 8.

Project checks
--------------

In ``make signoff``'s order, all passed: the checksums and the comparison's selftest, the views' checks
(both SDC views, the LEF's keep-out, each Liberty view at its own corner within 0.010 ns) and each on its
bad input, the integration scripts and their bad cases, the pictures, the floorplan check on the placed
layout (utilization 48.2% against its limit of 49.0%) and on the final one (50.5% against 52.0%; 5,387
of 5,387 scan flops on nine chains, 661 or 662 in chains 0 to 7 and 93 in chain 8, 52 whole spare
groups, worst reach 139.7 um) and its four bad cases (a turned macro, a chain tail on a synchronizer's
first stage, a missing spare group, a placed layout at 49.1%), the four-state check (1,022 control and
730 idle checks after reset, all outputs known; the run without resets fails), the power check's
selftest, the RTL equivalence's selftest, the review cases (19 cases, 7,101 shots, 0 errors), the
stripe-start test's selftest (ready_high 780 starts, one_edge 734, two_edges 708, 0 errors each; the
window that opens on shots alone fails all three cases, the start that does not wait fails one_edge and
two_edges), the flag's mutants (7 of 7 caught), the shot-stream comparison and its selftest, the scan shift check's
selftest and the TopMetal2 check's selftest.

Sign-off
--------

``signoff run signoff/rhc.toml -j 8 -D start=<the start> --record`` ended in **SIGNOFF PASS, 29 passed**;
not applicable: lock (the clone had no lock copy beside it), rebuilt, levels, faults and record (written,
not compared). Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func, slow / typ / fast (ns)
     - +0.059 / +1.949 / +2.798; the worst path at slow is the factor's multiply-add into
       ``u_correct.u_factor.gen_group[2].bits[32]``
   * - hold, func, slow / typ / fast (ns)
     - +0.090 / +0.057 / +0.034
   * - shift, setup at slow / fast (ns)
     - +21.727 / +22.880
   * - power on the bench's workload at typical (mW)
     - 58.69 (goal 61.8): clock network 13.17, macros 27.28, sequential 9.80, combinational 8.45
   * - IR drop (%)
     - 0.053 on VSS (0.64 mV), 0.037 on VDD
   * - clock latency, skew, port skew at slow (ns); clock slew at typical (ps)
     - 2.153, 0.551, 0.152; 80.9
   * - DRC, LVS
     - 862 rules, 0 markers; 10 of 10, 171,495 instances and 45,038 nets compared
   * - frozen against release 1.5
     - ports, pins, pin order and outline: 0 changes each
   * - mutants
     - 27 of 30 (90%), control 20 of 20; survivors 20, 26 and 32
   * - cells, utilization
     - 32,148 synthesized, 44,556 placed, 0.791 mm2 of standard cells, 50.3%
   * - wire, vias
     - 2,995,625 um, 335,079

``runs/signoff.csv`` is this run's record, and ``runs/release-1.7.sha256`` the SHA-256 of its ten views
(``build/flow/views.sha256``). ``rhc.lef`` and ``rhc_pins.csv`` are byte for byte release 1.5's.

The release run
---------------

``signoff run signoff/rhc.toml --release -j 6 -D layout=<release-9's results> -D start=<the start>`` from a
clean clone of 0b3b811 (9027e26 with this run's ``runs/signoff.csv`` and sums) with the lock's reference
copy beside it, 16:44:16 to 17:00:16, ended in **SIGNOFF PASS, 31 passed**, with the release bars: lock 3
of 3 (0 locked files missing or changed), record 17 of 17 against ``runs/signoff.csv``, frozen 4 of 4, DRC
on 590 rules with 0 markers, ``report.json`` release true; not applicable: rebuilt, levels and faults.

repeat-6
--------

``make checksums NUM_CORES=8`` of 0b3b811 (9027e26's design and flow) from another clean clone in an empty
environment, 16:45 to 17:59:53, status 0: the whole flow from synthesis. ``flow/compare_builds.sh`` on
release-9's and repeat-6's ``build/flow``: all 34 stage files, among them the four ECO rounds, and all 10
views equal (BUILDS EQUAL), and ``sha256sum -c runs/release-1.7.sha256`` on repeat-6's views read 10 of
10 OK. So 9027e26 rebuilds release-9's layout from a clean clone, without route-23's files.
