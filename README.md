# rhc: resist-heating dose corrector

`rhc` corrects the dose of every shot of a variable-shaped-beam mask writer for the heat that earlier
shots have left in the resist. It sits in the writer's data-path chip between the shot fracture decoder
(west) and the deflection sequencer (east). An energy grid of 32 x 64 cells of 4 um scrolls with the
stripe in four two-port SRAMs, four lanes weight a 4 x 4 window of it by age and distance, and a
piecewise-linear table turns the sum into a dose factor. Two more SRAMs hold a 512-shot input buffer.
The block is hardened flat in IHP SG13G2 at 115 MHz and takes one shot every four cycles. It is
configured through an AHB-Lite slave on a 50 MHz fabric clock.

![Routed layout, run route-5 with its ECO round eco-3](runs/route-5-layout.png)

The design is described in `doc/`: the specification (function, arithmetic, pipeline, registers,
floorplan, clocking, power grid and scan), the interface (ports, registers and every case where two
requests meet), the integration notes with the hand-off views, and the design review.

## RTL freeze

RTL freeze is declared at commit 4f8f1c4. From there every RTL change needs a reason from a report, a
review or a failing test. At freeze the routed block (eco-2) held 0.949 mm2 of standard cells (57,924
cells without fill) and 0.904 mm2 of macros, which fill 52% of the core less the keep-out on a 1.6:1 die
of 2,448 x 1,530 um with 20 um margins. That is the frozen outline, and the layout is drawn on it from
commit f752ab8 on.

Changes since freeze:

| Commit | Change | Reason |
|---|---|---|
| f752ab8 | The factor register takes the multiply-add's 19-bit sum, and the clamp moves behind it | signoff-3: lookup-to-factor -0.398 ns, the last carry driving the clamp of all sixteen factor bits |
| dd581c2 | The clamp selects among zero, the dose at full scale and the dose product at the end of the last stage | route-4: with the clamp ahead of the dose product, factor-to-output -0.116 ns at placement |

## Targets and results

The block is **not signed off**. The last full sign-off, signoff-4, ran on the layout of route-5 and its
ECO round eco-3 (RTL of dd581c2, flow of 9cf50b5) and ended `SIGNOFF OPEN rhc (not signed off): 28 passed; open: slack`. Its figures are in
`runs/signoff.csv` (power 69.6 mW on the workload). The same layout came out of `make signoff` in a
clean clone (runs/route-5.rst, runs/signoff-4.rst). Figures name their run (records in `runs/`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4.000 | bench `test=workload`, dd581c2 | met |
| Latency | at most 19 cycles | 16 for a lone shot, 19 for a shot 1 cycle behind it | bench `test=workload`, dd581c2 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items | signoff-4 | met |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff-4 | met |
| Coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff-4 | met |
| Cells | about 31,000 placed (ceiling 62,000) | 89,219 synthesized; 59,358 routed without fill | signoff-4, eco-3 | over the plan, see below |
| Setup at 8.70 ns, slow corner | slack 0 | -0.147 ns, 7 of 11,818 endpoints | signoff-4 | open |
| Hold, every corner | slack 0 | +0.020 ns worst, at fast | signoff-4 | met |
| shot_out_ready to every gate and macro enable | slack 0, no exception | +0.421 ns to GATE, +0.731 ns to MEN | eco-3 (flow's timing on sign-off's extraction) | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | electrical passes | signoff-4 | met |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc, constrained, exceptions, clocks pass | signoff-4 | met |
| Crossings | listed schemes | 8 of 8 | signoff-4 | met |
| Outline | 1.6:1, frozen at RTL freeze | 2,448 x 1,530 um | floorplan check, route-5 | met |
| Utilization | 52% of the core less the keep-out | 49.1% placed, 52.4% routed | floorplan check, route-5 and eco-3 | met (limit 55%) |
| Keep-out, pin edges, macro places and orientations, layers | as planned | floorplan check passes | route-5, eco-3, CI | met |
| Scan | nine chains, eight core chains within 10% | 684 flops in each of chains 0 to 7, 93 in chain 8; every chain flushes | eco-3 | met |
| Routing, antennas, placement, grid, macros | clean | pass | signoff-4 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | signoff-4 | met |
| DRC with the kit's deck | clean | pass (macros as black boxes, density not checked) | signoff-4 | met |
| Static IR drop | 3% per rail | 0.08% on VDD, fed at every TopMetal1 pin | signoff-4 | met, optimistic |
| TopMetal2 | nothing drawn | 0 shapes | eco-3 | met |
| Equivalence, netlist against RTL | proved | equiv 6 of 6, rtl 7 of 7 | signoff-4 | met |
| Stall test on the final netlist | passes | gatesim 24 of 24, random backpressure included | signoff-4 | met |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check.

## What is closed and what is open

Closed: the specification and model, the RTL at full size with LANES = 4 (frozen, with two changes since
for setup), the testbench with mutants, coverage and gate-level runs, the four-state power-up check,
constraints for both modes, and the flow from synthesis through a post-route ECO stage to a routed,
streamed block on the frozen outline and its hand-off views. `make signoff` has run from a clean clone
to its verdict (route-5). Hold is met at every corner, every pin is within its limits, the scan chains
flush, no chain ends on a synchronizer and the block draws nothing on TopMetal2.

Open, each listed in `signoff/pending` with its figure:

- Setup misses by 0.147 ns at the slow corner on 7 endpoints (signoff-4), the weight table's clock-gate
  enables from u_output.shot_pointer. The routed block met setup by 0.028 ns before the ECO stage, which
  mended 11 fast-corner hold misses and then routed every net again, clock nets included; a second round
  with a larger margin ended at -0.570 ns (runs/route-5.rst). Earlier attempts: route-1 -1.563 ns,
  route-3 -0.288 ns, eco-2 -0.398 ns. What limits it is the ECO's full reroute. The next step is an ECO
  that reroutes only the nets it touches.
- The IR drop of 0.08% is optimistic: sign-off feeds the grid at every TopMetal1 pin shape, where the chip
  will feed it only from its own TopMetal2 straps, and no power sources are given to it.
- The block holds 59,358 routed cells against the plan's 31,000 to 33,000 placed. LANES stays at 4,
  because two lanes would double the shot interval beyond the specification's goal of four cycles.
- Two mutants survive with no test: the core-side acknowledge without its reset, and bit 6 of a recycle
  stamp in the live sweep. Neither changes what the ports show under the specification (the first only
  turns an ERROR into an OKAY for an access that the interface allows either way, and the second moves the
  retire age within the range that reads the same).
- `make signoff` in route-5 ran through the tree stage at commit ca45d4b and from global route on at
  9cf50b5 (only the global route and ECO scripts changed between them). Its own verdict failed on two
  bookkeeping items, a stale pending row and the record of the previous layout, which signoff-4 on the
  same layout no longer shows.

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
