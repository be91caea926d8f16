# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of release 1.3 (run release-4)](runs/release-4-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan and spare cells, clocking, power grid, scan and the physical design flow), the interface (ports,
registers and every case where two requests meet), the integration notes with the hand-off views, and
the design review.

## Release 1.3

Release 1.3 is the design and flow of commit c5d07d4: release 1.2's RTL, testbench, model, constraints
and targets, with spare cells for metal-only fixes, an outline grown for them, and an ECO stage that
repairs slew on the extracted parasitics. The block is **signed off**: `make signoff` ran once,
uninterrupted, from a clean checkout of c5d07d4 in an empty environment (run release-4) and ended in
SIGNOFF PASS with every project script passing, and `signoff run signoff/rhc.toml --release` on its
results ended in SIGNOFF PASS with the release bars (runs/release-4.rst). `runs/signoff.csv` is the one
release-4 wrote, and `signoff/pending` is empty. A second flow of c5d07d4 from another clean checkout,
run at the same time (run repeat-2), gave equal files at every stage and equal views
(runs/repeat-2.rst).

![Spare groups of release 1.3 in red over the placed cells (run release-4)](runs/release-4-spares.png)

**Spare cells.** 52 groups stand on a staggered grid of 240 x 200 um over the rows, each of two
sg13g2_inv_2, an sg13g2_buf_2, an sg13g2_nand2_1, an sg13g2_nor2_1, an sg13g2_a21oi_1, an
sg13g2_mux2_1, an sg13g2_xor2_1, two sg13g2_sdfrbpq_1 and three sg13g2_tielo: SPARE_COUNTS. They are
11,888 um2, SPARE_PCT of the placed standard-cell area. Their inputs are tied low by their own ties and
their outputs are open; they are fixed and `dont_touch`. The flip-flops are on the clk tree (100) or,
in the two groups beside the AHB slave, on hclk's (4); they are held in reset and are not in the scan
chains. Every functional standard cell lies within REACH um of a whole group (limit 150). The
specification's Spare cells section gives the reasons for the mix and the grid, and the integration
notes list every group.

**Metal-only rehearsal.** On a scratch copy of release-4's routed layout, `make spare-rehearsal` put an
inverter pair from a spare group on a net with 2 ns of setup slack, by metal only, and signed the result
off with `signoff/rhc_spare_rehearsal.toml` against the unchanged layout: REHEARSAL (runs/rehearsal-1.rst).

@@REST13@@

## Earlier releases

@@REL12@@
### Release 1.1

Release 1.1 is the design and flow of commit 44c25fd, signed off by run release-2 (`make signoff` from
a clean checkout and `--release` on its results, both SIGNOFF PASS; runs/release-2.rst; its
`runs/signoff.csv` is the one at 3e302fb). It still builds from its commit: check out 44c25fd and run
`make signoff NUM_CORES=8` with the lock's reference copy beside the checkout. Its flow is not
repeatable: its placement-repair and tree stages call `optimize_mirroring` in the multithreaded session,
and two runs of its tree stage from release-2's placement gave databases that differ in one cell's
orientation (runs/repeat-1.rst), so a rebuild of 44c25fd differs in detail from release-2's layout. No
full rebuild of 44c25fd was run.

Release 1.1 recovers area at release 1.0's function, ports, schedule and targets, on an outline of its
own. The deposit, its bilinear shares and the scroll mask in the decode, the lanes' product, age and
weight select, and the correction unit's table selects and full-scale dose were rebuilt (the
specification's Size, Deposit schedule, Evaluation lane and Correction unit sections; the design
review's rows 13 to 16). Synthesis maps with our own copy of ORFS's area script without the wire-load
model, which had left 45,409 buffers in release 1.0's flat netlist, and a tie cell serves up to eight
pins of one register group or macro.

RTL freeze for release 1.1 was declared at commit 66944cd, after the trial placements place-2 and
place-3 (runs/place-2.rst); the RTL has not changed since. The outline is 2,360 x 1,475 um (1.6:1),
sized from place-3 for 52% of the core less the keep-out; the final layout fills 52.1% (floorplan
check, release-2). The flow changes after route-8, each from a run's finding (runs/route-8.rst,
runs/route-9.rst):

| Commit | Change | Reason |
|---|---|---|
| 225c19e | A clock leaf whose sinks span more than 250 um is split at its own level: its buffer moves to the nearest group of sinks and a copy on the same parent net drives each other group | signoff-8: 212.65 ps of clock slew at typical (limit 150) on segment-table registers 480 to 943 um apart behind one leaf buffer |
| 5e37ee0 | Early-leaf buffers serve their pins in groups of at most 250 um | route-9: one early-leaf buffer drove three registers 600 um apart, 180.24 ps at typical |
| 44c25fd | The ECO stage buffers, at the pin, an SRAM output whose extracted load is over 64 fF less the 20% design-rule margin | route-9: two read-data nets ended the ECO stage at 66.7 and 64.0 fF against the SRAM's 64 fF |

#### Release 1.0 against release 1.1

| Figure | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|
| rhc_decode cells | 17,972 | 10,979 | unit_size (1.0 with its synthesis settings) |
| rhc_lane cells, four lanes | 14,997 | 10,911 | unit_size |
| rhc_correct cells | 10,345 | 6,381 | unit_size |
| rhc_weights cells | 4,767 | 3,847 | unit_size |
| All units, less buffers | 47,459 | 34,331 | unit_size |
| Synthesized flat, less buffers and ties | 44,003 | 32,207 | release-1, release-2 |
| Placed cells | 59,837 | 43,470 | release-1, release-2 |
| Standard-cell area | 0.970 mm2 | 0.818 mm2 | release-1, release-2 |
| Outline | 2,448 x 1,530 um (3.745 mm2) | 2,360 x 1,475 um (3.481 mm2) | release-1, release-2 |
| Utilization, final layout (floorplan check) | 52.5% | 52.1% | release-1, release-2 |
| Power on the workload, typical | 69.14 mW | 65.74 mW | release-1, release-2 |
| Setup, worst (func, slow) | +0.047 ns | +0.128 ns | release-1, release-2 |
| Hold, worst (fast) | +0.032 ns | +0.047 ns | release-1, release-2 |
| Register clock skew, slow / fast | 0.457 / 0.194 ns | 0.341 / 0.200 ns | integration notes of release-1, release-2 |
| SRAM clock pins against the registers' mean, slow | -0.169 to +0.143 ns | -0.056 to +0.096 ns | release-1, release-2 |
| Clock slew at typical | 116 ps | 58.4 ps | release-1, release-2 |

### Release 1.0

Release 1.0 is the design and flow of commit 1db2e41, signed off by run release-1 (`make signoff` from a
clean checkout and `--release` on its results, both SIGNOFF PASS; runs/release-1.rst). Release-1's
databases equal those of route-7 (runs/signoff-7.rst), the same design run from eafda13 before the
Makefile fix of 1db2e41.

Release 1.0 still builds from its commit. Its design meets the present limits; only its copy of the
limits file is older, so take the present one into the checkout before the run:

```
git checkout 1db2e41
git checkout main -- signoff/rhc.limits.toml
make signoff NUM_CORES=8
```

`runs/signoff.csv` at 1db2e41 holds release 1.0's figures (signoff-7 wrote it, and release-1 wrote the same
file), so a `--release` run there compares with release 1.0's own record.

## RTL freeze of release 1.0

Release 1.0's RTL freeze was declared at commit 4f8f1c4. From there every RTL change needs a reason from a run's report
or a failing test. At freeze the routed block (eco-2) held 0.949 mm2 of standard cells (57,924
cells without fill) and 0.904 mm2 of macros, which fill 52% of the core less the keep-out on a 1.6:1 die
of 2,448 x 1,530 um with 20 um margins. That is the frozen outline, and the layout is drawn on it from
commit f752ab8 on. The locked limits now hold that die as a ceiling (die_area_um2 at most 3,745,440).

Changes since freeze:

| Commit | Change | Reason |
|---|---|---|
| f752ab8 | The factor register takes the multiply-add's 19-bit sum, and the clamp moves behind it | signoff-3: lookup-to-factor -0.398 ns, the last carry driving the clamp of all sixteen factor bits |
| dd581c2 | The clamp selects among zero, the dose at full scale and the dose product at the end of the last stage | route-4: with the clamp ahead of the dose product, factor-to-output -0.116 ns at placement |
| cda2f84 | `idle` in rhc_regs is a register, read by the access check and STATUS.IDLE | signoff-4: -0.147 ns from the output stage's pointer through idle and the access check to the weight table's clock-gate enables (+0.040 ns at placement in route-5, +3.868 ns from the register in route-6) |

## Targets and results of release 1.2

Figures are from release-3 (runs/release-3.rst; table in `runs/index.rst`) unless a row names another
run. Release 1.1's are in runs/release-2.rst and release 1.0's in runs/release-1.rst.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4 | bench `test=workload`, release-3 | met |
| Latency | at most 19 cycles | 19 at most (a shot 1 cycle behind another) | bench `test=workload`, release-3 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items; 19 directed review cases | release-3; `tests/review_cases` in CI | met |
| No setup or table write during a shot | never answered OKAY | the bench's write check passes | release-3 | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30 (1 proved equivalent, 2 set aside), 20 of 20 | release-3 | met |
| Coverage | 90% lines and branches | 370 of 370 lines, 206 of 207 branches (the reset bypass's scan-mode arm) | release-3 | met |
| Cells | about 31,000 placed (62,000 synthesized planned, 1.5 x allowed) | 32,207 synthesized without buffers and ties (32,219 with them); 43,515 placed | release-3 | within the size check, over the plan |
| Setup at 8.70 ns, every mode and corner | slack 0 | func +0.109 / +1.758 / +2.612 ns at slow / typ / fast; shift +21.463 ns or more | release-3 | met |
| Hold, every mode and corner | slack 0 | func +0.162 / +0.091 / +0.032 ns; shift +0.162 / +0.091 / +0.032 ns | release-3 | met |
| Recovery, removal, pulse width | slack 0 | removal +0.532 / +0.287 / +0.164 ns, recovery +3.551 ns or more | release-3 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0 pins over in every mode and corner (worst SRAM output 51.01 fF of 64, worst SRAM input slew 0.521 ns of 0.595) | release-3 | met |
| Clocks | propagated, port registers within budget of the mean, clock slew at typical | port skew 0.120 ns (clk) and 0.090 ns (hclk) at slow; clock slew 71.6 ps of 150 | release-3 | met |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc 21/21, constrained 19/19, exceptions 3/3 | release-3 | met |
| Crossings | listed schemes | 8 of 8 | release-3 | met |
| Outline | 1.6:1 | 2,360 x 1,475 um (3.481 mm2, at most 3.745 mm2) | release-3 | met |
| Utilization | 52% of the core less the keep-out | 52.1% by the floorplan check on the final layout | release-3 | met |
| Scan | nine chains, eight core chains within 10% | 661 or 662 flops in chains 0 to 7, 93 in chain 8; every chain shifts | release-3 | met |
| DRC with the kit's deck | clean | 0 markers (862 rules) | release-3 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | release-3 | met |
| Routing and antennas | no marker, open or short | 0 of 43,823 nets open, 0 violations, antenna clean | release-3 | met |
| Static IR drop | 3% per rail | 0.050% on VDD (0.61 mV), 0.048% on VSS (0.58 mV), fed at TopMetal1 crossings of TopMetal2 straps every 200 um | release-3 | met |
| Power | 80 to 110 mW estimated at typical | 65.85 mW on the workload | release-3 | recorded |
| Equivalence, netlist against RTL | proved | equiv 6 of 6; rtl 7 of 7, 5,342 of 5,423 next states proved and 81 on 64 random runs of 20,000 cycles | release-3 | met |
| Gate-level runs | pass | gatesim 24 of 24 | release-3 | met |
| Four-state power-up | no control output unknown after reset | the selftest's good run passes and its run without resets fails | release-3 | met |
| Hand-off views | stand alone, checked against the layout | SDC, LEF and Liberty checks pass, each fails on its bad input | release-3 | met |
| Repeatable rebuild | equal files from a clean checkout | two flows of 90b3da1: every stage's files, 28 step DEFs and 10 views equal | release-3, repeat-1 | met on this machine |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check; sign-off's clock check
holds clock pins to 150 ps at typical.

## What is closed and what is open

Figures here are from release-3 (commit 90b3da1) unless they name another run.

Closed: the specification and model, the RTL of release 1.1 (frozen at 66944cd, no change since), the
testbench with its write check, mutants, coverage, gate-level runs and the directed review cases, the
four-state power-up check, constraints for both modes, the flow from synthesis through a two-round
incremental ECO stage to a routed, streamed block on release 1.1's outline, sign-off (release-3), the
hand-off views: plain SDC read back alone, an abstract that leaves the keep-out free, and Liberty models
within 10 ps of the routed block at their corner, and a flow that rebuilds the block file for file
(release-3 against repeat-1). The IR drop is fed as the chip feeds it. Releases 1.0 and 1.1 stay signed
off at their own commits (release-1, release-2).

Open (none of them is a sign-off miss; `signoff/pending` is empty):

- Seven pins end over the flow's own slew target of 1.0 ns (flow's extraction at slow, `6_final_targets.rpt`):
  the two clock-gate enables of segment 5 and their driver, an sg13g2_nor2_2, at 1.146 to 1.148 ns, and
  four pins of u_ahb.request_addr[9]'s net at 1.004 to 1.012 ns. Release 1.2 mended release-2's nine
  scan-enable pins (1.040 ns) by placing the clock gates with their registers before placement repair,
  but the segment-5 gates then moved about 100 um more in the tree builder, away from their enable
  logic. Both nets read under the target on the estimates that the repairing stages use, and the ECO
  stage's design-rule repair, run on its own estimates, leaves them. A repair in the ECO stage on the
  extracted slews, as the stage already does for SRAM output loads, is the next step and has not been
  written. The Liberty's limits, which sign-off checks, hold these pins.
- The block holds 43,515 placed cells against the plan's about 31,000. Synthesis gives 32,207
  flip-flops, clock gates and logic cells; the decode's ring, the lanes' product and scrub and the
  tables' flip-flops keep four units over their plan (the specification's Size section). The flow adds
  11,308 cells, of which 6,935 are design-rule buffers, most of them for the Liberty's fanout limit of 8
  on wide nets such as the scan enable and the reset.
- Mutants on release 1.1's RTL: the bench catches 26 of 30 (the floor is 85%). The directed review
  cases kill survivors 6, 19 and 25 on copies of the RTL with each mutation. Survivor 25 is an inverter
  used twice; with only its use in the wrapping case mutated, it survives the directed cases too, and is
  argued unobservable (the column it changes holds no word newer than its last recycle), not proved.
  Survivor 31 (a lane's read-data load enable stuck at 1) reloads the word the register already holds;
  its equivalence check (tests/mutant31, smtbmc z3) passed its base case and its induction step did not
  end within 30 minutes; abc pdr on the same miter with the same strengthening (`tests/mutant31/run.sh
  pdr`, run from a copy whose proof task named that engine) stopped undecided at its 90-minute limit. So
  it is not proved. The pdr run's bad case, fetch_read stuck at 0, fails in 6 seconds. Neither proof
  script is in CI.
- Mutant 27 of release 1.0 (bit 6 of a recycle stamp in the live sweep) is not proved equivalent:
  abc pdr proved 11 of the 12 assertions and left the one that carries the live flags open, and smtbmc
  z3 proved nothing (tests/mutant27, on release 1.0's RTL, 75 minutes each). On both engines the proof
  finds the counterexample when the same bit is stuck at 1.
- rtl: 81 of 5,423 registers' next states (the lanes' product registers, behind the radix-4 Booth
  recoding) rest on 64 random runs of 20,000 cycles, not on a proof (release-1: one).
- hclk's register skew is 0.131 ns at slow (release-2 0.190, release-1 0.012). Its cause is the
  long-leaf split: four AHB address registers sit 300 um and more from the rest of the domain, and their copies of
  two leaves' buffers lengthen two parent nets (the specification's Clock trees section,
  runs/release-3.rst). The tree is kept: hclk has no skew target, and its port registers are within
  0.090 ns of the mean against 0.6 ns.
- The rebuild's checksums were compared between two builds on this one machine; a rebuild on another
  machine has not been compared.

## Building and testing

Every flow step that writes a result runs on eight threads (`flow_threads` in `flow/settings.tcl`);
`NUM_CORES` (default 8) sets only how many checks and sign-off jobs run side by side. With `STEP_DUMP`
set to a folder, each stage also writes a DEF after each of its steps.

The project needs the tools of the machine image: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the directed review cases, the flow through placement repair, the floorplan check and its two bad cases, and the early sign-off |
| `make bench` | the bench on the RTL through signoff |
| `tb/xcheck.sh selftest` | the four-state power-up check in Icarus, and the same run without resets, which must fail |
| `make place` | synthesis through placement repair into `build/flow/` |
| `make -C flow gds` | the whole flow through routing, the ECO stage, fill and GDS; `make -C flow from-STAGE` restarts from a stage |
| `make views` | the hand-off views in `build/flow/views/` |
| `make checksums` | the views, then the SHA-256 of every stage's files in `build/flow/stages.sha256` and of the views in `build/flow/views.sha256` |
| `make check-release` | the views, checked against `runs/release-1.2.sha256` (or `SUMS=FILE`) with `sha256sum -c` |
| `flow/compare_builds.sh A B [STEPS_A STEPS_B]` | two `build/flow` folders compared file by file, and the DEFs after each step where `STEP_DUMP` wrote them; `selftest BUILD` must see a changed view fail |
| `make -C flow check-views check-views-bad` | the views' checks, and each check on a bad input, which must fail |
| `make -C flow integration` | clock latency and skew at each corner and metal density of the final layout |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers and chains of the placed design |
| `make signoff` | the flow to GDS and the views, the checksums and the comparison's selftest, the views' and the integration scripts with their bad cases, the floorplan check on the placed and the final layout, the four-state, scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml --record` in full |
| `flow/unit_size.sh` | cells of each unit from a hierarchical synthesis (specification, section Size) |
| `tests/review_cases/run.sh` | the directed cases of the design review and of the bench's surviving mutants, against the model |
| `tests/mutant27/run.sh`, `tests/mutant31/run.sh` | equivalence checks of two surviving mutants, each with its bad case |
| `make -C flow cts-clocks` | clock insertion and skew after the tree stage, on placement estimates |
| `make -C flow power-sources` | the IR-drop feed points of the final layout, for the `[power]` table of `signoff/rhc.toml` |

`.ci/run` installs what is missing and calls `make ci`.
