place-1: first synthesis and placement on the plan's die
========================================================

RTL of commit d804f86 (with the register-bank change of 0bd068a), flow of f20cf31, eight threads, plan die
of 2,240 x 1,400 um. Synthesis through placement repair took 7 minutes.

Cell count and LANES
--------------------

Synthesis (ORFS, ABC_AREA = 1, flat) gave 87,299 cells, of which 42,992 are logic and flip-flops and the
rest are ABC's buffers and ties. After placement repair the block held 52,688 cells (9,734 buffers and
ties), 0.796 mm2 of cell area, against the plan's 31,000 to 33,000 and 0.65 mm2. The flip-flop count
(5,580) is close to the plan's 5,100. The excess is combinational logic in the decode (about 14,500 cells
when synthesized alone, against 6,000 planned: the deposit multipliers, three 64-to-1 stamp multiplexers
and the stamp registers) and in the correction unit (about 6,600 against 4,200).

LANES stays at 4. The throughput goal of the specification is one shot every 4 cycles, and two lanes take
8 cycles for the sixteen window reads, so the fallback would fail that goal. Two lanes would have saved
about 6,500 cells (two lanes of about 3,230 each when synthesized alone). The decode's bank mapping is
written for four banks, so LANES = 2 was not synthesized. The count stays well under the ceiling of
62,000.

Timing at placement
-------------------

Slow corner, ideal clocks, after detailed placement::

    CELLS total 52688 buffers_ties 9734 logic 42954 area 796133.3
    GROUP clk          WNS -0.257 TNS -3.2 violators 57
    GROUP hclk         WNS 0.000 TNS 0.0 violators 0
    GROUP asynchronous WNS 0.000 TNS 0.0 violators 0
    READY_TO_GATES worst 0.054523 violating 0 of 368
    READY_TO_MEN worst 0.062623 violating 0 of 24
    MACRO_READS worst 0.663888 violating 0

The worst clk paths run in ``u_correct`` from the segment lookup to the factor. The worst setup slack of
-0.257 ns is within 5% of the period (-0.44 ns). shot_out_ready reaches all 368 clock-gate enables with
+0.055 ns and all 24 macro enables with +0.063 ns.

What failed
-----------

Utilization came to 57.1% of the core less the keep-out against the target of 52%, because the cell
area is 22% above the plan. The floorplan check failed on it (its bound is 55%). run route-1 sizes the die
from this measured area.

