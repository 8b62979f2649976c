// ------------------------------------------------------------------
// marker_lock.sv : alignment marker lock, identity and removal
// ------------------------------------------------------------------

module marker_lock (
    input  logic        clk_div2,
    input  logic        rst_div2,
    input  logic [15:0] marker_period,
    input  logic [65:0] block,
    input  logic        block_valid,
    input  logic        block_lock,
    output logic [65:0] compare_block,
    output logic        compare_valid,
    output logic        payload_valid,
    output logic [1:0]  payload_header,
    output logic [63:0] payload,
    output logic        payload_after_marker,
    output logic        marker_slot,
    output logic        marker_good,
    output logic        locked,
    output logic [2:0]  lane_identity
);

    // M0 M1 M2 of PCS lanes 0 to 7 (IEEE 802.3 Table 82-2)
    function automatic logic [23:0] marker_code(input integer identity);
        case (identity)
            0:       marker_code = 24'hc16821;
            1:       marker_code = 24'h9d718e;
            2:       marker_code = 24'h594be8;
            3:       marker_code = 24'h4d957b;
            4:       marker_code = 24'hf50709;
            5:       marker_code = 24'hdd14c2;
            6:       marker_code = 24'h9a4a26;
            default: marker_code = 24'h7b4566;
        endcase
    endfunction

    logic [7:0]  row_match;
    logic        marker_form;
    logic        marker_found;
    logic [2:0]  marker_identity;
    logic        candidate;
    logic [15:0] position;
    logic [1:0]  miss_count;
    logic        after_pending;
    logic        at_slot;
    logic        same_marker;
    logic        slot_taken;

    // Marker compare
    // Byte n of the payload is block bits 8n+9 to 8n+2.
    for (genvar row = 0; row < 8; row++) begin : match
        logic [23:0] code;
        assign code = marker_code(row);
        assign row_match[row] = block[25:2] == {code[7:0], code[15:8], code[23:16]};
    end

    assign marker_form = (block[1:0] == 2'b01) & (block[57:34] == ~block[25:2]);

    always_ff @(posedge clk_div2) begin
        compare_block <= block;
        marker_found <= marker_form & (|row_match);
        marker_identity[0] <= row_match[1] | row_match[3] | row_match[5] | row_match[7];
        marker_identity[1] <= row_match[2] | row_match[3] | row_match[6] | row_match[7];
        marker_identity[2] <= row_match[4] | row_match[5] | row_match[6] | row_match[7];
    end

    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= block_valid;
        end
    end

    // Lock state
    // The block at every expected marker position is taken out of the
    // stream, whatever it holds.
    assign at_slot = position >= marker_period;
    assign same_marker = marker_found & (marker_identity == lane_identity);

    always_ff @(posedge clk_div2) begin
        if (rst_div2 | ~block_lock) begin
            candidate <= 1'b0;
            locked <= 1'b0;
            lane_identity <= 3'd0;
            position <= 16'd0;
            miss_count <= 2'd0;
            after_pending <= 1'b0;
        end else if (compare_valid) begin
            if (locked) begin
                if (at_slot) begin
                    position <= 16'd1;
                    if (same_marker) begin
                        miss_count <= 2'd0;
                        after_pending <= 1'b1;
                    end else if (miss_count == 2'd3) begin
                        locked <= 1'b0;
                    end else begin
                        miss_count <= miss_count + 2'd1;
                    end
                end else begin
                    position <= position + 16'd1;
                    after_pending <= 1'b0;
                end
            end else if (candidate) begin
                if (at_slot) begin
                    candidate <= 1'b0;
                    position <= 16'd1;
                    if (same_marker) begin
                        locked <= 1'b1;
                        miss_count <= 2'd0;
                        after_pending <= 1'b1;
                    end
                end else begin
                    position <= position + 16'd1;
                end
            end else if (marker_found) begin
                candidate <= 1'b1;
                lane_identity <= marker_identity;
                position <= 16'd1;
            end
        end
    end

    // Payload out
    always_ff @(posedge clk_div2) begin
        payload_header <= compare_block[1:0];
        payload <= compare_block[65:2];
        payload_after_marker <= after_pending;
    end

    // Marker strobes for the BIP check
    // Every expected marker position restarts the parity, and only a marker
    // of the locked identity that arrives in lock is checked.
    assign slot_taken = (locked | candidate) ? at_slot : marker_found;

    always_ff @(posedge clk_div2) begin
        if (rst_div2 | ~block_lock) begin
            payload_valid <= 1'b0;
            marker_slot <= 1'b0;
            marker_good <= 1'b0;
        end else begin
            payload_valid <= compare_valid & locked & ~at_slot;
            marker_slot <= compare_valid & slot_taken;
            marker_good <= compare_valid & locked & at_slot & same_marker;
        end
    end

endmodule
