// Seam accumulators and the joint offset search of the stitcher.
// Each seam keeps its 17 band sums in a ring that turns one place for every SAD added at its head, so a row's 17
// SADs of a seam leave every sum back at its home place. A clear only marks the rings fresh, and the next row then
// adds its SADs to zero. The search walks d01 from +8 down to -8 and tries the 17 values of d20 in three groups of
// six lanes; the d12 ring turns once per d01, so every lane reads fixed taps. Each candidate gets a unique key
// (total, |d01| + |d12| + |d20|, d01, d20), so the least key is the same in any order of the search.
module swi_stitch_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sad_valid,
  input  logic [1:0]  sad_seam,
  input  logic [11:0] sad,
  input  logic        clear,
  input  logic        start,
  output logic        done,
  output logic [4:0]  best_d01,
  output logic [4:0]  best_d20
);

  // keys: invalid, total, offset magnitude, d20 + 8; the best key also holds d01 + 8 above d20
  localparam int LaneKey = 29;
  localparam int FullKey = 34;

  logic [16:0][15:0] acc_01;
  logic [16:0][15:0] acc_12;
  logic [16:0][15:0] acc_20;
  logic              fresh;
  logic [5:0]        row_steps;

  logic              running;
  logic [4:0]        x_step;
  logic [1:0]        group;
  logic              turn;
  logic              last_lanes;
  logic [15:0]       acc_01_x;

  function automatic logic [LaneKey-1:0] pick(input logic [LaneKey-1:0] first, input logic [LaneKey-1:0] second);
    pick = (second < first) ? second : first;
  endfunction

  function automatic logic [4:0] magnitude(input logic signed [5:0] value);
    magnitude = (value < 0) ? 5'(-value) : 5'(value);
  endfunction

  // accumulation
  // A row adds 51 SADs, a seam at a time; the first row after a clear adds them to zero.
  logic [15:0] head_value;
  logic [15:0] head_sum;

  always_comb begin
    case (sad_seam)
      2'd0:    head_value = acc_01[0];
      2'd1:    head_value = acc_12[0];
      default: head_value = acc_20[0];
    endcase
  end

  assign head_sum = (fresh ? 16'd0 : head_value) + 16'(sad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      row_steps <= '0;
    end else begin
      if (sad_valid) begin
        row_steps <= (row_steps == 6'd50) ? 6'd0 : row_steps + 6'd1;
      end
      if (clear | done) begin
        fresh <= 1'b1;
      end else if (sad_valid && row_steps == 6'd50) begin
        fresh <= 1'b0;
      end
    end
  end

  // accumulator rings, each on its own clock gate
  logic enable_01;
  logic enable_12;
  logic enable_20;
  logic clock_01;
  logic clock_12;
  logic clock_20;

  assign enable_01 = sad_valid & (sad_seam == 2'd0);
  assign enable_12 = (sad_valid & (sad_seam == 2'd1)) | turn;
  assign enable_20 = sad_valid & (sad_seam == 2'd2);

  swi_clock_gate u_gate_01 (
    .clk     (clk),
    .enable  (enable_01),
    .scan_en (scan_en),
    .gclk    (clock_01)
  );

  swi_clock_gate u_gate_12 (
    .clk     (clk),
    .enable  (enable_12),
    .scan_en (scan_en),
    .gclk    (clock_12)
  );

  swi_clock_gate u_gate_20 (
    .clk     (clk),
    .enable  (enable_20),
    .scan_en (scan_en),
    .gclk    (clock_20)
  );

  always_ff @(posedge clock_01) begin
    acc_01 <= {head_sum, acc_01[16:1]};
  end

  always_ff @(posedge clock_12) begin
    acc_12 <= {sad_valid ? head_sum : acc_12[0], acc_12[16:1]};
  end

  always_ff @(posedge clock_20) begin
    acc_20 <= {head_sum, acc_20[16:1]};
  end

  // search sequence
  // Lane cycle (x_step, group) tries d01 = 8 - x_step against d20 = 6 * group + lane - 8. The d12 ring turns and
  // the next d01 sum is fetched after the third group.
  assign turn = running & (group == 2'd2);
  assign last_lanes = (x_step == 5'd16) & (group == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      x_step <= '0;
      group <= '0;
    end else if (start) begin
      running <= 1'b1;
      x_step <= '0;
      group <= '0;
    end else if (running) begin
      if (group == 2'd2) begin
        group <= '0;
        x_step <= x_step + 5'd1;
        running <= ~last_lanes;
      end else begin
        group <= group + 2'd1;
      end
    end
  end

  logic [15:0] acc_01_next;

  always_comb begin
    acc_01_next = acc_01[16];
    for (int q = 0; q < 16; q++) begin
      if (x_step == 5'(15 - q)) begin
        acc_01_next = acc_01[q];
      end
    end
  end

  logic fetch_clk;

  swi_clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (start || turn),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (start) begin
      acc_01_x <= acc_01[16];
    end else begin
      acc_01_x <= acc_01_next;
    end
  end

  // lanes
  // After k turns place q of the d12 ring holds d12 + 8 = (q + k) mod 17, so d20 + 8 = y reads place (25 - y) mod 17.
  logic [5:0][LaneKey-1:0] lane_key;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      logic [4:0]        y;
      logic [15:0]       acc_20_y;
      logic [15:0]       acc_12_y;
      logic [17:0]       total;
      logic signed [5:0] pair_sum;
      logic              valid;
      logic [4:0]        spread;
      case (group)
        2'd0: begin
          y = 5'(lane);
          acc_20_y = acc_20[lane];
          acc_12_y = acc_12[(25 - lane) % 17];
        end
        2'd1: begin
          y = 5'(6 + lane);
          acc_20_y = acc_20[6 + lane];
          acc_12_y = acc_12[(19 - lane) % 17];
        end
        default: begin
          y = 5'(12 + lane);
          acc_20_y = acc_20[(12 + lane) % 17];
          acc_12_y = acc_12[(13 - lane + 17) % 17];
        end
      endcase
      total = 18'(acc_01_x) + 18'(acc_20_y) + 18'(acc_12_y);
      pair_sum = 6'(y) - 6'(x_step);
      valid = (y <= 5'd16) && (pair_sum >= -6'sd8) && (pair_sum <= 6'sd8);
      spread = magnitude(6'sd8 - 6'(x_step)) + magnitude(6'(y) - 6'sd8) + magnitude(pair_sum);
      lane_key[lane] = {~valid, total, spread, y};
    end
  end

  // least key: three of six in the lane cycle, one of three in the next, then against the best
  logic [2:0][LaneKey-1:0] level_1;
  logic [LaneKey-1:0]      level_2;
  logic                    level_1_valid;
  logic                    level_2_valid;
  logic                    level_1_last;
  logic                    level_2_last;
  logic [4:0]              level_1_x;
  logic [4:0]              level_2_x;
  logic [FullKey-1:0]      candidate;
  logic [FullKey-1:0]      best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_1_valid <= 1'b0;
      level_2_valid <= 1'b0;
      level_1_last <= 1'b0;
      level_2_last <= 1'b0;
      done <= 1'b0;
    end else begin
      level_1_valid <= running;
      level_2_valid <= level_1_valid;
      level_1_last <= running & last_lanes;
      level_2_last <= level_1_last;
      done <= level_2_last;
    end
  end

  // Each level loads only behind a valid cycle, because the best key takes a candidate only then.
  logic level_1_clk;
  logic level_2_clk;

  swi_clock_gate u_level_1_gate (
    .clk     (clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (level_1_clk)
  );

  swi_clock_gate u_level_2_gate (
    .clk     (clk),
    .enable  (level_1_valid),
    .scan_en (scan_en),
    .gclk    (level_2_clk)
  );

  always_ff @(posedge level_1_clk) begin
    level_1[0] <= pick(lane_key[0], lane_key[1]);
    level_1[1] <= pick(lane_key[2], lane_key[3]);
    level_1[2] <= pick(lane_key[4], lane_key[5]);
    level_1_x <= 5'd16 - x_step;
  end

  always_ff @(posedge level_2_clk) begin
    level_2 <= pick(pick(level_1[0], level_1[1]), level_1[2]);
    level_2_x <= level_1_x;
  end

  assign candidate = {level_2[LaneKey-1:5], level_2_x, level_2[4:0]};

  logic best_clk;

  swi_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (start || (level_2_valid && candidate < best)),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (start) begin
      best <= '1;
    end else begin
      best <= candidate;
    end
  end

  assign best_d01 = best[9:5] - 5'd8;
  assign best_d20 = best[4:0] - 5'd8;

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) sad_valid |-> !running)
    else $error("seam sums added during a search");

  assert property (@(posedge clk) disable iff (!rst_n) start |-> !running && !fresh && row_steps == 6'd0)
    else $error("search started while busy, on cleared sums or within a row");

  assert property (@(posedge clk) disable iff (!rst_n) sad_valid |-> 17'(fresh ? 16'd0 : head_value) + 17'(sad) <= 17'hffff)
    else $error("band sum overflows");

  assert property (@(posedge clk) disable iff (!rst_n) done |-> !best[FullKey-1])
    else $error("search found no valid offsets");

endmodule
