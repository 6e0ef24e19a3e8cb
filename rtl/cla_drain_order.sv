// ===========================================================================
// cla_drain_order.sv  Word order of one drain job
// ===========================================================================

module cla_drain_order (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       pair,
  input  logic       advance,
  output logic [1:0] phase,
  output logic [6:0] column,
  output logic       half,
  output logic       last
);

  // Phases: 0 row one (column 0 only for a pair), 1 row two column 0,
  // 2 row one columns 1 to 127, 3 row two columns 1 to 127
  localparam logic [1:0] PHASE_HEAD  = 2'd0;
  localparam logic [1:0] PHASE_SPLIT = 2'd1;
  localparam logic [1:0] PHASE_BODY  = 2'd2;
  localparam logic [1:0] PHASE_TAIL  = 2'd3;

  logic       end_of_row;
  logic [1:0] phase_next;
  logic [6:0] column_next;

  assign last = half && end_of_row && (pair ? phase == PHASE_TAIL : phase == PHASE_HEAD);

  always_comb begin
    phase_next  = phase;
    column_next = column;

    if (half) begin
      unique case (phase)
        PHASE_HEAD: begin
          if (pair) begin
            phase_next = PHASE_SPLIT;
          end else begin
            column_next = column + 7'd1;
          end
        end

        PHASE_SPLIT: begin
          phase_next  = PHASE_BODY;
          column_next = 7'd1;
        end

        PHASE_BODY: begin
          if (end_of_row) begin
            phase_next  = PHASE_TAIL;
            column_next = 7'd1;
          end else begin
            column_next = column + 7'd1;
          end
        end

        PHASE_TAIL: begin
          if (end_of_row) begin
            phase_next = PHASE_HEAD;
          end
          column_next = column + 7'd1;
        end
      endcase
    end
  end

  // The end of a row is kept as a flag, off the compare of the column
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase      <= PHASE_HEAD;
      column     <= '0;
      half       <= 1'b0;
      end_of_row <= 1'b0;
    end else if (advance) begin
      phase      <= phase_next;
      column     <= column_next;
      half       <= !half;
      end_of_row <= column_next == 7'd127;
    end
  end

endmodule
