// 512x32 dual-port SRAM macro with a read capture flop on each port

module swi_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        p0_read_pending;
  logic        p1_read_pending;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~p0_en),
    .web0  (~p0_we),
    .wmask0(4'hf),
    .addr0 (p0_addr),
    .din0  (p0_wdata),
    .dout0 (macro_dout0),
    .clk1  (clk),
    .csb1  (~p1_en),
    .addr1 (p1_addr),
    .dout1 (macro_dout1)
  );

  // read requests taken by the macro at this edge
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en & ~p0_we;
    p1_read_pending <= p1_en;
  end

  // The macro drives its outputs after the falling edge, so we capture them at
  // the next rising edge and hold them until the next read on the same port.
  logic p0_capture_clk;
  logic p1_capture_clk;

  swi_clock_gate u_p0_capture_gate (
    .clk    (clk),
    .enable (p0_read_pending),
    .scan_en(scan_en),
    .gclk   (p0_capture_clk)
  );

  swi_clock_gate u_p1_capture_gate (
    .clk    (clk),
    .enable (p1_read_pending),
    .scan_en(scan_en),
    .gclk   (p1_capture_clk)
  );

  always_ff @(posedge p0_capture_clk) begin
    p0_rdata <= macro_dout0;
  end

  always_ff @(posedge p1_capture_clk) begin
    p1_rdata <= macro_dout1;
  end

endmodule
