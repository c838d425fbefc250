Biarritz-SWI specification
==========================

Biarritz-SWI inspects the sidewall of a spinning container. Each sensor row
holds the direct view and two mirror views of the container. The block finds
the walls of each view, unwraps the three views into angle bins, stitches them
into one row of 512 bins, sends that row out, and compares every bin with a
learned model of a good container. Defective bins are grouped into clusters,
and each cluster leaves as a 32-bit record.

The block is one flat sky130hd design clocked at 75 MHz, with nine SRAM macros.
It sits beside the SoC's stream crossbar, which owns its east edge. Ports and
registers are specified in the interface document (Biarritz-SWI interface).
This document covers the algorithms, number formats, timing, floorplan and
clocking.

Overview
--------

.. code-block:: text

   s_pix ──> swi_pix_in ──> line buffer 0/1 ──> swi_remap ──> row buffer 0/1 ──> swi_stitch ──> swi_row_out ──> m_row
                 │                                  ^                                 │
                 └──> swi_tracker ──(centre, radius)┘                                 v
                                                                    model map 0..3 ─> swi_compare ─> swi_cluster
                                                                                                          │
   APB ──> swi_apb ══(handshake)══> swi_regs ──> model map port 0           m_def <── swi_record_fifo <───┘

A row travels through the block in three line periods. In the first, its
pixels are written into a line buffer while the tracker watches them. At the
end of the row the tracker updates each view's centre and radius, and the
remap unit unwraps the buffered row into three views of 200 bins each and
writes them into a remapped-row buffer. Once the remap has finished, the
stitcher reads that buffer, blends the three views into 512 bins and sends the
row on m_row, while the comparator tests the same bins and the clusterer turns
failing bins into records.

Main figures
~~~~~~~~~~~~

============================  ==========================================
Item                          Value
============================  ==========================================
Pixel clock (pix_clk)         13.333 ns (75 MHz)
APB clock (pclk)              20 ns, asynchronous to pix_clk
Row                           1,024 pixels of 8 bits, 256 beats of 4
Line period                   280 cycles (256 beats and 24 of blanking)
Frame                         128 rows, eight height bands of 16 rows
Output row                    512 bins of 8 bits, 128 beats of 4
Views                         3, each unwrapped into 200 bins
Remap lanes L                 parameter LANES, 3 or 4 (see Sizing)
Open clusters                 16
Record FIFO                   256 entries in one SRAM
============================  ==========================================

Number formats
--------------

Pixels and bins are unsigned 8-bit values. Positions along the row use pixel
units with four fraction bits (written Q10.4 for a position of up to 1023.9375
and Q8.4 for a radius). Signed values are two's complement.

==================  ==========  ======================================
Quantity            Format      Range
==================  ==========  ======================================
Centre c            Q10.4       0 to 16383 (0 to 1023.9375 pixels)
Radius r            Q8.4        0 to 2560 (0 to 160 pixels)
Sine table entry    0.16        0 to 61,568 (ROM[99])
Remap position x    Q10.4       clamped to 0 to 16368
Seam offsets        signed 5b   -8 to +8
Threshold factor k  Q4.4        0 to 15.9375
==================  ==========  ======================================

Line period budget
------------------

Cycle 0 of row n's period is the cycle in which its first beat is accepted.
The sensor sends a row every 280 cycles.

=======================================  ==========================  ==================
Step                                     Cycles of row n's period    Limit
=======================================  ==========================  ==================
Pixels written into line buffer n mod 2  0 to 255                    one beat a cycle
Tracker update, remap start              256 to at most 270          14 cycles
Remap of 600 bins                        270 to about 440 (L = 4)    ends before 550
Stitch, compare, send on m_row           after the remap ends        128 beats
=======================================  ==========================  ==================

The tracker closes a loop across rows. The last beat of row n must update the
centre and radius that row n's first remap address uses, within 14 cycles, so
that the remap starts inside the sensor's 24 cycles of blanking. The table
counts the pixels where they are written; a beat is written into the line
buffer, and seen by the tracker, two cycles after s_pix accepts it (the port
register, then the write). The tracker's wall search is finished one cycle
after the last beat is written, the filter takes two cycles, the first lane
position three more (sine table, multiply, add), and the first line-buffer
read is issued in the next. So the first remap read of a row comes 9 cycles
after its last beat is accepted, 7 after it is written. The RTL holds an
assertion that the first remap read is issued at most 14 cycles after the
last beat is accepted, and ``make tracker-loop`` measures the figure on
every row of the workload and tracker runs of the testbench.

The remap of row n must end before row n+1's remap starts (cycle 550 at the
latest) and before row n+2 starts writing line buffer n mod 2 (cycle 560). At
L = 4 it takes about 170 cycles and at L = 3 about 220.

Pixel input (swi_pix_in)
------------------------

s_pix_tready is high whenever the pixel domain is out of reset, so the sensor
is never stalled. Every beat that is accepted is either written into a line
buffer or discarded. A row is counted by its beats: beat 0 of a row is the
first beat after the previous row ended, and beat k of the row is written to
word k of its line buffer, pixel 4k+i from bits 8i+7 to 8i.

Normal operation is a beat with s_pix_tuser that starts row 0 of a frame, 256
beats a row with s_pix_tlast on beat 255, and 128 rows a frame. Row n of a
frame is written into line buffer n mod 2.

The input has three states: waiting for a start of frame, in a row, and
skipping to the end of a long row.

* After reset, and after row 127 of a frame has ended, the input waits for a
  start of frame. Beats without s_pix_tuser are discarded, and each run of
  discarded beats that ends with s_pix_tlast counts as one discarded row
  (register ROWS_DISCARDED).
* A beat with s_pix_tuser always starts row 0 of a new frame, whatever the
  state. If a frame was open (it had started and row 127 had not ended), that
  frame is cut: it ends there, flagged malformed, and the beats of its
  unfinished row, if any, are discarded and count as one malformed row. When
  that beat also carries s_pix_tlast, the cut comes first and the beat is a
  short row 0 of the new frame.
* A short row (s_pix_tlast before beat 255) ends at that beat and is malformed.
* A long row (no s_pix_tlast on beat 255) ends at beat 255 and is malformed;
  the input then discards beats up to and including the next s_pix_tlast.
  The beats after a long row 127, up to its next s_pix_tlast, belong to that
  row and are not a discarded row.
* A malformed row is counted (ROWS_MALFORMED), marks its frame malformed, and
  is dropped: it is not tracked, remapped or sent, but its position in the
  frame counts, so the next row has the next row index.
* If a row would start in a line buffer that the remap is still reading, or
  that holds a row still waiting for its remap (only possible with rows much
  shorter than 256 beats, or right after a cut), the row is not written and
  is dropped (ROWS_DROPPED). A malformed row counts in ROWS_MALFORMED alone,
  even when its line buffer was busy, and sets no summary bit 29.

Row events
~~~~~~~~~~

The later stages see a frame as an ordered sequence of rows and events. Every
row that ends, good or malformed, sent or dropped, passes its events on in row
order:

* band end, after a row whose index is 15 modulo 16;
* frame end, after row 127, or when a frame is cut (flagged malformed).

The stitcher and the clusterer act on these events in order, also for rows
that were dropped, so a frame's summary is sent even when its last rows were
dropped. Between two rows that are processed, any number of dropped rows and
events may have passed; the RTL keeps them as flags and counts beside each
queued row rather than as a queue of rows.

Edge tracker (swi_tracker)
--------------------------

For each good row the tracker finds the two walls of each view and filters
the view's centre and radius across rows. Each view v has a search window
[start_v, end_v] of pixel indices (register VIEWv_WINDOW, 1 <= start <=
end <= 1023).

The gradient at pixel i is g(i) = \|p(i) - p(i-1)\| for i from 1 to 1023. The
first wall of view v is the least i in its window with g(i) >= T, and the last
wall is the greatest such i, where T is TRACK_THRESHOLD. The tracker copies
T and the three windows with a row's first beat and searches the rest of the
row with that copy, so one row's walls never mix two settings. If no pixel of the
window reaches T, or first = last, the view's walls are lost in this row: its
centre and radius are kept, and WALLS_LOST counts it.

Otherwise the measurement is

* measured centre mc = (first + last) x 8 (Q10.4),
* measured radius mr = min((last - first) x 8, 16 x RADIUS_MAX) (Q8.4),

and the filter, with gain G = TRACK_GAIN (0 to 7), computes

* c <- c + ((mc - c) >>> G),
* r <- min(r + ((mr - r) >>> G), 16 x RADIUS_MAX),

where >>> is an arithmetic shift right (rounding towards minus infinity) of
the signed difference. G = 0 takes each measurement as it is.

After reset the state of view v is the reset value of VIEWv_INIT. Writing
VIEWv_INIT arms a load: at the next row end of a good row, view v's state is
loaded from the register in place of the filter update, and the load is
disarmed. A malformed row updates nothing. A row dropped for lack of a buffer
is still tracked.

Remap (swi_remap, swi_remap_lane)
---------------------------------

The remap unwraps each view into 200 angle bins j = 0 to 199. Bin j sits at
angle theta_j = (j - 99.5) x 2 pi / 512, so that one bin is 360/512 degrees of
the container, a view's nominal 171 bins cover 120 degrees, and 14 bins on each
side leave room for the seam windows and offsets.

The sine table holds ROM[k] = round(65536 x sin((k + 0.5) x pi / 256)) for
k = 0 to 99. For bin j, with the view's filtered centre c and radius r from the
same row's tracker update:

* u = (r x ROM[j - 100] + 32768) >> 16 for j >= 100, and
  u = (r x ROM[99 - j] + 32768) >> 16 for j < 100 (u is Q8.4),
* x = c + u for j >= 100, and x = c - u for j < 100, where r is taken as at
  most 2560 (a radius loaded from VIEWv_INIT above 160 pixels unwraps as 160),
* x is clamped to 0 to 16368, then i = x >> 4 and f = x & 15,
* bin = (p(i) x (16 - f) + p(min(i + 1, 1023)) x f + 8) >> 4.

The views are unwrapped in the order 0, 1, 2, and bin j of view v is written
into the row buffer at word 50v + (j >> 2), bits 8(j & 3) + 7 to 8(j & 3). A
row uses 150 of the buffer's 256 words.

Lanes and the pixel window
~~~~~~~~~~~~~~~~~~~~~~~~~~

L lanes compute L consecutive bins of a view a cycle. Within a view x never
decreases with j, because r >= 0 and the sine grows with j. The lanes share a
window of four consecutive line-buffer words (16 pixels), which both ports of
the line buffer refill two words a cycle. The window moves on by two words
whenever the group's first pixel lies in its second half, and a group is
computed once its last pixel and neighbour are inside. At r = 160 neighbouring
bins are at most 1.96 pixels apart, so a group of four spans at most 7 pixels
plus the neighbour, and the window moves at most two words a group. Each view
starts with an empty window at the word of its first pixel. Reads beyond word
255 are never used.

With L = 3 the last group of each view holds two bins. The lanes' results are
packed four to a word before they are written.

Row buffers and dropping rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Remapped rows use the two row buffers alternately. A buffer is free once the
stitcher has read the last word of the row in it. When the remap is to start a
row and the next buffer is not free, or the remap is still busy with the
previous row, the row is dropped whole and counted (ROWS_DROPPED). Its tracker
update has already run and its events still pass. A row whose first beat has
left on m_row is therefore always finished, however long m_row is held off.

Stitcher (swi_stitch, swi_stitch_search)
----------------------------------------

Let V_v[j] be bin j of view v in the current row buffer. The output row has
seams at output bins 171 (view 0 to view 1), 342 (view 1 to view 2) and 0
(view 2 to view 0). View v starts at output bin S_v, with S_0 = 0, S_1 = 171
and S_2 = 342.

The three seam offsets d01, d12 and d20 always add up to zero, so view 0 stays
in place and the other two views shift by e_1 = d01 and e_2 = -d20. Output bin
b (taken as b - 512 for view 0 when b >= 506) maps to view v's bin
j_v(b) = b - S_v + 14 + e_v.

==============  ==============================================
Output bins     Value
==============  ==============================================
0 to 5          seam 2-0 window, positions 6 to 11
6 to 164        V_0[j_0(b)]
165 to 176      seam 0-1 window, positions 0 to 11
177 to 335      V_1[j_1(b)]
336 to 347      seam 1-2 window, positions 0 to 11
348 to 505      V_2[j_2(b)]
506 to 511      seam 2-0 window, positions 0 to 5
==============  ==============================================

In a seam window at position p the first view A (the one before the seam) and
the second view B are blended as

   bin = (A x (16 - w_p) + B x w_p + 8) >> 4,

with A = V_A[j_A(b)], B = V_B[j_B(b)] and the weights w = 1, 2, 3, 5, 6, 7,
9, 10, 11, 13, 14, 15 for p = 0 to 11. For every offset in range all indices
lie between 0 and 198.

Seam correlation
~~~~~~~~~~~~~~~~

For each row that is sent, the stitcher forms the sum of absolute differences
of each seam at each offset d from -8 to +8, with view A at its nominal place:

* SAD01(d) = sum over p = 0..11 of \|V_0[179 + p] - V_1[8 + p + d]\|,
* SAD12(d) = sum over p = 0..11 of \|V_1[179 + p] - V_2[8 + p + d]\|,
* SAD20(d) = sum over p = 0..11 of \|V_2[178 + p] - V_0[8 + p + d]\|.

Each is added into its own 16-bit accumulator ACC_s(d), 51 in all. A band of
16 rows gives at most 48,960, so the accumulators never overflow.

At a band end after which another row of the same frame is stitched, if at
least one row has been added since the last band end or frame end, the
stitcher chooses the offsets for the following rows. Among all
(d01, d12, d20) in -8 to +8 with d01 + d12 + d20 = 0 (217 choices) it takes the
least total ACC01(d01) + ACC12(d12) + ACC20(d20). Ties go to the least
\|d01\| + \|d12\| + \|d20\|, then the least d01, then the least d20, so the
result does not depend on the order of the search. The accumulators are then
cleared. The offsets of band b thus apply from the first row of band b+1.
A choice at a band end after which no row of the frame is stitched would
never be used; whether one is made there, and what STITCH_STATE shows and
when, is given in the Biarritz-SWI interface, section Registers.

At a frame end the accumulators are cleared, and the first row stitched after
a frame end or a reset takes the firmware defaults d01 = STITCH_DEFAULT.d01 and
d20 = STITCH_DEFAULT.d20 (d12 = -(d01 + d20)), as STITCH_DEFAULT stands when
the stitcher takes up that row, after its last beat is accepted on s_pix and
before its first beat is sent on m_row, so band 0 of every frame, the first
frame included, uses them. The defaults are each
saturated to -8 to +8. A pair whose d12 lies outside that range still blends
correctly, because only e_1 and e_2 index the views, and STITCH_STATE then
shows d12 modulo 32 (the pair -8, -8 reads as 0x10).

Rows on m_row
~~~~~~~~~~~~~

Beat k of a row carries output bins 4k to 4k+3, bin 4k+i in bits 8i+7 to 8i.
m_row_tlast is set on beat 127. m_row_tuser is set on beat 0 of the first row
sent of each frame, which is row 0 unless that row was dropped. After every
pixel-domain reset the first m_row beat is a single closing beat with tlast
and tuser high and tdata zero; it ends a row packet that the reset may have
cut. A receiver keeps a row packet only if it has exactly 128 beats and no
tuser after its first beat, so the closing beat never completes a row, even
one that the reset cut after 127 beats.

Comparator (swi_compare)
------------------------

The model holds, for each height band h (0 to 7) and output bin b, a mean and
a variance of 8 bits each. A row with index n is compared with band h = n >> 4.
Bin b fails when

   16 x (x - mean)^2 > k x variance,

with x the bin sent on m_row and k = COMPARE_K (Q4.4), all as unsigned
integers without rounding. k is sampled for each beat, so a new value
applies from a beat that is free.

Model-map layout
~~~~~~~~~~~~~~~~

The entry of (h, b) lies in macro u_model_map_m with m = b & 3, at word
a = 64h + (b >> 3), in bits 15 to 0 if (b >> 2) is even and in bits 31 to 16
if it is odd. Mean is the low byte of the entry and variance the high byte.
Each output beat therefore needs one entry from each of the four macros, and
two successive beats share a word.

The comparator reads port 1 of all four macros once for every word, in the
cycle in which it needs the word, and keeps the words in flops for the second
beat, so no address is read twice for one row. APB reaches port 0. When an
APB write and a port 1 read meet on the same macro address in one cycle, the
write waits one cycle and the read returns the old word; the next read of that
address comes in a later row, so a write never waits more than one cycle.
Every flop that drives port 0 of a model map keeps its value through an
asynchronous reset (see Clocks and resets).

Clusterer (swi_cluster)
-----------------------

The comparator's results form a row of 512 pass or fail bits. A run is a
maximal sequence of failing bins in one row; runs do not wrap from bin 511 to
bin 0. The clusterer holds up to 16 open clusters, numbered 0 to 15. Each has
a bounding box (first and last bin, first and last row) and the span of the
runs that joined it in the last row processed.

Rows are processed in order, runs within a row from bin 0 upwards:

1. A run [s, e] joins the open cluster with the least number whose span from
   the last row processed overlaps it (s <= span end and e >= span start).
   Clusters opened in the same row are not joined. The cluster's box grows to
   take in the run and the row, and the run is added to its span for this row
   (the span becomes the least start and greatest end of its runs).
2. A run that joins no cluster opens one in the least free number, with the
   run as its box and span. If all 16 are in use, the run is lost and counted
   (CLUSTERS_LOST, and in the frame's summary).
3. After the row's last run, each open cluster that no run of this row joined
   is closed in number order: its record is sent and its number is free again.

A row that was dropped is skipped, and the next row is compared with the spans
of the last row processed. At a frame end every open cluster is closed in
number order, and then the frame's summary is sent.

The clusterer takes about one cycle for each group of four bins and one for
each further run that ends in the same group. A row is sent only when the
clusterer has finished the row before the previous one, so a pathological
pattern of many short runs slows the sending and can cause dropped rows.

Record format
~~~~~~~~~~~~~

==========  ==============================================
Bits        Field (record, m_def_tlast = 0)
==========  ==============================================
8:0         first bin of the box
17:9        last bin of the box
24:18       first row of the box
31:25       last row of the box
==========  ==============================================

==========  ==============================================
Bits        Field (summary, m_def_tlast = 1)
==========  ==============================================
15:0        records dropped, saturating at 65,535
19:16       frames covered, saturating at 15 (normally 1)
27:20       clusters lost, saturating at 255
28          reserved, 0
29          a row of a covered frame was dropped
30          a covered frame was malformed or cut
31          aborted: first beat after a pixel-domain reset
==========  ==============================================

The aborted summary has bit 31 set and every other bit zero. It is the first
m_def beat after every pixel-domain reset, and it closes a record packet that
the reset may have cut.

Record FIFO (swi_record_fifo)
-----------------------------

Records and summaries wait in a 256-entry FIFO in u_record_fifo, ahead of the
m_def skid buffer. A record is written only while two or more entries are
free, and a summary whenever one is free, so a summary always finds room
behind the records of its frame. A record that finds fewer than two entries
free is dropped and counted in the summary of its frame.

A summary that finds no entry free waits in a holding register. While it
waits, records are dropped and counted, and the summary of every further frame
that ends is merged into it: the dropped counts and lost counts add
(saturating), the frame counts add (saturating at 15), and the flags are ORed.
Likewise, frame ends that queue up behind a busy stitcher or clusterer, with
no row processed between them, give one summary that covers them all, while
a frame end that finds the clusterer idle gets a summary of its own. The
receiver counts frames by the frame count of each summary, not by tlast
alone.

The FIFO is written on port 0 and read on port 1. A word is read no earlier
than the cycle after its write, so the two ports never meet on one address.
Three words are read ahead of the m_def skid buffer, so with m_def held off
261 items wait: 256 in the FIFO, three read ahead and two in the skid buffer.

APB and register file (swi_apb, swi_regs)
-----------------------------------------

The APB slave runs on pclk. Each access is passed to the register file on
pix_clk by a four-phase handshake: the APB half holds the address, write data
and direction in flops without reset, raises a request, and keeps those flops
stable until the acknowledge has fallen again. The pixel half synchronizes the
request, performs the access, holds the read data and raises the acknowledge,
which the APB half synchronizes and answers by ending the access (PREADY) and
lowering the request. The pixel half lowers the acknowledge when it sees the
request low. An access takes about eight pclk cycles, and a model-map read a
few pix_clk cycles more for the SRAM.

Clocks and resets
-----------------

=========  =================  ============  ==================================
Clock      Port               Period        Domain
=========  =================  ============  ==================================
pix_clk    pix_clk (east)     13.333 ns     data path, memories, register file
pclk       pclk (north)       20 ns         APB slave and its handshake half
=========  =================  ============  ==================================

Each domain has an active-low reset, pix_rst_n and presetn, asserted
asynchronously and released through a two-flop synchronizer in its own domain
(swi_reset_sync). In test mode the synchronizer is bypassed, so that the reset
pin controls the flops directly.

The flops that drive port 0 of the model maps are treated apart. The address
and data flops have no reset. The select and write-enable flops, and the
pixel half of the handshake that controls them, take a reset whose assertion
is synchronized to pix_clk (one more flop after the synchronizer, without
asynchronous reset), so a reset can only cancel a whole write at a clock edge
and never corrupt an address inside its setup window.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =============================================================
Reset                   Effect
======================  =============================================================
pix_rst_n               Resets the data path, the register file, the stream ports and
                        the pixel half of the handshake. s_pix_tready, m_row_tvalid and
                        m_def_tvalid are low while it is asserted. SRAM contents are
                        kept, so the model maps survive. After release the input waits
                        for a start of frame, m_row first sends its closing beat and
                        m_def its aborted summary.
presetn                 Resets the APB half only. PREADY is low while it is asserted.
                        The register file, the data path and the model maps run on.
======================  =============================================================

How an APB access ends when it meets either reset is given in the
Biarritz-SWI interface, section Where requests meet. The pixel half answers
no request until it has seen the request low after its reset, so a request
left over from before the reset is never carried out twice.

Modes
~~~~~

=======  ==========  =========  ===============================
Mode     pix_clk     pclk       Case analysis
=======  ==========  =========  ===============================
func     13.333 ns   20 ns      scan_en = 0, test_mode = 0
shift    40 ns       40 ns      scan_en = 1, test_mode = 1
=======  ==========  =========  ===============================

Full scan uses mux-D scan flops in eight chains: scan_in[6:0] to scan_out[6:0]
on pix_clk, balanced by flop count, and scan_in[7] to scan_out[7] on pclk.
Chains never mix clocks and never end on a synchronizer's first stage. The
scan ports are declared in the RTL with the outputs tied low, and the chains
are stitched after the first global placement. Clock gates are the kit's
sky130_fd_sc_hd__sdlclkp behind swi_clock_gate, with the test enable driven by
scan_en, so every gate is open during shift.

Clock gates
~~~~~~~~~~~

A register group that holds its value for most of a line period loads on a
clock gated by its own load condition, and its flops are plain scan flops.
An enable flop would keep its clock and a multiplexer switching on every
cycle. The groups are the row and record FIFO entries, the record flags and
landing slots, the remap slots and start values, the compare model words,
the sequencer entries, the SRAM read-data captures, the register file's
access, result, view and counter registers, the tracker's walls, row settings and filter,
the cluster bitmaps, records and spans, and the stitcher's views, pair sums
and search levels. Each element of a gated array has its register in its
own generate scope. A gate in front of registers with an asynchronous reset
is also open while the reset is low, so that the reset acts at once in
simulation too.

The table gives every gate, with gates that differ only in an index on one
row, the registers behind them in the routed design and the share of
pix_clk or pclk cycles in which they pass the clock on the workload. It is
written by ``scripts/gate_duty.py --run build/signoff/biarritz_swi`` from
run release-1.6.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers
     - Duty
   * - u_cluster.g_bitmap[*].u_gate
     - 2
     - 1024
     - 30.9%
   * - u_cluster.g_cluster[*].u_gate
     - 16
     - 800
     - 0.0%
   * - u_cluster.u_record_gate
     - 1
     - 32
     - 0.0%
   * - u_cluster.u_span_gate
     - 1
     - 288
     - 0.2%
   * - u_compare.u_model_gate
     - 1
     - 128
     - 15.4%
   * - u_line_buf_0.g_p0_capture.u_p0_capture_gate
     - 1
     - 32
     - 13.4%
   * - u_line_buf_0.u_p1_capture_gate
     - 1
     - 32
     - 13.4%
   * - u_line_buf_1.g_p0_capture.u_p0_capture_gate
     - 1
     - 32
     - 13.4%
   * - u_line_buf_1.u_p1_capture_gate
     - 1
     - 32
     - 13.4%
   * - u_model_map_0.u_p0_capture_gate
     - 1
     - 32
     - 0.0%
   * - u_model_map_0.u_p1_capture_gate
     - 1
     - 32
     - 15.4%
   * - u_model_map_1.u_p0_capture_gate
     - 1
     - 32
     - 0.0%
   * - u_model_map_1.u_p1_capture_gate
     - 1
     - 32
     - 15.4%
   * - u_model_map_2.u_p0_capture_gate
     - 1
     - 32
     - 0.0%
   * - u_model_map_2.u_p1_capture_gate
     - 1
     - 32
     - 15.4%
   * - u_model_map_3.u_p0_capture_gate
     - 1
     - 32
     - 0.0%
   * - u_model_map_3.u_p1_capture_gate
     - 1
     - 32
     - 15.4%
   * - u_record_ctrl.g_landing[*].u_landing_gate
     - 3
     - 99
     - 0.0%
   * - u_record_ctrl.g_last_flag[*].u_flag_gate
     - 16
     - 256
     - 0.0%
   * - u_record_ctrl.u_hold_gate
     - 1
     - 32
     - 0.0%
   * - u_record_ctrl.u_write_gate
     - 1
     - 33
     - 0.0%
   * - u_record_fifo.u_p1_capture_gate
     - 1
     - 32
     - 0.0%
   * - u_regs.g_counter[*].u_counter_gate
     - 7
     - 112
     - 0.0%
   * - u_regs.g_view[*].u_init_gate
     - 3
     - 78
     - 0.0%
   * - u_regs.g_view[*].u_window_gate
     - 3
     - 60
     - 0.0%
   * - u_regs.u_access_gate
     - 1
     - 45
     - 1.9%
   * - u_regs.u_result_gate
     - 1
     - 33
     - 1.9%
   * - u_remap.g_slot[*].u_slot_gate
     - 4
     - 128
     - 13.4%
   * - u_remap.u_start_gate
     - 1
     - 78
     - 0.2%
   * - u_row_buf_0.g_p0_capture.u_p0_capture_gate
     - 1
     - 32
     - 17.6%
   * - u_row_buf_0.u_p1_capture_gate
     - 1
     - 32
     - 17.6%
   * - u_row_buf_1.g_p0_capture.u_p0_capture_gate
     - 1
     - 32
     - 17.6%
   * - u_row_buf_1.u_p1_capture_gate
     - 1
     - 32
     - 17.6%
   * - u_row_out.g_entry[*].u_entry_gate
     - 8
     - 272
     - 3.9%
   * - u_sequencer.g_entry[*].u_entry_gate
     - 8
     - 128
     - 0.0%
   * - u_stitch.g_view[*].u_head_gate
     - 3
     - 672
     - 5.1%
   * - u_stitch.g_view[*].u_tail_gate
     - 3
     - 352
     - 0.5%
   * - u_stitch.u_pairs_gate
     - 1
     - 54
     - 12.3%
   * - u_stitch.u_search.u_best_gate
     - 1
     - 34
     - 0.1%
   * - u_stitch.u_search.u_fetch_gate
     - 1
     - 16
     - 0.2%
   * - u_stitch.u_search.u_gate_01
     - 1
     - 272
     - 4.1%
   * - u_stitch.u_search.u_gate_12
     - 1
     - 272
     - 4.3%
   * - u_stitch.u_search.u_gate_20
     - 1
     - 272
     - 4.1%
   * - u_stitch.u_search.u_level_1_gate
     - 1
     - 92
     - 0.7%
   * - u_stitch.u_search.u_level_2_gate
     - 1
     - 34
     - 0.7%
   * - u_stitch.u_sum_gate
     - 1
     - 12
     - 12.3%
   * - u_stitch.u_window_gate
     - 1
     - 96
     - 0.2%
   * - u_tracker.g_wall[*].u_first_gate
     - 3
     - 30
     - 0.5%
   * - u_tracker.g_wall[*].u_last_gate
     - 3
     - 30
     - 1.5%
   * - u_tracker.u_filter_gate
     - 1
     - 99
     - 0.2%
   * - u_tracker.u_settings_gate
     - 1
     - 68
     - 0.2%
   * - u_tracker.u_update_gate
     - 1
     - 81
     - 0.3%

Memories
--------

All nine macros are the kit's dual-port SRAMs (port 0 read-write, port 1
read-only). Read data appears after the falling edge and is captured by a flop
next to the macro at the next rising edge. Port 0's data pins lie on the
macro's south face and port 1's on its north face, so a macro that is read on
both ports has capture flops along both faces, and both read paths have the
same number of register stages to the reader.

==================================  ==================================  ======================  ======================
Instance                            Macro                               Port 0                  Port 1
==================================  ==================================  ======================  ======================
u_line_buf_0, u_line_buf_1          sky130_sram_1kbyte_1rw1r_32x256_8   input writes; remap     remap reads
                                                                        reads otherwise
u_row_buf_0, u_row_buf_1            sky130_sram_1kbyte_1rw1r_32x256_8   remap writes; stitcher  stitcher reads
                                                                        reads otherwise
u_model_map_0 to u_model_map_3      sky130_sram_2kbyte_1rw1r_32x512_8   APB writes and reads    comparator reads
u_record_fifo                       sky130_sram_1kbyte_1rw1r_32x256_8   record writes           m_def reads
==================================  ==================================  ======================  ======================

Accesses per row
~~~~~~~~~~~~~~~~

The power estimate needs to know how often each macro port is enabled. A port
is enabled (chip select active) only for a read or a write that its unit
needs, so the counts follow from the data flow of one row. The table gives
them for a good row in normal operation with L = 4. Row n uses line buffer
n mod 2 and one of the two row buffers. The other buffer of each pair is not
enabled for that row.

==================================  ================================  ======================
Macro                               Port 0 (read-write)               Port 1 (read)
==================================  ================================  ======================
Line buffer of the row              256 writes (input), 3 to 117      3 to 117 reads (remap)
                                    reads (remap)
Row buffer of the row               150 writes (remap), 146 reads     146 reads (stitcher)
                                    (stitcher)
u_model_map_0 to u_model_map_3      none                              64 reads each
                                                                      (comparator)
u_record_fifo                       1 write per record or summary     1 read per record or
                                                                      summary
==================================  ================================  ======================

The remap reads the line buffer on both ports at once, one word on each. For
each view it makes one probe fetch, one fetch for its first group and one for
every two-word move of its window, and a fetch whose word lies beyond word 255
(word 254 on port 1) is not made. A view of radius r pixels thus takes about
2 + 0.233 r reads on each port, from 1 (radius 0 at the end of the row) to 39
(r = 160), so a row takes 3 to 117. In the workload every view has a radius of
about 150 pixels, and each row takes 111 reads on each port.

The row-buffer counts do not depend on the data. The remap writes 50 words a
view, and the stitcher loads 18 word pairs for the view heads and tails and
then reads one pair for each of the 128 beats. The comparator reads each model
map once for every second beat, 64 words a row. Port 0 of the model maps is
enabled only by APB, once for each access to a word of that macro. Each record
or summary is written into the record FIFO once and read once, so its two
ports make as many accesses as m_def sends beats.

Rows that are malformed or dropped make fewer accesses, never more. A short
row writes only its beats, a row dropped at the input writes nothing, and a
row that is not remapped adds no remap or stitcher accesses.

For the activity of one macro, the counts are spread over two line periods
(560 cycles), because the buffers of a pair take turns. At the workload's 111
reads a row that gives the following duty per cycle:

==================  ==========  ==========
Macro               Port 0      Port 1
==================  ==========  ==========
Line buffer         0.655       0.198
Row buffer          0.529       0.261
Model map           0           0.229
Record FIFO         below 0.01  below 0.01
==================  ==========  ==========

By macro type, a row of the workload enables the 256x32 macros 406 times for
writes and 257 times for reads on port 0, and 257 times on port 1, plus one
record FIFO write and one read for each m_def beat. It enables the 512x32
macros 256 times on port 1. The SRAM models count their enables by macro
type, and the testbench checks these totals row by row in its workload run,
and the map load's 2,048 port 0 writes before it.

Sizing
------

The lane count L (parameter LANES of the top) is the sizing parameter. The
remapped-row buffer takes one word (four bins) a cycle on its write port and
the line buffer gives eight pixels a cycle, so a fifth lane adds cells and no
speed. L is set to 3 or 4 from the first synthesis, whichever comes nearer the
planned 38,000 standard cells. The counts at both values are kept in the run
records.

RTL freeze
----------

The RTL was frozen with its state at commit 8824247. Synthesis at L = 4 gives
28,326 standard cells, 8,784 of them registers, and 403,121.6 um2 of
standard cells with every flop counted as its scan flop and the clock gates
included. With 2,091,716.6 um2 of macros at 45% utilization that gives a
core of 1,922.80 x 2,885.92 um (5.549 mm2, rounded up to whole sites and
rows) and a die of 1,943.04 x 2,907.68 um (5.650 mm2). The outline is fixed
from here on. An RTL change after freeze needs a reason from a report, a
review or a failing test, and its commit gives that reason. The clock gates
of release 1.1 (commit 43a7de1) are such a change: release 1.0's power
report put 29 of the standard cells' 33.8 mW in flops and the clock network.

Floorplan
---------

Utilization is counted as the floorplan tool counts it: standard cells and
macros over the core area, with the standard cells of the synthesized netlist
with scan flops and clock gates, before taps and repair. The placed design,
which also counts taps, clock-tree and repair buffers, reads one or two points
higher; the check in CI holds the frozen outline, not 45% of the placed
design.

The core area is (standard-cell area + 2,091,717 um2 of macros) / 0.45, as a
rectangle 1.5 times as tall (north-south) as it is wide, inset 10 um from the
die on every side. With 0.5 mm2 of standard cells that gives a core of about
1,959 x 2,939 um. The flow computed the outline from the synthesized area
until RTL freeze fixed it (see RTL freeze).

The data enters and leaves at the east edge, so the logic sits in the east
half and the memories are placed by how far their data must travel.

* The four model maps form a column along the west edge, centred north to
  south, with 60 to 100 um channels between them for their capture flops. Each
  read crosses the die in a registered stage of its own.
* The line buffers lie west of the s_pix pins and the row buffers west of the
  m_row pins, with the remap lanes between the two pairs and the stitcher and
  comparator between the row buffers and the east edge.
* The record FIFO lies west of the revision A m_def pins.
* No macro comes within 150 um of the east edge. That strip keeps the port
  registers and skid buffers, and the room for revision B's route from the
  m_def flops to the south end.
* pclk, APB and the register file sit along the north edge.

Macros are placed by script from instance-name queries, in N, FN, S or FS
orientation, so that the busier port faces its reader. Each buffer read on
both ports keeps a flop channel along its north and its south face. Channels
get soft placement blockages at their mouths, and a channel of at most 80 um
over its whole length, because the pins on both its sides fill it with
wires.

Pins
~~~~

The east edge carries the three streams and pix_clk at a 10 um pitch on met3,
in the crossbar's order from north to south: the m_def group (tvalid, tready,
tlast, tdata[31] down to tdata[0]), an empty slot, the s_pix group (tvalid,
tready, tlast, tuser, tdata[31] down to tdata[0]), an empty slot, pix_clk at
the edge's midpoint, an empty slot, and the m_row group in the s_pix order.
That is 111 slots, 1,110 um of the 2,908 um edge, and the south end is left
free. The north edge carries pclk, the resets, APB and scan, 104 pins.

Clock tree
~~~~~~~~~~

pix_clk enters at the middle of the east edge and reaches about 10,000 flops
and 18 macro clock pins. Its insertion delay must be at most 3.5 ns at the
slow corner, to balance with the crossbar's ports, and its skew at most
0.7 ns. A buffered trunk runs from the pin to the centre of the core and the
tree is built below it, with the macro clock pins balanced against their
capture flops. pclk gets a small tree of its own.

The trunk is two large clock inverters, one just inside the pin and one at
the core's centre, on the pin's row through the channel between the line and
row buffers. Each clock gate whose registers spread over more than a 250 um
square is copied once for each such square that holds two or more of them,
sharing the gate's clock, enable and test enable; a lone register joins the
nearest copy within 250 um, else it gets a copy of its own. Every gate and
copy then stands at the centre of its registers, and a group of more than
32 registers is cut in two at the median of its longer side until none is
larger. In run release-1.6 revision A's 120 gates have 312 copies. The trees behind the
gates and their copies are built first, of buffers only, so that the tree
below the trunk can balance them; each gate drives its own tree. After the
trees, every tree cell whose loads see a slow edge at the slow corner is
sized up within its family, with aims below sign-off's limits: 0.19 ns at
register clock pins (150 ps at the typical corner is the limit) and 0.38 ns
at the inputs of tree cells (0.5 ns). The tree builder aims at 0.18 ns at
register clock pins.

The tree builder pads every branch up to the deepest one, so the deepest
gated branch sets the insertion delay. Release 1.2 left gates whose
registers lay in one square where placement had put them, one of them
132 um from its 32 flops and 1.0 ns deep below its input, and that branch
set the insertion delay; a layout whose upper tree reached it 0.25 ns
later went over the limit (run record clock-tree-2). With gates at their
registers and groups of at most 32, the deepest gated branch is about
0.65 ns below the gate's input.

The upper levels are a designed tap tree rather than the builder's, since
the builder's first splits follow the spread of the sinks and moved the
insertion delay by 0.15 to 0.45 ns from one placement to the next (run
records clock-tree-2 and clock-tree-3). At the trunk's end stand four
levels of clock inverters, 16 taps. Each level cuts its region at the
median of its sinks across the longer side, and each tap stands at the
median point of its half's sinks, moved off any macro. Each inverter
stands at its parent's point and drives the wire to its own. Every gate
input, free register and macro clock pin goes to its nearest tap, and the
builder builds the tree below each tap. Taps more than 0.1 ns ahead of the
latest get up to six buf_8 cells in front of them. The tap tree was first
built for the 90 MHz grade; since release 1.6 every level has it, because
revision A's layout with the tracker's row settings came to 3.583 ns after
the tree with the builder's upper levels (run record release-1.6). The
released tree is held to 3.35 ns, 0.15 ns under the limit.

Measured by the project's clock check at the slow corner in run
release-1.6, over 8,715 register and 18 macro clock pins: insertion delay
3.006 ns and skew 0.355 ns after the tree on placement estimates, and
2.882 ns and 0.398 ns on the routed design with the hand-off extraction.
With the builder's upper levels, release 1.3's routed tree read 3.144 ns
and 0.380 ns (3.279 ns and 0.353 ns in release 1.2, 3.419 ns and 0.376 ns in
release 1.1).

Sign-off level
~~~~~~~~~~~~~~

biarritz_swi is signed off as one flat level. It holds no hardened
partition, so there is no flat timing across a hierarchy to run: every path,
macro pins included, is timed in the block's own sign-off run, in both modes
at the slow, typical and fast corners.

Spare cells
~~~~~~~~~~~

Revision A carries spare cells, so that a late fix can be made in the metal
masks alone. They stand in groups of two kinds. A full group holds what a
fix of a few gates needs:

=====================  =====  ===============================================
Cell                   Count  Use
=====================  =====  ===============================================
nand2_1, nor2_1        2, 2   any small function, with its inversion
inv_2                  2      polarity, or a weak buffer
a21oi_1, o21ai_1       1, 1   a set or clear term added to a next state in one
                              cell (old OR a AND b, old AND (a OR b))
mux2_1                 1      a choice between the old and a new next state
xor2_1                 1      a flipped compare, a parity or a toggle
buf_2, buf_8           1, 1   a rerouted net that got long or gained loads
dfrtp_1                1      one new state bit, reset like the design's flops
diode_2                1      an antenna rule broken by a rerouted net, since
                              a change in metal alone can't add a diode
conb_1                 1      ties every input of the group low
=====================  =====  ===============================================

A near group holds only what a fix to a register's next state needs: a
mux2_1 (the old or a new next state), an a21oi_1 and an o21ai_1 (a set or a
clear term in one cell), a nand2_1 and a nor2_1, an inv_1 and a buf_2, with
its conb_1: eight cells, 41.3 um2 against 103.8 um2 for a full group. It has
no flop, XOR, strong buffer or diode, since a next-state fix needs none of
them and a full group stands within 140 um.

Reach. A fix to a register's next state takes the old next state from the
small cell beside the register (its final gate) out to a spare gate and
back. At the slow corner such a cell keeps the 0.5 ns slew limit over a
short wire only, so the reach of a group follows from drive, as ``make
spare-reach`` (scripts/spare_reach.tcl) measures it on revision A's routed
layout with the sign-off extraction:

* which cells drive the registers' D pins in each module, and of those the
  weak ones (drive 0 or 1): on release 1.3's layout, in the register file
  166 of 313, a21oi_1 the most common (81);
* the wire capacitance at which each weak master's output slew reaches
  0.45 ns (10% in hand, as the flow's slew repair keeps, since extracted
  nets came out a few percent over what repair saw) at the module's median
  input slew, with the heaviest spare input (mux2_1 S, 3.36 fF) as the
  load; the wire that three in four of the module's weak drivers hold,
  counted by instance, is the module's drive figure;
* that capacitance over the layout's median of 0.186 fF per um of routed
  two-pin net gives the wire length; less the wire that the net already
  has beside the register (the median of the weak drivers' D nets), and
  over the detour of a route (the 90th percentile of routed length over
  straight distance, 1.33), it gives the reach.

Release 1.3's layout (run release-1.3), and release 1.6's (run
release-1.6), on which the median wire is 0.185 fF per um and the detour
1.34 (the tracker's registers on release 1.6's in parentheses):

===========  =========  ============================  ==============  =======  ==========================  =======
Module       Registers  Weak drivers on D (1.3)       Wire held (um)  Reach    Weak drivers on D (1.6)     Reach
===========  =========  ============================  ==============  =======  ==========================  =======
u_apb        135        38%, a22o_1 at the limit      136             99.2 um  46%, a22o_1 at the limit    98.1 um
u_regs       383        53%, a21oi_1 at the limit     44              27.6 um  48%, a21oi_1 at the limit   28.8 um
u_sequencer  155        96%, o22ai_1 at the limit     36              21.9 um  94%, o22ai_1 at the limit   23.6 um
u_tracker    262 (330)  60%, o2bb2ai_1 at the limit   43              28.5 um  60%, a21oi_1 at the limit   29.3 um
===========  =========  ============================  ==============  =======  ==========================  =======

(``make spare-reach`` prints the other modules too.) The plan uses the
reach where late fixes are likely:

* the register file (u_regs) holds every software-visible register and
  counter, and revision A1's fix is one; its registers get near groups
  within 27 um;
* the APB slave (u_apb) is in too, but its next states come from a22o_1 and
  buffers, which reach about 100 um, so its registers get full groups
  within 95 um and need no near groups;
* the sequencer, tracker and clusterer keep full groups within 100 um, as in
  release 1.2: their fixes are less likely than those of the register file,
  and near groups at their reach of 22 to 29 um would take about as many
  groups again as the whole plan, past 2% of the cell area;
* the datapath (stitcher, comparator, remap, buffers) keeps full groups
  within 140 um.

A fix at a register whose final gate is among the weakest quarter
(a31oi_1, o22ai_1 and other gates of three or more inputs in the register
file) may still need its patch to keep that gate and feed one of its inputs
from a spare, so that the spare drives the long wire. That is a limit of
the plan, not checked by any run.

The groups are added by flow/spare_cells.tcl after global placement, before
legalization, in two covers. The first places full groups with the reaches
above (SPARE_REACHES), the second near groups where a register of the
register file has no group of either kind within 27 um
(SPARE_NEAR_REACHES). Each group of a cover stands at the register that
reaches the most registers still uncovered, so that a group always stands
in a row among registers, never over a macro or in the free south end.
Until release 1.5 each group was seeded at the first uncovered register
from the south and moved to the register nearest the mean of its
neighbours; on revision A's placement with the tracker's row settings that
cover, with the one group added after legalization, took 2.00% of the
placed cell area, over the bound, and the grade's 2.02% (run record
release-1.6). The gates are dont_touch. The flop is
left free, because the tree builder stops on a dont_touch register, and its
clock is tied low, so it is no clock sink. Spare flops join no scan chain.

Legalization moves registers as well as groups. After it, the script runs
again (flow/spare_topup.tcl): a register of the register file more than
27 + 4 um from every group seeds a near group of its own, and detailed
placement then legalizes the new cells among the placed ones. In revision
A's layout with the tracker's row settings, legalization had moved
u_regs.hs_rdata[30] by 13 um, to 37.4 um from the nearest group (run record
release-1.6).

The floorplan check in CI holds the groups to this plan on the placed
design: the mix of every group (full or near), every register within
150 um of a full group's centre, every register of the register file within
27 um (plus 5 um for legalization) of a group of either kind, and the spare
cells at most 2% of the standard-cell area. It fails on the placement with
all groups taken out, and on the placement with only the near groups taken
out (``make check-floorplan-fails``). Release 1.6's layout has 62 full and
52 near groups (two of them added after legalization), 1,346 cells with
8,585.7 um2: 1.91% of the 449,214.6 um2 of standard cells after placement,
which the bound counts, and 1.75% of the 490,701.9 um2 of the routed
design. Leakage at the typical corner is 3.34 nW in the full groups and
1.21 nW in the near ones, 4.55 nW in all (``make spare-report``). The
farthest register is 146.8 um from a full group, and the farthest register
of the register file 30.3 um from a group, beyond the 28.8 um reach
measured on the same layout but inside the check's 27 + 5 um (run
release-1.6).

Power
~~~~~

Power is on met1 rails, met4 straps (vertical) and met5 straps (horizontal).
The met5 straps are shared with the top, so their pitch and offset are the
top's: a VPWR and VGND pair every 60 um, 3.2 um wide, the first VPWR strap
30 um above the core's south edge. The block is fed only at the west and east
ends of the met5 straps, which are the sign-off sources. Static IR drop must
be at most 3% per rail, with 4 mW for each 256x32 macro and 5 mW for each
512x32 macro, 40 mW of macros in all. Signals route on met1 to met4 only.

Budgets
-------

Port timing. The stream inputs arrive 5.3 ns after the clock and the outputs
must be valid 5.0 ns before it, counted from the mean clock arrival at the
registers. With every port registered and 0.4 ns of setup uncertainty, an
input has 13.333 - 5.3 - 0.4 = 7.6 ns from pin to flop and an output 7.9 ns
from clock to pin. Revision B's budgets (7.0 ns in, 6.9 ns out) leave 5.9 and
6.0 ns, which a buffered wire across the 150 um strip meets.

SRAM reads. Read data appears after the falling edge, so a line-buffer or
model read gets half a cycle, 6.67 ns less uncertainty, from the macro's data
out to its capture flop, wire included. The flop sits beside the macro face.

SRAM corners. The kit gives the SRAMs a typical view only
(TT_1p8V_25C), so we scale their delays and their setup and hold checks to
each corner by the ratio that the kit's own standard cells show between
that corner and tt_025C_1v80. The ratios below are the cells' delays at an
input slew of 0.15 ns and a load of 15 fF, the SDC's port load, as
scripts/sram_derate.py computes them from the kit's Liberty files:

========================  =======  =======  =======  =====  =====
Arc                       tt (ns)  ss (ns)  ff (ns)  ss/tt  ff/tt
========================  =======  =======  =======  =====  =====
dfxtp_1 CLK to Q, rise    0.417    0.791    0.272    1.899  0.652
dfxtp_1 CLK to Q, fall    0.375    0.697    0.245    1.861  0.653
buf_2 A to X, rise        0.171    0.278    0.116    1.629  0.679
buf_2 A to X, fall        0.192    0.318    0.140    1.661  0.728
nand2_1 A to Y, rise      0.177    0.249    0.143    1.413  0.809
nand2_1 A to Y, fall      0.142    0.274    0.088    1.932  0.621
mux2_1 A0 to X, rise      0.227    0.391    0.152    1.722  0.668
mux2_1 A0 to X, fall      0.388    0.804    0.237    2.072  0.610
========================  =======  =======  =======  =====  =====

We take the largest slow ratio, rounded up to 2.08, and the smallest fast
ratio, 0.61. At each corner the side that binds there is scaled, with the
10% of on-chip variation that a typical-only view gets on top: at
ss_100C_1v60 the SRAMs' late delays and setup checks by 2.08 x 1.10 = 2.29,
at ff_n40C_1v95 their early delays by 0.61 x 0.90 = 0.55. The other side
keeps 1.10 late and 0.90 early, as at the typical corner, because sign-off
counts a derate that shrinks a late delay or a check below the corner's own
view as one that helps. Hold checks keep the view's values (-0.056 ns, which
a scale would move by 6 ps at most). The layout flow times its slow and
fast corners in one session, so it takes the slow late and the fast early
derate at both. A read out of the 2 KB macro, 0.53 ns at tt with the
largest load, becomes 1.21 ns at ss, still far inside the half cycle. Every
slack through an SRAM rests on these scaled typical views and is an
estimate.

Clock. 3.5 ns of insertion delay against an estimated 2.6 ns for a trunk of
about 1.5 mm and a tree below it, with little margin, is why the trunk is
designed rather than left to the tree builder.

IR drop. 3% of the 1.8 V typical supply is 54 mV per rail. 40 mW of macros and
an estimated 30 mW of logic draw about 40 mA, shared by about 49 met5 strap
pairs fed at both ends. Run release-1.2 measured 94.1 mW on the workload at
the typical corner, 23.0 mW of it in standard cells and the macros at the
powers above, about 52 mA, and a static drop of 3.78 mV (0.21%) on VPWR and
3.11 mV (0.17%) on VGND. Both figures are estimates, since the macros' share
rests on the powers above rather than on a model of the SRAMs. Release 1.0,
before the clock gates, measured 104.9 mW with 33.8 mW in standard cells.

Revision B
----------

Revision B raises the pixel input delay to 7.0 ns and both output delays to
6.9 ns, and moves the m_def group to the south end of the east edge, in the
order tdata[0] up to tdata[31], tlast, tready, tvalid, with its last pin 40 um
from the south-east corner. It is made by a script on revision A's routed
database, which keeps the clock tree, every flop, the macros, the grid and
the outline, and touches at most 4% of the instances. The m_def port flops
stay in the east strip where revision A placed them. Their nets are rerouted
south along the 150 um strip, which holds no macro, with buffers on free sites
of the strip where a net is long.

Cells touched by the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Revision B may touch at most 4% of revision A's cells. The count is taken
over revision A's routed database: every standard cell placed in its rows
(logic, flops, clock tree cells, buffers and antenna diodes), while fill
cells, tap cells and the nine macros are left out. This is the sign-off
command's placed_cells figure of revision A. A cell is touched when revision
B adds it, removes it, gives it another master or moves it, as the
command's frozen check counts them (cells_added, cells_removed,
cells_resized and cells_moved against revision A's routed layout). Fill is
put back around the new cells and does not count. Revision B's own run
recovers revision A's count as placed_cells - cells_added + cells_removed,
which includes the few antenna diodes that the ECO adds, because the frozen
check does not count those as added. At revision A's 39,168 placed cells
(release 1.3's layout) the limit is 1,566 touched cells, against the 140 to
250 that the route of the 35 m_def nets needs.

How the m_def route is expected to be made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A leaves room for this route, as measured on the layout of run
full-2 by scripts/revb_room.tcl (``make revb-room``) at the slow corner:

* The 35 m_def port flops (the record skid buffer's output register and the
  flops that tready reaches) stand 23 to 50 um from the core's east edge,
  the lowest at y = 2,025 um. The new pins span about y = 40 to 390 um, so
  each net runs about 1.7 to 2.0 mm south.
* The east strip, 150 um wide, holds no macro, and south of the lowest m_def
  flop it has 294,149 um2 of rows, of which 17.6% carry cells other than fill.
* Revision A's setup slack is 6.207 ns at the m_def outputs and 4.003 ns from
  m_def_tready, against budgets that revision B tightens by 1.9 ns (outputs)
  and 1.7 ns (inputs). The s_pix inputs keep 6.112 ns and the m_row outputs
  6.011 ns, so they stay on their pins and flops and need nothing but the
  new delays.

The ECO script is expected to work in this order on the routed database:

1. Move the 35 m_def pins to the south end of the east edge on met3, at the
   10 um pitch, in the new order.
2. For each m_def net, remove its routed wire and the port buffer at its old
   pin, leaving the flop, the clock tree and every other net as they are.
3. Plan each net's route as a straight run south through the strip, on the
   vertical layers (met2 and met4), then east to its pin on met3. Put a
   buffer on a free site of the strip every 500 um or so along it, and a port
   buffer beside the new pin, so that about 4 cells are added a net, some 140
   in all, far under 4% of the instances.
4. Legalize the new cells alone (all others locked), route the changed nets
   incrementally, repair antennas on them, refill, and time both modes with
   revision B's budgets.

What revision A does not yet show is the wire delay of the rerouted nets:
the slack figures above are before the longer route and are the margin that
it may use.

Revision A1
-----------

Revision A1 keeps an RC counter's increment when a clearing write meets it:
the counter then reads the increment, 1, up to 2 for ROWS_MALFORMED and up
to 3 for WALLS_LOST, where revision A reads zero. A clear alone still leaves zero, and
saturation and wrapping are unchanged. The RTL change is eco/reva1_rtl.patch,
which make applies to a copy of the frozen RTL. Revision B keeps revision
A's behaviour.

Revision A1 is a metal-only change of revision A. Its script works on the
routed database and builds the new logic from spare cells alone:

1. Synthesize the patched copy with revision A's script and settings.
2. Find the registers whose next state differs between the routed layout and
   the new netlist, and walk each new cone back to nets that the layout
   already has, by name or by value.
3. Map the new logic onto the nearest unused spares within 150 um of the
   register, and search for a state in which the patch and the new cone
   differ before accepting it.
4. Take the spares' inputs off their tie nets, connect them, and route only
   the changed nets on met1 to met3, with every other net held and no new cut
   on via3 or via4.
5. Check against the start that no cell changed and that via3, met4, via4
   and met5 are as they were, then write the GDS.

The base layers define the change: a fix that needs a new cell is not
revision A1. The masks from via3 up are held because met5 carries the straps
that the top shares and met4 the grid. So revision A1 changes only the
masks of mcon, met1, via, met2, via2 and met3. Its sign-off holds this in a
frozen table against revision A's final layout.

Run release-1.2 made the change from 18 spares of four full groups, 60 to
116 um from the small cells beside the counter registers that carry each
bit's old next state, and broke the 0.5 ns slew limit at the slow corner on
19 pins (run record reva1-1). Run release-1.3 made it from 11 spares, ten of
them in the register file's near groups (section Spare cells) and one mux2
of a full group 48 um away, and routed 50 nets (run record reva1-2). On
release 1.6's layout of revision A it takes 12 spares for its 9 registers:
nine cells of seven near groups and a mux2, an a21oi_1 and an inv_2 of one
full group, 3.6 to 39.7 um from their registers, with 48 nets rerouted and
no pin over the slew limit at sign-off (run release-1.6).

Revision B1
-----------

Revision B1 is the stepping that follows revision B. It is revision B with
revision A1's counter change: its m_def pins, port budgets and timing limits
are revision B's, and an RC counter keeps its increment when a clearing
write meets it, as in revision A1. Its RTL is revision A1's patched copy
(the same eco/reva1_rtl.patch on the frozen RTL). Like revision A1 it is
accepted on a sign-off level of its own, biarritz_swi_revb1, on revision
B's limits.

It is made by revision A1's ECO script on a copy of revision B's routed
database, with the base as an input, and keeps everything that revision A1
keeps: every cell, fill included, in its place and master, the clock tree,
the ports, the pins in revision B's place and order, the outline, and the
masks from via3 up. A frozen table against revision B's final layout holds
this at sign-off. The script refuses a start that is not the named base:
revision B's layout holds its ECO's ``revb_`` cells and has m_def_tvalid in
the south half of the east edge, and revision A's has neither. It also
refuses a plan that gives another net to any pin of a cell outside the
spares but a flop's D pin, and checks the result for the same.

Where revision B's change and revision A1's meet. The two changes lie in
different parts of the die, and revision B's left every spare on its tie
net (``make revb1-spares`` checks both):

=====================================  ==================================  ====================================
Item                                   Revision B's ECO                    Revision A1's change
=====================================  ==================================  ====================================
Cells                                  197 added by the ECO's count (188   11 spares rewired, none added
                                       by sign-off's, which leaves out 9
                                       antenna diodes), 42 removed
Where the cells stand                  east strip, x 1,820 to 1,929 um,    register file, x 703 to 795 um,
                                       y 41 to 2,135 um                    y 2,146 to 2,358 um
Where the rerouted wires run           x 1,647 to 1,942 um                 x 704 to 1,154 um
Nets rerouted                          242 by the ECO's count (241 by      50: new next states and the nets
                                       sign-off's): m_def, their buffers,  that the spares' pins free
                                       antenna repairs and 12 nets of the
                                       strip that the router moved
Spares                                 none used                           10 from the register file's near
                                                                           groups, one mux2 of a full group
=====================================  ==================================  ====================================

The nearest revision B cell stands about 1,100 um from a spare that the
change uses, the wires of the two changes stay about 490 um apart, and no
net is rerouted by both. So the cone script finds the same 9 registers on
revision B's layout, and its plan is revision A1's line for line. The
route is not exactly A1's, since the router starts from another database:
6 of the 50 nets take a slightly different path.

The tightest new net at the slow corner is the one from the nor2_1 beside
the FRAMES counter's bit 0 (_37284_) to the A1 input of spare_035's mux2.
Its route and sign-off parasitics on revision B1 equal revision A1's
(13.7 fF of wire), and a hand estimate from the cell's table puts its slew
at about 0.49 ns against the 0.5 ns limit, some 3 um of wire in hand. The
router's own extraction reads 0.526 ns, 0.026 ns over the limit, as on
revision A1. This is thinner than the 0.45 ns that the spare plan aims
for, and a later change that lengthens this wire would break the limit.
Run record revb1-1 gives the measured figure.

90 MHz grade
------------

The 90 MHz grade is revision A for a faster sensor, which sends the same
rows of 1,024 pixels every 280 cycles on an 11.111 ns pix_clk (3.11 us a
row, against 3.73 us). It is a new full-layer tapeout with revision A's
ports, pins, sides and crossbar order, outline, macros, grid and met5
straps, and it carries revision A1's counter change. Its sign-off level is
biarritz_swi_90, with its own limits. Its RTL is revision A's with revision
A1's patch and the grade's own patches in grade90/, which make applies in
order to a copy; revision A's files are not changed.

Budgets at 11.111 ns
~~~~~~~~~~~~~~~~~~~~

The crossbar keeps its budgets in ns, so the time left inside the block
shrinks by the whole 2.222 ns of the period. Port times count from the mean
clock arrival at the registers, as in revision A, with 0.4 ns of setup
uncertainty and 5% of on-chip variation.

==========================  ===========  ==============================  ==============
Path                        Budget       Left inside the block           At 75 MHz
==========================  ===========  ==============================  ==============
Stream input to flop        5.3 ns       11.111 - 5.3 - 0.4 = 5.411 ns   7.633 ns
Flop to stream output       5.0 ns       11.111 - 5.0 - 0.4 = 5.711 ns   7.933 ns
APB in and out (pclk)       9.0 ns       20 - 9.0 - 0.4 = 10.6 ns        10.6 ns
SRAM read, half cycle       -            5.556 - 0.4 = 5.156 ns          6.267 ns
pclk to pix_clk crossing    11.111 ns    bound, clock latency ignored    13.333 ns
Scan shift                  40 ns        unchanged                       40 ns
==========================  ===========  ==============================  ==============

A port register's clock is propagated, so a register clocked earlier than
the mean loses that much on an input path, and one clocked later loses it
on an output path. With a skew of at most 0.7 ns at the registers and the
5% derates on a tree of 3.35 ns, an input keeps at least 4.58 ns and an
output at least 4.84 ns, and every port is registered next to its pin. The
SRAM read is the time from the macro's data out, after the falling edge, to
its capture flop beside the macro face, which takes its clock from the same
tree as the macro: 1.21 ns at the slow corner for the 2 KB macro with its
largest load (section Budgets), an estimate, since the macros have typical
views only. In the trial the worst read kept 2.28 ns of slack after the
tree, skew and derates included.

pix_clk keeps revision A's limits of 3.5 ns of insertion delay and 0.7 ns
of skew at the slow corner. The project's clock check takes each sink's
latency midway between its early and late arrival, so the derates cancel.
The released layout is held to 3.35 ns, since the tree's upper levels move
from one placement to the next. Each macro is taken at its 75 MHz power
scaled by 90/75: 4.8 mW for a 256x32 and 6.0 mW for a 512x32, 48 mW for the
nine. Static drop grows with the current: revision A's 0.21% on VPWR at
94.1 mW becomes about 0.25% at 1.2 times the power, against the 3% limit.

Line period at 90 MHz
~~~~~~~~~~~~~~~~~~~~~

The line period stays 280 cycles, so every cycle count of revision A's
budget holds. One RTL change adds a cycle to the tracker update. Here the
cycles count from the acceptance of row n's first beat on s_pix, as the
sequencer's assertion does:

=======================================  ==============================  ==================
Step                                     Cycles of row n's period        Limit
=======================================  ==============================  ==================
Pixels accepted on s_pix                 0 to 255                        one beat a cycle
Last beat written, seen by the tracker   257
Hits of the last beat registered         258
Wall search complete                     259
Filter (two cycles), tracker updated     261
First lane position (three cycles)       264
First remap read                         265, 10 after the last beat     14 after it (269)
Remap of 600 bins (L = 4)                265 to about 436                ends before 545
Stitch, compare, send on m_row           after the remap ends            128 beats
=======================================  ==============================  ==================

The sequencer starts the remap on the tracker's update_done, counted
against the row ends it has seen, so the extra cycle needs no change there,
and its assertion still holds the first remap read within 14 cycles of the
row's last beat. ``make tracker-loop`` measures 10 cycles on every row of
the grade's RTL and 9 on revision A's, and fails at one cycle less. The
remap ends one cycle later than in revision A. It must end before row
n+1's first remap read, 280 cycles after row n's, at cycle 545; at L = 3 it
ends at about 486.

RTL changes
~~~~~~~~~~~

At 11.111 ns the paths that revision A met with repair become the worst
ones. The trial (run record grade90-trial) synthesized and placed revision
A1's RTL at the grade's period with revision A's flow and found them by
class. Each change below is one patch in grade90/. The first five and the
seventh keep every cycle of the data path or add one inside a unit that
waits on a handshake; the sixth adds the tracker's cycle above.

====  =========================  ======================================================  ===========  ==========================
#     Patch                      Path it serves                                          Slack (1)    Cycles added
====  =========================  ======================================================  ===========  ==========================
01    compare_distance           odd-beat select and its 64 loads ahead of each bin's    -0.786 ns    none
                                 distance to its model mean
02    compare_limit              k times the variance: twelve full adders in one stage,  +0.103 ns    none
                                 repaired after routing in release 1.3
03    remap_offset               radius times sine (12 by 16 bits) in one stage          -0.521 ns    none
04    remap_weight               the left pixel's weight (16 - fraction) ahead of the    -0.084 ns    none
                                 interpolation's multiplies
05    stitch_seam_sum            twelve distances and their sum in two stages            -0.178 ns    one on each seam sum
06    tracker_hit_stage          pixel data through the gradient and window compares     -0.935 ns    one on the tracker update
                                 to the enables of the wall-store clock gates
07    stitch_search_lanes        band-sum taps and three-sum adders ahead of the first   -0.337 ns    one on each band search
                                 pick of the search
====  =========================  ======================================================  ===========  ==========================

(1) Worst slack of the path at the slow corner after the clock tree, with
placement wires: patches 01 to 06 from the trial, 07 from the layout with
patches 01 to 06.

The comparator's changes take the distance and both partial products of k
times the variance from both halves of the model word side by side, and the
beat picks one of each after them. The limit stage then adds two numbers of
12 bits. The remap lane keeps radius times sine as two products of eight
sine bits, added in the next stage ahead of the centre, and registers the
interpolation weight with the fraction. Radius and sine are both unsigned
(Number formats), so both products are unsigned. The stitcher's seam sum takes three
stages, twelve distances, three sums of four and the sum of three, and its
search registers the six lane keys before the first pick. A row's 51 seam
sums are made from its beat 1 on, one a cycle, and reach the search about
55 beats into the send. The band's search starts in the stitcher's event
state after the band's last row has been sent, and the stitcher waits for
the search's done in its search state, so neither extra cycle reaches a
port.

The tracker's wall stores sit behind clock gates. A gate's clock arrives
before its registers' clocks, so a long path into its enable loses that
difference on top of the period: in the trial this path had 9.9 ns of data
from the line-buffer write flops, through each beat's gradient and window
compares, and missed by 0.935 ns once the tree was built. The grade
registers each beat's hits with its beat index, row start and valid flag,
and the gates' enables then come from those flops through two gates. The
stores compare nothing with what they hold: the first store takes a row's
first hit and the last store every later one, so the registered beat loads
them exactly as the live one did. The row end is delayed with the hits, so
the filter still sees the last beat's walls.

A view's load request that meets a row end now takes effect at a row end
one cycle later than in revision A, which APB software can't tell apart,
since its writes cross into pix_clk at no fixed cycle. A reset of the pixel
domain clears the new valid flops with the rest, so no stage holds a beat
of the old row after it.

Clock gates of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade adds two clock gates: u_stitch.u_quads_gate behind the seam sum's
new stage and u_stitch.u_search.u_lanes_gate behind the lane keys. The seam
sum's first-stage gate is named u_distances_gate (u_pairs_gate in revision
A). Each is enabled by the stage's valid flag, as its neighbours are.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade is laid out by revision A's flow from its own netlist, with the
settings of flow/config_90.mk on top of revision A's. The outline, macros,
pins, grid and straps are revision A's, so the floorplan check and the drop
analysis's feed points are shared.

Synthesis takes paths between registers 10% longer in its own estimate of
the layout. Without that margin it met 11.111 ns by its estimate with 0.03
to 0.16 ns to spare, built the adders of ripple cells, and the placed
design missed by 0.6 to 1.4 ns on them (run record grade90-closure).

Every SRAM's capture flops are held in a region along the face that carries
their data-out pins, 20 um deep beyond the 10 um halo. This is the plan of
the half-cycle read (section Budgets at 11.111 ns); with the placer free,
model maps' port-0 flops went to the far face of their macro, and the
repairs led their nets round the macros at the west edge.

pix_clk's tree is revision A's: the trunk to the core's centre and the tap
tree below it (section Clock tree).

The layout flow's own constraints leave both test pins free, as revision
A's do, but start no setup path at them: both sign-off modes hold them
constant, and at 11.111 ns a test pin timed from pclk left 3.1 ns under the
crossing bound. Setup repair after routing changes only the cells of
failing paths.

The grade carries spare groups by revision A's plan (section Spare cells):
66 full groups and 49 near groups in the register file, one of them added
after legalization, 1,382 cells and 8,877.3 um2 (1.89% of the placed cell
area), for its 9,394 registers and clock gates (run release-1.6).

Compact derivative
------------------

The compact derivative (sign-off level biarritz_swi_compact) is revision
A1's function laid out anew for a smaller floorplan slot. Revision A's
outline, fixed at 45% utilization, leaves the south quarter of the core
empty and a sparse strip along the east edge. The derivative keeps
revision A's budgets, clocks, modes, pin edges and pin order, and takes
about a quarter less die. Revisions A, B, A1, B1 and the 90 MHz grade stay
as released.

Function and constraints
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is revision A's frozen RTL with revision A1's patch
(eco/reva1_rtl.patch, applied before synthesis) and nothing else, and the
netlist is revision A1's: the same script and settings as revision A's
synthesis, 27,729 cells, 8,852 of them registers in run release-1.6.
Registers, firmware and counters are revision A1's (section Revision A1).
An RTL change that the new outline needs comes as a patch of its own, with
the report that shows the need as its reason.

The outline changes no constraint: pix_clk 75 MHz, pclk 50 MHz, scan shift
at 25 MHz on both clocks, 5.3 ns in on s_pix, 5.0 ns out on m_row and
m_def, 9 ns on APB, both modes and the layout flow's constraints are
revision A's files (constraints/func.sdc, shift.sdc and flow.sdc), used as
they stand. The derivative's design file (design_compact.json) is
design.json with revision A1's RTL and the derivative's layout settings
(flow/config_compact.mk), and ``make compact-design`` checks it against
that rule.

Outline
~~~~~~~

Utilization is counted as for revision A (section Floorplan): the
synthesized standard cells with every flop counted as its scan flop and
the clock gates included, plus the nine macros, over the core area. The
outline hook (flow/outline.tcl) computes the core from the derivative's
own netlist at 60%, 1.5 times as tall (north-south) as it is wide, inset
10 um from the die and rounded up to whole sites and rows:

=============================  =====================================
Standard cells (scan flops)    386,792.2 um2
Macros                         2,091,716.6 um2
Core                           1,659.68 x 2,491.52 um (4.135 mm2)
Utilization                    59.94%
Die                            1,679.92 x 2,513.28 um (4.222 mm2)
Core origin                    (10.12, 10.88) um
=============================  =====================================

The die is 74.7% of revision A's 5.650 mm2. The figures are those of
revision A1's netlist with the tracker's row settings, and the floorplan
check holds the layout's core to the rule and these figures (``make
compact-outline``, which fails on revision A's outline). Layout r4 of
release 1.5's netlist had a die of 1,679.00 x 2,510.56 um.

Floorplan
~~~~~~~~~

At 1,659.68 um of core width, the model-map column (683.1 um), two columns
of 256x32 buffers (2 x 479.78 um with 60 um between them) and a 150 um
east strip no longer fit side by side (1,913 um in revision A). The five
256x32 macros therefore stand in one column, and the logic takes a column
of its own between the maps and the buffers. Coordinates are die
coordinates in um in the layout of run release-1.6;
flow/macro_place_compact.tcl places the macros from instance-name queries.

=================  ===========  ======================  =====================
Macro              Orientation  x                       y
=================  ===========  ======================  =====================
u_model_map_0      FS           10.12 to 693.22         1,792.26 to 2,208.80
u_model_map_1      N            10.12 to 693.22         1,295.46 to 1,712.00
u_model_map_2      FS           10.12 to 693.22         798.66 to 1,215.20
u_model_map_3      N            10.12 to 693.22         301.86 to 718.40
u_record_fifo      FS           1,039.60 to 1,519.38    2,032.10 to 2,429.60
u_line_buf_0       N            1,039.60 to 1,519.38    1,549.10 to 1,946.60
u_line_buf_1       N            1,039.60 to 1,519.38    1,066.10 to 1,463.60
u_row_buf_0        N            1,039.60 to 1,519.38    576.20 to 973.70
u_row_buf_1        N            1,039.60 to 1,519.38    86.30 to 483.80
=================  ===========  ======================  =====================

Every macro's top edge lies 0.8 um above a multiple of 6.9 um, as in
revision A. A buffer whose edge would lie under a met5 strap moves one
6.9 um step north, because the strap then gets no vias to met4 on the
channel's side: line buffer 0's south edge fell on a VPWR strap (17
missing vias in the floorplan), and the buffers below it follow. The
regions between and around them:

* Model-map column, flush with the west core edge and centred north to
  south, as in revision A: 80 um channels. Port 1 (data out on the north
  face in N), which the comparator reads, faces across the first channel
  (maps 0 and 1, y 1,712 to 1,792) and the third (maps 2 and 3, y 718 to
  799); port 0, which APB reads and writes, of maps 1 and 2 shares the
  second, and that of maps 0 and 3 faces the free ends, 294 um at the
  north and 291 um at the south. Most of port 1's address pins lie on
  the east face, toward the logic column
  (addr1[2] to addr1[6] and csb1; addr1[0] and addr1[1] on the face with
  the data out, addr1[7] and addr1[8] on the other); port 0's lie on the
  west face, by the core edge, as in revision A.
* Logic column, x 693.22 to 1,039.60 (346.4 um), the full core height.
  The core's centre (840.0, 1,256.6) lies in it, so pix_clk's trunk ends
  in logic, not over a macro.
* Buffer column, 150.4 um from the east core edge: channels of 85.5,
  85.5, 92.4 and 92.4 um north to south, and margins of 72.8 um (north)
  and 75.4 um (south). In N, a buffer's port 0 (data in and out on the
  south face, address and controls on the west face) faces south and
  west, and its port 1 (data out on the north face, address on the east
  face) faces north and east. The FIFO stands in FS so that its port-1
  data out, which m_def reads, faces south into the channel above line
  buffer 0, the m_def pins' end, and its write port faces the north
  margin.
* East strip, x 1,519.38 to 1,669.80: the port registers and skid
  buffers of the three streams, pix_clk's first trunk cell, and the pixel
  input.

Each channel holds the capture flops of the two faces on its sides, in the
regions of flow/sram_capture.tcl (20 um deep beyond the 10 um halo): FIFO
port 1 and line buffer 0 port 1 in the first; line buffer 0 port 0 and
line buffer 1 port 1 in the second; line buffer 1 port 0 and row buffer 0
port 1 in the third; row buffer 0 port 0 and row buffer 1 port 1 in the
fourth; row buffer 1 port 0 in the south margin. Channel mouths that open
into the core get soft blockages as in revision A. The maps' channels are
80.26 um wide after rounding, just over the 80 um below which revision A's
rule blocks a whole channel, so they get blockages at their east mouths
only, as revision A's do.

Where the logic sits, by the data flow:

* Pixel input (swi_pix_in): the east strip by the s_pix pins (y 1,277 to
  1,627), which face the channel between the line buffers; it writes both
  line buffers' port 0 from the south faces' data-in pins.
* Tracker and sequencer: the logic column beside the line buffers, where
  the line-buffer writes and the remap's start meet.
* Remap lanes: the logic column west of line buffer 1 and row buffer 0,
  around the centre row, reading the line buffers' capture flops in the
  three channels beside them and writing row buffer 0 and 1's port 0 by
  the west and south faces. Line buffer 0's port-1 flops lie in the first
  channel, about 1,030 um from lanes at the centre row (520 um in revision
  A); those reads load window registers directly, so the path has a full
  cycle with little logic.
* Stitcher and row output: the logic column and the channels beside the
  row buffers, reading both row-buffer ports; the row output's skid buffer
  in the east strip by the m_row pins (y 887 to 1,237).
* Comparator: the logic column between the maps' two port-1 channels (y
  about 718 to 1,792), beside the stitcher, which feeds it.
* Clusterer and record FIFO: the clusterer in the logic column's north
  half, writing the FIFO's port 0 at its north face; the record skid
  buffer in the east strip by the m_def pins (y 1,647 to 1,987).
* APB slave and register file: along the north edge, over the 294 um free
  end of the model-map column and the north end of the logic column, by
  the APB pins (x 325.0 to 1,354.9).

Wire budgets
~~~~~~~~~~~~

The budgets below are estimates from revision A's placement and timing;
scripts/sram_wires.tcl measures both layouts, and run record compact-trial
gives the derivative's figures. Lengths are Manhattan distances between
pin centres on the placed design.

Half-cycle SRAM reads. A line-buffer or model read has 6.667 - 0.4 =
6.267 ns from the falling edge to its capture flop, wire included, of
which the read itself takes 1.21 ns at the slow corner for the 2 KB macro
with its largest load (section Budgets, an estimate from the typical
view). In revision A the capture flops were free: its worst read, model
map 3's port 0 with 1,238.7 um from pin to flop on the placed design, kept
2.078 ns at sign-off (run record release-1.3), so about 3 ns went on some
1.24 mm of buffered wire, skew and setup, 2.4 ns a mm. The derivative
holds every capture flop within 30 um of its face, along the span of its
data-out pins (195 um on a 256x32, 389 um on a 512x32), so a legal flop
can stand up to about 420 um from its pin on a 512x32. The budget is
250 um on a 256x32 and 420 um on a 512x32, about 1 ns at revision A's
rate. That rate folds skew and setup into a figure per mm, so the 4 ns
it leaves of the half cycle is an estimate.

Model-map paths to the comparator. The maps' port-1 capture flops feed the
comparator's own model flops through wire alone, a stage of its own
(section Comparator). That stage has 13.333 - 0.4 ns less clock to output,
setup and skew, about 11 ns; revision A's longest was 905.9 um (map 2).
The budget is 1,200 um, from the far end of a map's channel across the
logic column. The port-1 address, from one register of the comparator to all four
maps, has a full cycle to the macro's setup; revision A's longest was
1,722.9 um. Its two top bits lie on map 3's south face and map 0's north
face, 1,906 um apart, so whatever the driver's place one of them is at
least 953 um away; the budget is 1,300 um. APB's port-0 reads
cross from the register file at the north edge to map 3's capture flops
and back, one registered stage each way in the pixel domain, as in
revision A (2,486 um to map 3's address pins there).

East edge. The three streams' 107 bits enter and leave on met3 at a 10 um
pitch, y 886.6 to 1,986.6, against the buffer column 150 um in. Each bit
has its port register, and the skid buffers two registers a bit, about
220 flops: at seven flops a row of the strip, 32 of the 404 rows along the
pin span. The strip has some 320 vertical tracks on met2 and 160 on met4 for
the wires that run north and south to the channels, and each pin its own
met3 track.

Power
~~~~~

The grid is revision A's (section Power, flow/pdn.tcl): met1 rails, met4
straps every 30 um and met5 straps shared with the top, a VPWR and VGND
pair every 60 um, 3.2 um wide, the first VPWR strap 30 um above the core's
south edge. The core inset is revision A's, so the straps stand at the
same heights from the die's south edge as revision A's (the first at
40.88 um). They align with the top's straps when the derivative's south
edge stands on the same phase of the top's 60 um strap grid as revision
A's would (Biarritz-SWI integration notes). In run release-1.6 the
derivative has 42 VPWR and 41 VGND straps, 1,679.92 um long, fed at their
west and east ends (signoff/power_sources_compact.toml, written by ``make
compact-power-sources`` from its floorplan). Static drop must be at most
3% per rail, with the macros at 4 and 5 mW. Drop along a strap fed at both
ends grows with the strap's current and length: 48/42 of the current per
VPWR strap on 0.865 of revision A's length gives about 0.99 times revision
A's 0.21% on VPWR in run release-1.6, and 48/41 per VGND strap about 1.01
times its 0.17% on VGND.

Clock tree
~~~~~~~~~~

pix_clk enters at the middle of the east edge, (1,679.5, 1,256.6). Its
trunk, revision A's, has a clock inverter inside the pin and one at the
core's centre, on the pin's row, which crosses line buffer 1. The SRAMs'
obstructions fill met3 at that row and nearly all of met4, so the trunk's
net runs round the macro through the channel north or south of it: about
1.2 mm of wire against revision A's 0.94 mm in run release-1.6, by
estimate some 0.1 ns more on the trunk. Below it stands revision A's tap
tree (section Clock tree): four levels of clock inverters, 16 taps at the
medians of their sinks (15 in the layout of run release-1.6), each tap's
tree built below it, early taps padded with buf_8
cells. The builder hangs each macro clock pin off its tap's tree by a
couple of buffers while the registers behind clock gates sit deeper, so
a macro pin more than 0.3 ns before the latest register gets up to six
clkbuf_2 cells in front of it (flow/clock_macro_pins.tcl), as on every
level. In the first
layout with the derivative's flow constraints, the record FIFO's write
clock came 0.90 ns before the latest register, over the skew bound. The
farthest sinks, at the west corners, lie 2,076 um from the
centre in Manhattan distance against revision A's 2,404 um, so the tree
reaches them with less wire than revision A's or the grade's. The
derivative is held to the project's 3.35 ns of insertion delay and 0.7 ns
of skew at the slow corner, by the clock step after the tree and after
routing in its layout folder; the tree stage's spread over three
placements is recorded as for the grade. In run release-1.6 the clock step
measured, over 8,715 register and 18 macro clock pins, an insertion delay
of 2.950 ns and a skew of 0.319 ns after the tree on placement estimates,
and 2.873 ns and 0.393 ns on the routed design with the hand-off
extraction.

Spare cells
~~~~~~~~~~~

The derivative carries spare groups by revision A's plan (section Spare
cells), with the clock gates covered as registers are, as in the grade:
full groups within 140 um of every register (95 um in the APB slave,
100 um in the sequencer, tracker and clusterer) and near groups within
27 um of the register file's registers and gates. They are placed after
global placement among the registers, so they stand in the logic column,
the channels, the east strip and the map column's ends, where the
registers are. The plan's bound is 2% of the placed cell area, against
1.91% for revision A and 1.89% for the grade in run release-1.6. The
registers stand in more separate places here (the logic column, the
channels, the east strip and the map column's ends), each of which needs
groups of its own, so the derivative's share is measured, not assumed:
the floorplan check holds it on the placed design, and the spare report
gives both shares.

Layout and checks
~~~~~~~~~~~~~~~~~

The derivative is laid out by revision A's flow in its own folders
(``make compact-layout``), with flow/config_compact.mk on top of revision
A's settings: the outline, the macro plan, a placement density of 0.60
in place of 0.55, the grade's capture regions and spare cover, a buffer
of its own for every output
port whose net also feeds logic (a scan output whose chain ends beside
its pin), and setup repair after routing on failing paths only. The denser placement keeps the spare groups under
their bound: with release 1.5's covers at 0.55 they took 2.15% of the
placed cell area, at 0.60 1.96%, and at 0.65 legalization left a
register-file flop beyond the near groups' reach (run record
compact-closure). With release 1.6's covers at 0.60 they take 1.94% (run
release-1.6). Global routing must end
without overflow before detailed routing starts. Beyond sign-off, setup must keep at least +0.30 ns at the slow
corner (revision A's margin), and hold is met at every corner.
