================================================
Resist-heating dose corrector: integration notes
================================================

``rhc`` is a flat hard block in IHP SG13G2 with six SRAM macros inside. Its outline is 2,376 x 1,485 um,
less the 150 um square at its north-east corner that is kept for the chip's process monitor. It takes
shots from the fracture decoder on its west edge and hands corrected shots to the deflection sequencer on
its east edge, at one shot every four clk cycles. The fabric programs it through the AHB-Lite slave on its
south edge. The ports are listed in the interface description, section Ports.

Everything below is release 1.7's. The measured figures come from release-9, the ``make signoff`` of
release 1.7: from the project's scripts that it runs on the final layout (``make -C flow integration``)
or from its sign-off, unless they name another run.

Release 1.7 is a new layout of release 1.5's function with the stripe-start rule of the specification
(section Stripe start), at the same clock and in release 1.5's outline, ports, pins and pin order
(sign-off's frozen check against release 1.5's database). A pending stripe start now runs at the first
clk edge with shot_out_ready high that is at least four such edges after the previous step of the shot
time. In release 1.5 it ran at the first clk edge with shot_out_ready high after the write, and a
sequencer that raised shot_out_ready for one or two edges at a time between stripe starts could corrupt
later doses.

Release 1.5 was a new layout of the RTL in release 1.4's footprint: the outline, the ports, the pins and
their order are release 1.4's (sign-off's frozen check against release 1.4's database), and the function
is release 1.4's, with STATUS[3] CLIPPED now an ordinary register of the RTL. CLIPPED is set when a shot
whose factor was clamped or whose dose saturated loads the output register, and is cleared by a stripe
start or a core reset (the specification, section Registers). Software that marks stripes should read
STATUS after the stripe's last shot has left the block and before the next stripe start. Release 1.5
drew 58.5 mW on the bench's workload against release 1.4's 68.7 mW.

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
slow     clk    registers   5,294  1.675     2.204     1.839      0.529
slow     clk    SRAMs       12     1.729     1.936     1.775      0.207
slow     clk    spares      100    1.642     1.886     1.746      0.244
slow     hclk   registers   93     0.424     0.505     0.464      0.080
slow     hclk   spares      4      0.424     0.488     0.460      0.064
fast     clk    registers   5,294  0.758     0.945     0.822      0.188
fast     clk    SRAMs       12     0.786     0.866     0.805      0.081
fast     clk    spares      100    0.750     0.856     0.792      0.106
fast     hclk   registers   93     0.192     0.222     0.208      0.030
fast     hclk   spares      4      0.196     0.243     0.220      0.047
=======  =====  ==========  =====  ========  ========  =========  ========

The spare flip-flops are counted apart from the design's registers. The tree is built as in release
1.5, with the buffers below the clock gates and the trunks' leaf buffers sized to their loads. At slow
the insertion delay is 1.839 ns on average against release 1.5's 1.736 ns, and the registers' spread is
0.529 ns against 0.582 ns. Which registers arrive latest has not been analysed. Setup and hold are met
at every corner.

The chip's tree must allow for these delays at the block's clock ports. The SRAM clock pins are to be
balanced to the registers' mean within 150 ps: at slow they arrive from 110 ps before it to 97 ps after
it, and at fast from 36 ps before to 44 ps after (release 1.5: -119 to +144 ps at slow). The port budgets count from the registers' mean arrival, and the hand-off SDC
names a register clock pin at that mean as its reference.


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

Both clocks must run while either reset is low. Outside reset either clock may stop. A bus transfer in
flight then waits until both clocks run. The grid clear, like the whole pipeline, moves only while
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

Sign-off measured 58.7 mW at typical on the bench's workload (release-9; 27.3 mW of it in the macros
and 13.2 mW in the clock network, against release 1.5's 58.5, 27.3 and 13.0 mW). The static IR drop, fed
at the TopMetal1 crossings of TopMetal2 straps every 200 um (a strap offset of 100 um from the die's south
edge, which on route-5 put the densest cells midway between two straps), is 0.44 mV (0.037%) on VDD and
0.64 mV (0.053%) on VSS against a limit of 3% per rail (release-9; release 1.5: 0.50 mV, 0.042% on VDD and
0.51 mV, 0.043% on VSS). On route-5 almost all of the drop lay in the Metal1 rails and via stacks under the
densest cells, and the largest TopMetal1 segment current was 0.52 mA in a 4 um strap. The chip's share of
the 3% is what the block leaves: its own drop from the pads down to the TopMetal2 straps over the block
may take up to 2.9% on each rail, provided the straps cross the block at a pitch of 200 um or less.


Metal density
=============

The block's DRC ran with the kit's deck without its density rules, and the block holds no metal fill.
Every layer is below the deck's minimum density over the die (35% on Metal1 to Metal5, 25% on
TopMetal1), so the chip's fill must bring each layer up, inside the block's outline too. Density counts
drawn and filler shapes over the whole die (``flow/density.py`` on release-9's GDS).

=========  ==========  =======
Layer      Area (um2)  Density
=========  ==========  =======
Metal1     847,744     24.0%
Metal2     517,054     14.7%
Metal3     661,686     18.8%
Metal4     545,178     15.5%
Metal5     650,562     18.4%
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
(release-9; the chains are stitched by placement). The 104 spare flip-flops are not in the chains. ``scan/shift_check.sh`` shifts a pattern through every chain of the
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
(``metal_eco.rpt``). The cells keep their places, so the base layers do not change. Release 1.4's edit,
``eco/clipped/edits.tcl`` at commit 6a679d6, shows the form.

Release 1.7 is a new layout, and all 676 spare cells are free: 104 inverters, 52 each of the buffer,
NAND, NOR, AND-OR, multiplexer and XOR, and 104 flip-flops.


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

The flow writes the views without time stamps, so a rebuild from a release's commit gives the same
files: ``runs/release-1.7.sha256`` holds release 1.7's SHA-256, and ``make check-release`` compares a
rebuild with it (the release history, section Rebuilding each release). The sums of earlier releases stay
beside it. The SPEF's ``*DATE`` is left empty.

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
0.28 ns for setup and 0.20 ns for hold at slow, 0.12 and 0.09 ns at fast, in release-9). Each model is checked against the
routed block at its corner, port by port and edge by edge: setup and hold at the inputs and the early and
late clock-to-output at the outputs must agree within 10 ps, at 20 fF of output load and with ideal input
and clock edges. A model written with both corners loaded fails that check.

The abstract's check reads the LEF and fails on any Metal1 to Metal3 pin or obstruction inside the
keep-out, and on an outline that covers it. The stock abstract of ``write_abstract_lef`` fails it.


125 MHz grade
=============

The block is rated and signed off at 115 MHz (clk 8.70 ns). A 125 MHz grade (clk 8.00 ns) is deferred
and not released. Its layout missed 8.00 ns by 0.238 ns at slow and met every timing check at 8.25 ns
(signoff-10 and its period runs).
