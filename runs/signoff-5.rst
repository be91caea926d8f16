signoff-5: sign-off of route-6
==============================

``signoff run signoff/rhc.toml -j 6 -D layout=<route-6 results>`` from a copy of the tree at commit
ba5162a (registered idle, the new bench, the IR feed points, an empty pending list), without
the lock's reference copy beside it, so the lock was not compared. DRC was stopped after 40 minutes to free the
machine for the next run, so it has no verdict. Everything else ran.

Results::

    PASS  design, size, structure, placement, equiv, grid, antenna, parasitics, macros, corners
    PASS  bench 16/16, coverage 4/4, constrained, clocks, exceptions, sdc, routing, power, ir, lvs 10/10
    PASS  gatesim     24 of 24 items passed
    PASS  rtl         7 of 7 items passed
    PASS  mutants     2 of 2 items passed
            note: survivor 27 (all): rtl/rhc_decode.sv:324: bit 6 of 'stamp[sweep_column]' stuck at 0 ...
    FAIL  crossings   7 of 8 items passed
            fail reset/rst_n: rst_n to u_reset_sync.stage1: stage 1 of 2 (u_reset_sync.stage1) must feed one
            flip-flop of its own clock and nothing else, and feeds scan_out[4], u_reset_sync.stage2
    FAIL  electrical  17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            gen_lane[2].u_lane.u_bank.u_macro/A_DOUT[3] 66.44 fF (at most 64)
    FAIL  slack       35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.001068 ns (at least 0), shot_out_ready to
            u_decode.time_now[10]$_DFFE_PN0P_/D; 1 of 11820 endpoints miss

Causes and fixes
----------------

* Crossings: the ECO stage moves a chain's tail when it is a synchronizer's first stage, but it looked only
  for flops of another clock in the data fan-in. The reset synchronizer's first stage loads a tie cell's
  constant, so it was not seen. A flop that loads a tie cell now counts as a first stage (ad239ed).
* Setup: the flow read this path at +0.025 ns. Reading the constraints again on the extracted parasitics
  gives -0.0012 ns, as sign-off does: the port budgets count from a reference pin at the registers' mean
  arrival, and the flow had chosen that pin before the parasitics were read. The ECO stage now reads the
  constraints after each parasitic read (00b0561). The path itself runs from shot_out_ready through
  1.3 ns of repeaters to the decode stage and into the shot clock counter's carry chain, and the
  counter's register is clocked 0.26 ns before the registers' mean.
* Capacitance: the net from the macro's A_DOUT[3] to its first buffer is 214 um long, 58 fF of wire. The
  flow saw the violation too (66 fF) after the ECO. A second ECO round on the patched block's own
  parasitics repairs design rules again (ad239ed).

Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic; mutant 12 (the core-side
acknowledge without its reset) is now caught by ``+test=resets +seed=2``, and mutant 27 survives.
