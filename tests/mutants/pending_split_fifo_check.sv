// Split pending proof, input FIFO: rows reach row_ctrl two cycles after an enabled read

module pending_split_fifo_check (
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [79:0] rx_data,
  input  logic        rx_cw_start,
  input  logic        rx_valid,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        hard_reset,
  input  logic        read_enable,
  input  logic [81:0] fifo_rdata
);

  // scan_en is held low, as in the functional mode
  logic scan_en;

  assign scan_en = 1'b0;

  logic fifo_read;
  logic fifo_valid;

  rx_fifo u_rx_fifo (
    .rx_clk        (rx_clk),
    .rx_reset      (rx_reset),
    .rx_data       (rx_data),
    .rx_cw_start   (rx_cw_start),
    .rx_valid      (rx_valid),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .hard_reset    (hard_reset),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .fifo_read     (fifo_read),
    .fifo_valid    (fifo_valid),
    .fifo_data     (),
    .fifo_cw_start (),
    .fifo_gap      (),
    .fifo_restart  (),
    .stat_rx_reset ()
  );

  logic reads_in_order;

  pending_split_ledger u_ledger (
    .clk              (core_clk),
    .core_reset       (core_reset),
    .rate_50g         (1'b1),
    .bypass           (1'b0),
    .fifo_read_enable (read_enable),
    .fifo_read        (fifo_read),
    .fifo_valid       (fifo_valid),
    .solver_start     (1'b0),
    .result_valid     (1'b0),
    .result_take      (1'b0),
    .release_row      (1'b0),
    .release_codeword (1'b0),
    .checking         (),
    .rows             (),
    .untaken          (),
    .owed             (),
    .release_amount   (),
    .fifo_rows        (),
    .reads_in_order   (reads_in_order),
    .takes_result     (),
    .takes_untaken    (),
    .releases_owed    (),
    .starts_alone     ()
  );

  always @* begin
    assert (reads_in_order);
  end

endmodule

// The FIFO RAM, cut: its read data is a free input
module fifo_ram (
  input  logic        wclk,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [81:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [81:0] rdata
);

  assign rdata = pending_split_fifo_check.fifo_rdata;

endmodule
