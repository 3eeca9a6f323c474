// Core reset synchronizer of one port column

// Synthesis merges equal synchronizers, and one core reset cannot reach the
// far columns of the die within a core_clk cycle. Keeping this level of
// hierarchy keeps one synchronizer in each column.
(* keep_hierarchy *)
module column_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic reset
);

    reset_sync u_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .scan_mode (scan_mode),
        .reset     (reset)
    );

endmodule
