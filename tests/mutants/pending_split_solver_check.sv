// Split pending proof, solver: a start never finds the solver busy, holding a result or pending

module pending_split_solver_check
  import gf_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       solver_start,
  input  gf_t [29:0] syndromes,
  input  logic       rate_50g,
  input  logic       result_take
);

  // scan_en is held low, as in the functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  logic result_valid;
  logic solver_ready;

  solver u_solver (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .start           (solver_start),
    .syndromes       (syndromes),
    .rate_50g        (rate_50g),
    .result_take     (result_take),
    .result_valid    (result_valid),
    .lambda          (),
    .bpoly           (),
    .gamma           (),
    .degree          (),
    .result_rate_50g (),
    .busy            (),
    .iteration_done  (),
    .ready           (solver_ready)
  );

  logic       checking;
  logic [3:0] untaken;
  logic       takes_result;
  logic       starts_alone;

  pending_split_ledger u_ledger (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .rate_50g         (rate_50g),
    .bypass           (1'b0),
    .fifo_read_enable (1'b0),
    .fifo_read        (1'b0),
    .fifo_valid       (1'b0),
    .solver_start     (solver_start),
    .result_valid     (result_valid),
    .result_take      (result_take),
    .release_row      (1'b0),
    .release_codeword (1'b0),
    .checking         (checking),
    .rows             (),
    .untaken          (untaken),
    .owed             (),
    .release_amount   (),
    .fifo_rows        (),
    .reads_in_order   (),
    .takes_result     (takes_result),
    .takes_untaken    (),
    .releases_owed    (),
    .starts_alone     (starts_alone)
  );

  // Contract from the other parts
  always @* begin
    assume (takes_result);
    assume (starts_alone);
  end

  always @* begin
    if (checking) begin
      assert (!u_solver.pending);
      assert (solver_ready == ~u_solver.busy);
      assert (!(u_solver.busy && u_solver.result_valid));
      assert (4'(u_solver.busy) + 4'(u_solver.result_valid) + 4'(u_solver.pending) <= untaken);
    end
  end

endmodule
