eco-2: sign-off fixes and timing repair on route-3, routed again
================================================================

The ECO stage of commit b545bea (``flow/eco.tcl``) on route-3's routed database (5_2_route), with one
SPEF for each corner written by ``flow/extract.tcl`` (sign-off's rules, capacitance scaled by 1.12 and
0.88). Seven threads, 35 minutes, then the final stage and the GDS stream on the result.

.. image:: eco-2-layout.png
   :width: 600

The stage first removes every signal wire and guide, because resizing on the routed wires crashed in
the global router's net callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``) and incremental
routing from the stored guides stopped with GRT-0703 on nets that the antenna rounds had changed. Both
were seen on route-2's database. Timing comes from the extracted SPEF, read over placement estimates so
that a net the repair creates has a wire estimate of its own. Then:

* Chain 8's tail, ``u_ahb.u_core_ready_sync.stage1``, changed places with ``u_ahb.request``, which now
  ends the chain (the crossings failure of signoff-2).
* 66 input ports got an sg13g2_buf_4 at their pins, and the hclk root's nine loads moved below two new
  drivers (the electrical failures of signoff-2).
* repair_design without margins inserted two buffers and resized one cell on five nets. It did not
  mend the two input buffer macro pins over their own limits: after routing again they stayed over
  (B_DIN[18] 0.628 ns against 0.595 ns, A_DOUT[11] 70.9 fF against 64 fF, signoff-3).
* Setup repair took the slow corner from -0.288 to -0.077 ns with one buffer removed, two cells resized
  and three pins swapped. Hold repair inserted 11 buffers (+0.031 ns at fast).
* Legalization moved only new and resized cells (360 nets changed pins), and the block was routed again
  from fresh global routes: 0 DRC markers, 42 antenna violations repaired with 61 diodes in one round.

=============================  ======================  ======================
ns, flow's timing on           route-3 (before)        eco-2 (after)
sign-off's extraction
=============================  ======================  ======================
slow setup WNS / TNS           -0.288 / -1.32 (23)     -0.398 / -0.76 (4)
slow hold WNS                  +0.104                  +0.120
fast setup WNS                 +2.562                  +2.632
fast hold WNS                  -0.016 (1)              +0.018
stall GATE / MEN, slow         +0.082 / +0.274         +0.112 / +0.292
utilization                    56.0%                   56.1%
=============================  ======================  ======================

The failing endpoints fell from 23 to 4, all in the correction unit's lookup-to-factor multiply-add, but
the worst one lost 0.11 ns: routing the whole block again gave that path a longer route than route-3
had, and the repair before routing had left it at -0.077 ns with no margin. A second round would need a
setup margin on that group, or the multiply-add split in the RTL.
