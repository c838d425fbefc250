Biarritz-SWI interface
======================

This document gives what is seen at the block's ports and registers. The
algorithms behind them are in the Biarritz-SWI specification.

Ports
-----

All stream and APB ports are registered at the boundary: every input goes
straight to a flop and every output comes straight from one. Each stream
output is a two-entry skid buffer, so its tready input also ends on a flop.

=================  ====  =====  ==========  =====  ===============================================
Port               Dir   Width  Clock       Edge   Description
=================  ====  =====  ==========  =====  ===============================================
pix_clk            in    1      --          east   Pixel clock, 75 MHz
pix_rst_n          in    1      async       north  Pixel-domain reset, active low
s_pix_tdata        in    32     pix_clk     east   Pixels 4k to 4k+3, pixel 4k+i in bits 8i+7:8i
s_pix_tvalid       in    1      pix_clk     east
s_pix_tlast        in    1      pix_clk     east   Beat 255 of a row
s_pix_tuser        in    1      pix_clk     east   First beat of a frame
s_pix_tready       out   1      pix_clk     east   High whenever the pixel domain is out of reset
m_row_tdata        out   32     pix_clk     east   Bins 4k to 4k+3, bin 4k+i in bits 8i+7:8i
m_row_tvalid       out   1      pix_clk     east
m_row_tlast        out   1      pix_clk     east   Beat 127 of a row, and the closing beat
m_row_tuser        out   1      pix_clk     east   Beat 0 of the first row sent of a frame, and the closing beat
m_row_tready       in    1      pix_clk     east
m_def_tdata        out   32     pix_clk     east   Record or summary
m_def_tvalid       out   1      pix_clk     east
m_def_tlast        out   1      pix_clk     east   Summary beat
m_def_tready       in    1      pix_clk     east
pclk               in    1      --          north  APB clock, 50 MHz, asynchronous to pix_clk
presetn            in    1      async       north  APB reset, active low
apb_paddr          in    14     pclk        north  Byte address; bits 1:0 are ignored
apb_psel           in    1      pclk        north
apb_penable        in    1      pclk        north
apb_pwrite         in    1      pclk        north
apb_pwdata         in    32     pclk        north
apb_prdata         out   32     pclk        north
apb_pready         out   1      pclk        north
apb_pslverr        out   1      pclk        north
scan_en            in    1      --          north  0 in function, 1 in scan shift
test_mode          in    1      --          north  0 in function, 1 in scan modes
scan_in            in    8      --          north  Chains 0 to 6 on pix_clk, chain 7 on pclk
scan_out           out   8      --          north  Tied low until the chains are stitched
=================  ====  =====  ==========  =====  ===============================================

Outline and pin positions
~~~~~~~~~~~~~~~~~~~~~~~~~

The stream pins and pix_clk lie on the east edge at a 10 um pitch on met3,
north to south in the crossbar's order: the m_def group, a free slot, the
s_pix group, a free slot, pix_clk at the edge's midpoint, a free slot and
the m_row group. pclk, the resets, APB and scan lie on the north edge on
met2, centred, in the order of the table above. The compact derivative
keeps this order and pitch in its smaller outline. Positions are pin
centres in um from the die's lower-left corner, for the compact derivative
in its layout of run release-1.6:

============================  ======================  ==============  =========  ==============  ==================
Level                         Die                     m_def_tvalid    pix_clk    m_row_tdata[0]  North pins
============================  ======================  ==============  =========  ==============  ==================
Revisions A and A1, grade     1,943.04 x 2,907.68     y 2,183.84      1,453.84   1,083.84        x 456.5 to 1,486.5
Compact derivative            1,679.92 x 2,513.28     y 1,986.64      1,256.64   886.64          x 325.0 to 1,354.9
============================  ======================  ==============  =========  ==============  ==================

Revisions B and B1 move the m_def group to the south end of the east edge
(Biarritz-SWI integration notes, section Pin order). Every level's
hand-off folder holds its pin list with each pin's edge, layer and
position.

Pixel stream
~~~~~~~~~~~~

A row is 256 beats with s_pix_tlast on the last, and a frame is 128 rows with
s_pix_tuser on its first beat. The sensor sends a row every 280 cycles. Rows
that break these rules are handled as the specification's pixel input section
says: they are discarded or dropped and counted, and a frame that is cut ends
with a summary flagged malformed.

Row stream
~~~~~~~~~~

Each row that is sent is one packet of 128 beats with m_row_tlast on beat 127.
m_row_tuser marks beat 0 of the first row sent of each frame. A row whose
first beat has been sent is always finished. Rows that the block cannot keep
while m_row is held off are dropped whole and counted in ROWS_DROPPED. After
every pixel-domain reset the first beat on m_row is a closing beat (tlast 1,
tuser 1, tdata 0). The receiver keeps a row packet only if it has exactly 128
beats and no tuser after its first beat, so it discards the closing beat and
any row that a reset cut, even one cut after 127 beats.

Defect stream
~~~~~~~~~~~~~

Each frame's records are followed by one summary beat with m_def_tlast high.
The first m_def beat after every pixel-domain reset is an aborted summary
(0x8000_0000, tlast high). Formats:

=======  ====================  =======  ==========================================
Bits     Record (tlast 0)      Bits     Summary (tlast 1)
=======  ====================  =======  ==========================================
8:0      first bin             15:0     records dropped, saturating
17:9     last bin              19:16    frames covered, saturating at 15
24:18    first row             27:20    clusters lost, saturating
31:25    last row              28       0
\        \                     29       a row of a covered frame was dropped
\        \                     30       a covered frame was malformed or cut
\        \                     31       aborted by a pixel-domain reset
=======  ====================  =======  ==========================================

APB
~~~

APB3 with wait states. Every access takes several pclk cycles, because it is
carried out in the pixel domain. PSLVERR is high, and the access has no
effect, for an address that is not in the register map below and for a write
to a read-only register. How an access ends around a reset of either domain
is given under Where requests meet. Reads of write-only bits return zero.

Registers
---------

Addresses are byte addresses on apb_paddr. All registers are 32 bits and reset
by pix_rst_n. Unlisted bits read as zero and ignore writes.

============  =================  ======  ============  ==========================================================
Address       Name               Access  Reset         Fields
============  =================  ======  ============  ==========================================================
0x000         ID                 RO      0x5357_4901   Block identifier
0x008         TRACK_THRESHOLD    RW      0x0000_0020   [7:0] gradient threshold T
0x00C         TRACK_GAIN         RW      0x0000_0002   [2:0] filter gain G
0x010         RADIUS_MAX         RW      0x0000_00A0   [7:0] largest radius in pixels; a write above 160 stores 160
0x014         COMPARE_K          RW      0x0000_0040   [7:0] threshold factor k, Q4.4
0x018         STITCH_DEFAULT     RW      0x0000_0000   [4:0] d01, [12:8] d20, signed; a write outside -8..8 saturates
0x020         VIEW0_WINDOW       RW      0x0145_0010   [9:0] start, [25:16] end (pixels 16 to 325)
0x024         VIEW1_WINDOW       RW      0x029A_0165   [9:0] start, [25:16] end (pixels 357 to 666)
0x028         VIEW2_WINDOW       RW      0x03EF_02BA   [9:0] start, [25:16] end (pixels 698 to 1007)
0x030         VIEW0_INIT         RW      0x0960_0AA8   [13:0] centre Q10.4, [27:16] radius Q8.4 (170.5, 150)
0x034         VIEW1_INIT         RW      0x0960_1FF8   [13:0] centre, [27:16] radius (511.5, 150)
0x038         VIEW2_INIT         RW      0x0960_3548   [13:0] centre, [27:16] radius (852.5, 150)
0x040         VIEW0_STATE        RO      from INIT     [13:0] centre, [27:16] radius, [31] walls lost in the last good row
0x044         VIEW1_STATE        RO      from INIT     as VIEW0_STATE
0x048         VIEW2_STATE        RO      from INIT     as VIEW0_STATE
0x050         STITCH_STATE       RO      0             [4:0] d01, [12:8] d12, [20:16] d20 (see below)
0x060         ROWS_DROPPED       RC      0             [15:0] rows dropped for lack of a buffer, saturating
0x064         ROWS_MALFORMED     RC      0             [15:0] short, long and cut rows, saturating
0x068         ROWS_DISCARDED     RC      0             [15:0] rows discarded while waiting for a start of frame, saturating
0x06C         RECORDS_DROPPED    RC      0             [15:0] records dropped for a full FIFO, saturating
0x070         CLUSTERS_LOST      RC      0             [15:0] runs lost with all 16 clusters open, saturating
0x074         WALLS_LOST         RC      0             [15:0] view-rows with lost walls, saturating
0x078         FRAMES             RC      0             [15:0] frames ended, wrapping
0x2000        MODEL_MAP          RW      kept          Window of 2,048 words onto the four model maps
============  =================  ======  ============  ==========================================================

RC registers are read-only, and any write to one clears it (the write data
is ignored and PSLVERR stays low). In revisions A1 and B1 and the 90 MHz
grade a write that meets an increment of the same counter leaves the increment instead (see Where
requests meet). A write of VIEWv_INIT also arms the load
of view v's tracker state at the next good row end.

STITCH_STATE's reset value is zero. STITCH_STATE shows a band's chosen
offsets from the end of its search, and the defaults from the moment the
stitcher takes up the first row of a frame. The defaults are taken as
STITCH_DEFAULT stands when the stitcher takes up that row, after its last
beat is accepted on s_pix and before its first beat is sent on m_row. No
offsets are chosen at the band end of row 127. At a band end that a start of
frame follows before any other row, offsets may be chosen or not, and are
never used, so after such a frame STITCH_STATE shows the offsets its last
band used or that band's choice. The same holds at a band end after which
every row up to the frame's end is dropped or malformed.

Model-map window
~~~~~~~~~~~~~~~~

Byte address 0x2000 + 2048m + 4a reaches word a (0 to 511) of u_model_map_m
(m = 0 to 3), so apb_paddr[12:11] selects the macro and apb_paddr[10:2] the
word. The word holds two model entries, each {variance[7:0], mean[7:0]}: band
h and bin b lie in macro m = b & 3 at word a = 64h + (b >> 3), in bits 15:0 if
bit 2 of b is 0 and in bits 31:16 if it is 1. A write stores the whole word.
The maps have no reset value and keep their contents through both resets.

Where requests meet
-------------------

==========================================  ==========================================================================
Case                                        Outcome
==========================================  ==========================================================================
APB map write and comparator read,          The write waits one cycle and the read returns the old word. The
same macro and word, same cycle             comparator reads each word once a row, so the write never waits longer.
APB map read and comparator read            Both complete; they use different ports.
Record FIFO with one entry free             A record is dropped and counted; a summary is written.
Summary with no entry free                  It waits in a holding register; later summaries merge into it and
                                            records are dropped until it is written.
Row buffer still being sent when a          The new row is dropped whole and counted; the row being sent finishes.
row must be remapped
Register write and the logic that uses it   TRACK_THRESHOLD and VIEWv_WINDOW apply to a row whose first beat comes
                                            after the write, and a row in flight uses the old or the new value for
                                            all of its walls. TRACK_GAIN and RADIUS_MAX take effect at the next row
                                            end, STITCH_DEFAULT at the first row of the next frame and COMPARE_K
                                            from a beat that is free. For these the order against the row in flight
                                            is free.
Write of an RC register and an increment    In revisions A and B the clear wins, and the counter reads zero
in the same cycle                           afterwards. In revisions A1 and B1 the increment counts, and the
                                            counter reads the increment: 1, up to 2 for ROWS_MALFORMED and up to 3
                                            for WALLS_LOST.
APB access and pix_rst_n                    An access in flight may or may not take effect, even if it ends with
                                            PSLVERR. One whose setup phase begins at a pclk edge at which pix_rst_n is
                                            low, with pix_rst_n still low three pclk edges later, has no effect and
                                            ends with PSLVERR after at most four wait states, and after one from the
                                            fourth such edge of the reset on. If pix_rst_n rises sooner, the access
                                            may instead wait while the pixel domain leaves reset, and then complete
                                            normally or end with PSLVERR and no effect. An access whose setup phase
                                            begins at the second pclk edge after pix_rst_n rises, or later, completes
                                            normally, waiting while the pixel domain leaves reset; one that begins
                                            earlier may end with PSLVERR and no effect.
APB access and presetn                      The access is cut; its write may or may not take effect, but a map
                                            write is done whole or not at all. The first access after presetn
                                            ends completes normally.
Pixel beat in the first cycle after         Accepted: s_pix_tready rises with the end of reset, and a beat with
pix_rst_n ends                              s_pix_tuser starts a frame at once.
==========================================  ==========================================================================

Revision B has revision A's outcome in every case, and revision B1
revision A1's. The compact derivative has revision A1's RTL, so it has
revision A1's outcome in every case and revision A1's timing of every
event. The 90 MHz grade has revision A1's outcome in every case. Its tracker takes
a row end one cycle after revision A does, which the free order above
allows.
