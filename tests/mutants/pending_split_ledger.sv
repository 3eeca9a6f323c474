// Counts and contract terms shared by the split proof of the solver's pending flag

// Every part of the split keeps these counts from the same partition signals,
// so a term that one part asserts can be assumed by another. The counts start
// at the first core reset, as the partition does.
module pending_split_ledger (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       rate_50g,
  input  logic       bypass,
  input  logic       fifo_read_enable,
  input  logic       fifo_read,
  input  logic       fifo_valid,
  input  logic       solver_start,
  input  logic       result_valid,
  input  logic       result_take,
  input  logic       release_row,
  input  logic       release_codeword,
  output logic       checking,
  output logic [9:0] rows,
  output logic [3:0] untaken,
  output logic [9:0] owed,
  output logic [9:0] release_amount,
  output logic [1:0] fifo_rows,
  output logic       reads_in_order,
  output logic       takes_result,
  output logic       takes_untaken,
  output logic       releases_owed,
  output logic       starts_alone
);

  logic reset_seen = 1'b0;
  logic read_1;
  logic read_2;

  always_ff @(posedge clk) begin
    if (core_reset)
      reset_seen <= 1'b1;
  end

  assign checking = reset_seen & ~core_reset;
  assign rows = rate_50g ? 10'd68 : 10'd66;

  // Rows read from the FIFO and not yet at row_ctrl
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
    end else begin
      read_1 <= fifo_read;
      read_2 <= read_1;
    end
  end

  assign fifo_rows = 2'(fifo_read) + 2'(read_1) + 2'(read_2);

  // Codewords started and not yet taken by the Chien search. The count
  // saturates at 15 so that a part with free starts never wraps it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      untaken <= '0;
    end else if (solver_start && !result_take && untaken != 4'd15) begin
      untaken <= untaken + 4'd1;
    end else if (!solver_start && result_take && untaken != 4'd0) begin
      untaken <= untaken - 4'd1;
    end
  end

  // Buffer rows of taken codewords not yet released, when correcting
  assign release_amount = 10'(release_row) + (release_codeword ? rows - 10'd65 : 10'd0);

  always_ff @(posedge clk) begin
    if (core_reset || bypass) begin
      owed <= '0;
    end else begin
      owed <= owed + (result_take ? rows : 10'd0) - release_amount;
    end
  end

  // Contract terms
  assign reads_in_order = !checking || ((!fifo_read || fifo_read_enable) && (!fifo_valid || read_2));
  assign takes_result = !checking || !result_take || result_valid;
  assign takes_untaken = !checking || !result_take || untaken != 4'd0;
  assign releases_owed = !checking || bypass || release_amount <= owed;
  assign starts_alone = !checking || !solver_start || untaken == 4'd0;

endmodule
