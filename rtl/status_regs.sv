// Status registers and snapshot handshake

module status_regs (
  input  logic        ring_clock,
  input  logic        ring_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        scan_enable,
  input  logic [7:0]  lanes_locked,
  input  logic        deskew_locked,
  input  logic [2:0]  record_state,
  input  logic        readout_active,
  input  logic        record_valid,
  input  logic        core_configured,
  input  logic        apply_refused,
  input  logic        arm_refused,
  input  logic        read_refused,
  input  logic        deskew_error,
  input  logic        readout_abandoned,
  input  logic [7:0]  code_error,
  input  logic [7:0]  disparity_error,
  input  logic [7:0]  training_error,
  input  logic [8:0]  descriptor_trigger_address,
  input  logic [4:0]  descriptor_trigger_position,
  input  logic [8:0]  descriptor_pre_words,
  input  logic [8:0]  descriptor_post_words,
  input  logic [1:0]  descriptor_mode,
  input  logic [3:0]  descriptor_shift,
  input  logic        descriptor_forced,
  input  logic [31:0] descriptor_start_word,
  input  logic [31:0] descriptor_trigger_word,
  input  logic [4:0]  descriptor_trigger_input_position,
  input  logic        cmd_clear,
  input  logic [6:0]  register_address,
  input  logic        command_busy,
  input  logic        command_overrun,
  output logic [31:0] status_read_data,
  output logic        status_hit,
  output logic        core_in_reset_ring
);

  typedef struct packed {
    logic [7:0]  lanes_locked;
    logic        deskew_locked;
    logic [2:0]  record_state;
    logic        readout_active;
    logic        record_valid;
    logic        core_configured;
    logic        apply_refused;
    logic        arm_refused;
    logic        read_refused;
    logic        deskew_error;
    logic        readout_abandoned;
    logic [7:0]  code_error;
    logic [7:0]  disparity_error;
    logic [7:0]  training_error;
    logic [8:0]  trigger_address;
    logic [4:0]  trigger_position;
    logic [3:0]  decimation_shift;
    logic [1:0]  decimation_mode;
    logic        forced;
    logic [8:0]  pre_words;
    logic [8:0]  post_words;
    logic [31:0] start_word;
    logic [31:0] trigger_word;
    logic [4:0]  trigger_input_position;
  } snapshot_t;

  // Register addresses
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_LANE_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_DESCRIPTOR0 = 7'h04;
  localparam logic [6:0] ADDRESS_DESCRIPTOR1 = 7'h05;
  localparam logic [6:0] ADDRESS_DESCRIPTOR2 = 7'h06;
  localparam logic [6:0] ADDRESS_DESCRIPTOR3 = 7'h07;
  localparam logic [23:0] IDENTIFIER = 24'h4D41_00;

  logic       core_running;
  logic [4:0] status_sticky;
  logic [7:0] code_sticky;
  logic [7:0] disparity_sticky;
  logic [7:0] training_sticky;
  logic       request_core;
  logic       snapshot_acknowledge;
  logic       snapshot_capture;
  snapshot_t  snapshot;

  logic       snapshot_request;
  logic       acknowledge_ring;
  logic       snapshot_copy;
  logic       snapshot_raise;
  snapshot_t  view;
  logic       view_valid;
  logic       view_fresh;
  logic       refresh_pending;
  logic       core_running_ring;
  logic       core_shown;
  logic       status_busy;
  logic [7:0] revision;

  // Take the revision from tie cells that metal can rewire
  revision_tie #(
    .VALUE(8'h01)
  ) u_revision (
    .value(revision)
  );

  // Mark core out of reset
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Hold sticky flags until a clear
  // A flag raised in the cycle of a clear stays set so that the event is not lost.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_sticky <= 5'd0;
      code_sticky <= 8'd0;
      disparity_sticky <= 8'd0;
      training_sticky <= 8'd0;
    end else begin
      status_sticky <= (cmd_clear ? 5'd0 : status_sticky)
                     | {readout_abandoned, deskew_error, read_refused, arm_refused, apply_refused};
      code_sticky <= (cmd_clear ? 8'd0 : code_sticky) | code_error;
      disparity_sticky <= (cmd_clear ? 8'd0 : disparity_sticky) | disparity_error;
      training_sticky <= (cmd_clear ? 8'd0 : training_sticky) | training_error;
    end
  end

  // Synchronize snapshot request into the core domain
  sync_2ff u_request_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data_in(snapshot_request),
    .data_out(request_core)
  );

  // Capture snapshot on a new request
  assign snapshot_capture = request_core & ~snapshot_acknowledge;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot <= '0;
    end else begin
      snapshot_acknowledge <= request_core;
      if (snapshot_capture) begin
        snapshot.lanes_locked <= lanes_locked;
        snapshot.deskew_locked <= deskew_locked;
        snapshot.record_state <= record_state;
        snapshot.readout_active <= readout_active;
        snapshot.record_valid <= record_valid;
        snapshot.core_configured <= core_configured;
        {snapshot.readout_abandoned, snapshot.deskew_error, snapshot.read_refused,
         snapshot.arm_refused, snapshot.apply_refused} <= status_sticky;
        snapshot.code_error <= code_sticky;
        snapshot.disparity_error <= disparity_sticky;
        snapshot.training_error <= training_sticky;
        snapshot.trigger_address <= descriptor_trigger_address;
        snapshot.trigger_position <= descriptor_trigger_position;
        snapshot.decimation_shift <= descriptor_shift;
        snapshot.decimation_mode <= descriptor_mode;
        snapshot.forced <= descriptor_forced;
        snapshot.pre_words <= descriptor_pre_words;
        snapshot.post_words <= descriptor_post_words;
        snapshot.start_word <= descriptor_start_word;
        snapshot.trigger_word <= descriptor_trigger_word;
        snapshot.trigger_input_position <= descriptor_trigger_input_position;
      end
    end
  end

  // Synchronize core levels into the ring domain
  sync_2ff u_acknowledge_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(snapshot_acknowledge),
    .data_out(acknowledge_ring)
  );

  sync_2ff u_running_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(core_running),
    .data_out(core_running_ring)
  );

  assign core_in_reset_ring = ~core_running_ring;

  // Request snapshots without pause
  assign snapshot_copy = snapshot_request & acknowledge_ring;
  assign snapshot_raise = ~snapshot_request & ~acknowledge_ring;

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~acknowledge_ring;
    end
  end

  // Copy snapshot on the acknowledge
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      view <= '0;
    end else if (snapshot_copy) begin
      view <= snapshot;
    end
  end

  // Trust the copy only once taken after a core reset
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      view_valid <= 1'b0;
    end else if (core_in_reset_ring) begin
      view_valid <= 1'b0;
    end else if (snapshot_copy) begin
      view_valid <= 1'b1;
    end
  end

  // Report busy until a snapshot requested after the command has arrived
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      view_fresh <= 1'b0;
      refresh_pending <= 1'b0;
    end else if (command_busy) begin
      view_fresh <= 1'b0;
      refresh_pending <= 1'b0;
    end else if (snapshot_raise && !view_fresh) begin
      refresh_pending <= 1'b1;
    end else if (snapshot_copy && refresh_pending) begin
      view_fresh <= 1'b1;
      refresh_pending <= 1'b0;
    end
  end

  assign core_shown = view_valid & ~core_in_reset_ring;
  assign status_busy = command_busy | ~view_fresh;

  // Read status registers
  always_comb begin
    status_hit = 1'b1;
    status_read_data = 32'd0;
    case (register_address)
      ADDRESS_ID: status_read_data = {IDENTIFIER, revision};
      ADDRESS_STATUS: begin
        status_read_data[0] = ~core_shown;
        status_read_data[1] = status_busy;
        status_read_data[19] = command_overrun;
        if (core_shown) begin
          status_read_data[2] = &view.lanes_locked;
          status_read_data[3] = view.deskew_locked;
          status_read_data[6:4] = view.record_state;
          status_read_data[7] = view.readout_active;
          status_read_data[8] = view.record_valid;
          status_read_data[9] = view.core_configured;
          status_read_data[16] = view.apply_refused;
          status_read_data[17] = view.arm_refused;
          status_read_data[18] = view.read_refused;
          status_read_data[20] = view.deskew_error;
          status_read_data[21] = view.readout_abandoned;
        end
      end
      ADDRESS_LANE_STATUS: begin
        if (core_shown) begin
          status_read_data = {view.training_error, view.disparity_error, view.code_error, view.lanes_locked};
        end
      end
      ADDRESS_DESCRIPTOR0: begin
        if (core_shown) begin
          status_read_data[8:0] = view.trigger_address;
          status_read_data[13:9] = view.trigger_position;
          status_read_data[17:14] = view.decimation_shift;
          status_read_data[19:18] = view.decimation_mode;
          status_read_data[20] = view.forced;
          status_read_data[21] = view.record_valid;
          status_read_data[26:22] = view.trigger_input_position;
        end
      end
      ADDRESS_DESCRIPTOR1: begin
        if (core_shown) begin
          status_read_data[8:0] = view.pre_words;
          status_read_data[24:16] = view.post_words;
        end
      end
      ADDRESS_DESCRIPTOR2: begin
        if (core_shown) begin
          status_read_data = view.start_word;
        end
      end
      ADDRESS_DESCRIPTOR3: begin
        if (core_shown) begin
          status_read_data = view.trigger_word;
        end
      end
      default: status_hit = 1'b0;
    endcase
  end

endmodule
