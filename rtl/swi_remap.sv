// Remap: unwraps the three views of a buffered row into 200 bins each, LANES bins a cycle.
// We issue one group of consecutive bins a cycle, and the lanes turn it into positions three
// cycles later. The first lane's position moves a four-word window along the line buffer, and the
// two words that a move brings in are read on both ports at once, so they land just as the group
// reaches the lanes' pixel stage and nothing ever stalls. Each view opens with a probe cycle that
// only fetches its first two words.
module swi_remap #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        remap_start,
  input  logic        remap_lb,
  input  logic        remap_rb,
  input  logic [13:0] center_0,
  input  logic [13:0] center_1,
  input  logic [13:0] center_2,
  input  logic [11:0] radius_0,
  input  logic [11:0] radius_1,
  input  logic [11:0] radius_2,

  output logic [1:0]  lb_p0_en,
  output logic [1:0]  lb_p1_en,
  output logic [7:0]  lb_p0_addr,
  output logic [7:0]  lb_p1_addr,
  input  logic [31:0] lb_p0_rdata_0,
  input  logic [31:0] lb_p0_rdata_1,
  input  logic [31:0] lb_p1_rdata_0,
  input  logic [31:0] lb_p1_rdata_1,
  output logic [1:0]  lb_busy,

  output logic [1:0]  rb_we,
  output logic [7:0]  rb_addr,
  output logic [31:0] rb_wdata,

  output logic        remap_busy,
  output logic        remap_done,
  output logic        first_read
);

  localparam logic [7:0] LAST_BIN = 8'd199;
  localparam logic [7:0] LAST_WORD = 8'd149;
  localparam logic [11:0] RADIUS_LIMIT = 12'd2560;
  localparam logic [7:0] STEP = 8'(LANES);

  // row parameters, latched at the start
  logic        start;
  logic [13:0] center_q [3];
  logic [11:0] radius_q [3];
  logic        lb_q;
  logic        rb_q;
  logic        start_clk;

  assign start = remap_start & ~remap_busy;

  swi_clock_gate u_start_gate (
    .clk    (clk),
    .enable (start),
    .scan_en(scan_en),
    .gclk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    center_q[0] <= center_0;
    center_q[1] <= center_1;
    center_q[2] <= center_2;
    radius_q[0] <= radius_0;
    radius_q[1] <= radius_1;
    radius_q[2] <= radius_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_q <= 1'b0;
      rb_q <= 1'b0;
    end else if (start) begin
      lb_q <= remap_lb;
      rb_q <= remap_rb;
    end
  end

  // group issue
  logic       issuing;
  logic [1:0] next_view;
  logic [7:0] next_bin_index;
  logic       next_probe;
  logic       issue_valid;
  logic [1:0] issue_view;
  logic [7:0] issue_bin_index;
  logic       issue_probe;
  logic       issue_last;

  assign issue_valid = start | issuing;
  assign issue_view = issuing ? next_view : 2'd0;
  assign issue_bin_index = issuing ? next_bin_index : 8'd0;
  assign issue_probe = issuing ? next_probe : 1'b1;
  assign issue_last = (issue_bin_index + STEP > LAST_BIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      next_view <= 2'd0;
      next_bin_index <= 8'd0;
      next_probe <= 1'b0;
    end else if (issue_valid) begin
      if (issue_probe) begin
        issuing <= 1'b1;
        next_view <= issue_view;
        next_bin_index <= 8'd0;
        next_probe <= 1'b0;
      end else if (!issue_last) begin
        next_bin_index <= issue_bin_index + STEP;
      end else if (issue_view == 2'd2) begin
        issuing <= 1'b0;
      end else begin
        next_view <= issue_view + 2'd1;
        next_bin_index <= 8'd0;
        next_probe <= 1'b1;
      end
    end
  end

  // view parameters for the issued group
  // The first probe takes the tracker's outputs directly, because the latches load only at
  // the end of the start cycle.
  logic [13:0] issue_center;
  logic [11:0] issue_radius;
  logic [11:0] clamped_radius;
  logic [11:0] radius_p1;
  logic [13:0] center_p1;
  logic [13:0] center_p2;

  always_comb begin
    if (start) begin
      issue_center = center_0;
      issue_radius = radius_0;
    end else begin
      issue_center = center_q[issue_view];
      issue_radius = radius_q[issue_view];
    end
  end

  // Radii above 160 pixels would let a group outrun the four-word window, so we clamp them.
  assign clamped_radius = (issue_radius > RADIUS_LIMIT) ? RADIUS_LIMIT : issue_radius;

  always_ff @(posedge clk) begin
    radius_p1 <= clamped_radius;
    center_p1 <= issue_center;
    center_p2 <= center_p1;
  end

  // group control through the position stages
  logic valid_p1;
  logic valid_p2;
  logic valid_x;
  logic probe_p1;
  logic probe_p2;
  logic probe_x;
  logic first_p1;
  logic first_p2;
  logic first_x;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      valid_x <= 1'b0;
      probe_p1 <= 1'b0;
      probe_p2 <= 1'b0;
      probe_x <= 1'b0;
      first_p1 <= 1'b0;
      first_p2 <= 1'b0;
      first_x <= 1'b0;
    end else begin
      valid_p1 <= issue_valid;
      valid_p2 <= valid_p1;
      valid_x <= valid_p2;
      probe_p1 <= issue_probe;
      probe_p2 <= probe_p1;
      probe_x <= probe_p2;
      first_p1 <= start;
      first_p2 <= first_p1;
      first_x <= first_p2;
    end
  end

  // lanes
  logic [127:0] window;
  logic [13:0]  position [LANES];
  logic [7:0]   bin [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] lane_bin_index;

    assign lane_bin_index = (issue_bin_index + 8'(lane) > LAST_BIN) ? LAST_BIN : issue_bin_index + 8'(lane);

    swi_remap_lane u_lane (
      .clk       (clk),
      .bin_index (lane_bin_index),
      .radius    (radius_p1),
      .center    (center_p2),
      .window    (window),
      .position  (position[lane]),
      .bin       (bin[lane])
    );
  end

  // window move and fetch
  logic [8:0] window_base;
  logic [8:0] fetch_word;
  logic [8:0] first_word;
  logic [8:0] base_moved;
  logic [8:0] next_base;
  logic [8:0] next_fetch;
  logic       fetch;

  assign first_word = {1'b0, position[0][13:6]};
  assign base_moved = (first_word >= window_base + 9'd2) ? window_base + 9'd2 : window_base;
  assign next_base = probe_x ? first_word : base_moved;
  assign next_fetch = probe_x ? first_word : fetch_word;
  assign fetch = valid_x & (probe_x | (fetch_word <= base_moved + 9'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_base <= 9'd0;
      fetch_word <= 9'd0;
    end else if (valid_x) begin
      window_base <= next_base;
      fetch_word <= fetch ? next_fetch + 9'd2 : next_fetch;
    end
  end

  // read requests
  // Words past 255 belong to no pixel that a lane can use, so we never read them.
  logic       read_0;
  logic       read_1;
  logic [1:0] read_slot;
  logic       flight_0;
  logic       flight_1;
  logic [1:0] flight_slot;
  logic       land_0;
  logic       land_1;
  logic [1:0] land_slot;

  assign read_0 = fetch & (next_fetch <= 9'd255);
  assign read_1 = fetch & (next_fetch <= 9'd254);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_p0_en <= 2'b00;
      lb_p1_en <= 2'b00;
      first_read <= 1'b0;
      flight_0 <= 1'b0;
      flight_1 <= 1'b0;
      land_0 <= 1'b0;
      land_1 <= 1'b0;
    end else begin
      lb_p0_en <= {read_0 & lb_q, read_0 & ~lb_q};
      lb_p1_en <= {read_1 & lb_q, read_1 & ~lb_q};
      first_read <= valid_x & first_x;
      flight_0 <= |lb_p0_en;
      flight_1 <= |lb_p1_en;
      land_0 <= flight_0;
      land_1 <= flight_1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      lb_p0_addr <= next_fetch[7:0];
      lb_p1_addr <= next_fetch[7:0] + 8'd1;
    end
    read_slot <= next_fetch[1:0];
    flight_slot <= read_slot;
    land_slot <= flight_slot;
  end

  // window words
  // Word w lives in slot w mod 4, so a lane finds pixel i at byte i mod 16 of the window.
  logic [31:0] rdata_0;
  logic [31:0] rdata_1;
  logic [31:0] slot [4];

  assign rdata_0 = lb_q ? lb_p0_rdata_1 : lb_p0_rdata_0;
  assign rdata_1 = lb_q ? lb_p1_rdata_1 : lb_p1_rdata_0;

  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic        slot_from_0;
    logic        slot_from_1;
    logic        slot_clk;
    logic [31:0] stored;

    assign slot_from_0 = land_0 && land_slot == 2'(index);
    assign slot_from_1 = land_1 && land_slot + 2'd1 == 2'(index);

    swi_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (slot_from_0 || slot_from_1),
      .scan_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= slot_from_0 ? rdata_0 : rdata_1;
    end

    assign slot[index] = stored;
  end

  assign window = {slot[3], slot[2], slot[1], slot[0]};

  // group control through the pixel stages
  logic [5:0] group_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 6'd0;
    end else begin
      group_valid <= {group_valid[4:0], valid_x & ~probe_x};
    end
  end

  // packing into words
  // A group covers LANES consecutive bytes of the bin stream, starting at byte bin mod 4. Bytes
  // before the group's start come from the ones kept from earlier groups, and a word is written
  // once its byte 3 is filled. With four lanes every group is one whole word.
  logic [7:0]  pack_bin;
  logic [7:0]  pack_word;
  logic [7:0]  kept [4];
  logic [1:0]  byte_lane [4];
  logic [7:0]  byte_value [4];
  logic        byte_fill [4];
  logic        byte_ours [4];
  logic [31:0] word_data;
  logic        word_ready;
  logic        pack_valid;

  assign pack_valid = group_valid[5];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      byte_lane[index] = 2'(index) - pack_bin[1:0];
      byte_fill[index] = (int'(byte_lane[index]) < LANES) && (pack_bin + 8'(byte_lane[index]) <= LAST_BIN);
      byte_value[index] = bin[int'(byte_lane[index]) % LANES];
      byte_ours[index] = byte_fill[index] && (2'(index) >= pack_bin[1:0]);
      word_data[8 * index +: 8] = byte_ours[index] ? byte_value[index] : kept[index];
    end
  end

  assign word_ready = pack_valid & byte_fill[3];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (pack_valid && byte_fill[index]) begin
        kept[index] <= byte_value[index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_bin <= 8'd0;
      pack_word <= 8'd0;
    end else if (start) begin
      pack_bin <= 8'd0;
      pack_word <= 8'd0;
    end else if (pack_valid) begin
      pack_bin <= (pack_bin + STEP > LAST_BIN) ? 8'd0 : pack_bin + STEP;
      if (word_ready) begin
        pack_word <= pack_word + 8'd1;
      end
    end
  end

  // row-buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_we <= 2'b00;
      remap_done <= 1'b0;
    end else begin
      rb_we <= {word_ready & rb_q, word_ready & ~rb_q};
      remap_done <= word_ready & (pack_word == LAST_WORD);
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      rb_addr <= pack_word;
      rb_wdata <= word_data;
    end
  end

  // busy flags
  // The line buffer stays busy until the data of the last read is in the wrapper's flops.
  logic reading;

  assign reading = issue_valid | valid_p1 | valid_p2 | valid_x | (|lb_p0_en) | (|lb_p1_en) | flight_0 | flight_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remap_busy <= 1'b0;
      lb_busy <= 2'b00;
    end else begin
      if (start) begin
        remap_busy <= 1'b1;
      end else if (remap_done) begin
        remap_busy <= 1'b0;
      end
      if (start) begin
        lb_busy <= {remap_lb, ~remap_lb};
      end else if (!reading) begin
        lb_busy <= 2'b00;
      end
    end
  end

  // checks
  // the sequencer starts only an idle remap
  always_ff @(posedge clk) begin
    assert (!(remap_start && remap_busy));
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_window_check
    logic [8:0] low_word;
    logic [8:0] high_word;

    assign low_word = {1'b0, position[lane][13:6]};
    assign high_word = (position[lane][3:0] != 4'd0) ? 9'((position[lane][13:4] + 10'd1) >> 2) : low_word;

    // every pixel of the group lies in the window
    always_ff @(posedge clk) begin
      assert (!valid_x || probe_x || (low_word >= next_base && high_word <= next_base + 9'd3));
    end
  end

endmodule
