speed-1: release 1.5's layout at 8.00 ns
========================================

Release 1.6 must close the same function and footprint at 8.00 ns. Before changing anything we timed
release 1.5's routed database (run release-6) with sign-off's corners and derates and the functional SDC
at the new period: clk at 8.00 ns, the reset's bound at 8.00 ns and the fabric-to-core bound at two core
periods (16.0 ns). The port delays stay as the specification gives them. The run was
``signoff run signoff/rhc.toml --only timing -D layout=<release-6's results>`` from a clone of 8adfe9b with
only those three SDC lines changed, on 27 December (3 min 17 s). The path tables come from OpenSTA on the
same database, the slow extraction and the same SDC (its worst slack equals sign-off's to the picosecond).

Result
------

=========================  ========  ========  ========
Check (func)               slow      typ       fast
=========================  ========  ========  ========
setup, ns                  -0.606    +0.995    +1.908
hold, ns                   +0.097    +0.067    +0.032
output setup, ns           +1.681    +2.375    +2.764
recovery, ns               +2.854    +4.808    +5.907
=========================  ========  ========  ========

220 of 11,443 endpoints miss setup at slow, by 42.64 ns in all. The shift mode, hclk and the clock checks
pass as before (port skew 0.182 ns, clock slew 69.4 ps). Only the slow corner fails.

By class
--------

==============================================  ======  ==========  =====================================
Class                                           Worst   Endpoints   Worst path
==============================================  ======  ==========  =====================================
stall: shot_out_ready to gate enables and D     -0.606  92          2.1 to 3.1 ns of buffers on the net
stall: shot_out_ready to macro enables          -0.205  1           2.75 ns of buffers, MEN setup 0.41
read data: bank to cell_read_word               -0.467  20 of 84    6.93 access, 3 buffers 0.70 ns
read data: IB1 to the record register           -0.222  7 of 32     6.98 access, 2 buffers 0.42 ns
decode: record to base (scroll)                 -0.517  10          add, compare, mux: 42 cells
decode: current_class to the command            -0.437  14          index, 32:1 stamp read, subtract
decode: decode stage to recycle mask            -0.431  20          4.35 ns of buffers in 7.68
decode: sweep to live flags, record to stage    -0.188  13          fan-out buffers
lane: time_now to scrub_addr                    -0.393  9           2 ns of wire from decode to the lane
lane: product_class to bypass_word, B_DIN       -0.180  21          48 cells
factor: lookup to factor (ramp)                 -0.302  5           16 x 11 multiply-add
dose: factor to shot_out and STATUS.CLIPPED     -0.434  8           16 x 16 multiply as a ripple array
deposit and share, product and accumulate       +0.035  0           met, by 35 to 90 ps
output ports, hclk side                         +1.681  0           met
==============================================  ======  ==========  =====================================

Every failing class with its worst endpoint follows. Cells is the number of cells on the worst path, then
their delay, the part of it in buffers and inverters, and the part in the SRAM; Clocks gives the launch and
capture clock arrival with the derates (the capture clock early).

======================================================================  ======  ======  =====  =====  =====  =====  =========
Start and endpoint                                                      Worst   Fail    Cells  Cells  Bufs   SRAM   Clocks
                                                                        ns      / all          ns     ns     ns     ns
======================================================================  ======  ======  =====  =====  =====  =====  =========
shot_out_ready -> decode.time_now[*]/D                                  -0.606  11/12   24     3.68   2.89   0.00   2.13/1.81
inbuf.record.gen_group[*] -> decode.base[*]/D                           -0.517  10/10   42     7.59   1.82   0.00   2.06/1.76
lane.bank -> lane.cell_read_word/D                                      -0.467  20/84   4      7.63   0.70   6.93   2.08/1.87
shot_out_ready -> lane.scrub_word/GATE                                  -0.463  3/7     18     3.37   3.03   0.00   2.13/1.43
decode.current_class[*] -> decode.command.gen_group[*]/D                -0.437  14/21   42     7.62   3.17   0.00   2.05/1.83
correct.factor.gen_group[*] -> output.shot_out.gen_group[*]/D           -0.434  7/15    33     7.61   0.52   0.00   2.19/1.87
shot_out_ready -> decode.gen_column[*].stamp/GATE                       -0.431  9/15    10     3.22   2.67   0.00   2.13/1.46
decode.decode_stage.gen_group[*] -> decode.recycle_mask.gen_group[*]/D  -0.431  20/32   31     7.68   4.35   0.00   2.06/1.90
shot_out_ready -> decode.clear_active/D                                 -0.416  1/1     23     3.52   2.08   0.00   2.13/1.82
shot_out_ready -> decode.clear_addr[*]/D                                -0.415  4/6     23     3.51   2.08   0.00   2.13/1.82
shot_out_ready -> scrub_window.scrub_credit[*]/D                        -0.412  3/3     19     3.52   3.07   0.00   2.13/1.86
decode.time_now[*] -> lane.scrub_addr[*]/D                              -0.393  9/18    35     7.70   3.70   0.00   2.07/1.91
shot_out_ready -> lane.bypass_word/GATE                                 -0.354  4/6     18     3.20   3.07   0.00   2.13/1.45
shot_out_ready -> decode.command.gen_group[*]/GATE                      -0.337  5/7     13     3.17   2.89   0.00   2.13/1.36
correct.factor.gen_group[*] -> regs.clipped/D                           -0.325  1/1     41     7.49   0.79   0.00   2.19/1.96
shot_out_ready -> lane.scrub_addr[*]/D                                  -0.309  9/17    16     3.42   2.65   0.00   2.13/1.84
correct.lookup.gen_group[*] -> correct.factor.gen_group[*]/D            -0.302  5/8     43     7.50   1.11   0.00   2.05/1.85
shot_out_ready -> lane.scrub_word_stale/D                               -0.275  1/2     15     3.44   2.44   0.00   2.13/1.89
shot_out_ready -> decode.base[*]/D                                      -0.271  1/1     17     3.32   2.83   0.00   2.13/1.82
shot_out_ready -> lane.update_target/GATE                               -0.260  7/8     14     3.22   2.61   0.00   2.13/1.50
shot_out_ready -> decode.gen_column[*].live_flag/D                      -0.250  10/11   21     3.34   2.57   0.00   2.13/1.83
inbuf.ib1.macro -> inbuf.record.gen_group[*]/D                          -0.222  7/32    3      7.40   0.42   6.98   2.11/1.89
shot_out_ready -> lane.bank/A_MEN                                       -0.205  1/1     21     3.28   2.75   0.00   2.13/1.88
shot_out_ready -> lane.fetch_read/D                                     -0.192  1/1     22     3.36   2.95   0.00   2.13/1.91
inbuf.record.gen_group[*] -> decode.decode_stage.gen_group[*]/D         -0.188  2/11    40     7.44   1.69   0.00   2.06/1.86
decode.sweep_column[*] -> decode.gen_column[*].live_flag/D              -0.185  11/49   31     7.49   2.87   0.00   2.02/1.80
lane.product_class[*] -> lane.bypass_word/D                             -0.180  20/66   48     7.31   2.30   0.00   2.17/1.90
shot_out_ready -> lane.scrub_word_valid/D                               -0.180  2/3     22     3.26   2.83   0.00   2.13/1.80
shot_out_ready -> lane.fetch_bypass/D                                   -0.168  1/3     19     3.35   3.04   0.00   2.13/1.91
shot_out_ready -> weights.row.gen_group[*]/GATE                         -0.140  4/14    14     3.03   2.84   0.00   2.13/1.42
shot_out_ready -> decode.sweep_column[*]/D                              -0.140  3/4     22     3.24   2.56   0.00   2.13/1.83
shot_out_ready -> correct.sum.gen_group[*]/GATE                         -0.073  1/3     10     2.74   2.31   0.00   2.13/1.42
shot_out_ready -> lane.scrub_pending_addr[*]/D                          -0.053  10/32   20     3.14   2.59   0.00   2.13/1.82
shot_out_ready -> decode.cmd_valid/D                                    -0.030  1/1     13     3.15   2.73   0.00   2.13/1.83
lane.product_class[*] -> lane.bank/B_DIN[16]                            -0.019  1/2     46     8.52   1.90   0.00   2.17/2.01
shot_out_ready -> lane.cell_read_word/GATE                              -0.019  1/2     10     2.69   2.51   0.00   2.13/1.40
======================================================================  ======  ======  =====  =====  =====  =====  =========

What limits
-----------

The stall net. shot_out_ready is the advance of the whole pipeline, with 279 loads and one inverter (47
loads). In release 1.5 it reached them through 93 repair buffers laid as a chain: from the input buffer at
(2343, 726) four sg13g2_buf_16 ran west along the channel to x = 488, then the chain turned back east and
north to the inverter, which the placer had left at (411, 1211) in the north-west corner, and from there
further chains led back to the enables across the core. The paths spent 2.1 to 3.1 ns in buffers. The
specification's stall budget planned a tree along the channel's centre line; the layout had none. At
8.00 ns a gate enable has 8.00 - 4.0 - 0.26 = 3.74 ns from the pin, less its clock lead of 0.3 to 0.6 ns
and its setup, and a macro enable 3.74 ns less 0.97 ns of MEN setup.

The macro reads. The grid banks' read data reach their capture registers through three sg13g2_buf_4 (0.70
ns), since the placer pulled the registers towards the logic that they feed, up to 648 um from the pins. The
access itself takes 6.93 to 6.98 ns with the late derate, so the register must sit at the pin: with no wire,
8.00 + 1.87 - 0.26 - 0.35 (setup) - 2.08 - 6.93 leaves about +0.25 ns.

Logic depth. The scroll (record to base) adds the record, the origin and a constant and then compares the
result with base + 46, two carry chains in series. The command's column age indexes the stamps by a column
that the class first adjusts, so the class's carry and the select fan-out come before the 32:1 read and the
12-bit subtraction. The dose product and the ramp are multipliers that synthesis built as arrays: the worst
dose path runs through twelve XOR stages before its final carry.

The clock tree. The clock gates hang on the builder's macro tree and the free-running registers on the
register tree, which part at the clk pin. A path between two registers thus shares no clock buffer, and
clock reconvergence pessimism removal gives nothing back (0.000 ns on every path above): the 5 % derates on
about 2 ns of latency cost 0.2 ns on each path. The registers' own spread adds to that. Late-derated
arrivals at slow, from OpenSTA on the same database:

===========================================  ======  ======  ======  ======
Clock pins                                   Count   Mean    Min     Max
===========================================  ======  ======  ======  ======
registers                                    5,294   2.136   1.943   2.548
registers behind clock gates                 4,891   2.141   2.016   2.548
free-running registers                       403     2.065   1.943   2.240
behind a gate through three buffers          144     2.344   2.207   2.548
clock gates                                  349     1.589   1.312   1.710
===========================================  ======  ======  ======  ======

The late tail is the gated registers whose gate the builder gave a three-level tree (16 registers spread
widely, among them the PWL segment table), and the early side the free-running registers; 92 % of the
registers lie within 2.00 to 2.25 ns. Along the failing paths the launch is 0.15 to 0.43 ns later than the
capture, of which about 0.2 ns is the derate.

The plan
--------

============================================  ====================================  ============
Class                                         Fix                                   Estimate
============================================  ====================================  ============
stall                                         planned trunk along the channel       +1.0 ns
read data                                     capture registers at the macro pins   +0.5 ns
decode scroll                                 one sum against constants             +0.4 ns
decode command                                both stamp reads, class picks late    +0.6 ns
dose product, ramp, deposit, lane products    Booth multipliers in synthesis        trial
time_now to scrub, recycle mask, fan-outs     the flow's repair at 8.00 ns          trial
============================================  ====================================  ============

The estimates come from the path tables above: the stall trunk was tried on release-6's stitched database
(lane 0's macro enable driver reached 1.56 ns after the pin, against 2.7 ns of buffers in the layout); the
register move takes the read buffers out; the decode figures are the carry and select delays that the
restructured logic no longer has in series. Classes at risk: the stall paths to gates with a large clock
lead (the lead is not reduced), the SRAM reads (0.25 ns left after the move, so no other skew may be lost),
and the multipliers if Booth encoding does not shorten the paths after placement. The shot-interval loop
keeps its four stages and the latency its 19 cycles: every RTL change is a restructure within a cycle,
proved equal to release 1.5's module (tests/rtl_equivalence).
