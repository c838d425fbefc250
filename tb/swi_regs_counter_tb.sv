// Register unit alone: RC event counters, clears and increments, read back over the handshake

`timescale 1ns/1ps

module swi_regs_counter_tb;

  localparam realtime CLK_HALF = 13.333 / 2.0;
  localparam int COUNTERS = 7;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [4:0] WORD_FIRST_COUNTER = 5'd24;
  localparam logic [4:0] WORD_TRACK_THRESHOLD = 5'd2;
  localparam logic [15:0] MID_COUNT = 16'h05a5;
  localparam logic [15:0] FULL_COUNT = 16'hffff;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        hs_req = 1'b0;
  logic [13:2] hs_addr = '0;
  logic [31:0] hs_wdata = '0;
  logic        hs_write = 1'b0;
  wire         hs_ack;
  wire  [31:0] hs_rdata;
  wire         hs_err;
  wire         pixel_running;

  logic        cnt_dropped = 1'b0;
  logic [1:0]  cnt_malformed = 2'd0;
  logic        cnt_discarded = 1'b0;
  logic        cnt_records_dropped = 1'b0;
  logic        cnt_clusters_lost = 1'b0;
  logic [1:0]  cnt_walls_lost = 2'd0;
  logic        walls_lost_valid = 1'b0;
  logic        cnt_frames = 1'b0;

  swi_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .hs_req             (hs_req),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_write           (hs_write),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_err             (hs_err),
    .pixel_running      (pixel_running),
    .mm_p0_en           (),
    .mm_p0_we           (),
    .mm_p0_addr         (),
    .mm_p0_wdata        (),
    .mm_p0_rdata_0      (32'd0),
    .mm_p0_rdata_1      (32'd0),
    .mm_p0_rdata_2      (32'd0),
    .mm_p0_rdata_3      (32'd0),
    .mm_p1_next_en      (1'b0),
    .mm_p1_next_addr    (9'd0),
    .threshold          (),
    .gain               (),
    .radius_max         (),
    .k                  (),
    .d01_default        (),
    .d20_default        (),
    .win_start_0        (),
    .win_end_0          (),
    .win_start_1        (),
    .win_end_1          (),
    .win_start_2        (),
    .win_end_2          (),
    .init_center_0      (),
    .init_radius_0      (),
    .init_center_1      (),
    .init_radius_1      (),
    .init_center_2      (),
    .init_radius_2      (),
    .init_load          (),
    .center_0           (14'd0),
    .radius_0           (12'd0),
    .center_1           (14'd0),
    .radius_1           (12'd0),
    .center_2           (14'd0),
    .radius_2           (12'd0),
    .lost               (3'd0),
    .d01                (5'd0),
    .d12                (5'd0),
    .d20                (5'd0),
    .cnt_dropped        (cnt_dropped),
    .cnt_malformed      (cnt_malformed),
    .cnt_discarded      (cnt_discarded),
    .cnt_records_dropped(cnt_records_dropped),
    .cnt_clusters_lost  (cnt_clusters_lost),
    .cnt_walls_lost     (cnt_walls_lost),
    .walls_lost_valid   (walls_lost_valid),
    .cnt_frames         (cnt_frames)
  );

  always #(CLK_HALF) clk = ~clk;

  // Expectation
  bit revision_a1;
  int clear_latency = 0;
  int cases = 0;
  int failed_cases = 0;
  int failed_meetings = 0;
  int reads = 0;
  int bad_reads = 0;
  int handshake_faults = 0;

  logic [15:0] current [COUNTERS];

  function automatic string counter_name(int counter);
    case (counter)
      0: return "ROWS_DROPPED";
      1: return "ROWS_MALFORMED";
      2: return "ROWS_DISCARDED";
      3: return "RECORDS_DROPPED";
      4: return "CLUSTERS_LOST";
      5: return "WALLS_LOST";
      default: return "FRAMES";
    endcase
  endfunction

  function automatic bit steps_by_two(int counter);
    return counter == 1 || counter == 5;
  endfunction

  function automatic logic [15:0] expected_count(int counter, logic [15:0] start, int step, bit clear);
    logic [16:0] sum;
    if (clear) return revision_a1 ? 16'(step) : 16'd0;
    sum = {1'b0, start} + 17'(step);
    if (counter == 6) return sum[15:0];
    return sum[16] ? FULL_COUNT : sum[15:0];
  endfunction

  // Counter pulses, changed at falling edges only
  // With walls_valid low the WALLS_LOST pulse must not count.
  task automatic drive_step(int counter, int step, bit walls_valid = 1'b1);
    cnt_dropped = 1'b0;
    cnt_malformed = 2'd0;
    cnt_discarded = 1'b0;
    cnt_records_dropped = 1'b0;
    cnt_clusters_lost = 1'b0;
    cnt_walls_lost = 2'd0;
    walls_lost_valid = 1'b0;
    cnt_frames = 1'b0;
    case (counter)
      0: cnt_dropped = step[0];
      1: cnt_malformed = step[1:0];
      2: cnt_discarded = step[0];
      3: cnt_records_dropped = step[0];
      4: cnt_clusters_lost = step[0];
      5: begin
        cnt_walls_lost = step[1:0];
        walls_lost_valid = walls_valid;
      end
      6: cnt_frames = step[0];
      default: ;
    endcase
  endtask

  task automatic drive_all_steps(bit on);
    cnt_dropped = on;
    cnt_malformed = {1'b0, on};
    cnt_discarded = on;
    cnt_records_dropped = on;
    cnt_clusters_lost = on;
    cnt_walls_lost = {1'b0, on};
    walls_lost_valid = on;
    cnt_frames = on;
  endtask

  // One handshake
  // A write clears its counter on the edge that raises hs_ack, so the step is driven into
  // that edge. The first access measures the cycles from the request to hs_ack, and a later
  // access that takes longer or shorter is a fault, because its clear would miss the step.
  task automatic access(input bit write, input logic [4:0] word, output logic [31:0] data,
                        input int counter = -1, input int step = 0, input bit walls_valid = 1'b1);
    int edges = 0;

    @(negedge clk);
    hs_addr = {7'd0, word};
    hs_write = write;
    hs_wdata = $urandom();
    hs_req = 1'b1;
    forever begin
      @(negedge clk);
      edges++;
      if (counter >= 0) drive_step(counter, (edges == clear_latency - 1) ? step : 0, walls_valid);
      if (hs_ack === 1'b1 || edges == ACK_TIMEOUT) break;
    end

    data = hs_rdata;
    if (hs_ack !== 1'b1) begin
      handshake_faults++;
      $error("COUNT no hs_ack %0d cycles into an access to word %0d", edges, word);
    end else if (clear_latency == 0) begin
      clear_latency = edges;
    end else if (edges != clear_latency) begin
      handshake_faults++;
      $error("COUNT hs_ack rose %0d cycles into an access to word %0d, not %0d", edges, word, clear_latency);
    end
    if (hs_err !== 1'b0) begin
      handshake_faults++;
      $error("COUNT hs_err on an access to word %0d", word);
    end

    hs_req = 1'b0;
    edges = 0;
    while (hs_ack !== 1'b0 && edges < ACK_TIMEOUT) begin
      @(negedge clk);
      edges++;
    end
    if (hs_ack !== 1'b0) begin
      handshake_faults++;
      $error("COUNT hs_ack still high %0d cycles after the request fell", edges);
    end
  endtask

  function automatic logic [4:0] counter_word(int counter);
    return WORD_FIRST_COUNTER + 5'(counter);
  endfunction

  task automatic clear_counter(int counter, int step = 0, bit walls_valid = 1'b1);
    logic [31:0] ignored;
    access(1'b1, counter_word(counter), ignored, counter, step, walls_valid);
  endtask

  task automatic read_counter(int counter, output logic [15:0] value, output bit good);
    logic [31:0] data;
    access(1'b0, counter_word(counter), data);
    reads++;
    value = data[15:0];
    good = data[31:16] === 16'd0 && !$isunknown(data[15:0]);
  endtask

  // Every counter cleared, then counted up together to start
  task automatic fill(logic [15:0] start);
    logic [15:0] value;
    bit good;
    for (int counter = 0; counter < COUNTERS; counter++) clear_counter(counter);
    @(negedge clk);
    drive_all_steps(1'b1);
    repeat (int'(start)) @(negedge clk);
    drive_all_steps(1'b0);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      current[counter] = start;
      read_counter(counter, value, good);
      if (!good || value !== start) begin
        bad_reads++;
        $error("COUNT %s reads %h after counting up to %h", counter_name(counter), value, start);
      end
    end
  endtask

  // One case on each counter in turn, each followed by a read of every counter
  task automatic run_case(logic [15:0] start, bit clear, int step, bit walls_valid = 1'b1);
    logic [15:0] value;
    logic [15:0] want;
    bit good;
    bit case_failed;
    string what;
    string state_name = $sformatf("%h", start);

    if (clear && step != 0) what = $sformatf("clear with an increment of %0d", step);
    else if (clear) what = "clear alone";
    else what = $sformatf("increment of %0d alone", step);
    if (!walls_valid) what = {what, " without walls_lost_valid"};

    fill(start);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (step == 2 && !steps_by_two(counter)) continue;
      if (!walls_valid && counter != 5) continue;

      if (clear) begin
        clear_counter(counter, step, walls_valid);
      end else begin
        @(negedge clk);
        drive_step(counter, step, walls_valid);
        @(negedge clk);
        drive_step(counter, 0);
      end

      cases++;
      case_failed = 1'b0;
      for (int other = 0; other < COUNTERS; other++) begin
        read_counter(other, value, good);
        if (other != counter) want = current[other];
        else if (!walls_valid) want = clear ? 16'd0 : start;
        else want = expected_count(counter, start, step, clear);
        if (other == counter) current[counter] = value;
        if (!good || value !== want) begin
          bad_reads++;
          case_failed = 1'b1;
          if (other == counter)
            $error("COUNT %s %s at %s reads %h, expected %h", counter_name(counter), what, state_name, value, want);
          else
            $error("COUNT %s reads %h after a %s on %s at %s, expected %h", counter_name(other), value, what,
                   counter_name(counter), state_name, want);
        end
      end
      if (case_failed) begin
        failed_cases++;
        if (clear && step != 0) failed_meetings++;
      end
    end
  endtask

  task automatic run_state(logic [15:0] start);
    run_case(start, 1'b1, 1);
    run_case(start, 1'b1, 2);
    run_case(start, 1'b1, 0);
    run_case(start, 1'b0, 1);
    run_case(start, 1'b0, 2);
    run_case(start, 1'b1, 2, 1'b0);
    run_case(start, 1'b0, 2, 1'b0);
  endtask

  initial begin
    string revision;
    logic [31:0] ignored;

    if (!$value$plusargs("revision=%s", revision) || !(revision == "A" || revision == "A1"))
      $fatal(1, "COUNT give +revision=A (the clear wins) or +revision=A1 (the increment counts)");
    revision_a1 = revision == "A1";

    // The reset falls after time 0, so that every flop sees an edge
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // a write that clears nothing measures the cycles to hs_ack
    access(1'b1, WORD_TRACK_THRESHOLD, ignored);

    run_state(16'd0);
    run_state(MID_COUNT);
    run_state(FULL_COUNT);

    $display("COUNT revision %s, %0d cases on %0d counters, %0d reads, clear %0d cycles into a write",
             revision, cases, COUNTERS, reads, clear_latency);
    if (handshake_faults != 0) begin
      $display("COUNT FAIL %0d handshake faults", handshake_faults);
    end else if (failed_cases != 0 || bad_reads != 0) begin
      $display("COUNT FAIL %0d of %0d cases, %0d of them a clear meeting an increment", failed_cases, cases,
               failed_meetings);
    end else begin
      $display("COUNT PASS");
    end
    $finish;
  end

endmodule
