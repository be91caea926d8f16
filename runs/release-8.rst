release-8, repeat-5: release 1.6's commit built again from clean clones
=========================================================================

release-8 is ``make signoff NUM_CORES=8`` of 6a142a3, release 1.6's design and flow, from a clean clone in
an empty environment with the lock's reference copy beside it, started at 22:02:15 on 27 December.
repeat-5 is a second flow of the same commit, ``make checksums NUM_CORES=8`` from another clean clone,
started at 22:08. Both ran beside the runs of runs/route-17.rst. repeat-5 ended at 00:51 with status 0;
release-8 had not ended when this record was written (01:46 on 28 December). What they did:

- **release-8's start** cloned fe48e4a into ``build/release-1.5``, built release 1.5 with that commit's own
  flow to the views and ran ``sha256sum -c runs/release-1.5.sha256``: all 10 lines OK, at about 00:03.
  Release 1.5 rebuilds from fe48e4a a second time (the first was release-7's start).
- **The flow** of both runs wrote, stage by stage, the same files as route-13, the layout that signoff-10
  signed off (runs/route-12.rst, runs/release-7.rst): SHA-256 equal for ``1_2_yosys.v``,
  ``3_3_repair.odb``, ``4_1_cts.odb``, ``5_1_grt.odb`` and ``5_2_route.odb`` in all three builds. route-13 ran
  its stages from four commits (296aea7 to global route, 5008751 for routing, 4e5547e for the ECO,
  1a2a2ad for the final stage), whose flow files 6a142a3 holds unchanged. The ECO rounds, ``6_1_eco.odb``,
  ``6_final.odb`` and ``6_final.gds`` are equal as well: one commit now rebuilds the layout that signoff-10
  signed off, file for file.
- **Both builds against each other**: all 31 stage files of ``make checksums`` and all 10 hand-off views
  equal. The views' sums are ``runs/release-1.6.sha256``, against which ``make check-release`` now checks
  by default (``sha256sum -c`` on repeat-5's views: 10 of 10 OK). ``rhc.lef`` and ``rhc_pins.csv`` are
  byte for byte release 1.5's, as the frozen footprint asks.
- **release-8's project checks**, in ``make signoff``'s order, all passed: the comparison's selftest, the
  views' checks (both SDC views, the LEF's keep-out, each Liberty view at its own corner within 0.010 ns)
  and each of them failing its bad input, the integration scripts and their bad cases, the pictures, the
  floorplan check on the placed and the final layout (utilization 50.9%, 5,387 of 5,387 scan flops on nine
  chains, 52 spare groups) and its three bad cases, the four-state check (1,022 control and 730 idle checks
  after reset, all outputs known), the power check's selftest, the RTL equivalence's selftest (no module
  differs from release 1.5), the review cases (19 cases, 7,101 shots, 0 errors), the stripe-start test's
  selftest, the flag's mutants (7 of 7 caught), the shot-stream comparison and its selftest, the scan shift
  check's selftest and the TopMetal2 check's selftest (0 shapes on the layout).
- **release-8's sign-off** (``signoff run signoff/rhc.toml -j 8 -D start=<its start> --record``) began at
  01:18:37. By 01:46 it had passed 27 checks: lock, design, size, structure, placement, antenna, frozen (4
  of 4, against its start's release 1.5), crossings, equiv (6 of 6), grid, power, electrical, parasitics,
  macros, corners, coverage, bench (16 of 16), constrained, clocks, exceptions, sdc, routing, LVS (10 of
  10), gatesim (24 of 24), IR, rtl (7 of 7) and mutants; slack read OPEN, 35 of 36 items, the one open item
  being the setup row of ``tb/pending``. DRC, the longest check, was still running, and the run's verdict
  and figures are not in this record.

Since sign-off runs at the goal's 8.00 ns, release-8 can at best end in SIGNOFF OPEN, with the setup item
of ``tb/pending`` as its one failure; a ``--release`` run would fail on that open item and was not made.
