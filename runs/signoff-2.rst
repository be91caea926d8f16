signoff-2: sign-off of route-3, stopped during DRC
==================================================

``signoff run signoff/rhc.toml -j 8 -D layout=build/flow4/results/ihp-sg13g2/rhc/base`` on route-3's
netlist, routed database and GDS (RTL of 4f8f1c4, flow of ffbba9c). The run was stopped during DRC, after
every other check had reported, to free the machine for the ECO round; DRC of route-3 was not judged and
its verdict line was not printed.

+-----------------+---------+---------------------------------------------------------------------------+
| Check           | Result  | Figures and cause                                                         |
+=================+=========+===========================================================================+
| lock, design,   | pass    |                                                                           |
| size,           |         |                                                                           |
| structure       |         |                                                                           |
+-----------------+---------+---------------------------------------------------------------------------+
| placement,      | pass    |                                                                           |
| antenna, grid,  |         |                                                                           |
| routing, macros |         |                                                                           |
+-----------------+---------+---------------------------------------------------------------------------+
| equiv, rtl      | pass    | equiv 6 of 6, rtl 7 of 7 (the rerun of the hresetn correction)            |
+-----------------+---------+---------------------------------------------------------------------------+
| parasitics,     | pass    | IHP's rules are nominal; max and min RC are their capacitance times 1.12  |
| corners         |         | and 0.88                                                                  |
+-----------------+---------+---------------------------------------------------------------------------+
| bench, gatesim  | pass    | 16 of 16; 24 of 24 on the netlists, random backpressure included          |
+-----------------+---------+---------------------------------------------------------------------------+
| coverage,       | pass    | one coverage point excluded; mutants 28 of 30 and 20 of 20                |
| mutants         |         |                                                                           |
+-----------------+---------+---------------------------------------------------------------------------+
| power, ir       | pass    | IR 0.05% (worst 0.63 mV), fed at every TopMetal1 pin                      |
+-----------------+---------+---------------------------------------------------------------------------+
| lvs             | pass    | 10 of 10                                                                  |
+-----------------+---------+---------------------------------------------------------------------------+
| clocks, sdc,    | pass    |                                                                           |
| constrained,    |         |                                                                           |
| exceptions      |         |                                                                           |
+-----------------+---------+---------------------------------------------------------------------------+
| slack           | fail    | setup -0.288 ns at slow, 40 of 11,813 endpoints, worst                    |
|                 |         | u_correct.u_lookup to u_correct.u_factor; hold -0.016 ns at fast on one   |
|                 |         | lane-to-bank B_DIN path; typical hold now passes, so its pending row goes |
+-----------------+---------+---------------------------------------------------------------------------+
| electrical      | fail    | 53 input ports meet logic without a buffer; the hclk root drives 9 pins   |
|                 |         | against 8; u_inbuf.u_ib1 B_DIN[18] slew 0.625 ns against the macro's      |
|                 |         | 0.595 ns and A_DOUT[11] 71 fF against 64 fF                               |
+-----------------+---------+---------------------------------------------------------------------------+
| crossings       | fail    | 7 of 8: fabric chain 8 ended on u_ahb.u_core_ready_sync.stage1, the       |
|                 |         | first stage of a synchronizer, which then fed scan_out[8]                 |
+-----------------+---------+---------------------------------------------------------------------------+
| drc             | not run | stopped                                                                   |
+-----------------+---------+---------------------------------------------------------------------------+

Each failure went into the ECO round eco-2: the stitching and the ECO stage now look for another clock
through the logic ahead of a flop, the ECO stage and placement repair buffer the inputs, an overloaded
clock net drives new buffers that share its loads, and the ECO stage repairs what the extraction breaks
before it repairs timing.
