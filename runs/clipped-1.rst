clipped-1: STATUS.CLIPPED wired from spare cells on release 1.3's layout
=========================================================================

Release 1.4 adds STATUS[3] CLIPPED by metal and vias alone. Before the release run we worked the edit
out on release-4's routed database (the clean build of c5d07d4 that release 1.3 was signed off on, whose
views match ``runs/release-1.3.sha256``) and signed the result off in part. Nothing of this run is
released; release-5 repeats it from a clean checkout.

Finding the nets
----------------

The edit must reuse what the start's netlist already computes. We synthesised the new RTL (two minutes,
32,281 cells against 32,219) and ran sign-off's equiv on it against release-4's unchanged layout. In 76 s
it proved every register but one equal and named exactly what the edit has to add::

    fail registers: 1 of 5383 registers' next states differ from the synthesised netlist: u_cdc.response_rdata[3]
    note: 1 registers of the synthesised netlist have no partner: u_regs.clipped

So the resynthesised netlist matches the layout's everywhere else, and equiv can judge the ECO against
it. The signals were then looked up in release-4's ``6_final.v``. A scratch script evaluated the cells
of each fan-in cone with the kit's Liberty functions over 16,384 random operand sets and compared every
net with the wanted function (the script is not kept; the ECO checks each net's driver cell before it
taps it).

======================  ===================  =============================================================
Net                     Driver               Function
======================  ===================  =============================================================
_17188_                 _45500_ nand2_1      limited: factor_sum[17] or [16] set, or the product above 65535
u_output.output_enable  _46154_ inv_4        load of the output register (advance and out_valid)
_17223_, _17225_        nand3_1, inv_1       the two terms of stripe_pending's next state; both are low only
                                             on an accepted write of 1 to STRIPE
_18535_                 _47378_ inv_1        not (access_addr[4:2] = 2)
_16240_                 _44485_ inv_1        weight or PWL space, the read data's table branches
_16253_                 _44498_ nor2b_2      access, the core's one-cycle bus strobe
_00211_                 _48738_ o21ai_1      response_rdata[3]'s next state: access ? read data : hold
======================  ===================  =============================================================

The factor register has no bit 18 in the netlist: bits 18 and 17 of the 19-bit sum are both the sign,
and synthesis kept one. _14558_ (a21oi_2, ``not limited``, two loads) drives the dose multiplexer.

The edit
--------

``eco/clipped/edits.tcl`` through ``flow/metal_eco.tcl``. 13 spare cells in four groups, the nearest to
each group of nets:

=================  =====  ===========================================================================
Cell               Group  Function
=================  =====  ===========================================================================
dff_0              g27    the flag, D from the multiplexer, reset from a lane 3 register's RESET_B net
a21oi_0, inv_0     g27    clipped or (load and limited)
mux2_0             g27    cleared when stripe_write is high (A1 stays on its tie)
buf_0              g27    the flag to the STATUS select in g14
nor2_0, buf_0      g24    stripe_write from _17223_ and _17225_, buffered to g27
nor2_0             g14    STATUS select, from _18535_ and _16240_
nand2_0, buf_0     g14    not (select and clipped), buffered to g02
inv_0, a21oi_0     g02    access and select and clipped
mux2_0             g02    response_rdata[3]'s D: the old next state, or 1 (A1 and S both on the AND)
=================  =====  ===========================================================================

The flag joins chain 5 ahead of gen_lane[3].u_lane.u_product bit 8, the nearest clk register with room
on its scan enable net (net10290), and takes that register's old scan data
(gen_lane[3].u_lane.product[11]). Every tapped net keeps at most 8 loads.

The ECO on 8 threads took 8.6 minutes, most of it the router's first passes over the whole block.
Detailed routing ended with no violation and ``check_antennas`` found none. 31 nets were routed again:
13 new nets, the 8 tapped nets, the reset, scan data and scan enable nets, the old SCD net of the chain
register and 6 tie nets that the spares left (each keeps its other loads). The router also moved three
neighbours (_23066_, net5785, net9326). ``flow/eco_wires.py`` on the two DEFs::

    34 nets with changed routing: 31 that the ECO routed again (18 of them in the start), 3 moved by the router
    layer or via      wire before (um)  wire after (um)  vias before  vias after
    Metal2                       394.4            920.2
    Metal3                      1046.6           4187.7
    Metal4                       247.3            857.8
    Metal5                       575.1            205.9
    Via1                                                        125         139
    Via2                                                        139         201
    Via3                                                         18          32
    Via4                                                         22          12

TopMetal1, TopMetal2, the power grid and every cell and fill instance are as they were.

New paths on the ECO's extraction (``metal_eco_paths.rpt``, OpenSTA with the flow's constraints, ns):

==================================================  ==========  ==========  =========  =========
Endpoint                                            Setup slow  Setup fast  Hold slow  Hold fast
==================================================  ==========  ==========  =========  =========
spare_g27_dff_0/D (from the factor register)            0.547       3.024      0.835      0.305
spare_g27_dff_0/SCD                                     7.303       7.972      0.524      0.185
u_cdc.response_rdata[3]/D                               3.915       6.795      0.895      0.326
gen_lane[3]...u_product bit 8/SCD (from the flag)       7.632       8.127      0.199      0.032
==================================================  ==========  ==========  =========  =========

The flag's setup path is the block's critical multiply: factor register, the product's carry, _17188_,
then a21oi, inv and mux2. The flow's targets report lists no pin over its slew, capacitance or fanout
targets, and the block's worst slacks are release-4's to the picosecond.

What went wrong on the way
--------------------------

* The first trial stream read the DEF through a symbolic link, and KLayout lost the signal vias with
  warnings only (47.6 MB of GDS against 59.75). The ECO now writes its files into the results folder.
* ``report_checks -format full_clock_expanded -digits 3`` stopped the paths report with ``invalid
  command name "6_final"``; the plain form works. ``find_timing_paths`` without ``-sort_by_slack`` gave
  the hclk path group's path (10.42 ns) instead of the worst.
* The shift check's chain-length rule failed on the good netlist: the ECO report gives database names
  (``gen_lane\[3\]...``) and the netlist escaped identifiers, so the register ahead of which the flag
  was put was "on no chain". The trace now compares the plain names. That failure is the check seen
  failing on a bad input.

Sign-off of the trial
---------------------

``signoff run signoff/rhc.toml --only`` every check but the bench's, with ``layout`` on the trial and
``start`` on release-4's results, 8 threads::

    PASS  equiv        6 of 6 items passed, 144 s  (5384 of 5384 registers' next states)
    PASS  rtl          7 of 7 items passed, 642 s  (85 of 18240 compare points on 20000 random cycles)
    PASS  frozen       6 of 6 items passed, 256 s  (base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes)
    PASS  crossings    8 of 8
    PASS  slack        36 of 36
    PASS  routing      6 of 6
    PASS  drc          3 of 3 items passed, 2841 s
    PASS  lvs          10 of 10
    ERROR power, ir    the bench does not build (it was being edited)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34

Equiv matched spare_g27_dff_0 to the RTL's u_regs.clipped without any setting. The same ECO run
through ``make -C flow gds`` gave a ``6_final.odb`` and ``6_final.def`` equal byte for byte to the
first, both on 8 threads. The floorplan check passed on the result (13 spares in use, chain 5 of 662
flip-flops, chains within 0.2%), and ``scan/shift_check.sh selftest`` shifted every chain with the
flag in it and failed on the crossed chains.
