// ===========================================================================
// cla_drain_fifo.sv  Drain queue and south output register
// ===========================================================================

module cla_drain_fifo #(
  parameter int PARTS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 branch_enable,

  input  logic                 arrive,
  input  logic [PARTS*256-1:0] arrive_data,

  input  logic                 start_valid,
  input  logic [7:0]           start_mark,
  input  logic                 start_pair,
  input  logic                 start_last,
  input  logic [10:0]          start_row,
  input  logic [10:0]          start_row_second,

  output logic                 drn_valid,
  input  logic                 drn_ready,
  output logic [PARTS*256-1:0] drn_data,
  output logic [10:0]          drn_row,
  output logic [6:0]           drn_col,
  output logic                 drn_half,

  output logic                 take,
  output logic                 layer_done,
  output logic                 ring_busy
);

  localparam int WIDTH     = PARTS * 256;
  localparam int TAG_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic ring_clk;
  logic skid_clk;
  logic out_clk;
  logic skid_capture;
  logic out_offer;
  logic out_load;

  cla_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (branch_enable | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // S takes its gate from the root clock rather than from the branch, so
  // that no gate is cascaded. It loads only on an arrival, so it is idle
  // whenever the branch is closed.
  cla_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_capture),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // O's gate opens whenever a word is on offer, and out_free selects the
  // load at the registers. The gate is clocked ahead of its registers by
  // its own delay and the tree below it, which leaves drn_ready too little
  // time to reach its enable.
  cla_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_offer | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // ---------------------------------------------------------------------------
  // Output handshake
  // ---------------------------------------------------------------------------

  logic out_valid;
  logic take_now;

  // Kept as a net of its own, so that synthesis leaves drn_ready one gate
  // from the selects below and does not merge it into the logic behind them
  (* keep *) logic out_free;

  // A take in the first reset cycle only moves state that the same edge
  // resets, so the reset stays off the take logic
  assign drn_valid = out_valid & reset_n;
  assign take_now  = out_valid & drn_ready;
  assign out_free  = !out_valid || take_now;

  // ---------------------------------------------------------------------------
  // Ring control
  // ---------------------------------------------------------------------------

  // Sub-FIFO 0 holds the A macros (half 0 words), sub-FIFO 1 the B macros
  logic [7:0]       queue_count;
  logic             queue_empty;
  logic             out_parity;
  logic             arrive_parity;
  logic [1:0]       head_valid;
  logic [1:0][6:0]  write_pointer;
  logic [1:0][6:0]  read_pointer;
  logic [1:0][6:0]  unread;
  logic [1:0]       pending;
  logic             skid_valid;
  logic             skid_parity;
  logic [WIDTH-1:0] skid_data;

  logic             queue_empty_next;
  logic [7:0]       count_if_free;
  logic [7:0]       count_if_held;
  logic             bypass_ready;
  logic             ring_ready;
  logic             bypass;
  logic             load_ring;
  logic [1:0]       read_sub;
  logic [1:0]       slot_arrival;
  logic [1:0]       write_arrival;
  logic [1:0]       write_skid;
  logic [1:0]       write_sub;
  logic [1:0]       bypass_sub;
  logic [1:0][6:0]  unread_if_free;
  logic [1:0][6:0]  unread_if_held;

  // drn_ready arrives late, so out_free only selects among values that are
  // prepared from registers
  assign bypass_ready = queue_empty && arrive;
  assign ring_ready   = !queue_empty && head_valid[out_parity];
  assign bypass       = bypass_ready && out_free;
  assign load_ring    = ring_ready && out_free;
  assign out_offer    = bypass_ready || ring_ready;
  assign out_load     = out_offer && out_free;

  // A sub-FIFO that reads holds a word, so its arrival never bypasses
  assign skid_capture = arrive && read_sub[arrive_parity];

  // Prefetch reads depend on registered state alone, and a read wins over
  // the write of its sub-FIFO, which then waits in the skid register. A
  // bypassed word is written too, into the slot that it takes and that is
  // never read, so that the macros' enables do not wait for drn_ready.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      read_sub[x]      = !head_valid[x] && pending[x];
      slot_arrival[x]  = arrive && arrive_parity == 1'(x) && !read_sub[x];
      write_arrival[x] = slot_arrival[x];
      write_skid[x]    = skid_valid && skid_parity == 1'(x) && !read_sub[x];
      write_sub[x]     = write_arrival[x] || write_skid[x];
      bypass_sub[x]    = bypass && arrive_parity == 1'(x);

      // A bypassed word takes and frees its slot in the same cycle
      unread_if_free[x] = unread[x] + {6'd0, (slot_arrival[x] && !bypass_ready) || write_skid[x]}
                          - {6'd0, read_sub[x]};
      unread_if_held[x] = unread[x] + {6'd0, slot_arrival[x] || write_skid[x]} - {6'd0, read_sub[x]};
    end
  end

  assign count_if_free    = queue_count + {7'd0, arrive && !queue_empty} - {7'd0, ring_ready};
  assign count_if_held    = queue_count + {7'd0, arrive};
  assign queue_empty_next = out_free ? count_if_free == 8'd0 : count_if_held == 8'd0;

  // The pacing needs the occupancy of this very cycle, so the flag is taken
  // from the register itself and not from a copy one cycle later
  assign ring_busy = !queue_empty;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      queue_count   <= '0;
      queue_empty   <= 1'b1;
      out_parity    <= 1'b0;
      arrive_parity <= 1'b0;
      head_valid    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      unread        <= '0;
      pending       <= '0;
      skid_valid    <= 1'b0;
      skid_parity   <= 1'b0;
    end else begin
      queue_count <= out_free ? count_if_free : count_if_held;
      queue_empty <= queue_empty_next;

      if (out_load) begin
        out_parity <= !out_parity;
      end

      if (arrive) begin
        arrive_parity <= !arrive_parity;
      end

      for (int x = 0; x < 2; x++) begin
        head_valid[x] <= read_sub[x] || (head_valid[x] && !(load_ring && out_parity == 1'(x)));
        unread[x]     <= out_free ? unread_if_free[x] : unread_if_held[x];
        pending[x]    <= out_free ? unread_if_free[x] != 7'd0 : unread_if_held[x] != 7'd0;

        // A bypassed word still takes its slot, so word k keeps address
        // (k mod 128) div 2
        if (slot_arrival[x] || write_skid[x]) begin
          write_pointer[x] <= write_pointer[x] + 7'd1;
        end

        if (read_sub[x] || bypass_sub[x]) begin
          read_pointer[x] <= read_pointer[x] + 7'd1;
        end
      end

      if (skid_capture) begin
        skid_valid  <= 1'b1;
        skid_parity <= arrive_parity;
      end else if (write_skid != 2'b00) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= arrive_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [1:0][5:0]        macro_address;
  logic [1:0][WIDTH-1:0]  macro_wdata;
  logic [1:0][WIDTH-1:0]  ring_data;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      macro_enable[x]  = read_sub[x] || write_sub[x];
      macro_write[x]   = write_sub[x];
      macro_address[x] = read_sub[x] ? read_pointer[x][5:0] : write_pointer[x][5:0];
      macro_wdata[x]   = (skid_valid && skid_parity == 1'(x)) ? skid_data : arrive_data;
    end
  end

  cla_sram_64x256 u_fifo_part0_halfa (
    .clk   (ring_clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][256*0 +: 256]),
    .rdata (ring_data[0][256*0 +: 256])
  );

  cla_sram_64x256 u_fifo_part0_halfb (
    .clk   (ring_clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][256*0 +: 256]),
    .rdata (ring_data[1][256*0 +: 256])
  );

  cla_sram_64x256 u_fifo_part1_halfa (
    .clk   (ring_clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][256*1 +: 256]),
    .rdata (ring_data[0][256*1 +: 256])
  );

  cla_sram_64x256 u_fifo_part1_halfb (
    .clk   (ring_clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][256*1 +: 256]),
    .rdata (ring_data[1][256*1 +: 256])
  );

  cla_sram_64x256 u_fifo_part2_halfa (
    .clk   (ring_clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][256*2 +: 256]),
    .rdata (ring_data[0][256*2 +: 256])
  );

  cla_sram_64x256 u_fifo_part2_halfb (
    .clk   (ring_clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][256*2 +: 256]),
    .rdata (ring_data[1][256*2 +: 256])
  );

  cla_sram_64x256 u_fifo_part3_halfa (
    .clk   (ring_clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0][256*3 +: 256]),
    .rdata (ring_data[0][256*3 +: 256])
  );

  cla_sram_64x256 u_fifo_part3_halfb (
    .clk   (ring_clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1][256*3 +: 256]),
    .rdata (ring_data[1][256*3 +: 256])
  );

  // ---------------------------------------------------------------------------
  // Tags of started jobs
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        pair;
    logic        last;
    logic [10:0] row;
    logic [10:0] row_second;
    logic [7:0]  mark;
  } job_t;

  // A ring of started jobs, so that a pop only moves the read pointer. The
  // body job is the oldest entry, and the head job the oldest entry whose
  // head has not entered O. A head enters O when the stream count of O
  // reaches its mark.
  job_t       tag_queue [TAG_DEPTH];
  logic [2:0] tag_read;
  logic [2:0] tag_fresh;
  logic [2:0] tag_fresh_after;
  logic [2:0] tag_write;
  logic [7:0] loaded_words;
  job_t       tag_body;
  job_t       tag_head;
  job_t       tag_head_after;
  job_t       tag_job;
  logic       tag_due;
  logic       tag_due_held;
  logic       tag_due_loaded;
  logic       tag_head_ends;
  logic       tag_head_select;
  logic       tag_pop;
  logic       tag_second;
  logic [6:0] tag_column;
  logic       tag_half;
  logic       tag_head_first;
  logic       tag_head_last;
  logic       tag_body_second;
  logic [6:0] tag_body_column;
  logic       tag_body_half;
  logic       tag_body_last;

  assign tag_body        = tag_queue[tag_read];
  assign tag_head        = tag_queue[tag_fresh];
  assign tag_head_select = !tag_head_first || tag_due;
  assign tag_job         = tag_head_select ? tag_head : tag_body;
  assign tag_head_ends   = tag_head_select && tag_head_last;

  // The compare with the mark is made a cycle ahead, for the word that
  // enters O next, both for a load in this cycle and for none, so that
  // out_free only selects the result
  assign tag_fresh_after = tag_fresh + 3'd1;
  assign tag_head_after  = tag_queue[tag_fresh_after];
  assign tag_due_held    = tag_fresh != tag_write && tag_head.mark == loaded_words;
  assign tag_due_loaded  = tag_head_ends ? tag_fresh_after != tag_write && tag_head_after.mark == loaded_words + 8'd1
                                         : tag_fresh != tag_write && tag_head.mark == loaded_words + 8'd1;

  cla_drain_order u_tag_order (
    .clk         (clk),
    .reset_n     (reset_n),
    .head_pair   (tag_head.pair),
    .body_pair   (tag_body.pair),
    .head_select (tag_head_select),
    .advance     (out_load),
    .second      (tag_second),
    .column      (tag_column),
    .half        (tag_half),
    .head_first  (tag_head_first),
    .head_last   (tag_head_last),
    .body_second (tag_body_second),
    .body_column (tag_body_column),
    .body_half   (tag_body_half),
    .body_end    (),
    .body_last   (tag_body_last)
  );

  assign tag_pop = out_load && !tag_head_select && tag_body_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_read     <= '0;
      tag_fresh    <= '0;
      tag_write    <= '0;
      loaded_words <= '0;
      tag_due      <= 1'b0;
    end else begin
      tag_due <= out_load ? tag_due_loaded : tag_due_held;

      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end

      if (out_load && tag_head_ends) begin
        tag_fresh <= tag_fresh_after;
      end

      if (start_valid) begin
        tag_write <= tag_write + 3'd1;
      end

      if (out_load) begin
        loaded_words <= loaded_words + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      tag_queue[tag_write] <= '{pair: start_pair, last: start_last, row: start_row,
                                row_second: start_row_second, mark: start_mark};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] out_data;
  logic [10:0]      out_row;
  logic [6:0]       out_col;
  logic             out_half;
  logic             out_layer_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !take_now);
    end
  end

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      out_data       <= '0;
      out_row        <= '0;
      out_col        <= '0;
      out_half       <= 1'b0;
      out_layer_last <= 1'b0;
    end else if (out_free) begin
      out_data       <= queue_empty ? arrive_data : ring_data[out_parity];
      out_row        <= tag_second ? tag_job.row_second : tag_job.row;
      out_col        <= tag_column;
      out_half       <= tag_half;
      out_layer_last <= tag_body.last && !tag_head_select && tag_body_last;
    end
  end

  assign drn_data = out_data;
  assign drn_row  = out_row;
  assign drn_col  = out_col;
  assign drn_half = out_half;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      take       <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      take       <= take_now;
      layer_done <= take_now && out_layer_last;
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

  a_ring_room : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    queue_count <= 8'd128
  );

  a_skid_not_bypass : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    skid_capture |-> !queue_empty
  );

  a_unread_count : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    unread[0] == write_pointer[0] - read_pointer[0] && unread[1] == write_pointer[1] - read_pointer[1]
    && pending == {unread[1] != 7'd0, unread[0] != 7'd0}
  );

  a_empty_count : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    queue_empty == (queue_count == 8'd0)
  );

  a_single_skid : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    skid_capture |-> !skid_valid || write_skid != 2'b00
  );

  a_tag_known : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    out_load |-> tag_read != tag_write
  );

  a_tag_room : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    start_valid |-> tag_write + 3'd1 != tag_read || tag_pop
  );

  a_due_exact : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    out_load |-> tag_due == (tag_fresh != tag_write && tag_head.mark == loaded_words)
  );

  a_head_started : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    out_load && tag_head_select |-> tag_fresh != tag_write
  );

  a_body_after_head : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    out_load && !tag_head_select |-> tag_fresh != tag_read
  );

  a_single_phase : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    out_load && !tag_head_select && !tag_body.pair |-> !tag_body_second
  );

  a_half_order : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    out_load |-> tag_half == out_parity
  );
`endif

endmodule
