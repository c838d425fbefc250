// m_row output: eight-beat FIFO ahead of the port skid buffer

module swi_row_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_last,
  input  logic        out_user,
  output logic        row_out_ready,

  output logic [31:0] m_row_tdata,
  output logic        m_row_tvalid,
  output logic        m_row_tlast,
  output logic        m_row_tuser,
  input  logic        m_row_tready
);

  localparam int DEPTH = 8;

  logic [33:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic        pop;

  logic        closing_pending;
  logic        skid_valid;
  logic        skid_ready;
  logic [33:0] skid_data;
  logic [33:0] port_data;

  // beat FIFO
  assign push = out_valid;
  assign pop = (count != 4'd0) && skid_ready && !closing_pending;
  assign count_next = count + {3'd0, push} - {3'd0, pop};

  // entries, each on a gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [33:0] stored;

    swi_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (push && write_pointer == 3'(e)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {out_user, out_last, out_data};
    end

    assign entry[e] = stored;
  end

  // row_out_ready asks for six free entries, so that the beats the stitcher has in flight still fit
  // when it sees the flag up to five cycles before the beat reaches us.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      row_out_ready <= 1'b1;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer <= read_pointer + {2'd0, pop};
      count <= count_next;
      row_out_ready <= count_next <= 4'd2;
      assert (!push || pop || count != 4'(DEPTH));
    end
  end

  // closing beat after reset, with tuser and tlast both set so that it can
  // never complete a 128-beat row that the reset cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_pending <= 1'b1;
    end else if (skid_ready) begin
      closing_pending <= 1'b0;
    end
  end

  // port skid buffer
  assign skid_valid = closing_pending || count != 4'd0;
  assign skid_data = closing_pending ? {1'b1, 1'b1, 32'd0} : entry[read_pointer];

  swi_skid #(
    .WIDTH(34)
  ) u_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (skid_valid),
    .in_ready (skid_ready),
    .in_data  (skid_data),
    .out_valid(m_row_tvalid),
    .out_ready(m_row_tready),
    .out_data (port_data)
  );

  assign m_row_tdata = port_data[31:0];
  assign m_row_tlast = port_data[32];
  assign m_row_tuser = port_data[33];

endmodule
