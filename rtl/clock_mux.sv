// ------------------------------------------------------------------
// clock_mux.sv : functional or scan clock onto one root
// ------------------------------------------------------------------

module clock_mux (
    input  logic clk_func,
    input  logic clk_scan,
    input  logic select_scan,
    output logic clk_out
);

    logic select_func;

    assign select_func = ~select_scan;

    // The kit has no two-input multiplexer cell, so an AND-OR cell with a
    // static select serves. Generated clocks are declared on u_cell/Y.
    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_func),
        .A2 (select_func),
        .B1 (clk_scan),
        .B2 (select_scan),
        .Y  (clk_out)
    );

endmodule
