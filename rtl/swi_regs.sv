// Register file and the pixel half of the APB handshake. We synchronize the request,
// take the held address and data, and carry out one register or model-map access, then
// hold the result and raise the acknowledge until the request falls. The handshake and
// the model-map select flops use a reset whose assertion is synchronized to clk, and the
// map address and data flops have none, so a reset can only cancel a whole map write.

module swi_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // handshake with the APB half
  input  logic        hs_req,
  input  logic [13:2] hs_addr,
  input  logic [31:0] hs_wdata,
  input  logic        hs_write,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  output logic        hs_err,
  output logic        pixel_running,

  // model-map port 0
  output logic [3:0]  mm_p0_en,
  output logic        mm_p0_we,
  output logic [8:0]  mm_p0_addr,
  output logic [31:0] mm_p0_wdata,
  input  logic [31:0] mm_p0_rdata_0,
  input  logic [31:0] mm_p0_rdata_1,
  input  logic [31:0] mm_p0_rdata_2,
  input  logic [31:0] mm_p0_rdata_3,
  input  logic        mm_p1_next_en,
  input  logic [8:0]  mm_p1_next_addr,

  // configuration
  output logic [7:0]  threshold,
  output logic [2:0]  gain,
  output logic [7:0]  radius_max,
  output logic [7:0]  k,
  output logic [4:0]  d01_default,
  output logic [4:0]  d20_default,
  output logic [9:0]  win_start_0,
  output logic [9:0]  win_end_0,
  output logic [9:0]  win_start_1,
  output logic [9:0]  win_end_1,
  output logic [9:0]  win_start_2,
  output logic [9:0]  win_end_2,
  output logic [13:0] init_center_0,
  output logic [11:0] init_radius_0,
  output logic [13:0] init_center_1,
  output logic [11:0] init_radius_1,
  output logic [13:0] init_center_2,
  output logic [11:0] init_radius_2,
  output logic [2:0]  init_load,

  // status
  input  logic [13:0] center_0,
  input  logic [11:0] radius_0,
  input  logic [13:0] center_1,
  input  logic [11:0] radius_1,
  input  logic [13:0] center_2,
  input  logic [11:0] radius_2,
  input  logic [2:0]  lost,
  input  logic [4:0]  d01,
  input  logic [4:0]  d12,
  input  logic [4:0]  d20,

  // counter pulses
  input  logic        cnt_dropped,
  input  logic [1:0]  cnt_malformed,
  input  logic        cnt_discarded,
  input  logic        cnt_records_dropped,
  input  logic        cnt_clusters_lost,
  input  logic [1:0]  cnt_walls_lost,
  input  logic        walls_lost_valid,
  input  logic        cnt_frames
);

  // register words (byte address / 4)
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_TRACK_THRESHOLD = 5'd2;
  localparam logic [4:0] WORD_TRACK_GAIN = 5'd3;
  localparam logic [4:0] WORD_RADIUS_MAX = 5'd4;
  localparam logic [4:0] WORD_COMPARE_K = 5'd5;
  localparam logic [4:0] WORD_STITCH_DEFAULT = 5'd6;
  localparam logic [4:0] WORD_VIEW_WINDOW = 5'd8;
  localparam logic [4:0] WORD_VIEW_INIT = 5'd12;
  localparam logic [4:0] WORD_VIEW_STATE = 5'd16;
  localparam logic [4:0] WORD_STITCH_STATE = 5'd20;
  localparam logic [4:0] WORD_ROWS_DROPPED = 5'd24;
  localparam logic [4:0] WORD_ROWS_MALFORMED = 5'd25;
  localparam logic [4:0] WORD_ROWS_DISCARDED = 5'd26;
  localparam logic [4:0] WORD_RECORDS_DROPPED = 5'd27;
  localparam logic [4:0] WORD_CLUSTERS_LOST = 5'd28;
  localparam logic [4:0] WORD_WALLS_LOST = 5'd29;
  localparam logic [4:0] WORD_FRAMES = 5'd30;

  localparam logic [31:0] ID_VALUE = 32'h5357_4901;
  localparam logic [7:0]  RADIUS_LIMIT = 8'd160;

  // access states
  localparam logic [2:0] ACCESS_IDLE = 3'd0;
  localparam logic [2:0] ACCESS_DECODE = 3'd1;
  localparam logic [2:0] ACCESS_MAP_WAIT = 3'd2;
  localparam logic [2:0] ACCESS_MAP_ISSUED = 3'd3;
  localparam logic [2:0] ACCESS_MAP_READ = 3'd4;
  localparam logic [2:0] ACCESS_MAP_CAPTURE = 3'd5;
  localparam logic [2:0] ACCESS_ACK = 3'd6;

  // handshake
  logic        reset_sync_n;
  logic        request;
  logic [2:0]  state;
  logic        armed;
  logic        abandoned;
  logic        finish;
  logic        finish_ack;

  // access held from the APB half
  logic [13:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  // decode
  logic        map_access;
  logic        register_page;
  logic [4:0]  word;
  logic [3:0]  macro_select;
  logic        collision;
  logic        issue_map;
  logic        register_write;
  logic        readable;
  logic        writable;
  logic [31:0] read_value;
  logic [31:0] map_value;

  // configuration and counters
  logic [19:0] window [3];
  logic [25:0] view_init [3];
  logic [15:0] rows_dropped;
  logic [15:0] rows_malformed;
  logic [15:0] rows_discarded;
  logic [15:0] records_dropped;
  logic [15:0] clusters_lost;
  logic [15:0] walls_lost;
  logic [15:0] frames;

  function automatic logic [15:0] saturating_add(logic [15:0] value, logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // signed five-bit offset saturated to -8..8
  function automatic logic [4:0] clamp_offset(logic [4:0] value);
    if (!value[4] && value > 5'd8) begin
      return 5'd8;
    end else if (value[4] && value < 5'b11000) begin
      return 5'b11000;
    end
    return value;
  endfunction

  function automatic logic [19:0] window_reset(int view);
    case (view)
      0: return {10'd325, 10'd16};
      1: return {10'd666, 10'd357};
      default: return {10'd1007, 10'd698};
    endcase
  endfunction

  function automatic logic [25:0] init_reset(int view);
    case (view)
      0: return {12'h960, 14'h0aa8};
      1: return {12'h960, 14'h1ff8};
      default: return {12'h960, 14'h3548};
    endcase
  endfunction

  // We feed the synchronized reset through one more flop, without asynchronous reset,
  // and use it as a synchronous reset below, so its assertion lands on a clock edge.
  always_ff @(posedge clk) begin
    reset_sync_n <= rst_n;
  end

  // The request synchronizer keeps running through a reset, so that we see the
  // request low before we answer it again.
  swi_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (hs_req),
    .q    (request)
  );

  // decode
  assign map_access = access_addr[13];
  assign register_page = access_addr[13:7] == 7'd0;
  assign word = access_addr[6:2];
  assign macro_select = 4'b0001 << access_addr[12:11];
  assign collision = mm_p1_next_en & (mm_p1_next_addr == access_addr[10:2]);
  assign issue_map = ((state == ACCESS_DECODE) & map_access & ~(access_write & collision)) |
                     ((state == ACCESS_MAP_WAIT) & ~collision);
  assign register_write = (state == ACCESS_DECODE) & register_page & access_write;

  always_comb begin
    read_value = 32'd0;
    readable = 1'b1;
    writable = 1'b0;
    case (word)
      WORD_ID: read_value = ID_VALUE;
      WORD_TRACK_THRESHOLD: begin
        read_value = {24'd0, threshold};
        writable = 1'b1;
      end
      WORD_TRACK_GAIN: begin
        read_value = {29'd0, gain};
        writable = 1'b1;
      end
      WORD_RADIUS_MAX: begin
        read_value = {24'd0, radius_max};
        writable = 1'b1;
      end
      WORD_COMPARE_K: begin
        read_value = {24'd0, k};
        writable = 1'b1;
      end
      WORD_STITCH_DEFAULT: begin
        read_value = {19'd0, d20_default, 3'd0, d01_default};
        writable = 1'b1;
      end
      WORD_VIEW_WINDOW, WORD_VIEW_WINDOW + 5'd1, WORD_VIEW_WINDOW + 5'd2: begin
        read_value = {6'd0, window[word[1:0]][19:10], 6'd0, window[word[1:0]][9:0]};
        writable = 1'b1;
      end
      WORD_VIEW_INIT, WORD_VIEW_INIT + 5'd1, WORD_VIEW_INIT + 5'd2: begin
        read_value = {4'd0, view_init[word[1:0]][25:14], 2'd0, view_init[word[1:0]][13:0]};
        writable = 1'b1;
      end
      WORD_VIEW_STATE: read_value = {lost[0], 3'd0, radius_0, 2'd0, center_0};
      WORD_VIEW_STATE + 5'd1: read_value = {lost[1], 3'd0, radius_1, 2'd0, center_1};
      WORD_VIEW_STATE + 5'd2: read_value = {lost[2], 3'd0, radius_2, 2'd0, center_2};
      WORD_STITCH_STATE: read_value = {11'd0, d20, 3'd0, d12, 3'd0, d01};
      WORD_ROWS_DROPPED: begin
        read_value = {16'd0, rows_dropped};
        writable = 1'b1;
      end
      WORD_ROWS_MALFORMED: begin
        read_value = {16'd0, rows_malformed};
        writable = 1'b1;
      end
      WORD_ROWS_DISCARDED: begin
        read_value = {16'd0, rows_discarded};
        writable = 1'b1;
      end
      WORD_RECORDS_DROPPED: begin
        read_value = {16'd0, records_dropped};
        writable = 1'b1;
      end
      WORD_CLUSTERS_LOST: begin
        read_value = {16'd0, clusters_lost};
        writable = 1'b1;
      end
      WORD_WALLS_LOST: begin
        read_value = {16'd0, walls_lost};
        writable = 1'b1;
      end
      WORD_FRAMES: begin
        read_value = {16'd0, frames};
        writable = 1'b1;
      end
      default: readable = 1'b0;
    endcase
  end

  always_comb begin
    case (access_addr[12:11])
      2'd0: map_value = mm_p0_rdata_0;
      2'd1: map_value = mm_p0_rdata_1;
      2'd2: map_value = mm_p0_rdata_2;
      default: map_value = mm_p0_rdata_3;
    endcase
  end

  // access end: acknowledge only a request that stayed up throughout
  assign finish = ((state == ACCESS_DECODE) & ~map_access) |
                  ((state == ACCESS_MAP_ISSUED) & access_write) |
                  (state == ACCESS_MAP_CAPTURE);
  assign finish_ack = request & ~abandoned;

  // handshake and model-map select
  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      state <= ACCESS_IDLE;
      armed <= 1'b0;
      abandoned <= 1'b0;
      hs_ack <= 1'b0;
      mm_p0_en <= 4'd0;
      mm_p0_we <= 1'b0;
    end else begin
      mm_p0_en <= issue_map ? macro_select : 4'd0;
      mm_p0_we <= issue_map & access_write;

      if (state != ACCESS_IDLE && state != ACCESS_ACK && !request) begin
        abandoned <= 1'b1;
      end

      case (state)
        ACCESS_IDLE: begin
          if (!armed) begin
            armed <= ~request;
          end else if (request) begin
            state <= ACCESS_DECODE;
            abandoned <= 1'b0;
          end
        end
        ACCESS_DECODE, ACCESS_MAP_WAIT: begin
          if (issue_map) begin
            state <= ACCESS_MAP_ISSUED;
          end else if (map_access) begin
            state <= ACCESS_MAP_WAIT;
          end
        end
        ACCESS_MAP_ISSUED: begin
          if (!access_write) begin
            state <= ACCESS_MAP_READ;
          end
        end
        ACCESS_MAP_READ: begin
          state <= ACCESS_MAP_CAPTURE;
        end
        default: begin
          if (!request) begin
            state <= ACCESS_IDLE;
            hs_ack <= 1'b0;
          end
        end
      endcase

      if (finish) begin
        state <= finish_ack ? ACCESS_ACK : ACCESS_IDLE;
        hs_ack <= finish_ack;
      end
    end
  end

  // access registers and result, held while the acknowledge is up
  logic access_clk;
  logic result_clk;

  swi_clock_gate u_access_gate (
    .clk    (clk),
    .enable (state == ACCESS_IDLE && armed && request),
    .scan_en(scan_en),
    .gclk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= hs_addr;
    access_write <= hs_write;
    access_wdata <= hs_wdata;
  end

  swi_clock_gate u_result_gate (
    .clk    (clk),
    .enable (finish),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (map_access) begin
      hs_rdata <= access_write ? 32'd0 : map_value;
      hs_err <= 1'b0;
    end else begin
      hs_rdata <= (access_write || !register_page || !readable) ? 32'd0 : read_value;
      hs_err <= ~register_page | (access_write ? ~writable : ~readable);
    end
  end

  assign mm_p0_addr = access_addr[10:2];
  assign mm_p0_wdata = access_wdata;

  // Seen in pclk: low from the reset until we have seen the request low again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_running <= 1'b0;
    end else begin
      pixel_running <= armed;
    end
  end

  // tracker and compare settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 8'h20;
      gain <= 3'd2;
      radius_max <= RADIUS_LIMIT;
      k <= 8'h40;
      d01_default <= 5'd0;
      d20_default <= 5'd0;
    end else if (register_write) begin
      if (word == WORD_TRACK_THRESHOLD) begin
        threshold <= access_wdata[7:0];
      end
      if (word == WORD_TRACK_GAIN) begin
        gain <= access_wdata[2:0];
      end
      if (word == WORD_RADIUS_MAX) begin
        radius_max <= (access_wdata[7:0] > RADIUS_LIMIT) ? RADIUS_LIMIT : access_wdata[7:0];
      end
      if (word == WORD_COMPARE_K) begin
        k <= access_wdata[7:0];
      end
      if (word == WORD_STITCH_DEFAULT) begin
        d01_default <= clamp_offset(access_wdata[4:0]);
        d20_default <= clamp_offset(access_wdata[12:8]);
      end
    end
  end

  // view windows and initial states
  // Their gates are held open by the reset, because a simulator that starts with the reset
  // already low sees no reset edge and resets the flops behind them only at a clock edge.
  for (genvar v = 0; v < 3; v++) begin : g_view
    logic window_clk;
    logic init_clk;

    swi_clock_gate u_window_gate (
      .clk    (clk),
      .enable ((register_write && word == WORD_VIEW_WINDOW + 5'(v)) || !rst_n),
      .scan_en(scan_en),
      .gclk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window[v] <= window_reset(v);
      end else begin
        window[v] <= {access_wdata[25:16], access_wdata[9:0]};
      end
    end

    swi_clock_gate u_init_gate (
      .clk    (clk),
      .enable ((register_write && word == WORD_VIEW_INIT + 5'(v)) || !rst_n),
      .scan_en(scan_en),
      .gclk   (init_clk)
    );

    always_ff @(posedge init_clk or negedge rst_n) begin
      if (!rst_n) begin
        view_init[v] <= init_reset(v);
      end else begin
        view_init[v] <= {access_wdata[27:16], access_wdata[13:0]};
      end
    end
  end

  assign win_start_0 = window[0][9:0];
  assign win_end_0 = window[0][19:10];
  assign win_start_1 = window[1][9:0];
  assign win_end_1 = window[1][19:10];
  assign win_start_2 = window[2][9:0];
  assign win_end_2 = window[2][19:10];
  assign init_center_0 = view_init[0][13:0];
  assign init_radius_0 = view_init[0][25:14];
  assign init_center_1 = view_init[1][13:0];
  assign init_radius_1 = view_init[1][25:14];
  assign init_center_2 = view_init[2][13:0];
  assign init_radius_2 = view_init[2][25:14];

  // load arm, seen by the tracker once the new initial state is in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_load <= 3'd0;
    end else begin
      for (int v = 0; v < 3; v++) begin
        init_load[v] <= register_write && word == WORD_VIEW_INIT + 5'(v);
      end
    end
  end

  // event counters: a clearing write wins over an increment in the same cycle
  // Counter c answers to word ROWS_DROPPED + c, and its clock runs only for a clear, an
  // increment or the reset, as for the view registers.
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] counter_clear;
  logic [1:0]          counter_step [COUNTERS];
  logic [COUNTERS-1:0] counter_clk;

  assign counter_step[0] = {1'b0, cnt_dropped};
  assign counter_step[1] = cnt_malformed;
  assign counter_step[2] = {1'b0, cnt_discarded};
  assign counter_step[3] = {1'b0, cnt_records_dropped};
  assign counter_step[4] = {1'b0, cnt_clusters_lost};
  assign counter_step[5] = walls_lost_valid ? cnt_walls_lost : 2'd0;
  assign counter_step[6] = {1'b0, cnt_frames};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign counter_clear[c] = register_write && word == WORD_ROWS_DROPPED + 5'(c);

    swi_clock_gate u_counter_gate (
      .clk    (clk),
      .enable (counter_clear[c] || counter_step[c] != 2'd0 || !rst_n),
      .scan_en(scan_en),
      .gclk   (counter_clk[c])
    );
  end

  always_ff @(posedge counter_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      rows_dropped <= 16'd0;
    end else begin
      rows_dropped <= counter_clear[0] ? 16'd0 : saturating_add(rows_dropped, counter_step[0]);
    end
  end

  always_ff @(posedge counter_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      rows_malformed <= 16'd0;
    end else begin
      rows_malformed <= counter_clear[1] ? 16'd0 : saturating_add(rows_malformed, counter_step[1]);
    end
  end

  always_ff @(posedge counter_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      rows_discarded <= 16'd0;
    end else begin
      rows_discarded <= counter_clear[2] ? 16'd0 : saturating_add(rows_discarded, counter_step[2]);
    end
  end

  always_ff @(posedge counter_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      records_dropped <= 16'd0;
    end else begin
      records_dropped <= counter_clear[3] ? 16'd0 : saturating_add(records_dropped, counter_step[3]);
    end
  end

  always_ff @(posedge counter_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      clusters_lost <= 16'd0;
    end else begin
      clusters_lost <= counter_clear[4] ? 16'd0 : saturating_add(clusters_lost, counter_step[4]);
    end
  end

  always_ff @(posedge counter_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      walls_lost <= 16'd0;
    end else begin
      walls_lost <= counter_clear[5] ? 16'd0 : saturating_add(walls_lost, counter_step[5]);
    end
  end

  always_ff @(posedge counter_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
    end else begin
      frames <= counter_clear[6] ? 16'd0 : frames + {15'd0, cnt_frames};
    end
  end

  // a map write waits at most one cycle for the comparator's read of the same word
  assert property (@(posedge clk) disable iff (!reset_sync_n) state == ACCESS_MAP_WAIT |=> state != ACCESS_MAP_WAIT)
    else $error("model-map write waited more than one cycle");

endmodule
