eco-6 and eco-7: the ECO stage's second round, on route-6's routed database
============================================================================

Both ran the ECO stage alone, outside make, on route-6's ``5_2_route.odb`` and its extracted
parasitics: eco-6 with the stage of commit ad239ed (seven threads), eco-7 with that of 00b0561 (six
threads). The flow repeats exactly at a fixed thread count, so a ``make signoff`` at eight threads has
route-6's stages up to detailed routing and either ECO as its ECO stage. Clean-clone runs of ad239ed and
of 00b0561 were stopped on the stage's misleading report after its second round (below), and a run with
a change to the decode counters was stopped after synthesis once eco-7 showed that the report was wrong.

eco-6
-----

The first round moved the reset synchronizer's first stage off the end of chain 4::

    chain 4: u_reset_sync.stage1$_DFF_PN0_ moved ahead of gen_lane\[0\].u_lane.u_cell_time.gen_group\[1\].bits\[17\]$_DFF_P_, which now ends the chain

It rerouted 554 nets, 10 of them clock nets, and ended at +0.008 ns with five pins over the flow's slew
or capacitance limits, so a second round ran on its parasitics. That round resized four cells, two of
them on clock nets, and routed 38 nets again, among them ``clknet_4_8_0_clk_regs``, which feeds the
leaf buffers of the free-running registers::

    round 2: nets rerouted: 38 of 60193, clock nets among them: 3
    TIMING slow setup: WNS -0.238 ns, TNS -5.082 ns, 58 failing endpoints

The stage read the reroute as having moved the arrivals of the registers below that clock net, and
commit 00b0561 was written on that reading: after the repair, every resized cell with a pin on a clock
net gets its old master back, and a cell that kept its master and place touches only the nets of the
pins it was reconnected at, so that clock nets keep their wires as intended. eco-7 then showed the
reading to be wrong (below). eco-6's own database, extracted afresh and timed with the constraints read
on those parasitics, reads +0.044 ns of setup, +0.032 ns of hold and no pin over its limits, so the
commit message of 00b0561 names a cause that did not hold. The change stays, because the stage should
not reroute a clock net for a resize, and the constraints are read again after each parasitic read
(runs/signoff-5.rst).

eco-7
-----

With 00b0561 the stage read route-6 at -0.075 ns before its repair, the same path that sign-off had
read at -0.001 ns once its own ECO had run. Round 1 gave back the masters of three resized cells on
clock nets, rerouted 96 nets and none of them a clock net, and ended at -0.005 ns. Round 2 rerouted 24
nets, again no clock net, and its repair read -0.012 ns before routing. After routing, the stage printed::

    TIMING slow setup: WNS -0.247 ns, TNS -5.208 ns, 52 failing endpoints

The same database, extracted again in a session of its own (``flow/extract.tcl``) and timed with the
constraints read on those parasitics, reads::

    TIMING slow setup: WNS 0.047 ns, TNS 0.000 ns, 0 failing endpoints
    TIMING slow hold: WNS 0.167 ns, TNS 0.000 ns, 0 failing endpoints
    TIMING fast setup: WNS 2.544 ns, TNS 0.000 ns, 0 failing endpoints
    TIMING fast hold: WNS 0.032 ns, TNS 0.000 ns, 0 failing endpoints
    cap violations: 0 slew violations: 0        (Liberty's limits, both corners)

So the -0.238 ns of eco-6 and the -0.247 ns of eco-7 come from a second ``extract_parasitics`` and ``adjust_rc`` in one
session, not from the patch. The final stage extracts in a session of its own, and sign-off extracts
itself, so neither reads that figure; the stage's own report after a second round is wrong and is not
used. The flow repeats exactly at a fixed thread count (the tree-stage databases of route-6 and of two
clean clones at eight threads have the same checksum), so ``make signoff`` at 00b0561 with eight threads
gives route-6 up to detailed routing and an ECO stage like eco-7 (its detailed routing runs with eight
threads instead of six). Sign-off of eco-7's layout then failed the routing check on minimum-area
patches that the stage's in-session extraction had dropped (runs/signoff-6.rst).

A change that put the shot clock, the grid clear and the live flags behind clock gates, so that the
stall no longer crosses their carry chains, passed the bench and the four-state check but was not run
through the flow. It is not part of the design.
