route-4: the frozen outline and the factor registered before its clamp, stopped in detailed route
=================================================================================================

RTL and flow of commit f752ab8, eight threads, from a clean clone through ``make signoff``. The run was
stopped in detailed routing once global route had shown two faults, and its RTL was replaced before
the run that followed (route-5).

Changes
-------

* The die moved to the frozen outline of 2,448 x 1,530 um, with the macros, keep-out and pins moved
  with it (banks at x 724 and 1,469, input buffer pair at y 485.5 and 825.5, keep-out x 2,298 to 2,448
  and y 1,380 to 1,530).
* The factor register took the 19-bit sum of the multiply-add, and the clamp moved behind it, ahead of
  the dose product. In signoff-3 the multiply-add's last carry drove the clamp of all sixteen factor
  bits over 430 um of wire (-0.398 ns).
* The tree stage repaired setup to a margin of 0.25 ns, and the ECO stage kept the flow's design-rule
  margins and a setup margin of 0.15 ns.

Figures by stage
----------------

=====================  =================  ==================  =================  ==========================
Stage                  Setup WNS / TNS    Hold slow / fast    Stall GATE / MEN   Other
=====================  =================  ==================  =================  ==========================
placement repair       -0.116 / -2.3      (ideal clocks)      (ideal clocks)     1.740 mm2 with macros, 49%
clock tree             +0.049 / 0         +0.147 / +0.043     +0.223 / +0.269
global route           -0.559 / -5.0      +0.163 / +0.050     +0.016 / +0.455    overflow 0, 33 endpoints
=====================  =================  ==================  =================  ==========================

Findings
--------

The clamp flags in front of the dose product drove each factor bit and with it all sixteen of its
partial products. Placement left factor-to-output at -0.116 ns, where signoff-3 had 0.80 ns to spare::

    u_correct.u_factor.gen_group[2].bits[33]/Q        0.469
    fanout8155/X, fanout8153/X, _130900_/Y ...       (clamp flag and its fanout, 1.5 ns)
    ... partial products, carry-save tree, final adder ...
    u_output.u_shot_out.gen_group[3].bits[63]/D       8.123   slack -0.116

Commit dd581c2 therefore forms the product of the registered factor and the product at full scale side
by side and selects zero, the one or the other with the clamp flags at the end of the stage.

At global route, setup repair strung 32 single sg13g2_buf_1 rebuffer cells in series on a decode path,
which then failed by 0.559 ns::

    u_decode.u_deposit_stage.gen_group[0].bits[6]/Q   2.743
    _081854_/Y (sg13g2_xnor2_1)                        3.709
    rebuffer14247/X ... rebuffer14216/X (32 cells)     7.778
    u_decode.u_column_stage.gen_group[3].bits[54]/D   10.702   slack -0.559

The stages before had removed such chains, global route had not. Commit ca45d4b removes them there and
in the ECO, and repairs setup again by sizing only.

The lookup-to-factor multiply-add came out of global route repair at -0.414 ns, with the carry-save
tree (about 2.8 ns) and the final adder (about 3.5 ns) as before. Not checked: detailed routing,
extraction and sign-off of this layout.
