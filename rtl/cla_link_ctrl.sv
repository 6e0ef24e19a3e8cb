// ===========================================================================
// cla_link_ctrl.sv  North link handshake and beat strobes
// ===========================================================================

module cla_link_ctrl #(
  parameter int PARTS = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             lnk_valid,
  output logic             lnk_ready,
  input  logic [10:0]      lnk_row,
  input  logic [5:0]       lnk_pass,

  input  logic             permit,

  output logic [PARTS-1:0] lnk_beat,
  output logic             accept,
  output logic [10:0]      accept_row,
  output logic [5:0]       accept_pass,
  output logic             valid_level
);

  logic ready;
  logic accept_now;
  logic accept_previous;
  logic parity_refuse;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // An acceptance in the first reset cycle only reaches registers that the
  // same edge resets, so the reset stays off the acceptance logic
  assign lnk_ready  = ready & reset_n;
  assign accept_now = lnk_valid & ready;

  // Histories 1,1,0 and 1,0,1 would put a read and a write-back on one bank
  assign parity_refuse = accept_previous & (accept ^ accept_now);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready           <= 1'b0;
      accept          <= 1'b0;
      accept_previous <= 1'b0;
      valid_level     <= 1'b0;
    end else begin
      ready           <= permit & !parity_refuse;
      accept          <= accept_now;
      accept_previous <= accept;
      valid_level     <= lnk_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat strobes
  // ---------------------------------------------------------------------------

  // One copy per partition, placed next to its north pins
  (* keep = "true" *) logic [PARTS-1:0] beat_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_copy <= '0;
    end else begin
      beat_copy <= {PARTS{accept_now}};
    end
  end

  assign lnk_beat = beat_copy;

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    accept_row  <= lnk_row;
    accept_pass <= lnk_pass;
  end

endmodule
