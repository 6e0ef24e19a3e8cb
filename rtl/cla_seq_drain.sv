// ===========================================================================
// cla_seq_drain.sv  Drain job queue and read schedule
// ===========================================================================

module cla_seq_drain #(
  parameter int PARTS    = 4,
  parameter int CAPACITY = 129
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  job_valid,
  input  logic                  job_pair,
  input  logic                  job_last,
  input  logic [10:0]           job_row,
  input  logic [10:0]           job_row_second,
  input  logic [1:0]            job_buffer,
  input  logic [1:0]            job_buffer_second,

  input  logic                  seen_accept,
  input  logic [11:0]           seen_plan,
  input  logic                  seen_parity,

  input  logic                  take,
  input  logic                  ring_busy,

  output logic [PARTS-1:0]      drn_rd_en,
  output logic [PARTS-1:0][1:0] drn_rd_buf,
  output logic [PARTS-1:0][6:0] drn_rd_col,
  output logic [PARTS-1:0]      drn_rd_half,

  output logic                  arrive,
  output logic                  start_valid,
  output logic                  start_pair,
  output logic                  start_last,
  output logic [10:0]           start_row,
  output logic [10:0]           start_row_second,

  output logic [3:0]            first_write_ok,
  output logic                  pace_single_ok,
  output logic                  pace_single_tight_ok,
  output logic                  pace_pair_ok,
  output logic [3:0]            head_buffers,
  output logic                  drain_idle,
  output logic                  drain_busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        pair;
    logic        last;
    logic [10:0] row;
    logic [10:0] row_second;
    logic [1:0]  buffer;
    logic [1:0]  buffer_second;
  } job_t;

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  job_t             queue [DEPTH];
  logic [2:0]       count;
  job_t             arriving;
  job_t             head;
  logic             head_valid;
  logic             decide;
  logic             pop;
  logic [2:0]       kept;

  assign arriving   = '{pair: job_pair, last: job_last, row: job_row, row_second: job_row_second,
                        buffer: job_buffer, buffer_second: job_buffer_second};

  // A job seen in this cycle can issue its first word at once
  assign head_valid = count != 3'd0 || job_valid;
  assign head       = (count != 3'd0) ? queue[0] : arriving;
  assign kept       = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= kept + {2'b00, job_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        queue[i] <= queue[i+1];
      end
      if (job_valid && kept == 3'(i)) begin
        queue[i] <= arriving;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word order
  // ---------------------------------------------------------------------------

  logic [1:0] phase;
  logic [6:0] column;
  logic       half;
  logic       first;
  logic       last;
  logic [1:0] buffer;

  cla_drain_order u_order (
    .clk     (clk),
    .reset_n (reset_n),
    .pair    (head.pair),
    .advance (decide),
    .phase   (phase),
    .column  (column),
    .half    (half),
    .last    (last)
  );

  // Phases 1 and 3 read the second row of a pair
  assign buffer = phase[0] ? head.buffer_second : head.buffer;
  assign first  = phase == 2'd0 && column == 7'd0 && !half;
  assign pop    = decide && last;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // The register counts the takes up to two cycles back, and take adds the
  // registered take of the last cycle
  logic [7:0] outstanding;
  logic [7:0] outstanding_now;
  logic       hit;

  assign outstanding_now = outstanding - {7'd0, take};

  // The beat seen now writes its slots' macros in the cycle of this read.
  // A job that starts from the beat seen now reads column 0 while that beat
  // writes column 127, so only a queued job can hit.
  logic [1:0] queued_buffer;

  assign queued_buffer = phase[0] ? queue[0].buffer_second : queue[0].buffer;

  always_comb begin
    hit = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (seen_plan[4*k+3] && seen_plan[4*k +: 2] == queued_buffer) begin
        hit = 1'b1;
      end
    end
    hit = hit && seen_accept && seen_parity == column[0] && count != 3'd0;
  end

  assign decide = head_valid && outstanding_now < 8'(CAPACITY) && !hit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_now + {7'd0, decide};
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  // One register set per partition, placed next to its south pins
  (* keep = "true" *) logic [PARTS-1:0]      read_enable_copy;
  (* keep = "true" *) logic [PARTS-1:0][1:0] read_buffer_copy;
  (* keep = "true" *) logic [PARTS-1:0][6:0] read_column_copy;
  (* keep = "true" *) logic [PARTS-1:0]      read_half_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_copy <= '0;
    end else begin
      read_enable_copy <= {PARTS{decide}};
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      read_buffer_copy <= {PARTS{buffer}};
      read_column_copy <= {PARTS{column}};
      read_half_copy   <= {PARTS{half}};
    end
  end

  assign drn_rd_en   = read_enable_copy;
  assign drn_rd_buf  = read_buffer_copy;
  assign drn_rd_col  = read_column_copy;
  assign drn_rd_half = read_half_copy;

  // The word leaves the partitions in cycle d+5
  logic [5:1] flight;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[4:1], decide};
    end
  end

  assign arrive = flight[5];

  // Started jobs, for the tags at the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= decide && first;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && first) begin
      start_pair       <= head.pair;
      start_last       <= head.last;
      start_row        <= head.row;
      start_row_second <= head.row_second;
    end
  end

  // ---------------------------------------------------------------------------
  // Backlog for the permit
  // ---------------------------------------------------------------------------

  // Undecided words of all queued jobs
  logic [11:0] undecided;
  logic [11:0] job_words;
  logic [11:0] backlog;

  assign job_words = {2'b00, job_valid && job_pair, job_valid && !job_pair, 8'd0};
  assign backlog   = undecided + {4'd0, outstanding_now};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      undecided <= '0;
    end else begin
      undecided <= undecided + job_words - {11'd0, decide};
    end
  end

  // A word that arrives behind words of the ring is written and read back
  // before the output register takes it, up to two cycles later than the
  // bypass, so a busy ring tightens the bounds
  always_comb begin
    if (ring_busy) begin
      pace_single_ok = backlog <= 12'd15 && undecided <= 12'd7;
      pace_pair_ok   = backlog <= 12'd12 && undecided <= 12'd4;
    end else begin
      pace_single_ok = backlog <= 12'd15 && undecided <= 12'd9;
      pace_pair_ok   = backlog <= 12'd13 && undecided <= 12'd6;
    end
  end

  assign pace_single_tight_ok = undecided <= 12'd7;

  // Undecided words up to the last read of each buffer. Only the head job
  // can end a buffer within 8 words, because every job is 256 words or more
  // up to the last read of either of its buffers.
  logic [3:0] tail_words;
  logic       tail_near;
  logic [3:0] later_jobs;
  logic [7:0] free_words;

  assign tail_near  = column[6:2] == 5'b11111;
  assign tail_words = 4'd8 - {1'b0, column[1:0], half};
  assign free_words = 8'(CAPACITY) - outstanding_now;

  always_comb begin
    later_jobs = '0;
    for (int i = 1; i < DEPTH; i++) begin
      if (count > 3'(i)) begin
        later_jobs[queue[i].buffer] = 1'b1;
        if (queue[i].pair) begin
          later_jobs[queue[i].buffer_second] = 1'b1;
        end
      end
    end
  end

  logic [3:0] in_head;
  logic [3:0] near_end;

  always_comb begin
    in_head  = '0;
    near_end = '0;

    if (count != 3'd0) begin
      if (queue[0].pair) begin
        if (phase != 2'd3) begin
          in_head[queue[0].buffer]  = 1'b1;
          near_end[queue[0].buffer] = phase == 2'd2 && tail_near;
        end
        in_head[queue[0].buffer_second]  = 1'b1;
        near_end[queue[0].buffer_second] = phase == 2'd3 && tail_near;
      end else begin
        in_head[queue[0].buffer]  = 1'b1;
        near_end[queue[0].buffer] = tail_near;
      end
    end

    head_buffers = in_head;

    for (int x = 0; x < 4; x++) begin
      first_write_ok[x] = !later_jobs[x]
                          && (!in_head[x] || (near_end[x] && free_words >= {4'd0, tail_words}));
    end
  end

  assign drain_idle = count == 3'd0 && !job_valid && outstanding_now == 8'd0;
  assign drain_busy = count != 3'd0 || outstanding != 8'd0;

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

  a_queue_room : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    job_valid |-> kept < 3'(DEPTH)
  );

  a_capacity : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    outstanding_now <= 8'(CAPACITY)
  );

  a_new_job_clear : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    count == 3'd0 && job_valid |-> seen_parity && column == 7'd0 && !half
  );

  a_take_known : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    take |-> outstanding != 8'd0
  );
`endif

endmodule
