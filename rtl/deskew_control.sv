// Deskew control

module deskew_control #(
  parameter int DEPTH = 8,
  parameter int LANES = 8
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic [LANES-1:0]         lanes_locked,
  input  logic [LANES-1:0]         marker_written,
  input  logic [LANES-1:0]         read_marker,
  input  logic [LANES-1:0]         read_valid,
  input  logic                     realign,
  output logic [$clog2(DEPTH)-1:0] read_pointer,
  output logic                     restart,
  output logic                     deskew_locked,
  output logic                     deskew_valid,
  output logic                     deskew_error
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic             all_locked;
  logic             locked;
  logic [LANES-1:0] seen;
  logic [LANES-1:0] seen_next;
  logic [POINTER_WIDTH-1:0] quiet_count;
  logic             quiet;
  logic             accept;
  logic             complete;
  logic             duplicate;
  logic             split;
  logic             error;
  logic             clear;

  // Open a round only after DEPTH cycles without a marker
  // Markers of one round lie closer together than that, so a restart in mid-round waits for the next round instead of pairing markers of two rounds.
  // Once locked, every pointer runs free and only the markers read out are checked.
  assign quiet = quiet_count == LAST_ENTRY;
  assign accept = ~locked & ((|seen) | quiet);

  // Collect the markers of the round
  assign seen_next = seen | (marker_written & {LANES{accept}});
  assign complete = &seen_next;

  // Check for a second marker and for markers read apart
  assign all_locked = &lanes_locked;
  assign duplicate = |(seen & marker_written);
  assign split = deskew_locked & (|read_marker) & ~(&read_marker);
  assign error = all_locked & ~realign & (duplicate | split);
  assign clear = error | realign | ~all_locked;

  // Qualify the words read
  assign deskew_valid = deskew_locked & (&read_valid);

  // Count cycles without a marker
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet_count <= '0;
    end else if (clear | (|marker_written)) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // Lock when the latest marker of a round is written
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seen <= '0;
      locked <= 1'b0;
    end else if (clear) begin
      seen <= '0;
      locked <= 1'b0;
    end else if (complete) begin
      seen <= '0;
      locked <= 1'b1;
    end else begin
      seen <= seen_next;
    end
  end

  // Report the lock one edge later, together with the first read of entry 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      deskew_locked <= 1'b0;
    end else begin
      deskew_locked <= locked & ~clear;
    end
  end

  // Start reading at entry 0 when the lock is reached
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
    end else if (complete & ~clear) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    end
  end

  // Restart the write pointers at markers until locked
  assign restart = ~locked;

  // Register the error pulse
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      deskew_error <= 1'b0;
    end else begin
      deskew_error <= error;
    end
  end

endmodule
