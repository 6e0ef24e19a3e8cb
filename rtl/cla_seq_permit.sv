// ===========================================================================
// cla_seq_permit.sv  Permit over the candidate beat positions
// ===========================================================================

module cla_seq_permit (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       awake,
  input  logic       layer_open,
  input  logic       multi_pass,
  input  logic       ring_busy,
  input  logic       seen_accept,
  input  logic [6:0] column,
  input  logic       first_column,
  input  logic       plan_ready,
  input  logic [3:0] first_write_current,
  input  logic [3:0] first_write_next,
  input  logic [3:0] first_write_ok,
  input  logic       completes,
  input  logic       completes_pair,
  input  logic       pace_single_ok,
  input  logic       pace_single_tight_ok,
  input  logic       pace_pair_ok,
  input  logic [3:0] oldest_buffers,

  output logic       permit
);

  // Permits of the last five cycles cover the beats of cycles m-2 to m+2
  localparam int FLIGHT = 5;

  logic [FLIGHT-1:0] history;
  logic [2:0]        issued;

  always_comb begin
    issued = '0;
    for (int i = 0; i < FLIGHT; i++) begin
      issued = issued + {2'b00, history[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Rules per candidate
  // ---------------------------------------------------------------------------

  // Candidate j is the beat j positions after the registered position; the
  // window runs from the seen acceptance to the permits in flight
  logic       current_ok;
  logic       next_ok;
  logic       pace_ok;
  logic       tail_exposed;
  logic       head_ahead;
  logic [6:0] candidate_ok;
  logic [6:0] window;
  logic       permit_next;

  assign current_ok = (!first_column || plan_ready) && (first_write_current & ~first_write_ok) == 4'd0;
  assign next_ok    = !first_column && plan_ready && (first_write_next & ~first_write_ok) == 4'd0;
  // When the next row-pass first-writes a buffer that the oldest job still
  // reads, its first beats can defer the last reads of that job by a cycle
  // each. A single row then waits until those reads are all decided before
  // the first of them is seen, which takes U <= 7 (a pair already has it).
  assign tail_exposed = !plan_ready || (first_write_next & oldest_buffers) != 4'd0;
  // At P of 2 or more with an empty ring, a single row's head goes ahead
  // of the bodies still undecided and is decided by a+5, so only the words
  // already in flight are ahead of it.
  assign head_ahead   = !completes_pair && multi_pass && !ring_busy;
  assign pace_ok      = !completes || head_ahead
                        || (completes_pair ? pace_pair_ok
                                           : pace_single_ok && (!tail_exposed || pace_single_tight_ok));

  always_comb begin
    for (int j = 0; j <= FLIGHT + 1; j++) begin
      if ({1'b0, column} + 8'(j) <= 8'd127) begin
        candidate_ok[j] = current_ok && ({1'b0, column} + 8'(j) != 8'd127 || pace_ok);
      end else begin
        candidate_ok[j] = next_ok;
      end
      window[j] = 3'(j) >= {2'b00, seen_accept} && 3'(j) <= {2'b00, seen_accept} + issued;
    end
  end

  assign permit_next = awake && layer_open && (window & ~candidate_ok) == 7'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history <= '0;
    end else begin
      history <= {history[FLIGHT-2:0], permit_next};
    end
  end

  assign permit = history[0];

endmodule
