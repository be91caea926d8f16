signoff-1: first full sign-off on the routed block
==================================================

``signoff run signoff/rhc.toml -j 8 -D layout=build/snapshot/route1``, on a copy of route-1's synthesized
netlist, routed database and GDS (RTL of 0bd068a, flow of 8787c97), with the configuration of commit
d8b5c6e. It was the first run of every check on a routed database.

+-----------------+--------+----------------------------------------------------------------------------+
| Check           | Result | Figures and cause                                                          |
+=================+========+============================================================================+
| lock, design    | pass   |                                                                            |
+-----------------+--------+----------------------------------------------------------------------------+
| size            | pass   | well under 1.5 times the 62,000-cell ceiling                               |
+-----------------+--------+----------------------------------------------------------------------------+
| structure       | pass   | HTRANS[0] listed as unread with its reason                                 |
+-----------------+--------+----------------------------------------------------------------------------+
| crossings       | fail   | 8 of 9: the shift-mode entry for rst_n matched nothing, because only the   |
|                 |        | functional mode is searched. Removed in e6bbfc0, after which crossings     |
|                 |        | passed 8 of 8 on the same layout.                                          |
+-----------------+--------+----------------------------------------------------------------------------+
| equiv           | pass   | scan compared off (scan_en = 0, scan_mode = 0)                             |
+-----------------+--------+----------------------------------------------------------------------------+
| rtl             | fail   | 7 of 8: hresetn was stated as synchronous in the design description while  |
|                 |        | it resets the slave asynchronously. Corrected in f051f7d, not rerun.       |
+-----------------+--------+----------------------------------------------------------------------------+
| placement,      | pass   |                                                                            |
| antenna, grid,  |        |                                                                            |
| routing, macros |        |                                                                            |
+-----------------+--------+----------------------------------------------------------------------------+
| parasitics,     | pass   | nominal RC scaled by 1.12 and 0.88 for the slow and fast corners           |
| corners         |        |                                                                            |
+-----------------+--------+----------------------------------------------------------------------------+
| bench           | pass   | 16 of 16                                                                   |
+-----------------+--------+----------------------------------------------------------------------------+
| coverage        | pass   | one point excluded (the AHB state register's default arm)                  |
+-----------------+--------+----------------------------------------------------------------------------+
| mutants         | pass   | 28 of 30 and 20 of 20; survivors 12 and 27, see the README                 |
+-----------------+--------+----------------------------------------------------------------------------+
| gatesim         | fail   | 0 of 24: the bench judged shot_out_valid before the first reset, while the |
|                 |        | netlist still held random states. Fixed in f051f7d, after which gatesim    |
|                 |        | passed 24 of 24 on the same netlists.                                      |
+-----------------+--------+----------------------------------------------------------------------------+
| electrical      | fail   | 57 slew pins, 31 capacitance pins, one fanout pin (see below)              |
+-----------------+--------+----------------------------------------------------------------------------+
| slack           | fail   | 33 of 36: setup at slow, hold at typical and fast (see below)              |
+-----------------+--------+----------------------------------------------------------------------------+
| power           | pass   | 68.4 mW on the workload                                                    |
+-----------------+--------+----------------------------------------------------------------------------+
| ir              | pass   | 0.05% on VDD and VSS                                                       |
+-----------------+--------+----------------------------------------------------------------------------+
| clocks, sdc,    | pass   |                                                                            |
| constrained,    |        |                                                                            |
| exceptions      |        |                                                                            |
+-----------------+--------+----------------------------------------------------------------------------+
| lvs             | pass   | macros as black boxes                                                      |
+-----------------+--------+----------------------------------------------------------------------------+
| drc             | pass   | 3 of 3, macros as black boxes, density not checked (4,036 s)               |
+-----------------+--------+----------------------------------------------------------------------------+
| record          | fail   | runs/signoff.csv not yet written (--record)                                |
+-----------------+--------+----------------------------------------------------------------------------+

Tool lines::

    fail setup/func/slow_1p08V_125C: -1.5631 ns (at least 0), u_inbuf.u_record.gen_group[3].bits[56]$_DFF_P_/Q
        to u_decode.u_decode_stage.gen_group[2].bits[46]$_DFF_P_/D; 220 of 11813 endpoints miss, by 51.57 ns in all
    fail hold/func/fast_1p32V_m40C: -0.042336 ns (at least 0), gen_lane[1].u_lane.u_product.gen_group[0].bits[0]$_DFF_P_/Q
        to gen_lane[1].u_lane.u_bank.u_macro/B_DIN[1]; 14 of 9834 endpoints miss, by 0.3337 ns in all
    fail capacitance/func/slow_1p08V_125C: 31 pins over; worst u_output.u_shot_out.gen_group[1].bits[19]$_DFF_PN0_/Q
        454.9 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_hclk/X 16 (at most 8)

Sign-off reads 0.5 ns more setup miss than the flow's own final timing (-1.03 ns), because it scales
capacitance by 1.12 at the slow corner where the flow read one nominal SPEF for both corners. The output
registers sit far from the east-edge pins and drive the port wires unbuffered. The hclk root buffer's
fanout of 16 comes from the tree builder, which the fanout limit of 8 did not bind at the root.

The IR figure is optimistic: the grid is fed at every one of its TopMetal1 pin shapes, where the chip
will feed it only at its own TopMetal2 straps. No power.sources were given.
