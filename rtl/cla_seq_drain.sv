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
  output logic [7:0]            start_mark,
  output logic                  start_pair,
  output logic                  start_last,
  output logic [10:0]           start_row,
  output logic [10:0]           start_row_second,

  output logic [3:0]            first_write_ok,
  output logic                  pace_single_ok,
  output logic                  pace_single_tight_ok,
  output logic                  pace_pair_ok,
  output logic [3:0]            oldest_buffers,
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
  job_t             fresh;
  logic             fresh_valid;
  job_t             head;
  logic             head_valid;
  logic             head_select;
  logic             decide;
  logic             pop;
  logic [2:0]       kept;
  logic             second;
  logic [6:0]       column;
  logic             half;
  logic             head_first;
  logic             head_last;
  logic             body_second;
  logic [6:0]       body_column;
  logic             body_half;
  logic             body_end;
  logic             body_last;

  assign arriving = '{pair: job_pair, last: job_last, row: job_row, row_second: job_row_second,
                      buffer: job_buffer, buffer_second: job_buffer_second};

  // Bodies leave in job order from queue[0]. The newest job's head is kept
  // in fresh and goes ahead of the body at its next column, and a job seen
  // in this cycle can issue its first word at once.
  //
  // A head seen at the start of a body's column 127 lets that column go
  // first. At P = 2 a single row after a pair is seen exactly there, and
  // the column then leaves before the next layer's first-writes of its
  // buffer can defer it. A head that already waits does not wait again,
  // so that it is decided by a+5.
  assign head_valid  = fresh_valid || job_valid;
  assign head        = fresh_valid ? fresh : arriving;
  assign head_select = head_valid && !body_half && (fresh_valid || !body_end);
  assign kept        = count - {2'b00, pop};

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

  // Newest head
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh_valid <= 1'b0;
    end else if (job_valid) begin
      fresh_valid <= 1'b1;
    end else if (decide && head_select && head_last) begin
      fresh_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      fresh <= arriving;
    end
  end

  // ---------------------------------------------------------------------------
  // Word order
  // ---------------------------------------------------------------------------

  logic [1:0] head_buffer;
  logic [1:0] body_buffer;
  logic [1:0] buffer;

  cla_drain_order u_order (
    .clk         (clk),
    .reset_n     (reset_n),
    .head_pair   (head.pair),
    .body_pair   (queue[0].pair),
    .head_select (head_select),
    .advance     (decide),
    .second      (second),
    .column      (column),
    .half        (half),
    .head_first  (head_first),
    .head_last   (head_last),
    .body_second (body_second),
    .body_column (body_column),
    .body_half   (body_half),
    .body_end    (body_end),
    .body_last   (body_last)
  );

  assign head_buffer = second ? head.buffer_second : head.buffer;
  assign body_buffer = body_second ? queue[0].buffer_second : queue[0].buffer;
  assign buffer      = head_select ? head_buffer : body_buffer;
  assign pop         = decide && !head_select && body_last;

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
  // Only a body read can hit: a head reads rows that no row-pass writes
  // until their buffers turn over.
  always_comb begin
    hit = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (seen_plan[4*k+3] && seen_plan[4*k +: 2] == body_buffer) begin
        hit = 1'b1;
      end
    end
    hit = hit && seen_accept && seen_parity == body_column[0] && count != 3'd0;
  end

  assign decide = (head_select || (count != 3'd0 && !hit)) && outstanding_now < 8'(CAPACITY);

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

  // Started jobs, for the tags at the output register. The mark is the
  // word's place in the stream since reset, modulo 256.
  logic [7:0] decided_words;
  logic       start;

  assign start = decide && head_select && head_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decided_words <= '0;
      start_valid   <= 1'b0;
    end else begin
      decided_words <= decided_words + {7'd0, decide};
      start_valid   <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_pair       <= head.pair;
      start_last       <= head.last;
      start_row        <= head.row;
      start_row_second <= head.row_second;
      start_mark       <= decided_words;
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

  // Undecided words up to the last read of each buffer. Only the body of
  // queue[0] can end a buffer within 8 words, because every other job has
  // 254 body words or more ahead of that read. The room for them also
  // covers a pair's head, which can go ahead of them.
  logic [3:0] tail_room;
  logic       tail_near;
  logic [3:0] later_jobs;
  logic [7:0] free_words;

  assign tail_near  = body_column[6:2] == 5'b11111;
  assign tail_room  = 4'd12 - {1'b0, body_column[1:0], body_half};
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

  logic [3:0] in_oldest;
  logic [3:0] near_end;

  always_comb begin
    in_oldest  = '0;
    near_end = '0;

    if (count != 3'd0) begin
      if (queue[0].pair) begin
        if (!body_second) begin
          in_oldest[queue[0].buffer]  = 1'b1;
          near_end[queue[0].buffer] = tail_near;
        end
        in_oldest[queue[0].buffer_second]  = 1'b1;
        near_end[queue[0].buffer_second] = body_second && tail_near;
      end else begin
        in_oldest[queue[0].buffer]  = 1'b1;
        near_end[queue[0].buffer] = tail_near;
      end
    end

    oldest_buffers = in_oldest;

    for (int x = 0; x < 4; x++) begin
      first_write_ok[x] = !later_jobs[x]
                          && (!in_oldest[x] || (near_end[x] && free_words >= {4'd0, tail_room}));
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
    count == 3'd0 && job_valid |-> seen_parity && !body_second && body_column == 7'd1 && !body_half
  );

  a_single_fresh : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    job_valid |-> !fresh_valid || (decide && head_select && head_last)
  );

  // A head never reads a macro that the accumulation writes
  logic head_hit;

  always_comb begin
    head_hit = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (seen_plan[4*k+3] && seen_plan[4*k +: 2] == head_buffer) begin
        head_hit = 1'b1;
      end
    end
    head_hit = head_hit && seen_accept && !seen_parity;
  end

  a_head_clear : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    head_select |-> !head_hit
  );

  a_take_known : assert property (
    @(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    take |-> outstanding != 8'd0
  );
`endif

endmodule
