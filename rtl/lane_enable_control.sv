// ------------------------------------------------------------------
// lane_enable_control.sv : lane clock enable and reset sequencing
// ------------------------------------------------------------------

module lane_enable_control (
    input  logic       clk_div4,
    input  logic       rst_div4,
    input  logic [7:0] lane_enable,
    input  logic       config_valid,
    output logic [7:0] lane_clock_enable,
    output logic [7:0] lane_reset,
    output logic [7:0] lane_active
);

    logic [7:0] lane_wanted;
    logic [7:0] clock_enable_q;
    logic [7:0] reset_q;
    logic [7:0] active_q;

    // every lane stays off until the first load
    assign lane_wanted = lane_enable & {8{config_valid}};

    // A lane held in reset with its clock running counts four cycles and
    // then becomes active or stops its clock, as its enable asks at the end
    // of the count.
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic [1:0] hold_count_q;

        always_ff @(posedge clk_div4) begin
            if (rst_div4) begin
                clock_enable_q[lane] <= 1'b0;
                reset_q[lane]        <= 1'b1;
                active_q[lane]       <= 1'b0;
                hold_count_q         <= 2'd0;
            end else if (!clock_enable_q[lane]) begin
                if (lane_wanted[lane]) begin
                    clock_enable_q[lane] <= 1'b1;
                    hold_count_q         <= 2'd3;
                end
            end else if (active_q[lane]) begin
                if (!lane_wanted[lane]) begin
                    active_q[lane] <= 1'b0;
                    reset_q[lane]  <= 1'b1;
                    hold_count_q   <= 2'd3;
                end
            end else if (hold_count_q != 2'd0) begin
                hold_count_q <= hold_count_q - 2'd1;
            end else if (lane_wanted[lane]) begin
                reset_q[lane]  <= 1'b0;
                active_q[lane] <= 1'b1;
            end else begin
                clock_enable_q[lane] <= 1'b0;
            end
        end
    end

    assign lane_clock_enable = clock_enable_q;
    assign lane_reset        = reset_q;
    assign lane_active       = active_q;

endmodule
