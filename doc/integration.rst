================================================
Resist-heating dose corrector: integration notes
================================================

``rhc`` is a flat hard block in IHP SG13G2 with six SRAM macros inside. Its outline is 2,376 x 1,485 um,
less the 150 um square at its north-east corner that is kept for the chip's process monitor. It takes
shots from the fracture decoder on its west edge and hands corrected shots to the deflection sequencer on
its east edge, at one shot every four clk cycles. The fabric programs it through the AHB-Lite slave on its
south edge. The ports are listed in the interface description, section Ports.

Everything below is release 1.4's. The measured figures come from release-5, the ``make signoff`` of
release 1.4: from the project's scripts that it runs on the final layout (``make -C flow integration``)
or from its sign-off, unless they name another run.

Release 1.4 is release 1.3's layout with STATUS[3] CLIPPED added by metal and vias alone: every cell,
place, fill instance, the power grid, the clock tree, the pins and the outline are release 1.3's, and 13
spare cells are wired into the logic (section Spare cells). CLIPPED is set when a shot whose factor was
clamped or whose dose saturated loads the output register, and is cleared by a stripe start or a core
reset (the specification, section Registers). Software that marks stripes should read STATUS after the
stripe's last shot has left the block and before the next stripe start.

Release 1.3 grew the outline from release 1.2's 2,360 x 1,475 um for the spare cells. The east edge moved
16 um east and the north edge 10 um north, so the keep-out moved with the north-east corner and the north
banks moved 11.34 um north to stay flush with the core's top edge. Every pin keeps its edge, layer and
range. The 110 south pins keep their places; the 66 east pins moved 16 um east with the edge, and the
east pins and 2 of the 66 west pins (shot_in_valid and shot_in_ready) moved 5.04 um north within their ranges (the pin placement view,
rhc_pins.csv, against release 1.2's).

Clocks
======

clk (115 MHz) enters on the south edge between the two south banks and hclk (50 MHz) in the south-west
part with the bus pins. The two clocks are asynchronous to each other, and the block synchronizes
everything that crosses between them. In the shift mode both run at 25 MHz.

Insertion delay runs from the clock port to the clock pins, on the extracted parasitics of each corner,
without the SDC's driving cell and derates (``flow/clock_report.tcl``). Skew is the spread between the
earliest and the latest pin of a group.

=======  =====  ==========  =====  ========  ========  =========  ========
Corner   Clock  Sinks       Pins   Min (ns)  Max (ns)  Mean (ns)  Skew (ns)
=======  =====  ==========  =====  ========  ========  =========  ========
slow     clk    registers   5,291  1.653     2.009     1.796      0.355
slow     clk    SRAMs       12     1.690     1.953     1.845      0.263
slow     clk    spares      99     1.653     1.917     1.730      0.264
slow     hclk   registers   93     0.408     0.504     0.464      0.095
slow     hclk   spares      4      0.480     0.567     0.529      0.087
fast     clk    registers   5,291  0.743     0.916     0.810      0.173
fast     clk    SRAMs       12     0.765     0.917     0.840      0.152
fast     clk    spares      99     0.741     0.895     0.780      0.154
fast     hclk   registers   93     0.195     0.247     0.220      0.052
fast     hclk   spares      4      0.229     0.299     0.265      0.070
=======  =====  ==========  =====  ========  ========  =========  ========

The spare flip-flops are counted apart from the design's registers; the one that release 1.4 uses for
STATUS.CLIPPED counts among the registers (5,291 pins against release 1.3's 5,290). The tree is release
1.3's; the figures moved by at most 3 ps because the ECO's new wires couple to its nets.

The chip's tree must allow for these delays at the block's clock ports. The SRAM clock pins are to be
balanced to the registers' mean within 150 ps: at slow they arrive from 106 ps before it to 157 ps after
it, so the input buffer macros are 7 ps late against that, and at fast from 45 ps before to 107 ps after.
(Release 1.3's report gave -108 to +158 ps, release 1.2's came within 113 ps, release 1.0's earliest
arrived 169 ps before the mean at slow.) The
port budgets count from the registers' mean arrival, and the hand-off SDC names a register clock pin at
that mean as its reference.


Resets
======

hresetn must be released on an hclk edge, as AHB-Lite specifies. It drives the slave's flip-flops
directly, without a synchronizer, so a release between edges is not allowed. It may be asserted at any
time. rst_n may be asserted and released at any time, because the block synchronizes its release.

=========  ============================  ==============================================================
Reset      Minimum low time              What the chip sees
=========  ============================  ==============================================================
rst_n      120 ns (6 hclk periods)       Shots in the buffer and pipeline are lost. Bus accesses get ERROR
                                         until a few cycles after the release. The grid clear then takes
                                         512 clk cycles with shot_out_ready high.
hresetn    80 ns (4 hclk periods)        The slave returns to idle. The shots keep flowing. A transfer
                                         whose address phase falls on the first hclk edge after the
                                         release gets ERROR.
=========  ============================  ==============================================================

Both clocks must run while either reset is low. The grid clear, like the whole pipeline, moves only while
shot_out_ready is high, so the sequencer should keep it high after a core reset.


Shot interfaces
===============

shot_out_ready is sampled 4.0 ns into the cycle and stalls the whole corrector, not only its output.
Every output comes from a flip-flop, and no input reaches an output in the same cycle, so the block adds
no combinational path between the decoder and the sequencer. A shot offered with the buffer empty comes
out 16 cycles later, and the input buffer takes up to 512 shots ahead of the pipeline.


Power
=====

The supply nets are VDD and VSS. The block's supply pins are its vertical TopMetal1 straps (4.0 um wide,
75.6 um pitch, VDD and VSS alternating) over the whole die. The block draws nothing on TopMetal2, which
is left free for the chip's straps. The chip connects by crossing the TopMetal1 straps with horizontal
TopMetal2 straps and a TopVia2 array at each crossing.

Sign-off measured 68.7 mW at typical on the bench's workload (release-5; 30.1 mW of it in the macros
and 20.3 mW in the clock network, which the spare flip-flops and their tree buffers raise by about
2.3 mW against release 1.2). The static IR drop, fed at the TopMetal1 crossings of TopMetal2 straps
every 200 um (a strap offset of 100 um from the die's south edge, which on route-5 put the densest cells
midway between two straps), is 0.65 mV (0.054%) on VDD and 0.87 mV (0.072%) on VSS against a limit of 3%
per rail (release-5, as in release-4). On route-5 almost all of the drop lay in the Metal1 rails and via stacks under the
densest cells, and the largest TopMetal1 segment current was 0.52 mA in a 4 um strap. The chip's share of
the 3% is what the block leaves: its own drop from the pads down to the TopMetal2 straps over the block
may take up to 2.9% on each rail, provided the straps cross the block at a pitch of 200 um or less.


Metal density
=============

The block's DRC ran with the kit's deck without its density rules, and the block holds no metal fill.
Every layer is below the deck's minimum density over the die (35% on Metal1 to Metal5, 25% on
TopMetal1), so the chip's fill must bring each layer up, inside the block's outline too. Density counts
drawn and filler shapes over the whole die (``flow/density.py`` on the final GDS).

=========  ==========  =======
Layer      Area (um2)  Density
=========  ==========  =======
Metal1     862,560     24.4%
Metal2     519,003     14.7%
Metal3     660,730     18.7%
Metal4     547,308     15.5%
Metal5     647,145     18.3%
TopMetal1  395,685     11.2%
=========  ==========  =======


Keep-out
========

The 150 um square at the north-east corner, from (2,226, 1,335) to (2,376, 1,485) um, is kept for the
chip's process monitor. It holds no cells and nothing of the block on Metal1 to Metal4. The block's
Metal5 stripes and ring and its TopMetal1 straps and ring cross it, so the monitor connects on Metal1 to
Metal4. The abstract LEF gives the block an L-shaped outline on the OVERLAP layer that leaves the square
out, obstructs every layer over the rest of the die, and inside the square obstructs only the Metal5 and
TopMetal1 shapes that the layout has there.


SRAM macros
===========

The six RM_IHPSG13_2P_512x32_c2_bm_bist macros have their read-delay trim pins A_DLY and B_DLY tied to 1,
as the macro's datasheet asks, and their BIST ports tied off. Their supply pins VDD!, VDDARRAY! and VSS!
run upright on Metal4 and are joined by the block's Metal5 stripes. The kit ships typical, slow and fast
Liberty views of the macro, and timing used the slow and fast ones. LVS and DRC treat the macros as black
boxes.


Scan
====

======================  =====================================================================
Port                    Use
======================  =====================================================================
scan_en                 1 during shift. Opens every clock gate and holds every macro enable
                        low. Tie to 0 in functional operation.
scan_mode               1 in test. Lets rst_n reset the core directly, bypassing its reset
                        synchronizer. Tie to 0 in functional operation.
scan_in[8:0]            Chain inputs. Chains 0 to 7 are clocked by clk, chain 8 by hclk.
scan_out[8:0]           Chain outputs, from the last flip-flop of each chain.
======================  =====================================================================

The eight clk chains hold 661 or 662 flip-flops each and the hclk chain 93, the whole fabric domain
(release-5; the chains are stitched by placement). The flip-flop of STATUS.CLIPPED, a spare wired in by
release 1.4, sits in chain 5 (now 662) ahead of gen_lane[3].u_lane.u_product bit 8; the other 103 spare
flip-flops are not in the chains. ``scan/shift_check.sh`` shifts a pattern through every chain of the
final netlist. The chains shift on the rising edge of their clock, and a pattern is
applied with scan_mode at 1, scan_en at 1 for the shift and 0 for one capture edge. Shift constraints
are in the shift mode's SDC (25 MHz on both clocks). The SRAM macros are not in the chains, and their BIST
ports are tied off inside the block.


Spare cells
===========

The block holds 52 groups of spare cells for metal-only functional fixes, placed on a staggered grid of
240 x 200 um over the rows (the specification, section Spare cells). Every group holds the same thirteen
cells: two sg13g2_inv_2, an sg13g2_buf_2, an sg13g2_nand2_1, an sg13g2_nor2_1, an sg13g2_a21oi_1, an
sg13g2_mux2_1, an sg13g2_xor2_1, two sg13g2_sdfrbpq_1 and three sg13g2_tielo that hold the other cells'
inputs low. The cells are named ``spare_g<group>_<kind>_<n>``. The flip-flops' clock pins are on the clk
tree, or on hclk's where the table says so, and they are held in reset and not in the scan chains. The
places below are the lower-left corners of the groups (two rows high, 33.60 um wide), from the placement
repair stage's report ``spare_groups.rpt``, tabulated by ``flow/spare_table.py``.

==========  =========  =========  =====  ==========  =========  =========  =====
Group       x (um)     y (um)     Clock  Group       x (um)     y (um)     Clock
==========  =========  =========  =====  ==========  =========  =========  =====
spare_g00       23.04     136.08  clk    spare_g01      263.04     136.08  clk
spare_g02      503.04     136.08  hclk   spare_g03    2,183.04     136.08  clk
spare_g04      143.04     332.64  clk    spare_g05      383.04     332.64  clk
spare_g06      623.04     332.64  clk    spare_g07      863.04     332.64  clk
spare_g08    1,103.04     332.64  clk    spare_g09    1,343.04     332.64  clk
spare_g10    1,583.04     332.64  clk    spare_g11    1,823.04     332.64  clk
spare_g12    2,063.04     332.64  clk    spare_g13    2,303.04     332.64  clk
spare_g14      747.84     532.98  hclk   spare_g15      983.04     532.98  clk
spare_g16    1,223.04     532.98  clk    spare_g17    1,463.04     532.98  clk
spare_g18    1,703.04     532.98  clk    spare_g19    1,943.04     532.98  clk
spare_g20    2,183.04     532.98  clk    spare_g21      143.04     733.32  clk
spare_g22      383.04     733.32  clk    spare_g23      623.04     733.32  clk
spare_g24      863.04     733.32  clk    spare_g25    1,103.04     733.32  clk
spare_g26    1,343.04     733.32  clk    spare_g27    1,583.04     733.32  clk
spare_g28    1,823.04     733.32  clk    spare_g29    2,063.04     733.32  clk
spare_g30    2,303.04     733.32  clk    spare_g31      747.84     933.66  clk
spare_g32      983.04     933.66  clk    spare_g33    1,223.04     933.66  clk
spare_g34    1,463.04     933.66  clk    spare_g35    1,703.04     933.66  clk
spare_g36    1,943.04     933.66  clk    spare_g37    2,183.04     933.66  clk
spare_g38      143.04   1,134.00  clk    spare_g39      383.04   1,134.00  clk
spare_g40      623.04   1,134.00  clk    spare_g41      863.04   1,134.00  clk
spare_g42    1,103.04   1,134.00  clk    spare_g43    1,343.04   1,134.00  clk
spare_g44    1,583.04   1,134.00  clk    spare_g45    1,823.04   1,134.00  clk
spare_g46    2,063.04   1,134.00  clk    spare_g47    2,303.04   1,134.00  clk
spare_g48       23.04   1,334.34  clk    spare_g49      263.04   1,334.34  clk
spare_g50      503.04   1,334.34  clk    spare_g51    2,183.04   1,334.34  clk
==========  =========  =========  =====  ==========  =========  =========  =====

A fix is made on the routed database with ``flow/metal_eco.tcl``. Its edit script takes spare cells with
``group_spare`` or ``free_spares`` and ``take_spare`` (which lift ``dont_touch`` and free the inputs from
the group's ties, except those it is told to keep), taps existing nets with ``tapped_net`` (which checks
each net's driver first), and joins a spare flip-flop to a scan chain with ``join_chain``. The script then
routes only the nets that changed, inside an incremental global route, and writes the database, DEF,
netlist, SDC, parasitics and a report of the cells used, the nets tapped and the nets routed again
(``metal_eco.rpt``). The cells keep their places, so the base layers do not change. Release 1.4's edit is
``eco/clipped/edits.tcl``.

Release 1.4 uses 13 spares in four groups: in spare_g27 a flip-flop (the flag, in scan chain 5), the
AND-OR, an inverter, the multiplexer and the buffer; in spare_g24 the NOR and the buffer; in spare_g14 the
NOR, the NAND and the buffer; in spare_g02 an inverter, the AND-OR and the multiplexer. These are left,
by group and kind (``flow/spare_table.py`` with release-5's ``metal_eco.rpt``; every group also keeps its
three ties):

==========  =====  =====  =====  =====  =====  =====  =====  =====
Group       inv    buf    nand2  nor2   a21oi  mux2   xor2   dff
==========  =====  =====  =====  =====  =====  =====  =====  =====
spare_g00       2      1      1      1      1      1      1      2
spare_g01       2      1      1      1      1      1      1      2
spare_g02       1      1      1      1      0      0      1      2
spare_g03       2      1      1      1      1      1      1      2
spare_g04       2      1      1      1      1      1      1      2
spare_g05       2      1      1      1      1      1      1      2
spare_g06       2      1      1      1      1      1      1      2
spare_g07       2      1      1      1      1      1      1      2
spare_g08       2      1      1      1      1      1      1      2
spare_g09       2      1      1      1      1      1      1      2
spare_g10       2      1      1      1      1      1      1      2
spare_g11       2      1      1      1      1      1      1      2
spare_g12       2      1      1      1      1      1      1      2
spare_g13       2      1      1      1      1      1      1      2
spare_g14       2      0      0      0      1      1      1      2
spare_g15       2      1      1      1      1      1      1      2
spare_g16       2      1      1      1      1      1      1      2
spare_g17       2      1      1      1      1      1      1      2
spare_g18       2      1      1      1      1      1      1      2
spare_g19       2      1      1      1      1      1      1      2
spare_g20       2      1      1      1      1      1      1      2
spare_g21       2      1      1      1      1      1      1      2
spare_g22       2      1      1      1      1      1      1      2
spare_g23       2      1      1      1      1      1      1      2
spare_g24       2      0      1      0      1      1      1      2
spare_g25       2      1      1      1      1      1      1      2
spare_g26       2      1      1      1      1      1      1      2
spare_g27       1      0      1      1      0      0      1      1
spare_g28       2      1      1      1      1      1      1      2
spare_g29       2      1      1      1      1      1      1      2
spare_g30       2      1      1      1      1      1      1      2
spare_g31       2      1      1      1      1      1      1      2
spare_g32       2      1      1      1      1      1      1      2
spare_g33       2      1      1      1      1      1      1      2
spare_g34       2      1      1      1      1      1      1      2
spare_g35       2      1      1      1      1      1      1      2
spare_g36       2      1      1      1      1      1      1      2
spare_g37       2      1      1      1      1      1      1      2
spare_g38       2      1      1      1      1      1      1      2
spare_g39       2      1      1      1      1      1      1      2
spare_g40       2      1      1      1      1      1      1      2
spare_g41       2      1      1      1      1      1      1      2
spare_g42       2      1      1      1      1      1      1      2
spare_g43       2      1      1      1      1      1      1      2
spare_g44       2      1      1      1      1      1      1      2
spare_g45       2      1      1      1      1      1      1      2
spare_g46       2      1      1      1      1      1      1      2
spare_g47       2      1      1      1      1      1      1      2
spare_g48       2      1      1      1      1      1      1      2
spare_g49       2      1      1      1      1      1      1      2
spare_g50       2      1      1      1      1      1      1      2
spare_g51       2      1      1      1      1      1      1      2
Total         102     49     51     50     50     50     52    103
==========  =====  =====  =====  =====  =====  =====  =====  =====

Hand-off views
==============

``make views`` builds these from the final database into ``build/flow/views/``, and ``make signoff``
builds and checks them. None of them is kept in the repository.

========================  ==================================================================
View                      Content
========================  ==================================================================
GDS                       The full layout, rhc.gds
LEF                       Abstract rhc.lef with the L-shaped outline, pins, obstructions and
                          the TopMetal1 supply pins
Liberty                   Timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
                          corners, rhc_slow.lib and rhc_fast.lib
Netlist                   The scan-inserted, routed netlist, rhc.v
SPEF                      Extracted parasitics at each corner, rhc_slow.spef and rhc_fast.spef
SDC                       Constraints of the func and shift modes, rhc_func.sdc and
                          rhc_shift.sdc
Pin placement             Layer and centre of every pin, rhc_pins.csv
========================  ==================================================================

The flow writes the views without time stamps, so a rebuild from release 1.3's commit gives the same
files: ``runs/release-1.4.sha256`` holds their SHA-256, and ``make check-release`` compares a rebuild with
it (the README's Rebuilding each release). Release 1.3's and 1.2's sums stay in ``runs/release-1.3.sha256``
and ``runs/release-1.2.sha256``. The SPEF's ``*DATE`` is left empty.

The SDC of each mode is plain SDC. The port budgets of the project's constraints count from the mean
arrival of the registers' clock, which only exists on the built tree, so each view names a register clock
pin whose arrival equals that mean at both corners as its ``-reference_pin``. Each view is read alone in
OpenSTA with the netlist, the cells' and the macro's Liberty and the SPEF, and must load without an
error, a warning or an unconstrained endpoint.

Each Liberty model is written in a session that loads only its own corner, because with both corners
loaded the fast model takes the slow clock-to-output delays and would hide hold misses at the top. The
models are written without the driving cell and the port delays, so that the top's own drivers and
budgets are not counted twice. ``write_timing_model`` leaves the SDC's derates out, so the setup and hold
values are moved by the difference that the block's 5% derates make to each port's worst slack (up to
0.25 ns for setup and 0.22 ns for hold at slow, 0.10 and 0.10 ns at fast, in release-5). Each model is checked against the
routed block at its corner, port by port and edge by edge: setup and hold at the inputs and the early and
late clock-to-output at the outputs must agree within 10 ps, at 20 fF of output load and with ideal input
and clock edges. A model written with both corners loaded fails that check.

The abstract's check reads the LEF and fails on any Metal1 to Metal3 pin or obstruction inside the
keep-out, and on an outline that covers it. The stock abstract of ``write_abstract_lef`` fails it.
