// Register ring node

module ring_node (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        register_write,
  output logic        register_read,
  output logic [6:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_error
);

  // Frame byte positions
  localparam logic [2:0] BYTE_HEADER = 3'd0;
  localparam logic [2:0] BYTE_ADDRESS = 3'd1;
  localparam logic [2:0] BYTE_DATA0 = 3'd2;
  localparam logic [2:0] BYTE_DATA1 = 3'd3;
  localparam logic [2:0] BYTE_DATA2 = 3'd4;
  localparam logic [2:0] BYTE_DATA3 = 3'd5;
  localparam logic [2:0] BYTE_STATUS = 3'd6;
  localparam logic [2:0] BYTE_BEYOND = 3'd7;

  logic        line_idle;
  logic        input_valid;
  logic [7:0]  input_data;
  logic [2:0]  byte_index;
  logic        frame_here;
  logic        write_access;
  logic [23:0] read_upper;
  logic        read_error;

  logic        frame_start;
  logic        frame_continue;
  logic        header_here;
  logic [7:0]  header_out;
  logic        last_byte_here;
  logic        frame_complete;
  logic        access_error;
  logic        read_replace;
  logic [7:0]  output_byte;

  // Take a frame only if the line was seen idle before its first byte
  assign frame_start = ring_in_valid & line_idle;
  assign frame_continue = ring_in_valid & input_valid;

  // Input register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_idle <= 1'b0;
      input_valid <= 1'b0;
      input_data <= 8'h00;
      byte_index <= BYTE_HEADER;
    end else begin
      line_idle <= ~ring_in_valid;
      input_valid <= frame_start | frame_continue;
      input_data <= ring_in_data;
      if (frame_start) begin
        byte_index <= BYTE_HEADER;
      end else if (frame_continue && byte_index != BYTE_BEYOND) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // Decode header
  assign header_here = ~input_data[7] & (input_data[6:0] == 7'd0);

  always_comb begin
    if (input_data[7]) begin
      header_out = input_data;
    end else if (header_here) begin
      header_out = 8'h80;
    end else begin
      header_out = {1'b0, input_data[6:0] - 7'd1};
    end
  end

  // Latch access of a frame addressed here
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_here <= 1'b0;
      write_access <= 1'b0;
      register_address <= 7'd0;
      register_read <= 1'b0;
    end else begin
      if (input_valid && byte_index == BYTE_HEADER) begin
        frame_here <= header_here;
      end
      if (input_valid && byte_index == BYTE_ADDRESS && frame_here) begin
        write_access <= input_data[7];
        register_address <= input_data[6:0];
      end
      register_read <= input_valid & (byte_index == BYTE_ADDRESS) & frame_here & ~input_data[7];
    end
  end

  // Collect write data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      register_write_data <= 32'd0;
    end else if (input_valid && frame_here) begin
      case (byte_index)
        BYTE_DATA0: register_write_data[7:0] <= input_data;
        BYTE_DATA1: register_write_data[15:8] <= input_data;
        BYTE_DATA2: register_write_data[23:16] <= input_data;
        BYTE_DATA3: register_write_data[31:24] <= input_data;
        default: ;
      endcase
    end
  end

  // Hold read result
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_upper <= 24'd0;
      read_error <= 1'b0;
    end else if (register_read) begin
      read_upper <= register_read_data[31:8];
      read_error <= register_error;
    end
  end

  // Execute only a frame of exactly seven bytes
  // The pin is used directly because the length is known only at the edge that forwards the status byte.
  assign last_byte_here = input_valid & frame_here & (byte_index == BYTE_STATUS);
  assign frame_complete = last_byte_here & ~ring_in_valid;
  assign register_write = frame_complete & write_access;
  assign access_error = write_access ? register_error : read_error;

  // Select forwarded byte
  assign read_replace = frame_here & ~write_access;

  always_comb begin
    output_byte = input_data;
    case (byte_index)
      BYTE_HEADER: output_byte = header_out;
      BYTE_DATA0: if (read_replace) output_byte = register_read_data[7:0];
      BYTE_DATA1: if (read_replace) output_byte = read_upper[7:0];
      BYTE_DATA2: if (read_replace) output_byte = read_upper[15:8];
      BYTE_DATA3: if (read_replace) output_byte = read_upper[23:16];
      BYTE_STATUS: if (frame_complete) output_byte = {6'd0, access_error, 1'b1};
      default: ;
    endcase
  end

  // Output register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= input_valid;
      ring_out_data <= output_byte;
    end
  end

endmodule
