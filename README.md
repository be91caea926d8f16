# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz (clk 8.70 ns, release 1.7) and takes one shot every
four cycles. It is configured through an AHB-Lite slave on a 50 MHz fabric clock.

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan and spare cells, clocking, power grid, scan and the physical design flow), the interface (ports,
registers and every case where two requests meet), the integration notes with the hand-off views, the
design review and the release history.

## Release 1.7

![Release 1.7's layout: the routed block with its spare groups in red (release-9)](runs/release-9-layout.png)

Release 1.7 is release 1.5's function with one change, in release 1.5's outline, ports, pins and pin
order, at 8.70 ns. A pending stripe start now waits until the scrub has had its four advance cycles
after the previous step of the shot time T (the specification, section Stripe start). Before, a sequencer
that held shot_out_ready low between stripe starts and raised it for one or two edges at a time could
step T faster than the scrub swept the grid banks. A word then kept its energy past 4,096 units, its
12-bit age wrapped, and a later shot read it as fresh energy: with one advance edge a start, a probe shot
left with dose 41,358 for 60,000. tests/stripe_starts runs that input and the one with two edges a start,
and every corrected shot matches the model; its selftest must see a start that does not wait (release
1.5's behaviour) and a scrub window that opens on shots alone fail them.

The design and flow are commit 9027e26. Against release 1.5 it changes:

- **RTL.** The stripe start's wait (fa92dc8), and the shot time and base behind a clock gate whose enable
  is the time enable (baf68b2), so that the stall reaches them only at the gate. The first layout at
  8.70 ns (route-22) failed on the shot time's increment behind the stall, which synthesis had merged
  with its enable. tests/rtl_equivalence proves decode and the scrub window equal to release 1.5's with
  the wait taken out, and the top level equal as text without it.
- **Flow.** Release 1.6's stall tree and read-data registers at the macro pins, global route's antenna
  repair with dont_touch lifted for its duration (route-22 stopped on a diode for a stall trunk net), and
  a last ECO round that buffers the slowest gate on each path that sizing leaves under the margin
  (route-23 ended at -0.132 ns on two factor-stage endpoints, each behind a size-2 gate driving 80 fF of
  wire). The records are runs/route-22.rst and runs/release-9.rst.
- **Floorplan check.** Utilization is held to 52.0% on the final layout, as the specification asks, and
  to 49.0% on the placed one, below the target by the 3.0 points that the tree and later repair may add
  (they added 2.3 in release-6 and route-22, at most 2.9 in route-13). `make -C flow
  check-utilization-bad-case` must see a placed layout at 49.1% fail.

**Release 1.7 is signed off.** `make signoff` of 9027e26 (run release-9, runs/release-9.rst) passed every
project script and ended in SIGNOFF PASS, 29 checks passed, at the locked limits: setup +0.059 ns at
slow with clk at 8.70 ns, 58.69 mW on the bench's workload against the goal of 61.8 mW, frozen 4 of 4
against release 1.5 rebuilt from fe48e4a. `rhc.lef` and `rhc_pins.csv` are byte for byte release 1.5's.
The views' sums are `runs/release-1.7.sha256`, the figures of sign-off's record `runs/signoff.csv`.
`signoff run signoff/rhc.toml --release` on release-9's results, from a clean clone of 0b3b811 with the
lock's reference copy beside it, ended in SIGNOFF PASS with the release bars: 31 passed, the lock 3 of 3,
record 17 of 17 against `runs/signoff.csv`, DRC on 590 rules (runs/release-9.rst). release-9 took
route-23's stage files up to detailed routing, whose inputs 9027e26 leaves unchanged; a second flow of
9027e26 from a clean clone (repeat-6) gave all 34 stage files and all 10 views equal to release-9's
(`flow/compare_builds.sh`: BUILDS EQUAL).

Release 1.5 (release-6) against release 1.7 (release-9), both at 8.70 ns and from sign-off unless the
row says otherwise:

| Figure | Release 1.5 (release-6) | Release 1.7 (release-9) |
|---|---|---|
| Setup, func, slow / typ / fast (ns) | 0.094 / 1.695 / 2.608 | 0.059 / 1.949 / 2.798 |
| Hold, func, slow / typ / fast (ns) | 0.097 / 0.067 / 0.032 | 0.090 / 0.057 / 0.034 |
| Setup, shift, slow / fast (ns) | 21.295 / 22.776 | 21.727 / 22.880 |
| Clock latency, clk, slow (ns) | 2.032 | 2.153 |
| Clock skew, clk registers, slow (ns) | 0.577 | 0.551 |
| Port skew (ns) | 0.182 | 0.152 |
| Clock slew, typical (ps) | 69.4 | 80.9 |
| Power, total (mW) | 58.54 | 58.69 |
| Clock network (mW) | 12.99 | 13.17 |
| Macros (mW) | 27.31 | 27.28 |
| Registers (sequential, mW) | 9.79 | 9.80 |
| Logic and buffers (combinational, mW) | 8.45 | 8.45 |
| Internal / switching (mW) | 47.82 / 10.71 | 47.89 / 10.79 |
| Workload energy (nJ) | 5,485.3 | 5,499.7 |
| Synthesized cells | 32,415 | 32,148 |
| Registers | 5,387 | 5,387 |
| Placed cells | 44,692 | 44,556 |
| Standard-cell area (mm2) | 0.791 | 0.791 |
| Utilization (sign-off, %) | 50.3 | 50.3 |
| Signal wire (um) | 2,953,486 | 2,995,625 |
| Vias | 334,935 | 335,079 |
| IR drop (%) | 0.043 | 0.053 |
| Mutants caught (%) | 86.7 | 90.0 |
| Stall paths, slow (ns, flow's report) | +0.299 / +0.558 (gate / macro enables) | +0.442 / +1.292 |
| SRAM clock pins against the registers' mean, slow (ps, flow's clock report) | -119 to +144 | -110 to +97 |
| Frozen check | against release 1.4: 0 changes | against release 1.5 (rebuilt from fe48e4a): 0 changes |

## Targets and results

Release 1.7's targets on its layout. Figures are from release-9 (runs/release-9.rst), unless a row names
another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk at 8.70 ns (115 MHz) | setup slack 0 at every corner | func +0.059 / +1.949 / +2.798 ns at slow / typ / fast; 0 failing endpoints | release-9 | met |
| Hold, every mode and corner | slack 0 | func +0.090 / +0.057 / +0.034 ns at slow / typ / fast | release-9 | met |
| Power | at most 61.8 mW on the bench's workload | 58.69 mW (clock network 13.17, macros 27.28) | release-9 | met |
| Shot interval, latency | 4 cycles, 19 cycles at most | 4 and 19 on the bench | release-9 | met |
| Output against the reference model | bit-exact | bench 16 of 16, gate-level simulation 24 of 24, review cases 0 errors in 7,101 shots, stripe starts 0 errors in 1,240 shots | release-9 | met |
| Stall paths | no exception, enables in the same cycle | +0.442 ns at the gate enables, +1.292 ns at the macro enables (flow's stall report, slow) | release-9 | met |
| Footprint | release 1.5's outline, ports, pins and pin order | frozen 4 of 4 against release 1.5's `6_final.odb` as rebuilt from fe48e4a, 0 changes each; LEF and pin file byte for byte release 1.5's | release-9 | met |
| Utilization | at most 52% of the core less the keep-out | 50.5% final and 48.2% placed by the floorplan check (limits 52.0% and 49.0%); 50.3% by sign-off | release-9 | met |
| Spare cells | release 1.3's groups, 1 to 2% of the area, all free | 52 groups, 676 cells, worst distance 139.7 um, 0 in use | release-9 | met |
| Scan | nine chains, core chains within 10%, full scan | 661 or 662 flops in chains 0 to 7, 93 in chain 8, 5,387 of 5,387; every chain shifts, the crossed netlist fails | release-9 | met |
| The flow's own targets | 1.0 ns slew, Liberty's capacitance, fanout 8, at the end | 0 pins over slew or capacitance; one net of 9 loads (5 buffers, 4 antenna diodes) by the flow's count, none over 8 by sign-off's | release-9 | met but the flow's fanout count |
| Everything else sign-off checks | as release 1.5 | DRC 0 markers (862 rules), LVS 10 of 10, IR drop 0.053%, equiv 6 of 6, rtl 7 of 7, mutants 27 of 30, coverage, crossings 8 of 8, electrical, clocks (clock slew 80.9 ps of 150) | release-9 | met |

## What is closed and what is open

Closed in release 1.7: the stripe starts that outran the scrub (the RTL's wait, the documents' rule in the
specification's Stripe start and Scrub sections and the interface's STRIPE rows, the test's one_edge and
two_edges cases and their mutants, design review row 23); the floorplan check's utilization limits of
52.0% final and 49.0% placed with a bad case; the five statements at the ports in the specification and the
interface; one layout closed and signed off at the locked limits (release-9).

Open:

- **The 125 MHz grade is deferred.** Its layout (release 1.6, route-13) missed clk at 8.00 ns by 0.238 ns
  at slow and met every timing check at 8.25 ns; the attempts at its arithmetic are in the release
  history, section Release 1.6.
- The flow's own fanout count finds one net of nine loads on the final layout (five buffers and four
  antenna diodes that routing added). Sign-off's fanout check, on the Liberty's fanout loads, finds none
  over eight.
- The stall trunk's buffers reach their supplies only in the final stage; the tree stage inserts them
  after the grid's last connection and they are dont_touch.
- The power table by unit (runs/power-1.rst) was not made again for release 1.7's layout.
- From release 1.5: mutant survivors 20, 26 and 32 (release-9); 81 to 85 next states of the lanes'
  product registers rest on random runs; cells over the plan; STATUS reads in traffic checked loosely;
  checksums compared on this machine only.

The figures in this README are from release-9 on 9027e26 unless a row names another run.

## Changes since the RTL freeze

The RTL was frozen for release 1.0 at 4f8f1c4. Every change since then has a reason from a run's report
or a failing test.

| Commit | Change | Reason |
|---|---|---|
| f752ab8 | The factor register takes the multiply-add's 19-bit sum, and the clamp moves behind it | signoff-3: lookup-to-factor -0.398 ns, the last carry driving the clamp of all sixteen factor bits |
| dd581c2 | The clamp selects among zero, the dose at full scale and the dose product at the end of the last stage | route-4: with the clamp ahead of the dose product, factor-to-output -0.116 ns at placement |
| cda2f84 | `idle` in rhc_regs is a register, read by the access check and STATUS.IDLE | signoff-4: -0.147 ns from the output stage's pointer through idle and the access check to the weight table's clock-gate enables (+0.040 ns at placement in route-5, +3.868 ns from the register in route-6) |
| ae53f4d | STATUS[3] CLIPPED: the correction unit raises `clip` when a shot whose factor was clamped or whose dose saturated loads the output register, and the register block holds it in `clipped` until a stripe start or core reset; STATUS reads it | release 1.4's requirement: the writer's control software must learn when a shot's correction could not be applied exactly, so that it can mark the stripe |
| b9c6031, 26b26b2 | The grid banks' scrub reads run only in the four advance cycles after each step of the shot time (`scrub_enable` from `rhc_scrub_window`), so port B rests while the block is idle; 26b26b2 moved the counter out of rhc_decode, which is again release 1.4's | release 1.5's power table (runs/power-1.rst): release 1.4's scrub read port B in every free cycle, 8,110 reads a bank in the workload's 10,771 cycles, 2,065 of them outside the four cycles after a step of the shot time; about 3 mW on the workload |
| fa92dc8 | A pending stripe start runs only at an advance edge at which the scrub window's count is at most 1 (`step_allowed`), and stays pending until then | stripe starts one or two advance edges apart stepped T faster than the scrub swept the banks, and old energy corrupted doses (tests/stripe_starts, cases one_edge and two_edges: 41,358 and 56,193 for 60,000) |
| baf68b2 | The shot time and base are a gated register bank whose clock gate takes the time enable | route-22: -0.137 ns at the end on four endpoints of the shot time, the stall folded by synthesis into the increment's carry chain |

Release 1.6 changed no RTL; its attempts at the arithmetic were judged at placement and not committed
(the release history, section Release 1.6).

## Release history

Releases 1.0 to 1.7, with their changes, their results against the release before and the commands that
rebuild each one from its own commit, are kept in
[Resist-heating dose corrector: release history](doc/release-history.rst). Release 1.6, the 125 MHz
grade, was not signed off, and its status is given there and in the integration notes (section 125 MHz
grade).

Scripts and patches of earlier layouts stay in the tree, outside the build and CI:

| File | Runs at | What it is |
|---|---|---|
| `runs/route-19.patch`, `runs/route-21.patch` | 6a142a3 (`git apply`) | release 1.6's attempts at the arithmetic at 8.00 ns (runs/route-17.rst); route-21's includes `rtl/gen_arith.py` |
| `flow/metal_eco.tcl`, `flow/eco_wires.py` | any routed database of the flow; last used on release 1.3's layout for release 1.4's edit at 6a679d6 | a metal-only fix with the spare cells, and the count of the wires that it moved (integration notes, section Spare cells) |
| `tests/mutant27/run.sh`, `tests/mutant31/run.sh` | c034bd6 and eb2cf30 | proofs for two mutants that survived the bench (mutant 27 of release 1.0, mutant 31 of release 1.4), neither decided (release history, section Release 1.4); on 9027e26 neither runs, since mutant 27's edit no longer parses in decode and mutant 31's miter fails in its first cycle on the lane's scrub enable, which came after it |

## Building and testing

Every flow step that writes a result runs on eight threads (`flow_threads` in `flow/settings.tcl`);
`NUM_CORES` (default 8) sets only how many checks and sign-off jobs run side by side. With `STEP_DUMP`
set to a folder, each stage also writes a DEF after each of its steps.

The project needs the tools of the machine image: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the directed review cases, the stripe-start test and its selftest, the flag's mutants, the shot-stream comparison and its selftest, the scrub window's check and its selftest, the RTL equivalence against release 1.5 and its selftest, the flow through placement repair, the floorplan check and its four bad cases, and the early sign-off |
| `make bench` | the bench on the RTL through signoff |
| `tb/xcheck.sh selftest` | the four-state power-up check in Icarus, and the same run without resets, which must fail |
| `make start` | release 1.5 built from fe48e4a with its own flow in `build/release-1.5` (or `START=DIR`) and checked against `runs/release-1.5.sha256`; its `6_final.odb` is the reference of release 1.7's frozen check |
| `make place` | synthesis of the RTL through placement repair into `build/flow/`, with the flow's own stages |
| `make -C flow gds` | the flow's own stages on the RTL to GDS: routing, the ECO stage, fill and the GDS; `make -C flow from-STAGE` restarts from a stage |
| `tests/clipped_mutants/run.sh` | the bench on seven mutants of the CLIPPED logic; each must fail a run |
| `tests/shot_stream/run.sh [selftest]` | every run's delivered shots against release 1.3's bench and model; the selftest must tell a perturbed model apart |
| `tests/power/run.sh [check\|selftest] [RTL]` | the workload's macro accesses and stage duty on the RTL in the folder given; `check` fails on any grid-bank port B access outside the clear, the scrub window and due writes, and `selftest` must see it fail on release 1.4's RTL |
| `openroad -exit flow/power_estimate.tcl` | with ODB, ACTIVITY (a sign-off run's `activity/activity.tcl`) and SETTINGS: power of a placed or routed database at typical, as an estimate |
| `openroad -exit tests/power/split.tcl` | with RESULTS (a sign-off folder): its power by unit, by clock-tree kind and by register pin |
| `make views` | the hand-off views in `build/flow/views/` |
| `make checksums` | the views, then the SHA-256 of every stage's files in `build/flow/stages.sha256` and of the views in `build/flow/views.sha256` |
| `make check-release` | the views, checked against `runs/release-1.7.sha256` (or `SUMS=FILE`) with `sha256sum -c`; those sums are of release 1.7's layout (release-9) |
| `flow/compare_builds.sh A B [STEPS_A STEPS_B]` | two `build/flow` folders compared file by file, and the DEFs after each step where `STEP_DUMP` wrote them; `selftest BUILD` must see a changed view fail |
| `make -C flow check-views check-views-bad` | the views' checks, and each check on a bad input, which must fail |
| `make -C flow integration` | clock latency and skew at each corner and metal density of the final layout |
| `make check-floorplan` | utilization (at most 49.0% placed, 52.0% final), keep-out, pins, macros, channel rows, layers, chains and spare cells of the RTL's own placed design |
| `make -C flow check-bad-case check-tail-bad-case check-spare-bad-case check-utilization-bad-case` | the floorplan check on a turned macro, a chain ending on a synchronizer's first stage, a missing spare group and a placed layout at 49.1%; each must fail |
| `make -C flow pictures` | layout pictures of the placed and the final design, and of the spare groups |
| `make signoff` | the start beside the flow to GDS and the views, the checksums and the comparison's selftest, the views' and the integration scripts with their bad cases and the pictures, the floorplan check on the placed and the final layout and its four bad cases, the four-state check, the power check, the RTL equivalence, the review cases, the stripe-start test, the flag's mutants, the shot-stream comparison and its selftest, the scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml --record` in full, with its `[frozen]` table on the start |
| `flow/unit_size.sh` | cells of each unit from a hierarchical synthesis (specification, section Size) |
| `tests/review_cases/run.sh` | the directed cases of the design review and of the bench's surviving mutants, against the model |
| `tests/stripe_starts/run.sh [selftest]` | stripe starts against the model: 780 starts with shot_out_ready high, then 734 and 708 starts one and two advance edges apart with shot_out_ready low between them, each followed by shots over cells written before them; the selftest must fail a scrub window that opens on shots alone and a start that does not wait for the scrub |
| `tests/rtl_equivalence/run.sh [check\|selftest]` | decode and the scrub window proved equal to release 1.5's with the stripe start's wait taken out, in the functional mode with gated banks read as enable registers (yosys equiv), and the top level compared as text; the selftest must fail a decode whose scroll is one column early and a top level whose pending start never reaches decode |
| `signoff run signoff/rhc.toml -D period=P` | sign-off with clk at P ns in the functional mode (`[vars] period`, 8.70 by default) |
| `make -C flow cts-clocks` | clock insertion and skew after the tree stage, on placement estimates |
| `make -C flow power-sources` | the IR-drop feed points of the final layout, for the `[power]` table of `signoff/rhc.toml` |

`.ci/run` installs what is missing and calls `make ci`.
