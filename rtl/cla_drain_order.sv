// ===========================================================================
// cla_drain_order.sv  Word order of the drain jobs
// ===========================================================================

module cla_drain_order (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       head_pair,
  input  logic       body_pair,
  input  logic       head_select,
  input  logic       advance,
  output logic       second,
  output logic [6:0] column,
  output logic       half,
  output logic       head_first,
  output logic       head_last,
  output logic       body_second,
  output logic [6:0] body_column,
  output logic       body_half,
  output logic       body_end,
  output logic       body_last
);

  // A job's head is column 0 of its row, or of both rows of a pair. Its
  // body is columns 1 to 127 of the row, or of both rows in turn.
  logic [1:0] head_word;
  logic       end_of_row;
  logic [6:0] body_column_next;

  assign head_first = head_word == 2'd0;
  assign head_last  = head_word[0] && (head_word[1] || !head_pair);
  assign body_last  = body_half && end_of_row && (body_second || !body_pair);
  assign body_end   = end_of_row;

  assign second = head_select ? head_word[1] : body_second;
  assign column = head_select ? 7'd0 : body_column;
  assign half   = head_select ? head_word[0] : body_half;

  assign body_column_next = end_of_row ? 7'd1 : body_column + 7'd1;

  // Head cursor
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_word <= '0;
    end else if (advance && head_select) begin
      head_word <= head_last ? 2'd0 : head_word + 2'd1;
    end
  end

  // Body cursor. The end of a row is kept as a flag, off the compare of
  // the column.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      body_second <= 1'b0;
      body_column <= 7'd1;
      body_half   <= 1'b0;
      end_of_row  <= 1'b0;
    end else if (advance && !head_select) begin
      body_half <= !body_half;
      if (body_half) begin
        body_column <= body_column_next;
        end_of_row  <= body_column_next == 7'd127;
        if (end_of_row) begin
          body_second <= body_pair && !body_second;
        end
      end
    end
  end

endmodule
