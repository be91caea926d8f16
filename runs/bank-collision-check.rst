Grid bank collision check
=========================

The grid macros do not resolve a port A read and a port B write of one address at one edge, and the
kit's simulation model returns a whole old or new word in that case, so no output comparison can show
the hazard. We added an immediate assertion to ``rhc_lane`` that fails any bench run in which a bank is
read and written at one address on one edge. It covers the class-0 bypass against the next shot's read
and the scrub write against a window read (second review, case 1).

To see the check fail, we ran the bench on two altered copies of ``rhc_lane.sv`` (not committed), with
``signoff run signoff/rhc.toml --only bench`` on commit 0bd068a plus the assertion.

==========================================  =========================  ==========================================
Alteration                                  Runs                       Result
==========================================  =========================  ==========================================
none                                        all twelve                 16 of 16 items pass
bypass removed (read always issued)         ``test=same_cell``         fail: read and write of address 35, lane 2
scrub write no longer postponed             ``test=review``,           fail in ``review`` (address 363, lane 2)
                                            ``test=aging``,            and ``backpressure`` (address 457, lane 3);
                                            ``test=backpressure``      ``aging`` passes
==========================================  =========================  ==========================================

Tool lines::

    fail run/test=same_cell: %Error: rhc_lane.sv:451: Assertion failed in rhc_tb.dut.gen_lane[2].u_lane:
        grid bank read and write of address 35 at one edge
    fail run/test=review: %Error: rhc_lane.sv:451: Assertion failed in rhc_tb.dut.gen_lane[2].u_lane:
        grid bank read and write of address 363 at one edge

The unaltered design never trips it, so the postponement and the bypass hold on every edge that the
twelve runs reach. The check runs in RTL simulation only. Gate-level runs do not carry it.
