// Biarritz-SWI sidewall inspector top level with its units, memories and shared macro ports

module biarritz_swi #(
  parameter int LANES = 4
) (
  // pixel domain
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  output logic        s_pix_tready,

  output logic [31:0] m_row_tdata,
  output logic        m_row_tvalid,
  output logic        m_row_tlast,
  output logic        m_row_tuser,
  input  logic        m_row_tready,

  output logic [31:0] m_def_tdata,
  output logic        m_def_tvalid,
  output logic        m_def_tlast,
  input  logic        m_def_tready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic        rst_n;
  logic        apb_rst_n;

  // pixel input
  logic [1:0]  pix_lb_we;
  logic [7:0]  pix_lb_addr;
  logic [31:0] pix_lb_wdata;
  logic        beat_valid;
  logic [7:0]  beat_index;
  logic [31:0] beat_data;
  logic        beat_row_start;
  logic        row_end;
  logic        row_good;
  logic [6:0]  row_index;
  logic        row_lb;
  logic        row_written;
  logic        band_end;
  logic        frame_end;
  logic        frame_malformed;
  logic        cut;
  logic        good_last_beat;
  logic [1:0]  cnt_malformed;
  logic        cnt_discarded;
  logic        cnt_frames;

  // tracker
  logic [13:0] center_0;
  logic [13:0] center_1;
  logic [13:0] center_2;
  logic [11:0] radius_0;
  logic [11:0] radius_1;
  logic [11:0] radius_2;
  logic [2:0]  lost;
  logic        update_done;
  logic [1:0]  cnt_walls_lost;

  // sequencer
  logic        remap_start;
  logic        remap_lb;
  logic        remap_rb;
  logic [1:0]  rb_full;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_is_row;
  logic        cmd_rb;
  logic [6:0]  cmd_row_index;
  logic        cmd_band_end;
  logic [3:0]  cmd_frame_ends;
  logic        cmd_dropped;
  logic        cmd_malformed;
  logic        cnt_dropped;

  // remap
  logic [1:0]  remap_lb_p0_en;
  logic [1:0]  remap_lb_p1_en;
  logic [7:0]  remap_lb_p0_addr;
  logic [7:0]  remap_lb_p1_addr;
  logic [1:0]  lb_busy;
  logic [1:0]  remap_rb_we;
  logic [7:0]  remap_rb_addr;
  logic [31:0] remap_rb_wdata;
  logic        remap_busy;
  logic        remap_done;
  logic        first_read;

  // line and row buffer read data
  logic [31:0] lb_p0_rdata_0;
  logic [31:0] lb_p0_rdata_1;
  logic [31:0] lb_p1_rdata_0;
  logic [31:0] lb_p1_rdata_1;
  logic [31:0] rb_p0_rdata_0;
  logic [31:0] rb_p0_rdata_1;
  logic [31:0] rb_p1_rdata_0;
  logic [31:0] rb_p1_rdata_1;

  // stitcher
  logic [1:0]  stitch_rb_p0_en;
  logic [1:0]  stitch_rb_p1_en;
  logic [7:0]  stitch_rb_p0_addr;
  logic [7:0]  stitch_rb_p1_addr;
  logic [1:0]  rb_release;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_user;
  logic        row_out_ready;
  logic        sc_valid;
  logic        sc_event;
  logic [31:0] sc_data;
  logic [6:0]  sc_beat;
  logic [6:0]  sc_row;
  logic        sc_last;
  logic [3:0]  sc_frame_ends;
  logic        sc_dropped;
  logic        sc_malformed;
  logic [4:0]  d01;
  logic [4:0]  d12;
  logic [4:0]  d20;

  // comparator and clusterer
  logic        compare_ready;
  logic        mm_p1_en;
  logic [8:0]  mm_p1_addr;
  logic        mm_p1_next_en;
  logic [8:0]  mm_p1_next_addr;
  logic [31:0] mm_p1_rdata_0;
  logic [31:0] mm_p1_rdata_1;
  logic [31:0] mm_p1_rdata_2;
  logic [31:0] mm_p1_rdata_3;
  logic        cluster_ready;
  logic        cc_valid;
  logic        cc_event;
  logic [3:0]  cc_fail;
  logic [6:0]  cc_beat;
  logic [6:0]  cc_row;
  logic        cc_last;
  logic [3:0]  cc_frame_ends;
  logic        cc_dropped;
  logic        cc_malformed;
  logic        rec_valid;
  logic        rec_summary;
  logic [31:0] rec_data;
  logic        cnt_lost;

  // record FIFO
  logic        fifo_p0_en;
  logic        fifo_p0_we;
  logic [7:0]  fifo_p0_addr;
  logic [31:0] fifo_p0_wdata;
  logic        fifo_p1_en;
  logic [7:0]  fifo_p1_addr;
  logic [31:0] fifo_p1_rdata;
  logic [31:0] fifo_p0_rdata_unused;
  logic        cnt_records_dropped;

  // APB and register file
  logic        hs_req;
  logic [13:2] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_write;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;
  logic        pixel_running;
  logic [3:0]  mm_p0_en;
  logic        mm_p0_we;
  logic [8:0]  mm_p0_addr;
  logic [31:0] mm_p0_wdata;
  logic [31:0] mm_p0_rdata_0;
  logic [31:0] mm_p0_rdata_1;
  logic [31:0] mm_p0_rdata_2;
  logic [31:0] mm_p0_rdata_3;
  logic [7:0]  threshold;
  logic [2:0]  gain;
  logic [7:0]  radius_max;
  logic [7:0]  k;
  logic [4:0]  d01_default;
  logic [4:0]  d20_default;
  logic [9:0]  win_start_0;
  logic [9:0]  win_end_0;
  logic [9:0]  win_start_1;
  logic [9:0]  win_end_1;
  logic [9:0]  win_start_2;
  logic [9:0]  win_end_2;
  logic [13:0] init_center_0;
  logic [11:0] init_radius_0;
  logic [13:0] init_center_1;
  logic [11:0] init_radius_1;
  logic [13:0] init_center_2;
  logic [11:0] init_radius_2;
  logic [2:0]  init_load;

  // scan chains are stitched after placement
  logic [7:0]  scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = 8'd0;

  // resets
  swi_reset_sync u_pix_rst_sync (
    .clk      (pix_clk),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  swi_reset_sync u_apb_rst_sync (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // pixel input
  swi_pix_in u_pix_in (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tready   (s_pix_tready),
    .lb_busy        (lb_busy),
    .lb_we          (pix_lb_we),
    .lb_addr        (pix_lb_addr),
    .lb_wdata       (pix_lb_wdata),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .beat_row_start (beat_row_start),
    .row_end        (row_end),
    .row_good       (row_good),
    .row_index      (row_index),
    .row_lb         (row_lb),
    .row_written    (row_written),
    .band_end       (band_end),
    .frame_end      (frame_end),
    .frame_malformed(frame_malformed),
    .cut            (cut),
    .good_last_beat (good_last_beat),
    .cnt_malformed  (cnt_malformed),
    .cnt_discarded  (cnt_discarded),
    .cnt_frames     (cnt_frames)
  );

  // edge tracker
  swi_tracker u_tracker (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_row_start(beat_row_start),
    .row_end       (row_end),
    .row_good      (row_good),
    .threshold     (threshold),
    .gain          (gain),
    .radius_max    (radius_max),
    .win_start_0   (win_start_0),
    .win_start_1   (win_start_1),
    .win_start_2   (win_start_2),
    .win_end_0     (win_end_0),
    .win_end_1     (win_end_1),
    .win_end_2     (win_end_2),
    .init_center_0 (init_center_0),
    .init_center_1 (init_center_1),
    .init_center_2 (init_center_2),
    .init_radius_0 (init_radius_0),
    .init_radius_1 (init_radius_1),
    .init_radius_2 (init_radius_2),
    .init_load     (init_load),
    .center_0      (center_0),
    .center_1      (center_1),
    .center_2      (center_2),
    .radius_0      (radius_0),
    .radius_1      (radius_1),
    .radius_2      (radius_2),
    .lost          (lost),
    .update_done   (update_done),
    .cnt_walls_lost(cnt_walls_lost)
  );

  // row scheduling
  swi_sequencer u_sequencer (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .row_end        (row_end),
    .row_good       (row_good),
    .row_index      (row_index),
    .row_lb         (row_lb),
    .row_written    (row_written),
    .band_end       (band_end),
    .frame_end      (frame_end),
    .frame_malformed(frame_malformed),
    .cut            (cut),
    .good_last_beat (good_last_beat),
    .update_done    (update_done),
    .remap_busy     (remap_busy),
    .remap_done     (remap_done),
    .first_read     (first_read),
    .remap_start    (remap_start),
    .remap_lb       (remap_lb),
    .remap_rb       (remap_rb),
    .rb_release     (rb_release),
    .rb_full        (rb_full),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_is_row     (cmd_is_row),
    .cmd_rb         (cmd_rb),
    .cmd_row_index  (cmd_row_index),
    .cmd_band_end   (cmd_band_end),
    .cmd_frame_ends (cmd_frame_ends),
    .cmd_dropped    (cmd_dropped),
    .cmd_malformed  (cmd_malformed),
    .cnt_dropped    (cnt_dropped)
  );

  // remap
  swi_remap #(
    .LANES(LANES)
  ) u_remap (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .remap_start  (remap_start),
    .remap_lb     (remap_lb),
    .remap_rb     (remap_rb),
    .center_0     (center_0),
    .center_1     (center_1),
    .center_2     (center_2),
    .radius_0     (radius_0),
    .radius_1     (radius_1),
    .radius_2     (radius_2),
    .lb_p0_en     (remap_lb_p0_en),
    .lb_p1_en     (remap_lb_p1_en),
    .lb_p0_addr   (remap_lb_p0_addr),
    .lb_p1_addr   (remap_lb_p1_addr),
    .lb_p0_rdata_0(lb_p0_rdata_0),
    .lb_p0_rdata_1(lb_p0_rdata_1),
    .lb_p1_rdata_0(lb_p1_rdata_0),
    .lb_p1_rdata_1(lb_p1_rdata_1),
    .lb_busy      (lb_busy),
    .rb_we        (remap_rb_we),
    .rb_addr      (remap_rb_addr),
    .rb_wdata     (remap_rb_wdata),
    .remap_busy   (remap_busy),
    .remap_done   (remap_done),
    .first_read   (first_read)
  );

  // stitcher
  swi_stitch u_stitch (
    .clk           (pix_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_is_row    (cmd_is_row),
    .cmd_rb        (cmd_rb),
    .cmd_row_index (cmd_row_index),
    .cmd_band_end  (cmd_band_end),
    .cmd_frame_ends(cmd_frame_ends),
    .cmd_dropped   (cmd_dropped),
    .cmd_malformed (cmd_malformed),
    .rb_full       (rb_full),
    .rb_p0_en      (stitch_rb_p0_en),
    .rb_p1_en      (stitch_rb_p1_en),
    .rb_p0_addr    (stitch_rb_p0_addr),
    .rb_p1_addr    (stitch_rb_p1_addr),
    .rb_p0_rdata_0 (rb_p0_rdata_0),
    .rb_p0_rdata_1 (rb_p0_rdata_1),
    .rb_p1_rdata_0 (rb_p1_rdata_0),
    .rb_p1_rdata_1 (rb_p1_rdata_1),
    .rb_release    (rb_release),
    .d01_default   (d01_default),
    .d20_default   (d20_default),
    .row_out_ready (row_out_ready),
    .compare_ready (compare_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_user      (out_user),
    .sc_valid      (sc_valid),
    .sc_event      (sc_event),
    .sc_data       (sc_data),
    .sc_beat       (sc_beat),
    .sc_row        (sc_row),
    .sc_last       (sc_last),
    .sc_frame_ends (sc_frame_ends),
    .sc_dropped    (sc_dropped),
    .sc_malformed  (sc_malformed),
    .d01           (d01),
    .d12           (d12),
    .d20           (d20)
  );

  // m_row output
  swi_row_out u_row_out (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_user     (out_user),
    .row_out_ready(row_out_ready),
    .m_row_tdata  (m_row_tdata),
    .m_row_tvalid (m_row_tvalid),
    .m_row_tlast  (m_row_tlast),
    .m_row_tuser  (m_row_tuser),
    .m_row_tready (m_row_tready)
  );

  // comparator
  swi_compare u_compare (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sc_valid       (sc_valid),
    .sc_event       (sc_event),
    .sc_data        (sc_data),
    .sc_beat        (sc_beat),
    .sc_row         (sc_row),
    .sc_last        (sc_last),
    .sc_frame_ends  (sc_frame_ends),
    .sc_dropped     (sc_dropped),
    .sc_malformed   (sc_malformed),
    .compare_ready  (compare_ready),
    .k              (k),
    .mm_p1_en       (mm_p1_en),
    .mm_p1_addr     (mm_p1_addr),
    .mm_p1_next_en  (mm_p1_next_en),
    .mm_p1_next_addr(mm_p1_next_addr),
    .mm_p1_rdata_0  (mm_p1_rdata_0),
    .mm_p1_rdata_1  (mm_p1_rdata_1),
    .mm_p1_rdata_2  (mm_p1_rdata_2),
    .mm_p1_rdata_3  (mm_p1_rdata_3),
    .cluster_ready  (cluster_ready),
    .cc_valid       (cc_valid),
    .cc_event       (cc_event),
    .cc_fail        (cc_fail),
    .cc_beat        (cc_beat),
    .cc_row         (cc_row),
    .cc_last        (cc_last),
    .cc_frame_ends  (cc_frame_ends),
    .cc_dropped     (cc_dropped),
    .cc_malformed   (cc_malformed)
  );

  // clusterer
  swi_cluster u_cluster (
    .clk          (pix_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cc_valid     (cc_valid),
    .cc_event     (cc_event),
    .cc_fail      (cc_fail),
    .cc_beat      (cc_beat),
    .cc_row       (cc_row),
    .cc_last      (cc_last),
    .cc_frame_ends(cc_frame_ends),
    .cc_dropped   (cc_dropped),
    .cc_malformed (cc_malformed),
    .cluster_ready(cluster_ready),
    .rec_valid    (rec_valid),
    .rec_summary  (rec_summary),
    .rec_data     (rec_data),
    .cnt_lost     (cnt_lost)
  );

  // record FIFO controller and m_def output
  swi_record_fifo u_record_ctrl (
    .clk                (pix_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .rec_valid          (rec_valid),
    .rec_summary        (rec_summary),
    .rec_data           (rec_data),
    .cnt_records_dropped(cnt_records_dropped),
    .fifo_p0_en         (fifo_p0_en),
    .fifo_p0_we         (fifo_p0_we),
    .fifo_p0_addr       (fifo_p0_addr),
    .fifo_p0_wdata      (fifo_p0_wdata),
    .fifo_p1_en         (fifo_p1_en),
    .fifo_p1_addr       (fifo_p1_addr),
    .fifo_p1_rdata      (fifo_p1_rdata),
    .m_def_tdata        (m_def_tdata),
    .m_def_tvalid       (m_def_tvalid),
    .m_def_tlast        (m_def_tlast),
    .m_def_tready       (m_def_tready)
  );

  // APB slave
  swi_apb u_apb (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .test_mode    (test_mode),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .pix_rst_n    (pix_rst_n),
    .pixel_running(pixel_running),
    .hs_req       (hs_req),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_write     (hs_write),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err)
  );

  // register file
  swi_regs u_regs (
    .clk                (pix_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hs_req             (hs_req),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_write           (hs_write),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_err             (hs_err),
    .pixel_running      (pixel_running),
    .mm_p0_en           (mm_p0_en),
    .mm_p0_we           (mm_p0_we),
    .mm_p0_addr         (mm_p0_addr),
    .mm_p0_wdata        (mm_p0_wdata),
    .mm_p0_rdata_0      (mm_p0_rdata_0),
    .mm_p0_rdata_1      (mm_p0_rdata_1),
    .mm_p0_rdata_2      (mm_p0_rdata_2),
    .mm_p0_rdata_3      (mm_p0_rdata_3),
    .mm_p1_next_en      (mm_p1_next_en),
    .mm_p1_next_addr    (mm_p1_next_addr),
    .threshold          (threshold),
    .gain               (gain),
    .radius_max         (radius_max),
    .k                  (k),
    .d01_default        (d01_default),
    .d20_default        (d20_default),
    .win_start_0        (win_start_0),
    .win_end_0          (win_end_0),
    .win_start_1        (win_start_1),
    .win_end_1          (win_end_1),
    .win_start_2        (win_start_2),
    .win_end_2          (win_end_2),
    .init_center_0      (init_center_0),
    .init_radius_0      (init_radius_0),
    .init_center_1      (init_center_1),
    .init_radius_1      (init_radius_1),
    .init_center_2      (init_center_2),
    .init_radius_2      (init_radius_2),
    .init_load          (init_load),
    .center_0           (center_0),
    .radius_0           (radius_0),
    .center_1           (center_1),
    .radius_1           (radius_1),
    .center_2           (center_2),
    .radius_2           (radius_2),
    .lost               (lost),
    .d01                (d01),
    .d12                (d12),
    .d20                (d20),
    .cnt_dropped        (cnt_dropped),
    .cnt_malformed      (cnt_malformed),
    .cnt_discarded      (cnt_discarded),
    .cnt_records_dropped(cnt_records_dropped),
    .cnt_clusters_lost  (cnt_lost),
    .cnt_walls_lost     (cnt_walls_lost),
    .walls_lost_valid   (update_done),
    .cnt_frames         (cnt_frames)
  );

  // Line buffers. Port 0 takes the input's writes and otherwise the remap's reads;
  // the input never writes the buffer that the remap is reading.
  swi_sram_256x32 u_line_buf_0 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (pix_lb_we[0] | remap_lb_p0_en[0]),
    .p0_we   (pix_lb_we[0]),
    .p0_addr (pix_lb_we[0] ? pix_lb_addr : remap_lb_p0_addr),
    .p0_wdata(pix_lb_wdata),
    .p0_rdata(lb_p0_rdata_0),
    .p1_en   (remap_lb_p1_en[0]),
    .p1_addr (remap_lb_p1_addr),
    .p1_rdata(lb_p1_rdata_0)
  );

  swi_sram_256x32 u_line_buf_1 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (pix_lb_we[1] | remap_lb_p0_en[1]),
    .p0_we   (pix_lb_we[1]),
    .p0_addr (pix_lb_we[1] ? pix_lb_addr : remap_lb_p0_addr),
    .p0_wdata(pix_lb_wdata),
    .p0_rdata(lb_p0_rdata_1),
    .p1_en   (remap_lb_p1_en[1]),
    .p1_addr (remap_lb_p1_addr),
    .p1_rdata(lb_p1_rdata_1)
  );

  // Row buffers. Port 0 takes the remap's writes and otherwise the stitcher's reads;
  // the stitcher reads only a buffer that the remap has finished.
  swi_sram_256x32 u_row_buf_0 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (remap_rb_we[0] | stitch_rb_p0_en[0]),
    .p0_we   (remap_rb_we[0]),
    .p0_addr (remap_rb_we[0] ? remap_rb_addr : stitch_rb_p0_addr),
    .p0_wdata(remap_rb_wdata),
    .p0_rdata(rb_p0_rdata_0),
    .p1_en   (stitch_rb_p1_en[0]),
    .p1_addr (stitch_rb_p1_addr),
    .p1_rdata(rb_p1_rdata_0)
  );

  swi_sram_256x32 u_row_buf_1 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (remap_rb_we[1] | stitch_rb_p0_en[1]),
    .p0_we   (remap_rb_we[1]),
    .p0_addr (remap_rb_we[1] ? remap_rb_addr : stitch_rb_p0_addr),
    .p0_wdata(remap_rb_wdata),
    .p0_rdata(rb_p0_rdata_1),
    .p1_en   (stitch_rb_p1_en[1]),
    .p1_addr (stitch_rb_p1_addr),
    .p1_rdata(rb_p1_rdata_1)
  );

  // record FIFO
  swi_sram_256x32 #(
    .PORT_0_READS(1'b0)
  ) u_record_fifo (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (fifo_p0_en),
    .p0_we   (fifo_p0_we),
    .p0_addr (fifo_p0_addr),
    .p0_wdata(fifo_p0_wdata),
    .p0_rdata(fifo_p0_rdata_unused),
    .p1_en   (fifo_p1_en),
    .p1_addr (fifo_p1_addr),
    .p1_rdata(fifo_p1_rdata)
  );

  // model maps: APB on port 0, comparator on port 1
  swi_sram_512x32 u_model_map_0 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (mm_p0_en[0]),
    .p0_we   (mm_p0_we),
    .p0_addr (mm_p0_addr),
    .p0_wdata(mm_p0_wdata),
    .p0_rdata(mm_p0_rdata_0),
    .p1_en   (mm_p1_en),
    .p1_addr (mm_p1_addr),
    .p1_rdata(mm_p1_rdata_0)
  );

  swi_sram_512x32 u_model_map_1 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (mm_p0_en[1]),
    .p0_we   (mm_p0_we),
    .p0_addr (mm_p0_addr),
    .p0_wdata(mm_p0_wdata),
    .p0_rdata(mm_p0_rdata_1),
    .p1_en   (mm_p1_en),
    .p1_addr (mm_p1_addr),
    .p1_rdata(mm_p1_rdata_1)
  );

  swi_sram_512x32 u_model_map_2 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (mm_p0_en[2]),
    .p0_we   (mm_p0_we),
    .p0_addr (mm_p0_addr),
    .p0_wdata(mm_p0_wdata),
    .p0_rdata(mm_p0_rdata_2),
    .p1_en   (mm_p1_en),
    .p1_addr (mm_p1_addr),
    .p1_rdata(mm_p1_rdata_2)
  );

  swi_sram_512x32 u_model_map_3 (
    .clk     (pix_clk),
    .scan_en (scan_en),
    .p0_en   (mm_p0_en[3]),
    .p0_we   (mm_p0_we),
    .p0_addr (mm_p0_addr),
    .p0_wdata(mm_p0_wdata),
    .p0_rdata(mm_p0_rdata_3),
    .p1_en   (mm_p1_en),
    .p1_addr (mm_p1_addr),
    .p1_rdata(mm_p1_rdata_3)
  );

  // shared macro ports are never claimed twice in one cycle
  for (genvar i = 0; i < 2; i++) begin : g_port_check
    assert property (@(posedge pix_clk) disable iff (!rst_n) pix_lb_we[i] |-> !remap_lb_p0_en[i]);
    assert property (@(posedge pix_clk) disable iff (!rst_n) remap_rb_we[i] |-> !stitch_rb_p0_en[i]);
  end

endmodule
