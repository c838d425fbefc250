Biarritz-SWI design review
==========================

The plan was reviewed before design work by reviewers who had no part in it,
and later by a second reading of the plan against the requirements. Each
finding below was worked as a concrete case, and the specification was
changed as stated. The last column names the testbench run, CI check or run
record that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - m_row held low from beat 40 of row n past the point where row n+2's
       remap needs row n's buffer: the 40 beats already sent would have no
       tlast and join row n+1.
     - serious
     - A row whose first beat has left is always finished. Row n+2 is
       dropped whole and counted; its tracker update still runs.
     - bench run test=row_stall (m_row held low from beat 40 for 700 cycles: every sent row complete, ROWS_DROPPED equals the rows missing)
   * - R2
     - A full record FIFO also drops the summary, so frame f's records run
       into frame f+1's packet.
     - serious
     - Records need two free entries and a summary one; a summary with no
       room waits in a holding register.
     - bench run test=def_stall (FIFO full, the summary takes the last entry, later frames merge into the held summary)
   * - R3
     - pix_rst_n in mid-frame leaves an m_def packet open, and m_def has no
       tuser to resynchronize on.
     - serious
     - After every pixel-domain reset m_def first sends an aborted summary
       with tlast.
     - bench run test=pix_reset (reset in mid-row after records have left: aborted summary first, next frame in its own packet)
   * - R4
     - Independent seam offsets of +2, +2 and 0 give rows of 508 bins or a
       4-bin jump at the third seam.
     - serious
     - The three offsets are chosen together with d01 + d12 + d20 = 0.
     - bench run test=stitch (rotated and stretched views, chosen offsets sum to zero and match the model and STITCH_STATE)
   * - R5
     - Asynchronous assertion of pix_rst_n during a model-map write moves
       the address inside its setup window and writes another word.
     - moderate
     - No flop that drives a model map's port 0 is reset asynchronously.
     - reset table in the specification (Clocks and resets); bench run test=pix_reset (reset during the map load, whole map read back)
   * - R6
     - An access cut by pix_rst_n can end with PSLVERR after its map write
       took effect.
     - moderate
     - The specification allows either outcome for an access in flight; only
       accesses that start after pclk has seen the reset have no effect.
     - bench runs test=pix_reset and test=apb_reset (each reset alone, an APB access and a pixel beat in the first cycle after it ends)
   * - R7
     - A fifth lane brings no speed, because the row buffer takes one word a
       cycle and the line buffer gives eight pixels.
     - moderate
     - L is 3 or 4, set from the first synthesis.
     - run record synth-lanes (cells at L = 3 and L = 4) and the workload run's row_cycles
   * - R8
     - N and FN orientations cannot turn port 1 towards a reader south of
       the macro, so a line buffer read on both ports would get one word a
       cycle late.
     - moderate
     - S and FS are allowed; buffers read on both ports keep flop channels
       on both faces and equal register stages.
     - run record place-l4 (orientations, layout picture, placed timing of both read paths of each line buffer)
   * - R9
     - The placed utilization counts taps and repair buffers and reads about
       46.5% where the freeze figure is 45%.
     - moderate
     - The freeze figure counts synthesized cells with scan; CI holds the
       frozen outline.
     - make check-floorplan-fails in CI (fails on a square core); placed utilization recorded apart in run record place-l4

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - pix_rst_n falls just before the edge that loads an APB map write. If
       the handshake's pixel half clears asynchronously, select and write
       enable can be captured while some address bits keep old values, so
       another word is written. presetn can likewise clear the held address
       while the pixel half samples it.
     - moderate
     - The pixel half and the map's select and write-enable flops take the
       synchronized-assertion reset; the APB half's held address, data and
       direction have no reset and stay stable until the acknowledge falls.
     - bench run test=pix_reset (reset during a map load) and test=apb_reset (presetn cuts a map write: old or new word, nothing else)
   * - C2
     - A map write that waits one cycle meets the comparator reading the
       same word again in the next cycle (a stalled beat, or the second beat
       of a word).
     - moderate
     - The comparator reads each word once a row and keeps it in flops.
     - bench run test=map_collide (writes to the words the comparator is about to read, with the m_row release swept cycle by cycle)
   * - C3
     - Views of 192 bins do not reach the cross-fade windows once a seam
       offset passes 4 (d01 = +8, d12 = -8 leaves bins 165 to 168 without
       view 1 data).
     - serious
     - 200 bins a view (600 a row, the stated 600/L cycles); view 0 fixed,
       views 1 and 2 shifted by d01 and -d20.
     - bench run test=stitch (defaults of +8 and -8, and a rotation that chooses (8, -8, 0))
   * - C4
     - A dropped first or last row of a frame loses the frame boundary:
       tuser is not sent, or the clusterer never sees the frame end.
     - moderate
     - tuser marks the first row sent of a frame; the frame and band events
       of dropped rows reach the stitcher and clusterer in row order.
     - bench run test=row_stall (row 127 of one frame and row 0 of the next dropped: tuser on the first row sent, summary sent)
   * - C5
     - During a long m_def stall a second waiting summary finds the holding
       register full and one summary is lost.
     - moderate
     - Later summaries merge into the waiting one, which counts the frames
       it covers.
     - bench run test=def_stall (four frame ends merge into one held summary)
   * - C6
     - pix_rst_n in mid-row leaves an m_row packet open, so the next frame's
       first row joins the broken one.
     - moderate
     - After every pixel-domain reset m_row first sends a closing beat with
       tlast and tuser; the receiver keeps only packets of 128 beats with no
       tuser after the first, so a row cut after 127 beats is not completed.
     - bench run test=pix_reset (closing beat first after the reset)

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The spare plan's reach was a round number (100 um), while the x1
       cells beside the register file's registers hold 0.5 ns at the slow
       corner over about 50 um of wire: a patch to a group beyond that
       missed slew whatever its form (revision A1, 19 pins).
     - serious
     - Reach measured from drive (``make spare-reach``): 27 um in the
       register file, about 100 um in the APB slave. Near groups of eight
       cells within 27 um of every register of the register file; full
       groups within 95 um in the APB slave.
     - run records spares-2 and reva1-2; the floorplan check in CI holds
       both reaches and fails on the placement without its near groups
   * - V2
     - pix_clk's insertion delay had no margin against a placement change:
       3.238 to 3.546 ns against 3.5 ns from one netlist.
     - serious
     - The deepest branch was a clock gate left 132 um from its 32 flops
       (1.0 ns from its input to the flops), reached in the 50 um layout
       through a slower first split of the tree. Every gate and copy now
       stands at its registers' centre, and groups of more than 32 are cut
       in two.
     - run record clock-tree-2 (every layout of the job, with insertion
       and skew); ``make check-clock`` and ``make clock-paths``
   * - V3
     - A setup loss without its path: the 40 um layout left +0.261 ns
       against +0.308 ns.
     - moderate
     - The worst path of these layouts is the comparator's limit adder
       chain (twelve full adders, 9.3 ns), fed by a k_local flop through
       three repair buffers; its slack moves with their placement. Setup
       is now repaired after detailed routing on sign-off's extraction, by
       sizing, up to 0.35 ns.
     - run records clock-tree-2 and release-1.3 (the path, before and
       after)
   * - V4
     - Revision A1's netlist was never shifted in simulation.
     - moderate
     - ``make reva1-scan-sim``: the scan shift simulation and its two
       failing cases on revision A1's routed netlist, in ``make signoff``.
     - run record release-1.3

Review of the 90 MHz grade
--------------------------

The grade's plan (specification, section 90 MHz grade) was reviewed from the
requirements and that section alone, before its layout. G1 to G7 are that
review's findings. R1 to R4 come from the review of release 1.3 and bear on
the grade.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tracker's hit stage delays the enables of the wall stores by a
       cycle. If the stored position came from the live beat counter, a
       wall at pixel 401 (beat 100) would be stored as 405.
     - serious as reported; no fault in the RTL
     - The beat index, row start and valid flag are registered with the
       hits, and the stores compare nothing with what they hold, so the
       registered beat loads them as the live one did. The section now
       says so.
     - locked testbench on the grade's RTL at 11.111 ns, run test=tracker
       among them; mutants and coverage on the grade's RTL
   * - G2
     - The half-cycle SRAM read had no figure for skew and derates between
       the macro's clock pin and its capture flop.
     - moderate
     - The section gives the trial's measured slack after the tree
       (+2.28 ns, skew and derates included) and says that the capture flop
       takes its clock from the macro's tree.
     - run record grade90-trial; sign-off's slack on the grade's layout
       (worst paths by class in run record grade90-closure)
   * - G3
     - The grid is revision A's and every current grows by 90/75, so a drop
       above 2.5% in revision A would break 3% in the grade.
     - moderate
     - Revision A's drop is 0.21% on VPWR (0.17% on VGND), about 0.25% at
       1.2 times the power; the section states it.
     - sign-off's ir on the grade's layout
   * - G4
     - The port figures left out the 5% derates on the tree: with 0.7 ns of
       skew an input keeps 4.58 ns, not 4.7, and an output 4.84, not 5.0.
     - minor
     - Figures corrected. The clock check takes each sink's latency midway
       between its early and late arrival, so 3.35 ns is a nominal figure.
     - sign-off's port budgets and slack on the grade's layout
   * - G5
     - The seam sum's third stage could make the last row of a band miss
       the search if the search started a fixed time after the row.
     - moderate
     - The seam sums are made from beat 1 and reach the search about 55
       beats into the send; the search starts in the stitcher's event state
       after the band's last row has been sent. The section now says so.
     - locked testbench run test=stitch on the grade's RTL; the search's
       own assertion that no seam sum is added while it runs
   * - G6
     - The remap limit of cycle 550 let a remap overlap the next row's,
       which starts at cycle 543 in the grade.
     - minor
     - The grade's limit is cycle 543; the remap ends at about 434 (L = 4).
     - the sequencer's assertion on the first remap read; bench
       bench_row_cycles of 280
   * - G7
     - Split of radius times sine with no stated sign of each half: a
       signed sine would need its high byte signed.
     - minor
     - Radius and sine are unsigned (0 to 61,568); the section says so.
     - locked testbench run test=workload (remap against the model)
   * - R1
     - Run record clock-tree-2 gave revision B's m_def_tready as +0.132 ns
       on the released layout; sign-off's record of release 1.3 has
       +0.191 ns.
     - minor
     - The two figures are of different layouts or extractions: on release
       1.3's layout, rebuilt from its commit, revision B's ECO check
       (the router's extraction) reads +0.156 ns and sign-off +0.191 ns. The
       +0.132 ns figure matches neither, and its layout is not recorded.
       The record now names the layout of each figure.
     - run record clock-tree-2, section Ports
   * - R2
     - Release 1.3's setup repair after routing added about 1,150 buffers
       and inverters for 0.095 ns, on the comparator's limit chain of
       twelve full adders (9.3 ns).
     - moderate
     - In the grade the chain is split in the RTL (patch 02), and setup
       repair after routing is a few-cell step whose added cells are
       counted.
     - run record grade90-closure
   * - R3
     - Revision A's worst path ends at a clock gate's enable fed from pixel
       data; a gate's clock arrives before its registers', so this class
       loses first at a shorter period (-0.935 ns in the trial).
     - serious at 90 MHz
     - The tracker registers each beat's hits; the gate enables come from
       flops (patch 06).
     - run records grade90-trial and grade90-closure (tracker class)
   * - R4
     - The tree's upper levels move by 0.15 to 0.25 ns between placements,
       and 4 of 24 layouts of release 1.3 went over 3.5 ns, with no bound
       held in the flow.
     - serious
     - The builder's first splits follow where the sinks land, and it pads
       every branch to the deepest: one netlist placed three ways came to
       3.41 to 3.86 ns at the tree stage. The grade's tree starts with four
       levels of clock inverters at taps cut at the median of their sinks,
       and early taps get delay cells. Routed: 3.038 ns, skew 0.407 ns.
     - run records clock-tree-3 (tree layouts, 3.27 to 3.38 ns over three
       placements) and grade90-closure (every grade layout);
       ``make grade90-check-final`` holds 3.35 ns

Review of revision B1
---------------------

The plan of revision B1 (specification, section Revision B1) was reviewed
from the requirements, that section and the layouts of a trial of its ECO,
before the released run. B1-1 to B1-8 are that review's findings. F1 to F3
come from the review of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1-1
     - The tightest new net (the nor2_1 beside FRAMES bit 0 to spare_035's
       mux2) holds the 0.5 ns slew limit at the slow corner with about
       3 um of wire in hand (hand estimate 0.487 ns), and the 0.48 ns that
       the plan quoted stood in no report. A rebuild that moves this wire
       by a few um would break the limit.
     - moderate
     - The net and its sign-off parasitics on B1 equal revision A1's, and
       the run record quotes the pin's slew by sign-off's extraction and by
       the router's. The patch is not changed: it is revision A1's, whose
       layout must stay as released. A spare buffer on the long wire is
       the form for the next change in that area.
     - sign-off's slew check at ss on biarritz_swi_revb1; run record revb1-1
   * - B1-2
     - The plan named the driver of that net an a21oi_1; it is a nor2_1.
     - minor
     - Corrected.
     - text only
   * - B1-3
     - "5% over" did not say over what: 0.526 ns is 5.2% over the limit
       and 9.6% over sign-off's figure.
     - minor
     - The section gives 0.526 ns, 0.026 ns over the limit.
     - text only
   * - B1-4
     - The plan is revision A1's line for line, but the route is not: 6 of
       the 50 nets took another path on revision B's database, so A1's
       figures are not B1's.
     - minor
     - The section says so, and run record revb1-1 gives B1's own figures.
     - sign-off of biarritz_swi_revb1; run record revb1-1
   * - B1-5
     - The table gave the ECO's counts of revision B (197 cells, 242 nets)
       without their source, where sign-off counts 188 and 241, and cell
       boxes only.
     - minor
     - Both counts with their source, and the extents of the rerouted
       wires (x 1,647 to 1,942 um against 704 to 1,154 um).
     - the frozen figures of revision B's sign-off
   * - B1-6
     - The interface description and the integration notes did not say
       what a clear that meets an increment does in revision B1, and the
       hand-off list left out build/handoff/revB1.
     - moderate
     - Both documents give revision B1's outcome (revision A1's) and its
       views.
     - ``make revb1-counters`` (revision A1's expectation on B1's RTL) and
       ``make revb1-counters-fails``
   * - B1-7
     - The requirements name revisions A and B; the section did not say
       where B1 comes from or how it is accepted.
     - minor
     - The section says that B1 is the stepping after revision B, accepted
       on a level of its own on revision B's limits.
     - sign-off of biarritz_swi_revb1
   * - B1-8
     - "Revision B left every spare on its tie net" was held by no check,
       and the ECO's refusals on B1 had not run.
     - minor
     - ``make revb1-spares`` checks that revision B uses no spare and B1
       exactly revision A1's; it fails on revision A1's layout when it
       expects none. ``make revb1-eco-fails`` runs the ECO's refusals on
       revision B's layout.
     - ``make revb1-spares``, ``make revb1-spares-fails``, ``make
       revb1-eco-fails``, all in ``make signoff``
   * - F1
     - Six layouts of the grade had no clock figures, because the clock
       check ran only on request and their folders were reused.
     - moderate
     - The clock check is a step of every layout: after the tree on
       placement estimates and after routing on the hand-off extraction,
       written into the layout's own folder (clock/tree.txt,
       clock/routed.txt), with the level's bounds; the ECO targets run the
       routed step on their results.
     - ``make cts`` and ``make gds`` of every layout, the ECO targets;
       ``make clock-stage-fails`` fails with a bound 1 ps under the
       measured figure
   * - F2
     - The grade's figure of 8 cycles from a row's last beat to its first
       remap read came from the plan, held only by the sequencer's
       assertion of at most 14.
     - moderate; the plan's count was off by two
     - A monitor around the testbench measures the cycles on every row.
       It reads 9 on revision A's RTL and 10 on the grade's, counted from
       the beat's acceptance on s_pix, where the plan had counted 7 and 8
       from the line-buffer write. The specification now counts from the
       acceptance and gives both.
     - ``make tracker-loop`` (workload and tracker runs, both RTLs) and
       ``make tracker-loop-fails`` (the grade expecting 9), in CI
   * - F3
     - The grade's spares were quoted as 1.83% and 1.99% against one 2%
       bound without saying which area the bound counts.
     - minor
     - The spare report gives the share of the placed design's cell area,
       which the floorplan check's bound counts, and that of the routed
       design, for revisions A, B, A1, B1 and the grade.
     - ``make spare-report``, ``make spare-report-ecos`` and
       ``make grade90-checks``

Review of the compact derivative
--------------------------------

The plan of the compact derivative (specification, section Compact
derivative) was read against the requirements before its first layout,
with the derivative's floorplan and revision A's placement at hand. C1 to
C11 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Setup repair after routing on failing paths only (the grade's
       setting) left revision A's netlist at +0.298 ns at sign-off, under
       the +0.30 ns margin (run record clock-tree-2), and the derivative
       has revision A1's netlist, whose comparator limit adder is not
       split.
     - serious as reported
     - The derivative keeps few-cell repair after routing, because its
       target asks that repair to touch few cells. The margin comes from
       the layout instead: the derivative's global routes read +0.558 ns
       at the slow corner where revision A's read +0.236 ns, and sign-off
       reads +0.457 ns after 78 cells changed by the repair after routing
       (layout r4).
     - sign-off's setup at ss and the count of cells that the repair after
       routing changed (run record compact-closure)
   * - C2
     - Revision A's worst path, the line-buffer write data to the
       tracker's wall-store gate enables (+0.393 ns), grows when the two
       line buffers' data-in faces lie 483 um apart.
     - moderate
     - Measured rather than budgeted: the path keeps +1.841 ns on the
       trial placement with ideal clocks.
     - worst paths by class in run records compact-trial and
       compact-closure
   * - C3
     - The trunk cannot cross line buffer 1 at the pin's row: the SRAMs'
       obstructions fill met3 there and nearly all of met4, so the plan's
       trunk over the macro on met4 does not exist.
     - moderate
     - The section says that the trunk's net runs round the macro through
       a channel, about 1.3 mm against revision A's 0.95 mm, and gives
       the estimate; the clock step holds the result.
     - the clock step after the tree and after routing
   * - C4
     - The port-1 address budget of 900 um cannot be met: one register
       drives all four maps, and the two top address bits lie on map 3's
       south face and map 0's north face, 1,906 um apart.
     - moderate
     - The budget is now 1,300 um with the pin faces stated. The trial
       placement measured 1,466.0 um to map 3, over it, and layout r4
       1,290.5 um; the path has a full cycle and is timed with the SRAM
       write side.
     - scripts/sram_wires.tcl in run record compact-trial; sign-off's
       setup at ss on the SRAM inputs
   * - C5
     - The plan gave no slot origin, so the met5 straps' alignment with
       the top rested on nothing.
     - moderate
     - The straps keep revision A's heights from the die's south edge.
       The integration notes give the rule for the top: the derivative's
       south edge stands on the same phase of the 60 um strap grid as
       revision A's.
     - the integration notes; sign-off's static drop from the feed points
   * - C6
     - The second buffer channel might carry more horizontal wires than
       it has tracks (estimate: 100 to 130 nets against about 96 met3
       tracks).
     - moderate
     - Measured on the trial's global routes: no overflow, and the
       tightest areas lie in the logic column and at the west mouth of
       the third channel, not along the second.
     - the global route's report and the congestion map (run records
       compact-trial and compact-closure)
   * - C7
     - The maps' channels are 80.26 um wide after rounding, over the
       80 um below which a whole channel is blocked, so only their east
       mouths get blockages.
     - minor
     - Kept as in revision A, whose channels are the same; the section now
       says so.
     - the global route's report
   * - C8
     - Line buffer 0's south edge lay under a VPWR strap, which left the
       strap without vias to met4 in the channel (17 missing vias).
     - minor
     - A buffer whose edge lies under a met5 strap moves one 6.9 um step
       north. The floorplan now has no missing vias.
     - the floorplan's grid log; sign-off's static drop
   * - C9
     - The wire budgets cited a run record that did not exist, folded
       skew and setup into a rate per mm, allowed less than a legal
       capture flop's distance on a 512x32, and understated the distance
       from line buffer 0's port-1 flops to the remap lanes.
     - minor
     - The budgets are marked as estimates, the 512x32 read budget is
       420 um, the remap distance is corrected (about 1,030 um), and run
       record compact-trial gives the derivative's figures.
     - run record compact-trial
   * - C10
     - The locked limits' comment quotes about 0.395 mm2 of cells and a
       die of about 1,683 x 2,514 um, the specification 384,304.8 um2 and
       1,679.00 x 2,510.56 um; the sign-off configuration carries no
       setup goal.
     - minor
     - The comment gives the estimate made before synthesis, and the
       goal's range holds both dies; the specification's figures are the
       netlist's. The +0.30 ns margin is a target beyond sign-off, read
       from sign-off's setup figure in the run record, so that SIGNOFF
       PASS rests on the locked limits alone.
     - sign-off's die area goal; run record compact-closure
   * - C11
     - Nothing supported the claim that the derivative needs fewer spare
       groups than revision A (1.79%) or the grade (1.99%).
     - moderate
     - Measured instead of assumed: the trial placement's groups took
       1.98% of the placed cell area, and layout r2's 2.15%, over the
       bound. The derivative places at a density of 0.60, where they
       took 1.96% in layout r4 and take 1.94% in release 1.6's layout.
     - the floorplan check's spares item and the spare report
