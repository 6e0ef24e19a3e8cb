// ===========================================================================
// cla_part_slot.sv  Alignment and adders of one plan slot
// ===========================================================================

module cla_part_slot #(
  parameter int LANES = 16
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [LANES*24-1:0]       contribution,
  input  logic [3:1]                align_load,
  input  logic                      sum_load,
  input  logic [3:0]                old_buffer,
  input  logic [3:0][LANES*32-1:0]  old_row,
  output logic [LANES*32-1:0]       sum
);

  localparam int BUFFERS = 4;

  logic                  clk_align1;
  logic                  clk_align2;
  logic                  clk_align3;
  logic                  clk_sum;
  logic [LANES*24-1:0]   align1;
  logic [LANES*24-1:0]   align2;
  logic [LANES*24-1:0]   align3;
  logic [BUFFERS-1:0]    old_select [LANES];
  logic [LANES*32-1:0]   old_value;

  // ---------------------------------------------------------------------------
  // Alignment stages
  // ---------------------------------------------------------------------------

  cla_clock_gate u_align1_gate (
    .clk         (clk),
    .enable      (align_load[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_align1)
  );

  cla_clock_gate u_align2_gate (
    .clk         (clk),
    .enable      (align_load[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_align2)
  );

  cla_clock_gate u_align3_gate (
    .clk         (clk),
    .enable      (align_load[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_align3)
  );

  always_ff @(posedge clk_align1) begin
    align1 <= contribution;
  end

  always_ff @(posedge clk_align2) begin
    align2 <= align1;
  end

  always_ff @(posedge clk_align3) begin
    align3 <= align2;
  end

  // ---------------------------------------------------------------------------
  // Old value and sum
  // ---------------------------------------------------------------------------

  // The buffer select is copied for every lane so that no single register
  // drives all 512 multiplexer bits ahead of the adders. Synthesis must keep
  // the copies apart.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (reset) begin
        old_select[j] <= '0;
      end else begin
        old_select[j] <= old_buffer;
      end
    end
  end

  // No buffer is selected for a first contribution, which adds to zero
  always_comb begin
    old_value = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        old_value[32*j +: 32] = old_value[32*j +: 32] | (old_row[b][32*j +: 32] & {32{old_select[j][b]}});
      end
    end
  end

  cla_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    for (int j = 0; j < LANES; j++) begin
      sum[32*j +: 32] <= old_value[32*j +: 32] + {{8{align3[24*j+23]}}, align3[24*j +: 24]};
    end
  end

endmodule
