// Tracker loop of a testbench run: cycles from each good row's last beat on s_pix to its first remap read

`timescale 1ns/1ps

module swi_tracker_loop_tb;

  localparam int ROW_BEATS = 256;
  localparam int FRAME_ROWS = 128;
  localparam int REPORTED = 10;

  swi_tb u_bench ();

  // pixel port and line-buffer read requests
  wire pix_clk = u_bench.pix_clk;
  wire pix_rst_n = u_bench.pix_rst_n;
  wire accepted = u_bench.s_pix_tvalid === 1'b1 && u_bench.s_pix_tready === 1'b1;
  wire beat_last = u_bench.s_pix_tlast === 1'b1;
  wire beat_user = u_bench.s_pix_tuser === 1'b1;
  wire [1:0] lb_read = {
    (u_bench.dut.u_line_buf_1.p0_en === 1'b1 && u_bench.dut.u_line_buf_1.p0_we === 1'b0) ||
      u_bench.dut.u_line_buf_1.p1_en === 1'b1,
    (u_bench.dut.u_line_buf_0.p0_en === 1'b1 && u_bench.dut.u_line_buf_0.p0_we === 1'b0) ||
      u_bench.dut.u_line_buf_0.p1_en === 1'b1};
  wire first_read = u_bench.dut.first_read === 1'b1;
  wire [4:0] loop_cycles = u_bench.dut.u_sequencer.loop_cycles;

  string level;
  string test_name;
  int expected;
  bit have_expected;

  initial begin
    have_expected = $value$plusargs("loop_cycles=%d", expected);
    if (!$value$plusargs("level=%s", level))
      level = "design";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  // Rows as the pixel input counts them
  bit in_frame;
  bit skipping;
  int beat;
  int row;
  int frame;

  // Row waiting for its first remap read
  bit waiting;
  longint last_beat_cycle;
  int waiting_row;
  int waiting_frame;

  longint cycle;
  int rows;
  int unread;
  int wrong;
  int marker_errors;
  int sequencer_errors;
  int stray_markers;
  int shortest;
  int longest;
  int sequencer_shortest;
  int sequencer_longest;

  function automatic void report(string text);
    if (wrong + marker_errors + sequencer_errors + stray_markers + unread <= REPORTED)
      $display("LOOP FAIL %s", text);
  endfunction

  function automatic void measure(int cycles);
    int counted;
    counted = int'(loop_cycles);
    if (rows == 0 || cycles < shortest)
      shortest = cycles;
    if (rows == 0 || cycles > longest)
      longest = cycles;
    if (rows == 0 || counted < sequencer_shortest)
      sequencer_shortest = counted;
    if (rows == 0 || counted > sequencer_longest)
      sequencer_longest = counted;
    rows++;
    if (have_expected && cycles != expected) begin
      wrong++;
      report($sformatf("frame %0d row %0d: first remap read %0d cycles after the last beat, expected %0d",
                       waiting_frame, waiting_row, cycles, expected));
    end
    if (!first_read) begin
      marker_errors++;
      report($sformatf("frame %0d row %0d: first line-buffer read at cycle %0d without first_read",
                       waiting_frame, waiting_row, cycle));
    end
    if (counted != cycles) begin
      sequencer_errors++;
      report($sformatf("frame %0d row %0d: the sequencer counts %0d cycles where the port gives %0d",
                       waiting_frame, waiting_row, counted, cycles));
    end
  endfunction

  always @(posedge pix_clk) begin
    if (pix_rst_n !== 1'b1) begin
      in_frame = 1'b0;
      skipping = 1'b0;
      beat = 0;
      row = 0;
      waiting = 1'b0;
    end else begin
      cycle++;

      // The first read of a row's own line buffer after its last beat ends the count. Reads of
      // the other buffer belong to the remap of the row before.
      if (waiting && lb_read[waiting_row % 2]) begin
        measure(int'(cycle - last_beat_cycle));
        waiting = 1'b0;
      end else if (first_read) begin
        stray_markers++;
        report($sformatf("first_read at cycle %0d with no row waiting for its remap", cycle));
      end

      // A start of frame always opens row 0. Rows of other than 256 beats are malformed and
      // never remapped, and beats outside a frame are discarded.
      if (accepted) begin
        if (beat_user) begin
          in_frame = 1'b1;
          skipping = 1'b0;
          beat = 0;
          row = 0;
          frame++;
        end
        if (skipping) begin
          skipping = !beat_last;
        end else if (in_frame) begin
          if (beat_last || beat == ROW_BEATS - 1) begin
            if (beat_last && beat == ROW_BEATS - 1) begin
              if (waiting) begin
                unread++;
                report($sformatf("frame %0d row %0d: no remap read before the next row ended",
                                 waiting_frame, waiting_row));
              end
              waiting = 1'b1;
              last_beat_cycle = cycle;
              waiting_row = row;
              waiting_frame = frame;
            end
            skipping = !beat_last;
            beat = 0;
            row++;
            if (row == FRAME_ROWS)
              in_frame = 1'b0;
          end else begin
            beat++;
          end
        end
      end
    end
  end

  // Verdict after the testbench's own
  final begin
    int faults;
    int sent;
    if (waiting)
      unread++;
    sent = u_bench.sent_rows.size();
    faults = wrong + marker_errors + sequencer_errors + stray_markers + unread;
    $display("LOOP %s %s: %0d rows of %0d sent, %0d to %0d cycles from the last beat to the first remap read, sequencer %0d to %0d, expected %0d",
             level, test_name, rows, sent, shortest, longest, sequencer_shortest, sequencer_longest, expected);
    if (!have_expected)
      $display("LOOP FAIL no expected figure (+loop_cycles=N)");
    else if (rows == 0)
      $display("LOOP FAIL no row was measured");
    else if (rows != sent)
      $display("LOOP FAIL %0d rows measured, %0d sent on m_row", rows, sent);
    else if (faults > 0)
      $display("LOOP FAIL %0d of %0d rows off the figure, %0d reads without first_read, %0d sequencer counts apart, %0d stray first_read, %0d rows unread",
               wrong, rows, marker_errors, sequencer_errors, stray_markers, unread);
    else
      $display("LOOP PASS");
  end

endmodule
