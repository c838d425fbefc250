Second whole sign-off run
=========================

Run: ``signoff run signoff/biarritz_swi.toml`` (``make signoff-full``) on
the routed and filled layout that ``make gds`` builds from the flow of
commit 401ba50 and the RTL frozen at commit 8824247, both modes, slow,
typical and fast corners, with signoff/pending empty. About 22 minutes on
8 threads. Verdict: SIGNOFF PASS. The run before it, the same layout with
--record, wrote runs/signoff.csv; its only failures were the pending rows
of checks that now passed (gatesim, power, ir, record), which were then
removed. A run of the same layout with ``--release`` (nothing may be open)
also ended in SIGNOFF PASS, with the same figures.

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  grid         7 of 7 items passed
   PASS  constrained, clocks, exceptions, sdc
   PASS  power        4 of 4 items passed   (104.8 mW, test=workload, tt)
   PASS  routing      6 of 6 items passed
   PASS  macros, gatesim (18 of 18), ir, mutants, lvs, rtl
   PASS  drc          3 of 3 items passed
   PASS  goals, record
   N/A   frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.36014 hold_slack_ns=0.11241 power_mw=104.78
            die_area_um2=5.6497e+06 cell_area_um2=5.2841e+05 synth_cells=28317
   SIGNOFF PASS biarritz_swi: 30 passed; not applicable: frozen, rebuilt, levels, faults

IR drop, static, fed at the 96 met5 strap ends: VPWR 0.227% (4.09 mV) and
VGND 0.188% (3.39 mV), both worst at u_line_buf_0's macro, against 3%.

What the checks left out, from their notes:

* drc: the SRAM macros are black boxes (the kit's), and metal density was
  not checked.
* lvs: the SRAM macros are black boxes.
* rtl: 150 of 26,953 compare points (comparator limits) rest on 20,000
  random cycles, not on a proof; compared with scan_en = 0, scan outputs
  not compared.
* power and ir: the SRAMs' power is what their Liberty and the
  specification's macro powers state; activity is from a run without cell
  delays, so glitch power is left out.
* slack: paths through the SRAMs use their typical views at every corner.
* crossings: the shift mode was not searched; pix_rst_n is listed with a
  reason and not verified.

Two of 30 mutants survive the bench (the check passes at 28, and control
logic 20 of 20):

* survivor 11, swi_apb line 177: the register that holds the access's write
  flag for the register file loads whenever no request is being raised,
  instead of only when one is. The register file copies the flag when its
  synchronized request arrives, and the APB half holds PREADY low until the
  acknowledge, so a master that keeps PWRITE stable through its transfer, as
  APB requires, sees no difference at the ports. By reasoning, no
  port-level test can catch it; it is listed here as a miss of the bench.
  A copy of the RTL with this change passed all nine bench runs in
  Verilator (``make bench``); a copy whose held flag is the inverse of
  PWRITE failed all nine.
* survivor 12, the top, line 616: line buffer 1's port 0 enabled in every
  cycle. The extra cycles are reads whose data no flop captures, since every
  read is captured at the next rising edge, so only power changes. By
  reasoning, no port-level test can catch it either; listed as a miss. A
  copy of the RTL with this enable tied high passed all nine bench runs.

The project's own checks of this layout (``make check-final``): pix_clk
insertion delay 3.238 ns and skew 0.443 ns at the slow corner over 8,647
register and 18 macro clock pins, all eight scan chains flush on the final
netlist, and no control output is unknown after reset; each also fails on
its broken input.
