// Split pending proof, Chien search and correction: rows are released only after their codeword is taken

module pending_split_release_check
  import gf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        cfg_rate,
  input  logic        cfg_bypass,
  input  logic        fifo_valid,
  input  logic [79:0] fifo_data,
  input  logic        fifo_cw_start,
  input  logic        fifo_gap,
  input  logic        fifo_restart,
  input  logic        solver_ready,
  input  logic        cw_done,
  input  logic        cw_done_nonzero,
  input  logic [6:0]  cw_done_base,
  input  logic        result_valid,
  input  gf_t [15:0]  lambda,
  input  gf_t [29:0]  bpoly,
  input  gf_t         gamma,
  input  logic [4:0]  degree,
  input  logic        result_rate_50g,
  input  logic        xcode_credit,
  input  logic [79:0] buffer_rdata
);

  // scan_en is held low, as in the functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  // row_ctrl supplies rate, bypass and the row stream that bypass reads
  logic        row_valid;
  logic [6:0]  row_index;
  logic [6:0]  row_addr;
  logic        rate_50g;
  logic        bypass;
  logic        release_row;
  logic        release_codeword;
  logic        bypass_backlog;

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
    .fifo_read_enable   (),
    .row_valid          (row_valid),
    .row_data           (),
    .row_index          (row_index),
    .row_first          (),
    .row_last           (),
    .row_addr           (row_addr),
    .cw_base            (),
    .cw_abort           (),
    .rate_50g           (rate_50g),
    .bypass             (bypass),
    .stat_align_err     (),
    .stat_fifo_overflow (),
    .stat_core_reset    ()
  );

  logic          result_take;
  logic          credit_available;
  logic          row_commit;
  logic          read_request;
  logic [6:0]    read_addr;
  logic          pass_valid;
  logic          pass_first;
  logic          pass_last;
  logic [6:0]    pass_row;
  logic [79:0]   pass_error;

  chien_forney #(
    .NUM_EVU (4)
  ) u_chien_forney (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .bypass             (bypass),
    .cw_done            (cw_done),
    .cw_done_nonzero    (cw_done_nonzero),
    .cw_done_base       (cw_done_base),
    .result_valid       (result_valid),
    .lambda             (lambda),
    .bpoly              (bpoly),
    .gamma              (gamma),
    .degree             (degree),
    .result_rate_50g    (result_rate_50g),
    .result_take        (result_take),
    .credit_available   (credit_available),
    .row_commit         (row_commit),
    .read_request       (read_request),
    .read_addr          (read_addr),
    .pass_valid         (pass_valid),
    .pass_first         (pass_first),
    .pass_last          (pass_last),
    .pass_row           (pass_row),
    .pass_error         (pass_error),
    .stat_valid         (),
    .stat_nonzero       (),
    .stat_corrected     (),
    .stat_uncorrectable (),
    .stat_symbols       ()
  );

  logic corr_valid;
  logic corr_last;
  logic buffer_re;

  correct u_correct (
    .clk              (core_clk),
    .reset            (core_reset),
    .bypass           (bypass),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_addr         (row_addr),
    .read_request     (read_request),
    .read_addr        (read_addr),
    .pass_valid       (pass_valid),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_row         (pass_row),
    .pass_error       (pass_error),
    .row_commit       (row_commit),
    .xcode_credit     (xcode_credit),
    .credit_available (credit_available),
    .buffer_re        (buffer_re),
    .buffer_raddr     (),
    .buffer_rdata     (buffer_rdata),
    .corr_valid       (corr_valid),
    .corr_data        (),
    .corr_first       (),
    .corr_last        (corr_last),
    .bypass_backlog   (bypass_backlog)
  );

  assign release_row = buffer_re;
  assign release_codeword = ~bypass & corr_valid & corr_last;

  logic       checking;
  logic [9:0] rows;
  logic [9:0] owed;
  logic       takes_result;
  logic       releases_owed;

  pending_split_ledger u_ledger (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .rate_50g         (rate_50g),
    .bypass           (bypass),
    .fifo_read_enable (1'b0),
    .fifo_read        (1'b0),
    .fifo_valid       (1'b0),
    .solver_start     (1'b0),
    .result_valid     (result_valid),
    .result_take      (result_take),
    .release_row      (release_row),
    .release_codeword (release_codeword),
    .checking         (checking),
    .rows             (rows),
    .untaken          (),
    .owed             (owed),
    .release_amount   (),
    .fifo_rows        (),
    .reads_in_order   (),
    .takes_result     (takes_result),
    .takes_untaken    (),
    .releases_owed    (releases_owed),
    .starts_alone     ()
  );

  always @* begin
    assert (takes_result);
    assert (releases_owed);
  end

  // Rows still to be released: message rows up to their read request, and
  // each codeword's parity rows up to its last corrected row
  logic [9:0] message_rows;
  logic [9:0] parity_codewords;

  always_comb begin
    message_rows = 10'(u_chien_forney.eval_valid & u_chien_forney.eval_message)
                 + 10'(u_chien_forney.issue_valid & u_chien_forney.issue_last);
    parity_codewords = 10'(u_chien_forney.active && u_chien_forney.row <= 7'd64)
                     + 10'(u_chien_forney.eval_valid && u_chien_forney.eval_row == 7'd64)
                     + 10'(u_chien_forney.issue_valid && u_chien_forney.issue_last && u_chien_forney.issue_row == 7'd64)
                     + 10'(pass_valid && pass_last && pass_row == 7'd64)
                     + 10'(corr_valid && corr_last);
    for (int k = 1; k <= 2; k++)
      message_rows = message_rows + 10'(u_chien_forney.stage_valid[k] & u_chien_forney.stage_last[k]);
    for (int k = 1; k <= 3; k++)
      parity_codewords = parity_codewords
                       + 10'(u_chien_forney.stage_valid[k] && u_chien_forney.stage_last[k] && u_chien_forney.stage_row[k] == 7'd64);
    if (u_chien_forney.active && u_chien_forney.row <= 7'd64)
      message_rows = message_rows + 10'd65 - 10'(u_chien_forney.row);
  end

  always @* begin
    if (checking && !bypass) begin
      assert (owed == message_rows + parity_codewords * (rows - 10'd65));
    end
  end

  // Row order of the search, which the count above needs to be inductive
  always @* begin
    if (checking) begin
      assert (!u_chien_forney.active || u_chien_forney.row <= u_chien_forney.last_row);
      assert (!u_chien_forney.eval_valid || u_chien_forney.eval_row <= u_chien_forney.last_row);
      assert (!(u_chien_forney.eval_valid && u_chien_forney.active) || u_chien_forney.eval_row + 7'd1 == u_chien_forney.row);
      assert (!(u_chien_forney.eval_valid && !u_chien_forney.active) || u_chien_forney.eval_row == u_chien_forney.last_row);
      assert (!u_chien_forney.issue_valid || u_chien_forney.issue_row <= 7'd64);
      assert (!pass_valid || pass_row <= 7'd64);
      for (int k = 1; k <= 3; k++)
        assert (!u_chien_forney.stage_valid[k] || u_chien_forney.stage_row[k] <= 7'd64);
    end
  end

endmodule
