// Four-state check that no control output is unknown once reset has acted

`timescale 1ns/1ps

module swi_reset_x_tb;

  localparam realtime PIX_HALF = 13.333 / 2.0;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PHASE = 3.71;
  localparam int REPORTED = 20;

  logic        pix_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        presetn = 1'b1;

  wire         s_pix_tready;
  wire  [31:0] m_row_tdata;
  wire         m_row_tvalid;
  wire         m_row_tlast;
  wire         m_row_tuser;
  wire  [31:0] m_def_tdata;
  wire         m_def_tvalid;
  wire         m_def_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  // idle inputs: no pixels, both sinks ready, no APB access, scan off
  biarritz_swi dut (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_n),
    .s_pix_tdata (32'd0),
    .s_pix_tvalid(1'b0),
    .s_pix_tlast (1'b0),
    .s_pix_tuser (1'b0),
    .s_pix_tready(s_pix_tready),
    .m_row_tdata (m_row_tdata),
    .m_row_tvalid(m_row_tvalid),
    .m_row_tlast (m_row_tlast),
    .m_row_tuser (m_row_tuser),
    .m_row_tready(1'b1),
    .m_def_tdata (m_def_tdata),
    .m_def_tvalid(m_def_tvalid),
    .m_def_tlast (m_def_tlast),
    .m_def_tready(1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (14'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(PIX_HALF) pix_clk = ~pix_clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  wire [15:0] control = {s_pix_tready, m_row_tvalid, m_row_tlast, m_row_tuser, m_def_tvalid, m_def_tlast,
                         apb_pready, apb_pslverr, scan_out};

  function automatic string control_names(logic [15:0] value);
    string names[16] = '{"s_pix_tready", "m_row_tvalid", "m_row_tlast", "m_row_tuser", "m_def_tvalid",
                         "m_def_tlast", "apb_pready", "apb_pslverr", "scan_out[7]", "scan_out[6]",
                         "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]",
                         "scan_out[0]"};
    string text = "";
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if ($isunknown(value[bit_index])) text = {text, " ", names[15 - bit_index], "=", $sformatf("%b", value[bit_index])};
    end
    return text;
  endfunction

  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int unknown_samples = 0;
  int reset_faults = 0;
  int samples = 0;
  int row_beats = 0;
  int def_beats = 0;

  // Sampled at both edges of both clocks
  task automatic sample(string edge_name);
    if (!checking) return;
    samples++;
    if ($isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= REPORTED)
        $display("XSIM unknown at %0t (%s):%s", $realtime, edge_name, control_names(control));
    end
    if (in_reset && (s_pix_tready !== 1'b0 || m_row_tvalid !== 1'b0 || m_def_tvalid !== 1'b0
                     || apb_pready !== 1'b0)) begin
      reset_faults++;
      if (reset_faults <= REPORTED)
        $display("XSIM not held in reset at %0t: s_pix_tready=%b m_row_tvalid=%b m_def_tvalid=%b apb_pready=%b",
                 $realtime, s_pix_tready, m_row_tvalid, m_def_tvalid, apb_pready);
    end
  endtask

  always @(posedge pix_clk) sample("pix_clk rise");
  always @(negedge pix_clk) sample("pix_clk fall");
  always @(posedge pclk) sample("pclk rise");
  always @(negedge pclk) sample("pclk fall");

  always @(posedge pix_clk) begin
    if (!in_reset && m_row_tvalid === 1'b1) row_beats++;
    if (!in_reset && m_def_tvalid === 1'b1) def_beats++;
  end

  initial begin
    int reset_cycles;
    int run_cycles;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 2000;

    // Both resets fall before the first clock edge. A reset that is low from
    // time 0 gives no falling edge, and the first clock edge then runs every
    // process with an unknown reset. Every flop with a reset has taken it by
    // the second edge of its clock, counting the model-map port flops whose
    // reset assertion passes one more flop.
    #1;
    pix_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pix_clk);
    repeat (2) @(posedge pclk);
    @(negedge pix_clk);
    checking = 1'b1;
    repeat (reset_cycles) @(negedge pix_clk);

    in_reset = 1'b0;
    pix_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (run_cycles) @(negedge pix_clk);

    $display("XSIM %0d samples over %0d pix_clk cycles, %0d m_row and %0d m_def beats after release",
             samples, reset_cycles + run_cycles, row_beats, def_beats);
    if (s_pix_tready !== 1'b1) begin
      $display("XSIM FAIL s_pix_tready is %b after release", s_pix_tready);
    end else if (unknown_samples != 0 || reset_faults != 0) begin
      $display("XSIM FAIL %0d samples with an unknown control output, %0d with an output not held in reset",
               unknown_samples, reset_faults);
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

endmodule
