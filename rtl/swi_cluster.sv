// Defect clusterer. The fail bits of a row are shifted into one of two 512-bit bitmaps while the
// other one is scanned four bins and one run a cycle, and each run is matched against the spans the
// 16 open clusters had in the last row processed. After a row we close the clusters that no run
// joined, and at a frame end all of them before the frame's summary. Events that come while rows
// wait are merged and kept in front of the next row, so rows and events keep their order.

module swi_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cc_valid,
  input  logic        cc_event,
  input  logic [3:0]  cc_fail,
  input  logic [6:0]  cc_beat,
  input  logic [6:0]  cc_row,
  input  logic        cc_last,
  input  logic [3:0]  cc_frame_ends,
  input  logic        cc_dropped,
  input  logic        cc_malformed,
  output logic        cluster_ready,

  output logic        rec_valid,
  output logic        rec_summary,
  output logic [31:0] rec_data,
  output logic        cnt_lost
);

  localparam int CLUSTERS = 16;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL
  } buffer_state_t;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SCAN,
    PHASE_SCAN_END,
    PHASE_MATCH_END,
    PHASE_ROW_CLOSE,
    PHASE_FRAME_CLOSE
  } phase_t;

  typedef struct packed {
    logic [3:0] frame_ends;
    logic       dropped;
    logic       malformed;
  } event_t;

  function automatic logic [CLUSTERS-1:0] lowest_one(input logic [CLUSTERS-1:0] bits);
    logic below;
    below = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      lowest_one[c] = bits[c] && !below;
      below = below || bits[c];
    end
  endfunction

  // input items
  logic   row_beat;
  logic   row_start;
  logic   row_end;
  logic   event_in;
  event_t incoming;

  assign row_beat = cc_valid && !cc_event;
  assign row_start = row_beat && cc_beat == 7'd0;
  assign row_end = row_beat && cc_last;
  assign event_in = cc_valid && cc_event;
  assign incoming = {cc_frame_ends, cc_dropped, cc_malformed};

  // row bitmaps
  buffer_state_t buffer_state [2];
  logic [6:0]    buffer_row   [2];
  logic [4:0]    window       [2];
  logic          write_buffer;
  logic          read_buffer;
  logic [1:0]    bitmap_shift;
  logic          group_done;

  for (genvar b = 0; b < 2; b++) begin : g_bitmap
    logic bitmap_clk;

    // Both filling and scanning move the bitmap down by one group, so each bitmap is a
    // plain shift register on a gated clock and needs no address decoding.
    assign bitmap_shift[b] = (row_beat && write_buffer == 1'(b))
                          || (group_done && read_buffer == 1'(b));

    swi_clock_gate u_gate (
      .clk    (clk),
      .enable (bitmap_shift[b]),
      .scan_en(scan_en),
      .gclk   (bitmap_clk)
    );

    logic [511:0] fail_bits;

    always_ff @(posedge bitmap_clk) begin
      fail_bits <= {cc_fail, fail_bits[511:4]};
    end

    assign window[b] = fail_bits[4:0];
  end

  // events in order
  event_t     pending;
  logic       pending_valid;
  event_t     before_row       [2];
  logic       before_row_valid [2];
  logic       rows_waiting;
  logic       take_before_row;
  logic       take_pending;
  logic       start_row;
  event_t     taken;
  event_t     merged;
  logic [4:0] merged_frame_ends;

  phase_t phase;

  assign rows_waiting = buffer_state[read_buffer] != BUFFER_FREE;
  assign take_before_row = phase == PHASE_IDLE && rows_waiting && before_row_valid[read_buffer];
  assign start_row = phase == PHASE_IDLE && rows_waiting && !before_row_valid[read_buffer]
                  && buffer_state[read_buffer] == BUFFER_FULL;
  assign take_pending = phase == PHASE_IDLE && !rows_waiting && pending_valid && !row_start;
  assign taken = take_before_row ? before_row[read_buffer] : pending;

  // Events with no row between them merge, frame ends saturating at 15.
  assign merged_frame_ends = {1'b0, pending.frame_ends} + {1'b0, incoming.frame_ends};
  assign merged = {merged_frame_ends[4] ? 4'hf : merged_frame_ends[3:0],
                   pending.dropped | incoming.dropped,
                   pending.malformed | incoming.malformed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending <= '0;
      before_row_valid[0] <= 1'b0;
      before_row_valid[1] <= 1'b0;
    end else begin
      if (row_start) begin
        before_row_valid[write_buffer] <= pending_valid;
        pending_valid <= 1'b0;
      end else if (event_in) begin
        pending_valid <= 1'b1;
        pending <= pending_valid && !take_pending ? merged : incoming;
      end else if (take_pending) begin
        pending_valid <= 1'b0;
      end
      if (take_before_row) begin
        before_row_valid[read_buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      before_row[write_buffer] <= pending;
    end
  end

  // bitmap states
  logic                row_finished;
  logic [CLUSTERS-1:0] close_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (row_start) begin
        buffer_state[write_buffer] <= BUFFER_FILLING;
      end
      if (row_end) begin
        buffer_state[write_buffer] <= BUFFER_FULL;
        write_buffer <= !write_buffer;
      end
      if (row_finished) begin
        buffer_state[read_buffer] <= BUFFER_FREE;
        read_buffer <= !read_buffer;
      end
      assert (!row_start || buffer_state[write_buffer] == BUFFER_FREE);
      assert (!row_beat || row_start || buffer_state[write_buffer] == BUFFER_FILLING);
      assert (cluster_ready == (buffer_state[write_buffer] == BUFFER_FREE));
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      buffer_row[write_buffer] <= cc_row;
    end
  end

  // ready for a row or an event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_ready <= 1'b1;
    end else if (row_end) begin
      cluster_ready <= buffer_state[!write_buffer] == BUFFER_FREE
                    || (row_finished && read_buffer == !write_buffer);
    end else if (row_start) begin
      cluster_ready <= 1'b0;
    end else if (row_finished && read_buffer == write_buffer) begin
      cluster_ready <= 1'b1;
    end
  end

  // run extraction
  logic [6:0] group;
  logic       second_pass;
  logic       carry_bit;
  logic [8:0] carry_start;
  logic [6:0] scan_row;
  logic [4:0] scan_window;
  logic [3:0] bits;
  logic       next_bit;
  logic [3:0] starts;
  logic [3:0] ends;
  logic       two_ends;
  logic [1:0] low_start;
  logic [1:0] high_start;
  logic [1:0] low_end;
  logic [1:0] high_end;
  logic       run_found;
  logic [8:0] found_first;
  logic [8:0] found_last;

  assign scan_window = window[read_buffer];
  assign bits = scan_window[3:0];
  assign next_bit = scan_window[4] && group != 7'd127;

  assign starts = bits & ~{bits[2:0], carry_bit};
  assign ends = bits & ~{next_bit, bits[3:1]};
  assign two_ends = (ends[0] && ends[2]) || (ends[0] && ends[3]) || (ends[1] && ends[3]);

  always_comb begin
    low_start = 2'd0;
    high_start = 2'd0;
    low_end = 2'd0;
    high_end = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (starts[i]) begin
        low_start = 2'(i);
      end
      if (ends[i]) begin
        low_end = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (starts[i]) begin
        high_start = 2'(i);
      end
      if (ends[i]) begin
        high_end = 2'(i);
      end
    end
  end

  // A group holds at most two run ends, the second one takes a second cycle.
  always_comb begin
    if (second_pass) begin
      run_found = 1'b1;
      found_first = {group, high_start};
      found_last = {group, high_end};
    end else begin
      run_found = ends != 4'd0;
      found_last = {group, low_end};
      if (starts != 4'd0 && low_start <= low_end) begin
        found_first = {group, low_start};
      end else begin
        found_first = carry_start;
      end
    end
  end

  assign group_done = phase == PHASE_SCAN && (second_pass || !two_ends);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      group <= '0;
      second_pass <= 1'b0;
      carry_bit <= 1'b0;
    end else begin
      unique case (phase)
        PHASE_IDLE: begin
          group <= '0;
          second_pass <= 1'b0;
          carry_bit <= 1'b0;
          if (start_row) begin
            phase <= PHASE_SCAN;
          end else if ((take_before_row || take_pending) && taken.frame_ends != 4'd0) begin
            phase <= PHASE_FRAME_CLOSE;
          end
        end
        PHASE_SCAN: begin
          if (group_done) begin
            second_pass <= 1'b0;
            carry_bit <= bits[3];
            group <= group + 7'd1;
            if (group == 7'd127) begin
              phase <= PHASE_SCAN_END;
            end
          end else begin
            second_pass <= 1'b1;
          end
        end
        PHASE_SCAN_END: begin
          phase <= PHASE_MATCH_END;
        end
        PHASE_MATCH_END: begin
          phase <= PHASE_ROW_CLOSE;
        end
        PHASE_ROW_CLOSE: begin
          if (row_finished) begin
            phase <= PHASE_IDLE;
          end
        end
        PHASE_FRAME_CLOSE: begin
          if (close_mask == '0) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      scan_row <= buffer_row[read_buffer];
    end
    if (group_done && starts != 4'd0) begin
      carry_start <= {group, high_start};
    end
  end

  // run matching
  // Overlaps only involve clusters that were open before this row, and those don't change
  // during the scan, so we find them a cycle ahead of the update.
  logic                run_valid;
  logic [8:0]          run_first;
  logic [8:0]          run_last;
  logic                match_valid;
  logic [8:0]          match_first;
  logic [8:0]          match_last;
  logic [CLUSTERS-1:0] match_overlap;
  logic [CLUSTERS-1:0] open;
  logic [CLUSTERS-1:0] joined;
  logic [CLUSTERS-1:0] fresh;
  logic [CLUSTERS-1:0] overlap;
  logic [CLUSTERS-1:0] join_select;
  logic [CLUSTERS-1:0] open_select;
  logic [CLUSTERS-1:0] join_set;
  logic [CLUSTERS-1:0] open_set;
  logic [CLUSTERS-1:0] table_write;
  logic                run_joins;
  logic                run_opens;
  logic                run_lost;

  logic [31:0] box        [CLUSTERS];
  logic [8:0]  span_first [CLUSTERS];
  logic [8:0]  span_last  [CLUSTERS];
  logic [8:0]  last_first [CLUSTERS];
  logic [8:0]  last_last  [CLUSTERS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      run_valid <= phase == PHASE_SCAN && run_found;
      match_valid <= run_valid;
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      overlap[c] = open[c] && !fresh[c] && run_first <= last_last[c] && run_last >= last_first[c];
    end
  end

  always_ff @(posedge clk) begin
    run_first <= found_first;
    run_last <= found_last;
    match_first <= run_first;
    match_last <= run_last;
    match_overlap <= overlap;
  end

  // join, open or lose
  assign join_select = lowest_one(match_overlap);
  assign open_select = lowest_one(~open);
  assign run_joins = match_valid && match_overlap != '0;
  assign run_opens = match_valid && match_overlap == '0 && open != '1;
  assign run_lost = match_valid && match_overlap == '0 && open == '1;
  assign join_set = run_joins ? join_select : '0;
  assign open_set = run_opens ? open_select : '0;
  assign table_write = join_set | open_set;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    logic table_clk;

    swi_clock_gate u_gate (
      .clk    (clk),
      .enable (table_write[c]),
      .scan_en(scan_en),
      .gclk   (table_clk)
    );

    // box and span of this row
    logic [8:0] first_bin;
    logic [8:0] last_bin;
    logic [6:0] first_row;
    logic [6:0] last_row;
    logic [8:0] first_in_row;
    logic [8:0] last_in_row;

    always_ff @(posedge table_clk) begin
      if (run_opens || match_first < first_bin) begin
        first_bin <= match_first;
      end
      if (run_opens || match_last > last_bin) begin
        last_bin <= match_last;
      end
      if (run_opens) begin
        first_row <= scan_row;
      end
      last_row <= scan_row;
      if (run_opens || !joined[c]) begin
        first_in_row <= match_first;
      end
      last_in_row <= match_last;
    end

    assign box[c] = {last_row, first_row, last_bin, first_bin};
    assign span_first[c] = first_in_row;
    assign span_last[c] = last_in_row;
  end

  // spans of the last row processed
  logic span_clk;

  swi_clock_gate u_span_gate (
    .clk    (clk),
    .enable (row_finished),
    .scan_en(scan_en),
    .gclk   (span_clk)
  );

  always_ff @(posedge span_clk) begin
    last_first <= span_first;
    last_last <= span_last;
  end

  // closing
  logic [CLUSTERS-1:0] close_select;
  logic                close_one;
  logic [CLUSTERS-1:0] close_clear;
  logic [31:0]         close_record;

  // Between rows no cluster is marked joined, so one mask serves the row end and the frame end.
  assign close_mask = open & ~joined;
  assign close_select = lowest_one(close_mask);
  assign close_one = (phase == PHASE_ROW_CLOSE || phase == PHASE_FRAME_CLOSE) && close_mask != '0;
  assign row_finished = phase == PHASE_ROW_CLOSE && close_mask == '0;
  assign close_clear = close_one ? close_select : '0;

  always_comb begin
    close_record = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (close_select[c]) begin
        close_record = close_record | box[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      joined <= '0;
      fresh <= '0;
    end else begin
      open <= (open & ~close_clear) | open_set;
      joined <= row_finished ? '0 : joined | join_set | open_set;
      fresh <= row_finished ? '0 : fresh | open_set;
      assert (phase != PHASE_FRAME_CLOSE || joined == '0);
    end
  end

  // frame summary
  logic       frame_dropped;
  logic       frame_malformed;
  logic [7:0] frame_lost;
  logic [3:0] frames_covered;
  logic       send_summary;

  assign send_summary = phase == PHASE_FRAME_CLOSE && close_mask == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= 1'b0;
      frame_malformed <= 1'b0;
      frame_lost <= '0;
      frames_covered <= '0;
      cnt_lost <= 1'b0;
    end else begin
      if (send_summary) begin
        frame_dropped <= 1'b0;
        frame_malformed <= 1'b0;
        frame_lost <= '0;
      end else if (take_before_row || take_pending) begin
        frame_dropped <= frame_dropped | taken.dropped;
        frame_malformed <= frame_malformed | taken.malformed;
        frames_covered <= taken.frame_ends;
      end else if (run_lost && frame_lost != 8'hff) begin
        frame_lost <= frame_lost + 8'd1;
      end
      cnt_lost <= run_lost;
    end
  end

  // record output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_summary <= 1'b0;
    end else begin
      rec_valid <= close_one || send_summary;
      rec_summary <= send_summary;
    end
  end

  logic record_clk;

  swi_clock_gate u_record_gate (
    .clk    (clk),
    .enable (send_summary || close_one),
    .scan_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (send_summary) begin
      rec_data <= {1'b0, frame_malformed, frame_dropped, 1'b0, frame_lost, frames_covered, 16'd0};
    end else begin
      rec_data <= close_record;
    end
  end

endmodule
