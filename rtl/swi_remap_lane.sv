// One remap lane: bin position from the sine table, then interpolation in the shared window.
// We look up the sine for bin j, scale it by the radius, add or subtract it from the centre and
// clamp, which gives the position x a fixed three cycles after the bin index. The pixel part
// then waits four cycles for the window words that swi_remap fetched for this group, picks the
// pixel and its right neighbour out of the 16-pixel window and interpolates between them.
module swi_remap_lane (
  input  logic         clk,
  input  logic [7:0]   bin_index,
  input  logic [11:0]  radius,
  input  logic [13:0]  center,
  input  logic [127:0] window,
  output logic [13:0]  position,
  output logic [7:0]   bin
);

  localparam logic [13:0] POSITION_MAX = 14'd16368;

  logic [6:0]  table_index;
  logic        left_half;
  logic [15:0] sine;
  logic [15:0] sine_q;
  logic        left_half_sine;
  logic [11:0] offset_q;
  logic        left_half_offset;
  logic [15:0] sum;
  logic [3:0]  pixel_low [4];
  logic [3:0]  fraction [4];
  logic [3:0]  neighbour_low;
  logic [7:0]  pixel_a_q;
  logic [7:0]  pixel_b_q;
  logic [3:0]  fraction_q;
  logic [4:0]  weight_a;

  // table index and side
  assign left_half = (bin_index < 8'd100);
  assign table_index = left_half ? 7'(8'd99 - bin_index) : 7'(bin_index - 8'd100);

  // sine table
  // Generated: ROM[k] = round(65536 * sin((k + 0.5) * pi / 256)) for k = 0 to 99, printed by
  // python3 -c "import math; print([round(65536 * math.sin((k + 0.5) * math.pi / 256)) for k in range(100)])"
  // The index never exceeds 99, so the default item holds ROM[99].
  always_comb begin
    case (table_index)
      7'd0: sine = 16'd402;
      7'd1: sine = 16'd1206;
      7'd2: sine = 16'd2010;
      7'd3: sine = 16'd2814;
      7'd4: sine = 16'd3617;
      7'd5: sine = 16'd4420;
      7'd6: sine = 16'd5222;
      7'd7: sine = 16'd6023;
      7'd8: sine = 16'd6824;
      7'd9: sine = 16'd7623;
      7'd10: sine = 16'd8421;
      7'd11: sine = 16'd9218;
      7'd12: sine = 16'd10014;
      7'd13: sine = 16'd10808;
      7'd14: sine = 16'd11600;
      7'd15: sine = 16'd12391;
      7'd16: sine = 16'd13180;
      7'd17: sine = 16'd13966;
      7'd18: sine = 16'd14751;
      7'd19: sine = 16'd15534;
      7'd20: sine = 16'd16314;
      7'd21: sine = 16'd17091;
      7'd22: sine = 16'd17867;
      7'd23: sine = 16'd18639;
      7'd24: sine = 16'd19409;
      7'd25: sine = 16'd20175;
      7'd26: sine = 16'd20939;
      7'd27: sine = 16'd21699;
      7'd28: sine = 16'd22457;
      7'd29: sine = 16'd23210;
      7'd30: sine = 16'd23961;
      7'd31: sine = 16'd24708;
      7'd32: sine = 16'd25451;
      7'd33: sine = 16'd26190;
      7'd34: sine = 16'd26925;
      7'd35: sine = 16'd27656;
      7'd36: sine = 16'd28383;
      7'd37: sine = 16'd29106;
      7'd38: sine = 16'd29824;
      7'd39: sine = 16'd30538;
      7'd40: sine = 16'd31248;
      7'd41: sine = 16'd31952;
      7'd42: sine = 16'd32652;
      7'd43: sine = 16'd33347;
      7'd44: sine = 16'd34037;
      7'd45: sine = 16'd34721;
      7'd46: sine = 16'd35401;
      7'd47: sine = 16'd36075;
      7'd48: sine = 16'd36744;
      7'd49: sine = 16'd37407;
      7'd50: sine = 16'd38064;
      7'd51: sine = 16'd38716;
      7'd52: sine = 16'd39362;
      7'd53: sine = 16'd40002;
      7'd54: sine = 16'd40636;
      7'd55: sine = 16'd41264;
      7'd56: sine = 16'd41886;
      7'd57: sine = 16'd42501;
      7'd58: sine = 16'd43110;
      7'd59: sine = 16'd43713;
      7'd60: sine = 16'd44308;
      7'd61: sine = 16'd44898;
      7'd62: sine = 16'd45480;
      7'd63: sine = 16'd46056;
      7'd64: sine = 16'd46624;
      7'd65: sine = 16'd47186;
      7'd66: sine = 16'd47741;
      7'd67: sine = 16'd48288;
      7'd68: sine = 16'd48828;
      7'd69: sine = 16'd49361;
      7'd70: sine = 16'd49886;
      7'd71: sine = 16'd50404;
      7'd72: sine = 16'd50914;
      7'd73: sine = 16'd51417;
      7'd74: sine = 16'd51911;
      7'd75: sine = 16'd52398;
      7'd76: sine = 16'd52878;
      7'd77: sine = 16'd53349;
      7'd78: sine = 16'd53812;
      7'd79: sine = 16'd54267;
      7'd80: sine = 16'd54714;
      7'd81: sine = 16'd55152;
      7'd82: sine = 16'd55582;
      7'd83: sine = 16'd56004;
      7'd84: sine = 16'd56418;
      7'd85: sine = 16'd56823;
      7'd86: sine = 16'd57219;
      7'd87: sine = 16'd57607;
      7'd88: sine = 16'd57986;
      7'd89: sine = 16'd58356;
      7'd90: sine = 16'd58718;
      7'd91: sine = 16'd59071;
      7'd92: sine = 16'd59415;
      7'd93: sine = 16'd59750;
      7'd94: sine = 16'd60075;
      7'd95: sine = 16'd60392;
      7'd96: sine = 16'd60700;
      7'd97: sine = 16'd60999;
      7'd98: sine = 16'd61288;
      default: sine = 16'd61568;
    endcase
  end

  always_ff @(posedge clk) begin
    sine_q <= sine;
    left_half_sine <= left_half;
  end

  // radius times sine, rounded
  always_ff @(posedge clk) begin
    offset_q <= 12'((28'(radius) * 28'(sine_q) + 28'd32768) >> 16);
    left_half_offset <= left_half_sine;
  end

  // centre plus or minus offset, clamped
  assign sum = left_half_offset ? {2'b00, center} - {4'b0000, offset_q} : {2'b00, center} + {4'b0000, offset_q};

  always_ff @(posedge clk) begin
    if (sum[15]) begin
      position <= 14'd0;
    end else if (sum > {2'b00, POSITION_MAX}) begin
      position <= POSITION_MAX;
    end else begin
      position <= sum[13:0];
    end
  end

  // wait for the window words
  always_ff @(posedge clk) begin
    pixel_low[0] <= position[7:4];
    fraction[0] <= position[3:0];
    for (int stage = 1; stage < 4; stage++) begin
      pixel_low[stage] <= pixel_low[stage - 1];
      fraction[stage] <= fraction[stage - 1];
    end
  end

  // pixel pair from the window
  // Pixel i sits at byte i mod 16 of the window. With a zero fraction we take the pixel as its
  // own neighbour, so that word 256 at i = 1023, which is never read, never reaches the bin.
  assign neighbour_low = (fraction[3] == 4'd0) ? pixel_low[3] : pixel_low[3] + 4'd1;

  always_ff @(posedge clk) begin
    pixel_a_q <= window[{pixel_low[3], 3'b000} +: 8];
    pixel_b_q <= window[{neighbour_low, 3'b000} +: 8];
    fraction_q <= fraction[3];
  end

  // interpolation
  assign weight_a = 5'd16 - {1'b0, fraction_q};

  always_ff @(posedge clk) begin
    bin <= 8'((13'(pixel_a_q) * 13'(weight_a) + 13'(pixel_b_q) * 13'(fraction_q) + 13'd8) >> 4);
  end

endmodule
