own-checks-1: scan shift, TopMetal2 and four-state checks on route-1
====================================================================

The project's own checks, run on the routed block of route-1 (RTL of 0bd068a, flow of 8787c97).

=================================  ==============================================  ============================
Check                              Result                                          Bad input, seen failing
=================================  ==============================================  ============================
``scan/shift_check.sh selftest``   all nine chains flush: 683 to 684 flops in      two SI nets exchanged
                                   chains 0 to 7, 93 in chain 8, 5,563 in all,     between chains 2 and 5:
                                   0 wrong bits (Verilator, 3 min 24 s)            1,051 wrong bits
``tests/topmetal2_check.py``       0 shapes on TopMetal2 in 6_final.gds            two 10 um lines 3 um apart
                                                                                   for 100 um: 2 shapes and
                                                                                   2 TM2.bR pairs
``tb/xcheck.sh selftest``          no control output unknown after reset           resets skipped: 1,346
                                   (964 control and 672 idle checks, RTL)          unknown outputs
=================================  ==============================================  ============================

The shift simulation is two-state and without delays, with cell models read from the kit's typical
Liberty and our own model of sg13g2_slgcp_1. It shows the connectivity and the shift-mode logic of every
chain, not hold timing in shift. The expected chain lengths come from the flow's stitching log, and the
trace of the netlist agrees with them. The TopMetal2 measurement of TM2.bR runs without shielding, so it
can flag more than the kit's deck would. Clock-pin slew is not limited by the SDC, so no slew script is
needed.
