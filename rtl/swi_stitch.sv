// Stitcher: joins the three unwrapped views of a row into 512 bins and measures the seams between them.
// For each row we copy the ends of the three views from the row buffer into flops and then send 128 beats, reading
// two words a beat on both ports and taking the other side of each seam window from the flops. While the beats go
// out, the view heads turn through the 17 offsets, one seam at a time, to form the row's 51 SADs. Events between
// rows run the offset search, restore the default offsets at a frame end and pass frame ends and drops on.
module swi_stitch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command queue
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_is_row,
  input  logic        cmd_rb,
  input  logic [6:0]  cmd_row_index,
  input  logic        cmd_band_end,
  input  logic [3:0]  cmd_frame_ends,
  input  logic        cmd_dropped,
  input  logic        cmd_malformed,

  // row buffers
  input  logic [1:0]  rb_full,
  output logic [1:0]  rb_p0_en,
  output logic [1:0]  rb_p1_en,
  output logic [7:0]  rb_p0_addr,
  output logic [7:0]  rb_p1_addr,
  input  logic [31:0] rb_p0_rdata_0,
  input  logic [31:0] rb_p0_rdata_1,
  input  logic [31:0] rb_p1_rdata_0,
  input  logic [31:0] rb_p1_rdata_1,
  output logic [1:0]  rb_release,

  // offsets
  input  logic [4:0]  d01_default,
  input  logic [4:0]  d20_default,
  output logic [4:0]  d01,
  output logic [4:0]  d12,
  output logic [4:0]  d20,

  // beats to the row output
  input  logic        row_out_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_user,

  // items to the comparator
  input  logic        compare_ready,
  output logic        sc_valid,
  output logic        sc_event,
  output logic [31:0] sc_data,
  output logic [6:0]  sc_beat,
  output logic [6:0]  sc_row,
  output logic        sc_last,
  output logic [3:0]  sc_frame_ends,
  output logic        sc_dropped,
  output logic        sc_malformed
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_BUFFER,
    LOAD,
    WAIT_COMPARE,
    SEND,
    FINISH,
    EVENT,
    SEARCH
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [6:0]  beat;
  logic        first_row;
  logic        rows_added;

  // command in progress
  logic        row_buffer;
  logic [6:0]  row_index;
  logic        band_end;
  logic [3:0]  frame_ends;
  logic        dropped;
  logic        malformed;
  logic        forward;
  logic        event_go;
  logic        event_issue;

  // search
  logic        search_start;
  logic        frame_close;
  logic        search_done;
  logic [4:0]  best_d01;
  logic [4:0]  best_d20;

  // beat pipeline
  logic            stage_1_valid;
  logic            stage_1_event;
  logic [6:0]      stage_1_beat;
  logic [1:0]      stage_1_shift;
  logic [6:0]      stage_1_row;
  logic            stage_1_user;
  logic [5:0]      stage_1_flags;
  logic            stage_2_valid;
  logic            stage_2_event;
  logic [6:0]      stage_2_beat;
  logic [1:0]      stage_2_shift;
  logic [6:0]      stage_2_row;
  logic            stage_2_user;
  logic [5:0]      stage_2_flags;
  logic            stage_3_valid;
  logic            stage_3_event;
  logic [6:0]      stage_3_beat;
  logic [6:0]      stage_3_row;
  logic            stage_3_user;
  logic [5:0]      stage_3_flags;
  logic [3:0][7:0] stage_3_sram;
  logic [3:0][7:0] stage_3_flop;
  logic [3:0][7:0] sram_bins;
  logic [3:0][7:0] flop_bins;
  logic [3:0][7:0] blend_bins;

  // offsets as view shifts: view 1 moves by d01 and view 2 by -d20
  logic signed [4:0] shift_1;
  logic signed [4:0] shift_2;

  assign shift_1 = d01;
  assign shift_2 = -d20;

  // command handling
  assign cmd_ready = (state == IDLE) & cmd_valid;
  assign forward = (frame_ends != 4'd0) | dropped | malformed;
  assign event_go = (state == EVENT) & (~forward | compare_ready);
  assign event_issue = event_go & forward;
  assign search_start = event_go & (frame_ends == 4'd0) & band_end & rows_added;
  assign frame_close = event_go & (frame_ends != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_buffer <= 1'b0;
      row_index <= '0;
      band_end <= 1'b0;
      frame_ends <= '0;
      dropped <= 1'b0;
      malformed <= 1'b0;
    end else if (cmd_ready) begin
      row_buffer <= cmd_rb;
      row_index <= cmd_row_index;
      band_end <= cmd_band_end;
      frame_ends <= cmd_frame_ends;
      dropped <= cmd_dropped;
      malformed <= cmd_malformed;
    end
  end

  // sequence of a row and of an event
  // A row waits for its buffer, loads 18 word pairs (the last arrives in count 19) and then sends its beats
  // whenever the row output has room.
  logic load_issue;
  logic send_issue;
  logic read_issue;

  assign load_issue = (state == LOAD) & (count <= 5'd17);
  assign send_issue = (state == SEND) & row_out_ready;
  assign read_issue = load_issue | send_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      beat <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_ready) begin
            state <= cmd_is_row ? WAIT_BUFFER : EVENT;
          end
        end
        WAIT_BUFFER: begin
          count <= '0;
          if (rb_full[row_buffer]) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          count <= count + 5'd1;
          if (count == 5'd19) begin
            state <= WAIT_COMPARE;
          end
        end
        WAIT_COMPARE: begin
          beat <= '0;
          if (compare_ready) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (row_out_ready) begin
            beat <= beat + 7'd1;
            if (beat == 7'd127) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (rb_release != 2'b00) begin
            state <= IDLE;
          end
        end
        EVENT: begin
          if (event_go) begin
            state <= search_start ? SEARCH : IDLE;
          end
        end
        SEARCH: begin
          if (search_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // offsets and frame state
  // The first row after a reset or a frame end takes the defaults as they
  // stand when it is popped, so a STITCH_DEFAULT written between frames
  // applies to the next frame.
  logic sad_go;
  logic defaults_pending;
  logic defaults_load;

  assign defaults_load = defaults_pending & cmd_ready & cmd_is_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d01 <= '0;
      d12 <= '0;
      d20 <= '0;
      first_row <= 1'b1;
      defaults_pending <= 1'b1;
      rows_added <= 1'b0;
    end else begin
      if (frame_close) begin
        first_row <= 1'b1;
        defaults_pending <= 1'b1;
        rows_added <= 1'b0;
      end else if (defaults_load) begin
        d01 <= d01_default;
        d20 <= d20_default;
        d12 <= -(d01_default + d20_default);
        defaults_pending <= 1'b0;
      end else if (search_done) begin
        d01 <= best_d01;
        d20 <= best_d20;
        d12 <= -(best_d01 + best_d20);
        rows_added <= 1'b0;
      end else if (sad_go) begin
        rows_added <= 1'b1;
      end
      if (send_issue && beat == 7'd0) begin
        first_row <= 1'b0;
      end
    end
  end

  // read addresses
  // Loads take view v's words 6, 4, 2, 0 (heads, two words each) and then 46, 44 (tails). Beat k reads the two
  // words that hold its first bin j: view 2 for beats 0, 1 and 87 to 127, view 0 for 2 to 40, view 1 for 41 to 86.
  // The first word is k + 50v + floor((14 - S_v + e_v) / 4), with beats 0 and 1 taken as 128 and 129, and the
  // bin lies (14 - S_v + e_v) mod 4 bytes into it.
  logic [7:0] read_word;
  logic [1:0] read_shift;
  logic [4:0] upcoming_load;
  logic [6:0] upcoming_beat;
  logic [7:0] load_word;
  logic [7:0] beat_word;
  logic [1:0] beat_shift;

  assign upcoming_load = (state == LOAD) ? count + 5'd1 : 5'd0;
  assign upcoming_beat = (state == SEND) ? beat + 7'd1 : 7'd0;

  always_comb begin
    logic [1:0] view;
    logic [2:0] part;
    if (upcoming_load >= 5'd12) begin
      view = 2'd2;
    end else if (upcoming_load >= 5'd6) begin
      view = 2'd1;
    end else begin
      view = 2'd0;
    end
    part = 3'(upcoming_load - 5'd6 * 5'(view));
    if (part <= 3'd3) begin
      load_word = 8'd50 * 8'(view) + 8'd6 - 8'd2 * 8'(part);
    end else begin
      load_word = 8'd50 * 8'(view) + 8'd54 - 8'd2 * 8'(part);
    end
  end

  always_comb begin
    logic signed [4:0] view_1_words;
    logic signed [4:0] view_2_words;
    view_1_words = (shift_1 + 5'sd3) >>> 2;
    view_2_words = shift_2 >>> 2;
    if (upcoming_beat <= 7'd1) begin
      beat_word = 8'd146 + 8'(upcoming_beat) + 8'(view_2_words);
      beat_shift = 2'(shift_2);
    end else if (upcoming_beat <= 7'd40) begin
      beat_word = 8'd3 + 8'(upcoming_beat);
      beat_shift = 2'd2;
    end else if (upcoming_beat <= 7'd86) begin
      beat_word = 8'd10 + 8'(upcoming_beat) + 8'(view_1_words);
      beat_shift = 2'(shift_1 + 5'sd3);
    end else begin
      beat_word = 8'd18 + 8'(upcoming_beat) + 8'(view_2_words);
      beat_shift = 2'(shift_2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_shift <= '0;
    end else if ((state == WAIT_BUFFER) || (state == LOAD)) begin
      read_word <= load_word;
    end else if ((state == WAIT_COMPARE) || send_issue) begin
      read_word <= beat_word;
      read_shift <= beat_shift;
    end
  end

  assign rb_p0_addr = read_word;
  assign rb_p1_addr = read_word + 8'd1;
  assign rb_p0_en = {read_issue & row_buffer, read_issue & ~row_buffer};
  assign rb_p1_en = rb_p0_en;

  // read data of the row's buffer
  logic [31:0]     low_word;
  logic [31:0]     high_word;
  logic [7:0][7:0] load_bins;

  assign low_word = row_buffer ? rb_p0_rdata_1 : rb_p0_rdata_0;
  assign high_word = row_buffer ? rb_p1_rdata_1 : rb_p1_rdata_0;
  assign load_bins = {high_word, low_word};

  // load arrivals
  logic       load_1_valid;
  logic       load_2_valid;
  logic [4:0] load_1_count;
  logic [4:0] load_2_count;
  logic [2:0] head_load;
  logic [2:0] tail_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_1_valid <= 1'b0;
      load_2_valid <= 1'b0;
      load_1_count <= '0;
      load_2_count <= '0;
    end else begin
      load_1_valid <= load_issue;
      load_2_valid <= load_1_valid;
      load_1_count <= count;
      load_2_count <= load_1_count;
    end
  end

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      head_load[v] = load_2_valid && (load_2_count >= 5'(6 * v)) && (load_2_count < 5'(6 * v + 4));
      tail_load[v] = load_2_valid && (load_2_count >= 5'(6 * v + 4)) && (load_2_count < 5'(6 * v + 6));
    end
  end

  // SAD sequence
  // It starts once beat 1 has taken its view 0 head bins, and takes seam 1-2 first so that the view 2 window is
  // caught well before beat 84. Seam s turns the head of view s + 1 through 17 steps, one offset a step.
  logic       sad_active;
  logic [1:0] sad_phase;
  logic [4:0] sad_step;
  logic [1:0] sad_seam;
  logic [2:0] head_turn;
  logic       snapshot;

  assign sad_go = stage_2_valid & ~stage_2_event & (stage_2_beat == 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_active <= 1'b0;
      sad_phase <= '0;
      sad_step <= '0;
    end else if (sad_go) begin
      sad_active <= 1'b1;
    end else if (sad_active) begin
      if (sad_step == 5'd16) begin
        sad_step <= '0;
        if (sad_phase == 2'd2) begin
          sad_phase <= '0;
          sad_active <= 1'b0;
        end else begin
          sad_phase <= sad_phase + 2'd1;
        end
      end else begin
        sad_step <= sad_step + 5'd1;
      end
    end
  end

  always_comb begin
    case (sad_phase)
      2'd0:    sad_seam = 2'd1;
      2'd1:    sad_seam = 2'd0;
      default: sad_seam = 2'd2;
    endcase
  end

  assign head_turn[0] = sad_active & (sad_seam == 2'd2);
  assign head_turn[1] = sad_active & (sad_seam == 2'd0);
  assign head_turn[2] = sad_active & (sad_seam == 2'd1);
  assign snapshot = head_turn[2] & (sad_step == 5'd8 - d20);

  // seam flops
  // Heads hold bins 0..27 of each view and shift in eight bins per load, highest words first. A head turns one
  // place a SAD step, so after its 17 steps place q holds bin (q + 17) mod 28. Tails hold bins 176..191.
  logic [2:0][27:0][7:0] head_bins;
  logic [2:0][15:0][7:0] tail_bins;
  logic [11:0][7:0]      window_12;

  for (genvar v = 0; v < 3; v++) begin : g_view
    logic [27:0][7:0] head;
    logic [15:0][7:0] tail;
    logic             head_clk;
    logic             tail_clk;

    swi_clock_gate u_head_gate (
      .clk     (clk),
      .enable  (head_load[v] | head_turn[v]),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    swi_clock_gate u_tail_gate (
      .clk     (clk),
      .enable  (tail_load[v]),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      if (head_load[v]) begin
        head <= {head[19:0], load_bins};
      end else begin
        head <= {head[0], head[27:1]};
      end
    end

    always_ff @(posedge tail_clk) begin
      tail <= {tail[7:0], load_bins};
    end

    assign head_bins[v] = head;
    assign tail_bins[v] = tail;
  end

  // view 2 window of the 1-2 seam, caught from the turning head at the step of offset -d20
  logic window_clk;

  swi_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (snapshot),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_12 <= head_bins[2][11:0];
  end

  // seam differences
  // Seam s compares view s at its nominal place (tail bins 179.., or 178.. for view 2) with places 0..11 of the
  // next view's head, which hold bins 8 + d .. 19 + d at step d + 8.
  logic [11:0][7:0] seam_a;
  logic [11:0][7:0] seam_b;
  logic [5:0][8:0]  pair_next;
  logic [5:0][8:0]  pair_sums;
  logic [11:0]      seam_sum;
  logic             pairs_valid;
  logic             sum_valid;
  logic [1:0]       pairs_seam;
  logic [1:0]       sum_seam;

  always_comb begin
    case (sad_seam)
      2'd0: begin
        seam_a = tail_bins[0][14:3];
        seam_b = head_bins[1][11:0];
      end
      2'd1: begin
        seam_a = tail_bins[1][14:3];
        seam_b = head_bins[2][11:0];
      end
      default: begin
        seam_a = tail_bins[2][13:2];
        seam_b = head_bins[0][11:0];
      end
    endcase
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      logic [8:0] diff_0;
      logic [8:0] diff_1;
      logic [7:0] distance_0;
      logic [7:0] distance_1;
      diff_0 = {1'b0, seam_a[2 * m]} - {1'b0, seam_b[2 * m]};
      diff_1 = {1'b0, seam_a[2 * m + 1]} - {1'b0, seam_b[2 * m + 1]};
      distance_0 = diff_0[8] ? 8'(-diff_0) : diff_0[7:0];
      distance_1 = diff_1[8] ? 8'(-diff_1) : diff_1[7:0];
      pair_next[m] = 9'(distance_0) + 9'(distance_1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_valid <= 1'b0;
      sum_valid <= 1'b0;
      pairs_seam <= '0;
      sum_seam <= '0;
    end else begin
      pairs_valid <= sad_active;
      sum_valid <= pairs_valid;
      pairs_seam <= sad_seam;
      sum_seam <= pairs_seam;
    end
  end

  // The search reads the seam sum only in a valid cycle, so each stage loads only for one.
  logic pairs_clk;
  logic sum_clk;

  swi_clock_gate u_pairs_gate (
    .clk     (clk),
    .enable  (sad_active),
    .scan_en (scan_en),
    .gclk    (pairs_clk)
  );

  swi_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (pairs_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge pairs_clk) begin
    pair_sums <= pair_next;
  end

  always_ff @(posedge sum_clk) begin
    seam_sum <= 12'(pair_sums[0]) + 12'(pair_sums[1]) + 12'(pair_sums[2])
              + 12'(pair_sums[3]) + 12'(pair_sums[4]) + 12'(pair_sums[5]);
  end

  swi_stitch_search u_search (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sad_valid (sum_valid),
    .sad_seam  (sum_seam),
    .sad       (seam_sum),
    .clear     (frame_close),
    .start     (search_start),
    .done      (search_done),
    .best_d01  (best_d01),
    .best_d20  (best_d20)
  );

  // beat pipeline
  // Stages 1 and 2 wait for the row buffer, stage 2 also picks the four flop bins of the beat, stage 3 blends, and
  // the output flops show the beat four cycles after its read. Events ride along so that they keep their order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1_valid <= 1'b0;
      stage_1_event <= 1'b0;
      stage_1_beat <= '0;
      stage_1_shift <= '0;
      stage_1_row <= '0;
      stage_1_user <= 1'b0;
      stage_1_flags <= '0;
      stage_2_valid <= 1'b0;
      stage_2_event <= 1'b0;
      stage_2_beat <= '0;
      stage_2_shift <= '0;
      stage_2_row <= '0;
      stage_2_user <= 1'b0;
      stage_2_flags <= '0;
      stage_3_valid <= 1'b0;
      stage_3_event <= 1'b0;
      stage_3_beat <= '0;
      stage_3_row <= '0;
      stage_3_user <= 1'b0;
      stage_3_flags <= '0;
    end else begin
      stage_1_valid <= send_issue | event_issue;
      stage_1_event <= event_issue;
      stage_1_beat <= beat;
      stage_1_shift <= read_shift;
      stage_1_row <= row_index;
      stage_1_user <= first_row & (beat == 7'd0);
      stage_1_flags <= {frame_ends, dropped, malformed};

      stage_2_valid <= stage_1_valid;
      stage_2_event <= stage_1_event;
      stage_2_beat <= stage_1_beat;
      stage_2_shift <= stage_1_shift;
      stage_2_row <= stage_1_row;
      stage_2_user <= stage_1_user;
      stage_2_flags <= stage_1_flags;

      stage_3_valid <= stage_2_valid;
      stage_3_event <= stage_2_event;
      stage_3_beat <= stage_2_beat;
      stage_3_row <= stage_2_row;
      stage_3_user <= stage_2_user;
      stage_3_flags <= stage_2_flags;
    end
  end

  always_ff @(posedge clk) begin
    stage_3_sram <= sram_bins;
    stage_3_flop <= flop_bins;
  end

  // four bins from the word pair, starting at the beat's first bin
  assign sram_bins = 32'({high_word, low_word} >> (6'd8 * 6'(stage_2_shift)));

  // flop side of the seam windows
  // Beats 0 and 1 come before the SADs and find view 0's head in load order; by beat 126 it has turned 17 places,
  // so bin n lies at place (n + 11) mod 28. View 0's tail holds bin n at place n - 176.
  always_comb begin
    flop_bins = '0;
    for (int i = 0; i < 4; i++) begin
      case (stage_2_beat)
        7'd0:   flop_bins[i] = head_bins[0][14 + i];
        7'd1:   flop_bins[i] = head_bins[0][18 + i];
        7'd41:  flop_bins[i] = tail_bins[0][2 + i];
        7'd42:  flop_bins[i] = tail_bins[0][6 + i];
        7'd43:  flop_bins[i] = tail_bins[0][10 + i];
        7'd44:  flop_bins[i] = tail_bins[0][14];
        7'd84:  flop_bins[i] = window_12[i];
        7'd85:  flop_bins[i] = window_12[4 + i];
        7'd86:  flop_bins[i] = window_12[8 + i];
        7'd126: flop_bins[i] = head_bins[0][(6 + i + 11) % 28];
        7'd127: flop_bins[i] = head_bins[0][(10 + i + 11) % 28];
        default: flop_bins[i] = '0;
      endcase
    end
  end

  // blending
  // Each lane gets {first view from the flops, weight}; weight 0 passes the first view through.
  function automatic logic [3:0] seam_weight(input int place);
    seam_weight = 4'(place + 1 + place / 3);
  endfunction

  function automatic logic [4:0] lane_mode(input logic [6:0] beat_index, input int lane);
    case (beat_index)
      7'd0:   lane_mode = {1'b0, seam_weight(6 + lane)};
      7'd1:   lane_mode = (lane < 2) ? {1'b0, seam_weight(10 + lane)} : 5'b10000;
      7'd41:  lane_mode = (lane == 0) ? 5'b10000 : {1'b1, seam_weight(lane - 1)};
      7'd42:  lane_mode = {1'b1, seam_weight(3 + lane)};
      7'd43:  lane_mode = {1'b1, seam_weight(7 + lane)};
      7'd44:  lane_mode = (lane == 0) ? {1'b1, seam_weight(11)} : 5'b00000;
      7'd84:  lane_mode = {1'b0, seam_weight(lane)};
      7'd85:  lane_mode = {1'b0, seam_weight(4 + lane)};
      7'd86:  lane_mode = {1'b0, seam_weight(8 + lane)};
      7'd126: lane_mode = (lane < 2) ? 5'b00000 : {1'b0, seam_weight(lane - 2)};
      7'd127: lane_mode = {1'b0, seam_weight(2 + lane)};
      default: lane_mode = 5'b00000;
    endcase
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [4:0]  mode;
    logic [7:0]  first_bin;
    logic [7:0]  second_bin;
    logic [11:0] mix;

    assign mode = lane_mode(stage_3_beat, lane);
    assign first_bin = mode[4] ? stage_3_flop[lane] : stage_3_sram[lane];
    assign second_bin = mode[4] ? stage_3_sram[lane] : stage_3_flop[lane];
    assign mix = 12'(first_bin) * (12'd16 - 12'(mode[3:0])) + 12'(second_bin) * 12'(mode[3:0]) + 12'd8;
    assign blend_bins[lane] = 8'(mix >> 4);
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_user <= 1'b0;
      sc_valid <= 1'b0;
      sc_event <= 1'b0;
      sc_beat <= '0;
      sc_row <= '0;
      sc_frame_ends <= '0;
      sc_dropped <= 1'b0;
      sc_malformed <= 1'b0;
      rb_release <= '0;
    end else begin
      out_valid <= stage_3_valid & ~stage_3_event;
      out_last <= stage_3_valid & ~stage_3_event & (stage_3_beat == 7'd127);
      out_user <= stage_3_valid & ~stage_3_event & stage_3_user;
      sc_valid <= stage_3_valid;
      sc_event <= stage_3_event;
      sc_beat <= stage_3_beat;
      sc_row <= stage_3_row;
      sc_frame_ends <= stage_3_flags[5:2];
      sc_dropped <= stage_3_flags[1];
      sc_malformed <= stage_3_flags[0];
      rb_release[0] <= stage_1_valid & ~stage_1_event & (stage_1_beat == 7'd127) & ~row_buffer;
      rb_release[1] <= stage_1_valid & ~stage_1_event & (stage_1_beat == 7'd127) & row_buffer;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= blend_bins;
  end

  assign sc_data = out_data;
  assign sc_last = out_last;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n)
    (state inside {LOAD, WAIT_COMPARE, SEND}) |-> rb_full[row_buffer])
    else $error("row buffer released while the stitcher reads it");

  assert property (@(posedge clk) disable iff (!rst_n) (state == LOAD) |-> !sad_active)
    else $error("seam flops loaded during the SADs");

  assert property (@(posedge clk) disable iff (!rst_n)
    stage_2_valid && !stage_2_event && stage_2_beat == 7'd84 |-> !(sad_active && sad_phase == 2'd0))
    else $error("view 2 window not ready for beat 84");

  assert property (@(posedge clk) disable iff (!rst_n) stage_2_valid && !stage_2_event && stage_2_beat == 7'd126 |-> !sad_active)
    else $error("view 0 head still turning at beat 126");

  assert property (@(posedge clk) disable iff (!rst_n)
    defaults_load |-> ($signed(d01_default) <= 5'sd8) && ($signed(d01_default) >= -5'sd8))
    else $error("d01 default outside -8..8");

  assert property (@(posedge clk) disable iff (!rst_n)
    defaults_load |-> ($signed(d20_default) <= 5'sd8) && ($signed(d20_default) >= -5'sd8))
    else $error("d20 default outside -8..8");

endmodule
