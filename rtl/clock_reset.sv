// ------------------------------------------------------------------
// clock_reset.sv : clock divider, roots, lane gates and resets
// ------------------------------------------------------------------

module clock_reset (
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    input  logic       scan_clk,
    input  logic       test_mode,
    input  logic [7:0] lane_clock_enable,
    output logic       clk_core_root,
    output logic       clk_div2_root,
    output logic       clk_div4_root,
    output logic       ring_clk_root,
    output logic [7:0] lane_clk_core,
    output logic [7:0] lane_clk_div2,
    output logic [7:0] lane_clk_div4,
    output logic       rst_core,
    output logic       rst_div2,
    output logic       rst_div4,
    output logic       ring_rst,
    output logic       div4_phase,
    output logic       mac_strobe
);

    logic div2_q;
    logic div4_q;
    logic div2_next;
    logic div4_next;
    logic div2_phase_q;
    logic div4_phase_q;
    logic div2_phase_next;
    logic div4_phase_next;
    logic div4_level_q;
    logic reset_seen_q;
    logic divider_run;
    logic strobe_enable_q;
    logic strobe_clk;
    logic strobe_q;

    // ------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------

    clock_mux u_core_mux (
        .clk_func    (clk_core),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (clk_core_root)
    );

    clock_mux u_div2_mux (
        .clk_func    (div2_q),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (clk_div2_root)
    );

    clock_mux u_div4_mux (
        .clk_func    (div4_q),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (clk_div4_root)
    );

    clock_mux u_ring_mux (
        .clk_func    (ring_clk),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (ring_clk_root)
    );

    // ------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------

    reset_synchronizer u_core_reset_sync (
        .clk       (clk_core_root),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst_core)
    );

    reset_synchronizer u_div2_reset_sync (
        .clk       (clk_div2_root),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst_div2)
    );

    reset_synchronizer u_div4_reset_sync (
        .clk       (clk_div4_root),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst_div4)
    );

    reset_synchronizer u_ring_reset_sync (
        .clk       (ring_clk_root),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // ------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------

    // clk_div4 toggles on the edges where clk_div2 rises, so every edge of
    // clk_div4 falls on a rising edge of clk_div2. The phase registers run
    // the same sequence from their own values, so the divider flops drive
    // the clock roots and nothing else.
    assign div2_next       = ~div2_q;
    assign div4_next       = div4_q ^ ~div2_q;
    assign div2_phase_next = ~div2_phase_q;
    assign div4_phase_next = div4_phase_q ^ ~div2_phase_q;

    always_ff @(posedge clk_core_root) begin
        reset_seen_q <= rst_core;
    end

    assign divider_run = ~rst_core | reset_seen_q;

    // Cleared on the first edge of a reset, then free running. The clear is
    // in the else arm so that a four-state simulation that starts in reset,
    // with reset_seen_q unknown, still clears the divider.
    always_ff @(posedge clk_core_root) begin
        if (!test_mode) begin
            if (divider_run) begin
                div2_q          <= div2_next;
                div4_q          <= div4_next;
                div2_phase_q    <= div2_phase_next;
                div4_phase_q    <= div4_phase_next;
                strobe_enable_q <= ~div4_phase_next;
                if (div2_phase_q) begin
                    div4_level_q <= div4_phase_q;
                end
            end else begin
                div2_q          <= 1'b0;
                div4_q          <= 1'b0;
                div2_phase_q    <= 1'b0;
                div4_phase_q    <= 1'b0;
                div4_level_q    <= 1'b0;
                strobe_enable_q <= 1'b1;
            end
        end
    end

    // The divided domains sample div4_phase at their own edges, so it
    // changes only on the clk_core edges where clk_div2 falls. A register
    // that changed on a shared edge would be read one cycle early by
    // simulators that clock the divided domains after the clk_core flops.
    assign div4_phase = div4_level_q;

    // ------------------------------------------------------------------
    // Phase strobe
    // ------------------------------------------------------------------

    // The strobe changes only at the two edges that end a low half of
    // clk_div4, so its gate is enabled for that half alone.
    clock_gate u_strobe_gate (
        .clk_in      (clk_core_root),
        .enable      (strobe_enable_q),
        .test_enable (test_mode),
        .clk_out     (strobe_clk)
    );

    always_ff @(posedge strobe_clk) begin
        if (rst_core) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= div2_phase_q & ~div4_phase_q;
        end
    end

    assign mac_strobe = strobe_q;

    // ------------------------------------------------------------------
    // Lane clock gates
    // ------------------------------------------------------------------

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        clock_gate u_core_gate (
            .clk_in      (clk_core_root),
            .enable      (lane_clock_enable[lane] | rst_core),
            .test_enable (test_mode),
            .clk_out     (lane_clk_core[lane])
        );

        clock_gate u_div2_gate (
            .clk_in      (clk_div2_root),
            .enable      (lane_clock_enable[lane] | rst_div2),
            .test_enable (test_mode),
            .clk_out     (lane_clk_div2[lane])
        );

        clock_gate u_div4_gate (
            .clk_in      (clk_div4_root),
            .enable      (lane_clock_enable[lane] | rst_div4),
            .test_enable (test_mode),
            .clk_out     (lane_clk_div4[lane])
        );
    end

endmodule
