// Top-level testbench of Biarritz-SWI, self-checking against the reference model

module swi_tb;
  import swi_model_pkg::*;
  import swi_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Ports
  logic pix_clk;
  logic pix_rst_n;
  logic [31:0] s_pix_tdata;
  logic s_pix_tvalid;
  logic s_pix_tlast;
  logic s_pix_tuser;
  logic s_pix_tready;
  logic [31:0] m_row_tdata;
  logic m_row_tvalid;
  logic m_row_tlast;
  logic m_row_tuser;
  logic m_row_tready;
  logic [31:0] m_def_tdata;
  logic m_def_tvalid;
  logic m_def_tlast;
  logic m_def_tready;
  logic pclk;
  logic presetn;
  logic [13:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  biarritz_swi dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .s_pix_tready(s_pix_tready),
    .m_row_tdata(m_row_tdata),
    .m_row_tvalid(m_row_tvalid),
    .m_row_tlast(m_row_tlast),
    .m_row_tuser(m_row_tuser),
    .m_row_tready(m_row_tready),
    .m_def_tdata(m_def_tdata),
    .m_def_tvalid(m_def_tvalid),
    .m_def_tlast(m_def_tlast),
    .m_def_tready(m_def_tready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: pclk runs at its own period with a phase that never lines up with pix_clk. A test may slow pclk
  // before power-on.
  real pix_period_ns;
  real pclk_period_ns = 20.0;
  localparam real PCLK_PHASE_NS = 7.37;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns))
      pix_period_ns = 13.333;
    pix_clk = 1'b0;
    #(1.0);
    forever #(pix_period_ns / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Models and scoreboards
  string test_name;
  longint cycle;
  longint pclk_cycle;
  longint watchdog_cycles;
  int errors;
  bit finished;

  swi_regs_model regs;
  swi_pix_in_model pix_model;
  swi_tracker_model tracker;
  swi_stitch_model stitch;
  swi_stitch_model band_sums;
  swi_def_scoreboard def_board;
  swi_scene scene;
  swi_row_event pending[$];
  swi_epoch epochs[$];
  swi_epoch epoch;
  map_t tb_map;
  remap_row_t last_stitched_row;

  // Expectations that reset and the tests steer
  bit drops_allowed;
  bit drops_allowed_def;
  bit expect_closing;
  bit expect_aborted;
  int last_sent_frame;
  int walls_lost_total;
  int rows_dropped_model;
  int counter_base[7];

  typedef struct {
    int frame;
    int row_index;
  } row_id_t;
  row_id_t dropped_rows[$];
  row_id_t sent_rows[$];

  // m_row packet under way
  typedef struct {
    bit [31:0] data;
    bit last;
    bit user;
    longint cycle;
  } row_beat_t;
  row_beat_t packet[$];
  int row_beat_count;
  int current_row_frame;
  int current_row_index;

  // Figures of the sustained workload
  bit measuring;
  longint input_stall_cycles;
  longint previous_first_beat;
  longint longest_row_interval;
  longint longest_row_latency;

  // Back-pressure controls
  bit row_ready_low;
  int row_ready_random;
  bit def_ready_low;
  int def_ready_random;
  bit source_abort;
  int source_tag;
  int row_beat_in_source;
  int frame_of_tag[int];
  int packet_frame;
  int packet_row;

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
    if (errors >= 40 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void info(string text);
    $display("NOTE [%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  // Cycle count and watchdog
  always @(posedge pix_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles && !finished) begin
      finished = 1'b1;
      $display("ERROR [%s] cycle %0d: watchdog expired", test_name, cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // Back-pressure; row_stop_beats holds m_row off once that many beats of a packet have been taken
  int row_stop_beats;
  int row_port_beats;

  always @(posedge pix_clk) begin
    if (pix_rst_n !== 1'b1)
      row_port_beats = 0;
    else if (m_row_tvalid === 1'b1 && m_row_tready)
      row_port_beats = (m_row_tlast === 1'b1) ? 0 : row_port_beats + 1;
    if (row_ready_low || (row_stop_beats > 0 && row_port_beats >= row_stop_beats))
      m_row_tready <= 1'b0;
    else if (row_ready_random > 0)
      m_row_tready <= ($urandom_range(99) >= row_ready_random);
    else
      m_row_tready <= 1'b1;
    if (def_ready_low)
      m_def_tready <= 1'b0;
    else if (def_ready_random > 0)
      m_def_tready <= ($urandom_range(99) >= def_ready_random);
    else
      m_def_tready <= 1'b1;
  end

  // Pixel input side of the model
  function automatic void accept_beat(bit [31:0] data, bit last, bit user);
    swi_row_event item;
    int lost;
    pix_model.accept(data, last, user);
    if (user)
      frame_of_tag[source_tag] = pix_model.frame;
    while (pix_model.events.size() > 0) begin
      item = pix_model.events.pop_front();
      item.end_cycle = int'(cycle);
      case (item.kind)
        EVENT_ROW: begin
          lost = tracker.update(item.pixels, regs);
          walls_lost_total += lost;
          remap_row(item.pixels, tracker.centre, tracker.radius, item.remapped);
          item.compare_k = int'(regs.compare_k);
        end
        default: ;
      endcase
      pending.push_back(item);
    end
  endfunction

  int cycles_out_of_reset;

  always @(posedge pix_clk) begin
    if (pix_rst_n === 1'b1) begin
      if (s_pix_tvalid && s_pix_tready)
        accept_beat(s_pix_tdata, s_pix_tlast, s_pix_tuser);
      if (cycles_out_of_reset > 4 && s_pix_tready !== 1'b1)
        fail("s_pix_tready is low while the pixel domain is out of reset");
      cycles_out_of_reset++;
    end else begin
      cycles_out_of_reset = 0;
      if (s_pix_tready === 1'b1 && cycle >= 2)
        fail("s_pix_tready is high while pix_rst_n is asserted");
    end
    if (measuring && s_pix_tvalid && s_pix_tready !== 1'b1)
      input_stall_cycles++;
  end

  // Row matching: pending rows are tried in order, and a row that does not match is dropped when the
  // test allows drops
  function automatic void log_frame_end(swi_row_event item);
    swi_log_entry entry;
    entry = new();
    entry.kind = LOG_FRAME_END;
    entry.frame = item.frame;
    entry.malformed = item.malformed;
    entry.cycle = cycle;
    epoch.entries.push_back(entry);
  endfunction

  function automatic void log_dropped(swi_row_event item);
    swi_log_entry entry;
    row_id_t id;
    entry = new();
    entry.kind = LOG_ROW_DROPPED;
    entry.frame = item.frame;
    entry.row_index = item.row_index;
    entry.cycle = cycle;
    epoch.entries.push_back(entry);
    rows_dropped_model++;
    id.frame = item.frame;
    id.row_index = item.row_index;
    dropped_rows.push_back(id);
  endfunction

  function automatic void log_sent(swi_row_event item, const ref out_row_t out, input int first_beat);
    swi_log_entry entry;
    row_id_t id;
    entry = new();
    entry.kind = LOG_ROW_SENT;
    entry.frame = item.frame;
    entry.row_index = item.row_index;
    entry.compare_k = item.compare_k;
    entry.out = out;
    entry.first_beat = first_beat;
    entry.input_end = longint'(item.end_cycle);
    entry.cycle = cycle;
    epoch.entries.push_back(entry);
    id.frame = item.frame;
    id.row_index = item.row_index;
    sent_rows.push_back(id);
  endfunction

  function automatic void pass_event(swi_row_event item);
    case (item.kind)
      EVENT_BAND_END: begin
        band_sums.copy_from(stitch);
        stitch.band_end();
      end
      EVENT_FRAME_END: begin
        stitch.frame_end();
        log_frame_end(item);
      end
      default: ;
    endcase
  endfunction

  function automatic string bin_differences(const ref out_row_t expected);
    string text;
    int count;
    int got;
    text = "bins differing (bin:got/expected)";
    count = 0;
    foreach (packet[k]) begin
      for (int i = 0; i < 4; i++) begin
        got = int'(packet[k].data[8 * i +: 8]);
        if (got != int'(expected[4 * k + i])) begin
          count++;
          if (count <= 12)
            text = {text, $sformatf(" %0d:%0d/%0d", 4 * k + i, got, expected[4 * k + i])};
        end
      end
    end
    return {text, $sformatf(", %0d in all", count)};
  endfunction

  function automatic void resolve_packet(bit partial);
    swi_row_event item;
    swi_stitch_model trial;
    out_row_t expected;
    string first_problem;
    string problem;
    bit matched;
    bit [31:0] want;
    int bad_beat;
    bit want_user;
    first_problem = "";
    forever begin
      if (pending.size() == 0) begin
        fail($sformatf("m_row packet of %0d beats with no row left to send%s", packet.size(),
                       (first_problem != "") ? {"; first candidate: ", first_problem} : ""));
        return;
      end
      item = pending.pop_front();
      if (item.kind != EVENT_ROW) begin
        pass_event(item);
        continue;
      end
      trial = new();
      trial.copy_from(stitch);
      trial.start_row(regs.default_d01, regs.default_d20);
      trial.row_output(item.remapped, expected);
      matched = 1'b1;
      bad_beat = -1;
      want = '0;
      foreach (packet[k]) begin
        want = {expected[4 * k + 3], expected[4 * k + 2], expected[4 * k + 1], expected[4 * k]};
        if (packet[k].data !== want) begin
          matched = 1'b0;
          bad_beat = k;
          break;
        end
      end
      if (!matched) begin
        problem = $sformatf("row %0d of frame %0d, beat %0d at cycle %0d: got %08h, expected %08h",
                            item.row_index, item.frame, bad_beat, packet[bad_beat].cycle, packet[bad_beat].data,
                            want);
        if (first_problem == "")
          first_problem = problem;
        if (drops_allowed) begin
          log_dropped(item);
          continue;
        end
        fail({"m_row data: ", problem, "; ", bin_differences(expected)});
      end
      want_user = (item.frame != last_sent_frame);
      if (packet[0].user !== want_user)
        fail($sformatf("m_row_tuser on beat 0 of row %0d of frame %0d is %0b, expected %0b", item.row_index,
                       item.frame, packet[0].user, want_user));
      if (measuring && packet[0].cycle - item.end_cycle > longest_row_latency)
        longest_row_latency = packet[0].cycle - item.end_cycle;
      last_sent_frame = item.frame;
      current_row_frame = item.frame;
      current_row_index = item.row_index;
      stitch.start_row(regs.default_d01, regs.default_d20);
      if (partial) begin
        info($sformatf("row %0d of frame %0d was cut after %0d beats by the reset", item.row_index, item.frame,
                       packet.size()));
        return;
      end
      stitch.add_row(item.remapped);
      last_stitched_row = item.remapped;
      log_sent(item, expected, epoch.beat_cycles.size() - OUT_BEATS);
      return;
    end
  endfunction

  // m_row sink
  bit row_held;
  bit [33:0] row_held_beat;

  always @(posedge pix_clk) begin
    if (pix_rst_n === 1'b1) begin
      if (row_held && (m_row_tvalid !== 1'b1 || {m_row_tlast, m_row_tuser, m_row_tdata} !== row_held_beat))
        fail("m_row changed a beat that was waiting for tready");
      if (m_row_tvalid === 1'b1 && m_row_tready)
        row_beat(m_row_tdata, m_row_tlast, m_row_tuser);
      row_held <= (m_row_tvalid === 1'b1) && !m_row_tready;
      row_held_beat <= {m_row_tlast, m_row_tuser, m_row_tdata};
    end else begin
      if (m_row_tvalid === 1'b1 && cycle >= 2)
        fail("m_row_tvalid is high while pix_rst_n is asserted");
      row_held <= 1'b0;
    end
  end

  function automatic void row_beat(bit [31:0] data, bit last, bit user);
    row_beat_t beat;
    if (expect_closing) begin
      expect_closing = 1'b0;
      if (!(last === 1'b1 && user === 1'b1 && data === 32'h0))
        fail($sformatf("first m_row beat after reset is not the closing beat (tlast %0b tuser %0b tdata %08h)",
                       last, user, data));
      return;
    end
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.cycle = cycle;
    packet.push_back(beat);
    epoch.beat_cycles.push_back(cycle);
    row_beat_count = packet.size();
    if (packet.size() == 1) begin
      identify_packet();
      if (measuring) begin
        if (previous_first_beat >= 0 && cycle - previous_first_beat > longest_row_interval)
          longest_row_interval = cycle - previous_first_beat;
        previous_first_beat = cycle;
      end
    end else if (user === 1'b1) begin
      fail($sformatf("m_row_tuser on beat %0d of a row", packet.size() - 1));
    end
    if (last === 1'b1) begin
      if (packet.size() != OUT_BEATS) begin
        fail($sformatf("m_row packet of %0d beats", packet.size()));
        packet.delete();
        row_beat_count = 0;
        return;
      end
      resolve_packet(1'b0);
      packet.delete();
      row_beat_count = 0;
    end else if (packet.size() >= OUT_BEATS) begin
      fail("m_row packet longer than 128 beats");
      packet.delete();
      row_beat_count = 0;
    end
  endfunction

  // m_def sink
  bit def_held;
  bit [32:0] def_held_beat;
  int records_seen;
  int summaries_seen;

  always @(posedge pix_clk) begin
    if (pix_rst_n === 1'b1) begin
      if (def_held && (m_def_tvalid !== 1'b1 || {m_def_tlast, m_def_tdata} !== def_held_beat))
        fail("m_def changed a beat that was waiting for tready");
      if (m_def_tvalid === 1'b1 && m_def_tready)
        def_beat(m_def_tdata, m_def_tlast);
      def_held <= (m_def_tvalid === 1'b1) && !m_def_tready;
      def_held_beat <= {m_def_tlast, m_def_tdata};
    end else begin
      if (m_def_tvalid === 1'b1 && cycle >= 2)
        fail("m_def_tvalid is high while pix_rst_n is asserted");
      def_held <= 1'b0;
    end
  end

  function automatic void def_beat(bit [31:0] data, bit last);
    def_beat_t beat;
    if (expect_aborted) begin
      expect_aborted = 1'b0;
      if (!(last === 1'b1 && data === ABORTED_SUMMARY))
        fail($sformatf("first m_def beat after reset is not the aborted summary (tlast %0b tdata %08h)", last,
                       data));
    end
    if ($isunknown({last, data}))
      fail("m_def beat has unknown bits");
    beat.data = data;
    beat.last = last;
    beat.cycle = cycle;
    epoch.received.push_back(beat);
    if (last)
      summaries_seen++;
    else
      records_seen++;
  endfunction

  // APB checks; the first edges after power-on are where the reset acts, so outputs are judged after them
  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_pready === 1'b1 && pclk_cycle >= 2)
      fail("apb_pready is high while presetn is asserted");
  end

  // Our own master must keep to APB, so that no test passes or fails on a bus that APB does not allow. A transfer
  // opens with a setup cycle and holds PSEL, address, direction and data until the cycle with PREADY.
  bit master_seen;
  bit master_open;
  bit [46:0] master_bus;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      master_seen = 1'b0;
    end else begin
      if (master_seen && master_open) begin
        if (apb_psel !== 1'b1 || apb_penable !== 1'b1)
          fail("APB master left a transfer before PREADY or without an access phase");
        if ({apb_pwrite, apb_paddr, apb_pwdata} !== master_bus)
          fail("APB master changed address, direction or data within a transfer");
      end else if (master_seen && apb_penable === 1'b1) begin
        fail("APB master raised PENABLE without a setup cycle");
      end
      master_seen = 1'b1;
      master_open = (apb_psel === 1'b1) && !(apb_penable === 1'b1 && apb_pready === 1'b1);
      master_bus = {apb_pwrite, apb_paddr, apb_pwdata};
    end
  end

  // Resets
  function automatic void pixel_reset_begin();
    if (packet.size() > 0) begin
      resolve_packet(1'b1);
      packet.delete();
    end
    row_beat_count = 0;
    epoch.ended_by_reset = 1'b1;
    epoch = new();
    epoch.exact = !drops_allowed_def;
    epochs.push_back(epoch);
    pix_model.reset();
    regs.reset();
    tracker.reset(regs);
    stitch.reset();
    pending.delete();
    last_sent_frame = -1;
    walls_lost_total = 0;
    rows_dropped_model = 0;
    foreach (counter_base[n])
      counter_base[n] = 0;
    expect_closing = 1'b1;
    expect_aborted = 1'b1;
    previous_first_beat = -1;
  endfunction

  // APB master
  typedef struct {
    bit write;
    int address;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    longint first_cycle;
    longint last_cycle;
    longint first_pclk;
    longint last_pclk;
    realtime start_time;
    realtime end_time;
  } apb_result_t;

  // Stimulus changes 1 ns after a clock edge, and outputs are sampled at the edge
  localparam real DRIVE_DELAY_NS = 1.0;

  task automatic apb_access(input bit write, input int address, input bit [31:0] wdata, output apb_result_t result);
    int waits;
    result.write = write;
    result.address = address;
    result.wdata = wdata;
    result.rdata = '0;
    result.error = 1'b0;
    result.aborted = 1'b0;
    @(posedge pclk);
    result.first_cycle = cycle;
    result.first_pclk = pclk_cycle;
    result.start_time = $realtime;
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 14'(address);
    apb_pwdata = wdata;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (presetn !== 1'b1) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      result.aborted = 1'b1;
      result.last_cycle = cycle;
      result.last_pclk = pclk_cycle;
      result.end_time = $realtime;
      return;
    end
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        #(DRIVE_DELAY_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        result.aborted = 1'b1;
        result.last_cycle = cycle;
        result.last_pclk = pclk_cycle;
        result.end_time = $realtime;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %04h never ended", address));
        break;
      end
    end
    result.rdata = apb_prdata;
    result.error = apb_pslverr;
    result.last_cycle = cycle;
    result.last_pclk = pclk_cycle;
    result.end_time = $realtime;
    if ($isunknown({apb_pslverr, apb_prdata}) && !write)
      fail($sformatf("APB read of %04h returned unknown bits", address));
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Accesses back to back: each setup phase follows at once the cycle in which the access before it ended
  task automatic apb_chain(input bit writes[$], input int addresses[$], input bit [31:0] wdata[$],
                           output apb_result_t results[$]);
    apb_result_t result;
    int waits;
    results.delete();
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    foreach (addresses[n]) begin
      result.write = writes[n];
      result.address = addresses[n];
      result.wdata = wdata[n];
      result.aborted = 1'b0;
      result.first_cycle = cycle;
      result.first_pclk = pclk_cycle;
      result.start_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = writes[n];
      apb_paddr = 14'(addresses[n]);
      apb_pwdata = wdata[n];
      @(posedge pclk);
      #(DRIVE_DELAY_NS);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to %04h never ended", addresses[n]));
          break;
        end
      end
      result.rdata = apb_prdata;
      result.error = apb_pslverr;
      result.last_cycle = cycle;
      result.last_pclk = pclk_cycle;
      result.end_time = $realtime;
      results.push_back(result);
      #(DRIVE_DELAY_NS);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Model side of a completed access
  function automatic void apply_write(apb_result_t result);
    int view;
    int word_address;
    map_write_t record;
    word_address = result.address & 'h3FFC;
    if (regs.is_map(word_address)) begin
      record.macro = (word_address - ADDR_MODEL_MAP) >> 11;
      record.word = (word_address >> 2) & 511;
      record.value = result.wdata;
      record.first_cycle = result.first_cycle;
      record.last_cycle = result.last_cycle;
      tb_map[record.macro][record.word] = result.wdata;
      def_board.writes.push_back(record);
      return;
    end
    if (regs.is_counter(word_address)) begin
      counter_base[(word_address - ADDR_ROWS_DROPPED) >> 2] = counter_total(word_address);
      return;
    end
    view = regs.write(word_address, result.wdata);
    if (view >= 0)
      tracker.arm(view);
  endfunction

  task automatic reg_write_timed(input int address, input bit [31:0] data, output apb_result_t result);
    apb_access(1'b1, address, data, result);
    if (result.aborted)
      fail($sformatf("APB write of %04h was cut", address));
    else if (result.error)
      fail($sformatf("APB write of %04h ended with PSLVERR", address));
    else
      apply_write(result);
  endtask

  task automatic reg_write(input int address, input bit [31:0] data);
    apb_result_t result;
    reg_write_timed(address, data, result);
  endtask

  task automatic reg_read(input int address, output bit [31:0] data);
    apb_result_t result;
    apb_access(1'b0, address, '0, result);
    if (result.aborted)
      fail($sformatf("APB read of %04h was cut", address));
    else if (result.error)
      fail($sformatf("APB read of %04h ended with PSLVERR", address));
    data = result.rdata;
  endtask

  task automatic reg_check(input int address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  // PSLVERR as the register map decides it
  task automatic probe(input bit write, input int address, input bit [31:0] data);
    apb_result_t result;
    bit want_error;
    void'(regs.decode(address, write, want_error));
    apb_access(write, address, data, result);
    if (result.aborted || result.error !== want_error)
      fail($sformatf("APB %s of %04h ended with PSLVERR %0b, expected %0b", write ? "write" : "read", address,
                     result.error, want_error));
    else if (write && !result.error)
      apply_write(result);
  endtask

  task automatic map_write(input int macro, input int word, input bit [31:0] value);
    reg_write(ADDR_MODEL_MAP + 2048 * macro + 4 * word, value);
  endtask

  task automatic load_map(const ref map_t map);
    for (int word = 0; word < MAP_WORDS; word++)
      for (int macro = 0; macro < MAP_MACROS; macro++)
        map_write(macro, word, map[macro][word]);
  endtask

  task automatic check_map(input string when);
    bit [31:0] data;
    int bad;
    bad = 0;
    for (int word = 0; word < MAP_WORDS; word++) begin
      for (int macro = 0; macro < MAP_MACROS; macro++) begin
        reg_read(ADDR_MODEL_MAP + 2048 * macro + 4 * word, data);
        if (data !== tb_map[macro][word]) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: model map %0d word %0d reads %08h, expected %08h", when, macro, word, data,
                           tb_map[macro][word]));
        end
      end
    end
    if (bad > 4)
      fail($sformatf("%s: %0d model-map words wrong in all", when, bad));
  endtask

  // Counters as the model expects them
  function automatic int counter_total(int address);
    case (address & 'h3FFC)
      ADDR_ROWS_DROPPED: return rows_dropped_model;
      ADDR_ROWS_MALFORMED: return pix_model.rows_malformed;
      ADDR_ROWS_DISCARDED: return pix_model.rows_discarded;
      ADDR_RECORDS_DROPPED: return epoch.records_dropped;
      ADDR_CLUSTERS_LOST: return epoch.lost_total;
      ADDR_WALLS_LOST: return walls_lost_total;
      ADDR_FRAMES: return pix_model.frames_ended;
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] counter_expected(int address);
    int value;
    value = counter_total(address) - counter_base[((address & 'h3FFC) - ADDR_ROWS_DROPPED) >> 2];
    if ((address & 'h3FFC) == ADDR_FRAMES)
      return 32'(value & 'hFFFF);
    return 32'(saturate(value, 0, 65535));
  endfunction

  // Pixel source
  task automatic put_beat(input bit [31:0] data, input bit last, input bit user);
    bit accepted;
    s_pix_tdata = data;
    s_pix_tlast = last;
    s_pix_tuser = user;
    s_pix_tvalid = 1'b1;
    forever begin
      @(posedge pix_clk);
      accepted = (s_pix_tready === 1'b1 && pix_rst_n === 1'b1);
      #(DRIVE_DELAY_NS);
      if (accepted || source_abort)
        break;
    end
  endtask

  task automatic idle_input(input int cycles);
    s_pix_tvalid = 1'b0;
    s_pix_tlast = 1'b0;
    s_pix_tuser = 1'b0;
    repeat (cycles) begin
      @(posedge pix_clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  // One sensor row: beats, the beat that carries tlast (or -1), tuser on beat 0, and the blanking after it
  task automatic send_row(input int frame_tag, input int row_tag, input int beats, input int last_beat,
                          input bit user, input int gap);
    pixel_row_t pixels;
    scene.row_pixels(frame_tag, row_tag, pixels);
    send_pixels(frame_tag, pixels, beats, last_beat, user, gap);
  endtask

  task automatic send_pixels(input int frame_tag, input pixel_row_t pixels, input int beats, input int last_beat,
                             input bit user, input int gap);
    bit [31:0] data;
    int k;
    source_tag = frame_tag;
    for (int beat = 0; beat < beats; beat++) begin
      if (source_abort)
        break;
      k = beat % ROW_BEATS;
      row_beat_in_source = beat;
      data = {pixels[4 * k + 3], pixels[4 * k + 2], pixels[4 * k + 1], pixels[4 * k]};
      put_beat(data, beat == last_beat, user && beat == 0);
    end
    if (gap > 0 && !source_abort)
      idle_input(gap);
    else
      idle_input(0);
  endtask

  task automatic send_good_row(input int frame_tag, input int row_tag, input bit user);
    send_row(frame_tag, row_tag, ROW_BEATS, ROW_BEATS - 1, user, 24);
  endtask

  task automatic send_frame(input int frame_tag, input int rows, input int first_row = 0);
    for (int row = first_row; row < first_row + rows; row++) begin
      if (source_abort)
        break;
      send_good_row(frame_tag, row, row == 0);
    end
  endtask

  // Waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic drain(input int quiet_cycles = 1500);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge pix_clk);
      if (m_row_tvalid === 1'b1 || m_def_tvalid === 1'b1 || s_pix_tvalid)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Frame tag and row of a packet under way, judged by its first beat against the rows pending
  task automatic wait_row_beat(input int tag, input int row_index, input int beat);
    forever begin
      @(posedge pix_clk);
      if (packet.size() > 0 && row_beat_count >= beat && packet_frame == frame_id(tag) && packet_row == row_index)
        break;
    end
  endtask

  function automatic void identify_packet();
    out_row_t expected;
    swi_stitch_model trial;
    bit [31:0] want;
    packet_frame = -1;
    packet_row = -1;
    trial = new();
    trial.copy_from(stitch);
    foreach (pending[n]) begin
      if (pending[n].kind == EVENT_BAND_END) begin
        trial.band_end();
        continue;
      end
      if (pending[n].kind == EVENT_FRAME_END) begin
        trial.frame_end();
        continue;
      end
      if (pending[n].kind != EVENT_ROW)
        continue;
      trial.start_row(regs.default_d01, regs.default_d20);
      trial.row_output(pending[n].remapped, expected);
      want = {expected[3], expected[2], expected[1], expected[0]};
      if (packet[0].data === want) begin
        packet_frame = pending[n].frame;
        packet_row = pending[n].row_index;
        return;
      end
      if (!drops_allowed)
        return;
    end
  endfunction

  // Power-on: both resets low together, released apart
  task automatic power_on();
    pix_rst_n = 1'b0;
    presetn = 1'b0;
    s_pix_tvalid = 1'b0;
    s_pix_tdata = '0;
    s_pix_tlast = 1'b0;
    s_pix_tuser = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    m_row_tready = 1'b1;
    m_def_tready = 1'b1;
    #(97.3);
    presetn = 1'b1;
    #(41.9);
    pix_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic learn_and_load();
    map_t learned;
    learn_map(scene, regs, learned);
    load_map(learned);
    info("model map loaded");
  endtask

  // Checks at the end of a run
  task automatic final_checks();
    int problems;
    drain();
    if (packet.size() > 0)
      fail($sformatf("m_row packet of %0d beats left open at the end", packet.size()));
    settle_events();
    foreach (epochs[n]) begin
      problems = def_board.evaluate(epochs[n]);
      while (def_board.messages.size() > 0)
        fail({$sformatf("epoch %0d: ", n), def_board.messages.pop_front()});
      while (def_board.remarks.size() > 0)
        info({$sformatf("epoch %0d: ", n), def_board.remarks.pop_front()});
      if (problems > 0 && n < epochs.size())
        fail($sformatf("epoch %0d: the m_def stream does not match the model", n));
    end

    reg_check(ADDR_ID, ID_VALUE, "ID");
    foreach (regs.window_start[v])
      reg_check(ADDR_VIEW_WINDOW + 4 * v, regs.read_config(ADDR_VIEW_WINDOW + 4 * v), $sformatf("VIEW%0d_WINDOW", v));
    reg_check(ADDR_TRACK_THRESHOLD, regs.read_config(ADDR_TRACK_THRESHOLD), "TRACK_THRESHOLD");
    reg_check(ADDR_TRACK_GAIN, regs.read_config(ADDR_TRACK_GAIN), "TRACK_GAIN");
    reg_check(ADDR_RADIUS_MAX, regs.read_config(ADDR_RADIUS_MAX), "RADIUS_MAX");
    reg_check(ADDR_COMPARE_K, regs.read_config(ADDR_COMPARE_K), "COMPARE_K");
    reg_check(ADDR_STITCH_DEFAULT, regs.read_config(ADDR_STITCH_DEFAULT), "STITCH_DEFAULT");
    for (int v = 0; v < VIEWS; v++) begin
      reg_check(ADDR_VIEW_INIT + 4 * v, regs.read_config(ADDR_VIEW_INIT + 4 * v), $sformatf("VIEW%0d_INIT", v));
      reg_check(ADDR_VIEW_STATE + 4 * v, tracker.state_word(v), $sformatf("VIEW%0d_STATE", v));
    end
    reg_check(ADDR_STITCH_STATE, stitch.state_word(), "STITCH_STATE");
    reg_check(ADDR_ROWS_DROPPED, counter_expected(ADDR_ROWS_DROPPED), "ROWS_DROPPED");
    reg_check(ADDR_ROWS_MALFORMED, counter_expected(ADDR_ROWS_MALFORMED), "ROWS_MALFORMED");
    reg_check(ADDR_ROWS_DISCARDED, counter_expected(ADDR_ROWS_DISCARDED), "ROWS_DISCARDED");
    reg_check(ADDR_RECORDS_DROPPED, counter_expected(ADDR_RECORDS_DROPPED), "RECORDS_DROPPED");
    reg_check(ADDR_CLUSTERS_LOST, counter_expected(ADDR_CLUSTERS_LOST), "CLUSTERS_LOST");
    reg_check(ADDR_WALLS_LOST, counter_expected(ADDR_WALLS_LOST), "WALLS_LOST");
    reg_check(ADDR_FRAMES, counter_expected(ADDR_FRAMES), "FRAMES");

    foreach (epochs[n])
      foreach (epochs[n].received[r])
        if (epochs[n].received[r].last)
          info($sformatf("epoch %0d, cycle %0d: %s", n, epochs[n].received[r].cycle,
                         record_text(epochs[n].received[r].data, 1'b1)));
    foreach (dropped_rows[n])
      info($sformatf("row %0d of frame %0d was dropped", dropped_rows[n].row_index, dropped_rows[n].frame));
    info($sformatf("%0d rows sent, %0d dropped, %0d records and %0d summaries received, %0d map words read two ways",
                   sent_rows.size(), dropped_rows.size(), records_seen, summaries_seen, def_board.ambiguous_words));
  endtask

  // Register state after an idle period
  task automatic check_state(input string when);
    for (int v = 0; v < VIEWS; v++)
      reg_check(ADDR_VIEW_STATE + 4 * v, tracker.state_word(v), $sformatf("%s: VIEW%0d_STATE", when, v));
    reg_check(ADDR_STITCH_STATE, stitch.state_word(), {when, ": STITCH_STATE"});
  endtask

  // After a drain nothing is in flight, so rows still pending were dropped
  function automatic void settle_events();
    swi_row_event item;
    while (pending.size() > 0) begin
      item = pending.pop_front();
      if (item.kind == EVENT_ROW) begin
        if (drops_allowed)
          log_dropped(item);
        else
          fail($sformatf("row %0d of frame %0d was never sent on m_row", item.row_index, item.frame));
      end else begin
        pass_event(item);
      end
    end
  endfunction

  function automatic bit was_dropped(int frame, int row_index);
    foreach (dropped_rows[n])
      if (dropped_rows[n].frame == frame && dropped_rows[n].row_index == row_index)
        return 1'b1;
    return 1'b0;
  endfunction

  // Test sequences

  function automatic void allow_def_drops(input bit allow, input int exact_frames = 0);
    drops_allowed_def = allow;
    epoch.exact = !allow;
    epoch.exact_frames = exact_frames;
  endfunction

  function automatic int frame_id(int tag);
    if (!frame_of_tag.exists(tag))
      return -100;
    return frame_of_tag[tag];
  endfunction

  task automatic wait_frame_row(input int tag, input int row_index);
    forever begin
      @(posedge pix_clk);
      if (frame_of_tag.exists(tag) && pix_model.frame == frame_of_tag[tag] && pix_model.row_index >= row_index)
        break;
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "pix_reset": test_pix_reset();
      "apb_reset": test_apb_reset();
      "apb_handshake": test_apb_handshake();
      "malformed": test_malformed();
      "tracker": test_tracker();
      "tracker_write": test_tracker_write();
      "row_stall": test_row_stall();
      "def_stall": test_def_stall();
      "map_collide": test_map_collide();
      "stitch": test_stitch();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // SRAM port enables, counted by the SRAM models per macro type (0: 256x32, 1: 512x32)
  typedef struct {
    longint port0_writes [2];
    longint port0_reads [2];
    longint port1_reads [2];
  } sram_counts_t;

  function automatic sram_counts_t sram_counts();
    sram_counts_t counts;
    for (int kind = 0; kind < 2; kind++) begin
      counts.port0_writes[kind] = longint'(sram_activity_pkg::port0_writes[kind]);
      counts.port0_reads[kind] = longint'(sram_activity_pkg::port0_reads[kind]);
      counts.port1_reads[kind] = longint'(sram_activity_pkg::port1_reads[kind]);
    end
    return counts;
  endfunction

  function automatic sram_counts_t sram_since(const ref sram_counts_t earlier);
    sram_counts_t counts;
    counts = sram_counts();
    for (int kind = 0; kind < 2; kind++) begin
      counts.port0_writes[kind] -= earlier.port0_writes[kind];
      counts.port0_reads[kind] -= earlier.port0_reads[kind];
      counts.port1_reads[kind] -= earlier.port1_reads[kind];
    end
    return counts;
  endfunction

  function automatic string sram_text(const ref sram_counts_t counts);
    return $sformatf("256x32 port 0 %0d writes %0d reads, port 1 %0d reads; 512x32 port 0 %0d writes %0d reads, port 1 %0d reads",
                     counts.port0_writes[0], counts.port0_reads[0], counts.port1_reads[0], counts.port0_writes[1],
                     counts.port0_reads[1], counts.port1_reads[1]);
  endfunction

  // Enables per row of the workload. The 256x32 macros hold the line buffers, the row buffers and the record
  // FIFO: 256 line-buffer writes, 111 line-buffer reads on each port at the workload's radii, 150 row-buffer
  // writes and 146 row-buffer reads on each port. The FIFO adds one write and one read for each m_def beat,
  // which may fall in different rows. The four model maps give 64 comparator reads each on port 1.
  localparam int ROW_WRITES_256 = 256 + 150;
  localparam int ROW_READS_256 = 111 + 146;
  localparam int ROW_READS_512 = 4 * 64;

  // The first two rows fill the pipeline: the remap of a row and the stitching of the row before run in the
  // next row's input time.
  localparam int PIPELINE_ROWS = 2;

  sram_counts_t sram_row_before;
  int sram_rows;
  longint sram_fifo_writes;
  longint sram_fifo_reads;

  function automatic void sram_row_check(input int frame, input int row);
    sram_counts_t counts;
    counts = sram_since(sram_row_before);
    sram_row_before = sram_counts();
    sram_rows++;
    if (sram_rows <= PIPELINE_ROWS)
      return;
    sram_fifo_writes += counts.port0_writes[0] - ROW_WRITES_256;
    sram_fifo_reads += counts.port1_reads[0] - ROW_READS_256;
    if (counts.port0_reads[0] != ROW_READS_256 || counts.port0_writes[0] < ROW_WRITES_256 ||
        counts.port1_reads[0] < ROW_READS_256 || counts.port0_writes[1] != 0 || counts.port0_reads[1] != 0 ||
        counts.port1_reads[1] != ROW_READS_512)
      fail($sformatf("SRAM enables in the time of frame %0d row %0d: %s; expected 256x32 port 0 %0d writes and more, %0d reads, port 1 %0d reads and more; 512x32 port 1 %0d reads",
                     frame, row, sram_text(counts), ROW_WRITES_256, ROW_READS_256, ROW_READS_256, ROW_READS_512));
  endfunction

  // Two frames at one row every 280 cycles with m_row and m_def always ready
  task automatic test_workload();
    sram_counts_t run_before;
    sram_counts_t counts;
    int rows;
    int beats;
    int beats_before;
    scene.add_defect(1, 10, 14, 60.0, 4.0, 10);
    scene.add_defect(1, 40, 41, 250.0, 8.0, 250);
    scene.add_defect(1, 70, 75, 171.0, 3.0, 20);
    scene.add_defect(1, 100, 127, 400.0, 5.0, 15);
    scene.add_defect(2, 0, 3, 300.0, 6.0, 240);
    scene.add_defect(2, 50, 60, 20.0, 2.0, 10);
    scene.add_defect(2, 90, 92, 505.0, 10.0, 5);
    run_before = sram_counts();
    learn_and_load();
    counts = sram_since(run_before);
    if (counts.port0_writes[1] != MAP_MACROS * MAP_WORDS || counts.port0_reads[1] != 0 || counts.port1_reads[1] != 0 ||
        counts.port0_writes[0] != 0 || counts.port0_reads[0] != 0 || counts.port1_reads[0] != 0)
      fail($sformatf("SRAM enables during the map load: %s; expected only %0d writes on 512x32 port 0", sram_text(counts),
                     MAP_MACROS * MAP_WORDS));

    // The aborted summary that leaves reset has passed the FIFO by now, so it counts before the window.
    measuring = 1'b1;
    run_before = sram_counts();
    beats_before = records_seen + summaries_seen;
    sram_row_before = run_before;
    sram_rows = 0;
    sram_fifo_writes = 0;
    sram_fifo_reads = 0;
    for (int frame = 1; frame <= 2; frame++)
      for (int row = 0; row < FRAME_ROWS; row++) begin
        send_good_row(frame, row, row == 0);
        sram_row_check(frame, row);
      end
    idle_input(0);
    drain();
    measuring = 1'b0;

    // whole run, the last rows' remap and stitching included
    counts = sram_since(run_before);
    rows = 2 * FRAME_ROWS;
    beats = records_seen + summaries_seen - beats_before;
    if (counts.port0_writes[0] != rows * ROW_WRITES_256 + beats || counts.port0_reads[0] != rows * ROW_READS_256 ||
        counts.port1_reads[0] != rows * ROW_READS_256 + beats || counts.port0_writes[1] != 0 ||
        counts.port0_reads[1] != 0 || counts.port1_reads[1] != rows * ROW_READS_512)
      fail($sformatf("SRAM enables over %0d rows and %0d m_def beats: %s", rows, beats, sram_text(counts)));
    if (sram_fifo_writes > beats || sram_fifo_reads > beats)
      fail($sformatf("%0d and %0d SRAM enables beyond the row figures, for %0d m_def beats", sram_fifo_writes,
                     sram_fifo_reads, beats));
    info($sformatf("SRAM enables over %0d rows and %0d m_def beats: %s", rows, beats, sram_text(counts)));
    $display("FIGURE row_cycles %0d", longest_row_interval);
    $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
    $display("FIGURE row_latency_cycles %0d", longest_row_latency);
  endtask

  // pix_rst_n alone: during a model-map load, then in mid-row after records have left
  typedef struct {
    int word;
    bit [31:0] old_value;
    bit [31:0] new_value;
    apb_result_t result;
  } load_access_t;

  task automatic test_pix_reset();
    load_access_t accesses[$];
    load_access_t access;
    apb_result_t result;
    realtime assert_time;
    realtime release_time;
    bit [31:0] data;
    bit [31:0] new_value;
    int loader_word;
    bit loader_busy;
    longint release_cycle;
    longint accepted_cycle;
    int frame_before;
    bit [31:0] cut_old;
    bit [31:0] cut_new;
    apb_result_t cut_result;
    scene.add_defect(1, 3, 9, 100.0, 5.0, 10);
    scene.add_defect(1, 5, 6, 300.0, 4.0, 250);
    scene.add_defect(2, 20, 25, 200.0, 6.0, 10);
    scene.add_defect(2, 60, 61, 450.0, 3.0, 240);
    scene.add_defect(2, 120, 127, 30.0, 4.0, 10);
    watchdog_cycles = 500000;
    learn_and_load();

    // Rewrite part of macro 1 and assert the reset in the middle of it
    loader_word = 0;
    loader_busy = 1'b0;
    fork
      begin
        for (int word = 100; word < 228; word++) begin
          access.word = word;
          access.old_value = tb_map[1][word];
          access.new_value = tb_map[1][word] ^ 32'h0100_0100;
          loader_word = word;
          loader_busy = 1'b1;
          apb_access(1'b1, ADDR_MODEL_MAP + 2048 + 4 * word, access.new_value, access.result);
          loader_busy = 1'b0;
          accesses.push_back(access);
        end
      end
      begin
        forever begin
          @(posedge pclk);
          if (loader_word == 160 && loader_busy && apb_penable === 1'b1)
            break;
        end
        #(7.9);
        pix_rst_n = 1'b0;
        assert_time = $realtime;
        pixel_reset_begin();
        info("pix_rst_n asserted during the model-map load");
        #(613.7);
        pix_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    foreach (accesses[n]) begin
      reg_read(ADDR_MODEL_MAP + 2048 + 4 * accesses[n].word, data);
      if (accesses[n].result.end_time < assert_time) begin
        if (accesses[n].result.error || data !== accesses[n].new_value)
          fail($sformatf("map word %0d written before the reset: PSLVERR %0b, reads %08h, expected %08h",
                         accesses[n].word, accesses[n].result.error, data, accesses[n].new_value));
      end else if (accesses[n].result.start_time > release_time) begin
        if (accesses[n].result.error || data !== accesses[n].new_value)
          fail($sformatf("map word %0d written after the reset ended: PSLVERR %0b, reads %08h, expected %08h",
                         accesses[n].word, accesses[n].result.error, data, accesses[n].new_value));
      end else if (accesses[n].result.start_time > assert_time + 4 * pclk_period_ns) begin
        if (!accesses[n].result.error || data !== accesses[n].old_value)
          fail($sformatf("map word %0d written while pclk saw the reset: PSLVERR %0b, reads %08h, expected %08h",
                         accesses[n].word, accesses[n].result.error, data, accesses[n].old_value));
        if (accesses[n].result.last_pclk - accesses[n].result.first_pclk > 4)
          fail($sformatf("APB access during the pixel reset took %0d pclk cycles",
                         accesses[n].result.last_pclk - accesses[n].result.first_pclk));
      end else begin
        if (data !== accesses[n].old_value && data !== accesses[n].new_value)
          fail($sformatf("map word %0d cut by the reset reads %08h, neither %08h nor %08h", accesses[n].word,
                         data, accesses[n].old_value, accesses[n].new_value));
        else
          info($sformatf("map word %0d cut by the reset kept its %s value", accesses[n].word,
                         (data === accesses[n].new_value) ? "new" : "old"));
      end
      if (data !== tb_map[1][accesses[n].word]) begin
        tb_map[1][accesses[n].word] = data;
        def_board.writes.push_back('{macro: 1, word: accesses[n].word, value: data,
                                     first_cycle: accesses[n].result.first_cycle, last_cycle: cycle});
      end
    end

    // Traffic, then the reset in mid-row once records and part of a row have left
    fork
      send_frame(1, 60);
      begin
        forever begin
          @(posedge pix_clk);
          if (records_seen >= 1 && current_row_frame == frame_id(1) && current_row_index >= 28 &&
              row_beat_count >= 40 && row_beat_count <= 90)
            break;
        end
        #(3.3);
        source_abort = 1'b1;
        pix_rst_n = 1'b0;
        frame_before = pix_model.frame;
        pixel_reset_begin();
        info($sformatf("pix_rst_n asserted in mid-row, %0d records received", records_seen));
      end
    join
    idle_input(0);

    // Accesses while pclk sees the reset end at once with PSLVERR and no effect
    repeat (6) @(posedge pclk);
    new_value = tb_map[3][5] ^ 32'hFFFF_FFFF;
    apb_access(1'b1, ADDR_MODEL_MAP + 3 * 2048 + 4 * 5, new_value, result);
    if (!result.error)
      fail("map write while the pixel domain is in reset ended without PSLVERR");
    if (result.last_pclk - result.first_pclk > 4)
      fail($sformatf("map write during the pixel reset took %0d pclk cycles", result.last_pclk - result.first_pclk));
    apb_access(1'b0, ADDR_ID, '0, result);
    if (!result.error)
      fail("register read while the pixel domain is in reset ended without PSLVERR");
    wait_cycles(40);

    // Release, with an APB access and a pixel beat in the first cycle after it
    @(posedge pix_clk);
    #(4.1);
    pix_rst_n = 1'b1;
    source_abort = 1'b0;
    release_cycle = cycle;
    accepted_cycle = -1;
    fork
      begin
        apb_access(1'b0, ADDR_ID, '0, result);
        if (result.error || result.rdata !== ID_VALUE)
          fail($sformatf("first APB access after pix_rst_n: PSLVERR %0b, ID %08h", result.error, result.rdata));
        if (result.first_pclk > 0)
          info($sformatf("first APB access after pix_rst_n took %0d pclk cycles",
                         result.last_pclk - result.first_pclk));
      end
      begin
        fork
          send_frame(2, FRAME_ROWS);
          begin
            forever begin
              @(posedge pix_clk);
              if (s_pix_tvalid && s_pix_tready === 1'b1) begin
                accepted_cycle = cycle;
                break;
              end
            end
            info($sformatf("first pixel beat after pix_rst_n accepted %0d cycles after the release",
                           accepted_cycle - release_cycle));
            if (accepted_cycle - release_cycle > 4)
              fail($sformatf("s_pix_tready rose %0d cycles after pix_rst_n was released",
                             accepted_cycle - release_cycle));
          end
        join
      end
    join
    idle_input(0);
    drain();

    // A reset once exactly 127 beats of a row have left: the closing beat must not complete that row
    fork
      send_frame(3, 40);
      begin
        wait_row_beat(3, 12, 2);
        row_stop_beats = 127;
        forever begin
          @(posedge pix_clk);
          if (row_port_beats == 127 && m_row_tready === 1'b0)
            break;
        end
        wait_cycles(3);

        // The reset also cuts a map write while its request waits for the acknowledge
        cut_old = tb_map[2][300];
        cut_new = cut_old ^ 32'h0004_0004;
        fork
          apb_access(1'b1, ADDR_MODEL_MAP + 2 * 2048 + 4 * 300, cut_new, cut_result);
          begin
            forever begin
              @(posedge pclk);
              if (apb_penable === 1'b1)
                break;
            end
            @(posedge pclk);
            #(7.9);
            info($sformatf("pix_rst_n asserted with %0d beats of a row sent", row_beat_count));
            if (row_beat_count != 127)
              fail($sformatf("the stall held m_row after %0d beats, not 127", row_beat_count));
            source_abort = 1'b1;
            pix_rst_n = 1'b0;
            pixel_reset_begin();
          end
        join
      end
    join
    idle_input(0);
    wait_cycles(30);
    @(posedge pix_clk);
    #(4.1);
    pix_rst_n = 1'b1;
    source_abort = 1'b0;
    row_stop_beats = 0;
    wait_cycles(10);

    // STITCH_STATE is zero after the reset, and STITCH_DEFAULT written now applies to the first frame's band 0
    reg_check(ADDR_STITCH_STATE, 32'h0, "STITCH_STATE after the reset");
    reg_read(ADDR_MODEL_MAP + 2 * 2048 + 4 * 300, data);
    if (data !== cut_old && data !== cut_new)
      fail($sformatf("map write cut while waiting for its acknowledge left %08h, neither %08h nor %08h", data, cut_old,
                     cut_new));
    else
      info($sformatf("map write cut while waiting for its acknowledge %s (PSLVERR %0b)",
                     (data === cut_new) ? "took effect" : "had no effect", cut_result.error));
    tb_map[2][300] = data;
    def_board.writes.push_back('{macro: 2, word: 300, value: data, first_cycle: cut_result.first_cycle,
                                 last_cycle: cycle});
    reg_write(ADDR_STITCH_DEFAULT, {19'd0, 5'(-1), 3'd0, 5'(2)});
    reg_check(ADDR_STITCH_STATE, 32'h0, "STITCH_STATE before the first row");
    send_frame(4, 20);
    idle_input(0);
    drain();
    check_state("first frame after the reset");

    // A reset in test mode, where the reset pin acts on the flops without its synchronizer
    test_mode = 1'b1;
    wait_cycles(4);
    #(3.3);
    pix_rst_n = 1'b0;
    pixel_reset_begin();
    wait_cycles(6);
    #(5.1);
    pix_rst_n = 1'b1;
    wait_cycles(2);
    if (s_pix_tready !== 1'b1)
      fail("s_pix_tready was still low two cycles after pix_rst_n was released in test mode");

    // Leave test mode only once the synchronizer has caught up, or its output would reset the domain again
    wait_cycles(8);
    test_mode = 1'b0;
    send_frame(5, 4);
    idle_input(0);
    drain();
    check_map("after the pixel resets");
  endtask

  // Back-to-back accesses that change direction and address at every access
  task automatic back_to_back();
    bit writes[$];
    int addresses[$];
    bit [31:0] wdata[$];
    apb_result_t results[$];
    bit want_error;
    bit [31:0] want;
    writes = '{0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0};
    addresses = '{ADDR_ID, ADDR_COMPARE_K, ADDR_VIEW_WINDOW + 8, ADDR_MODEL_MAP + 3 * 2048 + 4 * 500,
                  ADDR_MODEL_MAP + 3 * 2048 + 4 * 500, ADDR_STITCH_DEFAULT, ADDR_TRACK_THRESHOLD, ADDR_FRAMES,
                  ADDR_ID, ADDR_FRAMES, 'h004, ADDR_VIEW_INIT + 4, ADDR_COMPARE_K, ADDR_MODEL_MAP + 4 * 3,
                  ADDR_MODEL_MAP + 4 * 3};
    wdata = '{32'h0, 32'h0000_0050, 32'h0, tb_map[3][500] ^ 32'h0100_0001, 32'h0, 32'h0000_0301, 32'h0,
              32'hFFFF_FFFF, 32'h1, 32'h0, 32'h0, 32'h0960_1FF8, 32'h0, tb_map[0][3] ^ 32'h0002_0000, 32'h0};
    apb_chain(writes, addresses, wdata, results);
    foreach (results[n]) begin
      void'(regs.decode(addresses[n], writes[n], want_error));
      if (results[n].error !== want_error) begin
        fail($sformatf("back-to-back %s of %04h ended with PSLVERR %0b, expected %0b", writes[n] ? "write" : "read",
                       addresses[n], results[n].error, want_error));
        continue;
      end
      if (writes[n]) begin
        if (!want_error)
          apply_write(results[n]);
        continue;
      end
      if (want_error)
        continue;
      if (regs.is_map(addresses[n]))
        want = tb_map[(addresses[n] - ADDR_MODEL_MAP) >> 11][(addresses[n] >> 2) & 511];
      else if (regs.is_counter(addresses[n]))
        want = counter_expected(addresses[n]);
      else
        want = regs.read_config(addresses[n]);
      if (results[n].rdata !== want)
        fail($sformatf("back-to-back read of %04h returned %08h, expected %08h", addresses[n], results[n].rdata,
                       want));
    end
    reg_write(ADDR_STITCH_DEFAULT, 32'h0);
  endtask

  // presetn alone during APB and stream traffic
  task automatic test_apb_reset();
    apb_result_t result;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    int word;
    int macro;
    real cut_delays[$] = '{9.7, 16.3, 23.9, 31.1, 38.5, 45.7, 53.3};
    scene.add_defect(1, 10, 20, 120.0, 5.0, 10);
    scene.add_defect(1, 60, 70, 380.0, 3.0, 250);
    scene.add_defect(1, 115, 127, 250.0, 6.0, 15);
    learn_and_load();

    // Register map: holes, read-only registers, unlisted bits, address bits 1:0, the last map word
    probe(1'b0, 'h004, '0);
    probe(1'b1, 'h01C, 32'h1);
    probe(1'b0, 'h054, '0);
    probe(1'b0, 'h07C, '0);
    probe(1'b0, 'h1FFC, '0);
    probe(1'b1, ADDR_ID, 32'h1);
    probe(1'b1, ADDR_VIEW_STATE + 4, 32'h1);
    probe(1'b1, ADDR_STITCH_STATE, 32'h1);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_TRACK_GAIN, 32'hFFFF_FFFF);
    reg_check(ADDR_TRACK_GAIN, 32'h7, "TRACK_GAIN after a write of all ones");
    reg_write(ADDR_TRACK_GAIN, 32'h2);
    reg_write(ADDR_VIEW_WINDOW, 32'hFFFF_FFFF);
    reg_check(ADDR_VIEW_WINDOW, 32'h03FF_03FF, "VIEW0_WINDOW after a write of all ones");
    reg_write(ADDR_VIEW_WINDOW, 32'h0145_0010);
    reg_write(ADDR_VIEW_INIT + 8, 32'hFFFF_FFFF);
    reg_check(ADDR_VIEW_INIT + 8, 32'h0FFF_3FFF, "VIEW2_INIT after a write of all ones");
    reg_write(ADDR_VIEW_INIT + 8, 32'h0960_3548);
    reg_write(ADDR_TRACK_THRESHOLD + 3, 32'h28);
    reg_check(ADDR_TRACK_THRESHOLD, 32'h28, "TRACK_THRESHOLD written with address bits 1:0 set");
    reg_write(ADDR_COMPARE_K, 32'hFFFF_FF50);
    reg_check(ADDR_COMPARE_K + 2, 32'h50, "COMPARE_K");
    reg_write(ADDR_STITCH_DEFAULT, 32'hFFFF_E0F7);
    reg_check(ADDR_STITCH_DEFAULT, 32'h0000_0018, "STITCH_DEFAULT after a write of -9 and 0");
    reg_write(ADDR_STITCH_DEFAULT, 32'h0);
    map_write(3, 511, tb_map[3][511] ^ 32'h0001_0000);
    reg_check(ADDR_MODEL_MAP + 2048 * 3 + 4 * 511 + 3, tb_map[3][511], "last model-map word");
    reg_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    reg_check(ADDR_FRAMES, 32'h0, "FRAMES after a write");
    reg_check('h10 + 1, 32'hA0, "RADIUS_MAX");
    back_to_back();

    // presetn at several points of a map write, so that it also meets the pixel half in mid-access
    foreach (cut_delays[n]) begin
      macro = n % 4;
      word = 7 * 64 + 20 + n;
      old_value = tb_map[macro][word];
      new_value = old_value ^ 32'h0800_0800;
      fork
        apb_access(1'b1, ADDR_MODEL_MAP + 2048 * macro + 4 * word, new_value, result);
        begin
          forever begin
            @(posedge pclk);
            if (apb_penable === 1'b1)
              break;
          end
          #(cut_delays[n]);
          presetn = 1'b0;
        end
      join
      #(97.1);
      presetn = 1'b1;
      reg_read(ADDR_MODEL_MAP + 2048 * macro + 4 * word, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("map write cut by presetn %0.1f ns into its access left %08h, neither %08h nor %08h",
                       cut_delays[n], data, old_value, new_value));
      tb_map[macro][word] = data;
      def_board.writes.push_back('{macro: macro, word: word, value: data, first_cycle: result.first_cycle,
                                   last_cycle: cycle});
    end

    row_ready_random = 15;
    def_ready_random = 15;
    fork
      send_frame(1, FRAME_ROWS);
      begin
        wait_cycles(1500);
        for (int n = 0; n < 12; n++) begin
          reg_check(ADDR_ID, ID_VALUE, "ID during traffic");
          reg_check(ADDR_TRACK_THRESHOLD, 32'h28, "TRACK_THRESHOLD during traffic");
          macro = n % 4;
          word = 448 + 3 * n;
          map_write(macro, word, tb_map[macro][word]);
          word = 5 * n;
          reg_check(ADDR_MODEL_MAP + 2048 * macro + 4 * word, tb_map[macro][word], "model map during traffic");
        end

        // Cut a map write to a band-7 word with presetn
        macro = 2;
        word = 7 * 64 + 10;
        old_value = tb_map[macro][word];
        new_value = old_value ^ 32'hFF00_FF00;
        fork
          apb_access(1'b1, ADDR_MODEL_MAP + 2048 * macro + 4 * word, new_value, result);
          begin
            forever begin
              @(posedge pclk);
              if (apb_penable === 1'b1)
                break;
            end
            #(3.1);
            presetn = 1'b0;
          end
        join
        if (!result.aborted)
          fail("presetn did not cut the map write");
        #(183.7);
        while (!(s_pix_tvalid && row_beat_in_source < 200))
          @(posedge pix_clk);
        #(5.3);
        presetn = 1'b1;
        @(posedge pix_clk);
        if (!(s_pix_tvalid && s_pix_tready === 1'b1))
          fail("no pixel beat was taken in the first cycle after presetn was released");
        apb_access(1'b0, ADDR_ID, '0, result);
        if (result.aborted || result.error || result.rdata !== ID_VALUE)
          fail($sformatf("first APB access after presetn: PSLVERR %0b, ID %08h", result.error, result.rdata));
        reg_read(ADDR_MODEL_MAP + 2048 * macro + 4 * word, data);
        if (data !== old_value && data !== new_value)
          fail($sformatf("map write cut by presetn left %08h, neither %08h nor %08h", data, old_value, new_value));
        else
          info($sformatf("map write cut by presetn %s", (data === new_value) ? "took effect" : "had no effect"));
        tb_map[macro][word] = data;
        def_board.writes.push_back('{macro: macro, word: word, value: data, first_cycle: result.first_cycle - 40,
                                     last_cycle: cycle});

        // Cut a register read
        fork
          apb_access(1'b0, ADDR_VIEW_WINDOW, '0, result);
          begin
            forever begin
              @(posedge pclk);
              if (apb_penable === 1'b1)
                break;
            end
            #(5.5);
            presetn = 1'b0;
          end
        join
        #(95.2);
        presetn = 1'b1;
        apb_access(1'b1, ADDR_TRACK_GAIN, 32'h2, result);
        if (result.aborted || result.error)
          fail("first APB write after presetn did not complete");
        reg_check(ADDR_TRACK_GAIN, 32'h2, "TRACK_GAIN after presetn");

        // presetn while the bus is idle
        repeat (20) @(posedge pclk);
        #(2.9);
        presetn = 1'b0;
        #(77.7);
        presetn = 1'b1;
        apb_access(1'b0, ADDR_COMPARE_K, '0, result);
        if (result.aborted || result.error || result.rdata !== 32'h50)
          fail($sformatf("first APB read after presetn: PSLVERR %0b, COMPARE_K %08h", result.error, result.rdata));
        for (int n = 0; n < 12; n++) begin
          reg_check(ADDR_TRACK_THRESHOLD, 32'h28, "TRACK_THRESHOLD after presetn");
          map_write(n % 4, 100 + n, tb_map[n % 4][100 + n]);
        end
      end
    join
    idle_input(0);
    row_ready_random = 0;
    def_ready_random = 0;
  endtask

  // Register value that a read must return
  function automatic bit [31:0] read_expected(int address);
    int word_address;
    word_address = address & 'h3FFC;
    if (regs.is_map(word_address))
      return tb_map[(word_address - ADDR_MODEL_MAP) >> 11][(word_address >> 2) & 511];
    if (regs.is_counter(word_address))
      return counter_expected(word_address);
    if (word_address >= ADDR_VIEW_STATE && word_address < ADDR_VIEW_STATE + 4 * VIEWS)
      return tracker.state_word((word_address - ADDR_VIEW_STATE) >> 2);
    if (word_address == ADDR_STITCH_STATE)
      return stitch.state_word();
    return regs.read_config(word_address);
  endfunction

  // One access after an idle gap in which the bus shows the other direction, another address and other data. APB
  // leaves these signals free while PSEL is low, so the slave must take only what the setup cycle shows.
  task automatic access_after_idle(input bit write, input int address, input bit [31:0] wdata,
                                   input int idle_address);
    apb_result_t result;
    bit want_error;
    bit [31:0] want;
    repeat (6) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_pwrite = !write;
    apb_paddr = 14'(idle_address);
    apb_pwdata = ~wdata;
    void'(regs.decode(address, write, want_error));
    apb_access(write, address, wdata, result);
    if (result.aborted || result.error !== want_error) begin
      fail($sformatf("APB %s of %04h after an idle bus ended with PSLVERR %0b, expected %0b",
                     write ? "write" : "read", address, result.error, want_error));
      return;
    end
    if (write) begin
      if (!want_error)
        apply_write(result);
      return;
    end
    want = want_error ? 32'h0 : read_expected(address);
    if (result.rdata !== want)
      fail($sformatf("APB read of %04h after an idle bus returned %08h, expected %08h", address, result.rdata,
                     want));
  endtask

  // pclk runs at 50 ns here. At 20 ns the register file takes a request only after its first pclk cycle, so held
  // flops that load late or follow the bus still look right at the ports. Reads and writes alternate at changing
  // addresses, first one at a time after an idle bus, then back to back, where the bus moves on while the
  // acknowledge is still high.
  task automatic test_apb_handshake();
    bit writes[$];
    int addresses[$];
    bit [31:0] wdata[$];
    writes = '{1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0};
    addresses = '{ADDR_TRACK_THRESHOLD, ADDR_COMPARE_K, ADDR_VIEW_WINDOW + 4, ADDR_TRACK_THRESHOLD,
                  ADDR_MODEL_MAP + 2048 + 4 * 77, ADDR_VIEW_WINDOW + 4, ADDR_COMPARE_K,
                  ADDR_MODEL_MAP + 2048 + 4 * 77, ADDR_STITCH_DEFAULT, ADDR_ID, ADDR_MODEL_MAP + 2 * 2048 + 4 * 300,
                  ADDR_STITCH_DEFAULT, ADDR_TRACK_GAIN, ADDR_MODEL_MAP + 2 * 2048 + 4 * 300, ADDR_ID,
                  ADDR_TRACK_GAIN, ADDR_ROWS_DROPPED, ADDR_VIEW_STATE + 4, ADDR_VIEW_INIT + 8, ADDR_RADIUS_MAX,
                  ADDR_RADIUS_MAX, ADDR_VIEW_INIT + 8};
    wdata = '{32'h0000_0037, 32'h0, 32'h02A0_0170, 32'h0, 32'hA5C3_5A3C, 32'h0, 32'h0000_005A, 32'h0,
              32'h0000_1D03, 32'h0, 32'h1234_5678, 32'h0, 32'h0000_0005, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0,
              32'h0960_3548, 32'h0, 32'h0000_0090, 32'h0};
    foreach (addresses[n])
      access_after_idle(writes[n], addresses[n], wdata[n], addresses[(n + addresses.size() - 1) % addresses.size()]);
    back_to_back();
  endtask

  // One-beat rows with tlast, one a cycle
  task automatic send_discarded(input int rows);
    s_pix_tdata = '0;
    s_pix_tlast = 1'b1;
    s_pix_tuser = 1'b0;
    s_pix_tvalid = 1'b1;
    repeat (rows) begin
      @(posedge pix_clk);
      #(DRIVE_DELAY_NS);
    end
    idle_input(0);
  endtask

  // While no frame is open: ROWS_DISCARDED saturates, then a clear meets a stream of increments. The cycle of the
  // clear is not known here, so its reading is bounded by the rows counted before and after the access.
  task automatic discard_burst();
    apb_result_t result;
    bit [31:0] data;
    int before_clear;
    int after_clear;
    int low;
    int high;
    send_discarded(65540);
    wait_cycles(8);
    reg_check(ADDR_ROWS_DISCARDED, counter_expected(ADDR_ROWS_DISCARDED), "ROWS_DISCARDED after 65,540 more");
    fork
      send_discarded(3000);
      begin
        wait_cycles(1000);
        before_clear = pix_model.rows_discarded;
        apb_access(1'b1, ADDR_ROWS_DISCARDED, 32'h0, result);
        after_clear = pix_model.rows_discarded;
      end
    join
    wait_cycles(8);
    reg_read(ADDR_ROWS_DISCARDED, data);
    low = pix_model.rows_discarded - after_clear;
    high = pix_model.rows_discarded - before_clear + 8;
    if (result.error || int'(data) < low || int'(data) > high)
      fail($sformatf("ROWS_DISCARDED cleared during a stream reads %0d, expected %0d to %0d (PSLVERR %0b)", data, low,
                     high, result.error));
    else
      info($sformatf("ROWS_DISCARDED cleared during a stream reads %0d (%0d to %0d)", data, low, high));
    counter_base[(ADDR_ROWS_DISCARDED - ADDR_ROWS_DROPPED) >> 2] = pix_model.rows_discarded - int'(data);
  endtask

  // Short, long and cut rows, frames shorter and longer than 128 rows, rows before the first frame
  task automatic test_malformed();
    scene.add_defect(1, 2, 8, 150.0, 5.0, 10);
    scene.add_defect(2, 10, 12, 260.0, 4.0, 250);
    scene.add_defect(4, 30, 35, 350.0, 4.0, 250);
    scene.add_defect(4, 120, 127, 60.0, 3.0, 10);
    scene.add_defect(5, 5, 7, 480.0, 6.0, 10);
    learn_and_load();
    for (int address = ADDR_ROWS_DROPPED; address <= ADDR_CLUSTERS_LOST; address += 4)
      reg_write(address, 32'h0);
    drops_allowed = 1'b1;
    row_ready_random = 10;
    def_ready_random = 10;
    send_row(9, 0, ROW_BEATS, ROW_BEATS - 1, 1'b0, 24);
    send_row(9, 1, ROW_BEATS, ROW_BEATS - 1, 1'b0, 24);
    send_row(9, 2, 100, -1, 1'b0, 0);
    send_row(9, 3, ROW_BEATS, ROW_BEATS - 1, 1'b0, 24);
    for (int row = 0; row < 40; row++) begin
      case (row)
        5: send_row(1, row, 100, 99, 1'b0, 24);
        9: send_row(1, row, 300, 299, 1'b0, 24);
        12: send_row(1, row, 266, 265, 1'b0, 24);
        15: send_row(1, row, 1, 0, 1'b0, 24);
        20: send_row(1, row, ROW_BEATS, ROW_BEATS - 1, 1'b0, 0);
        21: send_row(1, row, 8, 7, 1'b0, 0);
        default: send_good_row(1, row, row == 0);
      endcase
    end
    send_row(1, 40, 120, -1, 1'b0, 0);
    send_frame(2, 30);
    send_row(3, 0, 1, -1, 1'b1, 0);
    send_row(4, 0, 1, 0, 1'b1, 24);
    send_frame(4, FRAME_ROWS - 1, 1);
    for (int row = 0; row < 3; row++)
      send_good_row(8, row, 1'b0);
    discard_burst();
    send_frame(5, 20);
    send_good_row(6, 0, 1'b1);
    idle_input(0);
    row_ready_random = 0;
    def_ready_random = 0;
    drain();
    settle_events();
    info($sformatf("row 22 of the first frame was %s", was_dropped(frame_id(1), 22) ? "dropped" : "sent"));
    reg_write(ADDR_ROWS_DROPPED, 32'h0);
    reg_write(ADDR_ROWS_MALFORMED, 32'h0);

    // m_row held on a row while 17 frames are cut behind it: their frame ends queue up and share one summary
    fork
      begin
        send_good_row(40, 0, 1'b1);
        for (int n = 0; n < 17; n++)
          send_row(41 + n, 0, 1, -1, 1'b1, 2);
        idle_input(300);
        send_good_row(60, 0, 1'b1);
        idle_input(0);
      end
      begin
        wait_row_beat(40, 0, 10);
        row_ready_low = 1'b1;
        wait_cycles(500);
        row_ready_low = 1'b0;
      end
    join
    drain();
    if (!saturated_summary())
      fail("no summary counted 15 frames; the frame ends queued behind the stitcher did not merge");
  endtask

  // Lost walls, radius clamps, centres at the limits, INIT loads
  task automatic test_tracker();
    view_shape_t normal_views[VIEWS];
    learn_and_load();

    // Lost walls: a flat view, then a view with a single step
    for (int row = 0; row < 16; row++) begin
      scene.views[2].flat = (row >= 5 && row <= 9);
      if (row >= 11 && row <= 13) begin
        scene.views[0].single_wall = 1'b1;
        scene.views[0].last_wall = 340;
      end else begin
        scene.views[0].single_wall = 1'b0;
        scene.views[0].last_wall = 321;
      end
      send_good_row(1, row, row == 0);
    end
    idle_input(0);
    drain();
    settle_events();
    check_state("lost walls");

    // Walls 1 to 128 pixels apart, each first wall with that bit clear, so the two walls differ in one bit alone
    normal_views = scene.views;
    foreach (scene.views[v])
      scene.views[v].single_wall = 1'b1;
    for (int k = 0; k < 8; k++) begin
      scene.views[0].first_wall = (k == 7) ? 64 : 256;
      scene.views[1].first_wall = 512;
      scene.views[2].first_wall = 768;
      foreach (scene.views[v])
        scene.views[v].last_wall = scene.views[v].first_wall + (1 << k);
      send_good_row(1, 16 + k, 1'b0);
    end
    settle_and_check("walls one bit apart");
    reg_check(ADDR_WALLS_LOST, counter_expected(ADDR_WALLS_LOST), "WALLS_LOST after walls one bit apart");

    // One step in each window, the other wall lying beyond the window's end
    scene.views[0].last_wall = 340;
    scene.views[1].last_wall = 680;
    scene.views[2].last_wall = 1015;
    send_good_row(1, 24, 1'b0);
    send_good_row(1, 25, 1'b0);
    settle_and_check("one step in each window");
    reg_check(ADDR_WALLS_LOST, counter_expected(ADDR_WALLS_LOST), "WALLS_LOST after one step in each window");
    scene.views = normal_views;

    // RADIUS_MAX saturates at 160, and the measurement and the filter are clamped
    reg_write(ADDR_RADIUS_MAX, 200);
    reg_check(ADDR_RADIUS_MAX, 32'hA0, "RADIUS_MAX after a write of 200");
    reg_write(ADDR_TRACK_GAIN, 0);
    reg_write(ADDR_VIEW_WINDOW + 4, {6'd0, 10'd700, 6'd0, 10'd330});
    scene.views[1].first_wall = 341;
    scene.views[1].last_wall = 682;
    send_frame(2, 8);
    idle_input(0);
    drain();
    settle_events();
    check_state("radius at 160");
    reg_write(ADDR_RADIUS_MAX, 100);
    send_frame(3, 6);
    idle_input(0);
    drain();
    settle_events();
    check_state("radius at 100");

    // INIT loads at the limits, then a slow filter
    reg_write(ADDR_RADIUS_MAX, 160);
    reg_write(ADDR_TRACK_GAIN, 7);
    reg_write(ADDR_VIEW_WINDOW + 4, 32'h029A_0165);
    scene.views[1].first_wall = 361;
    scene.views[1].last_wall = 662;
    reg_write(ADDR_VIEW_INIT, {4'd0, 12'd2560, 2'd0, 14'd16});
    reg_write(ADDR_VIEW_INIT + 4, {4'd0, 12'd0, 2'd0, 14'h1FF8});
    reg_write(ADDR_VIEW_INIT + 8, {4'd0, 12'hFFF, 2'd0, 14'h3FFF});
    send_frame(4, 1);
    idle_input(0);
    drain();
    settle_events();
    check_state("INIT loads");
    send_frame(4, 9, 1);
    idle_input(0);
    drain();
    settle_events();
    check_state("after INIT loads");

    // Centres near pixel 0 and pixel 1023
    reg_write(ADDR_TRACK_GAIN, 0);
    reg_write(ADDR_VIEW_WINDOW, {6'd0, 10'd100, 6'd0, 10'd1});
    reg_write(ADDR_VIEW_WINDOW + 8, {6'd0, 10'd1023, 6'd0, 10'd900});
    scene.views[0].first_wall = 1;
    scene.views[0].last_wall = 30;
    scene.views[2].first_wall = 990;
    scene.views[2].last_wall = 1023;
    send_frame(5, 10);
    idle_input(0);
    drain();
    settle_events();
    check_state("centres at the edges");

    // Every wall lost, then every pixel a wall
    reg_write(ADDR_TRACK_THRESHOLD, 250);
    send_frame(6, 5);
    idle_input(0);
    drain();
    settle_events();
    check_state("threshold 250");
    reg_write(ADDR_TRACK_THRESHOLD, 0);
    reg_write(ADDR_TRACK_GAIN, 1);
    send_frame(7, 5);
    idle_input(0);
    drain();
    settle_events();
    check_state("threshold 0");
    reg_write(ADDR_WALLS_LOST, 0);
    reg_check(ADDR_WALLS_LOST, 0, "WALLS_LOST after a write");
    if (counter_expected(ADDR_FRAMES) == 0)
      fail("no frame has ended before FRAMES is cleared, so the clear is not exercised");
    reg_write(ADDR_FRAMES, 0);
    reg_check(ADDR_FRAMES, 0, "FRAMES after a write");

    // An INIT load on a row whose walls are lost, a window that starts at pixel 0 and one that starts above its end
    reg_write(ADDR_TRACK_THRESHOLD, 20);
    scene.views[2].flat = 1'b1;
    reg_write(ADDR_VIEW_INIT + 8, {4'd0, 12'd1600, 2'd0, 14'd13600});
    reg_write(ADDR_VIEW_WINDOW, {6'd0, 10'd325, 6'd0, 10'd0});
    reg_write(ADDR_VIEW_WINDOW + 4, {6'd0, 10'd400, 6'd0, 10'd600});
    send_frame(9, 3);
    idle_input(0);
    drain();
    settle_events();
    check_state("INIT load with walls lost, windows from 0 and with start above end");
    scene.views[2].flat = 1'b0;
    reg_write(ADDR_VIEW_WINDOW, 32'h0145_0010);
    reg_write(ADDR_VIEW_WINDOW + 4, 32'h029A_0165);
    reg_write(ADDR_TRACK_THRESHOLD, 32'h20);
    send_frame(8, 3);
    idle_input(0);
  endtask

  // Nested steps in each view from a background of 20: up by 60 at pixel 40 and down at pixel 300, up by 90 more
  // at pixel 100 and down at pixel 250, counted from the view's first pixel
  localparam int STEP_VIEW_PITCH = 341;

  function automatic void step_row(input int frame_tag, input int row_tag, ref pixel_row_t pixels);
    int base;
    int value;
    for (int i = 0; i < ROW_PIXELS; i++) begin
      value = 20;
      for (int view = 0; view < VIEWS; view++) begin
        base = STEP_VIEW_PITCH * view;
        if (i >= base + 100 && i < base + 250)
          value = 170;
        else if (i >= base + 40 && i < base + 300)
          value = 80;
      end
      pixels[i] = 8'(value + scene.noise_at(frame_tag, row_tag, i));
    end
  endfunction

  // Walls behind a state word, valid while TRACK_GAIN is 0 and the radius is not clamped
  function automatic string state_walls(bit [31:0] word);
    if (word[31])
      return "walls lost";
    return $sformatf("walls %0d and %0d", (int'(word[13:0]) - int'(word[27:16])) / 16,
                     (int'(word[13:0]) + int'(word[27:16])) / 16);
  endfunction

  // Write points of a sweep, in cycles from the row's first beat to the start of the write
  localparam int SWEEP_FIRST = -72;
  localparam int SWEEP_STEP = 8;
  localparam int SWEEP_POINTS = 47;
  localparam int SWEEP_LEAD = 24 - SWEEP_FIRST;
  localparam int MIXED_SHOWN = 4;

  typedef enum int {
    OUTCOME_OLD,
    OUTCOME_NEW,
    OUTCOME_MIXED
  } outcome_t;

  // One frame of step rows, each with the old setting in place before it and the new one written at a swept
  // point. View v depends on write v, or on the last write when there are fewer.
  task automatic sweep_setting(input string name, input int frame_tag, input int writes, input int addresses[VIEWS],
                               input bit [31:0] old_values[VIEWS], input bit [31:0] new_values[VIEWS]);
    swi_regs_model settings_old;
    swi_regs_model settings_new;
    swi_tracker_model tracker_old;
    swi_tracker_model tracker_new;
    apb_result_t results[VIEWS];
    pixel_row_t pixels;
    bit [31:0] got[VIEWS];
    bit [31:0] want_old;
    bit [31:0] want_new;
    outcome_t outcome;
    int counts[VIEWS][3];
    int offset;
    int write;
    int sent_before;
    int lost_before;
    int lost_after;
    int mixed;
    int waited;
    longint first_beat;
    longint last_beat;
    longint write_first;
    longint write_last;
    string outcomes;
    bit found;
    foreach (counts[v, k])
      counts[v][k] = 0;
    mixed = 0;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      offset = SWEEP_FIRST + SWEEP_STEP * point;

      // Old setting in place, and both readings of the row
      for (int n = 0; n < writes; n++)
        reg_write(addresses[n], old_values[n]);
      step_row(frame_tag, point, pixels);
      settings_old = new();
      settings_old.copy_from(regs);
      settings_new = new();
      settings_new.copy_from(regs);
      for (int n = 0; n < writes; n++)
        void'(settings_new.write(addresses[n], new_values[n]));
      tracker_old = new();
      tracker_old.copy_from(tracker);
      tracker_new = new();
      tracker_new.copy_from(tracker);
      void'(tracker_old.update(pixels, settings_old));
      void'(tracker_new.update(pixels, settings_new));
      if (point == 0)
        for (int v = 0; v < VIEWS; v++)
          if (tracker_old.state_word(v) == tracker_new.state_word(v))
            fail($sformatf("%s: both settings give VIEW%0d_STATE %08h, so a mixed row could not be seen", name, v,
                           tracker_old.state_word(v)));

      // The row, with the write at its point. m_row is held until the model follows the setting that the row used,
      // because the row's remap depends on it.
      row_ready_low = 1'b1;
      sent_before = sent_rows.size();
      first_beat = -1;
      fork
        begin
          idle_input(SWEEP_LEAD);
          send_pixels(frame_tag, pixels, ROW_BEATS, ROW_BEATS - 1, point == 0, 24);
        end
        begin
          wait_cycles(SWEEP_LEAD + offset);
          for (int n = 0; n < writes; n++)
            reg_write_timed(addresses[n], new_values[n], results[n]);
        end
        begin
          forever begin
            @(posedge pix_clk);
            if (s_pix_tvalid && s_pix_tready === 1'b1)
              break;
          end
          first_beat = cycle;
        end
      join
      last_beat = first_beat + ROW_BEATS - 1;
      wait_cycles(8);
      for (int v = 0; v < VIEWS; v++)
        reg_read(ADDR_VIEW_STATE + 4 * v, got[v]);

      // Each view against its write: either setting alone, the new one when the write ended before the first beat
      // and the old one when it started after the last
      lost_before = 0;
      foreach (tracker.lost[v])
        lost_before += int'(tracker.lost[v]);
      outcomes = "";
      for (int v = 0; v < VIEWS; v++) begin
        write = (v < writes) ? v : writes - 1;
        write_first = results[write].first_cycle - first_beat;
        write_last = results[write].last_cycle - first_beat;
        want_old = tracker_old.state_word(v);
        want_new = tracker_new.state_word(v);
        if (got[v] === want_old)
          outcome = OUTCOME_OLD;
        else if (got[v] === want_new)
          outcome = OUTCOME_NEW;
        else
          outcome = OUTCOME_MIXED;
        counts[v][outcome]++;
        case (outcome)
          OUTCOME_OLD: begin
            tracker.take_view(tracker_old, v);
            outcomes = {outcomes, " old"};
            if (results[write].last_cycle < first_beat)
              fail($sformatf("%s written in cycles %0d to %0d of the row, before its first beat: VIEW%0d_STATE reads %08h (%s), the old setting's; the new one gives %08h (%s)",
                             name, write_first, write_last, v, got[v], state_walls(got[v]), want_new,
                             state_walls(want_new)));
          end
          OUTCOME_NEW: begin
            tracker.take_view(tracker_new, v);
            outcomes = {outcomes, " new"};
            if (results[write].first_cycle > last_beat)
              fail($sformatf("%s written in cycles %0d to %0d of the row, after its last beat: VIEW%0d_STATE reads %08h (%s), the new setting's; the old one gives %08h (%s)",
                             name, write_first, write_last, v, got[v], state_walls(got[v]), want_old,
                             state_walls(want_old)));
          end
          default: begin
            tracker.load_state_word(v, got[v]);
            outcomes = {outcomes, " mixed"};
            mixed++;
            if (mixed <= MIXED_SHOWN)
              fail($sformatf("%s written in cycles %0d to %0d of the row: VIEW%0d_STATE reads %08h (%s), neither the old setting's %08h (%s) nor the new one's %08h (%s)",
                             name, write_first, write_last, v, got[v], state_walls(got[v]), want_old,
                             state_walls(want_old), want_new, state_walls(want_new)));
          end
        endcase
      end
      info($sformatf("%s written in cycles %0d to %0d of row %0d:%s", name, results[0].first_cycle - first_beat,
                     results[writes - 1].last_cycle - first_beat, point, outcomes));

      // The model takes the row's outcome: walls lost, and the remap of the row waiting on m_row
      lost_after = 0;
      foreach (tracker.lost[v])
        lost_after += int'(tracker.lost[v]);
      walls_lost_total += lost_after - lost_before;
      found = 1'b0;
      foreach (pending[n])
        if (pending[n].kind == EVENT_ROW && pending[n].frame == frame_id(frame_tag) && pending[n].row_index == point) begin
          remap_row(pending[n].pixels, tracker.centre, tracker.radius, pending[n].remapped);
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("%s: row %0d was not waiting for m_row", name, point));
      row_ready_low = 1'b0;
      waited = 0;
      while (sent_rows.size() == sent_before && waited < 2000) begin
        @(posedge pix_clk);
        waited++;
      end
      if (sent_rows.size() == sent_before)
        fail($sformatf("%s: row %0d was not sent on m_row within 2000 cycles of its release", name, point));
    end

    if (mixed > MIXED_SHOWN)
      fail($sformatf("%s: %0d readings of a view in %0d rows mixed the old and the new setting in all", name, mixed,
                     SWEEP_POINTS));
    for (int v = 0; v < VIEWS; v++) begin
      info($sformatf("%s, view %0d: %0d rows with the old setting, %0d with the new, %0d mixed", name, v,
                     counts[v][OUTCOME_OLD], counts[v][OUTCOME_NEW], counts[v][OUTCOME_MIXED]));
      if (counts[v][OUTCOME_OLD] == 0 || counts[v][OUTCOME_NEW] == 0)
        fail($sformatf("%s: view %0d never showed %s setting, so the writes did not straddle the row", name, v,
                       (counts[v][OUTCOME_OLD] == 0) ? "the old" : "the new"));
    end
  endtask

  // Tracker settings rewritten at points swept across a row, from before its first beat to after its last: each
  // view's walls must come from the old setting or from the new one
  task automatic test_tracker_write();
    int threshold_address[VIEWS];
    bit [31:0] threshold_low[VIEWS];
    bit [31:0] threshold_high[VIEWS];
    int window_addresses[VIEWS];
    bit [31:0] windows_wide[VIEWS];
    bit [31:0] windows_narrow[VIEWS];
    learn_and_load();
    reg_write(ADDR_TRACK_GAIN, 0);
    threshold_address = '{ADDR_TRACK_THRESHOLD, 0, 0};
    threshold_low = '{32, 0, 0};
    threshold_high = '{70, 0, 0};
    window_addresses = '{ADDR_VIEW_WINDOW, ADDR_VIEW_WINDOW + 4, ADDR_VIEW_WINDOW + 8};
    windows_wide = '{32'h0145_0010, 32'h029A_0165, 32'h03EF_02BA};
    windows_narrow = '{32'h0104_005A, 32'h0259_01AF, 32'h03AE_0304};
    for (int v = 0; v < VIEWS; v++)
      reg_write(window_addresses[v], windows_wide[v]);

    // With 32 the walls are the steps of 60, with 70 those of 90
    sweep_setting("TRACK_THRESHOLD 32 to 70", 1, 1, threshold_address, threshold_low, threshold_high);
    sweep_setting("TRACK_THRESHOLD 70 to 32", 2, 1, threshold_address, threshold_high, threshold_low);
    reg_write(ADDR_TRACK_THRESHOLD, 32);

    // The narrow windows hold the steps of 90 alone
    sweep_setting("VIEWv_WINDOW wide to narrow", 3, VIEWS, window_addresses, windows_wide, windows_narrow);
    sweep_setting("VIEWv_WINDOW narrow to wide", 4, VIEWS, window_addresses, windows_narrow, windows_wide);
    settle_and_check("after the sweeps");
  endtask

  // m_row held off for more than two line periods, and across a frame boundary
  task automatic test_row_stall();
    int dropped_before;
    scene.add_defect(1, 20, 35, 200.0, 6.0, 10);
    scene.add_defect(1, 118, 127, 450.0, 4.0, 250);
    scene.add_defect(2, 3, 8, 100.0, 5.0, 10);
    learn_and_load();
    drops_allowed = 1'b1;
    fork
      begin
        send_frame(1, FRAME_ROWS);
        send_frame(2, 24);
        send_good_row(3, 0, 1'b1);
        idle_input(0);
      end
      begin
        wait_row_beat(1, 20, 40);
        row_ready_low = 1'b1;
        wait_cycles(700);
        row_ready_low = 1'b0;
        wait_row_beat(1, 125, 40);
        row_ready_low = 1'b1;
        wait_frame_row(2, 1);
        wait_cycles(30);
        row_ready_low = 1'b0;
      end
    join
    drain();
    settle_events();
    if (!was_dropped(frame_id(1), 127) || !was_dropped(frame_id(2), 0))
      fail($sformatf("stall did not drop the last row of frame 1 (%0b) and the first of frame 2 (%0b)",
                     was_dropped(frame_id(1), 127), was_dropped(frame_id(2), 0)));
    dropped_before = 0;
    foreach (dropped_rows[n])
      if (dropped_rows[n].frame == frame_id(1) && dropped_rows[n].row_index < 60)
        dropped_before++;
    if (dropped_before == 0)
      fail("the long stall in frame 1 dropped no row");
    info($sformatf("%0d rows dropped in all, %0d by the first stall", dropped_rows.size(), dropped_before));

    // Short stalls on the last row of short frames, so that the frame end reaches the clusterer together with
    // the next frame's first row; frames of three and four rows put that row into either bitmap. Even rows carry
    // a hundred short runs, which slow the clusterer below one row a line period.
    scene.add_defect(-1, 0, 127, 330.0, 5.0, 250);
    scene.dots = 1'b1;
    scene.dot_count = 100;
    fork
      begin
        for (int frame = 0; frame < 4; frame++)
          send_frame(10 + frame, 3 + frame % 2);
        send_good_row(10 + 4, 0, 1'b1);
        send_good_row(10 + 4, 1, 1'b0);
        send_row(10 + 4, 2, 100, 99, 1'b0, 180);
        send_good_row(10 + 4, 3, 1'b0);
        send_good_row(10 + 4, 4, 1'b0);
        idle_input(0);
      end
      begin
        for (int frame = 0; frame < 4; frame++) begin
          wait_row_beat(10 + frame, 2 + frame % 2, 100);
          row_ready_low = 1'b1;
          wait_cycles(200);
          row_ready_low = 1'b0;
        end

        // A malformed row between two sent rows, with the row before it held
        wait_row_beat(10 + 4, 1, 100);
        row_ready_low = 1'b1;
        wait_cycles(450);
        row_ready_low = 1'b0;
      end
    join
    drain();
    settle_events();

    // A model map for band 0 on which every even bin fails and every odd bin passes: 256 runs a row keep the
    // clusterer busy for about a line period, and two rows sent back to back after a stall outrun it
    scene.dots = 1'b0;
    reg_write(ADDR_COMPARE_K, 32'hFF);
    for (int word = 0; word < 64; word++)
      for (int macro = 0; macro < MAP_MACROS; macro++)
        map_write(macro, word, (macro % 2 == 0) ? 32'h0000_0000 : 32'hFF80_FF80);
    fork
      begin
        send_frame(20, 6);
        idle_input(0);
      end
      begin
        wait_row_beat(20, 1, 100);
        row_ready_low = 1'b1;
        wait_cycles(200);
        row_ready_low = 1'b0;
      end
    join
    drain();
    settle_events();
  endtask

  // m_def held off: full FIFO, the last entry for a summary, summaries merged in the holding register
  task automatic test_def_stall();
    bit merged;
    scene.dots = 1'b1;
    scene.dot_count = 30;
    learn_and_load();
    allow_def_drops(1'b1, 1);

    // Frame 1 runs free and fills the cluster table
    send_frame(1, 20);
    send_good_row(2, 0, 1'b1);
    send_good_row(2, 1, 1'b0);
    while (summaries_seen < 2)
      @(posedge pix_clk);

    // Then m_def is held while 19 frames end, more than the 15 that a summary can count
    def_ready_low = 1'b1;
    epoch.stall_start = cycle + 1;
    send_frame(2, 38, 2);
    send_frame(3, 20);
    send_frame(4, 10);
    send_row(5, 0, 1, -1, 1'b1, 24);
    send_frame(6, 8);
    for (int n = 0; n < 14; n++)
      send_row(20 + n, 0, 1, -1, 1'b1, 40);
    send_row(7, 0, 1, -1, 1'b1, 0);
    idle_input(1500);
    settle_events();
    epoch.stall_entry = epoch.entries.size();
    def_ready_low = 1'b0;

    // Then it drains while the next frame runs
    send_frame(8, 10);
    send_good_row(9, 0, 1'b1);
    idle_input(0);
    drain();
    merged = 1'b0;
    foreach (epoch.received[n])
      if (epoch.received[n].last && epoch.received[n].data[19:16] >= 3)
        merged = 1'b1;
    if (!merged)
      fail("no summary covering three or more frames arrived; the holding register was not exercised");
    if (!saturated_summary())
      fail("no summary counted 15 frames; the merge in the holding register did not saturate");
  endtask

  // Whether a summary counting 15 frames arrived
  function automatic bit saturated_summary();
    foreach (epoch.received[n])
      if (epoch.received[n].last && epoch.received[n].data[19:16] == 4'd15)
        return 1'b1;
    return 1'b0;
  endfunction

  // Model-map writes meeting the comparator's reads
  task automatic test_map_collide();
    map_t original;
    int target;
    int attempt;
    int delay;
    scene.add_defect(1, 2, 4, 80.0, 4.0, 10);
    scene.add_defect(1, 40, 44, 300.0, 5.0, 250);
    learn_and_load();
    original = tb_map;
    fork
      begin
        send_frame(1, 80);
        send_good_row(2, 0, 1'b1);
        idle_input(0);
      end
      begin
        // Words 20 of band 1 just before the comparator reaches them
        wait_row_beat(1, 18, 34);
        for (int m = 0; m < MAP_MACROS; m++)
          map_write(m, 64 + 20, 32'h0);

        // m_row held on the beat that reads words 30 and 31
        wait_row_beat(1, 20, 60);
        row_ready_low = 1'b1;
        wait_cycles(6);
        for (int m = 0; m < MAP_MACROS; m++) begin
          map_write(m, 64 + 30, 32'h0);
          map_write(m, 64 + 31, 32'h0);
        end
        wait_cycles(4);
        row_ready_low = 1'b0;

        // A word far ahead of the comparator
        wait_row_beat(1, 22, 8);
        map_write(0, 64 + 60, 32'h0);
        map_write(2, 64 + 60, 32'h0);

        // Restores, one of them under a stall
        wait_row_beat(1, 24, 38);
        for (int m = 0; m < MAP_MACROS; m++)
          map_write(m, 64 + 20, original[m][64 + 20]);
        wait_row_beat(1, 26, 61);
        row_ready_low = 1'b1;
        for (int m = 0; m < MAP_MACROS; m++) begin
          map_write(m, 64 + 30, original[m][64 + 30]);
          map_write(m, 64 + 31, original[m][64 + 31]);
        end
        row_ready_low = 1'b0;
        wait_row_beat(1, 28, 100);
        map_write(0, 64 + 60, original[0][64 + 60]);
        map_write(2, 64 + 60, original[2][64 + 60]);

        // Bands 2 and 3: m_row is held, a write of the stored value starts, and m_row is let go a swept number of
        // cycles later, so that some write meets the comparator's read of the same word in one cycle
        attempt = 0;
        for (int row = 32; row < 56; row++) begin
          for (int word = 2; word < 56; word += 9) begin
            wait_row_beat(1, row, 2 * word);
            row_ready_low = 1'b1;
            wait_cycles(3);
            target = word + (attempt / 16) % 8;
            delay = attempt % 16;
            fork
              map_write(attempt % 4, 128 + target, tb_map[attempt % 4][128 + target]);
              begin
                wait_cycles(delay);
                row_ready_low = 1'b0;
              end
            join
            attempt++;
          end
        end

        // Band 3: a word rewritten three times while m_row is held on its beat
        wait_row_beat(1, 58, 20);
        row_ready_low = 1'b1;
        map_write(1, 192 + 10, 32'h0);
        map_write(1, 192 + 10, original[1][192 + 10]);
        map_write(1, 192 + 10, 32'h0);
        row_ready_low = 1'b0;
        wait_row_beat(1, 62, 20);
        map_write(1, 192 + 10, original[1][192 + 10]);

        // Band 4: writes of the stored value while m_row runs free, each started at a swept distance from the beat
        // that reads its word, so that some write meets the comparator's read of the same word in one cycle
        attempt = 0;
        for (int row = 64; row < 80; row++) begin
          for (int k = 0; k < 4; k++) begin
            target = 12 + 15 * k;
            delay = (attempt * 11) % 30 - 22;
            wait_row_beat(1, row, 2 * target + delay);
            map_write(attempt % 4, 256 + target, tb_map[attempt % 4][256 + target]);
            attempt++;
          end
        end
      end
    join
    drain();
    for (int m = 0; m < MAP_MACROS; m++)
      foreach (original[m][w])
        if (w >= 64 && w < 256 && (w % 64 == 10 || w % 64 == 20 || w % 64 == 30 || w % 64 == 31 || w % 64 == 60))
          reg_check(ADDR_MODEL_MAP + 2048 * m + 4 * w, tb_map[m][w], $sformatf("map %0d word %0d", m, w));
  endtask

  // Short rows at the sensor's line period
  task automatic send_short_rows(input int frame_tag, input int first_row, input int rows, input bit user);
    for (int row = first_row; row < first_row + rows; row++)
      send_row(frame_tag, row, 100, 99, user && row == first_row, 180);
  endtask

  task automatic settle_and_check(input string when);
    idle_input(0);
    drain();
    settle_events();
    check_state(when);
  endtask

  // Whether bit 2 of one total decides a band's offsets. The search tries d20 = -7, -1 and 5 in one of its six
  // lanes, so this wants a total of one of those at most 3 above the least total, with bit 2 set in the first
  // and clear in the second.
  function automatic bit bit_2_decides(swi_stitch_model sums);
    int least;
    int total;
    int d12;
    bit found;
    least = -1;
    found = 1'b0;
    for (int pass = 0; pass < 2; pass++)
      for (int d01 = -OFFSET_MAX; d01 <= OFFSET_MAX; d01++)
        for (int d20 = -OFFSET_MAX; d20 <= OFFSET_MAX; d20++) begin
          d12 = -(d01 + d20);
          if (d12 < -OFFSET_MAX || d12 > OFFSET_MAX)
            continue;
          total = sums.accumulator[0][d01 + OFFSET_MAX] + sums.accumulator[1][d12 + OFFSET_MAX] +
                  sums.accumulator[2][d20 + OFFSET_MAX];
          if (pass == 0 && (least < 0 || total < least))
            least = total;
          if (pass == 1 && (d20 + OFFSET_MAX) % 6 == 1 && total > least && total - least <= 3 && total[2] &&
              !least[2])
            found = 1'b1;
        end
    return found;
  endfunction

  // Seam offsets: a rotated and stretched view, defaults at the extremes, offsets of 8, bands that add no row,
  // seams whose totals tie, and totals that differ by less than 4
  task automatic test_stitch();
    swi_stitch_model last_row_alone;
    scene.views[1].texture_shift = 3.0;
    scene.views[2].texture_shift = -2.0;
    scene.views[2].texture_scale = 1.02;
    reg_check(ADDR_STITCH_STATE, 32'h0, "STITCH_STATE after power-on");
    reg_write(ADDR_STITCH_DEFAULT, {19'd0, 5'(-2), 3'd0, 5'(1)});
    learn_and_load();
    reg_check(ADDR_STITCH_STATE, 32'h0, "STITCH_STATE before the first row");

    send_frame(1, 32);
    settle_and_check("after two bands");
    if (stitch.d01 == 0 && stitch.d12 == 0 && stitch.d20 == 0)
      fail("the rotated views gave all offsets zero; the seam search was not exercised");
    info($sformatf("offsets after two bands: d01 %0d d12 %0d d20 %0d", stitch.d01, stitch.d12, stitch.d20));

    // A band of malformed rows adds nothing, so its band end keeps the offsets. The rows after it have seams
    // that favour other offsets, but the frame is cut before their band ends.
    send_short_rows(1, 32, 16, 1'b0);
    scene.views[1].texture_shift = -8.0;
    scene.views[2].texture_shift = 0.0;
    scene.views[2].texture_scale = 1.0;
    send_frame(1, 8, 48);
    settle_and_check("after a band of malformed rows");

    // A frame end, then a band of malformed rows: the offsets stay until a row is stitched
    reg_write(ADDR_STITCH_DEFAULT, 32'h0000_100F);
    reg_check(ADDR_STITCH_DEFAULT, 32'h0000_1808, "STITCH_DEFAULT after a write of 15 and -16");
    send_short_rows(2, 0, 16, 1'b1);
    settle_and_check("malformed band 0 after a cut frame");
    scene.views[1].texture_shift = 3.0;
    scene.views[2].texture_shift = -2.0;
    scene.views[2].texture_scale = 1.02;
    send_frame(2, 6, 16);
    settle_and_check("defaults 8 and -8");

    reg_write(ADDR_STITCH_DEFAULT, 32'h0000_1818);
    send_frame(2, 10, 22);
    send_frame(3, 6);
    settle_and_check("defaults -8 and -8");

    scene.views[1].texture_shift = -8.0;
    scene.views[2].texture_shift = 0.0;
    scene.views[2].texture_scale = 1.0;
    reg_write(ADDR_STITCH_DEFAULT, 32'h0000_0808);
    send_frame(3, 12, 6);
    send_frame(4, 20);
    settle_and_check("large rotation");
    info($sformatf("offsets for the large rotation: d01 %0d d12 %0d d20 %0d", stitch.d01, stitch.d12, stitch.d20));

    // Flat views with the tracker state loaded from INIT: every seam total is zero, so the tie-break alone picks
    // the offsets
    send_frame(4, 12, 20);
    for (int v = 0; v < VIEWS; v++)
      reg_write(ADDR_VIEW_INIT + 4 * v, regs.read_config(ADDR_VIEW_INIT + 4 * v));
    foreach (scene.views[v])
      scene.views[v].flat = 1'b1;
    scene.noise = 0;
    send_frame(4, 16, 32);
    settle_and_check("flat views");

    // Faint marks on view 1 near the seam with view 0: many offsets tie, and a tie-break picks among them
    scene.mark_pixel = '{376, 387};
    scene.mark_value = '{25, 26};
    send_frame(4, 16, 48);
    settle_and_check("marks at pixels 376 and 387");
    scene.mark_pixel = '{374, 375, 385};
    scene.mark_value = '{27, 28, 26};
    send_frame(4, 16, 64);
    settle_and_check("marks at pixels 374, 375 and 385");
    scene.mark_pixel.delete();
    scene.mark_value.delete();

    // A band whose last row favours other offsets than the fifteen rows before it. The offsets come from the
    // band's sums, so they follow the fifteen rows.
    foreach (scene.views[v])
      scene.views[v].flat = 1'b0;
    scene.noise = 2;
    scene.views[1].texture_shift = 3.0;
    scene.views[2].texture_shift = -2.0;
    scene.views[2].texture_scale = 1.02;
    send_frame(4, 15, 80);
    scene.views[1].texture_shift = -8.0;
    scene.views[2].texture_shift = 0.0;
    scene.views[2].texture_scale = 1.0;
    send_frame(4, 1, 95);
    settle_and_check("a band whose last row differs");
    last_row_alone = new();
    last_row_alone.add_row(last_stitched_row);
    last_row_alone.band_end();
    info($sformatf("offsets of the band: d01 %0d d12 %0d d20 %0d; of its last row alone: d01 %0d d12 %0d d20 %0d",
                   stitch.d01, stitch.d12, stitch.d20, last_row_alone.d01, last_row_alone.d12, last_row_alone.d20));
    if (last_row_alone.state_word() == stitch.state_word())
      fail("the last row of the band alone gives the band's offsets, so the sums over the band are not exercised");
    send_frame(4, 2, 96);
    settle_and_check("rows after the band whose last row differs");

    // Flat views from INIT again, with marks on view 1 from the last row of a band on. The band's sums give
    // d01 = -2 a total of 3 and every d01 from -1 up a total of 4. The rows after the band carry the marks, so
    // m_row shows the offsets as well as STITCH_STATE.
    for (int v = 0; v < VIEWS; v++)
      reg_write(ADDR_VIEW_INIT + 4 * v, regs.read_config(ADDR_VIEW_INIT + 4 * v));
    foreach (scene.views[v])
      scene.views[v].flat = 1'b1;
    scene.noise = 0;
    send_frame(5, 15);
    scene.mark_pixel = '{374, 385};
    scene.mark_value = '{30, 28};
    send_frame(5, 3, 15);
    settle_and_check("totals 3 and 4");
    info($sformatf("offsets of the band with totals 3 and 4: d01 %0d d12 %0d d20 %0d", stitch.d01, stitch.d12,
                   stitch.d20));
    if (!bit_2_decides(band_sums))
      fail("the band's least totals are 4 or more apart, so bit 2 of a total does not decide the offsets");
  endtask

  initial begin
    cycle = 0;
    pclk_cycle = 0;
    errors = 0;
    finished = 1'b0;
    watchdog_cycles = 400000;
    measuring = 1'b0;
    input_stall_cycles = 0;
    previous_first_beat = -1;
    longest_row_interval = 0;
    longest_row_latency = 0;
    row_ready_low = 1'b0;
    row_ready_random = 0;
    def_ready_low = 1'b0;
    def_ready_random = 0;
    source_abort = 1'b0;
    row_stop_beats = 0;
    row_port_beats = 0;
    drops_allowed = 1'b0;
    drops_allowed_def = 1'b0;
    records_seen = 0;
    summaries_seen = 0;
    row_beat_count = 0;
    source_tag = 0;
    cycles_out_of_reset = 0;
    packet_frame = -1;
    packet_row = -1;
    regs = new();
    pix_model = new();
    tracker = new();
    stitch = new();
    band_sums = new();
    def_board = new();
    scene = new();
    epoch = new();
    epochs.push_back(epoch);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name == "apb_handshake")
      pclk_period_ns = 50.0;
    pixel_reset_begin();
    epochs.delete(0);
    power_on();
    run_test(test_name);
    final_checks();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
