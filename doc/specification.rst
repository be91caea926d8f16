=============================================
Resist-heating dose corrector: specification
=============================================

The resist-heating dose corrector ``rhc`` sits in the data-path chip of a variable-shaped-beam mask
writer, between the shot fracture decoder (west) and the deflection sequencer (east). The writer has
one beam column, so one instance corrects every shot. For each shot the block estimates the heat that
earlier shots have left in the resist nearby, lowers the shot's dose to compensate, and records the
shot's own energy for the shots that follow.

The heat history is an energy grid of 32 x 64 coarse cells of 4 um that scrolls with the stripe. It is
held in four two-port 512 x 32 SRAM macros (RM_IHPSG13_2P_512x32_c2_bm_bist), one per bank, and two
more macros hold a 512-shot input buffer. Four evaluation lanes, one per bank, read a 4 x 4 window of
cells around each shot, weight every cell by its age and distance, and sum the result. The sum selects
a dose factor from a piecewise-linear table. The block runs at 115 MHz in IHP SG13G2, takes one shot
every four cycles (28.75 Mshots/s) and is configured through a 32-bit AHB-Lite slave on a 50 MHz fabric
clock.

The reference model follows this document and is bit-exact with the RTL at the shot ports. The
sections from Shot records to Worked example define what it computes. The sections after them describe
the hardware that produces the same results at the stated rate.


Shot records
============

Both shot ports carry a 64-bit record. Coordinates and sizes are unsigned and counted in 1/16 um, so a
coarse cell is 64 units wide and a position inside a cell has a 6-bit fraction.

=========  ======  ====================================================
Field      Bits    Meaning
=========  ======  ====================================================
x          15:0    Left edge of the shot
y          31:16   Bottom edge of the shot
w          39:32   Width
h          47:40   Height
dose       63:48   Base dose on input, corrected dose on output
=========  ======  ====================================================

The outgoing record is the incoming one with the dose field replaced by the corrected dose. Shots leave
in the order in which they arrived.


Pipeline
========

A shot moves through the stages below when nothing stalls. Edge 0 is the clock edge at which the input
handshake takes place, and S = 5 is the edge at which the grid macros sample the shot's first window read.

=============  ============================================================================
Edge           Stage
=============  ============================================================================
0              Handshake. The record is written to the input buffer through port B.
1              Input buffer read through port A.
2              Read data registered beside the input buffer macros.
3              Decode: shot centre, window columns and rows, shot time.
4              Decode: scroll, bank addresses, column ages and live flags registered.
S .. S+3       Window reads, one cell per bank per edge, class 0, 1, 2, 3 (edges 5 to 8).
S+k+1          Lane: read data registered.
S+k+2          Lane: read or bypassed word, age, zero rule, weight selected from the broadcast row.
S+k+3          Lane: 20 x 14 product, rounded.
S+k+4          Lane: product accumulated. For class 0 the updated word is written back.
S+8            Sum of the four lanes, shifted.
S+9            Segment lookup.
S+10           Factor from base, slope and fraction, registered before its clamp.
S+11 = 16      Dose times the clamped factor, rounded and saturated, into the output register.
=============  ============================================================================

The deposit of a shot is computed beside this pipeline, on multipliers that it uses one after another
from edge 3 to edge 7 (see Deposit schedule). Its four share energies are registered at edge 7 (S+2),
and each lane adds its own share to its class-0 product in the cycle before S+4. The next shot can be
read from the input buffer four edges after the previous one, so its class-0 reads fall on S+4 of the
shot before it (see Update and bypass), and its decode edge falls on the earlier shot's edge 7.


Window and grid
===============

Shot centre
-----------

The grid's cell centres lie at ORIGIN + 32 + 64n in each axis (ORIGIN_X and ORIGIN_Y are stripe setup
registers). The shot centre relative to them is computed in 19-bit signed arithmetic, which cannot
overflow::

    qx  = x + (w >> 1) - ORIGIN_X - 32        qy  = y + (h >> 1) - ORIGIN_Y - 32
    c0x = qx >>> 6   (floor of qx / 64)       c0y = qy >>> 6
    fx  = qx & 63                             fy  = qy & 63

The cell (c0x, c0y) is the nearest cell centre at or below and left of the shot centre, and fx and fy
are the distances beyond it in 1/64 of a cell. Column numbers c and row numbers r are signed (13 bits
hold every value that can occur).

Window and distance classes
---------------------------

The window is the 4 x 4 cells with columns c0x-1 .. c0x+2 and rows c0y-1 .. c0y+2. Its cells fall into
four distance classes.

=======  =====================  =====================  ==================================
Class    Columns                Rows                   Cells
=======  =====================  =====================  ==================================
0        c0x, c0x+1             c0y, c0y+1             The 2 x 2 nearest (they get the deposit)
1        c0x-1, c0x+2           c0y, c0y+1             Beside class 0 in x
2        c0x, c0x+1             c0y-1, c0y+2           Beside class 0 in y
3        c0x-1, c0x+2           c0y-1, c0y+2           The four corners
=======  =====================  =====================  ==================================

Every class has exactly one cell in each bank, whatever the window's alignment, because each class
covers two columns of different parity and two rows of different parity. This is what lets lane b read
the class-k cell of bank b at edge S+k.

Grid mapping
------------

The grid holds the 32 rows 0 .. 31 and the 64 columns base .. base+63, where base is the scroll
position (see Scroll). A cell lies in the grid when 0 <= r <= 31 and base <= c <= base+63, with base
taken after this shot's scroll. A cell in the grid is stored at

==============  ==============================
Item            Value
==============  ==============================
Ring column p   c mod 64 (c[5:0])
Bank            {r[0], c[0]}, 0 to 3
Address         {r[4:1], c[5:1]}, 9 bits
Word            energy [19:0], stamp [31:20]
==============  ==============================

Bank b is macro Gb and belongs to lane b. A cell outside the grid reads as zero energy, receives no
deposit and causes no macro access.

For example, cell (5, 3) has ring column 5, bank {1, 1} = 3 and address {1, 2} = 34.


Shot time and age
=================

The shot time T is a 12-bit counter, zero after a core reset. Every shot is evaluated at the current T,
and after the shot T advances by TIME_STEP (1 to 5, modulo 4096), so every shot has its own time.
A stripe start also advances T by one step (see Stripe start).

A word (E, s) read by a shot at time T from ring column p has these ages (all modulo 4096)::

    age     = (T - s)    mod 4096
    col_age = (T - R[p]) mod 4096

where R[p] is the column's recycle stamp and L[p] its live flag (see Scroll). The word reads as zero
energy when

* age >= 2048, or
* L[p] is set and age > col_age (the word was written before the column was last recycled).

Otherwise it reads as E, in age bucket age[10:7]. The 16 buckets are 128 time units wide and cover ages
0 to 2,047.

The reference model keeps true, unbounded write times and applies the same rule in that form: a word
reads as zero when its true age is 2,048 or more, or when it was written before its column's last
recycle. The hardware's 12-bit arithmetic gives the same result as long as no word holding energy is
left unscrubbed for 4,096 units, which the scrub guarantees (see Scrub).


Arithmetic
==========

Every rounding is half up: add half of the last kept bit, then shift right (floor). Sums and doses
saturate at their widths.

Window sum
----------

The weight table W holds 64 entries of U0.14, indexed by i = 4 x bucket + class. For each of the 16
window cells::

    prod = (E * W[4*bucket + class] + 2^13) >> 14        20 x 14 bits, result fits 20 bits

A cell that reads as zero, or lies outside the grid, gives prod = 0. Each lane accumulates its four
products in 22 bits, and the window sum SUM is the sum of the four lane sums, saturated to 24 bits.
The saturation cannot trigger (16 products of at most 2^20 - 1), but it is in the RTL.

Correction
----------

The piecewise-linear table PWL holds 32 segments of {slope [31:16] signed, base [15:0] U1.15}::

    X    = SUM >> SUM_SHIFT                        SUM_SHIFT 0 to 15
    Xs   = min(X, 2^15 - 1)
    seg  = Xs[14:10]                               frac = Xs[9:0]
    f    = PWL[seg].base + ((PWL[seg].slope * frac + 2^9) >>> 10)
    f    = clamp(f, 0, 65535)                      U1.15
    dose_out = min(65535, (dose * f + 2^14) >> 15)

The product slope x frac is 26 bits signed and the shift is arithmetic, so a negative correction rounds
half up as well (-121.68 becomes -122). The sum f needs 18 bits signed before the clamp. At reset every
segment is base 0x8000 and slope 0, a factor of exactly 1.0, and dose_out equals dose.

A shot's correction is limited when its f was clamped (below 0 or above 65535) or its product saturated,
that is (dose * f + 2^14) >> 15 was above 65535. STATUS.CLIPPED is set at the edge at which such a shot
loads the output register, and it stays set until a core reset or the next stripe start. The writer's
control software reads it to mark the stripe. A shot whose dose_out is exactly 65535 without a clamp or
a saturation does not set it, and neither does a shot that waits in a stall before the output register.

Deposit
-------

The deposit energy of a shot is computed once::

    P = dose * w * h                                      32 bits, cannot overflow
    D = min(2^20 - 1, (P * DEP_SCALE + 2^23) >> 24)       48-bit product, 20-bit result

It is split over the class-0 cells by bilinear shares in U1.12, which sum to exactly 4096::

    s(c0x,   c0y)   = (64 - fx) * (64 - fy)
    s(c0x+1, c0y)   = fx * (64 - fy)
    s(c0x,   c0y+1) = (64 - fx) * fy
    s(c0x+1, c0y+1) = fx * fy
    e = (D * s + 2^11) >> 12                              e <= D

A shot centred on a cell centre (fx = fy = 0) gives that cell a share of 4096, which is 1.0 and needs
the thirteenth bit. The four share energies are rounded separately, so their sum can differ from D by
up to two.

The hardware forms the same values in another order, which is exact because integer products do not
depend on it. P x DEP_SCALE equals Q x A with Q = dose x DEP_SCALE (32 bits) and A = w x h (16 bits).
With Q split into its halves Q_hi and Q_lo, and R = Q_lo x A (32 bits)::

    X = Q_hi * A + R[31:16] + 2^7                         below 2^32
    D = X[31:28] != 0 ? 2^20 - 1 : X[27:8]

Here Q x A + 2^23 = 2^16 X + R[15:0], and R[15:0] is below 2^16, so it cannot reach bit 24 and is
left out. X stays below 2^32 because Q_hi and A are both below 2^16. The weight s of each share is
formed first as the product of its two 7-bit factors (at most 4096), so that each share energy is one
20 x 13 product of D and s, rounded as above.

Update
------

Each class-0 cell that lies in the grid is written back as::

    E_new = min(2^20 - 1, prod0 + e)        written with stamp T

where prod0 is that cell's class-0 product (its energy decayed by the class-0 weight, zero if it read as
zero). The class-0 weights therefore define the decay of a cell's own energy. Cells outside the grid
are not written. Every shot sees the grid as left by all earlier shots.


Worked example
==============

The grid is empty after the clear, ORIGIN_X = ORIGIN_Y = 0, TIME_STEP = 5, DEP_SCALE = 5000, SUM_SHIFT = 0,
and the tables hold their reset values except W[4] = 0x3C00 (0.9375, bucket 1, class 0) and
PWL[1] = 0xFD44_7C00 (base 0x7C00 = 0.96875, slope -700).

**First shot, centred on cell (5, 3).** A 4 um square shot (w = h = 64) with its centre on the centre of
cell (5, 3), at x = 320, y = 192, dose = 1000, time T = 0.

* qx = 320 + 32 - 0 - 32 = 320, so c0x = 5 and fx = 0. Likewise qy = 192, c0y = 3, fy = 0.
* The window is columns 4 to 7 and rows 2 to 5. The class-0 cells are (5, 3) in bank 3 at address 34,
  (6, 3) in bank 2 at 35, (5, 4) in bank 1 at 66 and (6, 4) in bank 0 at 67.
* The largest window column is 7, below base + 48 = 48, so there is no scroll.
* Every cell reads as zero, so SUM = 0, seg = 0, frac = 0 and f = 0x8000. The corrected dose is
  (1000 x 32768 + 16384) >> 15 = 1000.
* P = 1000 x 64 x 64 = 4,096,000 and D = (4,096,000 x 5000 + 2^23) >> 24 = 1221 (exactly 1220.70).
* The shares are 4096, 0, 0, 0, so cell (5, 3) gets e = (1221 x 4096 + 2048) >> 12 = 1221 and is written
  as energy 1221, stamp 0. The other three class-0 cells are written as energy 0, stamp 0.

**Second shot, same place, at T = 200**, with 39 other shots in between in rows far from this window.

* Cell (5, 3) has age 200, bucket 200 >> 7 = 1, class 0, so the weight is W[4] = 15360.
* prod = (1221 x 15360 + 8192) >> 14 = 1145 (exactly 1144.69). The other 15 cells give 0, so SUM = 1145.
* seg = 1, frac = 121. The slope term is (-700 x 121 + 512) >>> 10 = -83 (exactly -82.71), so
  f = 31744 - 83 = 31661.
* dose_out = (1000 x 31661 + 16384) >> 15 = 966 (exactly 966.22).
* Cell (5, 3) is written as 1145 + 1221 = 2366 with stamp 200.

**An off-centre shot.** w = 100, h = 30, x = 318, y = 249, dose = 1000 gives qx = 336 and qy = 232, so
c0x = 5, fx = 16, c0y = 3, fy = 40. Then P = 3,000,000 and D = 894. The shares are 1152, 384, 1920 and
640 (sum 4096) and the share energies are 251, 84, 419 and 140 for cells (5, 3), (6, 3), (5, 4) and
(6, 4), which happen to sum to D.


Update and bypass
=================

The class-0 product of lane b at S+3 plus its deposit share is the new word of that lane's class-0
cell. The lane writes it through port B at S+4. At that same edge the next shot, if it follows at the
full rate, reads its own class-0 cells. If that read names the address being written in the same bank,
the read is not issued, because the macro does not resolve a read and a write of one address in one
cycle. Instead the lane loads the written word into its bypass register at S+4, and the next shot's
cell stage takes the word from there in place of its read data. A read one edge or more after the write
finds the new word in the macro.

=====  ==========================================  ==============================================
Edge   Shot A                                      Shot B (same cell, four cycles behind)
=====  ==========================================  ==============================================
5      Class-0 read of cell (5, 3)
6      Read data registered
7      Age, weight
8      Product
9      Accumulate, write cell (5, 3) with stamp T  Class-0 read of (5, 3) not issued, the written
                                                   word loads the bypass register
10                                                 Read-data register not loaded
11                                                 Age and weight of the bypassed word
=====  ==========================================  ==============================================

The bypass register loads only at an advance edge at which a class-0 read in the grid meets the update
write of its own address. A read that is skipped because its cell lies outside the grid does not load
it. The word must hold until edge 11, and the next load can come no earlier than the next shot's
class-0 read at edge 13, so it does.

This loop (read, weight, multiply, write back, bypass) is four cycles long at four lanes and is fixed
by the shot interval, so more pipelining cannot shorten it. It stays inside one lane and its bank.
A stall freezes both shots and the written-word register together, so the bypass also holds when
shot_out_ready is low at the write-back edge.


Scroll
======

The grid follows the stripe along x. Instead of clearing the columns it leaves behind, the block keeps
a 12-bit recycle stamp R[p] and a live flag L[p] in flip-flops for each of the 64 ring columns. base is
an 11-bit column number. base, R and L are zero after a core reset.

Each shot is scrolled at decode, before its window is read::

    m = c0x + 2                                 the window's largest column
    if m >= base + 48:
        new_base = m - 47
        for every column c in base .. new_base - 1 (at most all 64 ring columns):
            R[c mod 64] = T,  L[c mod 64] = 1   T is this shot's time
        base = new_base

The shot's own window is then judged against the new base. A scroll of any distance takes one cycle and
writes nothing to the macros. A recycled column's old words read as zero from this shot on, because they
are older than the column. Words that this shot writes carry stamp T and have age = col_age, so they
stay visible. The window's largest column is never above base + 47 after the scroll, so only the lower
bound base <= c can put a cell outside the grid in x.

In the hardware the scroll moves base at the decode edge (edge 3). The ring columns that it recycles are
marked in a 64-bit mask at edge 4, and their stamps and live flags load at edge 5. The shot's own
commands do not wait for them, since a window column that the scroll recycles is sent to the lanes as
live with column age 0. The mask is the run of ring columns from o = old base[5:0] up to
n = new base[5:0], n excluded. With d = new base - old base (11 bits) and the thermometer code
T(v)[p] = (p >= v)::

    mask = all ones                 d >= 64
         = T(o) | ~T(n)             n < o (the run wraps past ring column 63)
         = T(o) & ~T(n)             otherwise

This marks exactly the columns of the rule above for every old base and distance (checked for all
2,048 x 2,048 pairs), because n = (o + d) mod 64 and n < o exactly when the run wraps. A shot that does
not scroll gives d = 0 and so an empty mask. A stripe start marks every column.

A live sweep visits one ring column per advance cycle and clears L[p] once col_age
reaches 3,072. By then every old word of that column is older than 2,048 and reads as zero by age
alone, so clearing the flag changes nothing that is read. The sweep uses 3,072 rather than 2,048 because
the shot whose reads are still being issued trails the shot clock by a step or two. A column is visited
every 64 advance cycles. Steps of T are at least four advance cycles apart (see Scrub), so T moves
by at most 16 x 5 = 80 units between two visits, and the flag is cleared long before col_age could wrap
at 4,096.


Stripe start
============

Writing 1 to STRIPE[0] sets the stripe-start pending flag. The pending start runs at the first advance
edge (shot_out_ready high) that is at least four advance edges after the previous step of T, and the flag
stays set until then. At that edge::

    base = 0
    for every ring column p:  R[p] = T,  L[p] = 1
    T = T + TIME_STEP

In the hardware the start waits until the count of ``rhc_scrub_window`` is at most 1, so it runs at the
last of the four scrub edges that follow the previous step, and every step of T keeps its four scrub
edges (see Scrub). Shots are paced by the input buffer, and a shot read after a start reaches decode four
advance edges after it, but nothing else paces the starts. Without the wait, a sequencer that raises
shot_out_ready for one edge at a time between starts could step T at every advance edge. With it, the
second of two such starts runs no earlier than the fourth advance edge after the first. A start written
after the last shot has left the block runs at the first advance edge after the write, since the count
is zero by then.

The write itself ignores the stall, so a stripe start written while shot_out_ready is low stays pending
until an advance edge. No shot is read from the input buffer while the flag is set, so every shot
after the start sees the new stripe. Because the start advances T, no word written before it can share
a stamp with a shot after it. A stripe start writes nothing to the macros and needs no clear.

STRIPE may be written only while the block is idle, and a pending start makes the block not idle, so a
second STRIPE write, or a setup or table write, before the start has been executed is answered with
ERROR. The
start therefore always uses the TIME_STEP that was set before it.


Scrub
=====

A word that no shot writes again keeps its stamp, and after 4,096 units its 12-bit age would wrap and
make old energy look fresh. The scrub prevents this. In every bank it reads the words one after another
through port B, in the advance cycles that updates and the clear leave free, and writes zero to a word
that still holds energy and whose age against the shot clock is 2,112 or more. The threshold is 64 units
above the read limit of 2,048 because the shot clock runs ahead of the shot whose reads are still being
issued. The scrub only zeroes words that read as zero to every shot, so the reference model has no scrub.

Its conflicts on port B are resolved as follows:

* An update write always takes port B. A scrub read or write due in that cycle waits.
* If an update writes the word after the scrub read it, the scrub's zero write is dropped, so the update
  stands.
* A scrub write that meets a port A window read of the same address in the same cycle is postponed to
  the next free cycle, not dropped. The macro cannot resolve the pair, and the read must see the word
  intact. A postponed write still obeys the rule above.
* One zero write can wait. If a second one is due while the first still waits, the scrub repeats the
  second word's read later.

The scrub reads only in the four advance cycles that follow a step of T (a shot or a stripe start),
which ``rhc_scrub_window`` counts from the same condition that steps decode's shot clock.
Words age only when T steps, so a block that receives no shots has nothing to scrub, and port B then
rests. This saves a read in every idle cycle of every bank, about 3 mW on the bench's workload by
release 1.4's power table (runs/power-1.rst). A scrub write that is already waiting is not held back by this window.

Each step of T is at most 5 units and is followed by four scrub cycles before the next step, because
shots reach decode at least four advance edges apart, a shot read after a stripe start reaches decode at
least four advance edges after it, and a start waits for the last scrub cycle of the step before it.
Updates take at most one of the four cycles, since shots are at least four cycles apart. In the worst
case every word needs a read and a write, so a sweep of 512 words takes at most about 1,024 / 3 = 342
steps of T, plus a few repeated reads, and spans at most about 1,710 units. A word is therefore zeroed by
the time it is 2,111 + 1,710 = 3,821 units old, well before its age could wrap at 4,096. The stall
freezes the scrub, its window and the shot time together, so it does not change this bound.


Clear after reset
=================

The macros' contents are unknown after power-up and after a core reset. When the core leaves reset, the
clear engine writes zero to all 512 words of every grid bank through port B, one address per advance
cycle, so it takes 512 advance cycles. STATUS.CLEARING is set and shot_in_ready stays low until it ends.
A cleared word is all zero (energy 0, stamp 0) and reads as zero. Registers and tables may be written
during the clear, since the clear touches only the grid macros. The input buffer macros need no clear.


Stall
=====

The corrected-shot port has no skid buffer. The stall signal ``advance`` is shot_out_ready, buffered and
nothing else. The whole core pipeline moves only at an edge where shot_out_ready is high, whether or not a
shot is waiting at the output.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Frozen while shot_out_ready is low
     - Not affected
   * - Every pipeline register, from the input buffer's read side to the output register
     - The input buffer's write side and shot_in_ready
   * - Port A of the input buffer, both ports of every grid bank (reads, updates, clear, scrub)
     - Configuration registers and tables
   * - The clear engine, the scrub and the live sweep
     - The AHB-Lite slave and the clock-domain handshake
   * - The shot time, base, recycle stamps and live flags
     - The stripe-start pending flag, which the write sets

shot_out_valid and shot_out_data are registers that load only at advance edges, so they hold while
shot_out_ready is low. An output handshake takes place at every edge where both are high, and the
register loads the next result at that same edge, so no shot is lost or repeated under any pattern of
backpressure. The macros keep their outputs while their enables are low, so a frozen capture register
reloads the same data when the stall ends. Every macro enable is advance ANDed with a registered request,
and every pipeline clock gate is enabled by advance and, where needed, a registered qualifier. No other
logic sits between shot_out_ready and those pins.


Input buffer, run and idle
==========================

The input buffer holds 512 shots, the upper record half in macro IB0 and the lower half in IB1. A shot is
accepted at an edge where shot_in_valid and shot_in_ready are both high, and is written through port B at
that edge. The buffer count is the number of shots written and not yet read (0 to 512). Shots are read
through port A in order, at advance edges at least four advance edges apart. Without a stall a shot can
be read at the edge after it was accepted. In general a shot is read at the earliest at the advance edge
after the first advance edge, at or after its acceptance, at which no stripe start is pending. No shot is
read during the clear or while a stripe start is pending.

shot_in_ready is a flip-flop. Let N be the buffer count before edge n and a = 1 if a shot is accepted at
edge n. After edge n, shot_in_ready is high exactly when RUN is set, CLEARING is clear (both as they
stood before the edge) and N + a < 512. A read at edge n is not counted, because it depends on
shot_out_ready, which arrives too late to reach the west edge in the same cycle. With a full buffer
shot_in_ready is therefore low for at least one cycle after each read.

CTRL.RUN starts the corrector. Clearing RUN lowers shot_in_ready at most one edge after the core applies
the write, which is before the write's OKAY response reaches the bus. Shots already accepted are not lost.
They are read, corrected and delivered as usual, as long as shot_out_ready lets the pipeline advance.

The block is idle (STATUS.IDLE) when all of these hold:

* RUN is clear and shot_in_ready is low,
* the input buffer is empty and its read stages (edges 1 and 2) hold no shot,
* no shot is in the pipeline, including the output register (shot_out_valid is low), and
* no stripe start is pending.

Setup registers, tables and STRIPE may be written only while the block is idle. Because RUN is clear,
no shot can arrive until RUN is set again by another access, so idle cannot end between the check and
the write.

STATUS.IDLE and the access check read a register that takes these conditions at every clk edge, so
they see idle one cycle after the last shot has left. The register keeps the pointer compares of the
input buffer and the output stage out of the table write enables, which the clock gates of the tables
need early in the cycle. Idle ends only on the edge after an access that sets RUN or starts a stripe,
and two accesses are never on adjacent edges, so no write finds the register idle while a shot is in
the input buffer, its read stages or the pipeline.


Latency and throughput
======================

A shot accepted at edge 0 that finds the input buffer empty and the previous read at least four edges
back is loaded into the output register at edge 16, so shot_out_valid is high with it after edge 16.
Latency is counted in edges from the input handshake to the edge that loads the output register. It is
16 cycles for shots offered at least four cycles apart with shot_out_ready high, and up to 19 for a shot
that arrives less than four cycles after a shot that did not wait, against the limit of 19.

A new shot is read every four advance cycles, so with shot_out_ready high the block delivers one shot
every four cycles (28.75 Mshots/s at 115 MHz), also when shots arrive back to back and the buffer is full.
Shots that wait in a filling buffer take longer than 19 cycles, which is queueing, not latency, so the
latency figure is measured only on shots offered at least four cycles apart and on shots that arrive one
to three cycles behind a shot that found the pipeline idle.


Deposit schedule
================

The deposit needs its multipliers only once a shot, so decode spreads it over the shot's four-cycle
slot and uses each multiplier in one or two cycles. The edges are those of the Pipeline table. The
stage flags record_valid, decode_valid, product_valid, deposit_valid and column_valid are high in the
cycles before edges 3, 4, 5, 6 and 7, and every register below loads at an advance edge with its flag.

=====  ==============  ========================================================  ================
Edge   Flag            Registered                                                Multipliers used
=====  ==============  ========================================================  ================
3      record_valid    Q = dose x DEP_SCALE (32 bits) and A = w x h (16 bits),   M, 8 x 8
                       with the window fields, which hold fx, fy and the
                       parities of c0x and c0y until the next decode edge
4      decode_valid    R = Q_lo x A (32 bits)                                    M
5      product_valid   X[27:8] and the saturation flag (X[31:28] != 0), and the  M, 6 x 7
                       weights of banks 0 and 1
6      deposit_valid   The share energies of banks 0 and 1, and the weights of   S0, S1, 6 x 7
                       banks 2 and 3
7      column_valid    dep_energy, all four share energies                       S0, S1
=====  ==============  ========================================================  ================

Q, R and X are those of the Deposit section. The multipliers are:

* M, 16 x 16 with a 32-bit result. Its operands are Q_lo and A under decode_valid, Q_hi and A under
  product_valid, and the record's dose and DEP_SCALE otherwise. Under product_valid its adder tree also
  takes R[31:16] and the rounding bit 2^7, so X comes out of M.
* 8 x 8 for w x h.
* 6 x 7 for the weights, one row of banks at a time (row parity 0 before edge 5, 1 before edge 6). For
  row parity RP, wy is fy if RP differs from the parity of c0y and 64 - fy otherwise. The multiplier
  forms far = fx x wy and near = 64 x wy - far, and bank {RP, CP} takes far if CP differs from the
  parity of c0x and near otherwise.
* S0 and S1, 20 x 13, one for each column parity. Each multiplies the deposit by its bank's weight and
  rounds at bit 12.

The deposit register holds X[27:8] and the saturation flag apart, and S0 and S1 take the deposit ORed
with the flag in every bit, which is 2^20 - 1 exactly when D saturates.

No multiplier is claimed twice in one cycle. The input buffer reads shots at least four advance edges
apart, so records reach decode at least four advance edges apart, and an assertion in decode checks
this in every simulation. The next shot's record_valid can therefore meet only this shot's column_valid,
in a cycle in which this shot uses S0 and S1 and the next one M and the 8 x 8. For the same reason the
window fields are still this shot's when the weights of banks 2 and 3 are formed before edge 6. The
operand selects of M are the stage flags, which are flip-flops, so neither advance nor record_valid
reaches M's operands. In a cycle that no shot uses, M multiplies the record register's dose by DEP_SCALE
and nothing loads the result.

dep_energy is held from edge 7 until the next shot's edge 7, at least four advance edges later. The lanes
read it through edge 9 (S+4), at which the class-0 update is written and may also load the bypass
register, so they keep no copy of it.

**Shot one cycle behind another.** Shot A is accepted at edge 0 and read at edge 1. Shot B is accepted
at edge 1 and waits at the input buffer until edge 5, four edges after A's read, so B's decode edge is
A's edge 7. The cycles before each edge use the multipliers as follows.

=================  ===============  ===============
Cycle before edge  Shot A           Shot B
=================  ===============  ===============
3                  M, 8 x 8
4                  M
5                  M, 6 x 7
6                  S0, S1, 6 x 7
7                  S0, S1           M, 8 x 8
8                                   M
9                                   M, 6 x 7
10                                  S0, S1, 6 x 7
11                                  S0, S1
=================  ===============  ===============

B reaches the output register at edge 20, a latency of 19 cycles, all three extra cycles spent at the
input buffer's pacing. The deposit adds none, and a lone shot still leaves at edge 16.

**Stall.** The stage flags move only at advance edges, and every register of the schedule loads only at
one. A stall in any cycle of the slot therefore holds the operands, the selects and every partial
result, the multipliers form the same values again in every stalled cycle, and the advance edge that
ends the stall registers them:

* before edge 3, the record and DEP_SCALE hold, and M and the 8 x 8 form Q and A again,
* before edge 4, Q and A hold, and M forms R again,
* before edge 5, Q, A, R and the window fields hold, and M forms X and the 6 x 7 the first weights,
* before edge 6, the deposit, its flag, the first weights and the window fields hold, and S0, S1 and
  the 6 x 7 form the same shares and weights,
* before edge 7, the deposit, its flag, the second weights and the shares of banks 0 and 1 hold, and
  S0 and S1 form the shares of banks 2 and 3.

A stall between edge 7 and edge 9 freezes dep_energy together with the lanes' class-0 product and
accumulator, so the write-back takes the same share at the advance edge that ends the stall.

**Table writes.** DEP_SCALE is read only in the cycle before edge 3. A write to it is refused unless the
block is idle, and idle means that no shot is between the input buffer and the output register, so the
write never meets a shot in the schedule. The schedule adds no state that the bus can read.


Evaluation lane
===============

Each stage of a lane holds one class of one shot. A shot's four classes follow one another through the
lane one edge apart, and the next shot's class 0 follows this shot's class 3 at the full rate, so every
stage, and the product and adder in it, serves one class a cycle without a gap. Class k of a shot moves
as follows, S+k being the edge at which the macro samples its read.

==========  ================================================================================
Edge        Registered in the lane
==========  ================================================================================
S+k         The class, in-grid and live flags and the column age (11 bits). For class 0, the
            update target (address and shot time), at every class-0 command, whether its cell
            lies in the grid or not. On a bypass, the written word in the bypass register.
S+k+1       The macro's read word (32 bits), only if the read was issued. The cell time, which
            is the update target's shot time, and the column age.
S+k+2       The cell's energy (20 bits), the weight as seven radix-4 digits (single, double and
            negative each) and its top bit
S+k+3       The rounded product (20 bits)
S+k+4       The accumulator (22 bits). For class 0 in the grid, port B writes the update word
            with the shot's stamp. After class 3, acc_valid (S+7).
==========  ================================================================================

In the cell stage, before S+k+2, the word is the bypass register's if the read was bypassed, and the
read word otherwise. One 12-bit subtractor forms age = cell time - stamp, and the cell reads as zero when
it lies outside the grid, when age[11] is set, or when its column is live and age[10:0] is above the
column age. The weight is entry age[10:7] of the broadcast row. It is selected through two levels of the
kit's 4-to-1 multiplexer cells (sg13g2_mux4_1, 70 a lane), because synthesis builds the same 16-to-1
select from NAND gates with six to eight times the cells. A cell that reads as zero gets weight zero,
which gives a zero product because (E x 0 + 2^13) >> 14 = 0. The weight's radix-4 digits are formed here
and registered, so that their decode and fan-out stay out of the product stage.

Note that ABC does not buffer nets that drive instantiated cells, so after synthesis age[7] and age[8]
each drive 56 multiplexer select pins and age[9] and age[10] 14 each. Placement repair buffers them.

The lane treats a column 2,048 or more units old as not live, since the live rule could then only zero a
word whose own age already makes it read as zero, so the column age keeps 11 bits. The product stage
forms (E x W + 2^13) >> 14 as one carry-save sum of seven signed partial products (0, E or 2E, negated
by the digit's sign), the row of the top weight bit and one constant, which holds the rounding half and
the correction for the rows' signs. One 22-bit adder serves the last stage. For class 0 it adds the
lane's share from dep_energy to the product, and the sum, saturated to 20 bits, is the update word,
while the accumulator starts from the product alone. For classes 1 to 3 it adds the product to the
accumulator.

The lane keeps no shot time and no deposit share of its own. The cell time of every class is the update
target's shot time, which loads at the shot's class-0 read edge S and next at the following shot's,
four advance edges later at the earliest. Class 3 takes it at S+4, the edge that reloads it, and so
still gets this shot's time. The share comes straight from decode's dep_energy (see Deposit schedule). A
lane has 297 flip-flops.

A stall freezes every lane register, both macro enables, the scrub and the update target together, so
the class in each stage stays there. dep_energy and the update target are frozen by the same advance, so
a stall in the cycle before S+4 holds the product, the accumulator, the share and the target, and port B
writes the same word at the advance edge that ends the stall. For a shot one cycle behind another, and
for back-to-back shots on one cell, the lane adds no cycle (see Update and bypass). The later shot's cell
stage takes the stamp and energy from the bypass register and forms the age from its own cell time.


Correction unit and weight table
================================

The correction unit follows the stages of the Pipeline table: the lane sums are added and shifted at
S+8, the segment is looked up at S+9, the factor is registered before its clamp at S+10, and the dose
enters the output register at S+11 = 16. The clamp picks one of three doses at the end of the last
stage: zero for a negative factor, the dose at the full-scale factor for a factor above 65535, and the
rounded dose x factor otherwise. The dose at the full-scale factor needs no multiplier, because
min(65535, (dose x 65535 + 2^14) >> 15) is 65535 for dose >= 32768, 2 x dose - 1 for
16384 < dose < 32768, and 2 x dose otherwise (checked for all 65,536 doses).

The same stage gives the clip flag. The factor register's bits 17 and 16 tell a clamp, and the
product's carry above bit 15 tells a saturation; the three are ORed with the output register's load
(advance with a valid shot) into the flag CLIPPED in the register block. A write of 1 to STRIPE[0]
clears it at the edge at which the write is accepted. Such a write is accepted only while the block is
idle, so no shot loads the output register at that edge, and the clear would win if they met. No stage
moves, and the latency stays at 16 cycles.

The segment table (32 x 32 bits) and the weight table (64 x 14 bits) are flip-flops. The segment lookup
and the PWL bus read each select a segment as a decoded AND-OR: the 5-bit index is decoded to 32 lines,
and every bit is the OR of the 32 segments' bits ANDed with their lines. Synthesis maps the indexed form
to a multiplexer tree of more than twice the cells. The weight table registers the class of each command
at its read edge S+k and, one edge later, the 16 weights of that class as the row that every lane
indexes by its own age bucket. The class select is a decoded AND-OR of four terms a bit. The WEIGHT bus
read stays an indexed 64-to-1 select, which mapped smaller than the AND-OR forms.

Each bus read keeps its own select. Whether the pipeline needs the lookup select, or the row's class
select, in a cycle depends on advance in that same cycle, since the register behind it loads only if
shot_out_ready is high. Giving the select to the pipeline whenever a shot waits at that stage would hold
a bus read for as long as a stall lasts, but a transfer must complete whatever shot_out_ready does
(interface, section Requests that meet). Giving it to the bus only while advance is low would put
shot_out_ready, which arrives 4.0 ns into the cycle, in front of the segment select or the row's class
select, on top of the stall paths that already set the block's worst slack. Loading the registers early
whatever advance is would break the stall rule. The bus reads are therefore sampled at the
handshake's access edge through their own selects. A bus read against a shot in flight is order free,
and a table write against one is refused, because the block is not idle.


Registers
=========

The AHB-Lite slave decodes a 12-bit address and transfers 32-bit words. Every register and table lives
in the core (``clk``) domain and is reached through the clock-domain handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW, any time
     - 0
     - [0] RUN
   * - 0x004
     - STRIPE
     - W idle, R
     - 0
     - Write: 1 in [0] starts a stripe, 0 does nothing. Read: [0] stripe start pending.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] IDLE, [1] CLEARING, [2] STRIPE_PENDING, [3] CLIPPED, [25:16] input buffer count
   * - 0x00C
     - TIME_STEP
     - RW, setup
     - 1
     - [2:0] time step, 1 to 5
   * - 0x010
     - DEP_SCALE
     - RW, setup
     - 0
     - [15:0] deposit scale
   * - 0x014
     - SUM_SHIFT
     - RW, setup
     - 0
     - [3:0] window sum shift
   * - 0x018
     - ORIGIN
     - RW, setup
     - 0
     - [15:0] ORIGIN_X, [31:16] ORIGIN_Y
   * - 0x01C
     - SHOT_TIME
     - RO
     - 0
     - [11:0] shot time T
   * - 0x100 + 4i, i = 0 .. 63
     - WEIGHT[i]
     - RW, table
     - 0
     - [13:0] weight, U0.14
   * - 0x200 + 4i, i = 0 .. 31
     - PWL[i]
     - RW, table
     - 0x0000_8000
     - [15:0] base, U1.15, [31:16] slope, signed

Unused bits read as zero, and written unused bits are ignored (so a TIME_STEP write of 0x9 sets 1).
Setup and table registers (and STRIPE) may be written only while the block is idle. Every mapped
register can be read at any time, and reading has no side effect. SHOT_TIME returns the counter T. While
a stripe start is pending, the next shot will use T + TIME_STEP.

Error responses
---------------

An access ends with the two-cycle ERROR response and changes nothing when it is

* of a size other than a word (HSIZE not 2),
* not word aligned, or to an unmapped address (0x020 to 0x0FC, 0x280 to 0xFFC),
* a write to STATUS or SHOT_TIME,
* a write to a setup register, a table or STRIPE while the block is not idle,
* a write of a TIME_STEP value outside 1 to 5, or
* any access while the core is in reset, as the slave sees it (see Resets).

Every error except the last is decided in the core, so it comes back through the handshake after wait
states like any other access. HTRANS IDLE and BUSY, and transfers with HSEL low, are answered OKAY with
no wait state and no effect. NONSEQ and SEQ transfers are handled alike, one word each.


Clock-domain handshake
======================

The slave (``hclk``) passes each NONSEQ or SEQ transfer to the core as one four-phase request and
acknowledge, with a two-flop synchronizer (``rhc_sync``) in each direction.

1. In the address phase the slave loads the address, direction and size registers. At the start of the
   request it loads the write data and raises request. HREADYOUT is low from the address phase on.
2. The core sees the synchronized request, decides the access (applies a write, or loads the read data),
   loads the read data and response registers, and raises acknowledge.
3. The slave sees the synchronized acknowledge, completes the transfer with OKAY (and HRDATA for a read)
   or with ERROR, and lowers request.
4. The core sees the request low and lowers acknowledge.

The address, write data, direction and size registers on the hclk side and the read data and response
registers on the clk side have no reset and load only for a new request, so each stays stable for as
long as the other side may sample it. The slave starts no new request while its synchronized acknowledge
is high, so it never replaces those registers while the core may still be using them. An access takes
roughly two to three clk cycles for the request and two to three hclk cycles for the acknowledge, so a
transfer sees about four to six wait states. The exact count varies with the phase of the clocks and is
not part of the interface.

The core's reset state is passed to the slave through a third synchronizer, which a fabric reset sets to
"core in reset". The slave raises a request only while the synchronized flag shows the core running. If
the flag shows the core in reset when a transfer starts, or while the slave waits for an acknowledge that
has not come, the slave answers ERROR and lowers the request.


Resets
======

Both clocks run during either reset. Outside reset either clock may stop. A bus transfer in flight then
waits until both clocks run. Each domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 46

   * - Reset
     - Assertion and release
     - Minimum low time
     - Effect
   * - rst_n (core)
     - Asserted asynchronously. Released through ``rhc_reset_sync``, so the core leaves reset on the
       second clk edge after rst_n rises (third if the first flop resolves late). scan_mode bypasses
       the synchronizer.
     - 120 ns (6 hclk periods)
     - Empties the input buffer and the pipeline (accepted shots are lost), returns registers, tables,
       T, base, recycle stamps and live flags to their reset values, clears a pending stripe start and
       restarts the grid clear. shot_in_ready and shot_out_valid are low from the assertion on.
   * - hresetn (fabric)
     - Asserted asynchronously and released on an hclk edge by the AHB system. It drives the slave's
       flip-flops directly, with no synchronizer.
     - 80 ns (4 hclk periods)
     - Returns the slave to idle (HREADYOUT high, HRESP OKAY, HRDATA zero). The core, the shots and
       every register keep running. A handshake in flight is applied on the core side exactly once, as
       sent, or not at all.

**Core reset alone.** The slave answers every access with ERROR from the time it sees the core in reset
(at most three hclk edges after rst_n falls) until its synchronized flag shows the core running again
(two or three hclk edges after the core leaves reset). A transfer waiting for its acknowledge when the
core reset arrives ends with ERROR, unless the acknowledge had already entered the slave's synchronizer,
in which case it ends as the core answered it. In both cases an access that the core applied before the
reset has been undone by it, and the master finds every register at its reset value.

**Fabric reset alone.** The request flip-flop clears at once. A request that the core has not yet seen
is never applied. One that the core has seen, or sees through its synchronizer during the reset, is
applied with the address and data that were sent, because those registers have no reset and nothing
loads them until the slave starts a new request. After the release the flag synchronizer restarts from
"core in reset", so a transfer whose address phase is sampled at the first hclk edge after hresetn rises
is answered ERROR without effect. From the second edge on, transfers are served normally.

**Minimum lengths.** The fabric reset must outlast the core's completion of an interrupted handshake. In
the worst case a request captured just before the reset takes two or three clk edges through the
synchronizer, one edge to be applied, and two more for the core to see it low and lower the acknowledge,
at most five clk edges or 43.5 ns. hresetn low for 80 ns covers this, so after the release the
acknowledge synchronizer samples a low acknowledge and the slave's first request starts cleanly. The core
reset must be seen by the slave, which then answers ERROR and lowers any request before the core's
request synchronizer leaves reset. That takes up to three hclk edges for the flag and one for the
request, four hclk periods (80 ns). rst_n low for 120 ns leaves two hclk periods of margin, and the core
then needs two or three more clk edges before it leaves reset.

**Both together.** The slave answers ERROR until the flag shows the core running, which is after the
core has left reset, so no request reaches a core in reset. After that, the clear runs for 512 advance
cycles and shot_in_ready rises once RUN is set and the clear has ended.

Every port is quiet while the logic behind it is in reset. shot_in_ready is low during a core reset and
the following clear, and the slave accepts no transfer to the core while the core is in reset or while
hresetn is low. Every control output (shot_in_ready, shot_out_valid, ahb_hreadyout, ahb_hresp) and
ahb_hrdata is driven by a flip-flop with a reset, so none is unknown after either reset. shot_out_data
is valid only while shot_out_valid is high.


Size
====

The plan sized the block at about 26,000 cells at synthesis. The table gives the measured count of each
unit from one hierarchical synthesis with the flow's settings, in which every module is kept and ABC maps
each unit alone. ``flow/unit_size.sh`` runs it on the RTL at LANES = 4 and prints the table. Clock gates
and synchronizers are counted in a row of their own, as the plan did, and not in the unit that holds them.

Release 1.0's counts were taken with that release's synthesis settings, under which ABC left buffers in
every unit (see below). The present settings leave out nearly all of them and change nothing else. On
release 1.0's RTL every unit keeps its count less buffers, and the buffers fall from 3,003 to 68, so the
two releases compare by their cells less buffers, 47,459 in release 1.0.

==========================  ======  ======  ======  ======  ======  ======  ==============  ==============
\                           Cells           Buffers         Flip-flops      Plan
--------------------------  --------------  --------------  --------------  ------------------------------
Unit                        1.0     1.1     1.0     1.1     1.0     1.1     Cells           Flip-flops
==========================  ======  ======  ======  ======  ======  ======  ==============  ==============
rhc_lane x 4                14,997  10,911  743     0       1,300   1,188   10,400          760
rhc_decode                  17,972  10,979  1,023   0       1,450   1,367   6,000           1,300
rhc_correct                 10,345  6,381   715     0       1,160   1,160   4,200           1,150
rhc_weights                 4,767   3,847   372     0       1,123   1,123   2,100           1,120
rhc_inbuf                   283     281     2       0       90      90      1,300 (1)       420 (1)
rhc_output                  996     950     46      0       329     329     \(1)            \(1)
rhc_regs                    346     331     72      57      57      57      1,800 (2)       350 (2)
rhc_ahb                     217     207     10      0       89      89      \(2)            \(2)
rhc_cdc                     148     138     11      1       34      34      \(2)            \(2)
Clock gates, synchronizers  381     363     0       0       8       8       300             20
Top level                   10      10      9       9       0       0
Total                       50,462  34,398  3,003   67      5,640   5,445   about 26,000    about 5,100
==========================  ======  ======  ======  ======  ======  ======  ==============  ==============

The plan counted (1) rhc_inbuf with rhc_output and (2) rhc_regs with rhc_ahb and rhc_cdc. Without buffers,
release 1.1 has 34,331 cells against release 1.0's 47,459, 28% fewer, with the same function, rate and
latency. The deposit on shared multipliers saved about 5,000 cells in decode, and the scroll mask from
thermometer codes about 1,000. In the lanes the radix-4 product, the single age subtractor, the zero
rule on the weight, the shared adder and the dropped registers saved about 2,500 cells over four lanes,
and the weight select from multiplexer cells about 1,300. In the correction unit the full-scale dose
without a multiplier saved about 1,300 and the AND-OR table selects about 2,300, and in the weight table
the AND-OR class select about 600. ABC's mapping of a unit moves by about 2% when other logic in the same
module changes, and identical lanes differ by up to 200 cells in one run, so smaller differences are not
measurable.

Four units still exceed the plan, and the clock gates slightly:

* rhc_lane (2,728 cells and 297 flip-flops a lane, against 2,600 and 190): the radix-4 product takes
  about 1,300 cells, the scrub about 485 with 72 flip-flops, and the 32-bit read, bypass and scrub words
  and the 42-bit term register most of the rest. The scrub is as in release 1.0, because every cut
  found in it would either zero words that are already empty, which adds macro writes, or compare a
  coarser age, which shortens the margin to the 4,096-unit wrap.
* rhc_decode (10,979 against 6,000): the deposit takes about 4,000 cells, and most of the rest is the
  ring, with 768 stamp flip-flops and 64 live flags, the two 32-to-1 pair selects of stamps and live
  flags, the 64-to-1 select of the live sweep and the live-flag update. The pair selects serve every
  command, for two columns of different parity. The sweep reads one column's exact stamp at every
  advance edge, and the forms found without its select (64 age comparators, or a stamp store that
  rotates 768 flip-flops every cycle) cost more than they save. A different retire time would leave the
  results unchanged but change the live flags sent to the lanes, which would need a proof of its own.
* rhc_correct (6,381 against 4,200): the table's 1,024 flip-flops with their reset, the slope x fraction
  multiply-add, the dose x factor multiplier, the adder and shifter of the window sum and the two 32-way
  selects. The factor and the dose product fall in different cycles of the slot and could share one
  multiply-add for about 650 to 840 cells, but in every mapping tried the shared output stage came out
  deeper than release 1.0's worst stage in the unit (5.48 ns against 5.37 ns in the wire-less estimate
  at slow), so they keep their own multipliers. The bus read keeps its own select (see Correction unit
  and weight table).
* rhc_weights (3,847 against 2,100): the table's 896 flip-flops with their reset, the 224-bit row
  register and the 64-to-1 bus read. Its flip-flops match the plan.
* Clock gates: one gate for each group of at most 16 flip-flops gives 350 gates (368 in release 1.0).

Release 1.0 (run release-1) ends with 59,837 placed cells and 0.970 mm2 of standard cells. The table
counts its cells by class at each stage of the flow. Synthesis writes 44,003 flip-flops, clock gates
and logic cells, and these stay to the end, since scan insertion only swaps each flip-flop for its scan
version.

===============================  =========  =========  ==========  =======  =======  =======
Cells                            Synthesis  Floorplan  Placement   Clock    Global   ECO,
                                                       repair      tree     route    final
===============================  =========  =========  ==========  =======  =======  =======
Flip-flops                       5,566      5,566      5,566       5,566    5,566    5,566
Clock gates                      368        368        368         368      368      368
Logic and inverters              38,069     38,069     38,069      38,069   38,069   38,069
Buffers from synthesis (ABC)     45,409     0          0           0        0        0
Ties                             2          3,742      3,733       3,733    3,733    3,733
Port buffers                     0          0          239         239      239      239
Design-rule buffers              0          0          7,904       7,993    8,031    8,043
Setup buffers                    0          0          119         330      829      840
Clock tree buffers and loads     0          0          0           2,013    2,013    2,013
Hold buffers                     0          0          0           859      916      919
Antenna diodes                   0          0          0           0        33       47
Standard cells                   89,414     47,745     55,998      59,170   59,797   59,837
Standard-cell area (mm2)         1.108      0.680      0.851       0.960    0.970    0.970
===============================  =========  =========  ==========  =======  =======  =======

The flow adds 15,834 cells after synthesis. The 3,733 ties are one for each tie pin, 2,192 of them on
the reset pins of flip-flops without a reset (the kit has no flip-flop without one) and 1,540 on pins of
the macros. About 5,600 of the design-rule buffers follow from the fanout limit of 8 that the Liberty
sets, and the rest from the flow's tighter slew, capacitance and wire-length targets. The clock trees
take 1,898 buffers, every one an sg13g2_buf_16, and 115 dummy loads, together 9.0% of the standard-cell
area.

The flat synthesis of release 1.0 wrote 89,414 cells, of which the floorplan stage removed 45,409
buffers, where the hierarchical synthesis of the same RTL left 3,003. ABC sized and buffered the mapped
netlist against a wire-load model, which it takes from the Liberty's table by the area of the netlist it
maps. Mapped whole, the block falls in the 100k model, which puts 44 fF of wire on a net with one load
against 1 to 3 fF of pin load, so ABC buffered almost every net and enlarged 3,355 gates. The buffer
removal kept the enlarged gates, 13,632 um2 more than needed. Mapped alone, each unit gets the model for
its own size, 30k or smaller, with 5.3 fF on a net with one load. The flow now maps with its own copy of
ORFS's area script without the wire-load model and without buffering (``flow/abc.script``, which
``flow/synth.tcl`` puts in place of ORFS's), and placement repair buffers as before. On release 1.0's
RTL this gives 44,015 cells at synthesis (the same 44,003 gates, 10 buffers and 2 ties) and the same
47,745 cells at the floorplan with 13,632 um2 less area. Placement repair then inserts about the same
buffers (7,884 design-rule buffers against 7,965) and ends at 0.837 mm2 against 0.851 mm2. The floorplan
now also lets one tie cell serve up to eight pins.

Release 1.1's final layout (run release-2) holds 43,470 placed cells without fill and 0.818 mm2 of
standard cells, 27.4% and 15.7% below release-1. The flow adds 11,263 cells to synthesis's 32,207:

===============================  ==========  ==========  ==========  ==========
Cells, final layout              release-1   release-2   release-3   release-4
===============================  ==========  ==========  ==========  ==========
Flip-flops, gates and logic      44,003      32,207      32,207      32,207
Ties                             3,733       466         466         466
Port buffers                     239         239         239         239
Design-rule buffers              8,043       6,943       6,935       6,913
Setup buffers                    840         761         759         739
Clock tree buffers and loads     2,013       2,162       2,172       2,259
Clock trim buffers               0           62          106         81
SRAM output buffers              0           9           6           9
ECO slew buffers                 0           0           0           23
Hold buffers                     919         578         572         627
Antenna diodes                   47          43          53          30
Placed cells, design's own       59,837      43,470      43,515      43,593
Spare cells                      0           0           0           676
Placed cells                     59,837      43,470      43,515      44,269
Standard-cell area (mm2)         0.970       0.818       0.819       0.834
Of it, spare cells (mm2)         0           0           0           0.012
===============================  ==========  ==========  ==========  ==========

The spare cells of release 1.3 (release-4) are counted apart from the design's own: 52 groups of
thirteen, 11,888 um2 (1.42% of the standard-cell area). The tree has 87 more buffers and loads than
release-3's, most of them for the 104 spare flip-flops, which often stand apart from other registers
(see Spare cells and runs/spares-1.rst). The ECO slew buffers are the ECO
stage's, one at the driver of each net whose extracted slew came within 20% of the flow's 1.0 ns.

Of the clock tree's cells, 178 in release-2, 182 in release-3 (release 1.2) and 174 in release-4 are copies of the
buffers of long leaves (see Clock trees). The SRAM
output buffers are the ECO stage's, one at each SRAM output pin whose routed load came within 20% of the
macro's 64 fF limit, since design-rule repair weighs a new buffering on placement estimates and keeps a
wire that the router took round the macros' pin channels. Sign-off's size
check sets buffers and ties aside and counts 32,207 cells against 1.5 x 62,000 = 93,000 (release-2 to release-4),
against 44,003 in release-1. Release 1.1's first layout, route-8, ended with 43,292 placed cells.

Floorplan
=========

The die is a 1.6:1 rectangle of 2,376 x 1,485 um, wide east-west. The core is inset by about 20 um on
every side, which holds the power ring, so it is 2,335.20 x 1,443.96 um (3.372 mm2, 4,865 sites and 382
rows). The keep-out for the chip's process monitor is the 150 um square at the die's north-east corner,
129.36 x 127.86 um of it inside the core. The die is sized so that standard cells (without fill) and
macros fill 52% of the core less the keep-out in the final layout. It was fixed at release 1.1's RTL
freeze at 2,360 x 1,475 um and grown at release 1.3 for the spare cells (see below).

We size it from the trial placement of the recovered RTL (run place-3), grown by what release 1.0 added
after placement. In release-1 the standard cells grew by 14% from placement repair to the final layout
(0.851 to 0.970 mm2), mostly by the clock trees and hold buffers (see Size). The same growth on place-3
gives the final estimate.

======================================  ===================  ===================
Item                                    Placement (place-3)  Final (estimate)
======================================  ===================  ===================
Standard cells                          0.697 mm2            0.795 mm2
Macros, 6 x 685.49 x 219.77 um          0.904 mm2            0.904 mm2
Total                                   1.601 mm2            1.699 mm2
Core less keep-out, 3.323 - 0.016       3.306 mm2            3.306 mm2
Utilization                             48.4%                51.4%
======================================  ===================  ===================

With margins of mx and my around the core and k for the keep-out's part of the core, the height H solves
(1.6H - mx)(H - my) - k = area / 0.52. With mx = 40.64 um, my = 42.38 um, k = 0.016 mm2 and the final
estimate of 1.699 mm2, H is 1,466 um and the width 2,346 um, which we round up to 2,360 x 1,475 um. The
plan used the same equation with an estimate of 0.650 mm2 for about 31,000 placed cells, which gave
2,240 x 1,400 um. Place-3 holds 39,783 cells after placement repair against the plan's 31,000, which is
why the die is larger than the plan's. The cell count limit of 62,000 is a ceiling on the synthesized
count, not a size to fill.

Release 1.0 was laid out on 2,448 x 1,530 um, sized by the same equation from the routed area of run
eco-2 (0.949 mm2). In release-1 its 0.970 mm2 of routed standard cells and the macros filled 52.5% of
that core less the keep-out (floorplan check on the final layout). Release 1.1's die is 3.481 mm2, 7%
smaller than release 1.0's 3.745 mm2. In release-2 the final layout's 0.818 mm2 of standard cells and the
macros fill 52.1% of its core less the keep-out (floorplan check on the final layout), against the
estimate of 51.4%; release 1.2 (release-3), on the same outline, also fills 52.1% with 0.819 mm2.

Release 1.3 adds the spare cells and the clock buffers that serve their flip-flops. In a trial of the
spares with one flip-flop a group on release 1.2's outline (run spares-1), the standard cells at global
route came to 0.831 mm2 against release-3's 0.819 mm2: 8,586 um2 of spares, 2,963 um2 more clock tree
buffers, leaf buffers and trim buffers, and about 850 um2 of other repair. That is 52.47% of the old core
less the keep-out, and release 1.0's growth from global route to the final layout would have left the
final layout at the 52.5% limit. The outline therefore grows at 1.6:1 by the same equation, for spares
with two flip-flops a group (about 5,000 um2 more with their tree buffers), to 2,376 x 1,485 um (3.528 mm2,
within the limits' ceiling of release 1.0's 3.745 mm2). The macros keep their x positions and the west
macros their y positions, the north banks stay flush with the core's top edge, and the keep-out moves
with the die's north-east corner. The strip of rows between G1's halo and the keep-out widens to 100 um,
and every pin keeps its edge and range. In release 1.3's final layout (release-4) the 0.834 mm2 of standard
cells, 11,888 um2 of them spares, and the macros fill 51.8% of the new core less the keep-out (floorplan
check on the final layout).

Macros
------

Shots flow west to east along a channel at mid-height: west pins, input buffer, decode, lanes,
correction, east pins. The grid banks sit in two rows above and below the channel with their pins facing
it. The macros use Metal1 to Metal4 and have every signal pin on one long edge, so nothing crosses a
bank north-south. The lower-left corners below are those of release 1.3's placed database.

======  ======  ===========================  ===========  ===========================
Macro   Role    Lower-left corner (um)       Orientation  Pin edge
======  ======  ===========================  ===========  ===========================
G0      Bank 0  (655.28, 1,243.09)           R0           South, facing the channel
G1      Bank 1  (1,400.24, 1,243.09)         R0           South
G2      Bank 2  (655.28, 18.90)              MX           North, facing the channel
G3      Bank 3  (1,400.24, 18.90)            MX           North
IB0     High    (20.24, 795.50)              R0           South, across the IB channel
IB1     Low     (20.24, 455.50)              MX           North, across the IB channel
======  ======  ===========================  ===========  ===========================

The north banks are flush with the core's top edge and the south banks with its bottom edge. The 60 um
gaps between G0 and G1 and between G2 and G3 carry the clock and little else, and the placer keeps
logic out of them. IB0 and IB1 face each other across a 120 um channel (y 675 to 795.5) that holds the
read-data registers, the tie cells of the unused BIST and mask pins and the hold-delay cells of the
shot_in pins. The west banks reach 50 um further west than the input buffer's east edge, which leaves
about 166 um of rows between each buffer macro's halo and the bank's halo above or below it.

Halos are 10 um on a macro's pin edge and 40 um on its other edges. The 10 um halo keeps the read-data
registers within about 50 um of their pins, well inside the 64 fF that A_DOUT may drive (about 370 um of
wire).

The banks' x positions follow from the strip of rows between G1's east halo and the keep-out (y 1,323 to
the core's top edge). The Metal1 rails reach the grid only through the TopMetal1 straps that cross them,
so every row segment needs a VDD and a VSS strap across it. The straps of each net are 75.6 um apart and
4.0 um wide, so a strip of rows 79.6 um wide or more always holds one of each. With the banks at x = 655
and 1,400 um, G1's halo ends at x = 2,125.7 and the strip is 84 um wide (100 um on release 1.3's outline). In run place-3 the banks first
stood at x = 700 and 1,445 um, which left a 39 um strip with a VDD strap and no VSS strap, and the power
grid stopped with PDN-0179. Moving all four banks 45 um west keeps their gaps and the channel as they
were.

Regions
-------

================================================  ===================================================
Logic                                             Place
================================================  ===================================================
Lane 0 to 3                                       Strips about 130 um deep along each bank's pin edge
Decode, weight table and row broadcast            Channel centre, west of the gap between the banks
Lane sum, PWL table, correction, output register  East end of the channel, below the keep-out
AHB slave, handshake, synchronizers               South-west corner, below IB1
================================================  ===================================================

The regions are not fenced. They follow from the pins and macros, and the placer is free within the core.

Keep-out
--------

The keep-out (x 2,226 to 2,376, y 1,335 to 1,485) has a hard placement blockage and routing blockages on
Metal1 to Metal3. Metal4 and Metal5 signals and the TopMetal1 straps may cross it. No buffer of any net
may be placed there.

Pins
----

===================================================  ===================================================
Pins                                                 Edge
===================================================  ===================================================
shot_in_valid, shot_in_data[63:0], shot_in_ready     West, y 675.5 to 795.5, the mouth of the IB channel
shot_out_valid, shot_out_data[63:0], shot_out_ready  East, y 655.5 to 815.5, far below the keep-out
clk, rst_n                                           South, x 1,350 to 1,390 (gap of G2 and G3)
ahb_*, hclk, hresetn                                 South, x 40 to 600
scan_en, scan_mode, scan_in[8:0], scan_out[8:0]      South, x 40 to 600
===================================================  ===================================================

This puts 66 pins on each of the west and east edges and 110 on the south edge (108 of them in the
560 um west part, a 5.2 um pitch). Pins on the west and east edges are on Metal3 and those on the south
edge on Metal2.

Signal routing uses Metal1 to Metal5. TopMetal1 carries only power, and TopMetal2 belongs to the chip.

Spare cells
-----------

The block carries spare cells, so that a functional fix found after the base layers are taped out can be
made in metal only. They stand in groups of thirteen cells, two rows high and 33.60 um wide, fixed in
place, with every input tied low by the group's own tie cells and every output open.

==================  =====  ===========================================================================
Cell                Count  Fixes it serves
==================  =====  ===========================================================================
sg13g2_inv_2        2      Inverting a signal, and as a pair a buffer or a delay on a net
sg13g2_buf_2        1      A new fanout, or a repeater on a net that a fix lengthens
sg13g2_nand2_1      1      Gating a signal with a new condition (an AND with an inverter)
sg13g2_nor2_1       1      The OR form of the same
sg13g2_a21oi_1      1      A new term in an enable or a select, (A1 and A2) or B1, inverted
sg13g2_mux2_1       1      A bypass, a new source for a register, a corrected select
sg13g2_xor2_1       1      A bit of an adder, a compare or a parity
sg13g2_sdfrbpq_1    2      Registers of the design's scan-flop kind with reset, already on a clock tree
sg13g2_tielo        3      Hold the other cells' 23 inputs low, at most eight inputs each
==================  =====  ===========================================================================

A group is 228.8 um2. The inverters and the buffer mend drive and delay, the NAND, NOR and AND-OR gates
add or change a condition, the multiplexer a choice of source, and the XOR a bit of arithmetic or a
compare, which are the fixes that a datapath of counters, selects and table updates most often needs. Two
flip-flops a group serve a fix that adds a pipeline bit or a small state; a wider one takes those of
neighbouring groups, 200 to 240 um apart.

The groups sit on a staggered grid over the rows: lines of groups 200 um apart from y = 140 um, with
points every 240 um from x = 40 um and every second line shifted east by 120 um. A point that falls on a
macro, a halo or the keep-out moves to the nearest place on the rows within 80 um east-west and 60 um
north-south, and gets no group if there is none. No channel between macros is too narrow for a group:
the input buffer channel holds 100 um of rows and the gaps between the banks hold none. The grid also
covers the corners of the core that hold little logic, since repair puts buffers there on the long nets
that pass (release-3 has a wire buffer at (33, 1072) um, at the west edge north of IB0). Every
functional standard cell then lies within 150 um of a whole group, measured from the centre of the cell
to the nearest edge of the group; in release-4 the worst is 138.7 um on the final layout. Release 1.3 has
52 groups, 676 cells and 11,888 um2, 1.42% of the final standard-cell area. The integration notes list
every group.

Each group's flip-flop clock pins join clk, and the tree stage builds them into the tree and balances
them with the registers around them. The groups nearest to hclk's registers, the group nearest to each of
them, join hclk instead; these are the groups beside the AHB slave. The flip-flops are not in the scan
chains. D, SCD, SCE and RESET_B are tied low, so a spare flip-flop is held in reset and its
output stays 0 in every simulation. A fix that uses one as a register connects its D and RESET_B and
stitches it into the nearest chain, all in metal.

The spare cells are placed after global placement and before placement repair, so that repair, the trees
and routing work around them. Repair leaves them alone (``dont_touch``): the gates and ties from
placement, the flip-flops from the end of the tree stage, since the tree builder must first move their
clock pins to its leaves. Names say what each cell is, ``spare_g<group>_<kind>_<n>`` (for example
``spare_g12_nand2_0``), and the ties' nets are ``spare_g<group>_tie_<n>``. The floorplan check counts
the spares by kind, checks that their inputs are held by their own group's ties, their outputs open, their
places fixed, their flip-flops on clk or hclk and, once the trees are built, that they are
``dont_touch``, and measures the distance from every functional standard cell to its nearest whole group.
It fails a layout with one group removed (``make -C flow check-spare-bad-case``). The scan check's chain
trace finds every spare flip-flop off the chains with its SCD tied.

A spare cell that an ECO has wired in drives a net. The floorplan check counts such cells apart, leaves
their pins and ``dont_touch`` to the ECO, and counts a spare flip-flop in use among the scan flip-flops,
which must then be on a chain; the chain trace takes it as a chain flip-flop, and the scan check adds one
to the stitched length of each chain that the ECO's report names. Release 1.4 uses 13 spare cells of
groups g02, g14, g24 and g27 for STATUS.CLIPPED, one flip-flop among them, and leaves 663 (the
integration notes list them by group and kind).


Clocking
========

==========  ==============  ===========  ====================================
Clock       Period (func)   Shift mode   Uncertainty (setup, hold)
==========  ==============  ===========  ====================================
clk         8.70 ns         40 ns        260 ps, 50 ps
hclk        20.0 ns         40 ns        600 ps, 50 ps
==========  ==============  ===========  ====================================

The clocks are asynchronous. Timing is signed off at the slow corner (1.08 V, 125 C) and at the fast
corner, with propagated clocks and 5% on-chip variation.

Clock trees
-----------

Each clock has one tree. The clk root is the south pin in the gap between G2 and G3 (x 1,352.6 um in
place-3), near the middle of the block. From there the tree runs north through that gap to the channel
and through the gap between G0 and G1 to the north lanes. The hclk tree serves only the south-west corner.

Clock gates are instances of ``rhc_clock_gate`` (sg13g2_slgcp_1, with scan_en on its test enable). Every
pipeline stage of every lane, and every other group of registers, has its own gate, and no gate drives
more than 16 registers. The gate is placed with its registers and the tree is buffered below it, which
keeps the gate's lead over its registers at 0.3 to 0.6 ns. sg13g2_slgcp_1 has a single drive strength,
and driving 64 registers directly would stretch its lead to about 1.3 ns. Table and configuration
registers have gates of their own, enabled by their writes.

The macros' clock pins are balanced to the mean of the registers within 150 ps. The tree builder puts
macros on a tree of its own and matches it to the registers' tree only coarsely, so the flow takes the
SRAM clock pins off their net before the tree is built and hangs each SRAM on the free-running register
leaf near its pins whose registers arrive closest to the mean. No useful skew is used.

The tree is built with leaf clusters of at most 8 sinks (the Liberty's fanout limit) and 60 um across.
Below a clock gate the builder makes a small tree whose last buffers can still reach registers that the
placer spread along their data, such as the segment table's groups, whose bits sit beside the table's
read selects across 500 um and more. In route-8, 100 leaf nets spanned more than 300 um (half perimeter
of their sinks), and six register clock pins on two of them reached 212.65 ps of slew at typical against
150 ps. The flow therefore cuts the sinks of a leaf that spans more than 250 um at the widest gap along
its longer side until each group spans at most 250 um, moves the leaf's buffer to the centre of the group
nearest to it, and drives each other group from a copy of the buffer that hangs on the same parent net.
The leaf keeps its level, and its arrival moves by the wire that it no longer drives. The parent's net
gains the wire to each copy, though, which delays the parent's other leaves as well. A leaf whose
parent net would pass the fanout limit is left as it is. Leaf nets that still arrive more than 0.10 ns
before the registers' mean, and SRAM pins more than 0.05 ns before it, get a buffer of their own.

The builder builds every level of every tree from its characterization buffer, which is the largest in
its list. Release 1.4's trees therefore held 1,821 sg13g2_buf_16, and 1,479 of them sat below the clock
gates, one driving two or four more with about 20 fF each. They drew 16.0 mW of the clock network's
20.3 mW on the bench's workload (runs/power-1.rst). Since release 1.5 the flow sizes every tree and
delay buffer to its load right after the builder, leaves first and in two passes so that a parent sees
its children's input pins. A buffer takes sg13g2_buf_4 up to 45 fF of load, sg13g2_buf_8 up to 100 fF and
keeps sg13g2_buf_16 above that, which holds its slew near 100 ps at slow. The trunks' long nets keep
sg13g2_buf_16. The smaller buffers below the gates delay the gated registers more than the free-running
ones, and the early-leaf buffers take up the difference.

Clock gates are placed with their registers. The builder moves each gate to the middle of its registers,
and since release 1.2 placement repair moves them there first (Physical design flow), so that the nets
into the gates are buffered for where they stay.

hclk's register skew is the long-leaf split's. The placer puts four of hclk's 93 registers,
u_ahb.request_addr[2], [3], [4] and [6], 300 um and more north-east of the rest of the domain, beside the
logic they feed. The leaves that reach them also reach registers near the rest, so they span more than
250 um, and the split drives the four from copies placed among them. The copies' parent nets then run about 430 um north: in release-3 (OpenSTA on
the slow extraction with the func SDC) the copies' registers arrive 0.78 and 0.81 ns from the port, the
parents' other leaves 0.72 to 0.75 ns, and the leaves of the other two branches 0.67 to 0.68 ns. That
is hclk's register skew of 0.131 ns at slow (release-2: 0.190 ns with one copy; release-1, before the
split, 0.012 ns). The early-leaf buffers delay only leaves that arrive early, so nothing balances the
late ones. The tree is kept as it is: it is the split working as built, hclk has no skew target, its
port registers stay well within their budget (Port budgets) and its hold is met at every corner.

Port budgets
------------

=========================  ===========  =============================================================
Path                       External     Left inside the block (period - external - uncertainty)
=========================  ===========  =============================================================
shot_in to IB port B       3.5 ns in    8.70 - 3.5 - 0.26 = 4.94 ns, less MEN setup 0.97 = 3.97 ns
shot_in_ready              3.5 ns out   4.94 ns from the clock edge to the pin
shot_out_valid, data       4.3 ns out   8.70 - 4.3 - 0.26 = 4.14 ns
shot_out_ready (advance)   4.0 ns in    See below
ahb_* and hresetn          9.0 ns       20.0 - 9.0 - 0.6 = 10.4 ns
scan_in, scan_out (shift)  16 ns        40 - 16 - 0.6 = 23.4 ns or more
=========================  ===========  =============================================================

Inputs are driven by sg13g2_buf_4 and outputs load 20 fF. Minimum delays are 0 ns, so the shot_in pins
need hold-delay cells against the macros' hold time (up to 1.4 ns at slow).

Stall budget
------------

shot_out_ready arrives 4.0 ns after the clock edge at the east pins and must reach every pipeline clock
gate and macro enable in the same cycle. At a clock gate, whose clock pin leads its registers by up to
0.6 ns and whose GATE setup is about 0.37 ns at slow::

    8.70 - 4.0 - 0.26 - 0.37 - 0.6 = 3.47 ns       (3.77 ns for a gate with a 0.3 ns lead)

At a macro, with MEN setup up to 0.97 ns at slow and the clock pin up to 150 ps early::

    8.70 - 4.0 - 0.26 - 0.97 - 0.15 = 3.32 ns

In that time the signal crosses up to 2.1 mm, from the east pins to port A of the input buffer macros,
and fans out to 279 loads and one inverter with 47 more, among them the 349 clock gates' enable logic and
the macro enables (both ports of the four banks, port A of the two buffer macros). The flow builds the net
as a planned tree (flow/stall_tree.tcl, before placement repair). The inverter sits beside the pin's
input buffer, and each polarity has a trunk of sg13g2_buf_16 along the channel's centre line (y 735.5 um),
one node every 300 um westwards from the pin, with none in the north-east corner. Each node drives the
next and a tree of its own over the loads nearest to it, at most 8 loads a buffer (sg13g2_buf_4 at the
leaves, sg13g2_buf_8 above). Repair may resize the branches but leaves the trunk and its nets alone.
The flow's stall report gives the slack at every enable after each stage. No timing exception applies
to the net, nor to the shot time or the table outputs.

The shot-interval loop
----------------------

The loop of Update and bypass has four stages, each a full cycle of 8.44 ns after uncertainty. The
macros' clock-to-output is 6.6 to 6.9 ns at slow, 6.93 to 6.98 ns with the late derate, which leaves
about 1.5 ns at S+1 for the wire and setup, or about 0.95 ns once the clocks' derates are counted too. So
nothing sits in front of the read-data register, the flow places that register at its macro pin, and the
bypass choice waits for the cell stage. The 20 x 14 product has the stage after the registered weight digits to
itself. The write-back at S+4 adds the share and saturates, and the macros' address and data setup is
negative, so the write itself is not critical. Because the loop is fixed by the shot interval, a miss
here can only be fixed by logic and placement, not by another stage.


Power grid
==========

The supply nets are VDD and VSS. The grid has four parts.

==================  =======================================================================
Part                Structure
==================  =======================================================================
Rails               Metal1, along every cell row
Straps              TopMetal1, vertical over the whole die, VDD and VSS alternating. They
                    are the block's supply pins and reach the rails through via stacks at
                    every crossing.
Stripes             Metal5, horizontal, over every macro and across the channel, tied to the
                    straps above them
Ring                Metal5 on the north and south sides, TopMetal1 on the east and west sides,
                    in the 20 um margin around the core
==================  =======================================================================

The macros' supplies are on Metal4. VDD! covers only the 47 um band along the macro's pin edge, VDDARRAY!
the rest of its height, and VSS! the full height. Every macro therefore gets at least one Metal5 VDD
stripe across the pin-edge band and more across the array, and VDD!, VDDARRAY! and the cells' VDD are one
net. The Metal5 stripes are 2.0 um wide at a pitch of 30.24 um (eight cell rows), which puts at least one
VDD stripe across every 47 um band. The TopMetal1 straps are 4.0 um wide at a pitch of 75.6 um. The
ring is 5 um per net with 2 um spacing and a 4.5 um offset from the core, 16.5 um in all, which fits the
20 um margin. Nothing is drawn on TopMetal2, which the chip uses for its own straps. The chip's
TopMetal2 straps reach the block through TopVia2 where they cross the block's TopMetal1 straps.

The block was estimated at 80 to 110 mW at typical, about 92 mA at 1.2 V, and sign-off measured 65.85 mW
on the bench's workload (release-3; release-2: 65.74 mW; release-1: 69.1 mW), and 68.67 mW with the spare
cells (release-4). Release 1.5 draws 58.54 mW (release-6), after the clock buffer sizes of Clock trees and
the scrub window of Scrub. The static IR-drop limit is 3% per rail (36 mV).
Fed at the crossings of chip TopMetal2 straps every 200 um, the block drops 0.50 mV (0.042%) on VDD and
0.51 mV (0.043%) on VSS (release-6; release-4: 0.65 and 0.87 mV), so most of the
budget is left for the chip's own grid, as the integration notes state.


Scan
====

Every flip-flop is a scan flip-flop. There are nine chains, stitched after global placement in placement
order.

=========  ========  =======================================================================
Chains     Clock     Contents
=========  ========  =======================================================================
0 to 7     clk       Every core flip-flop, 661 or 662 each (5,294 in all, release-6)
8          hclk      Every fabric flip-flop (the AHB-Lite slave and its synchronizers, 93)
=========  ========  =======================================================================

The eight core chains are balanced within 10%: the longest may hold at most 10% more flip-flops than the
shortest. The fabric domain is too small to balance against them, so it is one chain of its own. No chain
ends on the first stage of a synchronizer. scan_in[k] feeds chain k and scan_out[k] is its last
flip-flop. In the RTL scan_out is tied low, and the stitching connects it.

Test controls:

* scan_en opens every clock gate through its test enable and selects the scan inputs.
* scan_mode bypasses the core reset synchronizer, so rst_n resets the core directly.
* While scan_en is high every macro enable is held low, so the macros, which are not in the chains, keep
  their contents and draw no current during shift.

The shift mode runs both clocks at 40 ns (25 MHz), with scan_en = 1 and scan_mode = 1. A chain of 625
flip-flops loads in 25 us.


Physical design flow
====================

``flow/`` runs ORFS's synthesis and then stages of its own in OpenROAD, each reading the previous
stage's database and writing its own (``flow/Makefile``; settings in ``flow/settings.tcl``).

=============  ==================  ============================================================
Stage          Database            Steps
=============  ==================  ============================================================
synth          1_synth.odb         ORFS synthesis with the flow's ABC script
floorplan      2_1_floorplan.odb   outline, macros, pins, ties shared by up to eight pins
scan           2_2_scan.odb        scan flip-flops, scan enable
pdn            2_3_pdn.odb         power grid
place          3_1_place.odb       global placement
stitch         3_2_stitch.odb      nine chains in placement order
repair         3_3_repair.odb      spare cells, clock gates to the middle of their registers, port
                                   buffers, design-rule and setup repair, detailed placement,
                                   mirroring
cts            4_1_cts.odb         trees, fanout split, long-leaf split, SRAM clock pins,
                                   early-leaf buffers, design-rule, setup and hold repair,
                                   detailed placement, mirroring
grt            5_1_grt.odb         global route, repair on its parasitics, antenna diodes
route          5_2_route.odb       detailed route, antenna rounds
eco            6_1_eco.odb         up to three rounds on extracted parasitics: SRAM outputs, slew,
                                   design rules, setup, hold, then incremental routing; a
                                   last round that buffers slow gates on setup paths; fill
final          6_final.odb         fill, netlist, extraction at both corners, reports
gds            6_final.gds         the stream, written without time stamps
=============  ==================  ============================================================

**Flow targets.** Repair works to targets tighter than the Liberty's: 1.0 ns of slew, wires of at most
500 um and 20% margins on slew and capacitance. Every repairing stage prints the pins still over the
flow's slew, the Liberty's capacitance and the SDC's fanout limit on its own parasitics, in its log and
in ``<stage>_targets.rpt``: placement estimates up to the tree stage, global routes in the grt stage,
extraction in the ECO and final stages. The fanout count leaves out the nets of tie cells, as OpenSTA
leaves out constant pins.

Design-rule repair weighs each net on placement estimates that it makes again, so a routed net that
detours keeps a slew that only extraction shows. In release-3 segment 5's clock-gate enable was routed
over 787 um for a bounding box of 253 um and read 0.391 ns on the estimates and 1.148 ns extracted
(runs/spares-1.rst). Each ECO round therefore first finds every net with a pin over the flow's slew less
the 20% margin on the extracted parasitics and buffers its driver at the pin, as it does for SRAM outputs
over their load. A further round runs, up to three in all, while setup has less than 0.05 ns or a pin is
over its limit on the round's own extraction.

Setup repair in these rounds only sizes cells and swaps pins. Buffering there strung 52 buffers on one
path in route-13 and then stopped on a net that the incremental route could not build. Sizing cannot
speed a size-2 NAND or NOR gate that drives a long wire, since the kit has no larger one, and route-23
ended its rounds at -0.132 ns on two such paths into the factor register (runs/route-22.rst). If setup
still has less than 0.05 ns after the rounds, one more round takes the worst path to each endpoint under
that margin, buffers at its pin the logic gate that drives the largest routed load, if that is over 40 fF,
and then repairs, routes and extracts as the other rounds do.

**Metal-only ECOs.** ``flow/metal_eco.tcl`` changes a routed database by an edit script that wires spare
cells into the logic (``group_spare``, ``free_spares``, ``take_spare``, ``tapped_net``, ``join_chain``,
``insert_inverter_pair``), then routes only the nets that changed inside an incremental global route and
writes the database, DEF, netlist, SDC, the parasitics of both corners and the final stage's reports.
It stops if the edits add or remove a cell. Release 1.4 was such a change (``eco/clipped/edits.tcl`` on
release 1.3's ``6_final.odb``, at commit 6a679d6). Release 1.5 is the flow's own layout again, and
``make start`` now builds release 1.4 from 6a679d6 and checks it against release 1.4's sums, so that
``signoff/rhc.toml``'s ``[frozen]`` table can hold release 1.5 to release 1.4's ports, pins, pin order and
outline.

**Clock gates.** The tree builder moves each clock gate to the middle of the registers it clocks. In
release-2 that moved the segment table's gates by 280 to 364 um from where the placer had left them beside their enable
logic, after placement repair had buffered the nets into them for the old places. One scan-enable buffer
(sg13g2_buf_1) was then left driving eight pins of the segment table over 460 um: 0.776 ns of slew on
placement estimates (release-2's final placement), under the 0.8 ns at which repair acts, and 1.040 ns once extracted,
over the flow's 1.0 ns. Neither ECO round mended it: after the first round the stage counted the nine
pins over on the extraction, and the second round's design-rule repair found four other slew violations
and left that buffer as it was. Placement repair therefore first moves every clock gate to the middle
of its registers (up to 521 um in release-3) and legalizes, so that the enable and scan-enable buffers
are built for where the tree keeps the gates. This is also where the plan places them (Clock trees).

**Repeatability.** A rebuild from the same commit gives the same files: every stage's database, the
GDS and the hand-off views. Every OpenROAD step that writes a result runs on the eight threads that
``flow_threads`` sets in ``flow/settings.tcl``, whatever ``NUM_CORES`` says; ``NUM_CORES`` only sets
how many checks and sign-off jobs run side by side. ``optimize_mirroring`` was the one step that
differed between runs: it follows the session's earlier multithreaded work, so two runs of the tree
stage from one placement at one thread count mirrored 16,660 and 16,661 cells. It now runs on one thread
in a session of its own that reads only the database (about 3 s), and the stage takes over the
orientations it chose. The GDS is written again without time stamps, the SPEF with an empty date and
the SDC without one. runs/repeat-1.rst gives the comparisons, stage by stage and step by step.

Verification
============

The reference model takes the same register writes and shots as the block, in the order in which the
block applies them, and returns the corrected records. It keeps no scrub, clear engine or live sweep,
and it stores true write times. The self-checking testbench ``rhc_tb`` compares every output bit with
the model and ends each run with BENCH PASS or BENCH FAIL. It has these runs:

===============================  ======================================================================
Run                              Content
===============================  ======================================================================
``+test=workload``               One shot every four cycles with shot_out_ready high, then back to
                                 back. Prints FIGURE shot_interval_cycles (mean interval between
                                 output handshakes, at most 4) and FIGURE latency_cycles (largest
                                 latency of the paced shots and of shots that arrive one to three
                                 cycles behind a lone shot, at most 19). Its activity gives power.
``+test=backpressure +seed=1``   Random shot_out_ready and random arrivals (seeds 1, 2, 3). Then one
                                 saturating shot among 300 at half backpressure, with STATUS polled
                                 before and after the set
``+test=same_cell``              Back-to-back shots on one cell (the bypass)
``+test=lines``                  Lines of maximum-width and of 4 um shots along x, a covered area of
                                 16 x 16 um shots, a jump of more than 64 columns. The interval stays
                                 4 and latency at most 19.
``+test=aging``                  A cell left for more than 4,096 time units, then read, and words
                                 written before a recycle while every column's live flag ages out
``+test=centred``                A shot centred on a cell, and one with a zero fraction in one axis.
                                 Then STATUS.CLIPPED: stripes whose factor is above 65535 or below 0
                                 or whose dose saturates (by one, too), stripes with a dose_out of
                                 exactly 65535 that do not clip, clear by a stripe start written
                                 under a stall, a clipped shot held by a stall, a shot loading one
                                 edge before, at and after a STATUS access, and core resets with
                                 the flag set
``+test=ahb``                    Programming and every error response, then a read-back of the
                                 segment table with alternating all-ones and all-zeros segments
``+test=resets +seed=1``         Each reset alone and both together, in mid-traffic, at minimum
                                 length, from random start states, with an access in the first cycle
                                 after each reset ends, and core resets placed just before and just
                                 after the slave samples an access's acknowledge (seeds 1 and 2)
``+test=review``                 A scrub write meeting a window read, a stripe start while
                                 shot_out_ready is low, a fabric reset in mid-handshake, RUN cleared
                                 with buffered shots, updates that land on a word just read by the
                                 scrub, queued scrub writes, a core reset between a shot's commands
===============================  ======================================================================

The stall test under random backpressure also runs on the final netlist. Every STATUS read of every run
is compared with the flag that the bench tracks from the model's clipped shots; a read whose transfer
spans the edge of a set or a clear may return either value.

``tests/clipped_mutants/run.sh`` builds the bench on copies of the RTL with seven mutants of the
CLIPPED logic (never set, never cleared by a stripe start, kept through core reset, set on a dose_out of
65535, set without a shot, set under a stall, and a read that sees the set at its own edge) and fails
unless each one fails a run. ``tests/shot_stream/run.sh`` prints every delivered shot of every run on
this bench and on release 1.3's bench and model and fails on any difference before the CLIPPED tests.

The directed cases of the design review's rows 13 to 15 run outside the bench, with
``tests/review_cases/run.sh``. It builds the RTL with the reference model and its own testbench, which
programs the tables through the bus, sends each case's shots, compares every output with the model and
the listed shots with hand-computed doses, and ends with review_cases: PASS or FAIL. The same
testbench holds the cases written for the mutants that the bench leaves alive: bus reads of the whole
segment table with walking ones, walking zeros and distinct words, products in lane 2 within 8 of the
rounding carry, and scrolls whose recycle run wraps past ring column 63 and ends at column 49, with a
scrolling run long enough for the shot time to wrap. In all it runs 19 cases and about 7,100 shots
against the model in about 80 s.

``tests/stripe_starts/run.sh`` covers stripe starts without shots, the case of the design review's row
23, in the same way. In its first case the testbench deposits 40 shots on separate cells with TIME_STEP 5
and then writes 780 stripe starts with shot_out_ready held high and no shot between them, until the first
deposit is 4,095 units old and the last 3,900. It then sends the same 40 shots twice. Only the scrub in
the cycles after each stripe start has zeroed those words by then. Without it their 12-bit ages wrap to 0
to 4, below the age of every column's last recycle, so they would read as fresh energy. The other two
cases fill the first columns with energy and then write stripe starts while shot_out_ready is low,
raising it for exactly one or exactly two edges at a time, as a sequencer might that has no use for
shots. Shots over the cells written before the starts follow. Every corrected shot is compared with the
model. ``tests/stripe_starts/run.sh selftest`` also builds two copies of the RTL, one whose scrub window
opens on shots alone and one whose starts do not wait for the scrub, and passes only if the RTL passes
and each copy's shots differ from the model.

Every run also watches the bus at the ports. A write to STRIPE, a setup register or a table that is
answered OKAY although a shot was held (accepted and not yet delivered) across every clk edge of its
transfer fails the run.
