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
| Setup at 8.70 ns, slow corner | slack 0 | -0.269 ns placed; -1.563 ns routed (220 endpoints) | route-1 placed; signoff-1 | open |
| Hold, every corner | slack 0 | -0.014 ns typical, -0.042 ns fast (18 endpoints) | signoff-1 | open |
| shot_out_ready to every gate and macro enable | slack 0, no exception | +0.266 ns to GATE, +0.756 ns to MEN | route-1 (flow's timing) | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | 57 slew, 31 capacitance, 1 fanout pins over | signoff-1 | open |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc, constrained, exceptions, clocks pass | signoff-1 | met |
| Crossings | listed schemes | 8 of 8 | signoff crossings on route-1, e6bbfc0 | met |
| Utilization | 52% of the core less the keep-out | 51.4% placed, 54.6% routed | route-1 | open |
| Keep-out, pin edges, macro places and orientations, layers | as planned | floorplan check passes | route-1, CI | met |
| Scan | nine chains, eight core chains within 10% | 683 to 684 flops in chains 0 to 7, 93 in chain 8; every chain flushes | own-checks-1 | met |
| Routing, antennas, placement, grid, macros | clean | pass | signoff-1 | met |
| LVS with the kit's deck | clean | pass (macros as black boxes) | signoff-1 | met |
| DRC with the kit's deck | clean | pass (macros as black boxes, density not checked) | signoff-1 | met |
| Static IR drop | 3% per rail | 0.05% on VDD and VSS, fed at every TopMetal1 pin | signoff-1 | met, optimistic |
| TopMetal2 | nothing drawn | 0 shapes | own-checks-1 | met |
| Equivalence, netlist against RTL | proved | equiv 6 of 6; rtl 7 of 8 (hresetn was stated as synchronous, corrected in f051f7d, not rerun) | signoff-1 | met for equiv, rtl to rerun |
| Stall test on the final netlist | passes | gatesim 24 of 24, random backpressure included | signoff gatesim on route-1, f051f7d | met |

## What is closed and what is open

Closed: the specification and model, the RTL at full size with LANES = 4, the testbench with mutants,
coverage and gate-level runs, the four-state power-up check, constraints for both modes, and the flow
from synthesis to a routed, streamed block with clean routing, antennas, DRC, LVS and IR drop (power 68.4 mW on the workload, signoff-1). Placed timing
at the slow corner is within 5% of the period. The scan chains flush and the block draws nothing on
TopMetal2.

Open, each listed in `signoff/pending` with its figure:

- Setup misses by 1.563 ns at the slow corner after routing (220 endpoints, run signoff-1). The worst
  path is the decode's shot-centre arithmetic behind buf_1 cells on a long wire. The second group is
  the correction unit's lookup to factor. The first ECO round (eco-1) closed hold but made setup worse,
  because new nets were timed without wires. The stage is corrected and its next round has not finished.
- Hold misses by up to 42 ps at the typical and fast corners (18 endpoints, signoff-1).
- Slew, capacitance and fanout: 57 slew pins, 31 capacitance pins (the output registers drive up to
  455 fF of port wire against 300 fF) and the hclk root buffer's fanout of 16 (signoff-1).
- The block holds 52,688 placed cells against the plan's 31,000 to 33,000 (run place-1). LANES stays at 4,
  because two lanes would double the shot interval beyond the specification's goal of four cycles.
- Utilization is 54.6% after routing against 52%, mostly a clock tree of sg13g2_buf_16 throughout, so the
  outline is not yet fixed and RTL freeze is not declared.
- Two mutants survive with no test: the core-side acknowledge without its reset, and bit 6 of a recycle
  stamp in the live sweep. Neither changes what the ports show under the specification (the first only
  turns an ERROR into an OKAY for an access that the interface allows either way, and the second moves the
  retire age within the range that reads the same).
- Hand-off views (LEF, Liberty at slow and fast, each in a session of its own) are not built yet.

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
