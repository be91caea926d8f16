route-22, route-23: the first layouts of release 1.7
====================================================

Release 1.7 is release 1.5's function with one change, the stripe start's wait for the scrub (commit
fa92dc8; the specification, section Stripe start), at release 1.5's clock of 8.70 ns and in its footprint,
with the flow of release 1.6 (the stall tree and the read-data registers at the macro pins). Both runs are
``make -C flow gds views NUM_CORES=8`` from clean clones in an empty environment, on 28 December. Every
figure below is from the flow's own reports (slow corner unless named; placement and the tree stage on
placement estimates, global route on its estimates, the ECO and the final stage on extracted parasitics).

route-22: fa92dc8
-----------------

The first flow stopped in global route's antenna repair (``ODB-0373``: an attempt to connect a diode to
``stall_trunk_2_2_net3866``, a dont_touch net of the stall trunk). Global route now lifts dont_touch for
its antenna repair with ``repair_antennas_on_all``, as routing and the ECO already did (940b0c1), and the
flow went on from global route with that change.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Stage
     - Setup, WNS / TNS (ns)
     - What limits
   * - placement repair
     - -0.066 / -0.501
     - the shot time behind the stall: shot_out_ready, the trunk, the time enable, folded by synthesis
       into the increment's carry chain, to time_now
   * - tree stage
     - -0.146 / -0.698
     - the same
   * - global route, before / after repair
     - -0.860 / -101.0; -0.609 / -15.4
     - decode's deposit and shares, the factor, the lanes' products
   * - routed and extracted
     - -0.382 / -2.686
     - 15 endpoints, all u_decode.time_now
   * - ECO rounds 1, 2, 3
     - -0.206, -0.221, -0.196
     - u_decode.time_now
   * - final
     - -0.137 / -0.298
     - 4 endpoints, u_decode.time_now

Hold at the end: +0.099 ns at slow, +0.034 ns at fast; setup at fast +2.537 ns. Utilization by the
design area: 47.9% placed, 50.3% after global route.

The cause was the one that route-17 found at 8.00 ns (runs/route-17.rst): the stall reaches the shot
time's register through its enable, and synthesis merges the enable with the increment, so the whole
carry chain sits behind the stall. The fix is that of route-17, now at 8.70 ns: the shot time and the
base behind a clock gate whose enable is the time enable (baf68b2), so that the stall reaches them only at
the gate's enable. tests/rtl_equivalence proves the decode with the gated register, read as an enable
register, equal to release 1.5's with the stripe start's wait taken out.

route-23: baf68b2
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Stage
     - Setup, WNS / TNS (ns)
     - What limits
   * - placement repair
     - -0.067 / -0.205
     - decode's deposit and shares, the factor
   * - tree stage
     - -0.054 / -0.054
     - one endpoint, the factor
   * - global route, before / after repair
     - -0.887 / -94.4; -0.697 / -12.1
     - the lanes' products, the factor, decode's energy; after repair the lookup to the factor
   * - routed and extracted
     - -0.178 / -0.293
     - 3 endpoints, the factor stage's register
   * - ECO rounds 1, 2, 3
     - -0.136, -0.168, -0.132
     - the factor stage's register
   * - final
     - -0.132 / -0.192
     - 2 endpoints, the factor stage's register

Hold at the end: +0.090 ns at slow, +0.034 ns at fast; setup at fast +2.756 ns. Utilization by the design
area: 48.0% placed (1,617,738 um2 of 3,371,935), 50.3% final (1,694,879 um2). The shot time left the
failing paths.

The two final misses, read on the final database with its extracted parasitics, are the factor's
multiply-add from ``u_correct.u_lookup.gen_group[1].bits[20]`` into ``u_correct.u_factor`` bits 32 (group
2, -0.132 ns) and 30 (group 1, -0.059 ns). Their logic is release 1.5's; what is new is the wire at the
end. The last gate of each path, an sg13g2_nand2_2 and an sg13g2_nor2b_2, drove 79.0 and 83.6 fF of
routed wire to a flip-flop about 300 um away, in 0.435 and 0.519 ns (the second through a wire buffer
placed at the far end, 0.307 ns more). Their flip-flops' own paths onward had 5.45 ns (group 2) and 0.65
ns (group 1) to spare. Sizing, the only setup repair of the ECO stage, has no larger NAND2 or NOR2B in the
kit, and its three rounds moved the worst slack by 0.05 ns in all.

A buffer at the pin of the slowest gate on each path under the ECO's 0.05 ns margin (three gates: the two
above and an sg13g2_nand2_2 with 59.2 fF into bit 31 at +0.040 ns), placed and legalized on route-23's
final database and timed on placement estimates, gave +0.055 ns. The ECO stage now ends with such a
round when its sizing rounds leave setup under the margin (9027e26): the round buffers those gates, then
repairs, legalizes, routes the changed nets and extracts as every round does. Its first use is the
layout of release-9 (runs/release-9.rst).
