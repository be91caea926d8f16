=============================================
Resist-heating dose corrector: design review
=============================================

Before design work the plan was checked against the requirements by working concrete cases through
it: area and pins against the floorplan, timing budgets across the block's boundaries, the clock,
power and scan plans, and the design's own hazards. Rows 1 to 8 are the faults that review found in the
plan. Rows 9 to 12 are cases that a second pass over the specification left to settle. Every fix is
part of the specification, and the last column names the test or run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Scrolling cleared each column that the grid left behind through port B, 16 words per bank in the
       three free slots of four, about 22 cycles a column. A line of 4 um shots along x needs a new
       column every shot, so the interval grew to about 22 cycles, and a jump of 64 columns stalled for
       about 1,400 cycles. Throughput and the 19-cycle latency both failed.
     - Serious
     - No macro writes on a scroll. Each ring column has a recycle stamp and a live flag in flip-flops,
       base moves any distance in one cycle, and a word older than its live column reads as zero. A
       stripe start recycles every column at once.
     - ``+test=lines`` (lines of maximum-width and 4 um shots, a covered area, a jump of more than 64
       columns), ``+test=workload``. FIGURE shot_interval_cycles must stay at 4 and latency_cycles at
       most 19.
   * - 2
     - The 12-bit age wraps. A cell written at time 100 and read at 4,199 had age 3, so long-cold energy
       counted as fresh and was written back undecayed. Nothing bounded how long a word stayed unwritten.
     - Serious
     - Words aged 2,048 or more read as zero, and the 16 buckets cover 0 to 2,047. A scrub in the free
       port B cycles zeroes old words, and the time step is limited to 1 to 5, so no word holding energy
       reaches 4,096 units.
     - ``+test=aging`` (a cell left for more than 4,096 units of traffic elsewhere, then read, against
       the model's true-age rule)
   * - 3
     - hresetn passed through a two-flop synchronizer. The bus releases it on an hclk edge and a master
       may write in the next cycle, while the slave is still in reset, answers OKAY and drops the write.
     - Serious
     - hresetn drives the slave's flip-flops directly and gets the 9 ns bus budget. The core reset keeps
       its synchronizer.
     - ``+test=resets +seed=1`` and ``+seed=2`` (a write and a read in the first cycles after the
       release must take effect or get ERROR, never OKAY without effect), and the same runs on the final
       netlist in sign-off's gatesim check
   * - 4
     - The input buffer macros faced each other across 80 um with 40 um halos, leaving no row between
       them. Their read-data registers landed about 750 um from A_DOUT, 129 fF against the pin's 64 fF,
       and the halos covered part of the lane 0 and lane 2 strips.
     - Serious
     - The channel is 120 um (on the frozen outline IB1 at y 485.5 to 705.5, IB0 at y 825.5 to 1,045.5), halos are 10 um on pin edges and
       40 um elsewhere, and the lane strips are 130 um deep so that they stop at those halos.
     - ``flow/check_floorplan`` (rows in the channel, no halo over a lane strip), and sign-off's
       electrical check on the routed design (no capacitance violation on the A_DOUT nets)
   * - 5
     - Bilinear shares were U0.12. A 4 um shot centred on a cell gives that cell 64 x 64 / 4096 = 1.0,
       which does not fit. Truncated, the deposit is lost, and saturated, the shares sum to 4,095.
     - Moderate
     - Shares are U1.12 and sum to exactly 4,096.
     - ``+test=centred`` (a centred shot and one with a zero fraction in one axis, against hand-computed
       energies)
   * - 6
     - sg13g2_slgcp_1 has one drive strength. Driving 64 registers it leads them by up to 1.3 ns, not
       150 ps, which cut the stall budget at a gate to 2.8 ns. MEN setup at slow is up to 0.97 ns, not
       0.85 ns.
     - Moderate
     - At most 16 registers per gate, the tree buffered below the gate, and a gate lead of 0.3 to 0.6 ns
       in the budget. The budget is 3.47 ns to a gate and 3.32 ns to a macro enable.
     - Sign-off timing on the routed design (``make signoff``), with propagated clocks and 5% OCV, from
       shot_out_ready to every GATE and MEN pin, and the gate latency against its registers after the
       clock tree
   * - 7
     - Nine chains balanced within 10% cannot be built, because the fabric domain has 100 to 350
       flip-flops against about 600 in a core chain.
     - Minor
     - Eight core chains balanced within 10%, and a ninth holding the whole fabric domain.
     - The scan chain report from scan insertion, held by ``flow/check_floorplan``, and the scan shift
       simulation through every chain
   * - 8
     - The cell limit of 62,000 is twice the planned 31,000, so a design at the limit would fill about
       70% of an outline sized for 52%.
     - Moderate
     - No change. The limit is a ceiling on the synthesized count, which synthesis settings alone move
       by half. The die is sized from the measured area, and utilization is held at 52% by the floorplan
       check.
     - ``flow/check_floorplan`` (utilization of the placed design), cell count in the README's table of
       targets
   * - 9
     - A scrub zero write meets a port A window read of the same address in one cycle. Done at once, the
       read returns undefined data. Dropped, the word stays unscrubbed for another sweep and may pass
       4,096 units.
     - Serious
     - The scrub write is postponed to the next free port B cycle and still dropped if an update reaches
       the word first.
     - The lane's same-address assertion in every bench run, ``+test=review``, ``+test=aging``
   * - 10
     - A stripe start is written while shot_out_ready is low. Gated by the stall, the write would be
       lost. Run at once, it would move the time and the recycle stamps in a frozen cycle. Run late, a
       shot read before it would use the old stripe.
     - Moderate
     - The write sets a pending flag whatever the stall. The start runs at an edge with shot_out_ready
       high (specification, section Stripe start), and no shot is read from the buffer while the flag is
       set. A pending start makes the block not idle, so setup writes wait for it.
     - ``+test=review``
   * - 11
     - hresetn falls in mid-handshake. If the slave's address and data registers were reset, a request
       that the core takes during the reset would apply a changed address or data, and a new request
       after the release could replace them while the core still used them.
     - Serious
     - Those registers and the core's read-data register have no reset and load only for a new request.
       The slave starts no new request while its synchronized acknowledge is high, and hresetn stays low
       for at least 80 ns, longer than the core needs to finish.
     - ``+test=review``, ``+test=resets +seed=1`` and ``+seed=2``
   * - 12
     - RUN is cleared with shots in the buffer. Flushing them would lose accepted shots. An idle test on
       the buffer count alone would let a table write land while a shot sat between the buffer and
       decode, or in the output register.
     - Moderate
     - Clearing RUN only lowers shot_in_ready and the accepted shots drain. Idle means RUN clear, the
       buffer, its read stages and the whole pipeline up to the output register empty, and no stripe
       start pending.
     - ``+test=review``, ``+test=ahb``, and the bench's check in every run that no setup or table write
       is answered OKAY while a shot is in flight at every clk edge of its transfer, which fails
       ``+test=ahb`` and ``+test=review`` once the idle term is removed from the access check
       (runs/route-6.rst)

The same cases showed these sound: one cell of each class in each bank for every
window alignment, the 9-bit bank address across the 64-column wrap, the bypass for back-to-back shots on
one cell including a stall at the write-back edge, the macros holding their outputs while disabled, the
16-cycle latency, the read capture after the macros' 6.6 to 6.9 ns clock-to-output, the hold-delay cells
needed on the macro inputs, the 20 x 14 product in one cycle, the pin counts on every edge and the power
estimate.

Release 1.1 shares the deposit's arithmetic over the shot's four-cycle slot and rebuilds the lane's
registers and arithmetic, at the same function and targets. Before its RTL, the changed specification
was checked with only the requirements and the specification at hand, by working concrete cases through
it: the latency of a shot one cycle behind another, a stall in each cycle of a shared multiply, and a
table write against a shot in flight. Rows 13 to 16 are what that review found. None of them changes the
schedule, the latency or what is seen at the ports. The cases named in the last column are those of
``tests/review_cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - The lane takes every class's cell time from the update target's shot time. If the target loaded
       only for class-0 cells in the grid, the only ones it writes, a shot whose class-0 cell in a bank
       lies outside the grid and whose later class in that bank lies inside would age that cell against
       the previous shot's time. With the worked example's settings, W[6] = 0x3000 and
       PWL[0] = 0xFD44_8000, shot P (x 320, y 64, 64 x 64, dose 1000) writes cell (5, 1) at T = 0, 26
       shots outside the grid take T to 135, and shot X (x 320, y 0, w 64, h 32) has c0y = -1. In lane 3
       its class-0 cell (5, -1) is outside the grid and its class-2 cell (5, 1) inside. Age 135 gives
       dose_out 981, a stale time 0 gives 1000.
     - Moderate
     - None needed in the RTL. The target loads at every class-0 command with advance, in the grid or
       not, and the write, bypass and scrub compares use the update's in-grid flag, not the address
       alone. The specification states it (section Evaluation lane).
     - Cases ``cell time``, ``cell time under stalls``, ``cell time at c0y = 31`` and ``cell time at
       c0x = base - 1``, which fail on a lane whose target time loads only for cells in the grid
   * - 14
     - The bypassed word is chosen in the cell stage, so the bypass register must hold it from the write
       at S+4 until the next shot's cell stage, two edges later. If it loaded whenever a read is not
       issued, a read skipped because its cell lies outside the grid would overwrite it first. With the
       worked example's settings and W[0] = 0x3C00, shots A and B at x 32, y 192, 64 x 64, dose 1000
       (c0x = 0, c0y = 3) follow at the full rate. A writes (1, 3) in bank 3 as 611 and B's class-0 read
       of it is bypassed, while B's class-1 cell in bank 3, (-1, 3), is outside the grid. B must give
       dose_out 966 and write (1, 3) as 1184.
     - Moderate
     - None needed in the RTL. The register loads only when a class-0 read in the grid meets the update
       write of its address, and the next such edge is the next shot's class-0 read, four advance edges
       later at the earliest. The specification gives the load and the lifetime (section Update and
       bypass).
     - Cases ``bypass``, ``bypass under stalls``, ``bypass at c0y = 0`` and ``bypass at c0y = 31``, which
       fail on a lane whose bypass word reloads when a read is not issued. ``+test=same_cell``, and the
       lane's assertion against a read and a write of one address at one edge in every bench run
   * - 15
     - A shared multiply-add for the factor and the dose left open whether its multiplier and addend are
       unsigned, and whether the zero clamp takes priority over full scale. Read as signed, the reset
       table's addend 0x10001 gives dose_out 0 for every shot, and a factor of 0x8000 gives -1000 for
       dose 1000. With full scale first, slope -32768, fraction 1023, base 0 and dose 1000 give 2000
       instead of 0.
     - Minor
     - None. The shared multiply-add was not adopted, because its output stage came out deeper than
       release 1.0's worst stage in the unit. The factor and the dose keep their own multipliers. The
       factor's multiply-add takes the fraction and the base zero-extended, the dose product is
       unsigned, and the clamp tests for zero first.
     - Cases ``reset table`` (doses 1000, 65535, 32768, 1 and 0 on the reset table) and ``clamp
       priority``, which fails on a correction whose clamp picks full scale before zero
   * - 16
     - The decode text had the lanes take the share energies into a register of their own at edge 8,
       while the lane text dropped that register and reads dep_energy directly up to the write at edge 9
       (S+4). No result changes, because dep_energy next loads at the following shot's edge 7, edge 11 at
       the earliest, but neither text stated the window that the lanes depend on.
     - Minor
     - Wording. dep_energy is held from edge 7 to the next shot's edge 7, and the lanes read it through
       edge 9 (specification, section Deposit schedule).
     - The assertion in decode that records arrive at least four advance edges apart, in every bench run.
       ``+test=same_cell`` and ``+test=backpressure`` with seeds 1 to 3 (stalls at the write-back)

The same cases showed these sound: the deposit's factoring and its saturation flag, including the
exact saturation boundary, each share as one 20 x 13 product of the deposit and wx x wy, the scroll mask
for every old base and distance, the full-scale dose for all 65,536 doses, the lane's zero rule applied
to the weight, every shared multiplier, lane stage and port B update claimed at most once a cycle with
shot_out_ready high and under random stalls, a stall in each cycle of the slot, the latency of a lone
shot (16) and of a shot one cycle behind another (19), table writes and bus reads against shots in
flight, and the absence of any multicycle path or new path from shot_out_ready to an operand select.

Release 1.3 adds spare cells for metal-only fixes. Before the flow took them, the plan for the spares was
worked through on release 1.2's layout: their area with the clock buffers that their flip-flops bring,
the distance from late-placed cells to a group, and how the tree stage and repair treat cells that must
not change. Rows 17 to 19 are what that found.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - One spare flip-flop a group on release 1.2's outline (52 groups, 8,586 um2): at global route the
       standard cells came to 0.831 mm2, with 2,963 um2 more tree, leaf and trim buffers for the spare
       flip-flops, which fills 52.47% of the core less the keep-out. Release 1.2's growth from global
       route to the final layout puts it at the 52.5% bound of the 52% target.
     - Serious
     - The outline grows at 1.6:1 to 2,376 x 1,485 um, within the limits' ceiling, and each group keeps
       two flip-flops (specification, sections Floorplan and Spare cells).
     - Floorplan check on the final layout, which fails above 52.0% (50.5% in release-9); runs/spares-1.rst
   * - 18
     - Groups only where a cell lay within 150 um at global placement: placement repair then put the
       scan ports' buffers in the south-west corner 240 to 252 um from the nearest group, and a repair
       buffer on a long net north of IB0, at (33, 1072) um, would stand 357 um from one.
     - Moderate
     - Every grid point on the rows keeps its group, the corners without logic included.
     - The floorplan check's reach item on the placed and the final layout, and
       ``make -C flow check-spare-bad-case``, which must fail with one group removed
   * - 19
     - Spare cells made ``dont_touch`` at placement: the tree builder moves every sink's clock pin to a
       leaf net, and OpenROAD refuses to reconnect a pin of a ``dont_touch`` cell (ODB-0369), so the
       tree stage would stop.
     - Serious
     - Gates and ties are ``dont_touch`` from placement, the flip-flops from the end of the tree stage,
       and the fanout split of the ECO stage lifts it for the pins it moves.
     - The tree stage of spares-1 and release-4; the floorplan check's ``dont_touch`` item on the final
       layout

Release 1.4 adds STATUS.CLIPPED as a metal-only change on release 1.3's layout. Row 20 is the change.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - Nothing in the block tells the writer's control software that a shot's correction was limited
       (factor clamped below 0 or above 65535, or dose saturated at 65535), so a stripe written with
       such shots cannot be marked.
     - Moderate
     - STATUS[3] CLIPPED, set when such a shot loads the output register and cleared by a stripe start
       or core reset (specification, sections Correction, Correction unit and Registers). Release 1.4
       wires it on release 1.3's routed layout from 13 spare cells by metal and vias only.
     - The bench's CLIPPED tests in ``+test=centred`` and ``+test=backpressure``,
       ``tests/clipped_mutants/run.sh`` (seven mutants, each caught) and ``tests/shot_stream/run.sh``;
       sign-off's equiv, rtl, gatesim and frozen checks on the ECO layout (release-5)

Release 1.5 is a new layout of the same function in release 1.4's footprint, at 10% less power. Rows 21
to 23 are the causes that release 1.4's power table showed (runs/power-1.rst) and one hazard met while
fixing the second.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - The tree builder builds every level of every tree from its characterization buffer, the largest
       in its list: release 1.4 held 1,821 sg13g2_buf_16 tree buffers, 1,479 of them below the 349 clock
       gates, where one drives two or four more, each with about 20 fF of load. The clock network drew
       20.3 mW of the block's 68.7 mW on the workload (release-5).
     - Moderate
     - After the builder, every tree and delay buffer gets the smallest of sg13g2_buf_4, sg13g2_buf_8
       and sg13g2_buf_16 whose load bound it meets (specification, section Clock trees). The early-leaf
       buffers then take up the skew that the smaller buffers add below the gates.
     - Sign-off's power, clocks, slack and electrical checks on the new layout; the tree stage's
       estimate with ``flow/power_estimate.tcl``
   * - 22
     - The scrub read port B of every grid bank in every free cycle, idle cycles included: 8,110 reads
       a bank in the workload's 10,771 cycles (lane 0), of which 2,065 fell outside the four cycles that
       follow a step of the shot time. Words age only when the shot time steps, so those reads bought
       nothing.
     - Moderate
     - The scrub reads only in the four advance cycles after each step of the shot time (specification,
       section Scrub). A waiting zero write still goes in any free cycle.
     - The bench's 12 runs, ``+test=aging`` among them; ``tests/power/run.sh selftest``, which fails
       on release 1.4's RTL for its port B reads outside the window and passes on the new RTL
   * - 23
     - A scrub tied to the shot commands alone would stop while stripe starts step the shot time with
       no shots in between. About 400 stripe starts could then carry a word past 4,096 units unscrubbed.
       A window that follows the starts too is not enough if each start runs at the first edge with
       shot_out_ready high. A sequencer that holds shot_out_ready low between starts can give each start
       one or two advance edges, so the shot time steps by 5 units a scrub cycle, a word keeps its energy
       past 4,096 units, and its wrapped age reads as fresh energy.
     - Serious
     - The window follows every step of the shot time, stripe starts included, and a pending start waits
       for the last scrub edge of the previous step (the window's count at most 1). Every step of at most
       5 units is then followed by four scrub cycles before the next, as the bound in the specification's
       Scrub section assumes.
     - ``tests/stripe_starts/run.sh``: 780 stripe starts with shot_out_ready held high, and two cases with
       shot_out_ready low between starts, one and two advance edges a start, each followed by shots over
       the cells written before the starts, every corrected shot checked against the reference model.
       Its selftest fails on RTL whose scrub window opens on shots alone and on RTL whose starts do not
       wait for the scrub

The 125 MHz grade was laid out with the same flow (integration notes, section 125 MHz grade). Rows 24 to
27 are the faults that its runs showed. Their fixes stay in the flow at the rated clock.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - In the 125 MHz grade's runs the stall net missed by up to 0.61 ns. Repair had laid
       shot_out_ready's 93 buffers as a chain from the east pins to the far west and back, and the placer
       had left its inverter in the north-west corner, so the enables saw 2.1 to 3.1 ns of buffers (run
       speed-1).
     - Serious
     - The flow builds the planned tree of the specification's Stall budget: the inverter beside the
       input buffer, a trunk of sg13g2_buf_16 along the channel's centre line for each polarity, and a
       tree of at most 8 loads a buffer at each trunk node, all ahead of placement repair.
     - The flow's stall report at every stage; sign-off's setup check, which times every enable
   * - 25
     - The grid banks' and input buffer's read data reached their capture registers through up to three
       buffers (0.70 ns), since the placer pulled the registers up to 648 um towards the logic they feed.
       The read takes 6.93 to 6.98 ns with derates, so in the 125 MHz grade's runs those paths missed by
       0.47 ns.
     - Serious
     - Each register that a macro output drives is placed at its pin, outside the halo, before repair.
     - Sign-off's setup check on the read paths; the flow's macro read report at every stage
   * - 26
     - The stall trunk's nets are kept from repair, and the router's antenna repair then stopped on a diode
       for one of them (ODB-0373), and the final stage's global_connect skipped the trunk's dont_touch
       buffers, whose 32 supply pins stayed on no net (signoff-9).
     - Serious
     - Antenna repair after routing and in the ECO, and the final stage's supply connection, lift the
       dont_touch flag for their duration.
     - Sign-off's grid and antenna checks on the final layout (signoff-10)
   * - 27
     - The ECO stage's setup repair strung 52 rebuffer cells in a row on one path (-2.887 ns once routed) and
       stopped in its next round building a buffered net from the incremental global routes (RSZ-0074).
     - Serious
     - The ECO repairs setup by sizes and pin swaps only; buffering stays with the stages before routing.
     - The ECO's reports for each round (runs/route-12.rst); sign-off's setup check

