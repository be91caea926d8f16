route-12 to route-16: the first layouts at 8.00 ns
==================================================

These runs follow the plan of speed-1. Each is the flow from synthesis (or from an earlier run's stitched
database where only later stages changed) on 8 threads, started from a clone of main on 27 December, and
judged at placement repair before any was taken further. Slack is at the slow corner in ns, on the flow's
own estimates (placement parasitics scaled as sign-off scales them, ideal clocks before the tree stage).

=========  ===========  ===============================================  =======================================
Run        Commit       Change against release 1.5                       Outcome
=========  ===========  ===============================================  =======================================
route-12   ba4bc0c      clk at 8.00 ns only                              placement repair -0.659, stopped
route-13   296aea7      stall tree, read-data registers at the pins      final layout, -0.238 at 8.00 ns
route-14   d7f0b0a      route-13 and the decode restructured             placement repair -0.410, stopped
route-15   d7f0b0a      route-14 and Booth multipliers in synthesis      placement repair -1.066, stopped
route-16   8a4db7d      route-13 and Han-Carlson carries in synthesis    placement repair -1.278, stopped
=========  ===========  ===============================================  =======================================

Placement repair
----------------

Placement repair runs repair_timing three times: against ideal clocks, against the constraints as signed
off, and once more without buffering after the long buffer chains are removed. The worst slack and the
number of failing endpoints after each pass:

=========  ======================  ======================  ======================  ===============================
Run        First pass              Second pass             Third pass              Worst endpoint at the end
=========  ======================  ======================  ======================  ===============================
route-12   -1.441, 3,728           -0.749, 110             -0.659, 36              u_decode.time_now[11] (stall)
route-13   -1.438, 3,342           -0.158, 33              -0.103, 7               u_decode.u_deposit bits 19
route-14   -1.146, 2,470           -0.560, 152             -0.410, 44              u_decode.u_deposit bits 20
route-15   -2.340, 3,796           -1.066, 489             -1.066, 193             u_decode.u_deposit bits 20
route-16   -1.603, 3,171           -1.479, 295             -1.278, 130             u_regs.clipped (dose product)
=========  ======================  ======================  ======================  ===============================

Release 1.5 at 8.70 ns ended its placement repair at -0.016 ns (release-6).

**route-12.** With only the period changed, the stall paths stayed the worst class: after the third pass
u_decode.time_now missed by 0.659 ns through the same buffer chain that speed-1 found on the routed layout.

**route-13.** The stall tree (``flow/stall_tree.tcl``) and the read-data registers at the macro pins
(``flow/read_registers.tcl``) took both classes out of the failing list. The flow's report after
placement repair: worst -0.177 ns (lookup to factor), 0.960 ns in all; stall paths +0.225 ns to the gate
enables and +0.375 ns to the macro enables. The first trial stopped in repair_design (RSZ-3006): it tried
to buffer a trunk net in front of a load it may not touch, so the trunk's nets are now kept from repair
as well as its buffers. The stages after placement:

=========================  =======  =========  ========  =====================  ======================
Stage                      Setup    TNS        Failing   Stall (gate / macro)   Hold (slow / fast)
=========================  =======  =========  ========  =====================  ======================
placement repair           -0.177   -0.960     n/a       +0.225 / +0.375        n/a
clock tree                 -0.452   -19.194    99        +0.243 / +0.338        +0.187 / +0.044
global route               -1.029   -77.455    206       +0.209 / +0.393        +0.188 / +0.050
routed, extracted          -0.374   -3.526     31        n/a                    +0.129 / +0.023
ECO round 1                -0.217   -1.615     16        n/a                    n/a
ECO round 2                -0.298   -2.271     17        n/a                    n/a
ECO round 3, final         -0.238   -1.717     16        +0.353 / +0.562        +0.134 / +0.038
=========================  =======  =========  ========  =====================  ======================

Three faults of the flow showed after global route, each fixed before the stage was run again from the
database before it:

- Detailed routing stopped in antenna repair (``ODB-0373 Attempt to connect iterm to dont_touch net
  stall_trunk_1_4_net3806``): the trunk's nets are kept from repair, and a diode is a connection. Antenna
  repair after routing and in the ECO now lifts the flag for its duration (5008751).
- The ECO's first round, routed and extracted, ended at -2.887 ns: repair_timing had strung 52 rebuffer
  cells in a row on the record-to-decode-stage path, and the second round stopped building a buffered net
  from the incremental global routes (``RSZ-0074 ... found route to 1 pins, expected 2``). The ECO now
  repairs setup by sizes and pin swaps only (4e5547e). With that, the rounds above.
- The sign-off of the final layout (signoff-9) found the trunk's 32 supply pins on no net, since
  global_connect skips dont_touch cells. The final stage now lifts the flag for its global_connect
  (1a2a2ad), and was run again on the ECO's database; timing did not move.

The endpoints that fail at 8.00 ns on the final layout (OpenSTA on the final slow extraction):

==============================================================  ======  =========
Start and endpoint                                              Worst   Failing
==============================================================  ======  =========
correct.lookup to correct.factor (the ramp's multiply-add)      -0.238  5
shot_out_ready to decode.time_now (stall into the shot time)    -0.203  3
decode.decode_valid to decode stage, deposit and partial        -0.097  7
decode.deposit to decode.energy (share multiplier)              -0.027  1
==============================================================  ======  =========

So the stall tree and the read registers closed their classes, and what limits the layout is the
arithmetic of the factor and of decode's shared multiplier, with the shot time's increment behind the
stall.

At the tree stage the failing endpoints were the shared multiplier in decode behind the operand selects
(decode_valid to the decode stage, partial and deposit registers, -0.27 ns on plain placement estimates),
stall paths into the lanes' scrub registers (-0.22 ns), the lane's product_class to bypass_word (-0.17
ns) and the shot time (-0.20 ns). At global route the worst path runs from the deposit register through
decode's share multiplier into the energy register, with 2.6 ns in its final carry.

**route-14.** The decode restructure of d7f0b0a (the scroll and column tests on one sum against
constants, both stamp reads with the class picking late) was proved equal to release 1.5's decode by
``tests/rtl_equivalence/run.sh`` and took 713 cells. Synthesis then mapped decode's shared multiplier
slower: the deposit registers became the worst endpoints, 0.3 ns worse than in route-13 after the third
pass. The change was reverted (8a4db7d). This is the trap that release 1.5 met with the scrub counter
(runs/route-10.rst): ABC's mapping of decode's arithmetic moves with any logic added beside it.

**route-15.** Yosys's Booth encoding (``SYNTH_ARGS = -booth``, set in the run's clone only) gave 31,722 cells against route-14's
33,134, but every multiplier path came out slower: the factor register missed by 2.34 ns after the first
pass and the deposit by 1.07 ns after the third.

**route-16.** The adders' carries mapped as Han-Carlson trees ahead of synthesis's fine stage (a hook in
``flow/synth.tcl``, 31,769 cells) made the dose product and the ramp slower still: -1.278 ns at the
STATUS.CLIPPED register after the third pass. The hook was not committed.

What failed or went unchecked
-----------------------------

route-12, route-14, route-15 and route-16 were stopped at placement repair, so their later stages were
not run. The causes given for route-14 to route-16 are read off the worst paths, not proved. route-13 is
not one uninterrupted run: its stages up to global route ran at 296aea7 (synthesis to stitching taken
from route-12, whose inputs to those stages are the same), routing at 5008751, the ECO at 4e5547e and the
final stage again at 1a2a2ad, each from the database before it.
