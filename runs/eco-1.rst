eco-1: first post-route timing ECO on route-1
=============================================

The ECO stage (``flow/eco.tcl``, ``make -C flow eco``) reads the routed database of route-1 (5_2_route,
before fill), one SPEF for each corner written by ``flow/extract.tcl`` with the kit's rules and sign-off's
capacitance scaling (1.12 at slow, 0.88 at fast), and runs repair_design, setup repair, hold repair with
a 0.03 ns margin, legalization with unchanged cells locked, incremental global and detailed routing of the
touched nets, antenna repair and fill. It writes 6_1_eco.odb. ``make -C flow gds ECO=1`` streams it.
Four threads, 41 minutes.

==============================  =====================  =====================
Slow and fast corner, ns        before (route-1)       after eco-1
==============================  =====================  =====================
slow setup WNS / TNS            -1.563 / -51.5 (219)   -3.067 / -203.7 (217)
slow hold WNS                   +0.017                 +0.149
fast setup WNS                  +2.721                 +2.298
fast hold WNS / TNS             -0.042 / -0.334 (14)   +0.031 / 0
detailed route violations       0                      0
antenna violations              0                      0 (12 repaired)
==============================  =====================  =====================

Hold closed at both corners, and setup got worse. The repair warned::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

so every net that the repair created was timed without wires. Its new fanout buffers came out as
sg13g2_buf_1 driving 0.3 to 0.4 pF of routed wire, with slews up to 3.5 ns. The worst path became
``u_decode.time_now[10]`` to ``gen_lane[3].u_lane.scrub_addr[8]`` through two such buffers.

The stage now estimates parasitics from the incremental global route before it reads the SPEFs, so that
the SPEF holds on routed nets and new nets get wire estimates. A repair-only session with that change
left EST-0027 out and estimated -0.807 ns (18 endpoints) at the slow corner and +0.033 ns of hold at the
fast corner. That estimate has not been routed or extracted. The wire from ``u_inbuf.u_record`` into the
decode stays unbuffered, because the buffer moves failed (about 700 RSZ-0075 warnings), so even the
estimate misses setup. The eco-1 database is worse than its input and is not used for the GDS.

The round above ran an earlier version of ``flow/eco.tcl`` than the one committed with this record, which
differs by the estimate of the new nets' wires. Its figures are therefore not rebuilt by the committed
files.
