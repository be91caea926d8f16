signoff-3: sign-off of eco-2
============================

``signoff run signoff/rhc.toml -j 8 --record -D layout=build/flow4eco/results/ihp-sg13g2/rhc/base`` on
eco-2's routed database and GDS, with route-3's synthesized netlist (RTL of 4f8f1c4, flow of ffbba9c, ECO
stage of b545bea). The pending list held the setup miss and the two macro pins. The run wrote
``runs/signoff.csv``. Verdict: ``SIGNOFF OPEN rhc (not signed off): 27 passed; open: slack, electrical``.

+-----------------+---------+------------------------------------------------------------------------------+
| Check           | Result  | Figures and cause                                                            |
+=================+=========+==============================================================================+
| lock, design,   | pass    |                                                                              |
| size,           |         |                                                                              |
| structure       |         |                                                                              |
+-----------------+---------+------------------------------------------------------------------------------+
| placement,      | pass    |                                                                              |
| antenna, grid,  |         |                                                                              |
| routing, macros |         |                                                                              |
+-----------------+---------+------------------------------------------------------------------------------+
| crossings       | pass    | 8 of 8; chain 8 now ends on u_ahb.request                                    |
+-----------------+---------+------------------------------------------------------------------------------+
| equiv, rtl      | pass    | equiv 6 of 6, rtl 7 of 7 (1 of 18,825 compare points rests on 20,000 random  |
|                 |         | cycles), scan compared off                                                   |
+-----------------+---------+------------------------------------------------------------------------------+
| parasitics,     | pass    | nominal rules, max and min RC at 1.12 and 0.88 times the capacitance         |
| corners         |         |                                                                              |
+-----------------+---------+------------------------------------------------------------------------------+
| bench, gatesim  | pass    | 16 of 16; 24 of 24 on the netlists, random backpressure included             |
+-----------------+---------+------------------------------------------------------------------------------+
| coverage,       | pass    | one point excluded; mutants 28 of 30 and 20 of 20                            |
| mutants         |         |                                                                              |
+-----------------+---------+------------------------------------------------------------------------------+
| power, ir       | pass    | 69.3 mW on the workload; IR 0.05% (0.64 mV on VDD, 0.63 mV on VSS), fed at   |
|                 |         | every TopMetal1 pin                                                          |
+-----------------+---------+------------------------------------------------------------------------------+
| lvs             | pass    | 10 of 10, macros as black boxes                                              |
+-----------------+---------+------------------------------------------------------------------------------+
| drc             | pass    | 3 of 3 in 3,286 s, macros as black boxes, density not checked                |
+-----------------+---------+------------------------------------------------------------------------------+
| clocks, sdc,    | pass    |                                                                              |
| constrained,    |         |                                                                              |
| exceptions      |         |                                                                              |
+-----------------+---------+------------------------------------------------------------------------------+
| slack           | open    | setup -0.398 ns at slow, 5 of 11,813 endpoints (0.766 ns in all), all from   |
|                 |         | u_correct.u_lookup to u_correct.u_factor; hold met at every corner           |
+-----------------+---------+------------------------------------------------------------------------------+
| electrical      | open    | u_inbuf.u_ib1 B_DIN[18] slew 0.628 ns against 0.595 ns and A_DOUT[11]        |
|                 |         | 70.85 fF against 64 fF, at slow in both modes; every port has its buffer and |
|                 |         | the hclk root drives at most eight pins                                      |
+-----------------+---------+------------------------------------------------------------------------------+
| record          | written | 15 figures written to runs/signoff.csv, not compared in this run             |
+-----------------+---------+------------------------------------------------------------------------------+

Tool lines::

    fail setup/func/slow_1p08V_125C: -0.39786 ns (at least 0), u_correct.u_lookup.gen_group[3].bits[48]$_DFF_P_/Q
        to u_correct.u_factor.gen_group[1].bits[29]$_SDFF_PP0_/D; 5 of 11813 endpoints miss, by 0.7664 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_inbuf.u_ib1.u_macro/B_DIN[18] 0.6278 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_inbuf.u_ib1.u_macro/A_DOUT[11] 70.85 fF (at most 64)

The project's own checks on the same layout: the scan shift check flushes all nine chains (683 to 684
flops in chains 0 to 7, 93 in chain 8) and fails on crossed chains; the TopMetal2 check finds no shape;
the four-state Icarus run passes and fails without resets; the floorplan check passes except for the
utilization of 56.1%.
