# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout of release 1.1 (run release-2)](runs/release-2-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan, clocking, power grid and scan), the interface (ports, registers and every case where
two requests meet), the integration notes with the hand-off views, and the design review.

## Release 1.1

Release 1.1 is the design and flow of commit 44c25fd. The block is **signed off**: `make signoff` ran
once, uninterrupted, from a clean checkout of 44c25fd in an empty environment (run release-2) and ended
in SIGNOFF PASS with every project script passing, and `signoff run signoff/rhc.toml --release` on its
results ended in SIGNOFF PASS with the release bars, the record check included (runs/release-2.rst).
`runs/signoff.csv` is the one release-2 wrote, and `signoff/pending` is empty.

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

Release 1.1 is rebuilt by `make signoff NUM_CORES=8` in a clean checkout of 44c25fd or of main, with the
lock's reference copy beside it. The flow is not bit-for-bit repeatable in release 1.1: two runs of the tree stage from the same placement
at the same thread count mirrored one cell more or less (runs/route-9.rst), so a rebuild of 44c25fd
gives a layout that differs in detail from release-2's. Release 1.0's flow repeated itself.

### Release 1.0 against release 1.1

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

## Release 1.0

Release 1.0 is the design and flow of commit 1db2e41, signed off by run release-1 (`make signoff` from a
clean checkout and `--release` on its results, both SIGNOFF PASS; runs/release-1.rst). Release-1's
databases equal those of route-7 (runs/signoff-7.rst), the same design run from eafda13 before the
Makefile fix of 1db2e41.

### Rebuilding release 1.0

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

## Targets and results of release 1.1

Figures are from release-2 (runs/release-2.rst; table in `runs/index.rst`) unless a row names another
run. Release 1.0's are in runs/release-1.rst.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4 | bench `test=workload`, release-2 | met |
| Latency | at most 19 cycles | 19 at most (a shot 1 cycle behind another) | bench `test=workload`, release-2 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items; 19 directed review cases | release-2; `tests/review_cases` in CI | met |
| No setup or table write during a shot | never answered OKAY | the bench's write check passes | release-2 | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30 (1 proved equivalent, 2 set aside), 20 of 20 | release-2 | met |
| Coverage | 90% lines and branches | 370 of 370 lines, 206 of 207 branches (the reset bypass's scan-mode arm) | release-2 | met |
| Cells | about 31,000 placed (62,000 synthesized planned, 1.5 x allowed) | 32,207 synthesized without buffers and ties (32,219 with them); 43,470 placed | release-2 | within the size check, over the plan |
| Setup at 8.70 ns, every mode and corner | slack 0 | func +0.128 / +1.734 / +2.604 ns at slow / typ / fast; shift +21.362 ns or more | release-2 | met |
| Hold, every mode and corner | slack 0 | func +0.206 / +0.113 / +0.047 ns; shift +0.206 / +0.113 / +0.050 ns | release-2 | met |
| Recovery, removal, pulse width | slack 0 | removal +0.601 / +0.335 / +0.194 ns, recovery +3.823 ns or more | release-2 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0 pins over in every mode and corner (worst SRAM output 51.25 fF of 64, worst SRAM input slew 0.509 ns of 0.595) | release-2 | met |
| Clocks | propagated, port registers within budget of the mean, clock slew at typical | port skew 0.110 ns (clk) and 0.153 ns (hclk) at slow; clock slew 58.4 ps of 150 | release-2 | met |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc 21/21, constrained 19/19, exceptions 3/3 | release-2 | met |
| Crossings | listed schemes | 8 of 8 | release-2 | met |
| Outline | 1.6:1 | 2,360 x 1,475 um (3.481 mm2, at most 3.745 mm2) | release-2 | met |
| Utilization | 52% of the core less the keep-out | 52.1% by the floorplan check on the final layout | release-2 | met |
| Scan | nine chains, eight core chains within 10% | 661 or 662 flops in chains 0 to 7, 93 in chain 8; every chain shifts | release-2 | met |
| DRC with the kit's deck | clean | 0 markers (862 rules) | release-2 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | release-2 | met |
| Routing and antennas | no marker, open or short | 0 of 43,787 nets open, 0 violations, antenna clean | release-2 | met |
| Static IR drop | 3% per rail | 0.046% on VDD (0.55 mV), 0.058% on VSS (0.70 mV), fed at TopMetal1 crossings of TopMetal2 straps every 200 um | release-2 | met |
| Power | 80 to 110 mW estimated at typical | 65.74 mW on the workload | release-2 | recorded |
| Equivalence, netlist against RTL | proved | equiv 6 of 6; rtl 7 of 7, 5,342 of 5,423 next states proved and 81 on 64 random runs of 20,000 cycles | release-2 | met |
| Gate-level runs | pass | gatesim 24 of 24 | release-2 | met |
| Four-state power-up | no control output unknown after reset | 964 control and 672 idle checks, all known; fails without resets | release-2 | met |
| Hand-off views | stand alone, checked against the layout | SDC, LEF and Liberty checks pass, each fails on its bad input | release-2 | met |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check; sign-off's clock check
holds clock pins to 150 ps at typical.

## What is closed and what is open

Figures here are from release-2 (commit 44c25fd) unless they name another run.

Closed: the specification and model, the RTL of release 1.1 (frozen at 66944cd, no change since), the
testbench with its write check, mutants, coverage, gate-level runs and the directed review cases, the
four-state power-up check, constraints for both modes, the flow from synthesis through a two-round
incremental ECO stage to a routed, streamed block on release 1.1's outline, sign-off (release-2), and
the hand-off views: plain SDC read back alone, an abstract that leaves the keep-out free, and Liberty
models within 10 ps of the routed block at their corner. The IR drop is fed as the chip feeds it.
Release 1.0 stays signed off at its own commit (release-1).

Open (none of them is a sign-off miss; `signoff/pending` is empty):

- The block holds 43,470 placed cells against the plan's about 31,000. Synthesis gives 32,207
  flip-flops, clock gates and logic cells; the decode's ring, the lanes' product and scrub and the
  tables' flip-flops keep four units over their plan (the specification's Size section). The flow adds
  11,263 cells, of which 6,943 are design-rule buffers, most of them for the Liberty's fanout limit of 8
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
- The flow is not bit-for-bit repeatable from the tree stage on: two runs from the same placement
  mirrored one cell more or less (runs/route-9.rst), so a rebuild of 44c25fd differs in detail from
  release-2; whether a rebuild's figures stay within the record check's tolerance has not been run.
  Release 1.0's flow repeated itself.
- Nine scan-enable pins of the segment table, behind one fanout buffer, end over the flow's own slew
  target of 1.0 ns (1.040 ns at slow on the flow's extraction of release-2's final layout; 1.19 ns in
  eco-11), and the ECO stage's second round did not mend them. The Liberty's and the SDC's limits, which
  sign-off checks, hold them.
- hclk's register skew rose from 0.012 ns (release-1) to 0.190 ns at slow; its port registers stay
  within 0.153 ns of the mean against a budget of 0.6 ns.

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
