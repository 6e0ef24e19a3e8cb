// ===========================================================================
// icg_latch.sv  Behavioural clock gate for the four-state simulator
// ===========================================================================

// The sign-off command models the kit's clock gate itself; this model stands
// in for the project's own four-state runs, which have no model of the cell.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
