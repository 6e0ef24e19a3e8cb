// ===========================================================================
// cla_reset_sync.sv  Two-flop synchronizer of an active-low reset
// ===========================================================================

module cla_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic capture;
  logic synchronized;

  // Both edges of the reset pass through the two flops, so assertion is
  // synchronous as well as release.
  always_ff @(posedge clk) begin
    capture      <= reset_n_in;
    synchronized <= capture;
  end

  assign reset_n_out = test_mode ? reset_n_in : synchronized;

endmodule
