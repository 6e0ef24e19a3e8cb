// ===========================================================================
// cla_seq_sleep.sv  Idle count, sleep and wake-up of the clocks
// ===========================================================================

module cla_seq_sleep #(
  parameter int PARTS = 4
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             seen_accept,
  input  logic             seen_valid,
  input  logic             drain_idle,

  output logic             awake,
  output logic             plan_allowed,
  output logic [PARTS-1:0] seq_clk_en,
  output logic             fifo_clk_en,
  output logic             asleep
);

  localparam logic [5:0] IDLE_LIMIT  = 6'd32;
  localparam logic [5:0] CLOSE_COUNT = 6'd44;
  localparam logic [5:0] WAKE_COUNT  = 6'd3;

  typedef enum logic [1:0] {
    MODE_WAKE,
    MODE_RUN,
    MODE_SLEEP
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [5:0] count;
  logic [5:0] count_next;
  logic       active;

  assign active = seen_accept || seen_valid || !drain_idle;

  // ---------------------------------------------------------------------------
  // Mode
  // ---------------------------------------------------------------------------

  // Reset enters the wake mode at count 0, so the first permit comes four
  // cycles after release, once the partitions' own reset copies have ended.
  // A wake request enters it at count 1, for a permit four cycles later.
  // The case is not unique: the fourth code of the mode register stands
  // only before the first reset, from a random start, and holds until then.
  always_comb begin
    mode_next  = mode;
    count_next = count;

    case (mode)
      MODE_WAKE: begin
        if (count == WAKE_COUNT) begin
          mode_next  = MODE_RUN;
          count_next = '0;
        end else begin
          count_next = count + 6'd1;
        end
      end

      MODE_RUN: begin
        if (active) begin
          count_next = '0;
        end else if (count == CLOSE_COUNT) begin
          mode_next = MODE_SLEEP;
        end else begin
          count_next = count + 6'd1;
        end
      end

      MODE_SLEEP: begin
        if (seen_valid) begin
          mode_next  = MODE_WAKE;
          count_next = 6'd1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode  <= MODE_WAKE;
      count <= '0;
    end else begin
      mode  <= mode_next;
      count <= count_next;
    end
  end

  assign awake        = mode == MODE_RUN && count < IDLE_LIMIT;
  assign plan_allowed = awake;

  // ---------------------------------------------------------------------------
  // Clock enables
  // ---------------------------------------------------------------------------

  // One register per partition, placed next to its clock entry, loaded from
  // the registered mode. They reset open, so every gate runs while the flops
  // behind it are reset. Each partition registers its enable once more at
  // its root gate, so its register here is loaded from the next mode, a
  // cycle ahead of the FIFO's.
  (* keep = "true" *) logic [PARTS-1:0] part_enable;
  (* keep = "true" *) logic             fifo_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_enable <= '1;
      fifo_enable <= 1'b1;
      asleep      <= 1'b0;
    end else begin
      part_enable <= {PARTS{mode_next != MODE_SLEEP}};
      fifo_enable <= mode != MODE_SLEEP;
      asleep      <= mode == MODE_SLEEP;
    end
  end

  assign seq_clk_en  = part_enable;
  assign fifo_clk_en = fifo_enable;

endmodule
