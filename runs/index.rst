Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is at the slow corner in ns,
hold is the worse of the slow and fast corners. Area is standard-cell area without fill.

=======  =======  =======  =========  =======  =======  ===================  ======  ======  ======  ====  ==========  ======================
Run        RTL      Flow     Stage reached        WNS     TNS     Hold    Ovfl  DRC         Cell area, utilization
=========  =======  =======  ===================  ======  ======  ======  ====  ==========  ======================
place-1    d804f86  f20cf31  placement repair     -0.257  -3.2    n/a     n/a   n/a         0.796 mm2, 57.1%
route-1    0bd068a  8787c97  placement repair     -0.269  -2.6    n/a     n/a   n/a         51.4%
route-1    0bd068a  8787c97  clock tree           -0.369  -6.0    +0.028  n/a   n/a
route-1    0bd068a  8787c97  global route         -0.428  -6.0    +0.052  0     n/a
route-1    0bd068a  8787c97  GDS, extracted       -1.029  -5.3    -0.042  0     0 (router)  54.6%
signoff-1  0bd068a  8787c97  sign-off of route-1  -1.563  -51.6   -0.042  0     0 (kit)     54.6%
eco-1      0bd068a  (note)   ECO, extracted       -3.067  -203.7  +0.031  0     0 (router)
=========  =======  =======  ===================  ======  ======  ======  ====  ==========  ======================

Records:

- place-1: first synthesis and placement on the plan's die, the cell count and the choice of LANES.
- route-1: die from the measured area, clock tree, routing and GDS.
- eco-1: first post-route ECO round; hold closed, setup worse.
- signoff-1: first full sign-off on the routed block.
- own-checks-1: scan shift, TopMetal2 and four-state checks.
- bank-collision-check: the assertion that guards the grid banks, seen failing on two altered lanes.
