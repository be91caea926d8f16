route-6: registered idle, macro hold margin and the incremental ECO
====================================================================

``make -C flow gds`` with eight threads on a copy of the working tree whose RTL, constraints and flow
scripts are those of commit 652ae98 (compared file by file before the commit). Synthesis to GDS took
1 hour 40 minutes. The first ECO attempt stopped (below), the stage was changed and make went on from
the ECO stage.

Changes against route-5
-----------------------

* RTL cda2f84: ``idle`` in rhc_regs is a register, so the output stage's pointer compare and the input
  buffer's empty flag no longer reach the table write enables through the access check.
* The tree and global-route stages repair hold with 0.20 ns of hold uncertainty at the SRAM clock pins.
* Global route's last setup repair may buffer again.
* The ECO stage routes only what it touched.

The access decision
-------------------

In route-5 the path from ``u_output.shot_pointer[1]`` through about 30 gates of idle, the access check
and the write decode to ``u_weights.gen_entry[17]`` clock-gate GATE read +0.040 ns at placement (ideal
clocks, slow) and -0.147 ns at sign-off (signoff-4). In route-6 the worst path from ``u_regs.idle`` to a
weight-table GATE pin reads +3.868 ns at placement, through 13 cells. The worst path of the clk group
into the table gates is now the stall path from shot_out_ready, +0.946 ns at placement.

The bench now fails any setup or table write that the slave answers OKAY while a shot was in flight at
every clk edge of the transfer. With the idle term removed from the access check in a copy of rhc_regs,
it fired in two runs::

    test=ahb:    CHECK FAILED at 83314.714 ns: write 00000063 to 148 answered OKAY with a shot in flight
                 at each of the 13 clk edges of its transfer
    test=review: CHECK FAILED at 404934.714 ns: write 00000002 to 014 answered OKAY with a shot in flight
                 at each of the 14 clk edges of its transfer

On the real RTL the bench passes (16 of 16 in signoff-5, gatesim 24 of 24 on both netlists).

Hold before routing
-------------------

route-5's 11 fast-corner hold misses after detailed routing were all SRAM pins, ten of them lane 0's
bank write data (``B_DIN``). Comparing every SRAM input pin at the tree stage (placement estimates) and
after extraction showed why the tree stage's margin did not hold there::

    pin                                         tree    routed   change
    gen_lane[2].u_lane.u_bank.u_macro/B_DIN[10] +0.241  +0.103   -0.138
    gen_lane[0].u_lane.u_bank.u_macro/B_DIN[0]  +0.056  -0.060   -0.116
    gen_lane[0].u_lane.u_bank.u_macro/B_DIN[7]  +0.078  -0.036   -0.113
    (320 pins under 1 ns: median change -0.031 ns)

On ``B_DIN[0]`` the data path was 0.049 ns faster once extracted (its wire buffers' loads are smaller than
estimated), the macro clock, behind seven delay buffers, arrived 0.028 ns later relative to the launching
register, and the macro's hold time grew by 0.026 ns with the sharper data slew. Register endpoints kept
their margin. The tree and global-route stages now repair hold with 0.20 ns of uncertainty at the SRAM
clock pins (0.15 ns above the clock's 0.05 ns), which covers the worst change seen.

route-6 came out of detailed routing with hold met at both corners (+0.156 ns slow, +0.018 ns fast), and
the ECO stage inserted only 3 hold buffers.

ECO stage
---------

The first attempt stopped at once::

    buffers removed from runs of at least 4 repair buffers: 44
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Global route's repair with buffering had left new runs of repair buffers, and removing a buffer inside the
incremental route merges two routed nets whose stored guides do not reach each other's pins. The stage now
removes no buffer (no run removal, and ``repair_timing -skip_buffer_removal``); global route already
removes the long runs before its last repair.

The second attempt repaired design rules (9 buffers, 13 resized) and setup (11 buffers, 7 resized, 6 pin
swaps) and inserted 3 hold buffers. Setup repair read worse than it started (-0.049 to -0.082 ns),
because every net it touches is timed on placement estimates until it is routed again. It rerouted 541 of
60,191 nets, 8 of them clock nets: six leaf nets of table clock gates and one of an input-buffer gate, whose
registers were resized, and one delay-buffer net of the macro tree. Once routed and extracted the repair
held: +0.025 ns.

Figures by stage
----------------

Slow corner unless stated, WNS and TNS in ns. Stall is the worst slack from shot_out_ready to any
clock-gate GATE pin and any macro MEN pin.

=====================  =================  ==================  =================  ==========================
Stage                  Setup WNS / TNS    Hold slow / fast    Stall GATE / MEN   Other
=====================  =================  ==================  =================  ==========================
placement repair       -0.323             (ideal clocks)      (ideal clocks)     utilization 49%
clock tree             -0.342 / -13.0     +0.198 / +0.046     -0.006 / +0.365    82 endpoints
global route           -0.113 / -0.30     +0.232 / +0.050     +0.228 / +0.187    overflow 0, 13 endpoints
detailed route         -0.049 / -0.05     +0.156 / +0.018     not timed          0 DRC markers, 2 endpoints
ECO, patch routed      +0.025 / 0         +0.167 / +0.032     +0.104 / +0.429    utilization 52%
=====================  =================  ==================  =================  ==========================

The worst path after the ECO is the stall path from shot_out_ready into the shot clock counter
(``u_decode.time_now[10]``): the enable reaches the counter's carry chain, since the counter has no
enable flop and synthesis merges the enable into the adder. At the tree stage the same kind of path into
``u_decode.clear_addr[8]`` was the worst.

Sign-off of route-6 (signoff-5) found three misses that the flow had not shown: setup -0.001 ns on that
path, one SRAM output pin over its capacitance limit, and scan chain 4 ending on the reset synchronizer's
first stage (runs/signoff-5.rst). The ECO stage's second round (eco-6) and its repair (eco-7) followed.
