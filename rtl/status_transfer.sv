// ------------------------------------------------------------------
// status_transfer.sv : clk_div4 status snapshots into ring_clk
// ------------------------------------------------------------------

module status_transfer #(
    parameter int WIDTH = 896
) (
    input  logic             clk_div4,
    input  logic             rst_div4,
    input  logic [WIDTH-1:0] status_in,
    input  logic             ring_clk,
    output logic [WIDTH-1:0] status_out
);

    logic             request_q;
    logic             acknowledge_sync;
    logic             capture;
    logic [WIDTH-1:0] hold_q;
    logic             request_sync;
    logic             acknowledge_q;
    logic             accept;
    logic [WIDTH-1:0] snapshot_q;

    // ------------------------------------------------------------------
    // clk_div4 side
    // ------------------------------------------------------------------

    synchronizer u_acknowledge_sync (
        .clk      (clk_div4),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_sync)
    );

    // a new snapshot once the last handshake is idle
    assign capture = ~rst_div4 & ~request_q & ~acknowledge_sync;

    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            request_q <= 1'b0;
        end else if (capture) begin
            request_q <= 1'b1;
        end else if (acknowledge_sync) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_div4) begin
        if (capture) begin
            hold_q <= status_in;
        end
    end

    // ------------------------------------------------------------------
    // ring_clk side
    // ------------------------------------------------------------------

    synchronizer u_request_sync (
        .clk      (ring_clk),
        .data_in  (request_q),
        .data_out (request_sync)
    );

    // The acknowledge follows the request with no reset of its own, so
    // snapshots keep arriving while the ring node is held in reset.
    assign accept = request_sync & ~acknowledge_q;

    always_ff @(posedge ring_clk) begin
        acknowledge_q <= request_sync;
        if (accept) begin
            snapshot_q <= hold_q;
        end
    end

    assign status_out = snapshot_q;

endmodule
