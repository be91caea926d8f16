# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz (release 1.5) and takes one shot every four cycles;
release 1.6, a 125 MHz grade of the same design, is not signed off. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan and spare cells, clocking, power grid, scan and the physical design flow), the interface (ports,
registers and every case where two requests meet), the integration notes with the hand-off views, and
the design review.

## Release 1.6: the 125 MHz grade, not signed off

![Release 1.6's layout: the routed block with its spare groups in red (route-13)](runs/route-13-layout.png)

Release 1.6 is to be the 125 MHz speed grade of release 1.5 for the writer's next model: the same
function cycle for cycle, release 1.5's outline, ports, pins and pin order, and a new layout closed with
clk at 8.00 ns at the slow corner, the port budgets unchanged in ns. Its design and flow are commit
1a2a2ad; the RTL is release 1.5's, unchanged. **Release 1.6 is not signed off, and release 1.5 (fe48e4a,
115 MHz) stays the released block.** The layout misses 8.00 ns by 0.238 ns at slow and meets every
timing check at 8.25 ns (runs/release-7.rst). Sign-off ran at the goal's 8.00 ns, so the miss shows
as its setup item, which stands in `tb/pending` with both figures; the goal of 8.00 ns is not lowered.
That sign-off (signoff-10, on route-13's final layout) ended in SIGNOFF FAIL with 29 checks passed,
failing the setup item and the record of release 1.5's figures, which a `--record` run then renewed
(runs/signoff.csv); with the setup row now in `tb/pending`, the same run would read OPEN.

Where release 1.5's layout failed at 8.00 ns, and why, is runs/speed-1.rst: -0.606 ns and 220 endpoints,
most of them on the stall net and the macros' read data. Two fixes at those causes landed, both in the
flow:

- **The stall tree.** shot_out_ready advances the whole pipeline. Repair had laid its 93 buffers as a
  chain from the east pins to the far west and back, and the placer had left its inverter in the
  north-west corner, so the enables saw 2.1 to 3.1 ns of buffers. The flow now builds the planned tree
  of the specification's Stall budget (`flow/stall_tree.tcl`): the inverter beside the pin's input
  buffer and, for each polarity, a trunk of sg13g2_buf_16 along the channel's centre line with a tree of
  at most 8 loads a buffer at each node. The stall paths went from -0.606 ns to +0.353 ns at the gate enables and +0.562 ns at the macro
  enables, at 8.00 ns and slow, except the shot time's increment (below).
- **Read-data registers at the macro pins.** A read takes 6.93 to 6.98 ns of the 8.00 with derates, and
  the placer had pulled the capture registers up to 648 um towards their logic (three buffers, 0.70 ns).
  Each register that a macro output drives is now placed at its pin before repair
  (`flow/read_registers.tcl`). The read paths went from -0.467 ns to more than +0.1 ns.

Three attempts at the logic depth that remains were judged at placement repair and not kept
(runs/route-12.rst): decode restructured within its cycles (proved equal to release 1.5's decode, but
synthesis then mapped its deposit multiplier 0.3 ns slower), Booth multipliers and Han-Carlson carries in
synthesis (both made every multiplier path slower). What limits the layout now is arithmetic: the factor's multiply-add
(lookup to factor, -0.238 ns), the shot time's increment behind the stall (-0.203 ns) and decode's shared
multiplier behind its operand selects (-0.097 ns), 16 endpoints in all.

Five more attempts went at those paths as route-13's final layout shows them (runs/route-17.rst), each
judged at placement repair and not kept. The shot time and base behind a clock gate took the stall out
of the increment (the decode proved equal to release 1.5's) but moved the flat mapping, so that the stall
paths into the lanes' scrub registers failed by 0.769 ns. The factor's multiply split across the lookup
and factor stages made the lookup stage fail by 2.423 ns. The four multiply-adds mapped apart from the
rest of the block in synthesis gained 0.19 ns on the factor, but decode's deposit multiplier failed by
0.744 ns: in each failing multiply-add that was read, synthesis had left the final adder as a carry
chain of fifteen to twenty gates (ABC maps with no delay target and recovers area on every path up to
its own longest one, in a model without wires or fan-out). With Kogge-Stone final adders of kit cells,
which ABC keeps as instances, and decode's operand selects as registers (route-21), the factor, the
deposit and the shares reached +0.08 to +0.28 ns at placement repair; the clip flag behind the dose
product (-0.228 ns) and stall paths into the lanes' scrub address registers (-0.198 ns) failed instead.
After the tree stage route-21's arithmetic held (factor +0.285 ns, shares +0.259 ns) and the stall paths
into the lanes' scrub registers and the output buffer's entries, enable flip-flops as the shot time's
were, failed by up to 0.552 ns; at global route the deposit failed again (-1.240 ns), now in its
carry-save tree. route-21 is not proved equal to release 1.5.

The ECO stage now repairs setup by sizes and pin swaps only, since its buffering strung 52 rebuffer cells
on one path in route-13 and then stopped (RSZ-0074); antenna repair may put diodes on the stall trunk's
nets, and the final stage connects the trunk's supplies, which global_connect skipped as dont_touch. The functional SDC takes clk's period from signoff's `[vars] period` (8.00 ns by default),
so that one layout can be timed at a longer period.

Release 1.5 (release-6, at 8.70 ns) against release 1.6's layout (signoff-10, at 8.00 ns), from sign-off
unless the row says otherwise:

| Figure | Release 1.5 (release-6) | Release 1.6 layout (signoff-10) |
|---|---|---|
| clk period signed off (ns) | 8.70 | 8.00 |
| Setup, func, slow (ns) | 0.094 | -0.238 |
| Setup, func, typ (ns) | 1.695 | 1.293 |
| Setup, func, fast (ns) | 2.608 | 2.137 |
| Hold, func, slow (ns) | 0.097 | 0.134 |
| Hold, func, typ (ns) | 0.067 | 0.082 |
| Hold, func, fast (ns) | 0.032 | 0.038 |
| Setup, shift, slow (ns) | 21.295 | 21.589 |
| Setup, shift, fast (ns) | 22.776 | 22.850 |
| Clock latency, clk, slow (ns) | 2.032 | 2.104 |
| Clock skew, clk registers, slow (ns) | 0.577 | 0.603 |
| Port skew (ns) | 0.182 | 0.198 |
| Clock slew, typical (ps) | 69.4 | 102.9 |
| Power, total (mW) | 58.54 | 63.16 |
| Clock network (mW) | 12.99 | 14.74 |
| Macros (mW) | 27.31 | 28.86 |
| Registers (sequential, mW) | 9.79 | 10.34 |
| Logic and buffers (combinational, mW) | 8.45 | 9.22 |
| Internal / switching (mW) | 47.82 / 10.71 | 51.55 / 11.60 |
| Workload energy (nJ) | 5,485.3 | 5,593.7 |
| Workload time (ns) | 93,704.7 | 88,564.7 |
| Synthesized cells | 32,415 | 32,415 |
| Registers | 5,387 | 5,387 |
| Placed cells | 44,692 | 45,305 |
| Standard-cell area (mm2) | 0.791 | 0.805 |
| Utilization (sign-off, %) | 50.3 | 50.7 |
| Signal wire (um) | 2,953,486 | 2,985,953 |
| Vias | 334,935 | 337,391 |
| IR drop (%) | 0.043 | 0.057 |
| Mutants caught (%) | 86.7 | 86.7 |
| Energy per shot (nJ, 2,036 shots) | 2.694 | 2.747 |
| Stall paths, slow (ns, flow's report) | +0.299 / +0.558 at 8.70 ns (gate / macro enables) | +0.353 / +0.562 at 8.00 ns |
| SRAM clock pins against the registers' mean, slow (ps) | -119 to +144 | -137 to +21 |
| Registers' spread, slow (ns, flow's clock report) | 0.582 | 0.599 |
| Frozen check | ports, pins, pin order, outline against release 1.4: 0 changes | ports, pins, pin order, outline against release 1.5 (rebuilt from fe48e4a): 0 changes |

## Targets and results

Release 1.6's targets on its layout (route-13's final database). Figures are from signoff-10, the full
sign-off of that layout at 8.00 ns (runs/release-7.rst), unless a row names another run; release 1.5's
are in the release history.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk at 8.00 ns (goal `period_ns` at most 8.00) | setup slack 0 at every corner | func -0.238 / +1.293 / +2.137 ns at slow / typ / fast, 16 endpoints at slow; every timing check passes at 8.25 ns (+0.012 ns) | signoff-10; period runs at 8.20, 8.25, 8.30 | **missed** |
| Power at 125 MHz | at most 67.2 mW on the bench's workload | 63.16 mW (clock network 14.74, macros 28.86) | signoff-10 | met |
| Shot interval, latency | 4 cycles, 19 cycles at most, at 8.00 ns | 4 and 19 on the bench at 8.00 ns | signoff-10 | met |
| Hold, every mode and corner | slack 0 | func +0.134 / +0.082 / +0.038 ns at slow / typ / fast | signoff-10 | met |
| Stall paths | no exception, enables in the same cycle | +0.353 ns at the gate enables, +0.562 ns at the macro enables (flow's stall report, slow) | route-13 final | met |
| Footprint | release 1.5's outline, ports, pins and pin order | frozen 4 of 4 against release 1.5's `6_final.odb` as rebuilt from fe48e4a, 0 changes each | signoff-10 | met |
| Utilization | at most 52% of the core less the keep-out | 50.9% by the floorplan check on the final layout | route-13 final | met |
| Spare cells | release 1.3's groups, 1 to 2% of the area, all free | 52 groups, 676 cells, 1.48%, worst distance 139.7 um, 0 in use | route-13 final | met |
| Scan | nine chains, core chains within 10%, full scan | 661 or 662 flops in chains 0 to 7, 93 in chain 8, 5,387 of 5,387; every chain shifts, the crossed netlist fails | route-13 final | met |
| The flow's own targets | 1.0 ns slew, Liberty's capacitance, fanout 8, at the end | no pin over (`6_final_targets.rpt`) | route-13 final | met |
| Everything else sign-off checks | as release 1.5 | 29 checks pass, among them DRC (0 markers), LVS 10 of 10, IR drop 0.057%, equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24, mutants 26 of 30, coverage, crossings 8 of 8, electrical, clocks (clock slew 102.9 ps of 150); `record` fails on the moved period, power, slack and maximum delays | signoff-10 | met but `record` |

## What is closed and what is open

Release 1.5 (fe48e4a) stays the released, signed-off block. Closed in release 1.6: the stall tree and the
read-data registers at the macro pins, which closed the two classes that broke release 1.5's layout at
8.00 ns; the functional SDC at 8.00 ns with its period as a variable; the project's bench runs at 8.00
ns; the test that writes 780 stripe starts without shots (design review, row 23); release 1.5 rebuilt
from fe48e4a by `make start`, every view equal to `runs/release-1.5.sha256` (runs release-7 and
release-8); the older run records mended in form. Closed since: release 1.6's commit (6a142a3) rebuilds
route-13's signed-off layout file for file from one clean clone, and two builds of it (release-8,
repeat-5) gave equal stage files and views, whose sums are `runs/release-1.6.sha256`; release-8 made
the hand-off views of release 1.6's layout and passed their checks (runs/release-8.rst).

Open:

- **clk at 8.00 ns is missed** by 0.238 ns at slow on 16 endpoints: the factor's multiply-add (lookup to
  factor), the shot time's increment behind the stall, and decode's shared multiplier behind its operand
  selects (runs/route-12.rst). Eight further attempts at that logic, each judged at placement repair, were
  not kept: decode restructured, Booth multipliers, Han-Carlson carries (runs/route-12.rst), the shot time
  behind a clock gate, the factor's multiply split across two stages, the multiply-adds mapped apart in
  synthesis, the same with Kogge-Stone final adders of kit cells, and that with decode's operand selects as
  registers (runs/route-17.rst; changes in runs/route-19.patch and runs/route-21.patch). The last met the
  three limiting classes at placement and after the tree stage, and failed on the clip flag, on stall paths
  into enable flip-flops of the lanes and the output buffer, and at global route on the deposit's carry-save
  tree (-1.240 ns); not tried: those registers behind clock gates, the clip flag ahead of the dose product,
  an equivalence proof of route-21, and its flow to the end. The layout meets every timing check at 8.25 ns.
  The miss stands in `tb/pending`.
- **No completed `make signoff`** of release 1.6's commit yet. release-8 (`make signoff` of 6a142a3 from
  a clean clone, started 22:02 on 27 December) had passed its start, its flow, the checksums, every project
  check, and 27 sign-off checks with slack OPEN on the setup item of `tb/pending`, when this was written at
  01:46; its DRC was still running (runs/release-8.rst). At 8.00 ns it can end in SIGNOFF OPEN at best. No
  `--release` run: it would fail on that open item.
- The stall trunk's buffers reach their supplies only in the final stage; the tree stage inserts them
  after the grid's last connection and they are dont_touch.
- The power table by unit was not made for release 1.6's layout; the integration notes give its clocks,
  power, IR drop, scan and spares in a section of their own, while the rest of them stays release 1.5's.
- The table of the 1.5-against-1.6 figures is from sign-off and the flow's reports only; the register
  spread grew a little further (0.599 ns at slow) and the clock slew at typical rose to 102.9 ps (limit
  150), neither analysed.
- From release 1.5: mutant survivors 11, 20, 26 and 32; 81 to 85 next states of the lanes' product
  registers rest on random runs; cells over the plan; STATUS reads in traffic checked loosely; checksums
  compared on this machine only.

## Changes since the RTL freeze

The RTL was frozen for release 1.0 at 4f8f1c4. Every change since then has a reason from a run's report
or a failing test. Release 1.6 changes none: its restructure of decode (d7f0b0a) made the deposit
multiplier slower at placement and was reverted (8a4db7d, runs/route-12.rst), and the changes of route-17
to route-21 were judged at placement and not committed (runs/route-17.rst).

| Commit | Change | Reason |
|---|---|---|
| f752ab8 | The factor register takes the multiply-add's 19-bit sum, and the clamp moves behind it | signoff-3: lookup-to-factor -0.398 ns, the last carry driving the clamp of all sixteen factor bits |
| dd581c2 | The clamp selects among zero, the dose at full scale and the dose product at the end of the last stage | route-4: with the clamp ahead of the dose product, factor-to-output -0.116 ns at placement |
| cda2f84 | `idle` in rhc_regs is a register, read by the access check and STATUS.IDLE | signoff-4: -0.147 ns from the output stage's pointer through idle and the access check to the weight table's clock-gate enables (+0.040 ns at placement in route-5, +3.868 ns from the register in route-6) |
| ae53f4d | STATUS[3] CLIPPED: the correction unit raises `clip` when a shot whose factor was clamped or whose dose saturated loads the output register, and the register block holds it in `clipped` until a stripe start or core reset; STATUS reads it | release 1.4's requirement: the writer's control software must learn when a shot's correction could not be applied exactly, so that it can mark the stripe |
| b9c6031, 26b26b2 | The grid banks' scrub reads run only in the four advance cycles after each step of the shot time (`scrub_enable` from `rhc_scrub_window`), so port B rests while the block is idle; 26b26b2 moved the counter out of rhc_decode, which is again release 1.4's | release 1.5's power table (runs/power-1.rst): release 1.4's scrub read port B in every free cycle, 8,110 reads a bank in the workload's 10,771 cycles, 2,065 of them outside the four cycles after a step of the shot time; about 3 mW on the workload |

## Release history

Releases 1.0 to 1.5, with their changes, their results against the release before and the commands that
rebuild each one from its own commit, are kept in
[Resist-heating dose corrector: release history](doc/release-history.rst). Release 1.5 (commit fe48e4a,
signed off by run release-6) is the last signed-off release.

## Building and testing

Every flow step that writes a result runs on eight threads (`flow_threads` in `flow/settings.tcl`);
`NUM_CORES` (default 8) sets only how many checks and sign-off jobs run side by side. With `STEP_DUMP`
set to a folder, each stage also writes a DEF after each of its steps.

The project needs the tools of the machine image: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the directed review cases, the stripe-start test and its selftest, the flag's mutants, the shot-stream comparison and its selftest, the scrub window's check and its selftest, the RTL equivalence against release 1.5 and its selftest, the flow through placement repair, the floorplan check and its three bad cases, and the early sign-off |
| `make bench` | the bench on the RTL through signoff |
| `tb/xcheck.sh selftest` | the four-state power-up check in Icarus, and the same run without resets, which must fail |
| `make start` | release 1.5 built from fe48e4a with its own flow in `build/release-1.5` (or `START=DIR`) and checked against `runs/release-1.5.sha256`; its `6_final.odb` is the reference of release 1.6's frozen check |
| `make place` | synthesis of the RTL through placement repair into `build/flow/`, with the flow's own stages |
| `make -C flow gds` | the flow's own stages on the RTL to GDS: routing, the ECO stage, fill and the GDS; `make -C flow from-STAGE` restarts from a stage |
| `tests/clipped_mutants/run.sh` | the bench on seven mutants of the CLIPPED logic; each must fail a run |
| `tests/shot_stream/run.sh [selftest]` | every run's delivered shots against release 1.3's bench and model; the selftest must tell a perturbed model apart |
| `tests/power/run.sh [check\|selftest] [RTL]` | the workload's macro accesses and stage duty on the RTL in the folder given; `check` fails on any grid-bank port B access outside the clear, the scrub window and due writes, and `selftest` must see it fail on release 1.4's RTL |
| `openroad -exit flow/power_estimate.tcl` | with ODB, ACTIVITY (a sign-off run's `activity/activity.tcl`) and SETTINGS: power of a placed or routed database at typical, as an estimate |
| `openroad -exit tests/power/split.tcl` | with RESULTS (a sign-off folder): its power by unit, by clock-tree kind and by register pin |
| `make views` | the hand-off views in `build/flow/views/` |
| `make checksums` | the views, then the SHA-256 of every stage's files in `build/flow/stages.sha256` and of the views in `build/flow/views.sha256` |
| `make check-release` | the views, checked against `runs/release-1.6.sha256` (or `SUMS=FILE`) with `sha256sum -c`; those sums are of release 1.6's layout, built twice from 6a142a3 (release-8, repeat-5) |
| `flow/compare_builds.sh A B [STEPS_A STEPS_B]` | two `build/flow` folders compared file by file, and the DEFs after each step where `STEP_DUMP` wrote them; `selftest BUILD` must see a changed view fail |
| `make -C flow check-views check-views-bad` | the views' checks, and each check on a bad input, which must fail |
| `make -C flow integration` | clock latency and skew at each corner and metal density of the final layout |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers, chains and spare cells of the RTL's own placed design |
| `make -C flow check-spare-bad-case` | the floorplan check on the placed design with one spare group removed, which must fail on the reach |
| `make -C flow pictures` | layout pictures of the placed and the final design, and of the spare groups |
| `make signoff` | the start beside the flow to GDS and the views, the checksums and the comparison's selftest, the views' and the integration scripts with their bad cases and the pictures, the floorplan check on the placed and the final layout and its three bad cases, the four-state check, the power check, the RTL equivalence, the review cases, the stripe-start test, the flag's mutants, the shot-stream comparison and its selftest, the scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml --record` in full, with its `[frozen]` table on the start |
| `flow/unit_size.sh` | cells of each unit from a hierarchical synthesis (specification, section Size) |
| `tests/review_cases/run.sh` | the directed cases of the design review and of the bench's surviving mutants, against the model |
| `tests/stripe_starts/run.sh [selftest]` | 780 stripe starts without shots, then shots over cells written before them, every output against the model; the selftest must fail a scrub window that opens on shots alone |
| `tests/rtl_equivalence/run.sh [check\|selftest]` | every RTL module that differs from release 1.5 proved equal to its release 1.5 version (yosys equiv); the selftest must fail a decode whose scroll is one column early |
| `signoff run signoff/rhc.toml -D period=P` | sign-off with clk at P ns in the functional mode (`[vars] period`, 8.00 by default) |
| `tests/mutant27/run.sh`, `tests/mutant31/run.sh` | equivalence checks of two surviving mutants, each with its bad case |
| `make -C flow cts-clocks` | clock insertion and skew after the tree stage, on placement estimates |
| `make -C flow power-sources` | the IR-drop feed points of the final layout, for the `[power]` table of `signoff/rhc.toml` |

`.ci/run` installs what is missing and calls `make ci`.
