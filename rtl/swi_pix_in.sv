// Pixel input. We register the sensor beats at the port, then count beats, rows and
// frames, write each row into line buffer (row index mod 2) and pass its beats to the
// tracker. A row end leaves as a one-cycle record three cycles after the row's last
// beat was on the port, and a frame cut by a start of frame leaves the same way.

module swi_pix_in (
  input  logic        clk,
  input  logic        rst_n,

  // sensor stream
  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  output logic        s_pix_tready,

  // line-buffer writes
  input  logic [1:0]  lb_busy,
  output logic [1:0]  lb_we,
  output logic [7:0]  lb_addr,
  output logic [31:0] lb_wdata,

  // beats to the tracker
  output logic        beat_valid,
  output logic [7:0]  beat_index,
  output logic [31:0] beat_data,
  output logic        beat_row_start,

  // row ends and frame cuts
  output logic        row_end,
  output logic        row_good,
  output logic [6:0]  row_index,
  output logic        row_lb,
  output logic        row_written,
  output logic        band_end,
  output logic        frame_end,
  output logic        frame_malformed,
  output logic        cut,
  output logic        good_last_beat,

  // counter pulses
  output logic [1:0]  cnt_malformed,
  output logic        cnt_discarded,
  output logic        cnt_frames
);

  localparam logic [7:0] LAST_BEAT = 8'd255;
  localparam logic [6:0] LAST_ROW = 7'd127;
  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  // port registers
  logic        port_valid;
  logic        port_ready;
  logic [31:0] port_data;
  logic        port_last;
  logic        port_user;

  // input state
  logic        frame_open;
  logic        row_active;
  logic        skipping;
  logic [7:0]  beat_count;
  logic [6:0]  row_count;
  logic        frame_bad;
  logic        writing;
  logic [3:0]  hold_count;
  logic        hold_lb;

  // decode of the registered beat
  logic        accepted;
  logic        start_frame;
  logic        cut_frame;
  logic        cut_row;
  logic        in_row_beat;
  logic [7:0]  current_beat;
  logic [6:0]  current_row;
  logic        first_beat;
  logic        buffer_free;
  logic        write_beat;
  logic        ends_row;
  logic        ends_good;
  logic        long_row;
  logic        ends_frame;
  logic        frame_bad_next;
  logic        discarded_row;
  logic [1:0]  busy;

  // stage 2: row-end record
  logic        end_valid;
  logic        end_good;
  logic [6:0]  end_row;
  logic        end_written;
  logic        end_frame_bad;
  logic        end_cut;
  logic        end_cut_row;
  logic        end_discarded;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_pix_tready <= 1'b0;
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      s_pix_tready <= 1'b1;
      port_valid <= s_pix_tvalid;
      port_ready <= s_pix_tready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_pix_tdata;
    port_last <= s_pix_tlast;
    port_user <= s_pix_tuser;
  end

  // beat decode
  assign accepted = port_valid & port_ready;
  assign start_frame = accepted & port_user;
  assign cut_frame = start_frame & frame_open;
  assign cut_row = cut_frame & row_active;
  assign in_row_beat = start_frame | (accepted & frame_open & ~skipping);
  assign current_beat = start_frame ? 8'd0 : beat_count;
  assign current_row = start_frame ? 7'd0 : row_count;
  assign first_beat = in_row_beat & (current_beat == 8'd0);

  // We hold a good row's buffer for 15 cycles after its last beat, until the remap has
  // started on it and lb_busy covers it. The tracker loop bounds that by 14 cycles.
  assign busy[0] = lb_busy[0] | ((hold_count != 4'd0) & ~hold_lb);
  assign busy[1] = lb_busy[1] | ((hold_count != 4'd0) & hold_lb);
  assign buffer_free = ~busy[current_row[0]];
  assign write_beat = first_beat ? buffer_free : writing;

  // row and frame ends
  assign ends_row = in_row_beat & (port_last | (current_beat == LAST_BEAT));
  assign ends_good = ends_row & port_last & (current_beat == LAST_BEAT);
  assign long_row = in_row_beat & ~port_last & (current_beat == LAST_BEAT);
  assign ends_frame = ends_row & (current_row == LAST_ROW);
  assign frame_bad_next = (frame_bad & ~start_frame) | (ends_row & ~ends_good);
  assign discarded_row = accepted & ~port_user & ~frame_open & ~skipping & port_last;

  // input state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      row_active <= 1'b0;
      skipping <= 1'b0;
      beat_count <= 8'd0;
      row_count <= 7'd0;
      frame_bad <= 1'b0;
      writing <= 1'b0;
    end else if (accepted) begin
      frame_open <= (frame_open | start_frame) & ~ends_frame;
      row_active <= in_row_beat ? ~ends_row : row_active;
      skipping <= long_row | (skipping & ~port_last & ~start_frame);
      beat_count <= (in_row_beat & ~ends_row) ? current_beat + 8'd1 : 8'd0;
      row_count <= ends_row ? current_row + 7'd1 : current_row;
      frame_bad <= frame_bad_next;
      writing <= write_beat;
    end
  end

  // buffer hold after a good row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
      hold_lb <= 1'b0;
    end else if (ends_good && write_beat) begin
      hold_count <= HOLD_CYCLES;
      hold_lb <= current_row[0];
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // line-buffer write and tracker beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_we <= 2'b00;
      beat_valid <= 1'b0;
      beat_row_start <= 1'b0;
    end else begin
      lb_we[0] <= in_row_beat & write_beat & ~current_row[0];
      lb_we[1] <= in_row_beat & write_beat & current_row[0];
      beat_valid <= in_row_beat;
      beat_row_start <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    lb_addr <= current_beat;
    lb_wdata <= port_data;
  end

  assign beat_index = lb_addr;
  assign beat_data = lb_wdata;

  // stage 2 record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_cut <= 1'b0;
      end_cut_row <= 1'b0;
      end_discarded <= 1'b0;
      good_last_beat <= 1'b0;
    end else begin
      end_valid <= ends_row;
      end_cut <= cut_frame;
      end_cut_row <= cut_row;
      end_discarded <= discarded_row;
      good_last_beat <= ends_good;
    end
  end

  always_ff @(posedge clk) begin
    end_good <= ends_good;
    end_row <= current_row;
    end_written <= write_beat;
    end_frame_bad <= frame_bad_next;
  end

  // Stage 3 record. A start of frame with tlast cuts the open frame and ends its own
  // one-beat row 0, so cut and row_end can meet here, the cut coming first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end <= 1'b0;
      cut <= 1'b0;
      cnt_malformed <= 2'd0;
      cnt_discarded <= 1'b0;
      cnt_frames <= 1'b0;
    end else begin
      row_end <= end_valid;
      cut <= end_cut;
      cnt_malformed <= {1'b0, end_valid & ~end_good} + {1'b0, end_cut_row};
      cnt_discarded <= end_discarded;
      cnt_frames <= end_cut | (end_valid & (end_row == LAST_ROW));
    end
  end

  always_ff @(posedge clk) begin
    row_good <= end_good;
    row_index <= end_row;
    row_lb <= end_row[0];
    row_written <= end_written;
    band_end <= end_row[3:0] == 4'd15;
    frame_end <= end_row == LAST_ROW;
    frame_malformed <= end_frame_bad;
  end

  // a row that ends with a cut is the new frame's one-beat row 0
  assert property (@(posedge clk) disable iff (!rst_n) cut && row_end |-> !row_good);

endmodule
