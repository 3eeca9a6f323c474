// Clock roots, capture clock gates, cfg_clk divider and top-level reset synchronizers
//
// In scan mode the core and cfg roots take scan_clk through one capture
// gate and the partitions' scan clock through another. Both gates are open
// in shift. In capture the tester raises one group's select for the pulse,
// so that one pattern clocks either the core and cfg domains or the rx
// domains, whose trees would race.
module clock_ctrl (
    input  logic core_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic core_select,
    input  logic rx_select,
    input  logic rst_n,
    output logic core_root,
    output logic cfg_root,
    output logic rx_scan_clk,
    output logic cfg_clk_out,
    output logic core_reset,
    output logic cfg_reset
);

    logic reset_seen;
    logic divider;
    logic divided_clk;
    logic core_scan_clk;

    // Capture clock gates
    clock_gate u_core_capture_gate (
        .clk         (scan_clk),
        .enable      (core_select),
        .test_enable (scan_en),
        .gated_clk   (core_scan_clk)
    );

    clock_gate u_rx_capture_gate (
        .clk         (scan_clk),
        .enable      (rx_select),
        .test_enable (scan_en),
        .gated_clk   (rx_scan_clk)
    );

    // Core root
    clock_mux u_core_mux (
        .clk0    (core_clk),
        .clk1    (core_scan_clk),
        .select  (scan_mode),
        .clk_out (core_root)
    );

    reset_sync u_core_reset_sync (
        .clk       (core_root),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    // Divide by two
    // rst_n must not stop cfg_clk, so the divider is only cleared in the first
    // cycle of the core reset and keeps toggling afterwards. The clear sits in
    // the else branch so that a four-state simulation leaves it known.
    always_ff @(posedge core_root) begin
        reset_seen <= core_reset;
    end

    always_ff @(posedge core_root) begin
        if (reset_seen || !core_reset) begin
            divider <= !divider;
        end else begin
            divider <= 1'b0;
        end
    end

    clock_buffer u_cfg_clk_buffer (
        .clk_in  (divider),
        .clk_out (divided_clk)
    );

    // Cfg root and forwarded clock
    // The cfg root shares the core group's gated scan clock. After routing
    // its scan input is moved onto a tap of the core register tree, so that
    // core and cfg flops stay balanced in shift and capture alike.
    clock_mux u_cfg_mux (
        .clk0    (divided_clk),
        .clk1    (core_scan_clk),
        .select  (scan_mode),
        .clk_out (cfg_root)
    );

    clock_buffer u_cfg_out_buffer (
        .clk_in  (cfg_root),
        .clk_out (cfg_clk_out)
    );

    reset_sync u_cfg_reset_sync (
        .clk       (cfg_root),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .reset     (cfg_reset)
    );

    // Scan pulse checks
    // Checks start once a reset has acted, and synthesis drops them. In
    // scan mode each group's clock must rise with scan_clk in every shift
    // cycle, and in a capture exactly when its select is high. A rise
    // toggles a flag, and each falling edge of scan_clk compares the flag
    // with its value at the falling edge before, so that no check reads a
    // clock in the step where it moves.
    logic       checks_on;
    logic       scan_seen;
    logic       shift_seen;
    logic [2:0] group_clock;
    logic [2:0] group_select;

    initial checks_on = 1'b0;
    initial scan_seen = 1'b0;

    always_ff @(posedge core_root) begin
        if (core_reset) begin
            checks_on <= 1'b1;
        end
    end

    always_ff @(posedge scan_clk) begin
        scan_seen <= scan_mode;
        shift_seen <= scan_en;
    end

    assign group_clock = {rx_scan_clk, cfg_root, core_root};
    assign group_select = {rx_select, core_select, core_select};

    for (genvar group = 0; group < 3; group++) begin : g_pulse_check
        logic selected;
        logic rise_toggle;
        logic rise_seen;

        initial rise_toggle = 1'b0;
        initial rise_seen = 1'b0;

        always_ff @(posedge group_clock[group]) begin
            if (scan_mode) begin
                rise_toggle <= !rise_toggle;
            end
        end

        always_ff @(posedge scan_clk) begin
            selected <= group_select[group];
        end

        always_ff @(negedge scan_clk) begin
            rise_seen <= rise_toggle;
            if (scan_seen && checks_on) begin
                assert ((rise_toggle != rise_seen) == (shift_seen || selected));
            end
        end
    end

endmodule
