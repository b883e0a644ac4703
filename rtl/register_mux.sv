// Ring register read mux

module register_mux (
  input  logic        register_write,
  input  logic [31:0] config_read_data,
  input  logic        config_hit,
  input  logic        config_error,
  input  logic [31:0] status_read_data,
  input  logic        status_hit,
  output logic [31:0] register_read_data,
  output logic        register_error
);

  // Merge read data
  // Each bank drives zero when the address is not its own, so the two are simply combined.
  assign register_read_data = config_read_data | status_read_data;

  // Flag unknown addresses, writes to status and refused commands
  assign register_error = ~(config_hit | status_hit) | (register_write & status_hit) | config_error;

endmodule
