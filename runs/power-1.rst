power-1: where release 1.4's power goes, and the plan for release 1.5
=====================================================================

Release 1.4 was signed off at 68.672 mW on the bench's workload at the typical corner (run release-5,
1.20 V, 25 C, clk at 8.7 ns). Release 1.5 is a respin to bring that figure down. This record splits
release-5's figure by class, by unit and by macro, counts the macros' accesses on the RTL, and gives the
plan of fixes with their estimated gains.

Every figure below comes from release-5's sign-off folder (its ``report.json``, ``power/instances.tsv``
and the workload's activity) unless the text names another run. The what-ifs are **estimates** on
release-5's routed netlist and parasitics without re-timing. The macro figures rest on the kit's typical
Liberty model of RM_IHPSG13_2P_512x32_c2_bm_bist, so they are estimates too.

The workload
------------

Sign-off takes its activity from a run of the final netlist without cell delays (so glitch power is
left out) on ``+test=workload``, seed 1, 93,704.714 ns long. The workload sends 500 shots one every four
cycles, then 1,500 back to back, then 36 in latency pairs, with shot_out_ready high throughout. We
counted the same run on the RTL with ``tests/power/run.sh`` (below). Its cycles are:

==========================================  ========  =======
State                                       Cycles    Share
==========================================  ========  =======
clk cycles in the run                         10,771   100%
clear active (from the core reset)               529     4.9%
a shot in some stage                           8,391    77.9%
idle (no shot in any stage, no clear)          1,851    17.2%
stalled (shot_out_ready low)                       1     0.0%
record_valid                                   2,036    18.9%
cmd_valid                                      8,144    75.6%
lane 0 fetch, cell, term and product valid     8,144    75.6%
out_valid, shot_out_valid                      2,036    18.9%
shots delivered                                2,036
==========================================  ========  =======

So the block is busy for about four fifths of the run and delivers a shot every 5.29 cycles on
average. Of the idle cycles, 1,743 follow the clear while the bench programs the tables and setup, 54 are
the gaps of three cycles between the latency pairs, 53 come at the end and one is the first cycle.

By class
--------

From release-5's ``report.json``. Sign-off puts a cell in the clock class when one of its outputs
carries a clock, so the clock tree buffers and the clock gates are there.

===============  ========  =======
Class            mW        Share
===============  ========  =======
macro              30.088    43.8%
clock              20.276    29.5%
sequential          9.932    14.5%
combinational       8.376    12.2%
total              68.672     100%
===============  ========  =======

By kind, the total is 56.809 mW internal, 11.848 mW switching and 0.015 mW leakage. The workload's
energy is 6,434.9 nJ.

By unit
-------

``tests/power/split.tcl`` opens sign-off's power session (release-5's database, typical SPEF and the
workload's activity) and sums ``instances.tsv``'s power by kind of cell and by unit. Registers, clock
gates, macros and the hand-placed cells carry their unit in their names. Synthesized logic does not, so
each such cell is shared between the units whose registers, gates, macros or ports it feeds, in
proportion to the chance that a walk forward from the cell along its loads ends in each unit. That share
is a rule of ours, not a measurement.

============================================  ======  ========  =======
Cells                                         Count   mW        Share
============================================  ======  ========  =======
clkbuf_* (all sg13g2_buf_16)                   1,821    15.969    23.3%
delaybuf* (sg13g2_buf_16)                         90     1.969     2.9%
clock gates (sg13g2_slgcp_1)                     349     1.038     1.5%
clkload* (buf_16, buf_8 and inverters)           174     0.692     1.0%
clktrim_* (sg13g2_buf_4)                          81     0.472     0.7%
clkleaf_* (sg13g2_buf_16)                        174     0.136     0.2%
registers, clock pins and leakage              5,383     6.081     8.9%
registers, D                                             1.564     2.3%
registers, SCD and SCE                                   0.659     1.0%
registers, Q                                             1.133     1.6%
spare cells (104 of them flip-flops)             676     0.495     0.7%
logic of the units (table below)              26,941     3.939     5.7%
repair buffers                                 7,684     3.877     5.6%
hold buffers                                     627     0.445     0.6%
port buffers                                     239     0.114     0.2%
grid bank macros                                   4    26.281    38.3%
input buffer macros                                2     3.807     5.5%
total                                                   68.672     100%
============================================  ======  ========  =======

The first six rows make up sign-off's clock class, the registers and the spare cells its sequential
class, and the logic and the three kinds of buffer its combinational class. The registers' rows come
from a what-if in the same session. It sets the rate of every register's D pins to zero with their duty
kept and sums the 5,383 registers again, then does the same for SCD and SCE, then for Q::

    REGISTERS 5383 as signed off: internal 8.7872 switching 0.6464 leakage 0.0038 total 9.4374 mW
    REGISTERS 5383 D still: internal 7.2230 switching 0.6464 leakage 0.0038 total 7.8732 mW
    REGISTERS 5383 and SCD, SCE still: internal 6.5636 switching 0.6464 leakage 0.0038 total 7.2138 mW
    REGISTERS 5383 and Q still: internal 6.0771 switching 0.0000 leakage 0.0038 total 6.0809 mW

Two thirds of the register power is thus the clock pins. Note that SCD toggles in functional mode as well,
since it follows the previous register's Q on the chain.

Registers and logic of each unit (the clock tree and the macros are in the table above):

===============================================  =========  =========  ======  =======
Unit                                             Registers  Registers  Logic   Total
                                                            (mW)       (mW)    (mW)
===============================================  =========  =========  ======  =======
lane 0                                                 285      1.144   0.418    1.563
lane 1                                                 284      1.131   0.419    1.550
lane 2                                                 295      1.224   0.440    1.664
lane 3                                                 285      1.145   0.421    1.566
weights (table and row broadcast)                    1,120      1.515   0.235    1.750
correction                                           1,159      0.218   0.132    0.351
decode (deposit, command stream, stamps, clear)      1,348      2.089   1.658    3.747
input buffer                                            90      0.239   0.021    0.261
register block                                          57      0.010   0.006    0.016
AHB slave and crossings                                131      0.385   0.010    0.395
output                                                 329      0.336   0.175    0.511
spare cells used by the ECO                              0      0.000   0.004    0.004
total                                                5,383      9.437   3.939   13.376
===============================================  =========  =========  ======  =======

Macros
------

The kit's Liberty (``power/macro0.lib`` in release-5's sign-off folder, typical, 1.20 V) puts the
macro's energy on the rising edge of each port's clock pin, by the state of that port's MEN, WEN and REN.
We read these values for A_CLK, and B_CLK has the same:

==========================  =============
State at the clock edge     Energy (pJ)
==========================  =============
MEN, REN (read)                   36.0099
MEN, WEN (write)                  42.3165
MEN, WEN, REN                     47.6101
not MEN, REN                       0.3230
not MEN, WEN                       0.5389
not MEN, WEN, REN                  1.2182
==========================  =============

The other input pins add at most 0.12 pJ per transition, the data pins being the largest (0.05 to 0.12
pJ), and leakage is 318.9 nW per macro. Port A's WEN is tied low and REN high, so an idle port A still
costs 0.323 pJ a cycle. Port B's REN is the inverse of WEN.

Power from ``instances.tsv`` and the accesses counted on release 1.4's RTL (6a679d6) with
``tests/power/run.sh``. The last column is the counts times the energies above, over 93,704.714 ns:

==========================  ========  =======  =======  ========  ======  ==========
Instance                    Sign-off  A reads  B reads  B writes  Both    From counts
                            (mW)                                          (mW)
==========================  ========  =======  =======  ========  ======  ==========
gen_lane[0].u_lane.u_bank      6.548    7,335    8,110     2,660   7,335       7.148
gen_lane[1].u_lane.u_bank      6.549    7,336    8,096     2,674   7,336       7.150
gen_lane[2].u_lane.u_bank      6.596    7,456    8,076     2,694   7,456       7.197
gen_lane[3].u_lane.u_bank      6.589    7,453    8,068     2,702   7,453       7.196
u_inbuf.u_ib0                  1.908    2,036        0     2,036     177       1.782
u_inbuf.u_ib1                  1.899    2,036        0     2,036     177       1.782
total                         30.088                                          32.256
==========================  ========  =======  =======  ========  ======  ==========

Bit toggles on the pins, counted between clk edges, and the enables' toggles:

==========================  ======  ======  ======  =======  ======  =====  =====
Instance                    A_ADDR  A_DOUT  B_ADDR  B_DIN    B_DOUT  A_MEN  B_MEN
==========================  ======  ======  ======  =======  ======  =====  =====
gen_lane[0].u_lane.u_bank   22,569  74,190  30,882   44,718  64,552    622      1
gen_lane[1].u_lane.u_bank   22,301  74,802  30,698   44,982  65,110    620      1
gen_lane[2].u_lane.u_bank   22,682  75,346  31,045   45,668  64,786    614      1
gen_lane[3].u_lane.u_bank   22,414  75,571  31,135   45,714  64,794    614      1
u_inbuf.u_ib0                4,060  31,821   4,060  132,765       0  4,072  2,698
u_inbuf.u_ib1                4,060  21,678   4,060  124,747       0  4,072  2,698
==========================  ======  ======  ======  =======  ======  =====  =====

These counts agree with sign-off's gate-level activity on the same pins: A_MEN of bank 0 toggles 622 times
and is high for 7,335 cycles in both, its B_WEN is high for 2,660 cycles, A_ADDR toggles 22,569 times in
both and B_ADDR 30,882 against 30,890. The grid banks' B_MEN is high in 10,770 of 10,771 cycles, so port B
is busy in every cycle. The input buffer's B_DIN toggles most because the bench drives random data on
shot_in_data between shots, and these toggles (about 0.1 mW at the data pins' energy) are why sign-off
puts the input buffer macros above their counts.

The counts give each grid bank 7.15 mW where sign-off reports 6.55 mW. OpenSTA weighs the clock pin's
states by the duties of MEN, WEN and REN as if they were independent. Since B_REN is the inverse of B_WEN,
a bank's B reads (75% of its cycles) are weighted 0.75 x 0.75, and part of them lands in the read-and-write
state. Sign-off's macro figures are therefore about 8% low for the grid banks and will move by less than
the counts say.

Accesses per shot against what the function needs, on release 1.4's RTL and on the RTL of b9c6031,
which adds the scrub window (below):

===================================  ==============================  ========  ========  ============  ========
Access                               The function needs              1.4       Per shot  b9c6031       Per shot
===================================  ==============================  ========  ========  ============  ========
grid window reads, port A            16 per shot (32,576)              29,580     14.53        29,580     14.53
class-0 write-backs, port B          one per bank and in-grid shot      7,486      3.68         7,486      3.68
clear writes, port B                 512 per bank after a reset         2,116                   2,116
scrub reads, port B                  the difference                    32,350     15.89        24,092     11.83
scrub writes, port B                                                    1,128      0.55         1,075      0.53
input buffer writes (each macro)     one per shot                       2,036      1            2,036      1
input buffer reads (each macro)      one per shot                       2,036      1            2,036      1
===================================  ==============================  ========  ========  ============  ========

The window reads fall short of 16 per shot because cells outside the grid are not read and a read that
meets the write-back of its address takes the bypass. The clear's 529 writes per bank are its 512, ten
writes of address 0 while the core reset is held (the reset sets clear_active and advance is high) and
seven from the simulator's power-up state. In release 1.4 the scrub reads about as many words as the
window, and at 36 pJ each these 32,350 reads cost 12.4 mW of the grid banks' 28.7 mW by the counts.

Plan for release 1.5
--------------------

==========================================  ==============  ================================================
Fix                                         Gain (mW)       Made by
==========================================  ==============  ================================================
(a) clkbuf_* as sg13g2_buf_4                9.686           clock what-if on release-5 (estimate)
(a) clkbuf_* as sg13g2_buf_2                11.135          clock what-if on release-5 (estimate)
(b) scrub window                            2.783           scrub what-if on release-5 (estimate)
(b) scrub window                            3.17            counts of tests/power/run.sh (estimate)
==========================================  ==============  ================================================

The two fixes touch different cells, so with buf_4 they would give about 56 mW if they add. They were not
run together.

**(a) Clock tree.** The flow's clock tree stage gave the builder a root buffer of sg13g2_buf_16 and a
list of buf_4, buf_8 and buf_16, with no tree or sink-clustering buffer named. It used buf_16 for all
1,821 clkbuf_* cells, and 1,479 of them sit below the 349 clock gates. Below each gate one buf_16 drives
two or four more:

==========================  =====  ===================  ==========
buf_16 below the gate       Gates  Registers per gate   Registers
==========================  =====  ===================  ==========
1, then 2                     164  2 to 14                  1,932
1, then 4                     154  15 or 16                 2,463
1, then 2, then 4              31  16                         496
==========================  =====  ===================  ==========

So 4,891 gated registers have 1,479 buf_16 ahead of them, about one for every three registers, and each
toggles whenever its gate is open. A what-if on release-5's database, in sign-off's power session,
replaced the clkbuf_* cells and reported power again::

    foreach inst [get_cells clkbuf_*] {
      if {[get_property $inst ref_name] eq "sg13g2_buf_16"} { replace_cell $inst sg13g2_buf_4; incr n }
    }

It swapped 1,821 cells each time. The session defines no clock, so report_power puts the tree in its
combinational group, which is sign-off's clock and combinational classes together (8.376 + 20.276 =
28.652 mW):

================  =========  ===========  =============  =======  =========
clkbuf_* as       Total      Sequential   Combinational  Macro    Gain
================  =========  ===========  =============  =======  =========
buf_16 (as is)      68.671       9.932         28.652     30.088
buf_4               58.985       9.890         19.008     30.088    9.686
buf_2               57.536       9.845         17.603     30.088   11.135
================  =========  ===========  =============  =======  =========

These are estimates. The parasitics stay those of the buf_16 tree, nothing was re-timed, and the smaller
buffers' slew, insertion delay and skew, and the gates' lead over their registers in the stall budget,
were not checked. The fix is to size the clock buffers to their loads, then time the tree again. The 90
delaybuf cells (1.969 mW) are buf_16 on the ungated tree as well and were not in the what-if.

**(b) Scrub window.** Release 1.4's scrub reads a word through port B in every advance cycle that the
clear, updates and scrub writes leave free, whether a shot is in the pipeline or not. 8,264 of its 32,350
reads come with no step of T in the last four advance edges, 7,390 of them in the 1,851 idle cycles. The
scrub window of b9c6031 adds scrub_enable from rhc_decode to the lanes (26b26b2 later moved the counter
into a module of its own, rhc_scrub_window, with the same cycles), which lets the scrub read only in
the four advance edges after each step of T. Counted on the RTL, the grid banks' port B reads fall from
32,350 to 24,092 and their scrub writes from 1,128 to 1,075. At 36.010 pJ a read, less the 0.323 pJ that
an idle port still costs, the 8,258 reads are 294.7 nJ, or 3.145 mW over the workload's 93,704.714 ns.
The writes add 0.024 mW, so the counts give 3.17 mW. The gain is about 143 pJ for each idle cycle of the
four banks, so it follows the workload's idle share. Most of it here is the 1,743 idle cycles before the
first shot, and a writer that sends shots without pause would gain little.

Sign-off's method gives less, for the reason in Macros. A second what-if in release-5's session set the
four grid banks' B_MEN to b9c6031's counts (duty 0.807, 74 to 78 toggles) with
``sta::set_power_pin_activity`` and reported power again. The macro group fell from 30.088 to 27.304 mW
and the total from 68.671 to 65.888 mW, a gain of 2.783 mW. The pins' other activity was left as it was.

The window keeps the Scrub section's age bound. Each step of T opens four advance edges, and an update
takes at most one of them in a bank, so the scrub still gets at least three port B slots for every step
of at most 5 units. A sweep of 512 words therefore still spans at most about 1,710 units.

``tests/power/run.sh check`` fails when a grid bank's port B is enabled in a cycle in which the clear is
not active, T did not step in the last four advance edges and no update or scrub write is due. It watches
T at ``time_now``, not the RTL's scrub_enable. On release 1.4's RTL, the bad input, it fails, and on
b9c6031's RTL it passes (``tests/power/run.sh selftest``, with the output folder's path shortened)::

    POWER outside rhc_tb.dut.gen_lane[2].u_lane.u_power_bank cycle 531 at 4615.350 ns: port B read, no step of T in the last 4 advance edges
    power check: FAIL on .../release/rtl, 8264 grid port B accesses outside the clear, the scrub window and due writes
    power check: PASS on .../rtl, every grid port B access in the clear, the scrub window or a due write
    power selftest: PASS, the check fails on release 6a679d6 and passes on rtl/

With the monitors bound in, all twelve of the bench's runs in ``design.json`` passed on b9c6031's RTL
(Verilator, seed 1), aging and backpressure among them, and the check found no access outside in any.

**(c) Judged and not taken.**

=====================================  ==================================  ====================================
Candidate                              Figure                              Why not
=====================================  ==================================  ====================================
operand isolation of the lane          lane logic 0.42 mW a lane, 1.70     The multiplier's operands come from
multipliers                            mW for four, with the weight        u_term, which is loaded only when
                                       select and the age                  the cell stage holds a shot. They
                                                                           already hold still otherwise.
a second read of a cell that the       1,339 of 29,580 port A reads        At most 0.51 mW, for an address
pipeline holds                         repeat an address of the bank's     compare on every read and a hazard
                                       last four reads                     against the class-0 write-back.
spare flip-flops                       0.495 mW for all 676 spare cells,   They are the reserve for metal-only
                                       nearly all in the 104 flip-flops    ECOs, and must be clocked to be of
                                       on ungated clock leaves             use.
downsizing repair buffers              3.877 mW for 7,684 buffers. 4,424   At most part of 0.90 mW, and every
                                       are buf_1 already (1.530 mW). The   change opens slew and timing again.
                                       other 3,260 have 0.901 mW internal
                                       and 1.444 mW switching power
=====================================  ==================================  ====================================

How the figures were made
-------------------------

``tests/power/run.sh [check|selftest] [RTL_FOLDER]`` builds the locked bench and model with the RTL
folder's files as signoff does (Verilator, ``--x-initial unique``, timescale 1ns/1ps, top rhc_tb) and adds
``tests/power/monitors.sv``, whose ``bind`` statements put counters into every rhc_sram, every rhc_lane
and rhc. It runs ``+test=workload`` with ``+verilator+seed+1`` and ``+period_ns=8.7`` and prints the
table from the counts that the monitors print at the end. Neither the bench, the model nor the RTL is
changed. Release 1.4's RTL was taken with ``git archive 6a679d6 rtl``. A build and run takes about two
and a half minutes on four threads.

``RESULTS=<release-5's build/signoff/full> openroad -exit tests/power/split.tcl`` gave the unit table,
the register what-if and the trees below the gates in 77 seconds. Its report_power before any change
reads 68.671 mW, as does the clock what-if's.

Not checked
-----------

* No clock tree was built with smaller buffers, and neither what-if was timed or checked for slew.
* The scrub window's gain was counted on the RTL. No netlist with the window was simulated, and no
  sign-off of it was run.
* Only the workload was measured for power. Its shots walk slowly along x at random rows over the whole
  grid height. On the bench's lines run, 1,828 of 11,593 port A reads (15.8%) were repeats, at most about
  1.1 mW there, so (c)'s judgement of a second read should be made again once the writer's shot order is
  known.
* The split of synthesized logic between units is a rule, as said above.
