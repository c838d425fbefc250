// Bin comparator. We test the four bins of each beat against the model of the row's height band
// and hand one fail bit per bin to the clusterer seven cycles later. The model word shared by two
// beats is read from all four maps on the even beat and kept in our own flops for the odd one, so
// each word is read once a row. Events ride the same pipeline to stay in order with the beats.

module swi_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sc_valid,
  input  logic        sc_event,
  input  logic [31:0] sc_data,
  input  logic [6:0]  sc_beat,
  input  logic [6:0]  sc_row,
  input  logic        sc_last,
  input  logic [3:0]  sc_frame_ends,
  input  logic        sc_dropped,
  input  logic        sc_malformed,
  output logic        compare_ready,

  input  logic [7:0]  k,

  output logic        mm_p1_en,
  output logic [8:0]  mm_p1_addr,
  output logic        mm_p1_next_en,
  output logic [8:0]  mm_p1_next_addr,
  input  logic [31:0] mm_p1_rdata_0,
  input  logic [31:0] mm_p1_rdata_1,
  input  logic [31:0] mm_p1_rdata_2,
  input  logic [31:0] mm_p1_rdata_3,

  input  logic        cluster_ready,
  output logic        cc_valid,
  output logic        cc_event,
  output logic [3:0]  cc_fail,
  output logic [6:0]  cc_beat,
  output logic [6:0]  cc_row,
  output logic        cc_last,
  output logic [3:0]  cc_frame_ends,
  output logic        cc_dropped,
  output logic        cc_malformed
);

  localparam int STAGES = 6;

  // item fields: event, beat, row, last, frame ends, dropped, malformed
  localparam int ITEM_BITS = 22;
  localparam int EVENT_BIT = 21;
  localparam int BEAT_LSB = 14;

  logic                 stage_valid [1:STAGES];
  logic [ITEM_BITS-1:0] stage_item  [1:STAGES];
  logic [31:0]          stage_data  [1:4];
  logic                 word_arrives;
  logic                 odd_beat;

  logic [7:0]           k_local;
  logic [31:0]          model_word [4];
  logic [31:0]          read_word  [4];
  logic [15:0]          entry      [4];
  logic [7:0]           pixel      [4];
  logic [7:0]           difference [4];
  logic [7:0]           variance   [4];
  logic [15:0]          square     [4];
  logic [15:0]          limit      [4];
  logic [3:0]           fail;

  assign compare_ready = cluster_ready;

  // model read request
  assign mm_p1_next_en = sc_valid && !sc_event && !sc_beat[0];
  assign mm_p1_next_addr = {sc_row[6:4], sc_beat[6:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mm_p1_en <= 1'b0;
      mm_p1_addr <= '0;
    end else begin
      mm_p1_en <= mm_p1_next_en;
      if (mm_p1_next_en) begin
        mm_p1_addr <= mm_p1_next_addr;
      end
    end
  end

  // item pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= sc_valid;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_item[1] <= {sc_event, sc_beat, sc_row, sc_last, sc_frame_ends, sc_dropped, sc_malformed};
    stage_data[1] <= sc_data;
    for (int s = 2; s <= STAGES; s++) begin
      stage_item[s] <= stage_item[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      stage_data[s] <= stage_data[s-1];
    end
  end

  // model word crossing
  // The maps' capture flops show the word in stage 3 and hold it until the next read,
  // but we take it into local flops so that the die crossing has a cycle of its own.
  assign read_word[0] = mm_p1_rdata_0;
  assign read_word[1] = mm_p1_rdata_1;
  assign read_word[2] = mm_p1_rdata_2;
  assign read_word[3] = mm_p1_rdata_3;

  assign word_arrives = stage_valid[3] && !stage_item[3][EVENT_BIT] && !stage_item[3][BEAT_LSB];
  assign odd_beat = stage_item[4][BEAT_LSB];

  logic model_clk;

  swi_clock_gate u_model_gate (
    .clk    (clk),
    .enable (word_arrives),
    .scan_en(scan_en),
    .gclk   (model_clk)
  );

  always_ff @(posedge model_clk) begin
    model_word <= read_word;
  end

  // difference and variance
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry[i] = odd_beat ? model_word[i][31:16] : model_word[i][15:0];
      pixel[i] = stage_data[4][8*i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pixel[i] >= entry[i][7:0]) begin
        difference[i] <= pixel[i] - entry[i][7:0];
      end else begin
        difference[i] <= entry[i][7:0] - pixel[i];
      end
      variance[i] <= entry[i][15:8];
    end
  end

  always_ff @(posedge clk) begin
    k_local <= k;
  end

  // square and limit
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square[i] <= difference[i] * difference[i];
      limit[i] <= k_local * variance[i];
    end
  end

  // test 16 (x - mean)^2 > k var
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fail[i] = {square[i], 4'd0} > {4'd0, limit[i]};
    end
  end

  // to the clusterer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_valid <= 1'b0;
    end else begin
      cc_valid <= stage_valid[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    {cc_event, cc_beat, cc_row, cc_last, cc_frame_ends, cc_dropped, cc_malformed} <= stage_item[STAGES];
    cc_fail <= fail;
  end

  // beats arrive in order, two per model word
  logic [6:0] expected_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_beat <= '0;
    end else if (sc_valid && !sc_event) begin
      expected_beat <= sc_last ? 7'd0 : sc_beat + 7'd1;
      assert (sc_beat == expected_beat);
      assert (sc_last == (sc_beat == 7'd127));
    end
  end

endmodule
