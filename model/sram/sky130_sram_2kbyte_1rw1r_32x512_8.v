// Behavioural model of the kit's 512x32 dual-port SRAM (port 0 read-write, port 1 read-only)

// path from the project root, where every build runs
`include "model/sram/sram_activity_pkg.sv"

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        port0_select;
  reg        port0_write;
  reg [3:0]  port0_mask;
  reg [8:0]  port0_address;
  reg [31:0] port0_data;
  reg        port1_select;
  reg [8:0]  port1_address;

  wire       port0_writes;
  wire       port1_meets_write;
  wire [31:0] port0_merged;

  // inputs registered at the rising edge
  always @(posedge clk0) begin
    port0_select <= !csb0;
    port0_write <= !web0;
    port0_mask <= wmask0;
    port0_address <= addr0;
    port0_data <= din0;
  end

  always @(posedge clk1) begin
    port1_select <= !csb1;
    port1_address <= addr1;
  end

  // activity counts
  always @(posedge clk0) begin
    if (!csb0) begin
      if (!web0) begin
        sram_activity_pkg::port0_writes[sram_activity_pkg::SRAM_512X32]++;
      end else begin
        sram_activity_pkg::port0_reads[sram_activity_pkg::SRAM_512X32]++;
      end
    end
  end

  always @(posedge clk1) begin
    if (!csb1) begin
      sram_activity_pkg::port1_reads[sram_activity_pkg::SRAM_512X32]++;
    end
  end

  // At the falling edge port 0 writes first and then both ports read. Read data
  // holds until the next read on the same port.

  // word after this falling edge's write
  assign port0_writes = port0_select && port0_write;
  assign port1_meets_write = port0_writes && port1_select && port0_address == port1_address;
  assign port0_merged = {port0_mask[3] ? port0_data[31:24] : memory[port0_address][31:24],
                         port0_mask[2] ? port0_data[23:16] : memory[port0_address][23:16],
                         port0_mask[1] ? port0_data[15:8] : memory[port0_address][15:8],
                         port0_mask[0] ? port0_data[7:0] : memory[port0_address][7:0]};

  // port 0
  always @(negedge clk0) begin
    if (port0_writes) begin
      memory[port0_address] <= port0_merged;
    end
    if (port0_select && !port0_write) begin
      dout0 <= memory[port0_address];
    end
  end

  // port 1, after the write of the same falling edge
  always @(negedge clk1) begin
    if (port1_select) begin
      dout1 <= port1_meets_write ? port0_merged : memory[port1_address];
    end
  end

  // the macro does not define a read of the word that port 0 writes in the same cycle;
  // a falling edge at time 0 comes from the start-up values, before any input was taken
  always @(negedge clk1) begin
    if (port1_meets_write && $time != 0) begin
      $error("%m: port 0 writes and port 1 reads address %0d in one cycle", port1_address);
    end
  end

endmodule
