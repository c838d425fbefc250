Clock tree: slew behind the clock gates
=======================================

Runs: the flow to GDS, then ``signoff run signoff/biarritz_swi.toml --only
electrical,clocks,slack`` (the first also with rtl, parasitics and antenna)
and the project's clock check (``make check-clock``), on the frozen RTL
(commit 8824247). Each step changed one thing in the clock-tree hooks, read
from the failing pins of the step before. The last is commit 401ba50.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Slew over 0.5 ns (slow)
     - Clock-pin slew, typical (limit 150 ps)
     - Setup / hold (ns)
     - Insertion / skew (ns)
   * - 1
     - flow of commit f03cbbf, rebuilt
     - 3,278 pins, worst 1.468 ns
     - passes
     - not run
     - 2.893 / 0.478
   * - 2
     - gated trees built of buffers only
     - 8 pins, worst 0.551 ns
     - 164.08 ps, 20 pins
     - +0.160 / +0.137
     - 3.387 / 0.469
   * - 3
     - and every clock net's driver sized by the slew at its loads
     - 9 pins, worst 0.550 ns
     - 167.74 ps, 20 pins
     - -0.291 / +0.133
     - 3.413 / 0.480
   * - 4
     - and no buffer beside each gate
     - none
     - 150.67 ps, 21 pins
     - +0.242 / +0.123
     - 2.911 / 0.350
   * - 5
     - and the tree aimed at 0.22 ns, not 0.25 ns, at register pins
     - none
     - passes
     - +0.360 / +0.112
     - 3.238 / 0.443

Step 1 also showed that the clock trunk's names, the parasitics of its
nets and the antenna net of run full-1 were already mended by the last
commits before it: rtl, parasitics and antenna passed.

Findings:

* In step 1, each leaf of the trees behind the clock gates was one inverter
  per register, 49 on one net under a single driver. The stock step after
  the pre-tree hook copies each clock inverter once for each of its loads,
  and the gated trees, built in that hook, were made of inverters. Built of
  buffers (step 2), they have five or six leaves of 20 to 50 registers.
* The buffer beside each gate added a stage to every gated branch, and the
  rest of the tree was delayed to match it: step 4 took it out and the
  insertion delay fell by 0.50 ns.
* The misses of step 2 were at the inputs of buffers of the upper tree
  (clkbuf_3_5__f and clkbuf_3_4_0 below the trunk), which the sizing of
  step 3 did not mend; in step 4 they were gone with the shallower tree.
* The last typical-corner misses were on one leaf of 22 registers whose
  driver was already the largest buffer. A lower aim for the tree builder
  (step 5) split such leaves, at 0.33 ns more insertion delay, 0.26 ns
  under the 3.5 ns limit.
* Setup in step 3 missed on two comparator paths; the tree changes of the
  later steps moved them back to +0.360 ns. Placement is the same in every
  step.
