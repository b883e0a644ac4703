// Configuration registers and command handshake

module config_regs (
  input  logic         ring_clock,
  input  logic         ring_reset_n,
  input  logic         core_clock,
  input  logic         core_reset_n,
  input  logic         scan_enable,
  input  logic         register_write,
  input  logic [6:0]   register_address,
  input  logic [31:0]  register_write_data,
  output logic [31:0]  config_read_data,
  output logic         config_hit,
  output logic         config_error,
  input  logic         core_in_reset_ring,
  output logic [159:0] cfg_slice_map,
  output logic [7:0]   cfg_trigger_level,
  output logic [7:0]   cfg_trigger_hysteresis,
  output logic         cfg_trigger_falling,
  output logic         cfg_trigger_enable,
  output logic [1:0]   cfg_decimation_mode,
  output logic [3:0]   cfg_decimation_shift,
  output logic [8:0]   cfg_pre_words,
  output logic [8:0]   cfg_post_words,
  output logic         cfg_training_check,
  output logic         core_configured,
  output logic         settings_applied,
  output logic         cmd_arm,
  output logic         cmd_stop,
  output logic         cmd_read,
  output logic         cmd_realign,
  output logic         cmd_clear,
  output logic         apply_refused,
  output logic         command_busy,
  output logic         command_overrun
);

  typedef struct packed {
    logic [159:0] slice_map;
    logic [7:0]   trigger_level;
    logic [7:0]   trigger_hysteresis;
    logic         trigger_falling;
    logic         trigger_enable;
    logic [1:0]   decimation_mode;
    logic [3:0]   decimation_shift;
    logic [8:0]   pre_words;
    logic [8:0]   post_words;
    logic         training_check;
  } settings_t;

  // Register addresses
  localparam logic [6:0] ADDRESS_COMMAND = 7'h01;
  localparam logic [6:0] ADDRESS_TRIGGER = 7'h08;
  localparam logic [6:0] ADDRESS_DECIMATION = 7'h09;
  localparam logic [6:0] ADDRESS_PRE = 7'h0A;
  localparam logic [6:0] ADDRESS_POST = 7'h0B;
  localparam logic [6:0] ADDRESS_TRAINING = 7'h0C;
  localparam logic [3:0] ADDRESS_SLICE_MAP = 4'h2;

  // Command bits
  localparam int APPLY = 0;
  localparam int ARM = 1;
  localparam int STOP = 2;
  localparam int READ = 3;
  localparam int REALIGN = 4;
  localparam int CLEAR = 5;

  // Build the interleaved slice map
  function automatic logic [159:0] interleave_map();
    logic [159:0] map;
    for (int position = 0; position < 32; position++) begin
      map[5 * position +: 5] = 5'(4 * (position % 8) + position / 8);
    end
    return map;
  endfunction

  localparam settings_t SETTINGS_RESET = '{
    slice_map: interleave_map(),
    trigger_level: 8'h80,
    trigger_hysteresis: 8'h04,
    trigger_falling: 1'b0,
    trigger_enable: 1'b1,
    decimation_mode: 2'd0,
    decimation_shift: 4'd0,
    pre_words: 9'd256,
    post_words: 9'd255,
    training_check: 1'b0
  };

  settings_t  settings;
  settings_t  image_settings;
  logic [5:0] image_command;
  logic       command_request;
  logic       acknowledge_ring;
  logic       wanted_ring;
  logic       reloading_ring;
  logic       reload_answer;

  logic       command_write;
  logic       command_refused;
  logic       command_accept;
  logic       withdraw;
  logic       automatic_apply;
  logic       request_start;

  // Decode command write
  // Commands wait until the core has taken its configuration after a reset, so none can be withdrawn
  // once accepted.
  assign command_busy = command_request | acknowledge_ring | wanted_ring;
  assign command_write = register_write & (register_address == ADDRESS_COMMAND);
  assign command_refused = command_write & (command_busy | core_in_reset_ring | reloading_ring);
  assign command_accept = command_write & ~command_refused & (register_write_data[5:0] != 6'd0);
  assign config_error = command_refused;

  // Answer the core's request for its configuration
  // A request still standing from before a core reset carries an image taken before the reset, so
  // it is withdrawn first. The answer flag then marks the fresh request until the core has taken it.
  assign withdraw = wanted_ring & ~reload_answer & command_request & ~acknowledge_ring;
  assign automatic_apply = wanted_ring & ~reload_answer & ~command_request & ~acknowledge_ring;
  assign request_start = command_accept | automatic_apply;

  // Write ring-side registers
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      settings <= SETTINGS_RESET;
    end else if (register_write) begin
      case (register_address)
        ADDRESS_TRIGGER: begin
          settings.trigger_level <= register_write_data[7:0];
          settings.trigger_hysteresis <= register_write_data[15:8];
          settings.trigger_falling <= register_write_data[16];
          settings.trigger_enable <= register_write_data[17];
        end
        ADDRESS_DECIMATION: begin
          settings.decimation_mode <= register_write_data[1:0];
          settings.decimation_shift <= register_write_data[7:4];
        end
        ADDRESS_PRE: settings.pre_words <= register_write_data[8:0];
        ADDRESS_POST: settings.post_words <= register_write_data[8:0];
        ADDRESS_TRAINING: settings.training_check <= register_write_data[0];
        default: begin
          for (int quad = 0; quad < 8; quad++) begin
            if (register_address == {ADDRESS_SLICE_MAP, 3'(quad)}) begin
              for (int entry = 0; entry < 4; entry++) begin
                settings.slice_map[5 * (4 * quad + entry) +: 5] <= register_write_data[8 * entry +: 5];
              end
            end
          end
        end
      endcase
    end
  end

  // Read ring-side registers
  always_comb begin
    config_hit = 1'b1;
    config_read_data = 32'd0;
    case (register_address)
      ADDRESS_COMMAND: config_read_data = 32'd0;
      ADDRESS_TRIGGER: begin
        config_read_data[7:0] = settings.trigger_level;
        config_read_data[15:8] = settings.trigger_hysteresis;
        config_read_data[16] = settings.trigger_falling;
        config_read_data[17] = settings.trigger_enable;
      end
      ADDRESS_DECIMATION: begin
        config_read_data[1:0] = settings.decimation_mode;
        config_read_data[7:4] = settings.decimation_shift;
      end
      ADDRESS_PRE: config_read_data[8:0] = settings.pre_words;
      ADDRESS_POST: config_read_data[8:0] = settings.post_words;
      ADDRESS_TRAINING: config_read_data[0] = settings.training_check;
      default: begin
        config_hit = (register_address[6:3] == ADDRESS_SLICE_MAP);
        if (config_hit) begin
          for (int entry = 0; entry < 4; entry++) begin
            config_read_data[8 * entry +: 5] = settings.slice_map[5 * (4 * register_address[2:0] + entry) +: 5];
          end
        end
      end
    endcase
  end

  // Raise request, drop it on acknowledge
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_request <= 1'b0;
    end else if (request_start) begin
      command_request <= 1'b1;
    end else if (acknowledge_ring || withdraw) begin
      command_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      reload_answer <= 1'b0;
    end else if (automatic_apply) begin
      reload_answer <= 1'b1;
    end else if (!wanted_ring) begin
      reload_answer <= 1'b0;
    end
  end

  // Track refused commands
  always_ff @(posedge ring_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      command_overrun <= 1'b0;
    end else if (command_refused) begin
      command_overrun <= 1'b1;
    end else if (command_accept && register_write_data[CLEAR]) begin
      command_overrun <= 1'b0;
    end
  end

  // Apply image
  // It has no reset so that a ring reset during a transfer cannot change what the core is loading.
  always_ff @(posedge ring_clock) begin
    if (request_start) begin
      image_settings <= settings;
      image_command <= command_accept ? register_write_data[5:0] : 6'd1 << APPLY;
    end
  end

  // Synchronize core levels into the ring domain
  logic acknowledge;
  logic configuration_wanted;
  logic reload;

  sync_2ff u_acknowledge_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(acknowledge),
    .data_out(acknowledge_ring)
  );

  sync_2ff u_wanted_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(configuration_wanted),
    .data_out(wanted_ring)
  );

  sync_2ff u_reload_sync (
    .clock(ring_clock),
    .reset_n(ring_reset_n),
    .data_in(reload),
    .data_out(reloading_ring)
  );

  // Synchronize ring levels into the core domain
  logic request_core;
  logic answer_core;

  sync_2ff u_request_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data_in(command_request),
    .data_out(request_core)
  );

  sync_2ff u_answer_sync (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .data_in(reload_answer),
    .data_out(answer_core)
  );

  // Core handshake states
  logic      settle_first;
  logic      settle_second;
  logic      shadow_load;
  logic      execute;
  logic      settings_valid;
  logic      commit;
  settings_t shadow_settings;
  logic [5:0] shadow_command;
  settings_t committed;
  logic      answer_cleared;
  logic      request_usable;

  // Take only the answered request while reloading
  // The answer flag rises with the fresh request, a ring cycle after any stale one fell, so a
  // request seen together with the answer is the fresh one.
  assign request_usable = ~reload | (answer_cleared & answer_core);
  assign shadow_load = request_core & request_usable & ~settle_first & ~settle_second & ~acknowledge;
  assign execute = settle_second & request_core;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settle_first <= 1'b0;
      settle_second <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle_first <= shadow_load;
      settle_second <= settle_first;
      if (execute) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Load shadow set on the request
  logic shadow_clock;

  clock_gate u_shadow_gate (
    .clock(core_clock),
    .enable(shadow_load),
    .test_enable(scan_enable),
    .gated_clock(shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      shadow_settings <= '0;
      shadow_command <= 6'd0;
    end else begin
      shadow_settings <= image_settings;
      shadow_command <= image_command;
    end
  end

  // Check the shadow set
  assign settings_valid = (shadow_settings.post_words != 9'd0)
                        & ({1'b0, shadow_settings.pre_words} + {1'b0, shadow_settings.post_words} <= 10'd511)
                        & (shadow_settings.decimation_mode != 2'd3)
                        & (shadow_settings.decimation_shift <= 4'd8);
  assign commit = execute & shadow_command[APPLY] & settings_valid;

  // Commit configuration
  logic commit_clock;

  clock_gate u_commit_gate (
    .clock(core_clock),
    .enable(commit),
    .test_enable(scan_enable),
    .gated_clock(commit_clock)
  );

  always_ff @(posedge commit_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      committed <= SETTINGS_RESET;
    end else begin
      committed <= shadow_settings;
    end
  end

  // Issue command pulses
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_configured <= 1'b0;
      settings_applied <= 1'b0;
      apply_refused <= 1'b0;
      cmd_realign <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_stop <= 1'b0;
      cmd_arm <= 1'b0;
      cmd_read <= 1'b0;
    end else begin
      if (commit) begin
        core_configured <= 1'b1;
      end
      settings_applied <= commit;
      apply_refused <= execute & shadow_command[APPLY] & ~settings_valid;
      cmd_realign <= execute & shadow_command[REALIGN];
      cmd_clear <= execute & shadow_command[CLEAR];
      cmd_stop <= execute & shadow_command[STOP];
      cmd_arm <= execute & shadow_command[ARM];
      cmd_read <= execute & shadow_command[READ];
    end
  end

  // Ask for a fresh apply after each core reset
  // The request waits until the answer of an earlier reset has fallen, so every answer that the
  // core takes was raised after this reset ended.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reload <= 1'b1;
      answer_cleared <= 1'b0;
      configuration_wanted <= 1'b0;
    end else begin
      if (execute && shadow_command[APPLY]) begin
        reload <= 1'b0;
      end
      if (!answer_core) begin
        answer_cleared <= 1'b1;
      end
      configuration_wanted <= reload & ~(execute & shadow_command[APPLY]) & (answer_cleared | ~answer_core);
    end
  end

  // Drive configuration bundle
  assign cfg_slice_map = committed.slice_map;
  assign cfg_trigger_level = committed.trigger_level;
  assign cfg_trigger_hysteresis = committed.trigger_hysteresis;
  assign cfg_trigger_falling = committed.trigger_falling;
  assign cfg_trigger_enable = committed.trigger_enable;
  assign cfg_decimation_mode = committed.decimation_mode;
  assign cfg_decimation_shift = committed.decimation_shift;
  assign cfg_pre_words = committed.pre_words;
  assign cfg_post_words = committed.post_words;
  assign cfg_training_check = committed.training_check;

endmodule
