// Row scheduling. At each row end we decide, in row order, whether a good row is
// remapped into the next row buffer or dropped, and queue for the stitcher the row and
// then its band and frame-end events, merged into a queued event where that is allowed.
// The remap starts once the tracker has finished this row's update, and the row buffers
// stay reserved from the remap until the stitcher releases them.

module swi_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // row ends from the pixel input
  input  logic       row_end,
  input  logic       row_good,
  input  logic [6:0] row_index,
  input  logic       row_lb,
  input  logic       row_written,
  input  logic       band_end,
  input  logic       frame_end,
  input  logic       frame_malformed,
  input  logic       cut,
  input  logic       good_last_beat,

  // tracker
  input  logic       update_done,

  // remap
  input  logic       remap_busy,
  input  logic       remap_done,
  input  logic       first_read,
  output logic       remap_start,
  output logic       remap_lb,
  output logic       remap_rb,

  // row buffers
  input  logic [1:0] rb_release,
  output logic [1:0] rb_full,

  // commands to the stitcher
  output logic       cmd_valid,
  input  logic       cmd_ready,
  output logic       cmd_is_row,
  output logic       cmd_rb,
  output logic [6:0] cmd_row_index,
  output logic       cmd_band_end,
  output logic [3:0] cmd_frame_ends,
  output logic       cmd_dropped,
  output logic       cmd_malformed,

  output logic       cnt_dropped
);

  localparam int DEPTH = 8;
  localparam int LOOP_LIMIT = 14;

  typedef struct packed {
    logic       is_row;
    logic       rb;
    logic [6:0] row_index;
    logic       band_end;
    logic [3:0] frame_ends;
    logic       dropped;
    logic       malformed;
  } command_t;

  command_t   entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [2:0] tail_pointer;
  command_t   head;

  // scheduling state
  logic       next_rb;
  logic [1:0] rb_reserved;
  logic       start_pending;
  logic [2:0] start_wait;
  logic [2:0] updates_owed;
  logic       frame_dropped;
  logic       active_rb;

  // row decision
  logic       remap_idle;
  logic       take_row;
  logic       drop_row;

  // event of this cycle
  logic [1:0] event_frame_ends;
  logic       event_band_end;
  logic       event_dropped;
  logic       event_malformed;
  logic       event_valid;
  command_t   row_entry;
  command_t   event_entry;

  // merge into the queued tail event
  logic       pop;
  logic       merge;
  logic [4:0] merged_sum;
  logic [3:0] merged_frame_ends;
  command_t   merged_entry;
  logic [1:0] pushes;

  // loop check
  logic [4:0] loop_cycles;

  // row decision
  assign remap_idle = ~remap_busy & ~start_pending;
  assign take_row = row_end & row_good & row_written & remap_idle & ~rb_reserved[next_rb];
  assign drop_row = row_end & row_good & ~take_row;

  // A cut ends the open frame ahead of a row that ends in the same cycle. Dropped rows
  // are reported with the end of their own frame only, so merging never moves them.
  assign event_frame_ends = {1'b0, cut} + {1'b0, row_end & frame_end};
  assign event_band_end = row_end & band_end & (event_frame_ends == 2'd0);
  assign event_dropped = (event_frame_ends != 2'd0) & (frame_dropped | drop_row);
  assign event_malformed = cut | (row_end & frame_end & frame_malformed);
  assign event_valid = (event_frame_ends != 2'd0) | event_band_end;

  assign row_entry = '{is_row: 1'b1, rb: next_rb, row_index: row_index, band_end: 1'b0,
                       frame_ends: 4'd0, dropped: 1'b0, malformed: 1'b0};
  assign event_entry = '{is_row: 1'b0, rb: 1'b0, row_index: 7'd0, band_end: event_band_end,
                         frame_ends: {2'd0, event_frame_ends}, dropped: event_dropped,
                         malformed: event_malformed};

  // The head entry may be in the stitcher's hands, so we merge only into a tail behind it.
  assign pop = cmd_valid & cmd_ready;
  assign tail_pointer = write_pointer - 3'd1;
  assign merge = event_valid & ~take_row & (count >= 4'd2) & ~entry[tail_pointer].is_row;
  assign merged_sum = {1'b0, entry[tail_pointer].frame_ends} + {3'd0, event_frame_ends};
  assign merged_frame_ends = merged_sum[4] ? 4'd15 : merged_sum[3:0];
  assign merged_entry = '{is_row: 1'b0, rb: 1'b0, row_index: 7'd0,
                          band_end: (merged_sum == 5'd0) & (entry[tail_pointer].band_end | event_band_end),
                          frame_ends: merged_frame_ends,
                          dropped: entry[tail_pointer].dropped | event_dropped,
                          malformed: entry[tail_pointer].malformed | event_malformed};
  assign pushes = {1'b0, take_row} + {1'b0, event_valid & ~merge};

  // command queue
  // A row and its event go into two entries at once. Otherwise an event either merges into
  // the tail or takes the entry at the write pointer.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic at_write;
    logic row_write;
    logic event_write;
    logic     merge_write;
    logic     entry_clk;
    command_t stored;

    assign at_write = write_pointer == 3'(e);
    assign row_write = take_row && at_write;
    assign event_write = event_valid && ((take_row && write_pointer + 3'd1 == 3'(e)) || (!take_row && !merge && at_write));
    assign merge_write = merge && tail_pointer == 3'(e);

    swi_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (row_write || event_write || merge_write),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (row_write) begin
        stored <= row_entry;
      end else if (merge_write) begin
        stored <= merged_entry;
      end else begin
        stored <= event_entry;
      end
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, pushes};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count + {2'd0, pushes} - {3'd0, pop};
    end
  end

  assign cmd_valid = count != 4'd0;
  assign head = entry[read_pointer];
  assign cmd_is_row = head.is_row;
  assign cmd_rb = head.rb;
  assign cmd_row_index = head.row_index;
  assign cmd_band_end = head.band_end;
  assign cmd_frame_ends = head.frame_ends;
  assign cmd_dropped = head.dropped;
  assign cmd_malformed = head.malformed;

  // frame flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
    end else if (event_frame_ends != 2'd0) begin
      frame_dropped <= 1'b0;
    end else if (drop_row) begin
      frame_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_dropped <= 1'b0;
    end else begin
      cnt_dropped <= drop_row;
    end
  end

  // Tracker updates arrive in row order, one for every row end. We count those still
  // owed so that the remap starts on the update of its own row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updates_owed <= 3'd0;
    end else begin
      updates_owed <= updates_owed + {2'd0, row_end} - {2'd0, update_done};
    end
  end

  // remap start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_wait <= 3'd0;
      remap_lb <= 1'b0;
      remap_rb <= 1'b0;
      next_rb <= 1'b0;
    end else if (take_row) begin
      start_pending <= 1'b1;
      start_wait <= updates_owed + 3'd1 - {2'd0, update_done};
      remap_lb <= row_lb;
      remap_rb <= next_rb;
      next_rb <= ~next_rb;
    end else if (start_pending && update_done) begin
      start_pending <= start_wait != 3'd1;
      start_wait <= start_wait - 3'd1;
    end
  end

  assign remap_start = start_pending & update_done & (start_wait == 3'd1);

  // row buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_rb <= 1'b0;
    end else if (remap_start) begin
      active_rb <= remap_rb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_reserved <= 2'b00;
      rb_full <= 2'b00;
    end else begin
      for (int i = 0; i < 2; i++) begin
        rb_reserved[i] <= (rb_reserved[i] | (take_row & (next_rb == 1'(i)))) & ~rb_release[i];
        rb_full[i] <= (rb_full[i] | (remap_done & (active_rb == 1'(i)))) & ~rb_release[i];
      end
    end
  end

  // Cycles since the last beat of the latest good row was on the s_pix port: it sat in
  // the port register one cycle later and reaches us as good_last_beat one more cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycles <= 5'd31;
    end else if (good_last_beat) begin
      loop_cycles <= 5'd3;
    end else if (loop_cycles != 5'd31) begin
      loop_cycles <= loop_cycles + 5'd1;
    end
  end

  // tracker loop: first remap read at most 14 cycles after the row's last beat
  assert property (@(posedge clk) disable iff (!rst_n) first_read |-> loop_cycles <= 5'(LOOP_LIMIT))
    else $error("first remap read %0d cycles after the row's last beat", $sampled(loop_cycles));

  // queue bounds: two rows at most, each followed by one event, and the head
  assert property (@(posedge clk) disable iff (!rst_n) pushes != 2'd0 |-> count + {2'd0, pushes} <= 4'(DEPTH) + {3'd0, pop})
    else $error("command queue overflow");

  // updates come only for rows already ended
  assert property (@(posedge clk) disable iff (!rst_n) update_done |-> updates_owed != 3'd0);

  // a row is released only after it was remapped
  assert property (@(posedge clk) disable iff (!rst_n) rb_release[0] |-> rb_full[0]);
  assert property (@(posedge clk) disable iff (!rst_n) rb_release[1] |-> rb_full[1]);

endmodule
