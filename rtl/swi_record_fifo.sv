// Record FIFO controller. Records and summaries queue in the record SRAM ahead of the m_def skid
// buffer, a record only while two entries are free and a summary while one is, so a frame's summary
// always fits behind its records. A summary that finds no room waits in the holding register, where
// later summaries merge into it while records are dropped. The holding register leaves reset with
// the aborted summary in it, so that is the first m_def beat.

module swi_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_valid,
  input  logic        rec_summary,
  input  logic [31:0] rec_data,
  output logic        cnt_records_dropped,

  output logic        fifo_p0_en,
  output logic        fifo_p0_we,
  output logic [7:0]  fifo_p0_addr,
  output logic [31:0] fifo_p0_wdata,
  output logic        fifo_p1_en,
  output logic [7:0]  fifo_p1_addr,
  input  logic [31:0] fifo_p1_rdata,

  output logic [31:0] m_def_tdata,
  output logic        m_def_tvalid,
  output logic        m_def_tlast,
  input  logic        m_def_tready
);

  localparam logic [31:0] ABORTED_SUMMARY = 32'h8000_0000;

  // summary merge
  function automatic logic [31:0] merge_summaries(input logic [31:0] first, input logic [31:0] second);
    logic [16:0] dropped;
    logic [4:0]  frames;
    logic [8:0]  lost;
    dropped = {1'b0, first[15:0]} + {1'b0, second[15:0]};
    frames = {1'b0, first[19:16]} + {1'b0, second[19:16]};
    lost = {1'b0, first[27:20]} + {1'b0, second[27:20]};
    merge_summaries[15:0] = dropped[16] ? 16'hffff : dropped[15:0];
    merge_summaries[19:16] = frames[4] ? 4'hf : frames[3:0];
    merge_summaries[27:20] = lost[8] ? 8'hff : lost[7:0];
    merge_summaries[31:28] = first[31:28] | second[31:28];
  endfunction

  logic [8:0]  used;
  logic [8:0]  readable;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        last_flag [256];
  logic        write_last;

  logic        hold_valid;
  logic [31:0] hold_data;
  logic [15:0] frame_dropped;

  logic        is_record;
  logic        is_summary;
  logic [31:0] new_summary;
  logic        write_hold;
  logic        write_summary;
  logic        write_record;
  logic        drop_record;
  logic        write;
  logic [31:0] write_data;

  // write policy
  assign is_record = rec_valid && !rec_summary;
  assign is_summary = rec_valid && rec_summary;
  assign new_summary = {rec_data[31:16], frame_dropped};

  assign write_hold = hold_valid && used != 9'd256;
  assign write_summary = is_summary && !hold_valid && used != 9'd256;
  assign write_record = is_record && !hold_valid && used <= 9'd254;
  assign drop_record = is_record && !write_record;
  assign write = write_hold || write_summary || write_record;

  always_comb begin
    if (write_hold) begin
      write_data = hold_data;
    end else if (write_summary) begin
      write_data = new_summary;
    end else begin
      write_data = rec_data;
    end
  end

  // holding register
  logic merge_hold;
  logic hold_load;
  logic hold_clk;

  assign merge_hold = is_summary && hold_valid && !write_hold;
  assign hold_load = merge_hold || (is_summary && !write_summary);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b1;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (write_hold) begin
      hold_valid <= 1'b0;
    end
  end

  // The reset holds this gate open, because a simulator that starts with the reset already low
  // sees no reset edge and resets the flops behind it only at a clock edge.
  swi_clock_gate u_hold_gate (
    .clk    (clk),
    .enable (hold_load || !rst_n),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= ABORTED_SUMMARY;
    end else if (merge_hold) begin
      hold_data <= merge_summaries(hold_data, new_summary);
    end else begin
      hold_data <= new_summary;
    end
  end

  // dropped records of the open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped <= '0;
      cnt_records_dropped <= 1'b0;
    end else begin
      if (is_summary) begin
        frame_dropped <= '0;
      end else if (drop_record && frame_dropped != 16'hffff) begin
        frame_dropped <= frame_dropped + 16'd1;
      end
      cnt_records_dropped <= drop_record;
    end
  end

  // write port
  assign fifo_p0_we = fifo_p0_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_p0_en <= 1'b0;
      fifo_p0_addr <= '0;
      write_pointer <= '0;
    end else begin
      fifo_p0_en <= write;
      if (write) begin
        fifo_p0_addr <= write_pointer;
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  logic write_clk;

  swi_clock_gate u_write_gate (
    .clk    (clk),
    .enable (write),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    fifo_p0_wdata <= write_data;
    write_last <= write_hold || write_summary;
  end

  // The tlast flags sit in flops beside the SRAM and are written with the word. Each run of
  // sixteen flags shares a gated clock.
  for (genvar g = 0; g < 16; g++) begin : g_last_flag
    logic        flag_clk;
    logic [15:0] flags;

    swi_clock_gate u_flag_gate (
      .clk    (clk),
      .enable (fifo_p0_en && fifo_p0_addr[7:4] == 4'(g)),
      .scan_en(scan_en),
      .gclk   (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      for (int f = 0; f < 16; f++) begin
        if (fifo_p0_addr[3:0] == 4'(f)) begin
          flags[f] <= write_last;
        end
      end
    end

    for (genvar f = 0; f < 16; f++) begin : g_flag
      assign last_flag[16 * g + f] = flags[f];
    end
  end

  // read port
  // Reads run up to three words ahead of the skid buffer, which keeps m_def at one beat a cycle
  // across the two-cycle read latency.
  logic [1:0]  in_flight;
  logic [1:0]  last_in_flight;
  logic [32:0] landing [3];
  logic [1:0]  landing_count;
  logic [1:0]  landing_slot;
  logic [2:0]  credit_used;
  logic        push;
  logic        pop;
  logic        skid_ready;

  assign push = in_flight[1];
  assign pop = landing_count != 2'd0 && skid_ready;
  assign landing_slot = landing_count - {1'b0, pop};
  assign credit_used = {2'd0, in_flight[0]} + {2'd0, in_flight[1]} + {1'b0, landing_slot};

  assign fifo_p1_en = readable != 9'd0 && credit_used < 3'd3;
  assign fifo_p1_addr = read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      used <= '0;
      readable <= '0;
      in_flight <= '0;
      landing_count <= '0;
    end else begin
      read_pointer <= read_pointer + {7'd0, fifo_p1_en};
      used <= used + {8'd0, write} - {8'd0, fifo_p1_en};
      readable <= readable + {8'd0, fifo_p0_en} - {8'd0, fifo_p1_en};
      in_flight <= {in_flight[0], fifo_p1_en};
      landing_count <= landing_slot + {1'b0, push};
      assert (!push || landing_slot != 2'd3);
      assert (used <= 9'd256 && readable <= used);
    end
  end

  // landing queue
  always_ff @(posedge clk) begin
    last_in_flight <= {last_in_flight[0], last_flag[read_pointer]};
  end

  for (genvar j = 0; j < 3; j++) begin : g_landing
    logic        landing_write;
    logic        landing_clk;
    logic [32:0] stored;

    assign landing_write = (push && landing_slot == 2'(j)) || (pop && j < 2);

    swi_clock_gate u_landing_gate (
      .clk    (clk),
      .enable (landing_write),
      .scan_en(scan_en),
      .gclk   (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      if (push && landing_slot == 2'(j)) begin
        stored <= {last_in_flight[1], fifo_p1_rdata};
      end else begin
        stored <= landing[(j + 1) % 3];
      end
    end

    assign landing[j] = stored;
  end

  // port skid buffer
  swi_skid #(
    .WIDTH(33)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (landing_count != 2'd0),
    .in_ready (skid_ready),
    .in_data  (landing[0]),
    .out_valid(m_def_tvalid),
    .out_ready(m_def_tready),
    .out_data ({m_def_tlast, m_def_tdata})
  );

endmodule
