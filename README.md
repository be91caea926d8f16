# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout, run route-6 with its ECO stage eco-7](runs/route-6-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
size, floorplan, clocking, power grid and scan), the interface (ports, registers and every case where
two requests meet), the integration notes with the hand-off views, and the design review.

## Status

The block is **not signed off**, and no `make signoff` has yet run through at the present commit.

- signoff-5 (sign-off of route-6, RTL cda2f84) failed on setup by 0.001 ns on one stall path, one SRAM
  output pin at 66.4 fF against 64, and a scan chain ending on the reset synchronizer's first stage
  (runs/signoff-5.rst). The ECO stage mends all three.
- signoff-6 (sign-off of route-6 with the two-round ECO stage of 00b0561, eco-7) passes timing in every
  mode and corner (setup +0.047 ns at slow, hold +0.032 ns at fast), electrical, crossings, LVS and the
  constraint checks, and fails the routing check on 9,823 minimum-area markers: the stage's in-session
  extraction had dropped the router's patches before it saved the database (runs/signoff-6.rst).
- The ECO stage now extracts each round in a session of its own (5076fb1). On route-6's routed database
  it ran through both rounds (eco-9), and that layout passes sign-off's routing, slack (setup +0.047 ns,
  hold +0.032 ns), electrical, crossing and antenna checks. DRC, LVS, power and IR were not run on it.

The next step is one `make signoff` from a clean checkout of the present commit, then the release run.
`signoff/pending` is empty.

## RTL freeze

RTL freeze is declared at commit 4f8f1c4. From there every RTL change needs a reason from a report, a
review or a failing test. At freeze the routed block (eco-2) held 0.949 mm2 of standard cells (57,924
cells without fill) and 0.904 mm2 of macros, which fill 52% of the core less the keep-out on a 1.6:1 die
of 2,448 x 1,530 um with 20 um margins. That is the frozen outline, and the layout is drawn on it from
commit f752ab8 on. The locked limits hold it as a goal (die_area_um2 = 3,745,440).

Changes since freeze:

| Commit | Change | Reason |
|---|---|---|
| f752ab8 | The factor register takes the multiply-add's 19-bit sum, and the clamp moves behind it | signoff-3: lookup-to-factor -0.398 ns, the last carry driving the clamp of all sixteen factor bits |
| dd581c2 | The clamp selects among zero, the dose at full scale and the dose product at the end of the last stage | route-4: with the clamp ahead of the dose product, factor-to-output -0.116 ns at placement |
| cda2f84 | `idle` in rhc_regs is a register, read by the access check and STATUS.IDLE | signoff-4: -0.147 ns from the output stage's pointer through idle and the access check to the weight table's clock-gate enables (+0.040 ns at placement in route-5, +3.868 ns from the register in route-6) |

## Targets and results

Figures name their run (records in `runs/`, table in `runs/index.rst`). Runs signoff-5, eco-7 and
signoff-6 are of the RTL of cda2f84, which is the RTL of the present commit.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4.000 | bench `test=workload`, signoff-5 | met |
| Latency | at most 19 cycles | 16 for a lone shot, 19 for a shot 1 cycle behind it | bench `test=workload`, signoff-5 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items | signoff-5 | met |
| No setup or table write during a shot | never answered OKAY | the bench's write check passes; fails with the idle term removed | signoff-5, route-6 | met |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff-5 | met |
| Coverage | 90% lines and branches | every line; every branch but the reset bypass's scan-mode arm (one point excluded with its reason) | signoff-5 | met |
| Cells | about 31,000 placed (ceiling 62,000 synthesized, 1.5 x allowed) | 89,420 synthesized flat; 50,462 by unit (specification, section Size) | size check, signoff-5 | over the plan |
| Setup at 8.70 ns, slow corner | slack 0 | -0.001 ns in signoff-5; +0.047 ns in signoff-6 and on eco-9's layout | signoff-5, signoff-6, eco-9 | met on eco-9's layout |
| Hold, every corner | slack 0 | +0.032 ns worst, at fast | signoff-5, signoff-6 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | one SRAM pin over in signoff-5; electrical 19 of 19 in signoff-6 | signoff-5, signoff-6 | met on eco-7's layout |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc, constrained, exceptions, clocks pass | signoff-5 | met |
| Crossings | listed schemes | 7 of 8 in signoff-5 (chain 4 on the reset synchronizer); 8 of 8 in signoff-6 | signoff-5, signoff-6 | met on eco-7's layout |
| Outline | 1.6:1, frozen | 2,448 x 1,530 um | floorplan check, route-6 | met |
| Utilization | 52% of the core less the keep-out | 49% placed, 52% routed | route-6 | met |
| Scan | nine chains, eight core chains within 10% | 684 or 685 flops in chains 0 to 7, 93 in chain 8 | route-6 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | signoff-5, signoff-6 | met |
| Routing check | no marker, no open or short | 9,823 markers in signoff-6 (patches dropped by the ECO stage's extraction); every rule passes on eco-9's layout | signoff-6, eco-9 | met on eco-9's layout |
| DRC with the kit's deck | clean | not run to a verdict on route-6; 3 of 3 on eco-5 (route-5 with the single-round incremental ECO) | eco-5 | open |
| Static IR drop | 3% per rail | 0.06% (0.75 mV) on VDD, fed at the TopMetal1 crossings of TopMetal2 straps every 200 um | signoff-5 | met |
| Power | 80 to 110 mW estimated at typical | 69.1 mW on the workload | signoff-5 | recorded |
| Equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7 | signoff-5 | met |
| Stall test on the final netlist | passes | gatesim 24 of 24 | signoff-5 | met |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check.

## What is closed and what is open

Closed: the specification and model, the RTL at full size with LANES = 4 (frozen, with three changes
since), the testbench with its write check, mutants, coverage and gate-level runs, the four-state
power-up check, constraints for both modes, and the flow from synthesis through a two-round incremental
ECO stage to a routed, streamed block on the frozen outline. The hand-off views stand alone and are
checked against the layout: plain SDC read back alone, an abstract that leaves the keep-out free, and
Liberty models within 10 ps of the routed block at their corner. The IR drop is fed as the chip feeds it.

Open:

- Sign-off: DRC on a layout of the present ECO stage, and one `make signoff` from a clean checkout (see
  Status).
- Mutant 27 (bit 6 of a recycle stamp in the live sweep, rtl/rhc_decode.sv) survives. It moves the
  retire age of a column from 3,072 to 3,008, where every word of the column is already older than
  2,048 and reads as zero. An equivalence proof (tests/mutant27) proved 11 of its 12 assertions and did
  not decide the one on the live flags within 50 minutes, so it is not proved. The script is not in CI.
- The block holds about 60,000 routed cells against the plan's 31,000 to 33,000; the specification's
  Size section gives each unit and its reason. The flat synthesis leaves 3.8% under the size check.
- The SRAM clock pins are meant to be balanced to the registers' mean within 150 ps; on route-6 with
  eco-7 the earliest arrives 169 ps before it at slow, and within it at fast (integration notes).
- The stall paths into the decode counters keep little margin (+0.047 ns after eco-7), because the
  counters take their enable into their carry chains.

## Building and testing

The project needs the tools of the machine image: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the flow through placement repair, the floorplan check and its bad case, and the early sign-off |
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

`.ci/run` installs what is missing and calls `make ci`.
