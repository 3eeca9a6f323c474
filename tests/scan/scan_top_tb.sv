// Top netlist with its eight partition netlists in scan mode

module scan_top_tb;

  logic        scan_clock;
  logic        scan_enable;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_tester #(
    .CHAINS (16)
  ) u_tester (
    .scan_clock  (scan_clock),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clock_ctrl selects scan_clk in scan mode, so the functional clocks are
  // held low like every other functional input, and the resets inactive.
  fec_top u_dut (
    .core_clk      (1'b0),
    .rst_n         (1'b1),
    .scan_clk      (scan_clock),
    .scan_en       (scan_enable),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_clk        (8'd0),
    .rx_rst_n      (8'hff),
    .rx_data       (640'd0),
    .rx_cw_start   (8'd0),
    .rx_valid      (8'd0),
    .lane_data     (),
    .lane_valid    (),
    .lane_ready    (8'd0),
    .cfg_clk_out   (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0)
  );

endmodule
