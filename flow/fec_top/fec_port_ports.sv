// Ports of the partition, a black box for the top's synthesis

module fec_port (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [79:0] rx_data,
  input  logic        rx_cw_start,
  input  logic        rx_valid,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        cfg_rate,
  input  logic        cfg_bypass,
  input  logic        cfg_reset,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        stat_valid,
  output logic        stat_nonzero,
  output logic        stat_corrected,
  output logic        stat_uncorrectable,
  output logic [3:0]  stat_symbols,
  output logic        stat_align_err,
  output logic        stat_fifo_overflow,
  output logic        stat_core_reset,
  output logic        stat_rx_reset
);
endmodule
