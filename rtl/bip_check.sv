// ------------------------------------------------------------------
// bip_check.sv : BIP-8 check and BIP error counter
// ------------------------------------------------------------------

module bip_check (
    input  logic        clk_div2,
    input  logic        rst_div2,
    input  logic        counter_clear,
    input  logic [65:0] block,
    input  logic        block_valid,
    input  logic        marker_slot,
    input  logic        marker_good,
    // BIP-8 field of the block before, as the marker lock registers it
    // in its payload; the check keeps no copy of its own
    input  logic [7:0]  marker_bip,
    output logic [15:0] bip_error_count
);

    logic [7:0] parity;
    logic [7:0] block_parity;
    logic       parity_valid;
    logic [7:0] accumulated;
    logic       bip_error;

    // Column parity of one block (IEEE 802.3 section 82.2.8, Table 82-4)
    // Sync header bit 0 joins column 3 and bit 1 joins column 4.
    assign parity = block[9:2]
                  ^ block[17:10]
                  ^ block[25:18]
                  ^ block[33:26]
                  ^ block[41:34]
                  ^ block[49:42]
                  ^ block[57:50]
                  ^ block[65:58]
                  ^ {3'd0, block[1], block[0], 3'd0};

    always_ff @(posedge clk_div2) begin
        block_parity <= parity;
    end

    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            parity_valid <= 1'b0;
        end else begin
            parity_valid <= block_valid;
        end
    end

    // Accumulate from one marker, included, to the next
    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            accumulated <= 8'd0;
            bip_error <= 1'b0;
        end else begin
            bip_error <= marker_good & (accumulated != marker_bip);
            if (marker_slot) begin
                accumulated <= block_parity;
            end else if (parity_valid) begin
                accumulated <= accumulated ^ block_parity;
            end
        end
    end

    // BIP error counter
    always_ff @(posedge clk_div2) begin
        if (rst_div2 | counter_clear) begin
            bip_error_count <= 16'd0;
        end else if (bip_error & (bip_error_count != 16'hffff)) begin
            bip_error_count <= bip_error_count + 16'd1;
        end
    end

endmodule
