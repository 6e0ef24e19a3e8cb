// ===========================================================================
// cla_seq_layer.sv  Layer position, row-pass plans and tag check
// ===========================================================================

module cla_seq_layer #(
  parameter int PARTS = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   seen_accept,
  input  logic [10:0]            seen_row,
  input  logic [5:0]             seen_pass,

  input  logic                   enable,
  input  logic [10:0]            layer_h_m1,
  input  logic [5:0]             layer_p_m1,
  input  logic                   plan_allowed,

  output logic [PARTS-1:0]       seq_plan_load,
  output logic [PARTS-1:0][11:0] seq_plan,

  output logic                   layer_open,
  output logic [10:0]            row,
  output logic [6:0]             column,
  output logic                   first_column,
  output logic                   plan_ready,
  output logic [3:0]             first_write_current,
  output logic [3:0]             first_write_next,
  output logic                   completes,
  output logic                   completes_pair,
  output logic                   multi_pass,

  output logic [11:0]            seen_plan,

  output logic                   job_valid,
  output logic                   job_pair,
  output logic                   job_last,
  output logic [10:0]            job_row,
  output logic [10:0]            job_row_second,
  output logic [1:0]             job_buffer,
  output logic [1:0]             job_buffer_second,

  output logic                   tag_error
);

  // Plan slot k: {write, first, buffer[1:0]} in bits 4k+3 to 4k, for a
  // row-pass given by its flags and the buffer of row r
  function automatic logic [11:0] plan_of(input logic       below_row,
                                          input logic       above_row,
                                          input logic       first_pass,
                                          input logic [1:0] centre);
    return {below_row, 1'b0,                      centre - 2'd1,
            1'b1,      first_pass && !below_row,  centre,
            above_row, first_pass,                centre + 2'd1};
  endfunction

  // Buffers that a plan writes without reading
  function automatic logic [3:0] first_writes(input logic [11:0] plan);
    logic [3:0] mask;
    mask = '0;
    for (int k = 0; k < 3; k++) begin
      if (plan[4*k+3] && plan[4*k+2]) begin
        mask[plan[4*k +: 2]] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Copies of the partitions' next and current plans, kept as flags
  typedef struct packed {
    logic       below;
    logic       above;
    logic       first;
    logic [1:0] centre;
  } plan_t;

  // ---------------------------------------------------------------------------
  // Layer state
  // ---------------------------------------------------------------------------

  logic        current_open;
  logic [10:0] current_h_m1;
  logic [5:0]  current_p_m1;
  logic [1:0]  current_base;
  logic        next_open;
  logic [10:0] next_h_m1;
  logic [5:0]  next_p_m1;
  logic [1:0]  next_base;
  logic [1:0]  base_pointer;
  logic [5:0]  pass;
  plan_t       plan_next;
  plan_t       plan_current;
  logic        last_column;
  logic        last_pass;
  logic        last_row;
  logic        first_row;
  logic        penultimate_row;
  logic        last_row_pass;
  logic        layer_end;
  logic        open_current;
  logic        open_next;
  logic        first_beat;

  assign last_row_pass = last_pass && last_row;
  assign first_beat    = seen_accept && first_column;
  assign layer_end     = seen_accept && current_open && last_row_pass && last_column;

  // A layer opens at once when none is open, else during the last row-pass
  assign open_current = enable && (layer_end ? !next_open : !current_open);
  assign open_next    = enable && !layer_end && current_open && !next_open && last_row_pass
                        && !first_column;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_open <= 1'b0;
      next_open    <= 1'b0;
      base_pointer <= '0;
    end else begin
      if (layer_end) begin
        current_open <= next_open;
        next_open    <= 1'b0;
      end

      if (open_current) begin
        current_open <= 1'b1;
      end

      if (open_next) begin
        next_open <= 1'b1;
      end

      if (open_current || open_next) begin
        base_pointer <= base_pointer + layer_h_m1[1:0] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_current) begin
      current_h_m1 <= layer_h_m1;
      current_p_m1 <= layer_p_m1;
      current_base <= base_pointer;
    end else if (layer_end) begin
      current_h_m1 <= next_h_m1;
      current_p_m1 <= next_p_m1;
      current_base <= next_base;
    end

    if (open_next) begin
      next_h_m1 <= layer_h_m1;
      next_p_m1 <= layer_p_m1;
      next_base <= base_pointer;
    end
  end

  assign layer_open = current_open;

  // ---------------------------------------------------------------------------
  // Position of the next unseen beat
  // ---------------------------------------------------------------------------

  logic [6:0]  column_next;
  logic [10:0] row_next;
  logic [5:0]  pass_next;
  logic [10:0] h_m1_next;
  logic [10:0] h_m2_next;
  logic [5:0]  p_m1_next;

  assign column_next = seen_accept ? column + 7'd1 : column;

  always_comb begin
    row_next  = row;
    pass_next = pass;

    if (seen_accept && last_column) begin
      if (!last_pass) begin
        pass_next = pass + 6'd1;
      end else begin
        pass_next = '0;
        row_next  = last_row ? 11'd0 : row + 11'd1;
      end
    end

    if (open_current) begin
      h_m1_next = layer_h_m1;
      h_m2_next = layer_h_m1 - 11'd1;
      p_m1_next = layer_p_m1;
    end else if (layer_end) begin
      h_m1_next = next_h_m1;
      h_m2_next = next_h_m1 - 11'd1;
      p_m1_next = next_p_m1;
    end else begin
      h_m1_next = current_h_m1;
      h_m2_next = current_h_m1 - 11'd1;
      p_m1_next = current_p_m1;
    end
  end

  // Row and pass flags are kept in registers to keep the compares off the
  // permit and drain paths
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row             <= '0;
      pass            <= '0;
      column          <= '0;
      first_column    <= 1'b1;
      last_column     <= 1'b0;
      first_row       <= 1'b1;
      last_row        <= 1'b0;
      last_pass       <= 1'b0;
      penultimate_row <= 1'b0;
    end else begin
      column          <= column_next;
      first_column    <= column_next == 7'd0;
      last_column     <= column_next == 7'd127;
      row             <= row_next;
      pass            <= pass_next;
      first_row       <= row_next == 11'd0;
      last_row        <= row_next == h_m1_next;
      last_pass       <= pass_next == p_m1_next;
      penultimate_row <= row_next == h_m2_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Plans
  // ---------------------------------------------------------------------------

  // Target: the row-pass of the position before its first beat, else the
  // one after it
  logic        target_exists;
  logic        target_below;
  logic        target_above;
  logic        target_first;
  logic [1:0]  target_centre;
  plan_t       target;
  logic        plan_load;
  logic [1:0]  centre;

  assign centre = current_base + row[1:0];

  always_comb begin
    target_exists = current_open;
    target_below  = !first_row;
    target_above  = !last_row;
    target_first  = pass == 6'd0;
    target_centre = centre;

    if (!first_column) begin
      if (!last_pass) begin
        target_first = 1'b0;
      end else if (!last_row) begin
        target_below  = 1'b1;
        target_above  = !penultimate_row;
        target_first  = 1'b1;
        target_centre = centre + 2'd1;
      end else begin
        target_exists = next_open;
        target_below  = 1'b0;
        target_above  = next_h_m1 != 11'd0;
        target_first  = 1'b1;
        target_centre = next_base;
      end
    end
  end

  assign target      = '{below: target_below, above: target_above, first: target_first,
                         centre: target_centre};
  assign plan_load   = plan_allowed && !plan_ready && target_exists;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_ready <= 1'b0;
    end else if (plan_load) begin
      plan_ready <= 1'b1;
    end else if (first_beat) begin
      plan_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_next <= target;
    end

    if (first_beat) begin
      plan_current <= plan_next;
    end
  end

  // The copy of the next plan is the central stage, then one register set
  // per partition sits next to its south pins. The plan reaches the
  // partitions two cycles after its decision, well before the first beat
  // that the permit lets through.
  logic                                       load_stage;
  (* keep = "true" *) logic [PARTS-1:0]       load_copy;
  (* keep = "true" *) logic [PARTS-1:0][11:0] plan_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_stage <= 1'b0;
      load_copy  <= '0;
    end else begin
      load_stage <= plan_load;
      load_copy  <= {PARTS{load_stage}};
    end
  end

  always_ff @(posedge clk) begin
    if (load_stage) begin
      plan_copy <= {PARTS{plan_of(plan_next.below, plan_next.above, plan_next.first, plan_next.centre)}};
    end
  end

  assign seq_plan_load = load_copy;
  assign seq_plan      = plan_copy;

  // ---------------------------------------------------------------------------
  // Views for the permit and the drain schedule
  // ---------------------------------------------------------------------------

  plan_t seen;

  assign seen                = first_column ? plan_next : plan_current;
  assign seen_plan           = plan_of(seen.below, seen.above, seen.first, seen.centre);
  assign first_write_current = first_writes(seen_plan);
  assign first_write_next    = first_writes(plan_of(plan_next.below, plan_next.above, plan_next.first,
                                                    plan_next.centre));
  assign completes           = last_pass && (!first_row || last_row);
  assign completes_pair      = last_pass && last_row && current_h_m1 != 11'd0;
  assign multi_pass          = current_p_m1 != 6'd0;

  assign job_valid         = seen_accept && last_column && completes;
  assign job_pair          = completes_pair;
  assign job_last          = last_row;
  assign job_row           = first_row ? 11'd0 : row - 11'd1;
  assign job_row_second    = row;
  assign job_buffer        = current_base + job_row[1:0];
  assign job_buffer_second = current_base + row[1:0];

  // ---------------------------------------------------------------------------
  // Tag check
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= seen_accept && (seen_row != row || seen_pass != pass);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks arm once reset_n has been low at eight edges in a row. Gate-level
  // runs start every flop at one or at random, and the reset path can then
  // give a short low before the pin's reset arrives.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset_n === 1'b0};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  a_flags : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    current_open |-> first_column == (column == 7'd0)
                     && last_column == (column == 7'd127)
                     && first_row == (row == 11'd0)
                     && last_row == (row == current_h_m1)
                     && last_pass == (pass == current_p_m1)
                     && penultimate_row == (row + 11'd1 == current_h_m1)
  );

  a_beat_in_layer : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    seen_accept |-> current_open && (!first_column || plan_ready)
  );
`endif

endmodule
