release-2: the make signoff of release 1.1 and the release run
==============================================================

make signoff
------------

``make signoff NUM_CORES=8`` in a clean clone of 44c25fd, with the lock's reference copy beside it, run once
without a restart in an empty environment (``env -i`` with PATH, PYTHON_EXE and a fresh HOME), started
2026-12-26 10:25 UTC. The flow took 1 hour 20 minutes from synthesis to GDS and 1 hour 25 minutes with the
views. (A first start of the same run on a78d6b1, before the grouped early-leaf buffers and the SRAM output
buffers, was stopped in global route; runs/route-9.rst.)

Figures by stage (flow reports, slow corner unless named; hold is the worse of slow and fast):

=====================  ========  ========  ========  ========  ===========
Stage                  WNS slow  TNS slow  Hold      Cells     Area (mm2)
=====================  ========  ========  ========  ========  ===========
Placement repair       -0.135    -3.3      n/a       39,783    0.697
Clock tree             -0.129    -0.71     +0.048    42,900    0.808
Global route           -0.064    -0.26     +0.052    43,438    0.818
Routed, extracted      +0.073    0         +0.027
ECO, two rounds        +0.128    0         +0.047
Final                  +0.064    0         +0.047    43,470    0.818
=====================  ========  ========  ========  ========  ===========

The tree stage split 168 long leaves with 178 copies of their buffers, kept one for its parent's fanout,
and added 62 early-leaf buffers. Global routing had no overflow. The ECO stage buffered eight SRAM
outputs (51.4 to 60.8 fF) in its first round and one (55.9 fF) in its second, and rerouted 89 and 6 nets,
no clock net among them. After the first round nine pins stayed over the flow's own slew target of
1.0 ns, all on the segment table's scan enable behind one fanout buffer, and the second round left them
(1.040 ns at slow on the final layout); the Liberty's and the SDC's limits hold them (electrical below).

Cells of the final layout by class (``flow`` databases, fill aside): 32,207 flip-flops, clock gates and
logic cells, 466 ties, 239 port buffers, 6,943 design-rule buffers, 761 setup buffers, 2,005 clock tree
buffers and 157 loads, 62 early-leaf buffers, 9 SRAM output buffers, 578 hold buffers and 43 antenna
diodes: 43,470 placed cells, 0.818 mm2.

Clock tree (``make -C flow integration``, extracted, from the port, no driving cell or derates):

=======  =====  ==========  =====  ========  ========  =========  ========
Corner   Clock  Sinks       Pins   Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
=======  =====  ==========  =====  ========  ========  =========  ========
slow     clk    registers   5,290  1.661     2.002     1.781      0.341
slow     clk    SRAMs       12     1.725     1.877     1.791      0.152
slow     hclk   registers   93     0.394     0.583     0.430      0.190
fast     clk    registers   5,290  0.750     0.950     0.804      0.200
fast     clk    SRAMs       12     0.775     0.841     0.812      0.066
fast     hclk   registers   93     0.188     0.301     0.206      0.113
=======  =====  ==========  =====  ========  ========  =========  ========

The SRAM clock pins arrive from 56 ps before to 96 ps after the registers' mean at slow, and from 29 ps
before to 37 ps after it at fast (specification: within 150 ps). The stall fan-out (the flow's stall
report on the final layout): shot_out_ready to the clock gates' enables +0.228 ns and to the macro
enables +0.517 ns at slow.

Project scripts, all passing::

    check-views, check-views-bad: SDC CHECK PASS rhc_func.sdc and rhc_shift.sdc; LEF CHECK PASS rhc.lef;
        LIBERTY CHECK PASS rhc_slow.lib at slow and rhc_fast.lib at fast within 0.010 ns; each bad view
        rejected (derates move the models by up to 0.260 / 0.199 ns at slow, 0.116 / 0.086 ns at fast)
    integration, check-integration-bad: clocks.csv and density.csv; each bad input rejected
    check: FLOORPLAN CHECK PASSED on the placed layout (utilization 48.4%)
    check-final: FLOORPLAN CHECK PASSED on the final layout (utilization 52.1%; chains 0 to 7 of
        661 or 662 flops, chain 8 of 93, balanced within 0.2%)
    xcheck selftest: PASS (964 control and 672 idle checks, all outputs known; fails without resets)
    shift_check selftest: PASS (nine chains, 1024 bits each, 0 wrong; crossed chains fail)
    topmetal2_check selftest: PASS (0 TopMetal2 shapes; the bad case fails)

Sign-off (``signoff run signoff/rhc.toml -j 8 --record``), from 11:58 to 12:43 UTC::

    PASS  lock 3/3, design 14/14, size 2/2, structure 7/7, equiv 6/6, grid 7/7, antenna 1/1
    PASS  placement 3/3, parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12, crossings 8/8
    PASS  macros 7/7, bench 16/16, coverage 4/4, routing 6/6, power 4/4, constrained 19/19
    PASS  clocks 16/16, sdc 21/21, exceptions 3/3, rtl 7/7, gatesim 24/24, ir 2/2, lvs 10/10
    PASS  mutants 2/2, drc 3/3 (2,688 s), goals 3/3
    N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
    SIGNOFF PASS rhc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole ``make signoff`` took 2 hours 18 minutes and ended with status 0. ``--record`` wrote
``runs/signoff.csv``, which is committed in 3e302fb.

Slack by mode and corner (ns):

=====  ======  =======  =======  ========  =======  =========================================================
Mode   Corner  Setup    Hold     Recovery  Removal  Worst setup path
=====  ======  =======  =======  ========  =======  =========================================================
func   slow    +0.128   +0.206   +3.823    +0.601   lane 2's SRAM A_DOUT[2] to its read-word register
func   typ     +1.734   +0.113   +5.648    +0.335   shot_out_ready to lane 2's scrub_pending_addr[5]
func   fast    +2.604   +0.047   +6.683    +0.194   shot_out_ready to lane 2's scrub_pending_addr[5]
shift  slow    +21.362  +0.206
shift  typ     +22.287  +0.113
shift  fast    +22.746  +0.050
=====  ======  =======  =======  ========  =======  =========================================================

The worst hold path is at fast in func, from the decode's energy register to lane 3's SRAM B_DIN[0]. On
the stall fan-out, OpenSTA on sign-off's slow parasitics with the func SDC gives +0.204 ns from
shot_out_ready to lane 2's scrub_pending_addr[5] and +0.422 ns into the decode counters (time_now[11]);
release-1 had +0.047 ns into time_now[5].

Other figures: clock slew at typical 58.4 ps (limit 150); port skew 0.110 ns for clk and 0.153 ns for
hclk at slow; worst SRAM output 51.25 fF of 64 and worst SRAM input slew 0.509 ns of 0.595 at slow; power
65.74 mW on the workload at typical (17.86 mW in the clock network, 30.09 mW in the macros); IR drop
0.058% on VSS (0.697 mV) and 0.046% on VDD (0.548 mV); 43,470 placed cells, 0.818 mm2 of standard cells,
wire 2.978 m; rtl 5,342 of 5,423 next states proved, 81 (the lanes' product registers) on 64 random runs;
mutants 26 of 30 and 20 of 20; coverage 370 of 370 lines and 206 of 207 branches.

Release run
-----------

``signoff run signoff/rhc.toml --release -j 8 -D layout=<release-2's results>`` from a clean clone of
3e302fb (the design of 44c25fd and the ``runs/signoff.csv`` that release-2 wrote) with the lock's
reference copy beside it, in an empty environment, from 12:52 to 13:09 UTC (16 minutes)::

    PASS  lock 3/3, design 14/14, size 2/2, structure 7/7, crossings 8/8, placement 3/3, equiv 6/6
    PASS  parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12, grid 7/7, bench 16/16
    PASS  antenna 1/1, macros 7/7, constrained 19/19, clocks 16/16, exceptions 3/3, sdc 21/21
    PASS  routing 6/6, coverage 4/4, power 4/4, gatesim 24/24, lvs 10/10, ir 2/2, rtl 7/7
    PASS  drc 3/3 (590 KLayout rules), mutants 2/2, goals 3/3, record 17/17
    N/A   frozen (the configuration freezes nothing), rebuilt (no view listed), levels (no hardened
          block), faults (no [[fault]] listed)
    figures: synth_cells=32219 cell_area_um2=8.1801e+05 wire_length_um=2.9784e+06 power_mw=65.735
             period_ns=8.7 setup_slack_ns=0.12814 hold_slack_ns=0.046793
    SIGNOFF PASS rhc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and ``"verdict": "PASS"``. The record check compared 15 figures
with ``runs/signoff.csv``, all within 2% (the slacks within 2% of the period); every figure equals the
record (the cell area is 818,014.98 um2 against 818,015 recorded; the report prints it as 8.1801e+05). The make signoff's DRC ran 862 of the
deck's rules and the release run's 590; both found no marker.
