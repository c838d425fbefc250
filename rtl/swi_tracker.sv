// Edge tracker: finds the two walls of each view in every row and filters centre and radius.
// While the beats go by we keep, for each view, the first and last pixel of its window whose
// gradient reaches the threshold, so the search is complete one cycle after the last beat.
// At the row end the filter takes two cycles: measurement and difference first, then the
// shift by the gain and the update, after which update_done tells that the state is new.
module swi_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic [7:0]  beat_index,
  input  logic [31:0] beat_data,
  input  logic        beat_row_start,
  input  logic        row_end,
  input  logic        row_good,

  input  logic [7:0]  threshold,
  input  logic [2:0]  gain,
  input  logic [7:0]  radius_max,
  input  logic [9:0]  win_start_0,
  input  logic [9:0]  win_start_1,
  input  logic [9:0]  win_start_2,
  input  logic [9:0]  win_end_0,
  input  logic [9:0]  win_end_1,
  input  logic [9:0]  win_end_2,
  input  logic [13:0] init_center_0,
  input  logic [13:0] init_center_1,
  input  logic [13:0] init_center_2,
  input  logic [11:0] init_radius_0,
  input  logic [11:0] init_radius_1,
  input  logic [11:0] init_radius_2,
  input  logic [2:0]  init_load,

  output logic [13:0] center_0,
  output logic [13:0] center_1,
  output logic [13:0] center_2,
  output logic [11:0] radius_0,
  output logic [11:0] radius_1,
  output logic [11:0] radius_2,
  output logic [2:0]  lost,
  output logic        update_done,
  output logic [1:0]  cnt_walls_lost
);

  // reset state, equal to the reset values of VIEWv_INIT
  localparam logic [13:0] RESET_CENTER_0 = 14'h0AA8;
  localparam logic [13:0] RESET_CENTER_1 = 14'h1FF8;
  localparam logic [13:0] RESET_CENTER_2 = 14'h3548;
  localparam logic [11:0] RESET_RADIUS = 12'h960;

  // per-view configuration
  logic [13:0] init_center [3];
  logic [11:0] init_radius [3];

  assign init_center[0] = init_center_0;
  assign init_center[1] = init_center_1;
  assign init_center[2] = init_center_2;
  assign init_radius[0] = init_radius_0;
  assign init_radius[1] = init_radius_1;
  assign init_radius[2] = init_radius_2;

  // row settings
  // A row's first beat compares with the register file's threshold and windows, and a copy of
  // them taken with that beat serves the rest of the row. A write in mid-row then applies to the
  // next row instead of splitting this row's walls between two settings.
  logic [7:0] kept_threshold;
  logic [9:0] kept_start [3];
  logic [9:0] kept_end [3];
  logic [7:0] row_threshold;
  logic [9:0] win_start [3];
  logic [9:0] win_end [3];
  logic       settings_clk;

  swi_clock_gate u_settings_gate (
    .clk    (clk),
    .enable (beat_valid && beat_row_start),
    .scan_en(scan_en),
    .gclk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    kept_threshold <= threshold;
    kept_start[0] <= win_start_0;
    kept_start[1] <= win_start_1;
    kept_start[2] <= win_start_2;
    kept_end[0] <= win_end_0;
    kept_end[1] <= win_end_1;
    kept_end[2] <= win_end_2;
  end

  assign row_threshold = beat_row_start ? threshold : kept_threshold;
  assign win_start[0] = beat_row_start ? win_start_0 : kept_start[0];
  assign win_start[1] = beat_row_start ? win_start_1 : kept_start[1];
  assign win_start[2] = beat_row_start ? win_start_2 : kept_start[2];
  assign win_end[0] = beat_row_start ? win_end_0 : kept_end[0];
  assign win_end[1] = beat_row_start ? win_end_1 : kept_end[1];
  assign win_end[2] = beat_row_start ? win_end_2 : kept_end[2];

  // gradients of the beat
  // Pixel 0 of a row has no left neighbour, so it never counts as a wall.
  logic [7:0] pixel [4];
  logic [7:0] left_pixel [4];
  logic [7:0] previous_pixel;
  logic [9:0] pixel_index [4];
  logic       steep [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pixel[i] = beat_data[8 * i +: 8];
      pixel_index[i] = {beat_index, 2'(i)};
    end
    left_pixel[0] = previous_pixel;
    for (int i = 1; i < 4; i++) begin
      left_pixel[i] = pixel[i - 1];
    end
    for (int i = 0; i < 4; i++) begin
      if (pixel[i] >= left_pixel[i]) begin
        steep[i] = (pixel[i] - left_pixel[i] >= row_threshold) && (pixel_index[i] != 10'd0);
      end else begin
        steep[i] = (left_pixel[i] - pixel[i] >= row_threshold) && (pixel_index[i] != 10'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      previous_pixel <= pixel[3];
    end
  end

  // wall search
  logic [3:0] hit [3];
  logic [1:0] hit_low [3];
  logic [1:0] hit_high [3];
  logic       found [3];
  logic [9:0] first [3];
  logic [9:0] last [3];

  always_comb begin
    for (int view = 0; view < 3; view++) begin
      for (int i = 0; i < 4; i++) begin
        hit[view][i] = steep[i] && (pixel_index[i] >= win_start[view]) && (pixel_index[i] <= win_end[view]);
      end
      hit_low[view] = hit[view][0] ? 2'd0 : hit[view][1] ? 2'd1 : hit[view][2] ? 2'd2 : 2'd3;
      hit_high[view] = hit[view][3] ? 2'd3 : hit[view][2] ? 2'd2 : hit[view][1] ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int view = 0; view < 3; view++) begin
        found[view] <= 1'b0;
      end
    end else if (beat_valid) begin
      for (int view = 0; view < 3; view++) begin
        if (beat_row_start) begin
          found[view] <= |hit[view];
        end else if (|hit[view]) begin
          found[view] <= 1'b1;
        end
      end
    end
  end

  for (genvar view = 0; view < 3; view++) begin : g_wall
    logic       first_clk;
    logic       last_clk;
    logic [9:0] first_stored;
    logic [9:0] last_stored;

    swi_clock_gate u_first_gate (
      .clk    (clk),
      .enable (beat_valid && (beat_row_start || (!found[view] && |hit[view]))),
      .scan_en(scan_en),
      .gclk   (first_clk)
    );

    swi_clock_gate u_last_gate (
      .clk    (clk),
      .enable (beat_valid && (beat_row_start || |hit[view])),
      .scan_en(scan_en),
      .gclk   (last_clk)
    );

    always_ff @(posedge first_clk) begin
      first_stored <= {beat_index, hit_low[view]};
    end

    always_ff @(posedge last_clk) begin
      last_stored <= {beat_index, hit_high[view]};
    end

    assign first[view] = first_stored;
    assign last[view] = last_stored;
  end

  // load arming
  // A write that arms a view in the cycle of a row end stays armed for the next row end.
  logic [2:0] armed;
  logic       row_used;

  assign row_used = row_end & row_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 3'b000;
    end else begin
      armed <= init_load | (armed & ~{3{row_used}});
    end
  end

  // filter, first cycle: measurement and difference
  logic [13:0] center [3];
  logic [11:0] radius [3];
  logic [11:0] radius_limit;
  logic        walls_lost [3];
  logic [10:0] wall_sum [3];
  logic [9:0]  wall_span [3];
  logic [12:0] span_scaled [3];
  logic [11:0] measured_radius [3];
  logic signed [14:0] center_step [3];
  logic signed [12:0] radius_step [3];

  assign radius_limit = {radius_max, 4'b0000};

  always_comb begin
    for (int view = 0; view < 3; view++) begin
      walls_lost[view] = !found[view] || (first[view] == last[view]);
      wall_sum[view] = {1'b0, first[view]} + {1'b0, last[view]};
      wall_span[view] = last[view] - first[view];
      span_scaled[view] = {wall_span[view], 3'b000};
      measured_radius[view] = (span_scaled[view] > {1'b0, radius_limit}) ? radius_limit : span_scaled[view][11:0];
      center_step[view] = 15'({1'b0, wall_sum[view], 3'b000} - {1'b0, center[view]});
      radius_step[view] = 13'({1'b0, measured_radius[view]} - {1'b0, radius[view]});
    end
  end

  logic        filter_valid;
  logic        filter_good;
  logic [2:0]  filter_load;
  logic [2:0]  filter_lost;
  logic [11:0] filter_limit;
  logic signed [14:0] filter_center_step [3];
  logic signed [12:0] filter_radius_step [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_good <= 1'b0;
      filter_load <= 3'b000;
    end else begin
      filter_valid <= row_end;
      filter_good <= row_used;
      filter_load <= armed & {3{row_used}};
    end
  end

  logic filter_clk;

  swi_clock_gate u_filter_gate (
    .clk    (clk),
    .enable (row_end),
    .scan_en(scan_en),
    .gclk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_limit <= radius_limit;
    for (int view = 0; view < 3; view++) begin
      filter_lost[view] <= walls_lost[view];
      filter_center_step[view] <= center_step[view];
      filter_radius_step[view] <= radius_step[view];
    end
  end

  // filter, second cycle: gain and update
  logic signed [14:0] center_shifted [3];
  logic signed [12:0] radius_shifted [3];
  logic [13:0] center_filtered [3];
  logic [12:0] radius_sum [3];
  logic [11:0] radius_filtered [3];

  always_comb begin
    for (int view = 0; view < 3; view++) begin
      center_shifted[view] = filter_center_step[view] >>> gain;
      radius_shifted[view] = filter_radius_step[view] >>> gain;
      center_filtered[view] = center[view] + center_shifted[view][13:0];
      radius_sum[view] = {1'b0, radius[view]} + 13'(radius_shifted[view]);
      radius_filtered[view] = (radius_sum[view] > {1'b0, filter_limit}) ? filter_limit : radius_sum[view][11:0];
    end
  end

  logic update_clk;

  // The reset holds this gate open, because a simulator that starts with the reset already low
  // sees no reset edge and resets the flops behind it only at a clock edge.
  swi_clock_gate u_update_gate (
    .clk    (clk),
    .enable (filter_good || !rst_n),
    .scan_en(scan_en),
    .gclk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      center[0] <= RESET_CENTER_0;
      center[1] <= RESET_CENTER_1;
      center[2] <= RESET_CENTER_2;
      radius[0] <= RESET_RADIUS;
      radius[1] <= RESET_RADIUS;
      radius[2] <= RESET_RADIUS;
      lost <= 3'b000;
    end else begin
      for (int view = 0; view < 3; view++) begin
        if (filter_load[view]) begin
          center[view] <= init_center[view];
          radius[view] <= init_radius[view];
        end else if (!filter_lost[view]) begin
          center[view] <= center_filtered[view];
          radius[view] <= radius_filtered[view];
        end
      end
      lost <= filter_lost;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      cnt_walls_lost <= 2'd0;
    end else begin
      update_done <= filter_valid;
      cnt_walls_lost <= filter_good ? 2'(filter_lost[0]) + 2'(filter_lost[1]) + 2'(filter_lost[2]) : 2'd0;
    end
  end

  assign center_0 = center[0];
  assign center_1 = center[1];
  assign center_2 = center[2];
  assign radius_0 = radius[0];
  assign radius_1 = radius[1];
  assign radius_2 = radius[2];

  // checks
  // the row end follows the row's last beat, so only a new row can meet it
  always_ff @(posedge clk) begin
    assert (!(row_end && beat_valid && !beat_row_start));
  end

endmodule
