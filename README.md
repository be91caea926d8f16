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

## Release 1.4

![Release 1.4: the spare cells in use in blue, the spare groups in red (run release-5)](runs/release-5-eco.png)

Release 1.4 is commit 6a679d6. It adds STATUS[3] CLIPPED, which tells the writer's control software
that a shot's correction could not be applied exactly: the flag is set at the edge at which a shot whose
factor was clamped (below 0 or above 65535) or whose dose saturated at 65535 loads the output register,
and it stays set until a stripe start or a core reset (specification, sections Correction, Correction
unit and Registers; interface, section Requests that meet). The change is **metal-only**: release 1.3's
routed layout is the start, its cells, places, fill and power grid stay exactly as they are, and 13 spare
cells are wired in by metal and vias. The block is **signed off**: `make signoff`
ran once, uninterrupted, from a clean checkout of 6a679d6 in an empty environment (run release-5) and
ended in SIGNOFF PASS with every project script passing, and `signoff run signoff/rhc.toml --release` on
its results ended in SIGNOFF PASS with the release bars (31 passed, the lock compared, record 17 of 17;
runs/release-5.rst). `runs/signoff.csv` is the one release-5 wrote, and `signoff/pending` is empty. A
second flow of 6a679d6 from another clean checkout, which built its start itself (run repeat-3), gave
equal files and views (runs/repeat-3.rst). The later commits on main add the records, the documents'
figures and `flow/eco_wires.py`'s count of the nets that the router moved; the design, flow and views
are 6a679d6's.

**The start.** `make start` clones this repository at c5d07d4 into `build/release-1.3` (or the folder
that `START` names), builds release 1.3 there with that commit's own flow, and checks its views against
`runs/release-1.3.sha256`, every line OK; the ECO stage checks the sums again before it begins. From a
clean checkout this took 1 h 36 min on 8 threads (run repeat-3, every line OK). Release-5 took its start
from release-4's own clean build of c5d07d4, whose views also passed the check.

**The edit.** `eco/clipped/edits.tcl`, run by `flow/metal_eco.tcl` in the flow's final stage, reads
release 1.3's `6_final.odb`, taps eight nets that the start's netlist already has, wires the spares and
routes again only the nets that changed, inside an incremental global route; nothing is placed, no tree
is built and no cell is added, removed, resized or moved. It then extracts the layout and writes the
flow's reports. The same stage on 8 threads gave the same database byte for byte in clipped-1, release-5
and repeat-3.

| Cell | Group | Kind | Place (um) | Function |
|---|---|---|---|---|
| spare_g27_dff_0 | g27 | sg13g2_sdfrbpq_1 | (1,583.04, 733.32) | the flag; clk from its group's leaf, reset from a lane 3 register's reset net, in scan chain 5 |
| spare_g27_a21oi_0 | g27 | sg13g2_a21oi_1 | (1,593.12, 737.10) | not (flag or (load and limited)) |
| spare_g27_inv_0 | g27 | sg13g2_inv_2 | (1,583.04, 737.10) | flag or (load and limited) |
| spare_g27_mux2_0 | g27 | sg13g2_mux2_1 | (1,595.52, 737.10) | 0 on a stripe write (A1 stays on its tie), else the above: the flag's D |
| spare_g27_buf_0 | g27 | sg13g2_buf_2 | (1,586.88, 737.10) | the flag to g14 |
| spare_g24_nor2_0 | g24 | sg13g2_nor2_1 | (871.20, 737.10) | stripe write, from the two terms of the stripe-pending register's next state |
| spare_g24_buf_0 | g24 | sg13g2_buf_2 | (866.88, 737.10) | the stripe write to g27 |
| spare_g14_nor2_0 | g14 | sg13g2_nor2_1 | (756.00, 536.76) | STATUS selected: address bits [4:2] = 2 outside the tables |
| spare_g14_nand2_0 | g14 | sg13g2_nand2_1 | (754.08, 536.76) | not (selected and flag) |
| spare_g14_buf_0 | g14 | sg13g2_buf_2 | (751.68, 536.76) | the above to g02 |
| spare_g02_inv_0 | g02 | sg13g2_inv_2 | (503.04, 139.86) | not access |
| spare_g02_a21oi_0 | g02 | sg13g2_a21oi_1 | (513.12, 139.86) | access and selected and flag |
| spare_g02_mux2_0 | g02 | sg13g2_mux2_1 | (515.52, 139.86) | response_rdata[3]'s D: its old next state, or 1 when the above is high |

Existing nets tapped, each checked against its driver before the edit: `_17188_` (limited: the factor
register's bits 17 or 16, or the product's carry above 65535; nand2_1), `u_output.output_enable` (the
output register's load; inv_4), `_17223_` and `_17225_` (the two terms of the stripe-pending register's
next state, both low only on an accepted write of 1 to STRIPE; nand3_1, inv_1), `_18535_` (address bits
[4:2] not 2; inv_1), `_16240_` (weight or PWL space; inv_1), `_16253_` (access; nor2b_2) and `_00211_`
(response_rdata[3]'s old next state; o21ai_1). The flag also takes the reset net `net8229`, the scan data
`gen_lane[3].u_lane.product[11]` and scan enable `net10290` of gen_lane[3].u_lane.u_product bit 8, ahead
of which it joins chain 5 (now 662 flip-flops; the core chains stay within 0.2% of each other). Each
tapped net keeps at most 8 loads, and the tie nets that the spares left keep their other loads.

**Layers and nets.** 34 nets changed their routing: 31 that the edit routed again (13 new, 18 of the
start) and 3 neighbours that the router moved (`_23066_`, `net5785`, `net9326`). Only Metal2 to Metal5 and
Via1 to Via4 changed (with Via1's landings on the cells' Metal1 pins); TopMetal1, TopMetal2, the power
grid and every cell and fill instance are as release 1.3 has them. As in release 1.3 the block holds no
metal fill, and sign-off's DRC runs without the kit's density rules, since the chip's fill brings each
layer up (integration notes, section Metal density); so no fill was redone, and the densities moved by
0.02 points at most (Metal3 18.71% to 18.73%). By `flow/eco_wires.py` on the two DEFs:

| Layer | Wire before (um) | Wire after (um) | Cuts before | Cuts after |
|---|---|---|---|---|
| Metal2 | 394.4 | 920.2 | | |
| Metal3 | 1,046.6 | 4,187.7 | | |
| Metal4 | 247.3 | 857.8 | | |
| Metal5 | 575.1 | 205.9 | | |
| Via1 | | | 125 | 139 |
| Via2 | | | 139 | 201 |
| Via3 | | | 18 | 32 |
| Via4 | | | 22 | 12 |

**Frozen.** Sign-off's frozen check against release 1.3's `6_final.odb` (base_layers, clock_tree, ports,
pins, pin_order, outline): 6 of 6, every item 0 changes; cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 34 (release-5). Equiv matched spare_g27_dff_0 to the RTL's `u_regs.clipped`
and proved all 5,384 registers against the synthesis of the new RTL.

**New paths**, on the ECO's extraction (`metal_eco_paths.rpt`, OpenSTA with the flow's constraints,
release-5, ns):

| Endpoint | Setup slow | Setup fast | Hold slow | Hold fast |
|---|---|---|---|---|
| spare_g27_dff_0/D (worst from the factor register) | +0.547 | +3.024 | +0.835 | +0.305 |
| spare_g27_dff_0/SCD | +7.303 | +7.972 | +0.524 | +0.185 |
| u_cdc.response_rdata[3]/D | +3.915 | +6.795 | +0.895 | +0.326 |
| gen_lane[3].u_lane.u_product bit 8/SCD (from the flag) | +7.632 | +8.127 | +0.199 | +0.032 |

No hold or slew fix was needed; the flow's targets report lists no pin over its slew, capacitance or
fanout targets (`6_final_targets.rpt`), and the stall report is within 1 ps of release 1.3's.

### Release 1.3 against release 1.4

Figures of release-4 (release 1.3, runs/release-4.rst) and release-5 (release 1.4, runs/release-5.rst)
that moved, and the frozen check's. Cells, places, area, utilization, the outline, setup at every corner
(to the picosecond at slow), the IR drop and DRC did not change.

| Figure | Release 1.3 (release-4) | Release 1.4 (release-5) |
|---|---|---|
| Frozen against release 1.3: base layers, clock tree, ports, pins, pin order, outline | (none) | 6 of 6, every item 0 changes |
| Cells added / removed / resized / moved | (none) | 0 / 0 / 0 / 0 |
| Nets rerouted | (none) | 34 (31 by the edit, 3 neighbours by the router) |
| Spare cells in use / free | 0 / 676 | 13 / 663 |
| Signal nets | 44,062 | 44,075 |
| Wire / vias | 2,989,803 um / 336,374 | 2,993,711 um / 336,454 |
| Synthesized cells, all (without buffers and ties) | 32,219 (32,207) | 32,281 (32,269) |
| Registers | 5,383 | 5,384 |
| Scan chain 5 | 661 flip-flops | 662 (with the flag) |
| Hold, func and shift, slow / typ / fast | +0.135 / +0.085 / +0.031 ns | +0.134 / +0.084 / +0.031 ns |
| Recovery, slow | +3.161 ns | +3.162 ns |
| Port skew at slow, clk | 0.166 ns | 0.164 ns |
| clk register skew, slow / fast | 0.354 / 0.175 ns (5,290 pins) | 0.355 / 0.173 ns (5,291 pins) |
| SRAM clock pins against the registers' mean, slow / fast | -108 to +158 / -46 to +109 ps | -106 to +157 / -45 to +107 ps |
| Stall report, shot_out_ready to gate / macro enables, slow (flow) | +0.267 / +0.470 ns | +0.268 / +0.472 ns |
| Power on the workload (clock network) | 68.666 mW (20.273 mW) | 68.672 mW (20.276 mW) |
| Metal3 density | 18.71% | 18.73% |
| Crossings searched / timed endpoints | 4,920 / 26,136 | 4,939 / 26,141 |
| Mutants, all / control | 26 of 30 / 20 of 20 | 27 of 30 / 20 of 20 |
| Coverage, lines / branches | 370 of 370 / 206 of 207 | 377 of 377 / 210 of 211 |
| rtl, next states proved | 5,338 of 5,423 | 5,339 of 5,424 |

### Rebuilding each release

Each release rebuilds from its own commit with the installed tools, and the views of releases 1.2 to
1.4 are checked against their own sums. `make check-release` builds the views if they are missing and
runs `sha256sum -c` on them; every line must read OK.

```
# release 1.4 (main): make start builds release 1.3 from c5d07d4 in build/release-1.3, then the ECO
make check-release                      # against runs/release-1.4.sha256

# release 1.3
git checkout c5d07d4
git show main:runs/release-1.3.sha256 > /tmp/release-1.3.sha256
make check-release SUMS=/tmp/release-1.3.sha256

# release 1.2
git checkout 90b3da1
git show main:runs/release-1.2.sha256 > /tmp/release-1.2.sha256
make check-release SUMS=/tmp/release-1.2.sha256
```

Release 1.1 (44c25fd) and release 1.0 (1db2e41) have no sums: their flow mirrored cells differently from
run to run, so a rebuild differs in detail from the signed-off layout. Each is rebuilt with `make signoff
NUM_CORES=8` at its commit, with the lock's reference copy beside the checkout; release 1.0 also takes the
present `signoff/rhc.limits.toml` (`git checkout main -- signoff/rhc.limits.toml`), since its own is older.
`make checksums` writes the sums of every stage's files to `build/flow/stages.sha256` and of the views to
`build/flow/views.sha256`, and `flow/compare_builds.sh BUILD_A BUILD_B` compares two `build/flow` folders
file by file. The sums were compared between builds on this machine only, with OpenROAD 26Q2, ORFS, Yosys
0.69, KLayout 0.30.8 and IHP SG13G2 0.3.0; a rebuild on another machine has not been compared, and the
rebuilds of releases 1.2, 1.1 and 1.0 were not run again in this release.

## Earlier releases

### Release 1.3

Release 1.3 is the design and flow of commit c5d07d4: release 1.2's RTL, testbench, model, constraints
and targets, with spare cells for metal-only fixes, an outline grown for them, and an ECO stage that
repairs slew on the extracted parasitics. The block is **signed off**: `make signoff` ran once,
uninterrupted, from a clean checkout of c5d07d4 in an empty environment (run release-4) and ended in
SIGNOFF PASS with every project script passing, and `signoff run signoff/rhc.toml --release` on its
results ended in SIGNOFF PASS with the release bars (runs/release-4.rst). `runs/signoff.csv` is the one
release-4 wrote, and `signoff/pending` is empty. A second flow of c5d07d4 from another clean checkout,
run at the same time (run repeat-2), gave equal files at every stage and equal views
(runs/repeat-2.rst). The later commits on main leave the design, flow and views as they are: they count
the spare flip-flops apart in the clock report (`flow/clock_report.tcl`), print the utilization limit to a
tenth, keep the chain-tail check's bad case off the spare flip-flops (a CI test that crashed on their
open outputs), make release 1.3's sums the default of `make check-release`, and add the records.

![Spare groups of release 1.3 in red over the placed cells (run release-4)](runs/release-4-spares.png)

**Spare cells.** 52 groups stand on a staggered grid of 240 x 200 um over the rows, each of two
sg13g2_inv_2, an sg13g2_buf_2, an sg13g2_nand2_1, an sg13g2_nor2_1, an sg13g2_a21oi_1, an
sg13g2_mux2_1, an sg13g2_xor2_1, two sg13g2_sdfrbpq_1 and three sg13g2_tielo: 104 inverters, 52 each of the buffer, NAND, NOR, AND-OR, multiplexer and XOR, 104 flip-flops and 156 ties, 676 cells. They are
11,888 um2, 1.42% of the final standard-cell area. Their inputs are tied low by their own ties and
their outputs are open; they are fixed and `dont_touch`. The flip-flops are on the clk tree (100) or,
in the two groups beside the AHB slave, on hclk's (4); they are held in reset and are not in the scan
chains. Every functional standard cell lies within 138.7 um of a whole group (limit 150). The
specification's Spare cells section gives the reasons for the mix and the grid, and the integration
notes list every group.

**Metal-only rehearsal.** On a scratch copy of release-4's routed layout, the steps of `make spare-rehearsal` (a target of the commits from c5d07d4 to e58d22c, replaced in release 1.4 by the ECO itself), run by hand on release-4's results, put an
inverter pair from a spare group on a net with 2 ns of setup slack, by metal only, and signed the result
off with `signoff/rhc_spare_rehearsal.toml` against the unchanged layout: frozen 7 of 7 (base layers,
logic, clock tree, ports, pins, pin order, outline), routing 6 of 6, antenna 1 of 1 and DRC 0 markers,
with four nets rerouted on Metal2 and Metal3 (runs/rehearsal-1.rst).

The changes of release 1.3, each from a finding (runs/spares-1.rst, runs/release-4.rst):

| Change | Reason |
|---|---|
| 52 spare groups on a staggered 240 x 200 um grid over the rows, placed and fixed after global placement, before placement repair; their flip-flops join the trees, and they are `dont_touch` from placement (gates, ties) or from the end of the tree stage (flip-flops) | a metal-only fix needs cells in the base layers; the tree builder cannot move a `dont_touch` cell's clock pin (ODB-0369) |
| The outline grows at 1.6:1 from 2,360 x 1,475 to 2,376 x 1,485 um; the macros keep their x places, the keep-out follows the north-east corner, and every pin keeps its edge and range | spares-1: with one flip-flop a group on the old outline, the layout filled 52.47% of the core less the keep-out at global route, at the edge of the 52% target |
| Every grid point on the rows gets a group, the corners without logic too | a trial that skipped points without cells at global placement left port and repair buffers 240 to 357 um from a group |
| Each ECO round buffers the driver of every net whose extracted slew is within 20% of the flow's 1.0 ns, in up to three rounds | release-3 ended with seven pins over 1.0 ns on nets routed 1.9 and 3.1 times their bounding box, which the estimates did not show |
| The flow's fanout count leaves out tie nets, as OpenSTA does | the antenna repair hung three diodes on a tie of eight reset pins |
| The floorplan check counts the spares by kind, checks their ties, places, clocks and `dont_touch`, and the reach from every functional cell (150 um), and fails at 52.5% on the final layout; `make -C flow check-spare-bad-case` must see it fail with one group removed; the chain trace keeps spare flip-flops off the chains | the spares' own targets |
| `flow/metal_eco.tcl` wires spare cells into a routed database and routes only the nets that changed; `make spare-rehearsal` runs it on a copy with `signoff/rhc_spare_rehearsal.toml` | the next functional fix is to be made in metal only |

Release 1.3 rebuilds from commit c5d07d4 and is checked against `runs/release-1.3.sha256` (Rebuilding each
release, above); `make start` on main does exactly that.

#### Release 1.2 against release 1.3

Figures of release-3 (release 1.2, runs/release-3.rst) and release-4 (release 1.3, runs/release-4.rst)
that moved. The RTL, constraints and targets are the same.

| Figure | Release 1.2 (release-3) | Release 1.3 (release-4) |
|---|---|---|
| Outline | 2,360 x 1,475 um (3.481 mm2) | 2,376 x 1,485 um (3.528 mm2) |
| Placed cells, design's own / spare / all | 43,515 / 0 / 43,515 | 43,593 / 676 / 44,269 |
| Standard-cell area, all (spare cells) | 0.819 mm2 (0) | 0.834 mm2 (0.012 mm2, 11,888 um2) |
| Utilization, placed / final (floorplan check) | 48.5% / 52.1% | 48.1% / 51.8% |
| Power on the workload, typical (clock network) | 65.85 mW (17.98 mW) | 68.67 mW (20.27 mW) |
| Setup, func, slow / typ / fast | +0.109 / +1.758 / +2.612 ns | +0.166 / +1.748 / +2.620 ns |
| Setup, shift, slow / typ / fast | +21.463 / +22.348 / +22.825 ns | +21.343 / +22.282 / +22.807 ns |
| Hold, func, slow / typ / fast | +0.162 / +0.091 / +0.032 ns | +0.135 / +0.085 / +0.031 ns |
| Hold, shift, slow / typ / fast | +0.162 / +0.091 / +0.032 ns | +0.135 / +0.085 / +0.031 ns |
| Removal, func, slow / typ / fast | +0.532 / +0.287 / +0.164 ns | +0.526 / +0.287 / +0.160 ns |
| clk register skew, slow / fast (design's registers) | 0.332 / 0.149 ns | 0.354 / 0.175 ns |
| hclk register skew, slow / fast (design's registers) | 0.131 / 0.070 ns | 0.095 / 0.052 ns |
| Spare flip-flops' skew, clk at slow / fast | none | 0.266 / 0.156 ns (100 pins) |
| SRAM clock pins against the registers' mean, slow | -0.055 to +0.113 ns | -0.108 to +0.158 ns |
| SRAM clock pins against the registers' mean, fast | -0.017 to +0.052 ns | -0.046 to +0.109 ns |
| Clock slew at typical | 71.6 ps | 62.1 ps |
| Port skew at slow, clk / hclk | 0.120 / 0.090 ns | 0.166 / 0.059 ns |
| Stall report, shot_out_ready to gate / macro enables, slow (flow) | +0.291 / +0.458 ns | +0.267 / +0.470 ns |
| Pins over the flow's slew, capacitance or fanout targets at the end | 7, up to 1.148 ns | none |
| IR drop, VDD / VSS | 0.050% / 0.048% | 0.054% / 0.072% |
| Worst SRAM output load | 51.01 fF | 50.09 fF |
| Wire | 2.958 m | 2.990 m |
| rtl, next states proved | 5,342 of 5,423 | 5,338 of 5,423 |


### Release 1.2

Release 1.2 is the design and flow of commit 90b3da1: release 1.1's RTL, testbench, model, constraints,
outline and targets, with a flow that rebuilds the block exactly. It was signed off by run release-3
(`make signoff` from a clean checkout of 90b3da1 and `--release` on its results, both SIGNOFF PASS;
runs/release-3.rst; its `runs/signoff.csv` is the one at b1e8833). A rebuild from its commit is checked
against `runs/release-1.2.sha256` (Checking a rebuild, above).

A second flow from another clean checkout of 90b3da1 at the same settings, run at the same time (run
repeat-1), gave equal files at every stage: the netlist, every stage's database, the extracted SPEF of
each ECO round and of the final layout, the GDS, the DEF after each of the flow's 28 steps, and the ten
hand-off views (runs/repeat-1.rst). The checksums were compared on this one machine only.

The flow changes of release 1.2 (90b3da1), each from a finding (runs/repeat-1.rst):

| Change | Reason |
|---|---|
| `optimize_mirroring` runs on one thread in a session of its own that reads only the database; the stage takes over the orientations it chose | two runs of the tree stage from one placement at one thread count mirrored 16,660 and 16,661 cells; the step follows the session's earlier multithreaded work |
| Every OpenROAD step that writes a result runs on `flow_threads` = 8 (`flow/settings.tcl`), whatever `NUM_CORES` is | the mirroring gave another result in a session on seven threads than on one |
| The GDS is written without time stamps, the SPEF with an empty date and `6_final.sdc` without a date | release-2's files held the time of writing |
| Placement repair moves each clock gate to the middle of its registers before it buffers the nets into them | release-2: the tree builder moved the segment table's gates 280 to 364 um after repair, and one scan-enable buffer was left driving eight pins over 460 um, nine pins at 1.040 ns of slew against the flow's 1.0 ns |
| Each repairing stage prints every pin over the flow's slew, the Liberty's capacitance and the SDC's fanout limit (`<stage>_targets.rpt`) | no stage reported the flow's own targets |

`NUM_CORES` now sets only how many checks and sign-off jobs run side by side.


#### Release 1.1 against release 1.2

Figures of release-2 (release 1.1, runs/release-2.rst) and release-3 (release 1.2, runs/release-3.rst)
that moved. The RTL, constraints, outline and targets are the same; the layouts differ chiefly because placement
repair now moves the clock gates before it buffers.

| Figure | Release 1.1 (release-2) | Release 1.2 (release-3) |
|---|---|---|
| Placed cells | 43,470 | 43,515 |
| Standard-cell area | 0.818 mm2 (818,015 um2) | 0.819 mm2 (818,957 um2) |
| Utilization, placed / final (floorplan check) | 48.4% / 52.1% | 48.5% / 52.1% |
| Power on the workload, typical | 65.74 mW | 65.85 mW |
| Setup, func, slow / typ / fast | +0.128 / +1.734 / +2.604 ns | +0.109 / +1.758 / +2.612 ns |
| Setup, shift, slow / typ / fast | +21.362 / +22.287 / +22.746 ns | +21.463 / +22.348 / +22.825 ns |
| Hold, func, slow / typ / fast | +0.206 / +0.113 / +0.047 ns | +0.162 / +0.091 / +0.032 ns |
| Hold, shift, slow / typ / fast | +0.206 / +0.113 / +0.050 ns | +0.162 / +0.091 / +0.032 ns |
| Removal, func, slow / typ / fast | +0.601 / +0.335 / +0.194 ns | +0.532 / +0.287 / +0.164 ns |
| clk register skew, slow / fast | 0.341 / 0.200 ns | 0.332 / 0.149 ns |
| hclk register skew, slow / fast | 0.190 / 0.113 ns | 0.131 / 0.070 ns |
| SRAM clock pins against the registers' mean, slow | -0.056 to +0.096 ns | -0.055 to +0.113 ns |
| SRAM clock pins against the registers' mean, fast | -0.029 to +0.037 ns | -0.017 to +0.052 ns |
| Clock slew at typical | 58.4 ps | 71.6 ps |
| Port skew at slow, clk / hclk | 0.110 / 0.153 ns | 0.120 / 0.090 ns |
| Stall fan-out, shot_out_ready to a register, slow | +0.204 ns | +0.223 ns |
| Segment-table scan enable, worst slew at slow (flow's extraction) | 1.040 ns on nine pins | under 1.0 ns on every pin |
| Pins over the flow's 1.0 ns slew target at the end | 9, up to 1.040 ns | 7, up to 1.148 ns (another net) |
| IR drop, VDD / VSS | 0.046% / 0.058% | 0.050% / 0.048% |
| Worst SRAM output load | 51.25 fF | 51.01 fF |
| Wire | 2.978 m | 2.958 m |
| Rebuild from the commit | differs in detail | equal files, views' SHA-256 in runs/release-1.2.sha256 |

### Release 1.1

Release 1.1 is the design and flow of commit 44c25fd, signed off by run release-2 (`make signoff` from
a clean checkout and `--release` on its results, both SIGNOFF PASS; runs/release-2.rst; its
`runs/signoff.csv` is the one at 3e302fb). It still builds from its commit: check out 44c25fd and run
`make signoff NUM_CORES=8` with the lock's reference copy beside the checkout. Its flow is not
repeatable: its placement-repair and tree stages call `optimize_mirroring` in the multithreaded session,
and two runs of its tree stage from release-2's placement gave databases that differ in one cell's
orientation (runs/repeat-1.rst), so a rebuild of 44c25fd differs in detail from release-2's layout. No
full rebuild of 44c25fd was run.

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

#### Release 1.0 against release 1.1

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

### Release 1.0

Release 1.0 is the design and flow of commit 1db2e41, signed off by run release-1 (`make signoff` from a
clean checkout and `--release` on its results, both SIGNOFF PASS; runs/release-1.rst). Release-1's
databases equal those of route-7 (runs/signoff-7.rst), the same design run from eafda13 before the
Makefile fix of 1db2e41.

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
| ae53f4d | STATUS[3] CLIPPED: the correction unit raises `clip` when a shot whose factor was clamped or whose dose saturated loads the output register, and the register block holds it in `clipped` until a stripe start or core reset; STATUS reads it | release 1.4's requirement: the writer's control software must learn when a shot's correction could not be applied exactly, so that it can mark the stripe |

## Targets and results of release 1.4

Figures are from release-5 (runs/release-5.rst; table in `runs/index.rst`) unless a row names another
run. Release 1.3's are in runs/release-4.rst, release 1.2's in runs/release-3.rst, release 1.1's in
runs/release-2.rst and release 1.0's in runs/release-1.rst.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Shot interval | at most 4 cycles | 4 | bench `test=workload`, release-5 | met |
| Latency | at most 19 cycles | 19 at most (a shot 1 cycle behind another) | bench `test=workload`, release-5 | met |
| Output bit-exact against the model | every shot | 16 of 16 bench items; 19 directed review cases; every run's shots equal to release 1.3's bench and model before the CLIPPED tests | release-5; `tests/review_cases` and `tests/shot_stream` in CI and release-5 | met |
| No setup or table write during a shot | never answered OKAY | the bench's write check passes | release-5 | met |
| STATUS.CLIPPED | set by a clamped or saturated shot as it loads the output register, cleared by a stripe start or core reset, no side effect on read | the bench's CLIPPED tests pass and every STATUS read matches; the seven mutants of the flag are each caught | release-5, `tests/clipped_mutants` | met |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30 (1 proved equivalent, 2 set aside), 20 of 20 | release-5 | met |
| Coverage | 90% lines and branches | 377 of 377 lines, 210 of 211 branches (the reset bypass's scan-mode arm) | release-5 | met |
| Cells | about 31,000 placed (62,000 synthesized planned, 1.5 x allowed) | 32,269 synthesized without buffers and ties (32,281 with them); 44,269 placed, of which 663 spare cells are free and 13 in use | release-5 | within the size check, over the plan |
| Setup at 8.70 ns, every mode and corner | slack 0 | func +0.166 / +1.748 / +2.620 ns at slow / typ / fast; shift +21.343 ns or more | release-5 | met |
| Hold, every mode and corner | slack 0 | func +0.134 / +0.084 / +0.031 ns; shift +0.134 / +0.084 / +0.031 ns | release-5 | met |
| Recovery, removal, pulse width | slack 0 | removal +0.526 / +0.287 / +0.160 ns, recovery +3.162 ns or more | release-5 | met |
| Slew, capacitance, fanout | Liberty's and the SDC's | 0 pins over in every mode and corner (worst SRAM output 50.09 fF of 64, worst SRAM input slew 0.471 ns of 0.595) | release-5 | met |
| The flow's own targets | 1.0 ns slew, Liberty's capacitance, fanout 8, at the end | no pin over (`6_final_targets.rpt`, and at every stage) | release-5 | met |
| Clocks | propagated, port registers within budget of the mean, clock slew at typical | port skew 0.164 ns (clk) and 0.059 ns (hclk) at slow; clock slew 62.1 ps of 150 | release-5 | met |
| SRAM clock pins | within 150 ps of the registers' mean (specification, Clock trees) | -106 to +157 ps at slow (IB0 at +157), -45 to +107 ps at fast | release-5 | missed by 7 ps at slow |
| Port budgets, drivers, loads, derates, exceptions | the specification's | sdc 21/21, constrained 19/19, exceptions 3/3 | release-5 | met |
| Crossings | listed schemes | 8 of 8 | release-5 | met |
| Outline | 1.6:1, within release 1.0's die | 2,376 x 1,485 um (3.528 mm2, at most 3.745 mm2) | release-5 | met |
| Utilization | 52% of the core less the keep-out | 51.8% by the floorplan check on the final layout (under 52.5%) | release-5 | met |
| Spare cells | groups of the planned mix within about 150 um of every functional cell, 1 to 2% of the area | 52 groups, 676 cells, 11,888 um2 (1.42%), worst distance 138.7 um; 13 in use in four groups, 663 free | release-5 | met |
| Metal-only ECO | base layers, clock tree, ports, pins, pin order and outline kept; no cell added, removed, resized or moved | frozen 6 of 6, every item 0 changes; cells added, removed, resized and moved 0; 34 nets rerouted | release-5 | met |
| Scan | nine chains, eight core chains within 10%, full scan | 661 or 662 flops in chains 0 to 7 (the CLIPPED flag in chain 5, now 662), 93 in chain 8; every chain shifts; the 103 free spare flops off the chains | release-5 | met |
| DRC with the kit's deck | clean | 0 markers (862 rules) | release-5 | met |
| LVS with the kit's deck | clean | 10 of 10 (macros as black boxes) | release-5 | met |
| Routing and antennas | no marker, open or short | 0 of 44,075 nets open, 0 violations, antenna clean | release-5 | met |
| Static IR drop | 3% per rail | 0.054% on VDD (0.647 mV), 0.072% on VSS (0.867 mV), fed at TopMetal1 crossings of TopMetal2 straps every 200 um | release-5 | met |
| Power | 80 to 110 mW estimated at typical | 68.67 mW on the workload | release-5 | recorded |
| Equivalence, netlist against RTL | proved | equiv 6 of 6 against the synthesis of release 1.4's RTL (5,384 registers, the flag matched to `u_regs.clipped`); rtl 7 of 7, 5,339 of 5,424 next states proved and 85 on 64 random runs of 20,000 cycles | release-5 | met |
| Gate-level runs | pass | gatesim 24 of 24, with the CLIPPED tests, on the synthesised and the ECO netlist | release-5 | met |
| Four-state power-up | no control output unknown after reset | the selftest's good run passes and its run without resets fails | release-5 | met |
| Hand-off views | stand alone, checked against the layout | SDC, LEF and Liberty checks pass, each fails on its bad input | release-5 | met |
| Repeatable rebuild | equal files from a clean checkout | two flows of 6a679d6 (the second building its own start): the synthesis (2 files), the ECO's 8 result files and its report, and the 10 views equal | release-5, repeat-3 | met on this machine |

The SDC sets no slew limit on clock paths, so there is no own clock-slew check; sign-off's clock check
holds clock pins to 150 ps at typical.

## What is closed and what is open

Figures here are from release-5 (commit 6a679d6) unless they name another run.

Closed: the specification and model, the RTL of release 1.1 (frozen at 66944cd) with release 1.4's
STATUS.CLIPPED (ae53f4d, the only change since), the testbench with its write check and its CLIPPED
tests, mutants, coverage, gate-level runs, the directed review cases, the flag's own mutants and the
comparison of every run's shot stream with release 1.3's, the metal-only ECO of release 1.4 on release
1.3's layout (release-5, frozen 6 of 6 with no cell changed), the
four-state power-up check, constraints for both modes, the flow from synthesis through an incremental ECO
stage of up to three rounds to a routed, streamed block on release 1.3's outline, spare cells with their
checks and a metal-only rehearsal on them (rehearsal-1), no pin over the flow's own targets at the end,
sign-off (release-5, and release-4 for release 1.3), the hand-off views: plain SDC read back alone, an abstract that leaves the keep-out
free, and Liberty models within 10 ps of the routed block at their corner, and a flow that rebuilds the
block file for file (release-4 against repeat-2 for release 1.3, release-5 against repeat-3 for release 1.4). The IR drop
is fed as the chip feeds it. Releases 1.0, 1.1, 1.2 and 1.3 stay signed off at their own commits
(release-1, release-2, release-3, release-4).

Open (none of them is a sign-off miss; `signoff/pending` is empty):

- The input buffer macros' clock pins arrive up to 157 ps after the registers' mean at slow, against the
  specification's 150 ps (release-3: 113 ps at most). Release 1.4 leaves the clock tree as release 1.3
  built it, so the miss stays; the flow's own report, with the SDC's derates, puts IB0 at +0.176 ns and
  IB1 at +0.171 ns (release-4). The tree stage hangs each SRAM
  on the free-running leaf whose registers arrive nearest the mean on placement estimates, and nothing
  after it moves a macro's clock pin; on the grown outline the routed wires to IB0 and IB1 came out
  later. A check of the SRAM pins on the extracted tree, with a trim buffer or another leaf in the ECO
  stage, is the next step and has not been written. Hold at the macros' inputs is met at every corner
  (+0.031 ns at fast is elsewhere, in the decode).
- Release-5 took its start from release-4's clean build of c5d07d4 rather than building it, and with no
  reference copy of the lock beside its clone its lock check read N/A; repeat-3 built the start from a
  clean checkout and matched, and the release run compared the lock.
- Each spare group holds two flip-flops; a fix that needs more register bits takes neighbouring
  groups', 200 to 240 um apart. The spares' flip-flops raise clock power by 2.3 mW. After release 1.4,
  groups g02, g14, g24 and g27 are partly used (integration notes, section Spare cells); the floorplan
  check still measures the reach to every group as a whole.
- STATUS reads in traffic are checked loosely by the bench: a read whose transfer spans the edge of a set
  or clear may return either value. The exact edge is tested in the directed stall and same-edge cases
  of `+test=centred`.
- Release 1.4's ECO taps nets by their names in release 1.3's netlist (`_17188_` and the like); the
  script checks each one's driver cell and stops if the start differs, so it serves that database only.
- The block holds 43,593 placed cells of its own against the plan's about 31,000. Synthesis gives 32,207
  flip-flops, clock gates and logic cells; the decode's ring, the lanes' product and scrub and the
  tables' flip-flops keep four units over their plan (the specification's Size section). The flow adds
  11,386 cells, of which 6,913 are design-rule buffers, most of them for the Liberty's fanout limit of 8
  on wide nets such as the scan enable and the reset.
- Mutants: on release 1.4's RTL the bench catches 27 of 30 (survivors 19, 25 and 31); on release 1.1's it caught 26 of 30 (the floor is 85%). The directed review
  cases kill survivors 6, 19 and 25 on copies of the RTL with each mutation. Survivor 25 is an inverter
  used twice; with only its use in the wrapping case mutated, it survives the directed cases too, and is
  argued unobservable (the column it changes holds no word newer than its last recycle), not proved.
  Survivor 31 (a lane's read-data load enable stuck at 1) reloads the word the register already holds;
  its equivalence check (tests/mutant31, smtbmc z3) passed its base case and its induction step did not
  end within 30 minutes; abc pdr on the same miter stopped undecided at its 90-minute limit. So it is not
  proved. The pdr run's bad case, fetch_read stuck at 0, fails in 6 seconds. Neither proof script is in
  CI.
- Mutant 27 of release 1.0 (bit 6 of a recycle stamp in the live sweep) is not proved equivalent:
  abc pdr proved 11 of the 12 assertions and left the one that carries the live flags open, and smtbmc
  z3 proved nothing (tests/mutant27, on release 1.0's RTL, 75 minutes each). On both engines the proof
  finds the counterexample when the same bit is stuck at 1.
- rtl: 85 of 5,424 registers' next states (the lanes' product registers, behind the radix-4 Booth recoding) rest on 64 random
  runs of 20,000 cycles, not on a proof (release-4: 85 of 5,423 next states).
- The rebuild's checksums were compared between two builds on this one machine; a rebuild on another
  machine has not been compared.

## Building and testing

Every flow step that writes a result runs on eight threads (`flow_threads` in `flow/settings.tcl`);
`NUM_CORES` (default 8) sets only how many checks and sign-off jobs run side by side. With `STEP_DUMP`
set to a folder, each stage also writes a DEF after each of its steps.

The project needs the tools of the machine image: the `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the four-state check, the directed review cases, the flag's mutants, the shot-stream comparison and its selftest, the flow through placement repair, the floorplan check and its three bad cases, and the early sign-off |
| `make bench` | the bench on the RTL through signoff |
| `tb/xcheck.sh selftest` | the four-state power-up check in Icarus, and the same run without resets, which must fail |
| `make start` | release 1.3 built from c5d07d4 in `build/release-1.3` (or `START=DIR`) and checked against `runs/release-1.3.sha256` |
| `make place` | synthesis of the RTL through placement repair into `build/flow/`, with the flow's own stages |
| `make -C flow gds` | release 1.4's layout: the metal-only ECO `eco/clipped` on the start's routed database, its extraction and reports, and the GDS |
| `make -C flow gds METAL_ECO=` | the flow's own layout of the RTL: routing, the ECO stage, fill and GDS; `make -C flow from-STAGE` restarts from a stage |
| `make -C flow eco-picture` | the layout picture with the spare groups and the spare cells in use |
| `tests/clipped_mutants/run.sh` | the bench on seven mutants of the CLIPPED logic; each must fail a run |
| `tests/shot_stream/run.sh [selftest]` | every run's delivered shots against release 1.3's bench and model; the selftest must tell a perturbed model apart |
| `python3 flow/eco_wires.py START.def ECO.def metal_eco.rpt` | wire and cuts by layer of every net whose routing the ECO changed |
| `make views` | the hand-off views in `build/flow/views/` |
| `make checksums` | the views, then the SHA-256 of every stage's files in `build/flow/stages.sha256` and of the views in `build/flow/views.sha256` |
| `make check-release` | the views, checked against `runs/release-1.4.sha256` (or `SUMS=FILE`) with `sha256sum -c` |
| `flow/compare_builds.sh A B [STEPS_A STEPS_B]` | two `build/flow` folders compared file by file, and the DEFs after each step where `STEP_DUMP` wrote them; `selftest BUILD` must see a changed view fail |
| `make -C flow check-views check-views-bad` | the views' checks, and each check on a bad input, which must fail |
| `make -C flow integration` | clock latency and skew at each corner and metal density of the final layout |
| `make check-floorplan` | utilization, keep-out, pins, macros, channel rows, layers, chains and spare cells of the RTL's own placed design |
| `make -C flow check-spare-bad-case` | the floorplan check on the placed design with one spare group removed, which must fail on the reach |
| `make -C flow pictures` | layout pictures of the placed and the final design, and of the spare groups |
| `make signoff` | the start, synthesis of the RTL (for equivalence), the ECO to GDS and the views, the checksums and the comparison's selftest, the views' and the integration scripts with their bad cases and the ECO picture, the floorplan check on the start's placed and the final layout and its spare-group bad case, the four-state check, the flag's mutants, the shot-stream comparison, the scan shift and TopMetal2 checks, then `signoff run signoff/rhc.toml --record` in full, with its `[frozen]` table on the start |
| `flow/unit_size.sh` | cells of each unit from a hierarchical synthesis (specification, section Size) |
| `tests/review_cases/run.sh` | the directed cases of the design review and of the bench's surviving mutants, against the model |
| `tests/mutant27/run.sh`, `tests/mutant31/run.sh` | equivalence checks of two surviving mutants, each with its bad case |
| `make -C flow cts-clocks` | clock insertion and skew after the tree stage, on placement estimates |
| `make -C flow power-sources` | the IR-drop feed points of the final layout, for the `[power]` table of `signoff/rhc.toml` |

`.ci/run` installs what is missing and calls `make ci`.
