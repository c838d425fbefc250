First whole sign-off run
========================

Run: ``signoff run signoff/biarritz_swi.toml`` on the first routed and
filled layout (RTL of commit 8824247, frozen outline 1,943.04 x 2,907.68 um),
both modes, slow, typical and fast corners, about 50 minutes. Verdict:
SIGNOFF FAIL, 18 checks passed.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  corners      12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid, placement, macros, sdc, constrained, exceptions, bench, coverage, mutants, goals
   ERROR rtl, equiv, structure, crossings, power, ir: the final netlist names a cell and a net clock_trunk_0
   FAIL  parasitics   54 of 49956 loaded nets have no or partial parasitics (clock trunk, clock-gate copies)
   FAIL  electrical   3271 pins over 0.5 ns slew at ss, worst 1.467 ns behind u_stitch.u_search.u_gate_01
   FAIL  clocks       slew at tt 161.19 ps (at most 150) on 264 of 8784 clock pins
   FAIL  antenna      net4340 on met4 at u_row_buf_1.u_macro/din0[16], ratio 1063.73 (at most 400)
   FAIL  gatesim      from an all-ones start the SRAM model flagged a write and read at time 0
   ERROR record       runs/signoff.csv has no row
   figures: setup_slack_ns=0.2596 hold_slack_ns=0.007118 die_area_um2=5.6497e+06 synth_cells=28317

Setup and hold pass in both modes at every corner (+0.260 ns and +0.007 ns).
Most failures come from the hand-built clock trunk: its buffers and nets
share names, so the final netlist cannot be read, and its nets and the
copied clock-gate drivers carry no parasitics. The next run renames the
trunk's nets, routes them as ordinary clock nets, and bounds the slew
behind the gates. The SRAM models' time-0 check was fixed after this run.
Each miss stands in signoff/pending.
