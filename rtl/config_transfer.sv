// ------------------------------------------------------------------
// config_transfer.sv : ring configuration loads into clk_div4
// ------------------------------------------------------------------

module config_transfer (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        clk_div4,
    input  logic        rst_div4,
    input  logic [7:0]  ring_lane_enable,
    input  logic [7:1]  ring_port_start,
    input  logic [15:0] ring_marker_period,
    input  logic        load_request,
    input  logic        clear_request,
    input  logic        realign_request,
    output logic [7:0]  lane_enable,
    output logic [7:0]  port_start,
    output logic [15:0] marker_period,
    output logic        config_valid,
    output logic        config_load,
    output logic        counter_clear,
    output logic        realign
);

    localparam logic [7:0]  LANE_ENABLE_RESET   = 8'hFF;
    localparam logic [7:1]  PORT_START_RESET    = 7'h00;
    localparam logic [15:0] MARKER_PERIOD_RESET = 16'h4000;

    // ring side
    logic        request_q;
    logic        load_pending_q;
    logic        clear_pending_q;
    logic        realign_pending_q;
    logic [7:0]  hold_lane_enable_q;
    logic [7:1]  hold_port_start_q;
    logic [15:0] hold_marker_period_q;
    logic        hold_clear_q;
    logic        hold_realign_q;
    logic        acknowledge_sync;
    logic        ready_sync;
    logic        ready_seen_q;
    logic        ready_rise;
    logic        capture;

    // clk_div4 side
    logic        request_sync;
    logic        acknowledge_q;
    logic        ready_q;
    logic        accept;
    logic [7:0]  lane_enable_q;
    logic [7:1]  port_start_q;
    logic [15:0] marker_period_q;
    logic        config_valid_q;
    logic        config_load_q;
    logic        counter_clear_q;
    logic        realign_q;

    // ------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------

    synchronizer u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_sync)
    );

    synchronizer u_ready_sync (
        .clk      (ring_clk),
        .data_in  (ready_q),
        .data_out (ready_sync)
    );

    // clk_div4 side has left reset
    always_ff @(posedge ring_clk) begin
        ready_seen_q <= ready_sync;
    end

    assign ready_rise = ready_sync & ~ready_seen_q;

    // A new load starts only when the previous handshake has fully
    // returned to idle. Writes in the meantime are merged into it.
    assign capture = ~request_q & ~acknowledge_sync & load_pending_q;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            request_q         <= 1'b0;
            load_pending_q    <= 1'b1;
            clear_pending_q   <= 1'b0;
            realign_pending_q <= 1'b0;
        end else if (capture) begin
            request_q         <= 1'b1;
            load_pending_q    <= load_request | ready_rise;
            clear_pending_q   <= clear_request;
            realign_pending_q <= realign_request;
        end else begin
            if (acknowledge_sync) begin
                request_q <= 1'b0;
            end
            load_pending_q    <= load_pending_q | load_request | ready_rise;
            clear_pending_q   <= clear_pending_q | clear_request;
            realign_pending_q <= realign_pending_q | realign_request;
        end
    end

    // held from capture until the next capture
    always_ff @(posedge ring_clk) begin
        if (!ring_rst && capture) begin
            hold_lane_enable_q   <= ring_lane_enable;
            hold_port_start_q    <= ring_port_start;
            hold_marker_period_q <= ring_marker_period;
            hold_clear_q         <= clear_pending_q;
            hold_realign_q       <= realign_pending_q;
        end
    end

    // ------------------------------------------------------------------
    // clk_div4 side
    // ------------------------------------------------------------------

    synchronizer u_request_sync (
        .clk      (clk_div4),
        .data_in  (request_q),
        .data_out (request_sync)
    );

    assign accept = request_sync & ~acknowledge_q;

    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            acknowledge_q   <= 1'b0;
            ready_q         <= 1'b0;
            lane_enable_q   <= LANE_ENABLE_RESET;
            port_start_q    <= PORT_START_RESET;
            marker_period_q <= MARKER_PERIOD_RESET;
            config_valid_q  <= 1'b0;
            config_load_q   <= 1'b0;
            counter_clear_q <= 1'b0;
            realign_q       <= 1'b0;
        end else begin
            acknowledge_q   <= request_sync;
            ready_q         <= 1'b1;
            config_load_q   <= accept;
            counter_clear_q <= accept & hold_clear_q;
            realign_q       <= accept & hold_realign_q;
            if (accept) begin
                lane_enable_q   <= hold_lane_enable_q;
                port_start_q    <= hold_port_start_q;
                marker_period_q <= hold_marker_period_q;
                config_valid_q  <= 1'b1;
            end
        end
    end

    assign lane_enable   = lane_enable_q;
    assign port_start    = {port_start_q, 1'b1};
    assign marker_period = marker_period_q;
    assign config_valid  = config_valid_q;
    assign config_load   = config_load_q;
    assign counter_clear = counter_clear_q;
    assign realign       = realign_q;

endmodule
