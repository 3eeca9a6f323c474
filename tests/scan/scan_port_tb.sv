// Partition netlist in scan shift mode

module scan_port_tb;

  logic       scan_clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_tester #(
    .CHAINS (4)
  ) u_tester (
    .scan_clock (scan_clock),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The top's clock mux puts scan_clk on core_clk in scan mode, and the
  // tester holds the line clock low and the resets inactive.
  fec_port u_dut (
    .rx_clk             (1'b0),
    .rx_rst_n           (1'b1),
    .rx_data            (80'd0),
    .rx_cw_start        (1'b0),
    .rx_valid           (1'b0),
    .core_clk           (scan_clock),
    .rst_n              (1'b1),
    .scan_clk           (scan_clock),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cfg_rate           (1'b1),
    .cfg_bypass         (1'b0),
    .cfg_reset          (1'b0),
    .out_data           (),
    .out_valid          (),
    .stat_valid         (),
    .stat_nonzero       (),
    .stat_corrected     (),
    .stat_uncorrectable (),
    .stat_symbols       (),
    .stat_align_err     (),
    .stat_fifo_overflow (),
    .stat_core_reset    (),
    .stat_rx_reset      ()
  );

endmodule
