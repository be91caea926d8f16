# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout, run eco-2](runs/eco-2-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
floorplan, clocking, power grid and scan), the interface (ports, registers and every case where two
requests meet), the integration notes with the hand-off views, and the design review.

## RTL freeze

RTL freeze is declared at commit 4f8f1c4, the RTL of the routed block below. From here on every RTL
change needs a reason from a report, a review or a failing test. The routed block (eco-2) holds
0.949 mm2 of standard cells (57,924 cells without fill) and 0.904 mm2 of macros. At 52% of the core less
the keep-out they would need a 1.6:1 die of 2,448 x 1,530 um with the present 20 um margins; the present
die of 2,360 x 1,475 um puts them at 56.1%.

## Targets and results

The block is **not signed off**. The last full sign-off, signoff-3, ran on the layout of eco-2 (RTL of
4f8f1c4, flow of ffbba9c, ECO stage of b545bea) and ended SIGNOFF OPEN: 27 checks pass, and slack and
electrical are open on the rows of `signoff/pending`. Its figures are in `runs/signoff.csv` (power
69.3 mW on the workload). Figures name their run (records in `runs/`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4.000 | bench `test=workload`, 4f8f1c4 | met |
| Latency | at most 19 cycles | 16 for a lone shot, 19 for a shot 1 cycle behind it | bench `test=workload`, 4f8f1c4 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items | signoff-3 | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff mutants, 4f8f1c4 | met |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage, 4f8f1c4 | met |
| Cells | about 31,000 placed (ceiling 62,000) | 86,568 synthesized; 57,924 routed without fill | signoff-3, eco-2 | over the plan, see below |
| Setup at 8.70 ns, slow corner | slack 0 | -0.398 ns, 5 of 11,813 endpoints | signoff-3 | open |
| Hold, every corner | slack 0 | +0.018 ns worst, at fast | signoff-3 | met |
| shot_out_ready to every gate and macro enable | slack 0, no exception | +0.112 ns to GATE, +0.292 ns to MEN | eco-2 (flow's timing on sign-off's extraction) | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | two pins of macro u_inbuf.u_ib1 over its own limits | signoff-3 | open |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc, constrained, exceptions, clocks pass | signoff-3 | met |
| Crossings | listed schemes | 8 of 8 | signoff-3 | met |
| Utilization | 52% of the core less the keep-out | 52.7% placed, 56.1% routed | CI on ae1d489, eco-2 | open (outline above) |
| Keep-out, pin edges, macro places and orientations, layers | as planned | floorplan check passes | eco-2, CI | met |
| Scan | nine chains, eight core chains within 10% | 683 to 684 flops in chains 0 to 7, 93 in chain 8; every chain flushes | eco-2 | met |
| Routing, antennas, placement, grid, macros | clean | pass | signoff-3 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | signoff-3 | met |
| DRC with the kit's deck | clean | pass (macros as black boxes, density not checked) | signoff-3 | met |
| Static IR drop | 3% per rail | 0.05% on VDD and VSS, fed at every TopMetal1 pin | signoff-3 | met, optimistic |
| TopMetal2 | nothing drawn | 0 shapes | eco-2 | met |
| Equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7 | signoff-3 | met |
| Stall test on the final netlist | passes | gatesim 24 of 24, random backpressure included | signoff-3 | met |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check.

## What is closed and what is open

Closed: the specification and model, the RTL at full size with LANES = 4 (frozen), the testbench with
mutants, coverage and gate-level runs, the four-state power-up check, constraints for both modes, and the
flow from synthesis through a post-route ECO stage to a routed, streamed block and its hand-off views.
Hold is met at every corner, the scan chains flush, no chain ends on a synchronizer and the block draws
nothing on TopMetal2.

Open, each listed in `signoff/pending` with its figure:

- Setup misses by 0.398 ns at the slow corner on 5 endpoints (signoff-3), all in the correction unit's
  lookup-to-factor multiply-add. Three attempts have missed it: route-1 (two adders, -1.563 ns after
  routing), route-3 (one multiply-add, -0.288 ns) and its ECO round eco-2 (-0.077 ns before routing again,
  -0.398 ns after). The path is about 40 gates deep, and the ECO's repair left it no margin against the new
  routes.
- Two pins of the input buffer macro u_inbuf.u_ib1 are over the macro's own limits at slow: B_DIN[18]
  slew 0.628 ns against 0.595 ns and A_DOUT[11] 70.9 fF against 64 fF (signoff-3).
- Utilization is 56.1% after routing against 52%. The outline that meets 52% is given above.
- The IR drop of 0.05% is optimistic: sign-off feeds the grid at every TopMetal1 pin shape, where the chip
  will feed it only from its own TopMetal2 straps, and no power sources are given to it.
- The block holds 57,924 routed cells against the plan's 31,000 to 33,000 placed. LANES stays at 4,
  because two lanes would double the shot interval beyond the specification's goal of four cycles.
- Two mutants survive with no test: the core-side acknowledge without its reset, and bit 6 of a recycle
  stamp in the live sweep. Neither changes what the ports show under the specification (the first only
  turns an ERROR into an OKAY for an access that the interface allows either way, and the second moves the
  retire age within the range that reads the same).
- The rebuilt layout is not yet streamed from this commit: stitching (2c3b48e) and placement
  repair (b545bea) changed after route-3, so `make signoff` now builds a layout whose chain 8 ends on
  u_ahb.request and whose inputs are buffered before the tree, and which has not been routed or signed off.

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
| `make -C flow eco` | the post-route ECO stage; `make -C flow gds ECO=1` streams its result |
| `make -C flow views` | the hand-off views in `build/flow/views/` |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers and chains of the placed design |
| `make signoff` | the flow to GDS and the views, the floorplan check on the placed and the final layout, the four-state, scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml` in full |

`.ci/run` installs what is missing and calls `make ci`.
