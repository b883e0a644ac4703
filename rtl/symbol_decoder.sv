// 8b/10b symbol decoder

module symbol_decoder (
  input  logic [9:0] symbol,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       disparity_out,
  output logic       comma,
  output logic       code_error,
  output logic       disparity_error
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;

  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] low_value;
  logic       six_valid;
  logic [2:0] high_value;
  logic       four_valid;
  logic       six_ends_high;
  logic       six_ends_low;
  logic       pairing_valid;
  logic       data_valid;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_requires_negative;
  logic       six_requires_positive;
  logic       six_makes_positive;
  logic       six_makes_negative;
  logic       four_requires_negative;
  logic       four_requires_positive;
  logic       four_makes_positive;
  logic       four_makes_negative;
  logic       middle_disparity;
  logic       six_error;
  logic       four_error;

  // Order the sub-blocks as abcdei and fghj
  assign six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // Decode the 6b sub-block
  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: low_value = 5'd0;
      6'b011101, 6'b100010: low_value = 5'd1;
      6'b101101, 6'b010010: low_value = 5'd2;
      6'b110001:            low_value = 5'd3;
      6'b110101, 6'b001010: low_value = 5'd4;
      6'b101001:            low_value = 5'd5;
      6'b011001:            low_value = 5'd6;
      6'b111000, 6'b000111: low_value = 5'd7;
      6'b111001, 6'b000110: low_value = 5'd8;
      6'b100101:            low_value = 5'd9;
      6'b010101:            low_value = 5'd10;
      6'b110100:            low_value = 5'd11;
      6'b001101:            low_value = 5'd12;
      6'b101100:            low_value = 5'd13;
      6'b011100:            low_value = 5'd14;
      6'b010111, 6'b101000: low_value = 5'd15;
      6'b011011, 6'b100100: low_value = 5'd16;
      6'b100011:            low_value = 5'd17;
      6'b010011:            low_value = 5'd18;
      6'b110010:            low_value = 5'd19;
      6'b001011:            low_value = 5'd20;
      6'b101010:            low_value = 5'd21;
      6'b011010:            low_value = 5'd22;
      6'b111010, 6'b000101: low_value = 5'd23;
      6'b110011, 6'b001100: low_value = 5'd24;
      6'b100110:            low_value = 5'd25;
      6'b010110:            low_value = 5'd26;
      6'b110110, 6'b001001: low_value = 5'd27;
      6'b001110:            low_value = 5'd28;
      6'b101110, 6'b010001: low_value = 5'd29;
      6'b011110, 6'b100001: low_value = 5'd30;
      6'b101011, 6'b010100: low_value = 5'd31;
      default: begin
        low_value = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // Decode the 4b sub-block
  always_comb begin
    four_valid = 1'b1;
    case (four)
      4'b1011, 4'b0100:                   high_value = 3'd0;
      4'b1001:                            high_value = 3'd1;
      4'b0101:                            high_value = 3'd2;
      4'b1100, 4'b0011:                   high_value = 3'd3;
      4'b1101, 4'b0010:                   high_value = 3'd4;
      4'b1010:                            high_value = 3'd5;
      4'b0110:                            high_value = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: high_value = 3'd7;
      default: begin
        high_value = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  // Check the A7 and P7 pairing rule
  assign six_ends_high = (six == 6'b100011) | (six == 6'b010011) | (six == 6'b001011);
  assign six_ends_low = (six == 6'b110100) | (six == 6'b101100) | (six == 6'b011100);
  assign pairing_valid = ~(((four == 4'b0111) & ~six_ends_high)
                         | ((four == 4'b1000) & ~six_ends_low)
                         | ((four == 4'b1110) & six_ends_high)
                         | ((four == 4'b0001) & six_ends_low));

  // Classify the symbol
  assign comma = (symbol == COMMA_NEGATIVE) | (symbol == COMMA_POSITIVE);
  assign data_valid = six_valid & four_valid & pairing_valid;
  assign code_error = ~data_valid & ~comma;
  assign data = data_valid ? {high_value, low_value} : 8'h00;

  // Classify the sub-block disparities
  assign six_ones = 3'($countones(six));
  assign four_ones = 3'($countones(four));
  assign six_requires_negative = (six_ones > 3'd3) | (six == 6'b111000);
  assign six_requires_positive = (six_ones < 3'd3) | (six == 6'b000111);
  assign six_makes_positive = (six_ones > 3'd3) | (six == 6'b000111);
  assign six_makes_negative = (six_ones < 3'd3) | (six == 6'b111000);
  assign four_requires_negative = (four_ones > 3'd2) | (four == 4'b1100);
  assign four_requires_positive = (four_ones < 3'd2) | (four == 4'b0011);
  assign four_makes_positive = (four_ones > 3'd2) | (four == 4'b0011);
  assign four_makes_negative = (four_ones < 3'd2) | (four == 4'b1100);

  // Track the running disparity through both sub-blocks
  assign middle_disparity = six_makes_positive | (~six_makes_negative & disparity_in);
  assign disparity_out = four_makes_positive | (~four_makes_negative & middle_disparity);

  // Flag a sub-block that the running disparity forbids
  assign six_error = disparity_in ? six_requires_negative : six_requires_positive;
  assign four_error = middle_disparity ? four_requires_negative : four_requires_positive;
  assign disparity_error = six_error | four_error;

endmodule
