// Lane deskew buffer

module deskew_buffer #(
  parameter int DEPTH = 8
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_enable,
  input  logic                     lane_valid,
  input  logic                     lane_marker,
  input  logic [31:0]              lane_data,
  input  logic [$clog2(DEPTH)-1:0] read_pointer,
  input  logic                     restart,
  output logic                     marker_written,
  output logic                     read_marker,
  output logic                     read_valid,
  output logic [31:0]              read_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic                     word_write;
  logic                     marker_restart;
  logic [DEPTH-1:0]         entry_write;
  logic [32:0]              stored [DEPTH];
  logic [32:0]              selected;

  // Restart at a marker only while the deskew is acquiring
  // Once locked, the pointer runs free so that any marker period works.
  assign word_write = lane_valid | lane_marker;
  assign marker_restart = lane_marker & restart;
  assign marker_written = marker_restart;

  // Pick the entry to write
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = marker_restart ? (entry == 0) : (word_write & (write_pointer == POINTER_WIDTH'(entry)));
    end
  end

  // Step the write pointer per word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (marker_restart) begin
      write_pointer <= POINTER_WIDTH'(1);
    end else if (word_write) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
  end

  // Hold the entries behind one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic        marker;
    logic [31:0] data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (entry_write[entry]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        marker <= 1'b0;
        data <= '0;
      end else begin
        marker <= lane_marker;
        data <= lane_data;
      end
    end

    assign stored[entry] = {marker, data};
  end

  // Read the entry at the common pointer
  assign selected = stored[read_pointer];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_marker <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_marker <= selected[32];
      read_valid <= ~selected[32];
      read_data <= selected[31:0];
    end
  end

endmodule
