// Shift test of the stitched scan chains on a netlist

`timescale 1ns/1ps

module swi_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int WINDOW = 256;

  // shift mode: both clocks at 40 ns, in phase
  localparam realtime HALF_PERIOD = 20.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  biarritz_swi dut (
    .pix_clk     (clk),
    .pix_rst_n   (1'b1),
    .s_pix_tdata (32'd0),
    .s_pix_tvalid(1'b0),
    .s_pix_tlast (1'b0),
    .s_pix_tuser (1'b0),
    .s_pix_tready(),
    .m_row_tdata (),
    .m_row_tvalid(),
    .m_row_tlast (),
    .m_row_tuser (),
    .m_row_tready(1'b0),
    .m_def_tdata (),
    .m_def_tvalid(),
    .m_def_tlast (),
    .m_def_tready(1'b0),
    .pclk        (clk),
    .presetn     (1'b1),
    .apb_paddr   (14'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int          length [CHAINS];
  int          cycles;
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];

  // Which scan input, after how many cycles, the first WINDOW bits that left a chain repeat
  function automatic string source_of(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
        bit same = 1'b1;
        for (int bit_index = 0; bit_index < WINDOW && same; bit_index++) begin
          if (seen[chain][delay + bit_index] !== sent[source][bit_index]) same = 1'b0;
        end
        if (same) return $sformatf("scan_in[%0d] after %0d cycles", source, delay);
      end
    end
    return "no scan input at any delay";
  endfunction

  initial begin
    int longest;
    int failures;

    longest = 0;
    failures = 0;

    // chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1, "missing chain length");
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = longest + 1024;
    if (cycles < longest + WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles cannot cover chains of up to %0d flops", cycles, longest);
      $fatal(1, "bad cycle count");
    end

    // one maximal-length LFSR per chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1D0F_5A31 ^ (32'h9E37_79B9 * (chain + 1));

    // Each bit goes in at a falling edge and is shifted at the next rising
    // edge. scan_out is sampled before the new bit is driven, so a chain of
    // N flops shows bit k at the falling edge N cycles later.
    @(posedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // checks
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          if (first_wrong < 0) first_wrong = cycle;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d pass: %0d flops, %0d bits compared", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        failures++;
        $display("SCAN chain %0d FAIL: %0d of %0d bits wrong from cycle %0d; expected scan_in[%0d] after %0d cycles, seen %s",
                 chain, wrong, cycles - length[chain], first_wrong, chain, length[chain], source_of(chain));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
