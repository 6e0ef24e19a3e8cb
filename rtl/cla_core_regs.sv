// ===========================================================================
// cla_core_regs.sv  Status, interrupt status and counters
// ===========================================================================

module cla_core_regs (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        layer_done,
  input  logic        tag_error,
  input  logic        layer_open,
  input  logic        asleep,
  input  logic        drain_busy,
  input  logic [10:0] row,

  input  logic        irq_clear,
  input  logic [1:0]  irq_clear_mask,
  input  logic        tag_clear,

  output logic [31:0] status,
  output logic [1:0]  irq_status,
  output logic [15:0] tag_errors,
  output logic [31:0] layers_done
);

  // ---------------------------------------------------------------------------
  // Writes from the register clock
  // ---------------------------------------------------------------------------

  // A write strobe covers two core cycles. It applies in the second, at the
  // register clock edge that ends the handshake, so a read in the same
  // handshake still returns the old value. An event of the first cycle is
  // kept, because it belongs to the cycle of the write.
  logic       irq_clear_seen;
  logic       tag_clear_seen;
  logic       irq_clear_apply;
  logic       tag_clear_apply;
  logic [1:0] recent_event;
  logic [1:0] event_now;

  assign event_now = {tag_error, layer_done};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_clear_seen <= 1'b0;
      tag_clear_seen <= 1'b0;
      recent_event   <= '0;
    end else begin
      irq_clear_seen <= irq_clear;
      tag_clear_seen <= tag_clear;
      recent_event   <= event_now;
    end
  end

  assign irq_clear_apply = irq_clear && irq_clear_seen;
  assign tag_clear_apply = tag_clear && tag_clear_seen;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [10:0] status_row;
  logic [2:0]  status_flags;

  assign status = {5'd0, status_row, 13'd0, status_flags};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_row   <= '0;
      status_flags <= '0;
      irq_status   <= '0;
      tag_errors   <= '0;
      layers_done  <= '0;
    end else begin
      status_row   <= row;
      status_flags <= {drain_busy, asleep, layer_open};

      for (int b = 0; b < 2; b++) begin
        irq_status[b] <= (irq_status[b] && !(irq_clear_apply && irq_clear_mask[b] && !recent_event[b]))
                         || event_now[b];
      end

      if (tag_clear_apply) begin
        tag_errors <= '0;
      end else if (tag_error && tag_errors != 16'hFFFF) begin
        tag_errors <= tag_errors + 16'd1;
      end

      if (layer_done) begin
        layers_done <= layers_done + 32'd1;
      end
    end
  end

endmodule
