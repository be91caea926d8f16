# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of release 1.0 (run release-1)](runs/release-1-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan, clocking, power grid and scan), the interface (ports, registers and every case where
two requests meet), the integration notes with the hand-off views, and the design review.

## Release 1.0

Release 1.0 is the design and flow of commit 1db2e41. The block is **signed off**: `make signoff` ran
once, uninterrupted, from a clean checkout of 1db2e41 in an empty environment (run release-1) and ended
in SIGNOFF PASS with every project script passing, and `signoff run signoff/rhc.toml --release` on its
results ended in SIGNOFF PASS with the release bars, the record check included (runs/release-1.rst).
`runs/signoff.csv` is the one release-1 wrote. The commits after dfacee4 work toward release 1.1 (below).

Release 1.0's `signoff/pending` was empty; the rows it holds now are release 1.1's. The flow repeats itself at a fixed thread count: release-1's databases equal
those of route-7 (runs/signoff-7.rst), the same design run from eafda13 before the Makefile fix of
1db2e41.

### Rebuilding release 1.0

Release 1.0 still builds from its commit. Its design meets the present limits; only its copy of the
limits file is older, so take the present one into the checkout before the run:

```
git checkout 1db2e41
git checkout main -- signoff/rhc.limits.toml
make signoff NUM_CORES=8
```

## Release 1.1, in progress

Release 1.1 recovers area at the same function, ports, schedule and targets, and fixes its own
outline. Until it is signed off, release 1.0 above is the released design and the targets table below
gives release-1's figures.

The deposit, its bilinear shares and the scroll mask in the decode, the lanes' product, age and weight
select, and the correction unit's table selects and full-scale dose were rebuilt (the specification's
Size, Deposit schedule, Evaluation lane and Correction unit sections; the design review's rows 13 to 16).
Synthesis now maps with our own copy of ORFS's area script without the wire-load model, which had left
45,409 buffers in release 1.0's flat netlist, and tie cells are shared by up to eight pins of one register
group or macro.

RTL freeze for release 1.1 is declared at commit 66944cd, after the trial placements place-2 and place-3
(runs/place-2.rst). From there every RTL change needs a reason from a run's report or a failing test. The
outline is fixed at 2,360 x 1,475 um (1.6:1): place-3 held 0.697 mm2 of standard cells, which with the
macros fill 48.4% of the core less the keep-out at placement, and release 1.0's growth of 14% from
placement to the final layout puts the final at about 51.4% (the specification's Floorplan section).

![Routed layout of release 1.1's first layout (run route-8)](runs/route-8-layout.png)

Release 1.0 against release 1.1 so far:

| Figure | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|
| rhc_decode cells | 17,972 | 10,979 | unit_size (1.0 with its synthesis settings) |
| rhc_lane cells, four lanes | 14,997 | 10,911 | unit_size |
| rhc_correct cells | 10,345 | 6,381 | unit_size |
| rhc_weights cells | 4,767 | 3,847 | unit_size |
| All units, less buffers | 47,459 | 34,331 | unit_size |
| Synthesized flat, less buffers and ties | 44,003 | 32,207 | release-1, route-8 |
| Placed cells | 59,837 | 43,292 | release-1, route-8 |
| Standard-cell area | 0.970 mm2 | 0.810 mm2 | release-1, route-8 |
| Outline | 2,448 x 1,530 um | 2,360 x 1,475 um | |
| Utilization, final layout (floorplan check) | 52.5% | 51.8% | release-1, route-8 |
| Power on the workload, typical | 69.14 mW | 65.54 mW | release-1, signoff-8 |
| Setup, worst (func, slow) | +0.047 ns | +0.121 ns | release-1, signoff-8 |
| Hold, worst (fast) | +0.032 ns | +0.048 ns | release-1, signoff-8 |
| Register clock skew, slow / fast | 0.457 / 0.194 ns | 0.302 / 0.149 ns | integration notes of release-1, route-8 |
| Earliest SRAM clock pin against the registers' mean, slow | -0.169 ns | -0.054 ns | release-1, route-8 |

route-8 (runs/route-8.rst) is release 1.1's first layout. Its sign-off (signoff-8, without `--record`)
passed 27 checks, DRC (0 markers), LVS, slack, electrical and crossings among them, and failed three: the
clock slew at typical, where six register clock pins of the segment table reach 212.65 ps against 150
(signoff/pending); IR drop, whose feed points were still release 1.0's (regenerated for the new die, it
passes at 0.058%); and the record, since `runs/signoff.csv` is release-1's. Slack in signoff-8: setup
+0.121, +1.738 and +2.609 ns in func at slow, typ and fast, and +21.391 ns or more in shift; hold +0.199,
+0.111 and +0.048 ns at slow, typ and fast in func, and +0.199, +0.111 and +0.052 ns in shift.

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

## Targets and results of release 1.0

Figures are from release-1 (records in `runs/`, table in `runs/index.rst`) unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4 | bench `test=workload`, release-1 | met |
| Latency | at most 19 cycles | 16 for a lone shot, 19 for a shot 1 cycle behind it | bench `test=workload`, release-1 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items | release-1 | met |
| No setup or table write during a shot | never answered OKAY | the bench's write check passes; fails with the idle term removed | release-1; route-6 for the failing case | met |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | release-1 | met |
| Coverage | 90% lines and branches | 355 of 355 lines, 201 of 202 branches (the reset bypass's scan-mode arm) | release-1 | met |
| Cells | about 31,000 placed (62,000 synthesized planned, 1.5 x allowed) | 44,003 synthesized without buffers and ties (89,414 with them); 59,837 placed | release-1 | within the size check, over the plan |
| Setup at 8.70 ns, every mode and corner | slack 0 | +0.047 ns worst (func, slow) | release-1 | met |
| Hold, every mode and corner | slack 0 | +0.032 ns worst (fast) | release-1 | met |
| Recovery, removal, pulse width | slack 0 | +0.195 ns worst (removal, fast) | release-1 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0 pins over in every mode and corner (worst SRAM output 59.1 fF of 64) | release-1 | met |
| Clocks | propagated, port registers within budget of the mean | port skew 0.217 ns of 0.5 at slow; clock slew 116 ps of 150 | release-1 | met |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc 21/21, constrained 19/19, exceptions 3/3 | release-1 | met |
| Crossings | listed schemes | 8 of 8 | release-1 | met |
| Outline | 1.6:1, frozen at 2,448 x 1,530 um | 2,448 x 1,530 um (goal met) | release-1 | met |
| Utilization | 52% of the core less the keep-out | 52.5% by the floorplan check on the final layout | release-1 | met |
| Scan | nine chains, eight core chains within 10% | 684 flops in chains 0 to 6, 685 in chain 7, 93 in chain 8; every chain shifts | release-1 | met |
| DRC with the kit's deck | clean | 0 markers (862 rules) | release-1 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | release-1 | met |
| Routing and antennas | no marker, open or short | 0 of 60,192 nets open, 0 violations, antenna clean | release-1 | met |
| Static IR drop | 3% per rail | 0.06% on VDD (0.75 mV) and VSS (0.70 mV), fed at TopMetal1 crossings of TopMetal2 straps every 200 um | release-1 | met |
| Power | 80 to 110 mW estimated at typical | 69.1 mW on the workload | release-1 | recorded |
| Equivalence, netlist against RTL | proved | equiv 6 of 6; rtl 7 of 7, one compare point of 18,837 on 20,000 random cycles | release-1 | met |
| Gate-level runs | pass | gatesim 24 of 24 | release-1 | met |
| Four-state power-up | no control output unknown after reset | 964 control and 672 idle checks, all known; fails without resets | release-1 | met |
| Hand-off views | stand alone, checked against the layout | SDC, LEF and Liberty checks pass, each fails on its bad input | release-1 | met |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check.

## What is closed and what is open

Closed: the specification and model, the RTL at full size with LANES = 4 (frozen, with three changes
since), the testbench with its write check, mutants, coverage and gate-level runs, the four-state
power-up check, constraints for both modes, the flow from synthesis through a two-round incremental ECO
stage to a routed, streamed block on the frozen outline, sign-off (release-1), and the hand-off views:
plain SDC read back alone, an abstract that leaves the keep-out free, and Liberty models within 10 ps of
the routed block at their corner. The IR drop is fed as the chip feeds it.

Open in release 1.0 (none of them is a sign-off miss):

- Mutant 27 (bit 6 of a recycle stamp in the live sweep, rtl/rhc_decode.sv) survives. It moves the
  retire age of a column from 3,072 to 3,008, where every word of the column is already older than
  2,048 and reads as zero. Its equivalence proof (tests/mutant27, on release 1.0's RTL) was run on both
  engines that the requirements allow for a 64-bit sum, each with a 75-minute limit. abc pdr, with
  traces on z3, proved 11 of the 12 assertions and left the one that carries the live flags open in
  frame 11. smtbmc z3 proved nothing: its 20-step induction fails from states that cannot be reached
  from reset, and its bounded check found no failure in the first seven cycles. So the mutant is not
  proved equivalent. On both engines the proof finds the counterexample when the same bit is stuck at 1.
  The script is not in CI.
- The block holds about 60,000 placed cells against the plan's 31,000 to 33,000; the specification's
  Size section gives each unit and its reason. The size check passes (44,003 of 93,000 without buffers).
- The SRAM clock pins are meant to be balanced to the registers' mean within 150 ps; in release-1 the
  earliest arrives 169 ps before it at slow, and 69 ps before it at fast (integration notes).
- The stall paths into the decode counters keep little setup margin (+0.047 ns in release-1), because
  the counters take their enable into their carry chains.
- rtl: one compare point of 18,837 (a decode stage bit) rests on 20,000 random cycles, not on a proof.

Open in release 1.1:

- Release 1.1 is not signed off. Its first layout (route-8) misses the clock slew limit at typical on
  six register clock pins (212.65 ps against 150, signoff/pending), and the clean `make signoff` of its
  final commit and the `--release` run have not run. The integration notes' clock, density, IR and power
  figures and the hand-off views in them are still release-1's.
- The block holds 43,292 placed cells against the plan's about 31,000. Synthesis gives 32,207 flip-flops,
  clock gates and logic cells; the decode's ring, the lanes' product and scrub and the tables' flip-flops
  keep four units over their plan (the specification's Size section). The flow adds 11,085 cells, of
  which 6,941 are design-rule buffers, most of them for the Liberty's fanout limit of 8 on wide nets such
  as the scan enable and the reset.
- Mutants on release 1.1's RTL: the bench catches 26 of 30 (the floor is 85%). The directed review
  cases kill survivors 6, 19 and 25 on copies of the RTL with each mutation. Survivor 25 is an inverter
  used twice; with only its use in the wrapping case mutated, it survives the directed cases too, and is
  argued unobservable (the column it changes holds no word newer than its last recycle), not proved.
  Survivor 31 (a lane's read-data load enable stuck at 1) reloads the word the register already holds;
  its equivalence check (tests/mutant31) passed its base case, and its induction step did not end within
  30 minutes, so it is not proved. Neither proof script is in CI.
- rtl in signoff-8: 81 of 18,237 compare points rest on 20,000 random cycles, not on a proof (release-1:
  1 of 18,837). They are the lanes' product registers, whose radix-4 Booth recoding the netlist
  comparison did not prove against the RTL; 5,342 of 5,423 registers' next states are proved and 64
  random runs found no difference.

## Building and testing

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
| `make -C flow check-views check-views-bad` | the views' checks, and each check on a bad input, which must fail |
| `make -C flow integration` | clock latency and skew at each corner and metal density of the final layout |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers and chains of the placed design |
| `make signoff` | the flow to GDS and the views, the views' and the integration scripts with their bad cases, the floorplan check on the placed and the final layout, the four-state, scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml --record` in full |
| `flow/unit_size.sh` | cells of each unit from a hierarchical synthesis (specification, section Size) |
| `tests/review_cases/run.sh` | the directed cases of the design review and of the bench's surviving mutants, against the model |
| `tests/mutant27/run.sh`, `tests/mutant31/run.sh` | equivalence checks of two surviving mutants, each with its bad case |
| `make -C flow cts-clocks` | clock insertion and skew after the tree stage, on placement estimates |
| `make -C flow power-sources` | the IR-drop feed points of the final layout, for the `[power]` table of `signoff/rhc.toml` |

`.ci/run` installs what is missing and calls `make ci`.
