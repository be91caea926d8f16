signoff-4: sign-off of eco-3
============================

``signoff run signoff/rhc.toml -j 8 --record -D layout=...`` on the final database and GDS of route-5 with
its ECO round eco-3 (RTL of dd581c2, flow of 9cf50b5), from commit 676dc78, whose pending list holds
only the setup miss. The run wrote ``runs/signoff.csv``. Verdict: ``SIGNOFF OPEN rhc (not signed off): 28 passed; open: slack`` (not applicable: frozen, rebuilt, levels, faults, record).

The same layout had been signed off inside ``make signoff`` (route-5), with the pending list and record
of signoff-3 still in place. That run ended ``SIGNOFF FAIL rhc (not signed off): 27 passed; failed:
electrical, record; open: slack``. Electrical failed only because its pending row was stale ("nothing
fails under the pending row rhc:electrical: remove the row"): the two input buffer pins are now within
their limits. Record failed because the layout is no longer signoff-3's (die and core area on the new
outline, setup slack, synthesized cells 89,219 against 86,568). Commit 676dc78 removed the row and this
run wrote the new record.

+-----------------+---------+--------------------------------------------------------------------------------+
| Check           | Result  | Figures and cause                                                              |
+=================+=========+================================================================================+
| lock, design,   | pass    | 89,219 synthesized cells; 59,358 routed cells without fill, 0.968 mm2          |
| size,           |         |                                                                                |
| structure       |         |                                                                                |
+-----------------+---------+--------------------------------------------------------------------------------+
| placement,      | pass    |                                                                                |
| antenna, grid,  |         |                                                                                |
| routing, macros |         |                                                                                |
+-----------------+---------+--------------------------------------------------------------------------------+
| crossings       | pass    | 8 of 8                                                                         |
+-----------------+---------+--------------------------------------------------------------------------------+
| equiv, rtl      | pass    | equiv 6 of 6, rtl 7 of 7 (1 of 18,834 compare points rests on 20,000 random    |
|                 |         | cycles), scan compared off                                                     |
+-----------------+---------+--------------------------------------------------------------------------------+
| parasitics,     | pass    | nominal rules, max and min RC at 1.12 and 0.88 times the capacitance           |
| corners         |         |                                                                                |
+-----------------+---------+--------------------------------------------------------------------------------+
| bench, gatesim  | pass    | 16 of 16; 24 of 24 on the netlists, random backpressure included               |
+-----------------+---------+--------------------------------------------------------------------------------+
| coverage,       | pass    | one point excluded; mutants 28 of 30 and 20 of 20                              |
| mutants         |         |                                                                                |
+-----------------+---------+--------------------------------------------------------------------------------+
| power, ir       | pass    | 69.6 mW on the workload; IR 0.08% (0.92 mV on VDD), fed at every TopMetal1 pin |
+-----------------+---------+--------------------------------------------------------------------------------+
| lvs             | pass    | 10 of 10, macros as black boxes                                                |
+-----------------+---------+--------------------------------------------------------------------------------+
| drc             | pass    | 3 of 3 in 3,135 s, macros as black boxes, density not checked                  |
+-----------------+---------+--------------------------------------------------------------------------------+
| clocks, sdc,    | pass    |                                                                                |
| constrained,    |         |                                                                                |
| exceptions      |         |                                                                                |
+-----------------+---------+--------------------------------------------------------------------------------+
| electrical      | pass    | every pin within Liberty's limits, the input buffer macro's included           |
+-----------------+---------+--------------------------------------------------------------------------------+
| slack           | open    | setup -0.147 ns at slow, 7 of 11,818 endpoints (0.460 ns in all), from         |
|                 |         | u_output.shot_pointer to the weight table's clock-gate enables; hold met at    |
|                 |         | every corner (+0.020 ns worst, fast)                                           |
+-----------------+---------+--------------------------------------------------------------------------------+
| record          | written | figures written to runs/signoff.csv                                            |
+-----------------+---------+--------------------------------------------------------------------------------+

Tool line::

    fail setup/func/slow_1p08V_125C: -0.14686 ns (at least 0), u_output.shot_pointer[1]$_DFFE_PN0P_/Q to
        u_weights.gen_entry[8].u_entry.gen_group[0].u_gate.u_cell/GATE; 7 of 11818 endpoints miss, by 0.4595 ns in all

The project's own checks, run by ``make signoff`` on the same layout: the scan shift check flushes all
nine chains (684 flops in each of chains 0 to 7, 93 in chain 8, 1,024 bits each, none wrong) and fails on
crossed chains (1,051 wrong bits); the TopMetal2 check finds no shape on the GDS and finds both shapes of
its bad case; the four-state Icarus run passes and fails without resets; the floorplan check passes on
the placed layout (utilization 49.1%) and on the final layout (52.4%, die 2,448 x 1,530 um as frozen).
