Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is at the slow corner in ns,
hold is the worse of the slow and fast corners. Area is standard-cell area without fill.

==========  =======  =======  ===================  ======  ======  ======  ====  ==========  ======================
Run         RTL      Flow     Stage reached        WNS     TNS     Hold    Ovfl  DRC         Cell area, utilization
==========  =======  =======  ===================  ======  ======  ======  ====  ==========  ======================
place-1     d804f86  f20cf31  placement repair     -0.257  -3.2    n/a     n/a   n/a         0.796 mm2, 57.1%
route-1     0bd068a  8787c97  placement repair     -0.269  -2.6    n/a     n/a   n/a         51.4%
route-1     0bd068a  8787c97  clock tree           -0.369  -6.0    +0.028  n/a   n/a
route-1     0bd068a  8787c97  global route         -0.428  -6.0    +0.052  0     n/a
route-1     0bd068a  8787c97  GDS, extracted       -1.029  -5.3    -0.042  0     0 (router)  54.6%
signoff-1   0bd068a  8787c97  sign-off of route-1  -1.563  -51.6   -0.042  0     0 (kit)     54.6%
eco-1       0bd068a  (note)   ECO, extracted       -3.067  -203.7  +0.031  0     0 (router)
route-2     0bd068a  ffbba9c  placement repair     -0.140  -2.2    n/a     n/a   n/a         52%
route-2     0bd068a  ffbba9c  clock tree           -0.248  -5.7    +0.041  n/a   n/a
route-2     0bd068a  ffbba9c  global route         -0.742  -13.5   +0.031  0     n/a         56%
route-2     0bd068a  ffbba9c  routed, extracted    -0.425  -2.6    -0.006  0     0 (router)
route-3     4f8f1c4  ffbba9c  placement repair     -0.172  -2.3    n/a     n/a   n/a         52.6%
route-3     4f8f1c4  ffbba9c  clock tree           -0.008  -0.02   +0.045  n/a   n/a
route-3     4f8f1c4  ffbba9c  global route         -0.484  -9.3    +0.051  0     n/a         56%
route-3     4f8f1c4  ffbba9c  GDS, extracted       -0.288  -1.3    -0.016  0     0 (router)  0.948 mm2, 56.0%
signoff-2   4f8f1c4  ffbba9c  sign-off of route-3  -0.288  -2.9    -0.016  0     not run     56.0%
eco-2       4f8f1c4  b545bea  ECO, extracted       -0.398  -0.76   +0.018  0     0 (router)  0.949 mm2, 56.1%
signoff-3   4f8f1c4  b545bea  sign-off of eco-2    -0.398  -0.77   +0.018  0     0 (kit)     56.1%
route-4     f752ab8  f752ab8  placement repair     -0.116  -2.3    n/a     n/a   n/a         49%
route-4     f752ab8  f752ab8  clock tree           +0.049  0       +0.043  n/a   n/a
route-4     f752ab8  f752ab8  global route         -0.559  -5.0    +0.050  0     n/a         52%
route-5     dd581c2  ca45d4b  placement repair     -0.165  -2.2    n/a     n/a   n/a         49.1%
route-5     dd581c2  ca45d4b  clock tree           -0.055  -0.09   +0.035  n/a   n/a
route-5     dd581c2  5036ffd  global route         -1.184  -12.6   +0.050  0     n/a         52%
route-5     dd581c2  5036ffd  routed, extracted    +0.028  0       -0.060  0     0 (router)
eco-3       dd581c2  9cf50b5  ECO, extracted       -0.147  -0.46   +0.020  0     0 (router)  0.968 mm2, 52.4%
signoff-4   dd581c2  9cf50b5  sign-off of eco-3    -0.147  -0.46   +0.020  0     0 (kit)     52.4%
eco-5       dd581c2  652ae98  ECO, extracted       +0.171  0       +0.028  0     0 (kit)     0.967 mm2
route-6     cda2f84  652ae98  placement repair     -0.323  n/a     n/a     n/a   n/a         49%
route-6     cda2f84  652ae98  clock tree           -0.342  -13.0   +0.046  n/a   n/a
route-6     cda2f84  652ae98  global route         -0.113  -0.30   +0.050  0     n/a         52%
route-6     cda2f84  652ae98  routed, extracted    -0.049  -0.05   +0.018  0     0 (router)
route-6     cda2f84  652ae98  ECO, extracted       +0.025  0       +0.032  0     0 (router)  52%
signoff-5   cda2f84  652ae98  sign-off of route-6  -0.001  -0.001  +0.032  0     not run     52%
eco-6       cda2f84  ad239ed  ECO, two rounds      +0.044  0       +0.032  0     0 (router)
eco-7       cda2f84  00b0561  ECO, two rounds      +0.047  0       +0.032  0     0 (router)  52%
signoff-6   cda2f84  00b0561  sign-off of eco-7    +0.047  0       +0.032  0     9,823 chk   52%
eco-8       cda2f84  5076fb1  ECO, round 1 db      -0.005  -0.005  +0.032  0     0 (chk)     52%
eco-9       cda2f84  5076fb1  ECO, two rounds      +0.047  0       +0.032  0     0 (chk)     52%
route-7     cda2f84  5076fb1  routed, extracted    -0.075  -0.10   +0.018  0     0 (router)
route-7     cda2f84  5076fb1  ECO, two rounds      +0.047  0       +0.032  0     0 (router)  52%
signoff-7   cda2f84  5076fb1  sign-off of route-7  +0.047  0       +0.032  0     0 (kit)     52%
release-1   cda2f84  5076fb1  make signoff, PASS   +0.047  0       +0.032  0     0 (kit)     52%
release-1   cda2f84  5076fb1  --release, PASS      +0.047  0       +0.032  0     0 (kit)     52%
place-2     9c58696  231ff06  placement repair     -0.152  -3.1    n/a     n/a   n/a         0.784 mm2
place-3     66944cd  a18d522  placement repair     -0.135  -3.3    n/a     n/a   n/a         0.697 mm2, 48.4%
route-8     66944cd  a18d522  clock tree           -0.132  -0.57   +0.040  n/a   n/a         0.800 mm2
route-8     66944cd  a18d522  global route         -0.060  -0.30   +0.053  0     n/a         0.810 mm2
route-8     66944cd  a18d522  routed, extracted    -0.026  -0.14   +0.022  0     0 (router)
route-8     66944cd  a18d522  ECO, extracted       +0.121  0       +0.048  0     0 (router)  0.810 mm2, 51.8%
signoff-8   66944cd  a18d522  sign-off of route-8  +0.121  0       +0.048  0     0 (kit)     51.6%
eco-10      66944cd  (note)   ECO round 1, stop    -0.293  -1.6    -0.548  0     n/a
route-9     66944cd  225c19e  clock tree           -0.019  -0.03   +0.040  n/a   n/a
route-9     66944cd  225c19e  global route         -0.059  -0.29   +0.052  0     n/a
route-9     66944cd  225c19e  routed, extracted    +0.042  0       -0.002  0     0 (router)
route-9     66944cd  225c19e  ECO, extracted       +0.173  0       +0.047  0     0 (router)
cts-12      66944cd  5e37ee0  clock tree           -0.129  -0.71   +0.048  n/a   n/a
eco-11      66944cd  44c25fd  sign-off of ECO      +0.130  0       +0.047  0     0 (kit)     0.818 mm2, 51.8%
release-2   66944cd  44c25fd  clock tree           -0.129  -0.71   +0.048  n/a   n/a         0.808 mm2
release-2   66944cd  44c25fd  global route         -0.064  -0.26   +0.052  0     n/a         0.818 mm2
release-2   66944cd  44c25fd  routed, extracted    +0.073  0       +0.027  0     0 (router)
release-2   66944cd  44c25fd  sign-off             +0.128  0       +0.047  0     0 (kit)     0.818 mm2, 51.8%
release-3   66944cd  90b3da1  placement repair     -0.079  -0.32   n/a     n/a   n/a         0.699 mm2, 48.5%
release-3   66944cd  90b3da1  clock tree           -0.162  -1.38   +0.047  n/a   n/a         0.810 mm2
release-3   66944cd  90b3da1  global route         -0.112  -0.69   +0.055  0     n/a         0.819 mm2
release-3   66944cd  90b3da1  routed, extracted    +0.124  0       +0.022  0     0 (router)
release-3   66944cd  90b3da1  sign-off             +0.109  0       +0.032  0     0 (kit)     0.819 mm2, 51.9%
repeat-1    66944cd  90b3da1  hand-off views       +0.109  0       +0.032  0     n/a         equal to release-3
spares-1    66944cd  3adf78e  clock tree           -0.140  -0.37   +0.043  n/a   n/a         0.821 mm2, 52.2%
spares-1    66944cd  3adf78e  global route         -0.118  -0.53   +0.037  0     n/a         0.831 mm2, 52.47%
eco-12      66944cd  3adf78e  ECO, final           +0.097  0       +0.032  0     0 (router)  release-3's, 0 pins over
place-4     66944cd  fa18340  placement repair     n/a     n/a     n/a     n/a   n/a         0.709 mm2, 48.1%
release-4   66944cd  c5d07d4  placement repair     -0.010  -0.04   n/a     n/a   n/a         0.709 mm2, 48.1%
release-4   66944cd  c5d07d4  clock tree           0.000   0       +0.044  n/a   n/a         0.823 mm2
release-4   66944cd  c5d07d4  global route         -0.049  -0.34   +0.052  0     n/a         0.834 mm2
release-4   66944cd  c5d07d4  routed, extracted    +0.163  0       +0.029  0     0 (router)
release-4   66944cd  c5d07d4  sign-off             +0.166  0       +0.031  0     0 (kit)     0.834 mm2, 51.8%
repeat-2    66944cd  c5d07d4  hand-off views       +0.166  0       +0.031  0     n/a         equal to release-4
rehearsal   66944cd  d46400c  metal-only ECO       n/a     n/a     n/a     0     0 (kit)     release-4's, 4 nets
clipped-1   ae53f4d  ae53f4d  metal-only ECO       +0.166  0       +0.031  0     0 (kit)     release-4's, 34 nets
release-5   ae53f4d  6a679d6  metal-only ECO       +0.166  0       +0.031  0     0 (router)  release-4's cells
release-5   ae53f4d  6a679d6  sign-off             +0.166  0       +0.031  0     0 (kit)     0.834 mm2, 51.8%
repeat-3    ae53f4d  6a679d6  hand-off views       +0.166  0       +0.031  0     n/a         equal to release-5
cts-13      ae53f4d  8ac7ac4  clock tree           +0.019  0       n/a     n/a   n/a         release-4's placement
route-10    b9c6031  8ac7ac4  placement repair     -0.042  -0.06   n/a     n/a   n/a
route-10    b9c6031  8ac7ac4  clock tree           -0.189  -0.19   +0.047  n/a   n/a
route-10    b9c6031  8ac7ac4  global route         -0.863  -23.6   +0.051  0     n/a         stopped
cts-14      b9c6031  (note)   clock tree           -0.115  -0.12   +0.046  n/a   n/a         route-10's placement
route-11    26b26b2  26b26b2  placement repair     -0.016  n/a     n/a     n/a   n/a         tree stage stopped
cts-15      26b26b2  c06281c  clock tree           +0.059  0       +0.046  n/a   n/a         route-11's placement
cts-15      26b26b2  c06281c  global route         -0.296  -1.9    +0.050  0     n/a
release-6   26b26b2  c06281c  routed, extracted    +0.002  0       +0.033  0     0 (router)
release-6   26b26b2  c06281c  GDS, extracted       +0.156  0       +0.032  0     0 (router)  0.791 mm2, 50.5%
release-6   26b26b2  c06281c  sign-off             +0.094  0       +0.032  0     0 (kit)     0.791 mm2, 50.5%
repeat-4    26b26b2  fe48e4a  hand-off views       +0.156  0       +0.032  0     n/a         equal to release-6
speed-1     26b26b2  c06281c  sign-off at 8.00 ns  -0.606  -42.6   +0.032  0     n/a         release-6's layout
route-12    26b26b2  ba4bc0c  placement repair     -0.659  n/a     n/a     n/a   n/a         stopped
route-13    26b26b2  296aea7  placement repair     -0.177  -0.96   n/a     n/a   n/a         48%
route-13    26b26b2  296aea7  clock tree           -0.452  -19.2   +0.044  n/a   n/a
route-13    26b26b2  296aea7  global route         -1.029  -77.5   +0.050  0     n/a         route stopped, ODB-0373
route-13    26b26b2  5008751  routed, extracted    -0.374  -3.5    +0.023  0     0 (router)
route-13    26b26b2  4e5547e  ECO, three rounds    -0.238  -1.7    +0.038  0     0 (router)  50.9%
signoff-9   26b26b2  4e5547e  sign-off at 8.25 ns  +0.012  0       +0.038  0     stopped     grid: trunk supplies
release-7   26b26b2  5008751  make signoff, start  n/a     n/a     n/a     n/a   n/a         release 1.5 rebuilt, OK
signoff-10  26b26b2  1a2a2ad  sign-off at 8.00 ns  -0.238  -1.7    +0.038  0     0 (kit)     0.805 mm2, 50.7%
route-14    d7f0b0a  d7f0b0a  placement repair     -0.410  n/a     n/a     n/a   n/a         stopped
route-15    d7f0b0a  (note)   placement repair     -1.066  n/a     n/a     n/a   n/a         stopped
route-16    26b26b2  (note)   placement repair     -1.278  n/a     n/a     n/a   n/a         stopped
route-17    (note)   6a142a3  placement repair     -0.769  -26.2   n/a     n/a   n/a         stopped
route-18    (note)   6a142a3  placement repair     -2.423  -64.1   n/a     n/a   n/a         stopped
route-19    (note)   (note)   placement repair     -0.744  -7.2    n/a     n/a   n/a         stopped
route-20    (note)   (note)   placement repair     -0.350  -3.1    n/a     n/a   n/a         stopped
route-21    (note)   (note)   placement repair     -0.228  -3.3    n/a     n/a   n/a
route-21    (note)   (note)   clock tree           -0.600  n/a     n/a     n/a   n/a
route-21    (note)   (note)   global route         -1.240  -122.9  n/a     n/a   n/a         deposit's carry-save tree
release-8   26b26b2  6a142a3  make signoff, flow   -0.238  -1.7    +0.038  0     0 (router)  route-13's files, equal
repeat-5    26b26b2  6a142a3  hand-off views       -0.238  -1.7    +0.038  0     n/a         equal to release-8
==========  =======  =======  ===================  ======  ======  ======  ====  ==========  ======================

Records:

- place-1: first synthesis and placement on the plan's die, the cell count and the choice of LANES.
- route-1: die from the measured area, clock tree, routing and GDS.
- eco-1: first post-route ECO round; hold closed, setup worse.
- signoff-1: first full sign-off on the routed block.
- own-checks-1: scan shift, TopMetal2 and four-state checks.
- route-2: flow-only slew and wire targets, corner-scaled estimates and port buffers on route-1's RTL.
- route-3: the factor's multiply-add in one adder, routed and streamed with the hand-off views.
- signoff-2: sign-off of route-3 without DRC.
- eco-2: sign-off fixes and timing repair on route-3, routed again.
- signoff-3: sign-off of eco-2, with the run record.
- route-4: the frozen outline and the factor registered before its clamp, stopped in detailed route.
- route-5: the clamp at the end of the dose stage, routed, with its ECO round eco-3.
- signoff-4: sign-off of eco-3, with the run record.
- bank-collision-check: the assertion that guards the grid banks, seen failing on two altered lanes.
- eco-5: the incremental ECO stage on route-5's routed database, with a sign-off of the layout checks.
- route-6: registered idle, hold margin at the SRAMs before routing, incremental ECO; the bench's write check.
- signoff-5: sign-off of route-6: setup by 1 ps, one SRAM pin, and a chain on the reset synchronizer.
- eco-6: the ECO stage's second round, and eco-7 with clock nets kept and the budgets' reference re-read.
- signoff-6: sign-off of eco-7's layout: timing, pins, crossings and LVS pass; the router's patches were lost.
  eco-8 and eco-9, in the same record: extraction in its own session keeps them; eco-9's layout passes the
  routing, slack, electrical, crossing and antenna checks, and eco-8's two-round layout DRC, LVS and IR too.
- signoff-7: route-7, a clean ``make signoff`` of eafda13, stopped at the four-state script on an unset kit
  path, and its sign-off after the fix: SIGNOFF PASS.
- release-1: ``make signoff`` of 1db2e41 from a clean clone, uninterrupted, and the ``--release`` run on its
  results; both SIGNOFF PASS. Release 1.0.
- place-2: trial placement of the recovered lanes and tables on release 1.0's outline; place-3: the full
  recovered RTL on release 1.1's outline of 2,360 x 1,475 um, with the synthesis script judged against ORFS's.
- route-8: release 1.1's first layout, from place-3; signoff-8: its sign-off, open on clock slew at typical.
  eco-10, in the same record: long clock leaves split after routing, which broke setup and hold; stopped.
- route-9: route-8's placement with long clock leaves split at their own level, routed; cts-12: early-leaf
  buffers in groups; eco-11: SRAM outputs buffered at the pin in the ECO stage, with its sign-off.
- release-2: ``make signoff`` of 44c25fd from a clean clone, uninterrupted, and the ``--release`` run on its
  results. Release 1.1.
- repeat-1: where two runs of the flow parted (cell mirroring), the fixes of release 1.2, and a second flow
  of 90b3da1 whose every stage, step and view equals release-3's.
- release-3: ``make signoff`` of 90b3da1 from a clean clone, uninterrupted, and the ``--release`` run on its
  results. Release 1.2.
- spares-1: the first spare groups in release-3's placement, through global route; eco-12: the ECO stage's
  slew repair on release-3's routed database; place-4: the grown outline of release 1.3, through placement
  repair (one record).
- release-4: ``make signoff`` of c5d07d4 from a clean clone, uninterrupted, and the ``--release`` run on its
  results. Release 1.3.
- repeat-2: a second flow of c5d07d4 whose every stage, step and view equals release-4's.
- rehearsal-1 (row ``rehearsal``): an inverter pair from the spare cells wired into a copy of release-4's
  layout by metal only, with its sign-off against the unchanged layout.
- clipped-1: STATUS.CLIPPED wired from spare cells into release-4's routed layout by metal only, worked out
  and signed off in part before the release run.
- release-5: ``make signoff`` of 6a679d6 from a clean clone, uninterrupted (the start taken from
  release-4's build of c5d07d4), and the ``--release`` run on its results. Release 1.4.
- repeat-3: ``make start`` from a clean clone, then a second flow of 6a679d6 whose ECO, GDS and views
  are compared with release-5's.
- power-1: where release 1.4's 68.67 mW goes (release-5's sign-off power by class, unit and macro, the
  workload's macro accesses and duty on the RTL), and the plan of fixes for release 1.5.
- cts-13: the tree stage alone on release-4's placement with the builder's buffer options and with
  buffers sized after the builder, each with a power estimate (record in runs/route-10.rst).
- route-10: the first layout of release 1.5 (8ac7ac4), stopped at global route at -0.86 ns; route-11 (26b26b2),
  stopped in the tree stage on an SRAM with no free leaf in reach; cts-15: c06281c's tree stage and global
  route on route-11's placement; cts-14: the
  tree stage again on its placement with only the gates' trees sized, from the working tree before
  26b26b2 (one record).
- rebuild-1: release 1.4 rebuilt from a clean clone of 6a679d6 as its section of the release history
  says, its start included; every view matched its sums.
- release-6: ``make signoff`` of c06281c (with fe48e4a's ``tests/power/run.sh``) from a clean clone, and
  the ``--release`` run on its results. Release 1.5.
- repeat-4: a second flow of fe48e4a whose views are compared with release-6's.
- speed-1: release 1.5's routed layout (release-6) timed at 8.00 ns, the failing paths by class and the
  plan for release 1.6.
- route-12 to route-16: the first layouts at 8.00 ns. route-12 with the period alone, route-13 with the
  stall tree and the read-data registers at the macro pins, route-14 with decode restructured as well,
  route-15 and route-16 with Booth multipliers and Han-Carlson carries in synthesis (one record).
- release-7: ``make signoff`` of 5008751 (with 4e5547e's ECO stage), stopped in the ECO stage after its
  start had rebuilt release 1.5; signoff-9: route-13's final layout signed off at 8.25 ns, stopped on the
  trunk's supply pins; signoff-10: the same layout with the supplies connected, signed off at 8.00 ns
  (one record, runs/release-7.rst).
- route-17 to route-21: the limiting arithmetic of route-13 read and changed, each judged at placement
  repair and stopped: route-17 with the shot time behind a clock gate, route-18 with the factor's multiply
  split across two stages as well, route-19 with the shot time and the four multiply-adds mapped apart in
  synthesis, route-20 with their final adders as Kogge-Stone adders of kit cells, route-21 with decode's
  operand selects as registers as well (one record, runs/route-17.rst; changes in runs/route-19.patch and
  runs/route-21.patch against 6a142a3).
- release-8: ``make signoff`` of 6a142a3 from a clean clone, running when its record was written; repeat-5:
  a second flow of 6a142a3 to the views and checksums. Both rebuilt route-13's layout file for file, and
  their views are ``runs/release-1.6.sha256`` (one record, runs/release-8.rst).
- route-22 and route-23: the first layouts of release 1.7 at 8.70 ns, of fa92dc8 and baf68b2, each ending
  short of setup; their causes and the ECO stage's last round (one record, runs/route-22.rst).
- release-9: ``make signoff`` of 9027e26 on route-23's stages up to detailed routing, SIGNOFF PASS, and
  its ``--release`` run; repeat-6: a second flow of the same design and flow from a clean clone, equal to
  release-9 file for file. Release 1.7 (one record, runs/release-9.rst).
