================================================
Resist-heating dose corrector: integration notes
================================================

``rhc`` is a flat hard block in IHP SG13G2 with six SRAM macros inside. Its outline is frozen at 2,448 x
1,530 um. It takes shots from the fracture decoder on its west edge and hands corrected shots to the
deflection sequencer on its east edge, at one shot every four clk cycles. The fabric programs it through
the AHB-Lite slave on its south edge. The ports are listed in the interface description, section Ports.


Clocks
======

clk (115 MHz) enters on the south edge between the two south banks and hclk (50 MHz) in the south-west
part with the bus pins. The two clocks are asynchronous to each other, and the block synchronizes
everything that crosses between them. In the shift mode both run at 25 MHz.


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

The block's static IR drop is analysed from its own supply pins against a limit of 3% per rail. The
chip's drop down to those pins adds to it, so the chip must keep its own share within the supply
budget. We assume TopMetal2 straps crossing the block at a pitch of 200 um or less. The block is
estimated at 80 to 110 mW at typical.


Keep-out
========

The 150 um square at the block's north-east corner is kept for the chip's process monitor. It holds no
cells and no block routing below Metal4. Block signals on Metal4 and Metal5 and the TopMetal1 straps may
cross it, so the monitor must connect on Metal1 to Metal3 or through a route agreed with the block.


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

The eight clk chains hold about 600 flip-flops each, and the hclk chain holds the whole fabric domain.
The SRAM macros are not in the chains and their BIST ports are tied off inside the block.


Hand-off views
==============

``make -C flow views`` builds these from the routed database into ``build/flow/views/``. None of them
is kept in the repository. Each Liberty model is written in an OpenROAD session that loads only its own
corner, because with both corners loaded the fast model takes the slow clock-to-output delays and would
hide hold misses at the top. The models are written from the functional constraints without the driving
cell, so that the top's own drivers are not counted twice.

========================  ==================================================================
View                      Content
========================  ==================================================================
GDS                       The full layout
LEF                       Abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1,
                          and the TopMetal1 supply pins
Liberty                   Timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
                          corners, rhc_slow.lib and rhc_fast.lib
Netlist                   The scan-inserted, routed netlist
SPEF                      Extracted parasitics at each corner
SDC                       Constraints of the func and shift modes
Pin placement             Layer and centre of every pin, rhc_pins.csv
========================  ==================================================================
