// ===========================================================================
// cla_part.sv  Partition of the convolution line accumulator
// ===========================================================================

module cla_part #(
  parameter int LANES = 16
) (
  input  logic [LANES*72-1:0]  lnk_data,
  input  logic                 lnk_beat,
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 seq_clk_en,
  input  logic                 seq_plan_load,
  input  logic [11:0]          seq_plan,
  input  logic                 drn_rd_en,
  input  logic [1:0]           drn_rd_buf,
  input  logic [6:0]           drn_rd_col,
  input  logic                 drn_rd_half,
  output logic [LANES*16-1:0]  drn_data,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int SLOTS     = 3;
  localparam int BUFFERS   = 4;
  localparam int HALF_BITS = LANES * 16;
  localparam int ROW_BITS  = LANES * 32;

  // Plan slot fields
  function automatic logic slot_write(input logic [11:0] plan, input int slot);
    return plan[4*slot+3];
  endfunction

  function automatic logic slot_first(input logic [11:0] plan, input int slot);
    return plan[4*slot+2];
  endfunction

  function automatic logic [1:0] slot_buffer(input logic [11:0] plan, input int slot);
    return plan[4*slot +: 2];
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and root clock
  // ---------------------------------------------------------------------------

  logic rst_q;
  logic reset;
  logic clk_en_q;
  logic clk_root;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = !rst_q;

  // The root gate is clocked well ahead of the registers below it, so its
  // enable is registered next to it rather than taken from the port. The
  // top raises seq_clk_en a cycle early to make up for this register.
  always_ff @(posedge clk) begin
    clk_en_q <= seq_clk_en;
  end

  cla_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clk_en_q | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // Chains are stitched into the netlist after placement
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, test_mode};
  assign scan_out      = '0;

  // ---------------------------------------------------------------------------
  // Ingress, column and plans
  // ---------------------------------------------------------------------------

  logic [LANES*72-1:0] ingress;
  logic [6:0]          column;
  logic                column_zero;
  logic [11:0]         next_plan;
  logic [11:0]         current_plan;
  logic [11:0]         beat_plan;
  logic [BUFFERS-1:0]  next_read;
  logic [BUFFERS-1:0]  current_read;
  logic [BUFFERS-1:0]  plan_read;

  always_ff @(posedge clk_root) begin
    ingress <= lnk_data;
  end

  // Buffers read by a plan, decoded as it is loaded
  always_comb begin
    plan_read = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_write(seq_plan, k) && !slot_first(seq_plan, k)) begin
        plan_read[slot_buffer(seq_plan, k)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (reset) begin
      column       <= '0;
      column_zero  <= 1'b1;
      next_plan    <= '0;
      current_plan <= '0;
      next_read    <= '0;
      current_read <= '0;
    end else begin
      if (lnk_beat) begin
        column      <= column + 7'd1;
        column_zero <= column == 7'd127;
      end
      if (seq_plan_load) begin
        next_plan <= seq_plan;
        next_read <= plan_read;
      end
      if (lnk_beat && column_zero) begin
        current_plan <= next_plan;
        current_read <= next_read;
      end
    end
  end

  assign beat_plan = column_zero ? next_plan : current_plan;

  // ---------------------------------------------------------------------------
  // Beat pipeline
  // ---------------------------------------------------------------------------

  // Index n holds the beat in cycle a+n
  logic        stage_valid  [2:4];
  logic [11:0] stage_plan   [2:4];
  logic [6:0]  stage_column [2:4];

  always_ff @(posedge clk_root) begin
    if (reset) begin
      for (int n = 2; n <= 4; n++) begin
        stage_valid[n]  <= 1'b0;
        stage_plan[n]   <= '0;
        stage_column[n] <= '0;
      end
    end else begin
      stage_valid[2]  <= lnk_beat;
      stage_plan[2]   <= beat_plan;
      stage_column[2] <= column;
      for (int n = 3; n <= 4; n++) begin
        stage_valid[n] <= stage_valid[n-1];
        if (stage_valid[n-1]) begin
          stage_plan[n]   <= stage_plan[n-1];
          stage_column[n] <= stage_column[n-1];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro claims
  // ---------------------------------------------------------------------------

  logic [BUFFERS-1:0] read_buffer;
  logic [BUFFERS-1:0] refill_buffer;
  logic               write_target [BUFFERS][2];
  logic               read_claim   [BUFFERS][2];
  logic               write_claim  [BUFFERS][2];
  logic               drain_claim  [BUFFERS][2][2];

  assign read_buffer = column_zero ? next_read : current_read;

  // Write-backs of the beat in a+4, registered at the end of a+3
  always_ff @(posedge clk_root) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int e = 0; e < 2; e++) begin
        if (reset) begin
          write_target[b][e] <= 1'b0;
        end else begin
          write_target[b][e] <= 1'b0;
          for (int k = 0; k < SLOTS; k++) begin
            if (stage_valid[3] && slot_write(stage_plan[3], k) && slot_buffer(stage_plan[3], k) == 2'(b)
                && stage_column[3][0] == 1'(e)) begin
              write_target[b][e] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int e = 0; e < 2; e++) begin
        read_claim[b][e]  = lnk_beat && read_buffer[b] && column[0] == 1'(e);
        write_claim[b][e] = write_target[b][e];
        for (int h = 0; h < 2; h++) begin
          drain_claim[b][e][h] = drn_rd_en && drn_rd_buf == 2'(b) && drn_rd_col[0] == 1'(e)
                                 && drn_rd_half == 1'(h);
        end
      end
    end
  end

  // Used by the assertions alone
  always_comb begin
    refill_buffer = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (stage_valid[4] && slot_write(stage_plan[4], k) && !slot_first(stage_plan[4], k)) begin
        refill_buffer[slot_buffer(stage_plan[4], k)] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macro control registers
  // ---------------------------------------------------------------------------

  logic                 macro_enable  [BUFFERS][2][2];
  logic                 macro_write   [BUFFERS][2][2];
  logic [5:0]           macro_address [BUFFERS][2][2];
  logic [HALF_BITS-1:0] macro_rdata   [BUFFERS][2][2];

  // The address falls back to the beat's column, so lnk_beat reaches only
  // the enables.
  always_ff @(posedge clk_root) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int e = 0; e < 2; e++) begin
        for (int h = 0; h < 2; h++) begin
          if (reset) begin
            macro_enable[b][e][h]  <= 1'b0;
            macro_write[b][e][h]   <= 1'b0;
            macro_address[b][e][h] <= '0;
          end else begin
            macro_enable[b][e][h] <= read_claim[b][e] || write_claim[b][e] || drain_claim[b][e][h];
            macro_write[b][e][h]  <= write_claim[b][e];
            if (write_claim[b][e]) begin
              macro_address[b][e][h] <= stage_column[4][6:1];
            end else if (drain_claim[b][e][h]) begin
              macro_address[b][e][h] <= drn_rd_col[6:1];
            end else begin
              macro_address[b][e][h] <= column[6:1];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row buffer macros
  // ---------------------------------------------------------------------------

  logic [ROW_BITS-1:0] write_row [BUFFERS];

  cla_sram_64x256 u_buf0_bank0_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[0][0][0]),
    .we    (macro_write[0][0][0]),
    .addr  (macro_address[0][0][0]),
    .wdata (write_row[0][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[0][0][0])
  );

  cla_sram_64x256 u_buf0_bank0_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[0][0][1]),
    .we    (macro_write[0][0][1]),
    .addr  (macro_address[0][0][1]),
    .wdata (write_row[0][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[0][0][1])
  );

  cla_sram_64x256 u_buf0_bank1_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[0][1][0]),
    .we    (macro_write[0][1][0]),
    .addr  (macro_address[0][1][0]),
    .wdata (write_row[0][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[0][1][0])
  );

  cla_sram_64x256 u_buf0_bank1_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[0][1][1]),
    .we    (macro_write[0][1][1]),
    .addr  (macro_address[0][1][1]),
    .wdata (write_row[0][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[0][1][1])
  );

  cla_sram_64x256 u_buf1_bank0_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[1][0][0]),
    .we    (macro_write[1][0][0]),
    .addr  (macro_address[1][0][0]),
    .wdata (write_row[1][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[1][0][0])
  );

  cla_sram_64x256 u_buf1_bank0_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[1][0][1]),
    .we    (macro_write[1][0][1]),
    .addr  (macro_address[1][0][1]),
    .wdata (write_row[1][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[1][0][1])
  );

  cla_sram_64x256 u_buf1_bank1_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[1][1][0]),
    .we    (macro_write[1][1][0]),
    .addr  (macro_address[1][1][0]),
    .wdata (write_row[1][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[1][1][0])
  );

  cla_sram_64x256 u_buf1_bank1_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[1][1][1]),
    .we    (macro_write[1][1][1]),
    .addr  (macro_address[1][1][1]),
    .wdata (write_row[1][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[1][1][1])
  );

  cla_sram_64x256 u_buf2_bank0_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[2][0][0]),
    .we    (macro_write[2][0][0]),
    .addr  (macro_address[2][0][0]),
    .wdata (write_row[2][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[2][0][0])
  );

  cla_sram_64x256 u_buf2_bank0_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[2][0][1]),
    .we    (macro_write[2][0][1]),
    .addr  (macro_address[2][0][1]),
    .wdata (write_row[2][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[2][0][1])
  );

  cla_sram_64x256 u_buf2_bank1_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[2][1][0]),
    .we    (macro_write[2][1][0]),
    .addr  (macro_address[2][1][0]),
    .wdata (write_row[2][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[2][1][0])
  );

  cla_sram_64x256 u_buf2_bank1_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[2][1][1]),
    .we    (macro_write[2][1][1]),
    .addr  (macro_address[2][1][1]),
    .wdata (write_row[2][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[2][1][1])
  );

  cla_sram_64x256 u_buf3_bank0_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[3][0][0]),
    .we    (macro_write[3][0][0]),
    .addr  (macro_address[3][0][0]),
    .wdata (write_row[3][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[3][0][0])
  );

  cla_sram_64x256 u_buf3_bank0_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[3][0][1]),
    .we    (macro_write[3][0][1]),
    .addr  (macro_address[3][0][1]),
    .wdata (write_row[3][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[3][0][1])
  );

  cla_sram_64x256 u_buf3_bank1_halfa (
    .clk   (clk_root),
    .ce    (macro_enable[3][1][0]),
    .we    (macro_write[3][1][0]),
    .addr  (macro_address[3][1][0]),
    .wdata (write_row[3][HALF_BITS*0 +: HALF_BITS]),
    .rdata (macro_rdata[3][1][0])
  );

  cla_sram_64x256 u_buf3_bank1_halfb (
    .clk   (clk_root),
    .ce    (macro_enable[3][1][1]),
    .we    (macro_write[3][1][1]),
    .addr  (macro_address[3][1][1]),
    .wdata (write_row[3][HALF_BITS*1 +: HALF_BITS]),
    .rdata (macro_rdata[3][1][1])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic                              read_load [BUFFERS][2];
  logic                              read_bank [BUFFERS][2];
  logic [HALF_BITS-1:0]              read_data [BUFFERS][2];
  logic [BUFFERS-1:0][ROW_BITS-1:0]  old_row;

  // Only one bank of a buffer half is read at an edge, so a single bit
  // selects the word (checked by a_single_bank).
  always_ff @(posedge clk_root) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int h = 0; h < 2; h++) begin
        if (reset) begin
          read_load[b][h] <= 1'b0;
          read_bank[b][h] <= 1'b0;
        end else begin
          read_load[b][h] <= (macro_enable[b][0][h] && !macro_write[b][0][h])
                             || (macro_enable[b][1][h] && !macro_write[b][1][h]);
          read_bank[b][h] <= macro_enable[b][1][h] && !macro_write[b][1][h];
        end
      end
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                 clk_read;
      logic [HALF_BITS-1:0] word;

      cla_clock_gate u_read_gate (
        .clk         (clk_root),
        .enable      (read_load[b][h] | reset),
        .test_enable (scan_en),
        .gated_clk   (clk_read)
      );

      always_ff @(posedge clk_read) begin
        word <= read_bank[b][h] ? macro_rdata[b][1][h] : macro_rdata[b][0][h];
      end

      assign read_data[b][h] = word;
    end

    assign old_row[b] = {read_data[b][1], read_data[b][0]};
  end

  // ---------------------------------------------------------------------------
  // Accumulation slots
  // ---------------------------------------------------------------------------

  logic [BUFFERS-1:0]  old_buffer [SLOTS];
  logic [SLOTS-1:0]    steer      [BUFFERS];
  logic [ROW_BITS-1:0] sum        [SLOTS];

  // Buffer of each slot's old value, for the adders in a+4
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int b = 0; b < BUFFERS; b++) begin
        old_buffer[k][b] = stage_valid[3] && slot_write(stage_plan[3], k) && !slot_first(stage_plan[3], k)
                           && slot_buffer(stage_plan[3], k) == 2'(b);
      end
    end
  end

  // Write steering in a+5
  always_ff @(posedge clk_root) begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (reset) begin
          steer[b][k] <= 1'b0;
        end else begin
          steer[b][k] <= stage_valid[4] && slot_write(stage_plan[4], k) && slot_buffer(stage_plan[4], k) == 2'(b);
        end
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [LANES*24-1:0] contribution;
    logic [3:1]          align_load;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign contribution[24*j +: 24] = ingress[72*j + 24*k +: 24];
    end

    assign align_load[1] = lnk_beat && slot_write(beat_plan, k);
    assign align_load[2] = stage_valid[2] && slot_write(stage_plan[2], k);
    assign align_load[3] = stage_valid[3] && slot_write(stage_plan[3], k);

    cla_part_slot #(
      .LANES (LANES)
    ) u_slot (
      .clk          (clk_root),
      .reset        (reset),
      .scan_en      (scan_en),
      .contribution (contribution),
      .align_load   (align_load),
      .sum_load     (stage_valid[4] && slot_write(stage_plan[4], k)),
      .old_buffer   (old_buffer[k]),
      .old_row      (old_row),
      .sum          (sum[k])
    );
  end

  // Each buffer takes the sum of the slot that names it
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      write_row[b] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        write_row[b] = write_row[b] | (sum[k] & {ROW_BITS{steer[b][k]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain output
  // ---------------------------------------------------------------------------

  // Index n holds the drain read in cycle d+n
  logic       drain_valid  [2:4];
  logic [1:0] drain_buffer [2:4];
  logic       drain_half   [2:4];
  logic       clk_drain;

  always_ff @(posedge clk_root) begin
    if (reset) begin
      for (int n = 2; n <= 4; n++) begin
        drain_valid[n]  <= 1'b0;
        drain_buffer[n] <= '0;
        drain_half[n]   <= 1'b0;
      end
    end else begin
      drain_valid[2] <= drn_rd_en;
      if (drn_rd_en) begin
        drain_buffer[2] <= drn_rd_buf;
        drain_half[2]   <= drn_rd_half;
      end
      for (int n = 3; n <= 4; n++) begin
        drain_valid[n] <= drain_valid[n-1];
        if (drain_valid[n-1]) begin
          drain_buffer[n] <= drain_buffer[n-1];
          drain_half[n]   <= drain_half[n-1];
        end
      end
    end
  end

  cla_clock_gate u_drain_gate (
    .clk         (clk_root),
    .enable      (drain_valid[4] | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  always_ff @(posedge clk_drain) begin
    drn_data <= read_data[drain_buffer[4]][drain_half[4]];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The checks arm once rst_q has been low at eight edges in a row. Gate-level
  // runs start every flop at one or at random, and the reset path can then
  // give a short low before the pin's reset arrives.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], rst_q === 1'b0};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : g_check_buffer
    for (genvar e = 0; e < 2; e++) begin : g_check_bank
      for (genvar h = 0; h < 2; h++) begin : g_check_half
        a_single_claim : assert property (
          @(posedge clk_root) disable iff (!reset_seen || rst_q !== 1'b1)
          !(read_claim[b][e] && write_claim[b][e])
          && !(read_claim[b][e] && drain_claim[b][e][h])
          && !(write_claim[b][e] && drain_claim[b][e][h])
        );
      end

      a_write_after_read : assert property (
        @(posedge clk_root) disable iff (!reset_seen || rst_q !== 1'b1)
        $past(read_claim[b][e], 3) |-> write_claim[b][e] && stage_column[4][6:1] == $past(column[6:1], 3)
      );

      a_read_before_write : assert property (
        @(posedge clk_root) disable iff (!reset_seen || rst_q !== 1'b1)
        write_claim[b][e] && refill_buffer[b] |-> $past(read_claim[b][e], 3)
      );
    end

    for (genvar h = 0; h < 2; h++) begin : g_check_read
      a_single_bank : assert property (
        @(posedge clk_root) disable iff (!reset_seen || rst_q !== 1'b1)
        !(macro_enable[b][0][h] && !macro_write[b][0][h] && macro_enable[b][1][h] && !macro_write[b][1][h])
      );
    end
  end
`endif

endmodule
