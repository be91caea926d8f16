route-5 and eco-3: the frozen outline and the clamp at the end of the dose stage, to sign-off
=============================================================================================

``make signoff`` in a clean clone with seven threads. The clone was of commit ca45d4b, and it ran
through the tree stage. The run was then stopped, the clone moved to 5036ffd and to 9cf50b5 (global
route and ECO stage only, the stages before keep identical inputs), and ``make signoff`` went on from
global route with fourteen threads: routing, the ECO stage, final, GDS, the hand-off views, the
project's own checks and ``signoff run``. Global route took 35 minutes, detailed route 20, the ECO
stage 19.

.. image:: route-5-layout.png
   :width: 600

Changes against route-4
-----------------------

* RTL dd581c2: the clamp flags select among zero, the dose at full scale and the dose product at the
  end of the last stage, so that they no longer drive the factor's partial products.
* Global route removes runs of four or more single rebuffer cells, repairs design rules and repairs
  setup again by sizing (5036ffd). The ECO stage removes such runs, repairs design rules with the
  flow's 20% margins and setup with a margin of 0.15 ns, buffering allowed (9cf50b5).

Figures by stage
----------------

Slow corner unless stated, WNS and TNS in ns. Stall is the worst slack from shot_out_ready to any
clock-gate GATE pin and any macro MEN pin. Timing after routing reads sign-off's extraction rules
with the capacitance scaled by 1.12 at slow and 0.88 at fast.

=====================  =================  ==================  =================  ==========================
Stage                  Setup WNS / TNS    Hold slow / fast    Stall GATE / MEN   Other
=====================  =================  ==================  =================  ==========================
placement repair       -0.165 / -2.2      (ideal clocks)      (ideal clocks)     utilization 49.1%
clock tree             -0.055 / -0.09     +0.092 / +0.035     +0.212 / +0.261
global route           -1.184 / -12.6     +0.156 / +0.050     +0.361 / +0.353    overflow 0, 37 endpoints
detailed route         +0.028 / 0         -0.001 / -0.060     not timed          0 DRC markers; 11 hold misses
ECO, routed again      -0.147 / -0.46     +0.079 / +0.020     +0.421 / +0.731    7 endpoints, utilization 52.4%
=====================  =================  ==================  =================  ==========================

Global route
------------

The first setup repair reached -0.135 ns (the lookup-to-factor multiply-add). It left 99 rebuffer
cells in runs of four or more, and once they were removed and setup was repaired by sizing alone,
decode read -1.184 ns (``u_decode.current_class[0]`` through its fanout to the command stage). The runs
had kept side loads off critical nets. A repair with buffering allowed after the removal, run on the
same tree-stage database outside the flow (two threads), reached -0.113 ns instead.

Detailed routing made that estimate look far too pessimistic: on the extracted parasitics the routed
block met setup by 0.028 ns, and held 11 fast-corner hold misses down to -0.060 ns.

ECO stage
---------

The stage removed no buffer runs and inserted 7 buffers for design rules and 15 for hold. For setup it
inserted one buffer and swapped pins on five gates (+0.170 ns before routing again). Routing every net
again then left 7 endpoints short, the worst -0.147 ns on a weight-table enable::

    u_output.shot_pointer[1]/Q                                 2.718
    ... about 30 gates of the write decode and wire buffers ...
    _154259_/Y (sg13g2_nor2_1)                      0.729      9.848
    u_weights.gen_entry[8].u_entry.gen_group[0].u_gate.u_cell/GATE   slack -0.147

The ECO trades eleven hold misses for seven setup misses because it routes the whole block again,
clock nets included. Before the ECO every path met setup (worst +0.028 ns).

A second ECO round from the same routed database with a setup margin of 0.4 ns (the ECO stage of
9cf50b5 with only that value changed, six threads, outside the flow) repaired to +0.293 ns before
routing again and ended at -0.570 ns on 2 endpoints, from shot_out_ready to decode's class and valid
registers, with hold met (+0.023 ns at fast). It was not adopted. A larger margin does not survive
routing the whole block again, so the next step is an ECO that reroutes only the nets it touched and
keeps the clock nets as routed.
