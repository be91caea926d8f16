=============================================
Resist-heating dose corrector: interface
=============================================

``rhc`` has three interfaces. Shots arrive on the west edge from the fracture decoder, corrected shots
leave on the east edge for the deflection sequencer, and the fabric reaches the registers and tables
through an AHB-Lite slave on the south edge. This document gives what can be seen at those ports and
registers, and the outcome wherever two requests meet on one address or resource. The arithmetic behind
the corrected dose is in the specification, section Arithmetic.


Ports
=====

Every output is driven by a flip-flop. No input reaches an output in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 8 22 26

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Budget (func)
   * - clk
     - in
     - 1
     -
     - South, between G2 and G3
     - 8.70 ns period
   * - rst_n
     - in
     - 1
     - async
     - South, beside clk
     - Low at least 120 ns
   * - hclk
     - in
     - 1
     -
     - South, west part
     - 20.0 ns period
   * - hresetn
     - in
     - 1
     - hclk
     - South, west part
     - Input 9.0 ns, low at least 80 ns
   * - shot_in_valid
     - in
     - 1
     - clk
     - West, mid-height
     - Input 3.5 ns
   * - shot_in_data
     - in
     - 64
     - clk
     - West, mid-height
     - Input 3.5 ns
   * - shot_in_ready
     - out
     - 1
     - clk
     - West, mid-height
     - Output 3.5 ns
   * - shot_out_valid
     - out
     - 1
     - clk
     - East, mid-height
     - Output 4.3 ns
   * - shot_out_data
     - out
     - 64
     - clk
     - East, mid-height
     - Output 4.3 ns
   * - shot_out_ready
     - in
     - 1
     - clk
     - East, mid-height
     - Input 4.0 ns
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1 each
     - hclk
     - South, west part
     - Input 9.0 ns
   * - ahb_haddr
     - in
     - 12
     - hclk
     - South, west part
     - Input 9.0 ns
   * - ahb_htrans
     - in
     - 2
     - hclk
     - South, west part
     - Input 9.0 ns
   * - ahb_hsize
     - in
     - 3
     - hclk
     - South, west part
     - Input 9.0 ns
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - South, west part
     - Input 9.0 ns
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - South, west part
     - Output 9.0 ns
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1 each
     - hclk
     - South, west part
     - Output 9.0 ns
   * - scan_en, scan_mode
     - in
     - 1 each
     - static
     - South, west part
     - Held 0 in func
   * - scan_in
     - in
     - 9
     - clk, hclk
     - South, west part
     - Shift: input 16 ns
   * - scan_out
     - out
     - 9
     - clk, hclk
     - South, west part
     - Shift: output 16 ns

Budgets are external delays against the port's clock. Minimum delays are 0 ns, inputs are driven by
sg13g2_buf_4 and outputs load 20 fF. Chains 0 to 7 of scan_in and scan_out are clocked by clk and chain 8
by hclk.


Shot ports
==========

Both shot ports use valid and ready. A shot passes at a clk edge where valid and ready are both high.
The record format is given in the specification, section Shot records.

**Shot in.** shot_in_ready is a flip-flop and never depends on shot_in_valid or shot_out_ready in the same
cycle. It is high when RUN is set, the grid clear after a core reset has ended and the 512-shot input
buffer has room (see the specification, section Input buffer, run and idle). The sender may raise, hold or
drop shot_in_valid at any time. A shot offered while shot_in_ready is low is not taken.

**Shot out.** shot_out_valid and shot_out_data come from registers that load only at edges where
shot_out_ready is high. Once raised, shot_out_valid and its record hold until the edge at which
shot_out_ready is high. Shots leave in arrival order, each exactly once.

shot_out_ready is also the stall of the whole core pipeline. When it is low, nothing after the input
buffer's write side moves, even if no shot waits at the output. A sequencer that holds shot_out_ready low
while it has no use for shots therefore also holds the grid clear and any pending stripe start.

With shot_out_ready high the block delivers one shot every four cycles, and a shot offered at least four
cycles after the previous one appears on shot_out_valid 16 edges after its handshake (19 at most).


Bus transfers
=============

The slave decodes a 12-bit address and 32-bit words. A transfer starts in an address phase in which
ahb_hsel, ahb_hready and ahb_htrans[1] (NONSEQ or SEQ) are high.

* ahb_hreadyout is low from the cycle after the address phase until the response. The number of wait
  states depends on the phase of clk against hclk (about four to six) and is not fixed.
* OKAY ends the transfer with ahb_hreadyout high and ahb_hresp low. For a read, ahb_hrdata holds the
  value in that cycle and keeps it until the next read completes.
* ERROR takes two cycles, the first with ahb_hreadyout low and ahb_hresp high, the second with both
  high. An access answered with ERROR changes nothing. ahb_hrdata carries no data in an ERROR response
  and may change in its first cycle.
* HTRANS IDLE or BUSY, and any cycle with ahb_hsel low, gets OKAY without a wait state and has no effect.

After hresetn is released, a transfer whose address phase is sampled at the first hclk edge is answered
ERROR, because the slave has not yet seen that the core is running. From the second edge on, transfers are
served.


Registers
=========

The field layouts and reset values are in the specification, section Registers. "Idle" means RUN clear,
no shot anywhere in the block from the input buffer to the output register, and no stripe start pending
(STATUS.IDLE).

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Offset
     - Name
     - Write allowed
     - Effect of a write
   * - 0x000
     - CTRL
     - Always
     - RUN set raises shot_in_ready once the clear has ended. RUN clear lowers it, and accepted shots
       still come out.
   * - 0x004
     - STRIPE
     - Idle
     - 1 in bit 0 sets the pending flag. The stripe start runs at the first advance edge (shot_out_ready
       high) that is at least four advance edges after the previous step of the shot time (by a shot or
       a stripe start), and the flag stays set until then (the specification, section Stripe start).
   * - 0x008
     - STATUS
     - Never
     - Read only. CLIPPED (bit 3) is set when a shot whose correction was limited (factor clamped or dose
       saturated) loads the output register, and is cleared by a stripe start or a core reset.
   * - 0x00C
     - TIME_STEP
     - Idle, value 1 to 5
     - Time step for every following shot and stripe start
   * - 0x010
     - DEP_SCALE
     - Idle
     - Deposit scale for every following shot
   * - 0x014
     - SUM_SHIFT
     - Idle
     - Window sum shift for every following shot
   * - 0x018
     - ORIGIN
     - Idle
     - Grid origin for every following shot
   * - 0x01C
     - SHOT_TIME
     - Never
     -
   * - 0x100 to 0x1FC
     - WEIGHT[0..63]
     - Idle
     - Weight for every following shot
   * - 0x200 to 0x27C
     - PWL[0..31]
     - Idle
     - Segment for every following shot

Every mapped register can be read at any time the core is out of reset. Reads have no side effect.
Other addresses, sizes other than a word and unaligned addresses are answered ERROR, and so is a write
that the table does not allow.


Requests that meet
==================

The table lists every place where two requests can reach one register, table, counter or grid word, and
what happens. Grid-side outcomes are not visible at the ports except through the corrected doses, which
always equal the reference model's.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Setup or table write against shots in the block
     - The write is refused with ERROR unless the block is idle. While it is idle no shot can enter until
       a later CTRL write sets RUN, so a write always lands between two shots and every shot uses one
       consistent set of tables.
   * - Setup or table read against shots
     - Order free. The read returns the current value and does not disturb the shots.
   * - CTRL write against the shot handshake
     - A shot accepted at the edge at which the core applies the write, or at the next edge, is kept and
       delivered. shot_in_ready is low after that next edge, which is before the write's response
       reaches the bus.
   * - SHOT_TIME read against shots (the time counter)
     - Order free. SHOT_TIME returns the counter T. While a stripe start is pending, the next shot will
       use T + TIME_STEP. The bus cannot write the counter, and TIME_STEP can change only while idle.
   * - TIME_STEP or STRIPE write against a pending stripe start
     - Refused with ERROR, because a pending start makes the block not idle. The start always uses the
       time step that was set before it.
   * - Bus writes against the recycle stamps and live flags
     - Cannot meet. Only the scroll of a shot and a stripe start change them, and STRIPE and ORIGIN can be
       written only while idle.
   * - Scroll of a shot against the live sweep, on one column
     - The recycle wins and the column stays live. Order free at the ports.
   * - Bus access against the clear engine
     - Order free. The clear writes only grid words. Registers and tables can be written during the clear
       (the block is idle), STATUS shows CLEARING, and a RUN set during the clear raises shot_in_ready
       when the clear ends.
   * - Stripe start against the clear engine
     - Order free. The start changes only flip-flops and runs by the rule of the STRIPE register, whether
       or not the clear has ended.
   * - Shots against the clear engine
     - Cannot meet. The buffer is empty after a core reset and shot_in_ready stays low until the clear
       ends.
   * - STATUS.CLIPPED set against its clear by a stripe start
     - Cannot meet. A stripe write is accepted only while the block is idle, when no shot can load the
       output register. The flag is cleared at the edge at which the write is accepted, and a shot of
       the new stripe can set it again. If both came at one edge, the clear would win.
   * - STATUS.CLIPPED set against a STATUS read
     - Order free. A read sampled at the edge at which the flag is set returns it clear, and every later
       read returns it set until the next stripe start.
   * - STATUS.CLIPPED against the stall
     - A clipped shot sets the flag only at the edge at which it loads the output register, which needs
       shot_out_ready high. While the stall holds the shot in the pipeline the flag stays as it was.
   * - STATUS.CLIPPED against core reset
     - The reset clears it. A STATUS read answered before the reset returns the value of that time.
   * - Stripe start against shots
     - STRIPE is refused while shots are in the block. Shots accepted after the write (once RUN is set
       again) are not read until the start has run, at the first advance edge at least four advance edges
       after the previous step of the shot time. Every shot after the write sees the new stripe.
   * - Update write against the next shot's window read of the same word (same cycle)
     - Bypass. The read is not issued and the lane takes the word being written, so the next shot sees
       this shot's update.
   * - Update write against a later read of the same word
     - The read finds the new word in the macro.
   * - Scrub zero write against an update of the same word
     - The update wins. An update in the same cycle takes port B, and a scrub write whose word was updated
       after the scrub read it is dropped.
   * - Scrub zero write against a window read of the same address (same cycle)
     - The scrub write is postponed to the next free port B cycle, not dropped, and the read sees the word
       intact. The scrub only zeroes words that already read as zero, so the result is the same either
       way at the ports.
   * - Input buffer write against read
     - Cannot meet on one entry. An entry is read at least one edge after it was written, and it is not
       written again until it has been read.
   * - Two bus transfers
     - Applied in bus order. A transfer waits until the previous handshake has returned to idle.
   * - Bus transfers against the stall
     - Order free. Transfers complete whatever shot_out_ready does.
   * - Core reset against a bus transfer
     - ERROR from when the slave sees the core in reset until it sees the core running again. A transfer
       in flight when rst_n falls ends as the core answered it only if an hclk rising edge came between
       the core's access and the fall of rst_n, so that the slave had sampled the acknowledge. Every
       other transfer in flight ends with ERROR. Once the previous handshake has returned to idle, the
       slave raises the request at the hclk edge after the address phase, and the core makes the access
       at the third clk rising edge after that. Either way the reset leaves every register at its reset
       value (the specification, section Resets).
   * - Fabric reset against a transfer in flight
     - The core applies it exactly once as sent, or not at all. It never applies a changed address or data.
