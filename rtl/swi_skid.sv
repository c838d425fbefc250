// Two-entry skid buffer for the stream output ports

module swi_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             load_output;
  logic             take_input;

  // in_ready is the flop that marks the spare entry empty, and out_ready only steers our own enables.
  assign load_output = ~out_valid | out_ready;
  assign take_input = in_valid & in_ready;

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (load_output) begin
      out_valid <= take_input | ~in_ready;
      in_ready <= 1'b1;
    end else if (take_input) begin
      in_ready <= 1'b0;
    end
  end

  // output entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (load_output && !in_ready) begin
      out_data <= spare_data;
    end else if (load_output && in_valid) begin
      out_data <= in_data;
    end
  end

  // spare entry
  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
