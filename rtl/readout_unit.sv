// Record readout

module readout_unit (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         read,
  input  logic         stop,
  input  logic [2:0]   record_state,
  input  logic         record_valid,
  input  logic [8:0]   first_address,
  input  logic [9:0]   word_count,
  output logic [7:0]   bank_read_enable,
  output logic [71:0]  bank_read_address,
  input  logic [255:0] bank_read_data,
  output logic         rd_valid,
  output logic [31:0]  rd_data,
  output logic         rd_last,
  input  logic         rd_ready,
  output logic         readout_active,
  output logic         readout_reading,
  output logic         read_refused,
  output logic         readout_abandoned
);

  localparam logic [2:0] DONE = 3'd4;
  localparam int FIFO_DEPTH = 8;

  logic        read_request;
  logic        read_accepted;
  logic        stopping;
  logic        issue;
  logic [8:0]  issue_address;
  logic [2:0]  issue_bank;
  logic [9:0]  words_left;
  logic        issue_last;
  logic [3:0]  outstanding;
  logic        credit_available;
  logic        issued_valid;
  logic        issued_last;
  logic        macro_valid;
  logic        macro_last;
  logic        capture_valid;
  logic        capture_last;
  logic [7:0]  landing;
  logic [7:0]  captured;
  logic [31:0] capture_data [8];
  logic        west_valid;
  logic        east_valid;
  logic [31:0] west_data;
  logic [31:0] east_data;
  logic        west_select;
  logic        east_select;
  logic [31:0] west_gather;
  logic [31:0] east_gather;
  logic        gather1_last;
  logic        gather_valid;
  logic        gather_last;
  logic [31:0] gather_data;
  logic        gather1_clock;
  logic        gather2_clock;
  logic [32:0] fifo_entry [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        fifo_nonempty;
  logic [32:0] fifo_head;
  logic        pipeline_empty;
  logic        clear;
  logic        abandoning;
  logic        end_pending;
  logic        end_select;
  logic        fifo_take;
  logic        final_transfer;
  (* keep *) logic [31:0] data_if_take;
  (* keep *) logic        last_if_take;
  logic        take;
  logic        popped;
  logic        finished;
  (* keep *) logic [3:0]  read_pointer_if_take;
  (* keep *) logic [3:0]  read_pointer_if_hold;
  (* keep *) logic        valid_if_take;
  (* keep *) logic        valid_if_hold;

  // Decide a read command one cycle late so an arm in the same cycle wins
  assign read_accepted = read_request & record_valid & (record_state == DONE) & ~readout_active;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      read_refused <= 1'b0;
    end else begin
      read_request <= read;
      read_refused <= read_request & ~read_accepted;
    end
  end

  // Issue one bank read per cycle within the credit
  assign credit_available = (outstanding != 4'(FIFO_DEPTH));
  assign issue = readout_reading & ~stopping & (words_left != 10'd0) & credit_available;
  assign issue_last = (words_left == 10'd1) & (issue_bank == 3'd7);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_address <= '0;
      issue_bank <= '0;
      words_left <= '0;
    end else if (read_accepted) begin
      issue_address <= first_address;
      issue_bank <= '0;
      words_left <= word_count;
    end else if (issue) begin
      issue_bank <= issue_bank + 3'd1;
      if (issue_bank == 3'd7) begin
        issue_address <= issue_address + 9'd1;
        words_left <= words_left - 10'd1;
      end
    end
  end

  // Read registers beside each bank
  for (genvar bank = 0; bank < 8; bank++) begin : bank_read
    logic        select;
    logic        address_clock;
    logic        capture_clock;
    logic [8:0]  address_register;
    logic [31:0] data_register;

    assign select = issue & (issue_bank == 3'(bank));

    clock_gate u_address_gate (
      .clock       (clock),
      .enable      (select),
      .test_enable (scan_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock or negedge reset_n) begin
      if (!reset_n)
        address_register <= '0;
      else
        address_register <= issue_address;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_read_enable[bank] <= 1'b0;
        landing[bank] <= 1'b0;
        captured[bank] <= 1'b0;
      end else begin
        bank_read_enable[bank] <= select;
        landing[bank] <= bank_read_enable[bank];
        captured[bank] <= landing[bank];
      end
    end

    assign bank_read_address[9*bank +: 9] = address_register;

    // Capture the macro output at the first rising edge after it settles
    clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (landing[bank]),
      .test_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock or negedge reset_n) begin
      if (!reset_n)
        data_register <= '0;
      else
        data_register <= bank_read_data[32*bank +: 32];
    end

    assign capture_data[bank] = data_register;
  end

  // Track valid and last beside the data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
      issued_last <= 1'b0;
      macro_valid <= 1'b0;
      macro_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      issued_valid <= issue;
      issued_last <= issue & issue_last;
      macro_valid <= issued_valid;
      macro_last <= issued_last;
      capture_valid <= macro_valid;
      capture_last <= macro_last;
    end
  end

  // Gather each half of the strip
  assign west_select = |{captured[5:4], captured[1:0]};
  assign east_select = |{captured[7:6], captured[3:2]};

  always_comb begin
    west_gather = '0;
    east_gather = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if ((bank % 4) < 2)
        west_gather = west_gather | (capture_data[bank] & {32{captured[bank]}});
      else
        east_gather = east_gather | (capture_data[bank] & {32{captured[bank]}});
    end
  end

  clock_gate u_gather1_gate (
    .clock       (clock),
    .enable      (capture_valid),
    .test_enable (scan_enable),
    .gated_clock (gather1_clock)
  );

  always_ff @(posedge gather1_clock or negedge reset_n) begin
    if (!reset_n) begin
      west_data <= '0;
      east_data <= '0;
    end else begin
      west_data <= west_gather;
      east_data <= east_gather;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
      gather1_last <= 1'b0;
    end else begin
      west_valid <= west_select;
      east_valid <= east_select;
      gather1_last <= capture_last;
    end
  end

  // Gather the two halves
  clock_gate u_gather2_gate (
    .clock       (clock),
    .enable      (west_valid | east_valid),
    .test_enable (scan_enable),
    .gated_clock (gather2_clock)
  );

  always_ff @(posedge gather2_clock or negedge reset_n) begin
    if (!reset_n)
      gather_data <= '0;
    else
      gather_data <= west_valid ? west_data : east_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gather_valid <= 1'b0;
      gather_last <= 1'b0;
    end else begin
      gather_valid <= west_valid | east_valid;
      gather_last <= gather1_last;
    end
  end

  // Write the FIFO entries
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : fifo
    logic        entry_clock;
    logic [32:0] entry_register;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (gather_valid & (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n)
        entry_register <= '0;
      else
        entry_register <= {gather_last, gather_data};
    end

    assign fifo_entry[entry] = entry_register;
  end

  assign fifo_nonempty = (write_pointer != read_pointer);
  assign fifo_head = fifo_entry[read_pointer[2:0]];

  // Abandon once the reads in flight have landed
  // The word on offer stays until it transfers, and an end word with rd_last follows unless that
  // word was the last, so the host sees every readout end. The banks are free from the clear on.
  assign pipeline_empty = ~(issued_valid | macro_valid | capture_valid | west_valid | east_valid | gather_valid);
  assign clear = stopping & pipeline_empty;
  assign readout_reading = readout_active & ~abandoning;
  assign final_transfer = rd_ready & rd_valid & rd_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stopping <= 1'b0;
      abandoning <= 1'b0;
      readout_abandoned <= 1'b0;
    end else begin
      stopping <= readout_reading & ~finished & ~final_transfer & (stopping | stop) & ~clear;
      abandoning <= (abandoning | clear) & ~finished;
      readout_abandoned <= clear & readout_active;
    end
  end

  // Return credits and end the readout one cycle after the transfer
  // The ready input arrives late in the cycle, so only the port registers, the read pointer and a
  // few single flags depend on it. Counting the credit a cycle late still leaves one spare entry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
      readout_active <= 1'b0;
    end else begin
      outstanding <= clear ? 4'd0 : outstanding + 4'(issue) - 4'(popped);
      readout_active <= (readout_active | read_accepted) & ~finished;
    end
  end

  // Prepare both outcomes before the ready arrives
  assign fifo_take = fifo_nonempty & ~clear & ~abandoning;
  assign end_select = end_pending | (clear & ~(rd_valid & rd_last));
  assign read_pointer_if_hold = clear ? write_pointer : read_pointer;
  assign read_pointer_if_take = clear ? write_pointer : read_pointer + 4'(fifo_take);
  assign valid_if_take = end_select | fifo_take;
  assign valid_if_hold = rd_valid;
  assign data_if_take = end_select ? 32'd0 : fifo_head[31:0];
  assign last_if_take = end_select | fifo_head[32];

  // Select with the ready through one gate
  // The outcomes are kept as nets, or synthesis folds the ready into the FIFO read mux and the
  // pointer increment, which left it 3 ns of logic after a pin that arrives 5.1 ns into the cycle.
  assign take = rd_ready | ~rd_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      popped <= 1'b0;
      finished <= 1'b0;
      end_pending <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_last <= 1'b0;
    end else begin
      if (gather_valid)
        write_pointer <= write_pointer + 4'd1;
      popped <= take & fifo_take;
      finished <= final_transfer;
      end_pending <= end_select & ~take;
      if (take) begin
        read_pointer <= read_pointer_if_take;
        rd_valid <= valid_if_take;
        rd_data <= data_if_take;
        rd_last <= last_if_take;
      end else begin
        read_pointer <= read_pointer_if_hold;
        rd_valid <= valid_if_hold;
      end
    end
  end

endmodule
