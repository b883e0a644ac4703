// Testbench lane coding

package meridian_tb_pkg;

  // Sub-block codes for negative running disparity, bit 0 first in time
  localparam logic [5:0] CODE_6B [32] = '{
    6'h39, 6'h2E, 6'h2D, 6'h23, 6'h2B, 6'h25, 6'h26, 6'h07, 6'h27, 6'h29, 6'h2A, 6'h0B, 6'h2C, 6'h0D, 6'h0E, 6'h3A,
    6'h36, 6'h31, 6'h32, 6'h13, 6'h34, 6'h15, 6'h16, 6'h17, 6'h33, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D, 6'h1E, 6'h35
  };
  localparam logic [3:0] CODE_4B [8] = '{4'hD, 4'h9, 4'hA, 4'h3, 4'hB, 4'h5, 4'h6, 4'h7};
  localparam logic [3:0] ALTERNATE_7 = 4'hE;
  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += value[i];
    return count;
  endfunction

  // Update disparity from the bits actually sent
  function automatic logic next_negative(input logic [9:0] value, input int width, input logic negative);
    int count = ones(value, width);
    if (2 * count > width)
      return 1'b0;
    if (2 * count < width)
      return 1'b1;
    return negative;
  endfunction

  function automatic logic [9:0] encode_symbol(input logic [7:0] value, inout logic negative);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] low = value[4:0];
    logic [2:0] high = value[7:5];
    six = CODE_6B[low];
    if (!negative && (ones({4'b0, six}, 6) != 3 || low == 7))
      six = ~six;
    negative = next_negative({4'b0, six}, 6, negative);
    if (high == 7 && ((negative && (low == 17 || low == 18 || low == 20)) ||
                      (!negative && (low == 11 || low == 13 || low == 14))))
      four = ALTERNATE_7;
    else
      four = CODE_4B[high];
    if (!negative && (ones({6'b0, four}, 4) != 2 || high == 3))
      four = ~four;
    negative = next_negative({6'b0, four}, 4, negative);
    return {four, six};
  endfunction

  // Track disparity through any symbol as a receiver would
  function automatic logic symbol_negative(input logic [9:0] symbol, input logic negative);
    negative = next_negative({4'b0, symbol[5:0]}, 6, negative);
    return next_negative({6'b0, symbol[9:6]}, 4, negative);
  endfunction

  function automatic logic [7:0] scramble_key(inout logic [15:0] state);
    logic [7:0] key;
    for (int i = 0; i < 8; i++) begin
      key[i] = state[15];
      state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    end
    return key;
  endfunction

  function automatic logic [39:0] encode_data(input logic [31:0] bytes, inout logic negative, inout logic [15:0] state);
    logic [39:0] word;
    for (int j = 0; j < 4; j++)
      word[10*j +: 10] = encode_symbol(bytes[8*j +: 8] ^ scramble_key(state), negative);
    return word;
  endfunction

  function automatic logic [39:0] encode_marker(input logic [7:0] lane, inout logic negative, inout logic [15:0] state);
    logic [39:0] word;
    word[9:0] = negative ? COMMA_NEGATIVE : COMMA_POSITIVE;
    negative = !negative;
    word[19:10] = encode_symbol(lane, negative);
    word[29:20] = encode_symbol(8'h00, negative);
    word[39:30] = encode_symbol(8'h00, negative);
    state = 16'hFFFF;
    return word;
  endfunction

  function automatic logic [7:0] noise_byte(input int unsigned seed, input int unsigned index, input int unsigned position,
                                            input int unsigned low, input int unsigned high);
    int unsigned value = (index * 32 + position) * 32'h9E3779B1 + seed;
    value ^= value >> 15;
    value = value * 32'h85EBCA77;
    value ^= value >> 13;
    return 8'(low + (((value >> 24) * (high - low + 1)) >> 8));
  endfunction

endpackage
