# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan and spare cells, clocking, power grid, scan and the physical design flow), the interface (ports,
registers and every case where two requests meet), the integration notes with the hand-off views, and
the design review.

## Release 1.5

![Release 1.5: the routed block with its spare groups in red (run release-6)](runs/release-6-layout.png)

Release 1.5 is commit fe48e4a. It is a respin of release 1.4 for the chip's next base-layer tape-out,
with the same function (STATUS.CLIPPED now native in the RTL), the same outline, ports, pins and pin
order, and a new layout from the RTL's own flow. Sign-off measures 58.54 mW on the bench's workload at
typical, against release 1.4's 68.67 mW and the goal of 61.8 mW (14.8% less). Release 1.5 is **signed off**: one `make signoff` from a clean clone ended in SIGNOFF PASS with every project script passing (run release-6, runs/release-6.rst, with one test script replaced mid-run as that record says), and `signoff run signoff/rhc.toml --release` on its results ended in SIGNOFF PASS with the release bars (31 passed, the lock compared, frozen 4 of 4, record 17 of 17). A second flow of fe48e4a gave equal files and views (run repeat-4), whose sums are `runs/release-1.5.sha256`.

Two causes made most of the difference. The power table of release 1.4 is runs/power-1.rst.

- **Clock tree buffers.** The tree builder builds every level from the largest buffer in its list, so
  release 1.4 held 1,821 sg13g2_buf_16 tree buffers, 1,479 of them below the clock gates with about
  20 fF of load each. Together they drew 16.0 mW of the clock network's 20.3 mW. The flow now sizes each
  buffer below a gate, and each leaf buffer of the trunks, to its load right after the builder
  (sg13g2_buf_4 up to 45 fF, sg13g2_buf_8 up to 100 fF). The trunks keep the builder's sizes, because
  shrinking them too moved the register tree and the gates' tree apart at global route (runs/route-10.rst).
  The clock network fell from 20.28 to 12.99 mW.
- **Scrub reads in idle cycles.** The scrub read every grid bank's port B in every free cycle, idle ones
  included, at 36 pJ a read. It now reads only in the four advance cycles after each step of the shot
  time, because words age only when the shot time steps (commits b9c6031 and 26b26b2). The macros fell
  from 30.09 to 27.31 mW, as the what-if in runs/power-1.rst predicted (2.78 mW).

Before the layout was routed, `flow/power_estimate.tcl` estimated each tree stage's database with
release-5's workload activity: 68.15 mW for release 1.3's tree (release-4, release 1.4's cells) and
61.46 mW for release 1.5's (c06281c's tree stage, run by hand on route-11's placement of the same
netlist), both with release 1.4's macro
activity and so without the scrub window's gain.

Release 1.4 (release-5) against release 1.5 (release-6), both from sign-off unless the row says
otherwise; the clock cells and registers are counted on each final database, and the SRAM pins and
utilization come from the flow's own reports:

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Power, total (mW) | 68.67 | 58.54 |
| Clock network (mW) | 20.28 | 12.99 |
| Macros (mW) | 30.09 | 27.31 |
| Registers (sequential, mW) | 9.93 | 9.79 |
| Logic and buffers (combinational, mW) | 8.38 | 8.45 |
| Internal / switching (mW) | 56.81 / 11.85 | 47.82 / 10.71 |
| Workload energy (nJ) | 6,434.9 | 5,485.3 |
| Setup, func, slow (ns) | 0.166 | 0.094 |
| Setup, func, typ (ns) | 1.748 | 1.695 |
| Setup, func, fast (ns) | 2.620 | 2.608 |
| Hold, func, slow (ns) | 0.134 | 0.097 |
| Hold, func, typ (ns) | 0.084 | 0.067 |
| Hold, func, fast (ns) | 0.031 | 0.032 |
| Setup, shift, slow (ns) | 21.343 | 21.295 |
| Setup, shift, fast (ns) | 22.807 | 22.776 |
| Clock skew, clk registers, slow (ns) | 0.347 | 0.577 |
| Port skew (ns) | 0.164 | 0.182 |
| Clock latency, clk, slow (ns) | 2.108 | 2.032 |
| Clock slew, typical (ps) | 62.1 | 69.4 |
| Synthesized cells | 32,281 | 32,415 |
| Registers | 5,384 | 5,387 |
| Placed cells | 44,269 | 44,692 |
| Standard-cell area (mm2) | 0.834 | 0.791 |
| Signal wire (um) | 2,993,711 | 2,953,486 |
| Vias | 336,454 | 334,935 |
| IR drop (%) | 0.072 | 0.043 |
| Grid bank macros, each (mW) | 6.55 to 6.60 | 5.85 to 5.90 |
| Input buffer macros, each (mW) | 1.90, 1.91 | 1.90, 1.91 |
| Clock tree buffers (clkbuf) | 1,821, all sg13g2_buf_16 | 1,789: 221 buf_16, 660 buf_8, 908 buf_4 |
| Other clock cells | 174 long-leaf copies, 90 delay, 174 dummy loads, 81 early-leaf | 213, 73, 161, 54 |
| Registers behind a clock gate | 4,891 | 4,891 |
| Utilization (floorplan check, final) | 51.8% | 50.5% |
| SRAM clock pins against the registers' mean, slow (ps) | -106 to +157 | -119 to +144 |
| Frozen check | base layers, clock tree, ports, pins, pin order, outline against release 1.3: 0 changes | ports, pins, pin order, outline against release 1.4: 0 changes |


## Targets and results

Figures are from release-6 (runs/release-6.rst; table in `runs/index.rst`) unless a row names another
run. Earlier releases' figures are in the release history.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Power | 10% below release 1.4's 68.67 mW on the bench's workload at typical (goal 61.8 mW) | 58.54 mW (clock network 12.99, macros 27.31) | release-6 | met |
| Shot interval | at most 4 cycles | 4 | bench `test=workload`, release-6 | met |
| Latency | at most 19 cycles | 19 at most (a shot 1 cycle behind another) | bench `test=workload`, release-6 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items (the locked bench); 19 directed review cases; every run's shots equal to release 1.3's bench and model | release-6; `tests/review_cases` and `tests/shot_stream` in CI and release-6 | met |
| No setup or table write during a shot | never answered OKAY | the bench's write check passes | release-6 | met |
| STATUS.CLIPPED | as release 1.4 | the bench's CLIPPED tests pass; the seven mutants of the flag are each caught | release-6, `tests/clipped_mutants` | met |
| Scrub window | the grid banks' port B rests outside the clear, the scrub window and due writes | 0 accesses outside on the RTL; 8,264 on release 1.4's RTL and on survivor 11, which the check must fail | `tests/power/run.sh selftest` in CI and release-6 | met |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30 (survivors 11, 20, 26, 32), 20 of 20 | release-6 | met |
| Coverage | 90% lines and branches | 384 of 384 lines, 214 of 215 branches (the reset bypass's scan-mode arm) | release-6 | met |
| Cells | about 31,000 placed (62,000 synthesized planned, 1.5 x allowed) | 32,403 synthesized without buffers and ties (32,415 with them); 44,692 placed, of which 676 spare cells, all free | release-6 | within the size check, over the plan |
| Setup at 8.70 ns, every mode and corner | slack 0 | func +0.094 / +1.695 / +2.608 ns at slow / typ / fast; shift +21.295 ns or more | release-6 | met |
| Hold, every mode and corner | slack 0 | func +0.097 / +0.067 / +0.032 ns | release-6 | met |
| Recovery, removal, pulse width | slack 0 | removal +0.538 / +0.296 / +0.168 ns, recovery +3.554 ns or more | release-6 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0 pins over in every mode and corner | release-6 | met |
| The flow's own targets | 1.0 ns slew, Liberty's capacitance, fanout 8, at the end | no pin over (`6_final_targets.rpt`) | release-6 | met |
| Clocks | propagated, port registers within budget of the mean, clock slew at typical | port skew 0.182 ns at slow; clock slew 69.4 ps of 150 | release-6 | met |
| SRAM clock pins | within 150 ps of the registers' mean (specification, Clock trees) | -119 to +144 ps at slow, -44 to +62 ps at fast (`make -C flow integration`) | release-6 | met |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc 21/21, constrained 19/19, exceptions 3/3 | release-6 | met |
| Crossings | listed schemes | 8 of 8 | release-6 | met |
| Footprint | release 1.4's outline, ports, pins and pin order | 2,376 x 1,485 um; frozen 4 of 4 against release 1.4's `6_final.odb`, 0 changes each | release-6 | met |
| Utilization | at most 52% of the core less the keep-out | 50.5% by the floorplan check on the final layout | release-6 | met |
| Spare cells | every kind of release 1.3's groups within about 150 um of every cell, 1 to 2% of the area, all free | 52 groups, 676 cells, 11,888 um2 (1.50%), worst distance 139.7 um, 0 in use; the check fails with a group removed | release-6 | met |
| Scan | nine chains, eight core chains within 10%, full scan | 661 or 662 flops in chains 0 to 7, 93 in chain 8, 5,387 of 5,387; every chain shifts | release-6 | met |
| DRC with the kit's deck | clean | 0 markers (862 rules) | release-6 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | release-6 | met |
| Routing and antennas | no marker, open or short | 0 of 44,487 nets open, 0 violations, antenna clean | release-6 | met |
| Static IR drop | 3% per rail | 0.042% on VDD (0.498 mV), 0.043% on VSS (0.513 mV) | release-6 | met |
| Equivalence, netlist against RTL | proved | equiv 6 of 6 against the synthesis of release 1.5's RTL; rtl 7 of 7, 5,346 of 5,427 next states proved and 81 on 64 random runs of 20,000 cycles | release-6 | met |
| Gate-level runs | pass | gatesim 24 of 24 | release-6 | met |
| Four-state power-up | no control output unknown after reset | the selftest's good run passes and its run without resets fails | release-6 | met |
| Hand-off views | stand alone, checked against the layout | SDC, LEF and Liberty checks pass, each fails on its bad input | release-6 | met |
| Repeatable rebuild | equal views from a clean checkout | two flows of the same flow files: 25 stage files, 28 step DEFs and 10 views equal | release-6, repeat-4 | met on this machine |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check; sign-off's clock check
holds clock pins to 150 ps at typical.

## What is closed and what is open

Figures here are from release-6 (release 1.5) unless they name another run.

Closed: the specification and model, the RTL of release 1.1 with STATUS.CLIPPED (ae53f4d) and the scrub
window (b9c6031, 26b26b2), the testbench (locked, as release 1.4 has it), mutants, coverage, gate-level
runs, the directed review cases, the flag's mutants, the comparison of every run's shot stream with
release 1.3's, the scrub window's own check, the four-state power-up check, constraints for both modes,
the flow from synthesis through the ECO stage to a routed, streamed block in release 1.4's footprint, the
clock buffer sizes, spare cells with their checks, no pin over the flow's own targets at the end,
sign-off, the hand-off views and their checks, and the rebuild of release 1.4 from 6a679d6 (run rebuild-1).
The SRAM clock pins are within 150 ps of the registers' mean (-119 to +144 ps at slow), which closes the
miss of releases 1.3 and 1.4. Releases 1.0 to 1.4 stay signed off at their own commits.

Open (none is a sign-off miss; `tb/pending` holds only the locked row):

- release-6 took its start (release 1.4's database for the frozen check) from repeat-3's build of
  6a679d6; run rebuild-1 built 6a679d6 from a clean clone and matched release 1.4's sums.
- One script of release-6's clone, `tests/power/run.sh`, was replaced mid-run by fe48e4a's version
  before make reached it (runs/release-6.rst); the layout and every other script are c06281c's, which
  differs from fe48e4a in that file only.
- The registers' clock spread at slow grew from 0.355 to 0.582 ns with the smaller buffers; setup and hold
  are met, and which registers arrive latest has not been analysed. The clock network still holds 221
  sg13g2_buf_16 on the trunks and 73 delay buffers (about 7 mW together by the estimate on the tree
  stage), which the builder balances with; they were left as built.
- Mutants: on release 1.5's RTL the bench catches 26 of 30. Survivors 20, 26 and 32 are release 1.4's
  19, 25 and 31 (see the release history). Survivor 11 (stripe_pending stuck at 1 in the scrub window's
  reload) keeps the scrub running in every cycle: no output changes, and `tests/power/run.sh check` fails
  on it (8,264 port B accesses outside the window). The proofs of release 1.4's survivors are not in CI.
- No test writes hundreds of stripe starts without shots, the case that made the scrub window follow
  every step of the shot time (design review, row 23); it is argued in the specification only.
- The block holds more cells than the plan's 31,000 placed (specification, section Size).
- rtl: 81 of 5,427 next states (the lanes' product registers) rest on random runs, not on a proof.
- STATUS reads in traffic are checked loosely by the bench; the exact edges are tested in directed cases.
- Checksums were compared on this machine only; releases 1.2, 1.1 and 1.0 were not rebuilt this time.

## Changes since the RTL freeze

The RTL was frozen for release 1.0 at 4f8f1c4. Every change since then has a reason from a run's report
or a failing test:

| Commit | Change | Reason |
|---|---|---|
| f752ab8 | The factor register takes the multiply-add's 19-bit sum, and the clamp moves behind it | signoff-3: lookup-to-factor -0.398 ns, the last carry driving the clamp of all sixteen factor bits |
| dd581c2 | The clamp selects among zero, the dose at full scale and the dose product at the end of the last stage | route-4: with the clamp ahead of the dose product, factor-to-output -0.116 ns at placement |
| cda2f84 | `idle` in rhc_regs is a register, read by the access check and STATUS.IDLE | signoff-4: -0.147 ns from the output stage's pointer through idle and the access check to the weight table's clock-gate enables (+0.040 ns at placement in route-5, +3.868 ns from the register in route-6) |
| ae53f4d | STATUS[3] CLIPPED: the correction unit raises `clip` when a shot whose factor was clamped or whose dose saturated loads the output register, and the register block holds it in `clipped` until a stripe start or core reset; STATUS reads it | release 1.4's requirement: the writer's control software must learn when a shot's correction could not be applied exactly, so that it can mark the stripe |
| b9c6031, 26b26b2 | The grid banks' scrub reads run only in the four advance cycles after each step of the shot time (`scrub_enable` from `rhc_scrub_window`), so port B rests while the block is idle; 26b26b2 moved the counter out of rhc_decode, which is again release 1.4's | release 1.5's power table (runs/power-1.rst): release 1.4's scrub read port B in every free cycle, 8,110 reads a bank in the workload's 10,771 cycles, 2,065 of them outside the four cycles after a step of the shot time; about 3 mW on the workload |

## Release history

Releases 1.0 to 1.4, with their changes, their results against the release before and the commands that
rebuild each one from its own commit, are kept in
[Resist-heating dose corrector: release history](doc/release-history.rst). Release 1.4 (commit 6a679d6,
signed off by run release-5) is the last signed-off release.

## Building and testing

Every flow step that writes a result runs on eight threads (`flow_threads` in `flow/settings.tcl`);
`NUM_CORES` (default 8) sets only how many checks and sign-off jobs run side by side. With `STEP_DUMP`
set to a folder, each stage also writes a DEF after each of its steps.

The project needs the tools of the machine image: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the directed review cases, the flag's mutants, the shot-stream comparison and its selftest, the scrub window's check and its selftest, the flow through placement repair, the floorplan check and its three bad cases, and the early sign-off |
| `make bench` | the bench on the RTL through signoff |
| `tb/xcheck.sh selftest` | the four-state power-up check in Icarus, and the same run without resets, which must fail |
| `make start` | release 1.4 built from 6a679d6 in `build/release-1.4` (or `START=DIR`) and checked against `runs/release-1.4.sha256`; its `6_final.odb` is the reference of release 1.5's frozen check |
| `make place` | synthesis of the RTL through placement repair into `build/flow/`, with the flow's own stages |
| `make -C flow gds` | the flow's own stages on the RTL to GDS: routing, the ECO stage, fill and the GDS; `make -C flow from-STAGE` restarts from a stage |
| `tests/clipped_mutants/run.sh` | the bench on seven mutants of the CLIPPED logic; each must fail a run |
| `tests/shot_stream/run.sh [selftest]` | every run's delivered shots against release 1.3's bench and model; the selftest must tell a perturbed model apart |
| `tests/power/run.sh [check\|selftest] [RTL]` | the workload's macro accesses and stage duty on the RTL in the folder given; `check` fails on any grid-bank port B access outside the clear, the scrub window and due writes, and `selftest` must see it fail on release 1.4's RTL |
| `openroad -exit flow/power_estimate.tcl` | with ODB, ACTIVITY (a sign-off run's `activity/activity.tcl`) and SETTINGS: power of a placed or routed database at typical, as an estimate |
| `openroad -exit tests/power/split.tcl` | with RESULTS (a sign-off folder): its power by unit, by clock-tree kind and by register pin |
| `make views` | the hand-off views in `build/flow/views/` |
| `make checksums` | the views, then the SHA-256 of every stage's files in `build/flow/stages.sha256` and of the views in `build/flow/views.sha256` |
| `make check-release` | the views, checked against `runs/release-1.5.sha256` (or `SUMS=FILE`) with `sha256sum -c` |
| `flow/compare_builds.sh A B [STEPS_A STEPS_B]` | two `build/flow` folders compared file by file, and the DEFs after each step where `STEP_DUMP` wrote them; `selftest BUILD` must see a changed view fail |
| `make -C flow check-views check-views-bad` | the views' checks, and each check on a bad input, which must fail |
| `make -C flow integration` | clock latency and skew at each corner and metal density of the final layout |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers, chains and spare cells of the RTL's own placed design |
| `make -C flow check-spare-bad-case` | the floorplan check on the placed design with one spare group removed, which must fail on the reach |
| `make -C flow pictures` | layout pictures of the placed and the final design, and of the spare groups |
| `make signoff` | the start, the flow to GDS and the views, the checksums and the comparison's selftest, the views' and the integration scripts with their bad cases and the pictures, the floorplan check on the placed and the final layout and its three bad cases, the four-state check, the power check, the flag's mutants, the shot-stream comparison and its selftest, the scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml --record` in full, with its `[frozen]` table on the start |
| `flow/unit_size.sh` | cells of each unit from a hierarchical synthesis (specification, section Size) |
| `tests/review_cases/run.sh` | the directed cases of the design review and of the bench's surviving mutants, against the model |
| `tests/mutant27/run.sh`, `tests/mutant31/run.sh` | equivalence checks of two surviving mutants, each with its bad case |
| `make -C flow cts-clocks` | clock insertion and skew after the tree stage, on placement estimates |
| `make -C flow power-sources` | the IR-drop feed points of the final layout, for the `[power]` table of `signoff/rhc.toml` |

`.ci/run` installs what is missing and calls `make ci`.
