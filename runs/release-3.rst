release-3: the make signoff of release 1.2 and the release run
===============================================================

make signoff
------------

``make signoff NUM_CORES=8`` in a clean clone of 90b3da1, with the lock's reference copy beside it, run once
without a restart in an empty environment (``env -i`` with PATH, PYTHON_EXE, a fresh HOME and
``STEP_DUMP`` set to a folder of its own), from 2026-12-26 14:54:31 to 17:33:46 UTC, status 0. A second
clean clone ran the flow through the views at the same time (run repeat-1, runs/repeat-1.rst), and the
two shared the machine's 15 cores, so the times here are longer than release-2's: the flow took 1 hour 41
minutes from synthesis to GDS, 1 hour 47 minutes with the views, and the whole run 2 hours 39 minutes.

Figures by stage (flow reports, slow corner unless named; hold is the worse of slow and fast; cells and
area from the databases, fill aside):

=====================  ========  ========  ========  ========  ===========
Stage                  WNS slow  TNS slow  Hold      Cells     Area (mm2)
=====================  ========  ========  ========  ========  ===========
Placement repair       -0.079    -0.32     n/a       39,835    0.699
Clock tree             -0.162    -1.38     +0.047    42,963    0.810
Global route           -0.112    -0.69     +0.055    43,475    0.819
ECO, two rounds        +0.109    0         +0.032
Final                  +0.092    0         +0.032    43,515    0.819
=====================  ========  ========  ========  ========  ===========

Placement repair moved the 349 clock gates to the middle of their registers (the farthest by 521 um)
and mirrored 15,240 cells on one thread; the tree stage split 173 long leaves with 182 copies of their
buffers, kept one for its parent's fanout, added 106 early-leaf buffers and mirrored 16,631 cells on one
thread. Global routing had no overflow. The ECO stage buffered six SRAM outputs (53.7 to 62.4 fF) in
its first round and none in its second, and rerouted 63 and 2 nets, no clock net among them.

Cells of the final layout by class: 32,207 flip-flops, clock gates and logic cells, 466 ties, 239 port
buffers, 6,935 design-rule buffers, 759 setup buffers, 2,016 clock tree buffers and 156 loads, 106
early-leaf buffers, 6 SRAM output buffers, 572 hold buffers and 53 antenna diodes: 43,515 placed cells,
0.819 mm2.

The flow's own targets, from each stage's ``<stage>_targets.rpt`` (pins over the flow's 1.0 ns slew,
the Liberty's capacitance and the SDC's fanout of 8, on the stage's own parasitics):

=================  ==========================================================================
Stage              Pins over
=================  ==========================================================================
Placement repair   none (placement estimates)
Clock tree         none (placement estimates)
Global route       7 over slew, up to 1.136 ns (global-route estimates)
Detailed route     none (placement estimates)
ECO                7 over slew (extraction)
Final              7 over slew (extraction): the two clock-gate enables of segment 5
                   (u_correct.gen_segment[5].u_segment.enable, driven by _44646_, an
                   sg13g2_nor2_2) at 1.148 and 1.146 ns and the driver's pin, and the net
                   of u_ahb.request_addr[9] at 1.004 to 1.012 ns
=================  ==========================================================================

The nine scan-enable pins of release-2 are gone: the net into the segment table's gates is now buffered
where the gates stay. The segment-5 enable is new: the nor2 sits beside its logic at (462.7, 306.2) um,
and the gates, which placement repair moved to the middle of their registers, ended at (573.4, 278.0)
and (649.7, 346.1) um after the tree builder moved them once more, about 100 um further. The repair and
tree stages' placement estimates and the global routes put none of the enable's pins over the target (global
route's seven, up to 1.136 ns, were on other nets, and the ECO mended all of them but the one on
request_addr[9]'s net), and the ECO's design-rule
repair, which found 30 and then 9 slew violations on its own estimates, left this net. These pins are within the
Liberty's limits that sign-off checks (electrical below).

Clock tree (``make -C flow integration``, extracted, from the port, no driving cell or derates):

=======  =====  ==========  =====  ========  ========  =========  ========
Corner   Clock  Sinks       Pins   Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
=======  =====  ==========  =====  ========  ========  =========  ========
slow     clk    registers   5,290  1.644     1.976     1.776      0.332
slow     clk    SRAMs       12     1.721     1.889     1.770      0.168
slow     hclk   registers   93     0.400     0.532     0.441      0.131
fast     clk    registers   5,290  0.746     0.895     0.803      0.149
fast     clk    SRAMs       12     0.786     0.855     0.807      0.069
fast     hclk   registers   93     0.193     0.263     0.209      0.070
=======  =====  ==========  =====  ========  ========  =========  ========

The SRAM clock pins arrive from 55 ps before to 113 ps after the registers' mean at slow, and from 17 ps
before to 52 ps after it at fast (specification: within 150 ps). The stall fan-out (the flow's stall
report on the final layout): shot_out_ready to the clock gates' enables +0.291 ns and to the macro
enables +0.458 ns at slow.

hclk's register skew (0.131 ns at slow; release-2 0.190, release-1 0.012) comes from the long-leaf split.
u_ahb.request_addr[2], [3], [4] and [6] sit at about (760 to 780, 425 to 436) um, 300 um and more north-east
of the rest of the domain, beside the logic they feed, and two leaves reached them and registers near
the rest. The tree stage split both and hung a copy of each leaf's buffer among the four
(clkleaf_176 on clkbuf_2_0_0_hclk's net, clkleaf_177 on clkbuf_2_3_0_hclk's), so both parents' nets now
reach about 430 um north. OpenSTA on the flow's slow extraction with the func SDC: the copies' registers
arrive 0.777 and 0.806 ns, the parents' other leaves 0.724 to 0.753 ns and the other two branches' leaves
0.668 to 0.684 ns. The early-leaf buffers delay only leaves that arrive early. Release-2 had the same
four registers and one such copy. This is the split working as built, not a defect of the stage, so the
tree is unchanged: hclk has no skew target, its port registers are within 0.090 ns of the mean against
0.6, and hold is met.

Project scripts, all passing::

    checksums: build/flow/stages.sha256 and views.sha256 (runs/repeat-1.rst)
    compare_builds selftest: PASS (a build against a copy with one view changed fails on that view)
    check-views, check-views-bad: SDC CHECK PASS rhc_func.sdc and rhc_shift.sdc; LEF CHECK PASS rhc.lef;
        LIBERTY CHECK PASS rhc_slow.lib at slow and rhc_fast.lib at fast within 0.010 ns; each bad view
        rejected
    integration, check-integration-bad: clocks.csv and density.csv; each bad input rejected
    check: FLOORPLAN CHECK PASSED on the placed layout (utilization 48.5%)
    check-final: FLOORPLAN CHECK PASSED on the final layout (utilization 52.1%; chains 0 to 7 of
        661 or 662 flops, chain 8 of 93, balanced within 0.2%)
    xcheck selftest: PASS (good run passes, run without resets fails)
    shift_check selftest: PASS (nine chains, 1024 bits each, 0 wrong; crossed chains fail)
    topmetal2_check selftest: PASS (0 TopMetal2 shapes; the bad case fails)

Sign-off (``signoff run signoff/rhc.toml -j 8 --record``), about 16:50 to 17:34 UTC::

    PASS  lock 3/3, design 14/14, size 2/2, structure 7/7, equiv 6/6, antenna 1/1, placement 3/3
    PASS  grid 7/7, parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12, crossings 8/8
    PASS  bench 16/16, constrained 19/19, clocks 16/16, exceptions 3/3, sdc 21/21, macros 7/7
    PASS  coverage 4/4, routing 6/6, power 4/4, gatesim 24/24, lvs 10/10, rtl 7/7, ir 2/2
    PASS  mutants 2/2, drc 3/3 (862 rules, 2,631 s), goals 3/3
    N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
    SIGNOFF PASS rhc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``, which is committed in b1e8833.

Slack by mode and corner (ns):

=====  ======  =======  =======  ========  =======  =========================================================
Mode   Corner  Setup    Hold     Recovery  Removal  Worst setup path
=====  ======  =======  =======  ========  =======  =========================================================
func   slow    +0.109   +0.162   +3.551    +0.532   lane 2's SRAM A_DOUT[2] to its read-word register
func   typ     +1.758   +0.091   +5.485    +0.287   shot_out_ready to the decode's clear_addr[8]
func   fast    +2.612   +0.032   +6.577    +0.164   shot_out_ready to lane 2's scrub_pending_addr[5]
shift  slow    +21.463  +0.162
shift  typ     +22.348  +0.091
shift  fast    +22.825  +0.032
=====  ======  =======  =======  ========  =======  =========================================================

The worst hold path is at fast, in both modes, from the decode's recycle-mask register bits[41] to the
scan input of column 40's live flag. On the stall fan-out, OpenSTA on sign-off's slow parasitics with
the func SDC gives +0.223 ns from shot_out_ready to the decode's clear_addr[8] and +0.468 ns into the
decode counters (time_now[11]); release-2 had +0.204 and +0.422.

Other figures: clock slew at typical 71.6 ps (limit 150); port skew 0.120 ns for clk and 0.090 ns for
hclk at slow; worst SRAM output 51.01 fF of 64 and worst SRAM input slew 0.521 ns of 0.595 at slow; power
65.85 mW on the workload at typical (17.98 mW in the clock network, 30.09 mW in the macros); IR drop
0.050% on VDD (0.605 mV) and 0.048% on VSS (0.578 mV); 43,515 placed cells, 0.819 mm2 of standard cells,
wire 2.958 m, 0 of 43,823 signal nets open; rtl 5,342 of 5,423 next states proved, 81 (the lanes'
product registers) on 64 random runs; mutants 26 of 30 and 20 of 20; coverage 370 of 370 lines and 206
of 207 branches; size 32,207 of 93,000.

Release run
-----------

``signoff run signoff/rhc.toml --release -j 8 -D layout=<release-3's results>`` from a clean clone of
b1e8833 (the design and flow of 90b3da1 and the ``runs/signoff.csv`` that release-3 wrote) with the
lock's reference copy beside it, in an empty environment, from 17:39:56 to 17:54:04 UTC (14 minutes)::

    PASS  lock 3/3, design 14/14, size 2/2, structure 7/7, placement 3/3, antenna 1/1, equiv 6/6
    PASS  crossings 8/8, parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12, bench 16/16
    PASS  constrained 19/19, clocks 16/16, exceptions 3/3, sdc 21/21, grid 7/7, routing 6/6
    PASS  power 4/4, coverage 4/4, macros 7/7, gatesim 24/24, drc 3/3 (590 KLayout rules), lvs 10/10
    PASS  rtl 7/7, ir 2/2, mutants 2/2, goals 3/3, record 17/17
    N/A   frozen (the configuration freezes nothing), rebuilt (no view listed), levels (no hardened
          block), faults (no [[fault]] listed)
    figures: synth_cells=32219 cell_area_um2=8.1896e+05 wire_length_um=2.9577e+06 power_mw=65.849
             period_ns=8.7 setup_slack_ns=0.1086 hold_slack_ns=0.032
    SIGNOFF PASS rhc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and ``"verdict": "PASS"``. The record check compared the
figures with ``runs/signoff.csv``; every figure equals the record. The make signoff's DRC ran 862 of the
deck's rules and the release run's 590; both found no marker.
