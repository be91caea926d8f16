release-4: the make signoff of release 1.3 and the release run
===============================================================

make signoff
------------

``make signoff NUM_CORES=8`` in a clean clone of c5d07d4, with the lock's reference copy beside it, run once
without a restart in an empty environment (``env -i`` with PATH, PYTHON_EXE, a fresh HOME and
``STEP_DUMP`` set to a folder of its own), from 2026-12-26 20:44:33 to 23:13:40 UTC (2 hours 29 minutes), status 0. A second
clean clone ran the flow through the views at the same time (run repeat-2, runs/repeat-2.rst), and the two
shared the machine's 15 cores. The flow took about 1 hour 32 minutes from synthesis to the views.

Figures by stage (flow reports, slow corner unless named; hold is the worse of slow and fast; cells and
area from the databases, fill aside, spare cells included):

=====================  ========  ========  ========  ========  ===========
Stage                  WNS slow  TNS slow  Hold      Cells     Area (mm2)
=====================  ========  ========  ========  ========  ===========
Placement repair       -0.010    -0.04     n/a       40,463    0.709
Clock tree             0.000     0         +0.044    43,605    0.823
Global route           -0.049    -0.34     +0.052    44,223    0.834
ECO, one round         +0.166    0         +0.031
Final                  +0.114    0         +0.031    44,269    0.834
=====================  ========  ========  ========  ========  ===========

Placement repair placed 52 spare groups (676 cells, 2 groups on hclk), moved the 349 clock gates to the
middle of their registers (the farthest by 590 um) and mirrored 15,110 cells on one thread; the tree
stage split 169 long leaves with 174 copies of their buffers, added 81 early-leaf buffers and mirrored
16,565 cells on one thread. Global routing had no overflow. The ECO stage's one round buffered nine SRAM
outputs (51.4 to 68.8 fF) and 23 drivers whose nets were over 0.8 ns of slew on the routed extraction
(up to 1.087 ns, _48642_/Y), and rerouted 72 nets, no clock net among them. After the round no pin was
over a limit and setup had +0.166 ns, so no second round ran.

Cells of the final layout by class: 32,207 flip-flops, clock gates and logic cells, 466 ties, 239 port
buffers, 6,913 design-rule buffers, 739 setup buffers, 2,085 clock tree buffers and 174 loads, 81
early-leaf buffers, 9 SRAM output buffers, 23 ECO slew buffers, 627 hold buffers, 30 antenna diodes and
676 spare cells: 44,269 placed cells (43,593 without the spares), 0.834 mm2 (0.822 mm2 without the
spares' 11,888 um2).

The flow's own targets (``<stage>_targets.rpt``: pins over the flow's 1.0 ns slew, the Liberty's
capacitance and the SDC's fanout of 8, on each stage's own parasitics) list none at any stage, from
placement repair to the final layout.

Spare cells (floorplan check on the final layout): 52 whole groups, 104 sg13g2_inv_2, 52 each of
sg13g2_buf_2, sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_mux2_1 and sg13g2_xor2_1, 104
sg13g2_sdfrbpq_1 and 156 sg13g2_tielo; 11,888 um2, 1.42% of the final standard-cell area (1.68% of the
placed area). Inputs tied by their own group, outputs open, fixed, ``dont_touch``; flip-flops on clk
(100) and hclk (4). Every functional cell within 150 um of a whole group, the worst 138.7 um (wire11995)
on the final layout and 135.6 um (wire5599) on the placed one.

Clock tree (``make -C flow integration``, extracted, from the port, no driving cell or derates; the
spare flip-flops counted apart by ``flow/clock_report.tcl`` of a later commit, run on release-4's final
database, since the run's own report counted them with the registers):

=======  =====  ==========  =====  ========  ========  =========  ========
Corner   Clock  Sinks       Pins   Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
=======  =====  ==========  =====  ========  ========  =========  ========
slow     clk    registers   5,290  1.653     2.008     1.796      0.354
slow     clk    SRAMs       12     1.688     1.954     1.845      0.266
slow     clk    spares      100    1.653     1.919     1.728      0.266
slow     hclk   registers   93     0.408     0.504     0.464      0.095
slow     hclk   spares      4      0.480     0.567     0.529      0.087
fast     clk    registers   5,290  0.743     0.918     0.810      0.175
fast     clk    SRAMs       12     0.764     0.919     0.841      0.155
fast     clk    spares      100    0.741     0.897     0.780      0.156
fast     hclk   registers   93     0.195     0.247     0.220      0.052
fast     hclk   spares      4      0.229     0.299     0.265      0.070
=======  =====  ==========  =====  ========  ========  =========  ========

The run's own ``clocks.csv`` (spares among the registers) gives clk's registers 5,390 pins, 0.355 ns of
skew at slow and 0.177 ns at fast, and hclk's 97 pins, 0.159 and 0.104 ns.

The SRAM clock pins arrive from 108 ps before to 158 ps after the registers' mean at slow, and from 46 ps
before to 109 ps after it at fast. The input buffer macros are the late ones: the flow's own report on
the final layout (with the SDC's derates) puts IB0 and IB1 at +0.176 and +0.171 ns and the four banks at
-0.104 to +0.102 ns. The tree stage had hung IB0 and IB1 on leaves 73 and 128 um away whose registers
arrived +0.019 and +0.018 ns from the mean on placement estimates; the wires to the macros' pins came out
later once routed and extracted, and nothing after the tree stage moves a macro's clock pin. So the
specification's 150 ps is missed by 8 ps at slow on IB0 (release-3: 113 ps). Hold at the macros' inputs
is met at every corner (below).

Stall fan-out (the flow's stall report on the final layout): shot_out_ready to the clock gates' enables
+0.267 ns and to the macro enables +0.470 ns at slow. Clock gates lead their registers by 0.471 to 0.857
ns, 72 of 349 outside 0.3 to 0.6 ns (release-3: 86).

Project scripts, all passing::

    checksums: build/flow/stages.sha256 and views.sha256 (runs/repeat-2.rst)
    compare_builds selftest: PASS (a build against a copy with one view changed fails on that view)
    check-views, check-views-bad: SDC CHECK PASS rhc_func.sdc and rhc_shift.sdc; LEF CHECK PASS rhc.lef
        (no Metal1 to Metal3 shape in the keep-out 2226 1335 2376 1485); LIBERTY CHECK PASS rhc_slow.lib
        at slow and rhc_fast.lib at fast within 0.010 ns; each bad view rejected
    integration, check-integration-bad: clocks.csv and density.csv; each bad input rejected
    check: FLOORPLAN CHECK PASSED on the placed layout (utilization 48.1%, 52 spare groups, reach 135.6 um)
    check-final: FLOORPLAN CHECK PASSED on the final layout (utilization 51.8%, limit 52.5%; chains 0 to 7
        of 661 or 662 flops, chain 8 of 93, balanced within 0.2%; 52 whole spare groups, reach 138.7 um)
    check-spare-bad-case: with spare_g25 removed the check fails (500 cells farther than 150 um, the
        worst 216.9 um)
    xcheck selftest: PASS (good run passes, run without resets fails)
    shift_check selftest: PASS (nine chains, 0 wrong; 104 spare flops off the chains; crossed chains fail)
    topmetal2_check selftest: PASS (0 TopMetal2 shapes; the bad case fails)

Sign-off (``signoff run signoff/rhc.toml -j 8 --record``), about 22:26 to 23:13 UTC::

    PASS  lock 3/3, design 14/14, size 2/2, structure 7/7, equiv 6/6, placement 3/3, crossings 8/8
    PASS  antenna 1/1, grid 7/7, bench 16/16, coverage 4/4, electrical 19/19, parasitics 3/3
    PASS  slack 36/36, corners 12/12, routing 6/6, macros 7/7, power 4/4, constrained 19/19
    PASS  clocks 16/16, exceptions 3/3, sdc 21/21, gatesim 24/24, lvs 10/10, ir 2/2, rtl 7/7
    PASS  mutants 2/2, drc 3/3 (862 rules, 2,820 s), goals 3/3
    N/A   frozen, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
    SIGNOFF PASS rhc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``, which is committed in 5368c0e. Sign-off's structure, equivalence,
rtl and crossing checks take the spare cells without a listed exception.

Slack by mode and corner (ns):

=====  ======  =======  =======  ========  =======  =========================================================
Mode   Corner  Setup    Hold     Recovery  Removal  Worst setup path
=====  ======  =======  =======  ========  =======  =========================================================
func   slow    +0.166   +0.135   +3.161    +0.526   the decode's sweep_column[3] to column 33's live flag
func   typ     +1.748   +0.085   +5.308    +0.287   shot_out_ready to lane 3's scrub_pending_addr[0]
func   fast    +2.620   +0.031   +6.512    +0.160   shot_out_ready to lane 3's scrub_pending_addr[2]
shift  slow    +21.343  +0.135
shift  typ     +22.282  +0.085
shift  fast    +22.807  +0.031
=====  ======  =======  =======  ========  =======  =========================================================

The worst hold path is at fast, in both modes, from column 32's live flag to the scan input of the
decode's recycle-mask bits[37]. The flow's own final report read setup at slow 52 ps worse (+0.114 ns)
than sign-off; the ECO stage's last extraction read +0.166 ns, as sign-off does.

Other figures: clock slew at typical 62.1 ps (limit 150); port skew at slow 0.166 ns for clk (the input
buffer's read_pointer[4], against 0.5) and 0.059 ns for hclk; worst SRAM output 50.09 fF of 64 and worst
SRAM input slew 0.471 ns of 0.595 at slow; fanout at most 8; power 68.67 mW on the workload at typical
(20.27 mW in the clock network, 30.09 mW in the macros); IR drop 0.054% on VDD (0.647 mV) and 0.072% on
VSS (0.867 mV); 44,269 placed cells, 0.834 mm2 of standard cells, 51.5% in sign-off's own utilization,
wire 2.990 m, 0 of 44,062 signal nets open; rtl 5,338 of 5,423 next states proved, 85 (the lanes'
product registers) on 64 random runs; mutants 26 of 30 and 20 of 20; coverage 370 of 370 lines and 206
of 207 branches; size 32,207 of 93,000. Release-3 had 65.85 mW and 17.98 mW in the clock network; the
104 spare flip-flops and their tree buffers take most of the 2.3 mW more.

Release run
-----------

``signoff run signoff/rhc.toml --release -j 8 -D layout=<release-4's results>`` from a clean clone of
5368c0e (the design and flow of c5d07d4, the ``runs/signoff.csv`` that release-4 wrote and the records)
with the lock's reference copy beside it, in an empty environment, from 23:24:30 to 23:42:06 UTC
(18 minutes)::

    PASS  lock 3/3, design 14/14, size 2/2, structure 7/7, equiv 6/6, placement 3/3, antenna 1/1
    PASS  crossings 8/8, grid 7/7, parasitics 3/3, electrical 19/19, slack 36/36, corners 12/12
    PASS  bench 16/16, coverage 4/4, routing 6/6, exceptions 3/3, constrained 19/19, clocks 16/16
    PASS  sdc 21/21, macros 7/7, power 4/4, gatesim 24/24, lvs 10/10, drc 3/3 (590 KLayout rules)
    PASS  mutants 2/2, rtl 7/7, ir 2/2, goals 3/3, record 17/17
    N/A   frozen (the configuration freezes nothing), rebuilt (no view listed), levels (no hardened
          block), faults (no [[fault]] listed)
    figures: synth_cells=32219 die_area_um2=3.5284e+06 cell_area_um2=8.3426e+05 wire_length_um=2.9898e+06
             power_mw=68.666 period_ns=8.7 setup_slack_ns=0.16575 hold_slack_ns=0.031082
    SIGNOFF PASS rhc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and ``"verdict": "PASS"``. The record check compared the
figures with ``runs/signoff.csv``; every one is within its bar. The make signoff's DRC ran 862 of the
deck's rules and the release run's 590; both found no marker.

Not run or not judged here: the rehearsal's layout is signed off apart (runs/rehearsal-1.rst); the SRAM
clock pins' 150 ps is the specification's own figure, which neither run checks, and it is missed by
8 ps at slow (above).
