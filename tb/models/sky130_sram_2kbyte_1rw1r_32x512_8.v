// Dual-port SRAM macro model
`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer byte_index;

  // Register port 0 inputs
  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;

    // Drop the output to unknown until the next read settles
    dout0 <= #1 32'bx;
  end

  // Write and read port 0 at the falling edge
  always @(negedge clk0) begin
    if (select0 && write0)
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
        if (mask0[byte_index])
          memory[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
    if (select0 && !write0)
      dout0 <= #3 memory[address0];
  end

  // Register port 1 inputs
  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;

    // Drop the output to unknown until the next read settles
    dout1 <= #1 32'bx;
  end

  // Read port 1 at the falling edge
  always @(negedge clk1)
    if (select1)
      dout1 <= #3 memory[address1];

endmodule
