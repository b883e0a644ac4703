// Sample crossbar

module sample_crossbar (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [159:0] slice_map,
  output logic         out_valid,
  output logic [255:0] out_samples
);

  logic         input_valid;
  logic [255:0] input_data;
  logic [255:0] selected;

  // Capture the deskewed word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= in_valid;
      input_data <= in_data;
    end
  end

  function automatic logic [7:0] select_byte(input logic [31:0] bytes, input logic [1:0] index);
    case (index)
      2'd0: select_byte = bytes[7:0];
      2'd1: select_byte = bytes[15:8];
      2'd2: select_byte = bytes[23:16];
      default: select_byte = bytes[31:24];
    endcase
  endfunction

  // Select one input byte per position
  // The selection is written as a tree of 4:1 byte multiplexers so that it maps onto mux4 cells.
  for (genvar p = 0; p < 32; p++) begin : position
    logic [4:0]  index;
    logic [63:0] quarter;
    logic [15:0] half;

    assign index = slice_map[5*p +: 5];

    for (genvar g = 0; g < 8; g++) begin : group
      assign quarter[8*g +: 8] = select_byte(input_data[32*g +: 32], index[1:0]);
    end

    assign half[7:0] = select_byte(quarter[31:0], index[3:2]);
    assign half[15:8] = select_byte(quarter[63:32], index[3:2]);
    assign selected[8*p +: 8] = index[4] ? half[15:8] : half[7:0];
  end

  // Register the ordered samples
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_samples <= '0;
    end else begin
      out_valid <= input_valid;
      out_samples <= selected;
    end
  end

endmodule
