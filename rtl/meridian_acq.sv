// Meridian-ACQ top level

module meridian_acq #(
  parameter int DESKEW_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [319:0] lane_data,
  output logic         trig_valid,
  output logic [4:0]   trig_position,
  output logic         ts_valid,
  output logic [31:0]  ts_word,
  output logic [4:0]   ts_position,
  output logic [7:0]   ts_fraction,
  output logic         rd_valid,
  output logic [31:0]  rd_data,
  output logic         rd_last,
  input  logic         rd_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int POINTER_WIDTH = $clog2(DESKEW_DEPTH);

  logic core_reset_n;
  logic ring_reset_n;

  // Lanes
  logic [7:0]   lane_valid;
  logic [7:0]   lane_marker;
  logic [255:0] lane_word;
  logic [7:0]   lane_locked;
  logic [7:0]   code_error;
  logic [7:0]   disparity_error;
  logic [7:0]   training_error;

  // Deskew
  logic [7:0]               marker_written;
  logic [7:0]               read_marker;
  logic [7:0]               read_valid;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     deskew_restart;
  logic                     deskew_locked;
  logic                     deskew_valid;
  logic                     deskew_error;
  logic [255:0]             deskew_data;

  // Samples and trigger
  logic         crossbar_valid;
  logic [255:0] crossbar_samples;
  logic         tag_valid;
  logic         tag_fire;
  logic [4:0]   tag_position;
  logic [31:0]  tag_word;

  // Decimator
  logic         decimated_valid;
  logic [255:0] decimated_samples;
  logic         decimated_tag;
  logic [4:0]   decimated_tag_position;
  logic [31:0]  decimated_fire_word;
  logic [4:0]   decimated_fire_input_position;
  logic [31:0]  decimated_first_word;
  logic [31:0]  record_start_word;

  // Record
  logic [1:0]   record_mode;
  logic [3:0]   record_shift;
  logic         decimator_restart;
  logic [7:0]   bank_write_enable;
  logic [71:0]  bank_write_address;
  logic [255:0] bank_write_data;
  logic [2:0]   record_state;
  logic         record_valid;
  logic         arm_refused;
  logic [8:0]   descriptor_trigger_address;
  logic [4:0]   descriptor_trigger_position;
  logic [8:0]   descriptor_pre_words;
  logic [8:0]   descriptor_post_words;
  logic [1:0]   descriptor_mode;
  logic [3:0]   descriptor_shift;
  logic         descriptor_forced;
  logic [31:0]  descriptor_start_word;
  logic [31:0]  descriptor_trigger_word;
  logic [4:0]   descriptor_trigger_input_position;

  // Readout
  logic [8:0]   first_address;
  logic [9:0]   word_count;
  logic [7:0]   bank_read_enable;
  logic [71:0]  bank_read_address;
  logic [255:0] bank_read_data;
  logic         readout_active;
  logic         readout_reading;
  logic         read_refused;
  logic         readout_abandoned;

  // Configuration
  logic [159:0] cfg_slice_map;
  logic [7:0]   cfg_trigger_level;
  logic [7:0]   cfg_trigger_hysteresis;
  logic         cfg_trigger_falling;
  logic         cfg_trigger_enable;
  logic [1:0]   cfg_decimation_mode;
  logic [3:0]   cfg_decimation_shift;
  logic [8:0]   cfg_pre_words;
  logic [8:0]   cfg_post_words;
  logic         cfg_training_check;
  logic         core_configured;
  logic         settings_applied;
  logic         cmd_arm;
  logic         cmd_stop;
  logic         cmd_read;
  logic         cmd_realign;
  logic         cmd_clear;
  logic         apply_refused;
  logic         command_busy;
  logic         command_overrun;

  // Register ring
  logic         register_write;
  logic         register_read;
  logic [6:0]   register_address;
  logic [31:0]  register_write_data;
  logic [31:0]  register_read_data;
  logic         register_error;
  logic [31:0]  config_read_data;
  logic         config_hit;
  logic         config_error;
  logic [31:0]  status_read_data;
  logic         status_hit;
  logic         core_in_reset_ring;

  // Synchronize the resets
  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // Decode and deskew each lane
  for (genvar lane_index = 0; lane_index < 8; lane_index++) begin : lane
    lane_unit u_lane (
      .clock           (core_clk),
      .reset_n         (core_reset_n),
      .scan_enable     (scan_en),
      .lane_word       (lane_data[40*lane_index +: 40]),
      .configured      (core_configured),
      .training_check  (cfg_training_check),
      .realign         (cmd_realign),
      .lane_valid      (lane_valid[lane_index]),
      .lane_marker     (lane_marker[lane_index]),
      .lane_data       (lane_word[32*lane_index +: 32]),
      .lane_locked     (lane_locked[lane_index]),
      .code_error      (code_error[lane_index]),
      .disparity_error (disparity_error[lane_index]),
      .training_error  (training_error[lane_index])
    );

    deskew_buffer #(
      .DEPTH (DESKEW_DEPTH)
    ) u_deskew_buffer (
      .clock          (core_clk),
      .reset_n        (core_reset_n),
      .scan_enable    (scan_en),
      .lane_valid     (lane_valid[lane_index]),
      .lane_marker    (lane_marker[lane_index]),
      .lane_data      (lane_word[32*lane_index +: 32]),
      .read_pointer   (read_pointer),
      .restart        (deskew_restart),
      .marker_written (marker_written[lane_index]),
      .read_marker    (read_marker[lane_index]),
      .read_valid     (read_valid[lane_index]),
      .read_data      (deskew_data[32*lane_index +: 32])
    );
  end

  deskew_control #(
    .DEPTH (DESKEW_DEPTH),
    .LANES (8)
  ) u_deskew_control (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .lanes_locked   (lane_locked),
    .marker_written (marker_written),
    .read_marker    (read_marker),
    .read_valid     (read_valid),
    .realign        (cmd_realign),
    .read_pointer   (read_pointer),
    .restart        (deskew_restart),
    .deskew_locked  (deskew_locked),
    .deskew_valid   (deskew_valid),
    .deskew_error   (deskew_error)
  );

  // Order the samples in time
  sample_crossbar u_crossbar (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_enable (scan_en),
    .in_valid    (deskew_valid),
    .in_data     (deskew_data),
    .slice_map   (cfg_slice_map),
    .out_valid   (crossbar_valid),
    .out_samples (crossbar_samples)
  );

  // Find triggers and timestamps
  trigger_unit u_trigger (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .in_valid         (crossbar_valid),
    .in_samples       (crossbar_samples),
    .level            (cfg_trigger_level),
    .hysteresis       (cfg_trigger_hysteresis),
    .falling          (cfg_trigger_falling),
    .enable           (cfg_trigger_enable),
    .settings_applied (settings_applied),
    .trig_valid       (trig_valid),
    .trig_position    (trig_position),
    .ts_valid         (ts_valid),
    .ts_word          (ts_word),
    .ts_position      (ts_position),
    .ts_fraction      (ts_fraction),
    .tag_valid        (tag_valid),
    .tag_fire         (tag_fire),
    .tag_position     (tag_position),
    .tag_word         (tag_word)
  );

  // Decimate with the trigger tag
  decimator u_decimator (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .scan_enable             (scan_en),
    .in_valid                (crossbar_valid),
    .in_samples              (crossbar_samples),
    .tag_valid               (tag_valid),
    .tag_fire                (tag_fire),
    .tag_position            (tag_position),
    .tag_word                (tag_word),
    .mode                    (record_mode),
    .shift                   (record_shift),
    .restart                 (decimator_restart),
    .out_valid               (decimated_valid),
    .out_samples             (decimated_samples),
    .out_tag                 (decimated_tag),
    .out_tag_position        (decimated_tag_position),
    .out_fire_word           (decimated_fire_word),
    .out_fire_input_position (decimated_fire_input_position),
    .out_first_word          (decimated_first_word),
    .start_word              (record_start_word)
  );

  // Record into the banks
  write_unit u_write (
    .clock                             (core_clk),
    .reset_n                           (core_reset_n),
    .scan_enable                       (scan_en),
    .arm                               (cmd_arm),
    .stop                              (cmd_stop),
    .pre_words                         (cfg_pre_words),
    .post_words                        (cfg_post_words),
    .decimation_mode                   (cfg_decimation_mode),
    .decimation_shift                  (cfg_decimation_shift),
    .readout_active                    (readout_reading),
    .in_valid                          (decimated_valid),
    .in_samples                        (decimated_samples),
    .in_tag                            (decimated_tag),
    .in_tag_position                   (decimated_tag_position),
    .in_fire_word                      (decimated_fire_word),
    .in_fire_input_position            (decimated_fire_input_position),
    .in_first_word                     (decimated_first_word),
    .start_word                        (record_start_word),
    .record_mode                       (record_mode),
    .record_shift                      (record_shift),
    .decimator_restart                 (decimator_restart),
    .bank_write_enable                 (bank_write_enable),
    .bank_write_address                (bank_write_address),
    .bank_write_data                   (bank_write_data),
    .record_state                      (record_state),
    .record_valid                      (record_valid),
    .arm_refused                       (arm_refused),
    .descriptor_trigger_address        (descriptor_trigger_address),
    .descriptor_trigger_position       (descriptor_trigger_position),
    .descriptor_pre_words              (descriptor_pre_words),
    .descriptor_post_words             (descriptor_post_words),
    .descriptor_mode                   (descriptor_mode),
    .descriptor_shift                  (descriptor_shift),
    .descriptor_forced                 (descriptor_forced),
    .descriptor_start_word             (descriptor_start_word),
    .descriptor_trigger_word           (descriptor_trigger_word),
    .descriptor_trigger_input_position (descriptor_trigger_input_position),
    .descriptor_first_address          (first_address),
    .descriptor_word_count             (word_count)
  );

  for (genvar bank_index = 0; bank_index < 8; bank_index++) begin : bank
    sram_bank u_bank (
      .clock         (core_clk),
      .write_enable  (bank_write_enable[bank_index]),
      .write_address (bank_write_address[9*bank_index +: 9]),
      .write_data    (bank_write_data[32*bank_index +: 32]),
      .read_enable   (bank_read_enable[bank_index]),
      .read_address  (bank_read_address[9*bank_index +: 9]),
      .read_data     (bank_read_data[32*bank_index +: 32])
    );
  end

  // Read the record out
  readout_unit u_readout (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .read              (cmd_read),
    .stop              (cmd_stop),
    .record_state      (record_state),
    .record_valid      (record_valid),
    .first_address     (first_address),
    .word_count        (word_count),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .rd_last           (rd_last),
    .rd_ready          (rd_ready),
    .readout_active    (readout_active),
    .readout_reading   (readout_reading),
    .read_refused      (read_refused),
    .readout_abandoned (readout_abandoned)
  );

  // Serve the register ring
  ring_node u_ring_node (
    .clock               (ring_clk),
    .reset_n             (ring_reset_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_error      (register_error)
  );

  config_regs u_config (
    .ring_clock             (ring_clk),
    .ring_reset_n           (ring_reset_n),
    .core_clock             (core_clk),
    .core_reset_n           (core_reset_n),
    .scan_enable            (scan_en),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .config_read_data       (config_read_data),
    .config_hit             (config_hit),
    .config_error           (config_error),
    .core_in_reset_ring     (core_in_reset_ring),
    .cfg_slice_map          (cfg_slice_map),
    .cfg_trigger_level      (cfg_trigger_level),
    .cfg_trigger_hysteresis (cfg_trigger_hysteresis),
    .cfg_trigger_falling    (cfg_trigger_falling),
    .cfg_trigger_enable     (cfg_trigger_enable),
    .cfg_decimation_mode    (cfg_decimation_mode),
    .cfg_decimation_shift   (cfg_decimation_shift),
    .cfg_pre_words          (cfg_pre_words),
    .cfg_post_words         (cfg_post_words),
    .cfg_training_check     (cfg_training_check),
    .core_configured        (core_configured),
    .settings_applied       (settings_applied),
    .cmd_arm                (cmd_arm),
    .cmd_stop               (cmd_stop),
    .cmd_read               (cmd_read),
    .cmd_realign            (cmd_realign),
    .cmd_clear              (cmd_clear),
    .apply_refused          (apply_refused),
    .command_busy           (command_busy),
    .command_overrun        (command_overrun)
  );

  status_regs u_status (
    .ring_clock                        (ring_clk),
    .ring_reset_n                      (ring_reset_n),
    .core_clock                        (core_clk),
    .core_reset_n                      (core_reset_n),
    .scan_enable                       (scan_en),
    .lanes_locked                      (lane_locked),
    .deskew_locked                     (deskew_locked),
    .record_state                      (record_state),
    .readout_active                    (readout_active),
    .record_valid                      (record_valid),
    .core_configured                   (core_configured),
    .apply_refused                     (apply_refused),
    .arm_refused                       (arm_refused),
    .read_refused                      (read_refused),
    .deskew_error                      (deskew_error),
    .readout_abandoned                 (readout_abandoned),
    .code_error                        (code_error),
    .disparity_error                   (disparity_error),
    .training_error                    (training_error),
    .descriptor_trigger_address        (descriptor_trigger_address),
    .descriptor_trigger_position       (descriptor_trigger_position),
    .descriptor_pre_words              (descriptor_pre_words),
    .descriptor_post_words             (descriptor_post_words),
    .descriptor_mode                   (descriptor_mode),
    .descriptor_shift                  (descriptor_shift),
    .descriptor_forced                 (descriptor_forced),
    .descriptor_start_word             (descriptor_start_word),
    .descriptor_trigger_word           (descriptor_trigger_word),
    .descriptor_trigger_input_position (descriptor_trigger_input_position),
    .cmd_clear                         (cmd_clear),
    .register_address                  (register_address),
    .command_busy                      (command_busy),
    .command_overrun                   (command_overrun),
    .status_read_data                  (status_read_data),
    .status_hit                        (status_hit),
    .core_in_reset_ring                (core_in_reset_ring)
  );

  register_mux u_register_mux (
    .register_write     (register_write),
    .config_read_data   (config_read_data),
    .config_hit         (config_hit),
    .config_error       (config_error),
    .status_read_data   (status_read_data),
    .status_hit         (status_hit),
    .register_read_data (register_read_data),
    .register_error     (register_error)
  );

  // Tie off the scan outputs, since the chains are stitched in the layout
  assign scan_out = '0;

endmodule
