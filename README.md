# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout, run route-1](runs/route-1-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
floorplan, clocking, power grid and scan), the interface (ports, registers and every case where two
requests meet), the integration notes and the design review.

## Targets and results

The block is **not signed off**. Figures name their run (records in `runs/`) and the commit of the RTL
and flow that made them. Bench figures come from `signoff run signoff/rhc.toml --only
lock,design,bench,coverage,mutants` on commit d1b50e9.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4.000 | bench `test=workload`, d1b50e9 | met |
| Latency | at most 19 cycles | 16 for a lone shot, 19 for a shot 1 cycle behind it | bench `test=workload`, d1b50e9 | met |
| Output bit-exact against the model | every shot | 12 runs pass | bench, d1b50e9 | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff mutants, d1b50e9 | met |
| Coverage | 90% lines and branches | 99.4% lines, 99.0% branches | signoff coverage, d1b50e9 | met |
| Placed cells | about 31,000 (ceiling 62,000) | 52,688 placed, 55,867 routed | place-1, route-1 | over the plan, see below |
| Setup at 8.70 ns, slow corner | slack 0 | -0.269 ns placed, -1.029 ns routed and extracted | route-1, 0bd068a / 8787c97 | open |
| Hold, slow and fast | slack 0 | -0.026 ns slow, -0.042 ns fast, routed | route-1 | open |
| shot_out_ready to every gate and macro enable | slack 0, no exception | +0.266 ns to GATE, +0.756 ns to MEN, routed | route-1 | met in the flow's timing |
| Port budgets, drivers, loads, derates | the specification's | early sign-off sdc, constrained and exceptions pass | CI on the placed design | met |
| Utilization | 52% of the core less the keep-out | 51.4% placed, 54.6% routed | route-1 | open |
| Keep-out, pin edges, macro places and orientations, layers | as planned | floorplan check passes | route-1, CI | met |
| Scan | nine chains, eight core chains within 10% | nine chains, core chains within 0.1% | route-1 | stitched; shift simulation not written |
| Routing | Metal1 to Metal5, clean | 0 router markers, 0 antenna violations | route-1 | met in the flow |
| DRC and LVS with the kit's decks | clean | not yet run | | open |
| Static IR drop | 3% per rail | not yet run | | open |
| Stall test on the final netlist | passes | not yet run | | open |

## What is closed and what is open

Closed: the specification and model, the RTL at full size with LANES = 4, the testbench with mutants and
coverage, the four-state power-up check, constraints for both modes, and the flow from synthesis to a
routed, streamed block whose placed timing at the slow corner is within 5% of the period.

Open:

- Routed timing misses setup by 1.03 ns and hold by up to 42 ps (run route-1). The worst path is the
  decode's shot-centre arithmetic behind two buf_1 cells and a long wire, and the second group is the
  correction unit's lookup to factor. A post-route ECO stage is the next step.
- The block holds 52,688 placed cells against the plan's 31,000 to 33,000 (run place-1). LANES stays at 4,
  because two lanes would double the shot interval beyond the specification's goal of four cycles.
- Utilization is 54.6% after routing, mostly a clock tree of sg13g2_buf_16 throughout.
- Two mutants survive with no test: the core-side acknowledge without its reset, and bit 6 of a recycle
  stamp in the live sweep. Neither changes what the ports show under the specification (the first only
  turns an ERROR into an OKAY for an access that the interface allows either way, and the second moves the
  retire age within the range that reads the same).
- Not yet run or written: a full sign-off with the kit's DRC and LVS, IR drop, gate-level simulation, the
  scan shift simulation, clock-pin slew at every corner, the TopMetal2 spacing check, and the hand-off
  views (LEF, Liberty at slow and fast, SPEF).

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
| `make -C flow gds` | the whole flow through routing, fill and GDS; `make -C flow from-STAGE` restarts from a stage |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers and chains of the placed design |
| `make signoff` | `signoff run signoff/rhc.toml` on the routed block |

`.ci/run` installs what is missing and calls `make ci`.
