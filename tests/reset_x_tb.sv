// Four-state reset check
`timescale 1ns/1ps

module reset_x_tb;

  localparam real RING_PERIOD = 50.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 48;
  localparam int SETTLE_EDGES = 2;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [319:0] lane_data;
  logic         trig_valid;
  logic [4:0]   trig_position;
  logic         ts_valid;
  logic [31:0]  ts_word;
  logic [4:0]   ts_position;
  logic [7:0]   ts_fraction;
  logic         rd_valid;
  logic [31:0]  rd_data;
  logic         rd_last;
  logic         rd_ready;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  real core_period = 11.428;
  int failures = 0;
  int checks = 0;
  bit reported [string];

  meridian_acq dut (.*);

  // Run the core clock at the grade's period (+period_ns)
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("reset_x: core clock period %0.3f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // Feed the lanes known random words
  always @(negedge core_clk) begin
    for (int word = 0; word < 10; word++)
      lane_data[32*word +: 32] <= $urandom;
  end

  task automatic judge(string name, logic [63:0] value, int width, string phase);
    string bits;
    checks++;
    bits = "";
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        bits = {bits, $sformatf(" %0d", bit_index)};
    if (bits != "") begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("reset_x: %s unknown %s at %0t, bits%s", name, phase, $realtime, bits);
      end
    end
  endtask

  // Control and data outputs
  task automatic check_outputs(string phase);
    judge("trig_valid", trig_valid, 1, phase);
    judge("ts_valid", ts_valid, 1, phase);
    judge("rd_valid", rd_valid, 1, phase);
    judge("rd_last", rd_last, 1, phase);
    judge("ring_out_valid", ring_out_valid, 1, phase);
    judge("scan_out", scan_out, 9, phase);
    judge("trig_position", trig_position, 5, phase);
    judge("ts_word", ts_word, 32, phase);
    judge("ts_position", ts_position, 5, phase);
    judge("ts_fraction", ts_fraction, 8, phase);
    judge("rd_data", rd_data, 32, phase);
    judge("ring_out_data", ring_out_data, 8, phase);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("reset_x: both resets asserted from an unknown start, clocks running");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rd_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Check in reset once each clock has had its edges
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    for (int cycle = 0; cycle < RESET_RING_CYCLES - SETTLE_EDGES; cycle++) begin
      @(negedge ring_clk);
      check_outputs("in reset");
    end

    // Release each reset away from its clock edge
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset_x: resets released at %0t", $realtime);

    // Check every core cycle after release
    for (int cycle = 0; cycle < RUN_CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs("after reset");
    end

    if (failures != 0) begin
      $error("reset_x: %0d of %0d output checks unknown", failures, checks);
      $display("reset_x: FAIL");
    end else begin
      $display("reset_x: %0d output checks, none unknown", checks);
      $display("reset_x: PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #((RESET_RING_CYCLES + 4) * RING_PERIOD + (RUN_CORE_CYCLES + 8) * core_period);
    $error("reset_x: watchdog expired");
    $display("reset_x: FAIL");
    $finish;
  end

endmodule
