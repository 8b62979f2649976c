// ------------------------------------------------------------------
// synchronizer.sv : two-flop synchronizer for one bit
// ------------------------------------------------------------------

module synchronizer (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic stage1_q;
    logic stage2_q;

    // No reset: both stages flush within two edges because every clock runs
    // during reset, and a reset here would gate the first stage.
    always_ff @(posedge clk) begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
    end

    assign data_out = stage2_q;

endmodule
