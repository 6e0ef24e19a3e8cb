// ===========================================================================
// cla_sequencer.sv  Sequencer of layers, plans, drains and permit
// ===========================================================================

module cla_sequencer #(
  parameter int PARTS    = 4,
  parameter int CAPACITY = 129
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   seen_accept,
  input  logic [10:0]            seen_row,
  input  logic [5:0]             seen_pass,
  input  logic                   seen_valid,

  input  logic                   enable,
  input  logic [10:0]            layer_h_m1,
  input  logic [5:0]             layer_p_m1,

  input  logic                   take,
  input  logic                   ring_busy,

  output logic                   permit,

  output logic [PARTS-1:0]       seq_clk_en,
  output logic                   fifo_clk_en,
  output logic [PARTS-1:0]       seq_plan_load,
  output logic [PARTS-1:0][11:0] seq_plan,

  output logic [PARTS-1:0]       drn_rd_en,
  output logic [PARTS-1:0][1:0]  drn_rd_buf,
  output logic [PARTS-1:0][6:0]  drn_rd_col,
  output logic [PARTS-1:0]       drn_rd_half,

  output logic                   arrive,
  output logic                   start_valid,
  output logic [7:0]             start_mark,
  output logic                   start_pair,
  output logic                   start_last,
  output logic [10:0]            start_row,
  output logic [10:0]            start_row_second,

  output logic                   tag_error,
  output logic                   layer_open,
  output logic                   asleep,
  output logic                   drain_busy,
  output logic [10:0]            row
);

  logic        awake;
  logic        plan_allowed;
  logic        drain_idle;
  logic [6:0]  column;
  logic        first_column;
  logic        plan_ready;
  logic [3:0]  first_write_current;
  logic [3:0]  first_write_next;
  logic [3:0]  first_write_ok;
  logic        completes;
  logic        completes_pair;
  logic        multi_pass;
  logic        pace_single_ok;
  logic        pace_single_tight_ok;
  logic        pace_pair_ok;
  logic [3:0]  oldest_buffers;
  logic [11:0] seen_plan;
  logic        job_valid;
  logic        job_pair;
  logic        job_last;
  logic [10:0] job_row;
  logic [10:0] job_row_second;
  logic [1:0]  job_buffer;
  logic [1:0]  job_buffer_second;

  // ---------------------------------------------------------------------------
  // Layers and plans
  // ---------------------------------------------------------------------------

  cla_seq_layer #(
    .PARTS (PARTS)
  ) u_layer (
    .clk                 (clk),
    .reset_n             (reset_n),
    .seen_accept         (seen_accept),
    .seen_row            (seen_row),
    .seen_pass           (seen_pass),
    .enable              (enable),
    .layer_h_m1          (layer_h_m1),
    .layer_p_m1          (layer_p_m1),
    .plan_allowed        (plan_allowed),
    .seq_plan_load       (seq_plan_load),
    .seq_plan            (seq_plan),
    .layer_open          (layer_open),
    .row                 (row),
    .column              (column),
    .first_column        (first_column),
    .plan_ready          (plan_ready),
    .first_write_current (first_write_current),
    .first_write_next    (first_write_next),
    .completes           (completes),
    .completes_pair      (completes_pair),
    .multi_pass          (multi_pass),
    .seen_plan           (seen_plan),
    .job_valid           (job_valid),
    .job_pair            (job_pair),
    .job_last            (job_last),
    .job_row             (job_row),
    .job_row_second      (job_row_second),
    .job_buffer          (job_buffer),
    .job_buffer_second   (job_buffer_second),
    .tag_error           (tag_error)
  );

  // ---------------------------------------------------------------------------
  // Drain schedule
  // ---------------------------------------------------------------------------

  cla_seq_drain #(
    .PARTS    (PARTS),
    .CAPACITY (CAPACITY)
  ) u_drain (
    .clk                  (clk),
    .reset_n              (reset_n),
    .job_valid            (job_valid),
    .job_pair             (job_pair),
    .job_last             (job_last),
    .job_row              (job_row),
    .job_row_second       (job_row_second),
    .job_buffer           (job_buffer),
    .job_buffer_second    (job_buffer_second),
    .seen_accept          (seen_accept),
    .seen_plan            (seen_plan),
    .seen_parity          (column[0]),
    .take                 (take),
    .ring_busy            (ring_busy),
    .drn_rd_en            (drn_rd_en),
    .drn_rd_buf           (drn_rd_buf),
    .drn_rd_col           (drn_rd_col),
    .drn_rd_half          (drn_rd_half),
    .arrive               (arrive),
    .start_valid          (start_valid),
    .start_mark           (start_mark),
    .start_pair           (start_pair),
    .start_last           (start_last),
    .start_row            (start_row),
    .start_row_second     (start_row_second),
    .first_write_ok       (first_write_ok),
    .pace_single_ok       (pace_single_ok),
    .pace_single_tight_ok (pace_single_tight_ok),
    .pace_pair_ok         (pace_pair_ok),
    .oldest_buffers       (oldest_buffers),
    .drain_idle           (drain_idle),
    .drain_busy           (drain_busy)
  );

  // ---------------------------------------------------------------------------
  // Permit
  // ---------------------------------------------------------------------------

  cla_seq_permit u_permit (
    .clk                  (clk),
    .reset_n              (reset_n),
    .awake                (awake),
    .layer_open           (layer_open),
    .multi_pass           (multi_pass),
    .ring_busy            (ring_busy),
    .seen_accept          (seen_accept),
    .column               (column),
    .first_column         (first_column),
    .plan_ready           (plan_ready),
    .first_write_current  (first_write_current),
    .first_write_next     (first_write_next),
    .first_write_ok       (first_write_ok),
    .completes            (completes),
    .completes_pair       (completes_pair),
    .pace_single_ok       (pace_single_ok),
    .pace_single_tight_ok (pace_single_tight_ok),
    .pace_pair_ok         (pace_pair_ok),
    .oldest_buffers       (oldest_buffers),
    .permit               (permit)
  );

  // ---------------------------------------------------------------------------
  // Sleep and wake-up
  // ---------------------------------------------------------------------------

  cla_seq_sleep #(
    .PARTS (PARTS)
  ) u_sleep (
    .clk          (clk),
    .reset_n      (reset_n),
    .seen_accept  (seen_accept),
    .seen_valid   (seen_valid),
    .drain_idle   (drain_idle),
    .awake        (awake),
    .plan_allowed (plan_allowed),
    .seq_clk_en   (seq_clk_en),
    .fifo_clk_en  (fifo_clk_en),
    .asleep       (asleep)
  );

endmodule
