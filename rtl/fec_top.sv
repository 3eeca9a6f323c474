// Top level: eight port partitions with their elastic stores, counters and registers
module fec_top (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic [7:0]   rx_clk,
    input  logic [7:0]   rx_rst_n,
    input  logic [639:0] rx_data,
    input  logic [7:0]   rx_cw_start,
    input  logic [7:0]   rx_valid,

    output logic [511:0] lane_data,
    output logic [7:0]   lane_valid,
    input  logic [7:0]   lane_ready,

    output logic         cfg_clk_out,
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready
);

    logic        core_root;
    logic        cfg_root;
    logic        rx_scan_clk;
    logic        core_reset;
    logic        cfg_reset;

    logic [7:0]  port_rate;
    logic [7:0]  port_bypass;
    logic [7:0]  port_soft_reset;
    logic        read_toggle;
    logic [2:0]  read_port;
    logic [3:0]  read_select;
    logic [31:0] read_return;

    logic [7:0]  ctrl_rate;
    logic [7:0]  ctrl_bypass;
    logic [7:0]  ctrl_soft_reset;
    logic        request_toggle;
    logic [2:0]  request_port;
    logic [3:0]  request_select;

    logic [7:0]  cfg_rate;
    logic [7:0]  cfg_bypass;
    logic [7:0]  cfg_reset_port;
    logic [7:0]  column_toggle;
    logic [7:0]  column_enable;
    logic [3:0]  column_select [8];
    logic [31:0] column_value [8];

    logic [63:0] out_data [8];
    logic [7:0]  out_valid;
    logic [7:0]  stat_valid;
    logic [7:0]  stat_nonzero;
    logic [7:0]  stat_corrected;
    logic [7:0]  stat_uncorrectable;
    logic [3:0]  stat_symbols [8];
    logic [7:0]  stat_align_err;
    logic [7:0]  stat_fifo_overflow;
    logic [7:0]  stat_core_reset;
    logic [7:0]  stat_rx_reset;
    logic [3:0]  port_scan_out [8];

    logic [7:0]  es_level [8];
    logic [7:0]  es_started;
    logic [7:0]  es_overflow;
    logic [7:0]  es_underflow;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Clocks and resets
    // During a capture pulse the first two scan inputs select the clock
    // groups that it reaches: scan_in[0] core and cfg, scan_in[1] rx
    clock_ctrl u_clock_ctrl (
        .core_clk    (core_clk),
        .scan_clk    (scan_clk),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .core_select (scan_in[0]),
        .rx_select   (scan_in[1]),
        .rst_n       (rst_n),
        .core_root   (core_root),
        .cfg_root    (cfg_root),
        .rx_scan_clk (rx_scan_clk),
        .cfg_clk_out (cfg_clk_out),
        .core_reset  (core_reset),
        .cfg_reset   (cfg_reset)
    );

    // Registers
    axi_regs u_axi_regs (
        .clk             (cfg_root),
        .scan_en         (scan_en),
        .reset           (cfg_reset),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .port_rate       (port_rate),
        .port_bypass     (port_bypass),
        .port_soft_reset (port_soft_reset),
        .read_toggle     (read_toggle),
        .read_port       (read_port),
        .read_select     (read_select),
        .read_return     (read_return)
    );

    // Core stage beside the registers
    cfg_pipe #(.WIDTH(24), .RESET_VALUE({8'hFF, 8'h00, 8'hFF})) u_ctrl_pipe (
        .clk   (core_root),
        .reset (core_reset),
        .d     ({port_soft_reset, port_bypass, port_rate}),
        .q     ({ctrl_soft_reset, ctrl_bypass, ctrl_rate})
    );

    cfg_pipe #(.WIDTH(8)) u_request_pipe (
        .clk   (core_root),
        .reset (core_reset),
        .d     ({read_toggle, read_port, read_select}),
        .q     ({request_toggle, request_port, request_select})
    );

    cfg_pipe #(.WIDTH(32)) u_return_pipe (
        .clk   (core_root),
        .reset (core_reset),
        .d     (column_value[request_port]),
        .q     (read_return)
    );

    // Port columns
    for (genvar i = 0; i < 8; i++) begin : g_column
        logic column_core_reset;
        logic es_reset;

        column_reset u_column_reset (
            .clk       (core_root),
            .rst_n     (rst_n),
            .scan_mode (scan_mode),
            .reset     (column_core_reset)
        );

        cfg_pipe #(.WIDTH(9), .RESET_VALUE(9'b101_0_0_0000)) u_column_pipe (
            .clk   (core_root),
            .reset (column_core_reset),
            .d     ({ctrl_soft_reset[i], ctrl_bypass[i], ctrl_rate[i], request_toggle, request_port == 3'(i), request_select}),
            .q     ({cfg_reset_port[i], cfg_bypass[i], cfg_rate[i], column_toggle[i], column_enable[i], column_select[i]})
        );

        // A soft reset restarts the store together with its port
        assign es_reset = column_core_reset || cfg_reset_port[i];

        elastic_store u_es (
            .clk          (core_root),
            .scan_en      (scan_en),
            .reset        (es_reset),
            .write_valid  (out_valid[i]),
            .write_data   (out_data[i]),
            .read_request (lane_ready[i]),
            .lane_valid   (lane_valid[i]),
            .lane_data    (lane_data[64*i +: 64]),
            .level        (es_level[i]),
            .started      (es_started[i]),
            .overflow     (es_overflow[i]),
            .underflow    (es_underflow[i])
        );

        port_counters u_counters (
            .clk                (core_root),
            .scan_en            (scan_en),
            .reset              (column_core_reset),
            .stat_valid         (stat_valid[i]),
            .stat_nonzero       (stat_nonzero[i]),
            .stat_corrected     (stat_corrected[i]),
            .stat_uncorrectable (stat_uncorrectable[i]),
            .stat_symbols       (stat_symbols[i]),
            .stat_align_err     (stat_align_err[i]),
            .stat_fifo_overflow (stat_fifo_overflow[i]),
            .stat_core_reset    (stat_core_reset[i]),
            .stat_rx_reset      (stat_rx_reset[i]),
            .es_overflow        (es_overflow[i]),
            .es_underflow       (es_underflow[i]),
            .es_level           (es_level[i]),
            .es_started         (es_started[i]),
            .read_toggle        (column_toggle[i]),
            .read_enable        (column_enable[i]),
            .read_select        (column_select[i]),
            .read_value         (column_value[i])
        );
    end

    // Partitions
    fec_port u_port0 (
        .rx_clk             (rx_clk[0]),
        .rx_rst_n           (rx_rst_n[0]),
        .rx_data            (rx_data[80*0 +: 80]),
        .rx_cw_start        (rx_cw_start[0]),
        .rx_valid           (rx_valid[0]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[0]),
        .cfg_rate           (cfg_rate[0]),
        .cfg_bypass         (cfg_bypass[0]),
        .cfg_reset          (cfg_reset_port[0]),
        .out_data           (out_data[0]),
        .out_valid          (out_valid[0]),
        .stat_valid         (stat_valid[0]),
        .stat_nonzero       (stat_nonzero[0]),
        .stat_corrected     (stat_corrected[0]),
        .stat_uncorrectable (stat_uncorrectable[0]),
        .stat_symbols       (stat_symbols[0]),
        .stat_align_err     (stat_align_err[0]),
        .stat_fifo_overflow (stat_fifo_overflow[0]),
        .stat_core_reset    (stat_core_reset[0]),
        .stat_rx_reset      (stat_rx_reset[0])
    );

    fec_port u_port1 (
        .rx_clk             (rx_clk[1]),
        .rx_rst_n           (rx_rst_n[1]),
        .rx_data            (rx_data[80*1 +: 80]),
        .rx_cw_start        (rx_cw_start[1]),
        .rx_valid           (rx_valid[1]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[1]),
        .cfg_rate           (cfg_rate[1]),
        .cfg_bypass         (cfg_bypass[1]),
        .cfg_reset          (cfg_reset_port[1]),
        .out_data           (out_data[1]),
        .out_valid          (out_valid[1]),
        .stat_valid         (stat_valid[1]),
        .stat_nonzero       (stat_nonzero[1]),
        .stat_corrected     (stat_corrected[1]),
        .stat_uncorrectable (stat_uncorrectable[1]),
        .stat_symbols       (stat_symbols[1]),
        .stat_align_err     (stat_align_err[1]),
        .stat_fifo_overflow (stat_fifo_overflow[1]),
        .stat_core_reset    (stat_core_reset[1]),
        .stat_rx_reset      (stat_rx_reset[1])
    );

    fec_port u_port2 (
        .rx_clk             (rx_clk[2]),
        .rx_rst_n           (rx_rst_n[2]),
        .rx_data            (rx_data[80*2 +: 80]),
        .rx_cw_start        (rx_cw_start[2]),
        .rx_valid           (rx_valid[2]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[2]),
        .cfg_rate           (cfg_rate[2]),
        .cfg_bypass         (cfg_bypass[2]),
        .cfg_reset          (cfg_reset_port[2]),
        .out_data           (out_data[2]),
        .out_valid          (out_valid[2]),
        .stat_valid         (stat_valid[2]),
        .stat_nonzero       (stat_nonzero[2]),
        .stat_corrected     (stat_corrected[2]),
        .stat_uncorrectable (stat_uncorrectable[2]),
        .stat_symbols       (stat_symbols[2]),
        .stat_align_err     (stat_align_err[2]),
        .stat_fifo_overflow (stat_fifo_overflow[2]),
        .stat_core_reset    (stat_core_reset[2]),
        .stat_rx_reset      (stat_rx_reset[2])
    );

    fec_port u_port3 (
        .rx_clk             (rx_clk[3]),
        .rx_rst_n           (rx_rst_n[3]),
        .rx_data            (rx_data[80*3 +: 80]),
        .rx_cw_start        (rx_cw_start[3]),
        .rx_valid           (rx_valid[3]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[3]),
        .cfg_rate           (cfg_rate[3]),
        .cfg_bypass         (cfg_bypass[3]),
        .cfg_reset          (cfg_reset_port[3]),
        .out_data           (out_data[3]),
        .out_valid          (out_valid[3]),
        .stat_valid         (stat_valid[3]),
        .stat_nonzero       (stat_nonzero[3]),
        .stat_corrected     (stat_corrected[3]),
        .stat_uncorrectable (stat_uncorrectable[3]),
        .stat_symbols       (stat_symbols[3]),
        .stat_align_err     (stat_align_err[3]),
        .stat_fifo_overflow (stat_fifo_overflow[3]),
        .stat_core_reset    (stat_core_reset[3]),
        .stat_rx_reset      (stat_rx_reset[3])
    );

    fec_port u_port4 (
        .rx_clk             (rx_clk[4]),
        .rx_rst_n           (rx_rst_n[4]),
        .rx_data            (rx_data[80*4 +: 80]),
        .rx_cw_start        (rx_cw_start[4]),
        .rx_valid           (rx_valid[4]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[4]),
        .cfg_rate           (cfg_rate[4]),
        .cfg_bypass         (cfg_bypass[4]),
        .cfg_reset          (cfg_reset_port[4]),
        .out_data           (out_data[4]),
        .out_valid          (out_valid[4]),
        .stat_valid         (stat_valid[4]),
        .stat_nonzero       (stat_nonzero[4]),
        .stat_corrected     (stat_corrected[4]),
        .stat_uncorrectable (stat_uncorrectable[4]),
        .stat_symbols       (stat_symbols[4]),
        .stat_align_err     (stat_align_err[4]),
        .stat_fifo_overflow (stat_fifo_overflow[4]),
        .stat_core_reset    (stat_core_reset[4]),
        .stat_rx_reset      (stat_rx_reset[4])
    );

    fec_port u_port5 (
        .rx_clk             (rx_clk[5]),
        .rx_rst_n           (rx_rst_n[5]),
        .rx_data            (rx_data[80*5 +: 80]),
        .rx_cw_start        (rx_cw_start[5]),
        .rx_valid           (rx_valid[5]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[5]),
        .cfg_rate           (cfg_rate[5]),
        .cfg_bypass         (cfg_bypass[5]),
        .cfg_reset          (cfg_reset_port[5]),
        .out_data           (out_data[5]),
        .out_valid          (out_valid[5]),
        .stat_valid         (stat_valid[5]),
        .stat_nonzero       (stat_nonzero[5]),
        .stat_corrected     (stat_corrected[5]),
        .stat_uncorrectable (stat_uncorrectable[5]),
        .stat_symbols       (stat_symbols[5]),
        .stat_align_err     (stat_align_err[5]),
        .stat_fifo_overflow (stat_fifo_overflow[5]),
        .stat_core_reset    (stat_core_reset[5]),
        .stat_rx_reset      (stat_rx_reset[5])
    );

    fec_port u_port6 (
        .rx_clk             (rx_clk[6]),
        .rx_rst_n           (rx_rst_n[6]),
        .rx_data            (rx_data[80*6 +: 80]),
        .rx_cw_start        (rx_cw_start[6]),
        .rx_valid           (rx_valid[6]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[6]),
        .cfg_rate           (cfg_rate[6]),
        .cfg_bypass         (cfg_bypass[6]),
        .cfg_reset          (cfg_reset_port[6]),
        .out_data           (out_data[6]),
        .out_valid          (out_valid[6]),
        .stat_valid         (stat_valid[6]),
        .stat_nonzero       (stat_nonzero[6]),
        .stat_corrected     (stat_corrected[6]),
        .stat_uncorrectable (stat_uncorrectable[6]),
        .stat_symbols       (stat_symbols[6]),
        .stat_align_err     (stat_align_err[6]),
        .stat_fifo_overflow (stat_fifo_overflow[6]),
        .stat_core_reset    (stat_core_reset[6]),
        .stat_rx_reset      (stat_rx_reset[6])
    );

    fec_port u_port7 (
        .rx_clk             (rx_clk[7]),
        .rx_rst_n           (rx_rst_n[7]),
        .rx_data            (rx_data[80*7 +: 80]),
        .rx_cw_start        (rx_cw_start[7]),
        .rx_valid           (rx_valid[7]),
        .core_clk           (core_root),
        .rst_n              (rst_n),
        .scan_clk           (rx_scan_clk),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (4'd0),
        .scan_out           (port_scan_out[7]),
        .cfg_rate           (cfg_rate[7]),
        .cfg_bypass         (cfg_bypass[7]),
        .cfg_reset          (cfg_reset_port[7]),
        .out_data           (out_data[7]),
        .out_valid          (out_valid[7]),
        .stat_valid         (stat_valid[7]),
        .stat_nonzero       (stat_nonzero[7]),
        .stat_corrected     (stat_corrected[7]),
        .stat_uncorrectable (stat_uncorrectable[7]),
        .stat_symbols       (stat_symbols[7]),
        .stat_align_err     (stat_align_err[7]),
        .stat_fifo_overflow (stat_fifo_overflow[7]),
        .stat_core_reset    (stat_core_reset[7]),
        .stat_rx_reset      (stat_rx_reset[7])
    );

endmodule
