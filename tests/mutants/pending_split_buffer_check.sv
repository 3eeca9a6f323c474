// Split pending proof, row_ctrl and syndromes: a codeword completes only when every earlier one is taken

module pending_split_buffer_check (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        cfg_rate,
  input  logic        cfg_bypass,
  input  logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [79:0] fifo_data,
  input  logic        fifo_cw_start,
  input  logic        fifo_gap,
  input  logic        fifo_restart,
  input  logic        release_row,
  input  logic        release_codeword,
  input  logic        solver_ready,
  input  logic        bypass_backlog,
  input  logic        result_valid,
  input  logic        result_take
);

  // scan_en is held low, as in the functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  logic        fifo_read_enable;
  logic        row_valid;
  logic [79:0] row_data;
  logic [6:0]  row_index;
  logic        row_first;
  logic        row_last;
  logic [6:0]  row_addr;
  logic [6:0]  cw_base;
  logic        cw_abort;
  logic        rate_50g;
  logic        bypass;

  row_ctrl u_row_ctrl (
    .clk                (core_clk),
    .core_reset         (core_reset),
    .cfg_rate           (cfg_rate),
    .cfg_bypass         (cfg_bypass),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_cw_start      (fifo_cw_start),
    .fifo_gap           (fifo_gap),
    .fifo_restart       (fifo_restart),
    .release_row        (release_row),
    .release_codeword   (release_codeword),
    .solver_ready       (solver_ready),
    .bypass_backlog     (bypass_backlog),
    .fifo_read_enable   (fifo_read_enable),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_index          (row_index),
    .row_first          (row_first),
    .row_last           (row_last),
    .row_addr           (row_addr),
    .cw_base            (cw_base),
    .cw_abort           (cw_abort),
    .rate_50g           (rate_50g),
    .bypass             (bypass),
    .stat_align_err     (),
    .stat_fifo_overflow (),
    .stat_core_reset    ()
  );

  logic solver_start;

  syndrome u_syndrome (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .rate_50g         (rate_50g),
    .bypass           (bypass),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .row_first        (row_first),
    .row_last         (row_last),
    .cw_abort         (cw_abort),
    .cw_base          (cw_base),
    .solver_start     (solver_start),
    .solver_syndromes (),
    .cw_done          (),
    .cw_done_nonzero  (),
    .cw_done_base     ()
  );

  logic       checking;
  logic [9:0] rows;
  logic [3:0] untaken;
  logic [9:0] owed;
  logic [1:0] fifo_rows;
  logic       reads_in_order;
  logic       takes_untaken;
  logic       releases_owed;
  logic       starts_alone;

  pending_split_ledger u_ledger (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .rate_50g         (rate_50g),
    .bypass           (bypass),
    .fifo_read_enable (fifo_read_enable),
    .fifo_read        (fifo_read),
    .fifo_valid       (fifo_valid),
    .solver_start     (solver_start),
    .result_valid     (result_valid),
    .result_take      (result_take),
    .release_row      (release_row),
    .release_codeword (release_codeword),
    .checking         (checking),
    .rows             (rows),
    .untaken          (untaken),
    .owed             (owed),
    .release_amount   (),
    .fifo_rows        (fifo_rows),
    .reads_in_order   (reads_in_order),
    .takes_result     (),
    .takes_untaken    (takes_untaken),
    .releases_owed    (releases_owed),
    .starts_alone     (starts_alone)
  );

  // Contract from the other parts
  always @* begin
    assume (reads_in_order);
    assume (releases_owed);
    assume (takes_untaken);
  end

  always @* begin
    assert (starts_alone);
  end

  // Buffer rows: taken and not released, of untaken codewords, and of the
  // codeword being collected. A second untaken codeword would need at least
  // 132 rows, and reads stop in time to keep the buffer under 128.
  logic [9:0] collecting_rows;

  assign collecting_rows = u_row_ctrl.in_progress ? 10'(u_row_ctrl.next_index) : 10'd0;

  always @* begin
    if (checking && !bypass) begin
      assert (10'(u_row_ctrl.occupancy) == owed + 10'(untaken) * rows + collecting_rows);
      assert (u_syndrome.collecting == u_row_ctrl.in_progress);
      assert (10'(u_row_ctrl.occupancy) + 10'(fifo_rows) <= 10'd127);
      assert (!fifo_read_enable || u_row_ctrl.occupancy <= 8'd123);
    end
  end

endmodule
