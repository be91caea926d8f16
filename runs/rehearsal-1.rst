rehearsal-1: a metal-only ECO on a copy of release 1.3's layout
===============================================================

The spare cells are there for a functional fix made in metal only, so the procedure was tried once on a
scratch copy of release-4's final database before the release run. Nothing of it is released.

The steps are those of ``make spare-rehearsal``, run by hand from a clone of d46400c on release-4's
results (``build/flow/results`` of the release-4 clone), from 2026-12-26 22:16:54 UTC:

1. ``flow/metal_eco.tcl`` with the edit ``eco/spare_rehearsal/edits.tcl`` on ``6_final.odb``, 8 threads
   (8.6 minutes, most of it the router's first passes over the whole block).
2. ``make -C flow stream BUILD=build/spare_rehearsal``: the changed layout's GDS, without time stamps.
3. ``signoff run signoff/rhc_spare_rehearsal.toml --only frozen,routing,antenna,drc -j 4`` with
   ``layout`` set to the changed layout and ``start`` to release-4's results.

The edit took the spare group nearest the core's centre, spare_g25 at (1,103.04, 733.32) um, and the
nearest logic net with one to four loads, at least 2 ns of setup slack on placement estimates and its
driver within 100 um of the group::

    rehearsal net u_output.u_shot_out.d\[12\]: 4.065 ns of setup slack, driver 7 um from the group
    spare cell taken: spare_g25_inv_1
    spare cell taken: spare_g25_inv_0
    inverter pair spare_g25_inv_1 spare_g25_inv_0 on u_output.u_shot_out.d\[12\]: 1 loads moved behind it
    nets routed again: 4 (spare_g25_tie_1, u_output.u_shot_out.d\[12\], u_output.u_shot_out.d\[12\]_eco_pair,
        u_output.u_shot_out.d\[12\]_eco_out)

The net runs from _40986_ (the output stage's select) to bit 12 of the shot output register. The two
inverters left their group's tie net spare_g25_tie_1, which keeps its other six inputs. Detailed routing
ended with no violation and ``check_antennas`` found none.

What changed, from the DEF of release-4 and of the changed layout:

=====================================  ==================================  ==================================
Net                                    Before (um; cuts)                   After (um; cuts)
=====================================  ==================================  ==================================
u_output.u_shot_out.d[12]              Metal2 0.8, Metal3 145.0; 2 Via1,   Metal2 7.2, Metal3 3.4; 2 Via1,
                                       2 Via2                              2 Via2
u_output.u_shot_out.d[12]_eco_pair     (new)                               Metal2 3.2; 2 Via1
u_output.u_shot_out.d[12]_eco_out      (new)                               Metal2 8.4, Metal3 151.4; 2 Via1,
                                                                           2 Via2
spare_g25_tie_1                        Metal2 3.6, Metal3 22.1; 9 Via1,    Metal2 3.6, Metal3 16.8; 7 Via1,
                                       8 Via2                              6 Via2
=====================================  ==================================  ==================================

Only these four nets differ. The components (cells, places, orientations, fill) and the special nets
(the power grid) are equal in the two DEFs, so the change lies in Metal2, Metal3, Via1 and Via2; Metal1,
Metal4, Metal5, TopMetal1 and every base layer are as they were.

Sign-off of the changed layout (``signoff/rhc_spare_rehearsal.toml``, which includes the block's own
configuration and adds a ``[frozen]`` table on release-4's ``6_final.odb`` keeping base_layers, logic,
clock_tree, ports, pins, pin_order and outline)::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed (every item 0 changes)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (862 KLayout rules, 0 markers, 2,731 s)
    SIGNOFF PARTIAL rhc_spare_rehearsal: 4 passed (the other groups were left out with --only)
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4 router_violations=0

The frozen check counts the inverter pair as no logic change, as its help says it allows. Timing is not
part of this configuration's run; OpenSTA on the changed layout's own extraction (``flow/extract.tcl``,
the func SDC) gives the register's D pin 4.124 ns of setup slack at slow and 0.286 ns of hold (4.039 and
0.284 ns on release-4), and the whole block +0.166 ns of setup at slow and +0.031 ns of hold at fast. The rehearsal found no fault in the spares' placement or pin
access.
