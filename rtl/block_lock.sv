// ------------------------------------------------------------------
// block_lock.sv : sync header lock and bad header counter
// ------------------------------------------------------------------

module block_lock (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        counter_clear,
    input  logic [1:0]  block_header,
    input  logic        block_valid,
    input  logic        block_epoch,
    output logic        slip,
    output logic        locked,
    output logic [15:0] bad_header_count
);

    logic       epoch;
    logic [5:0] header_count;
    logic [3:0] invalid_count;
    logic       header_test;
    logic       header_invalid;
    logic       bad_header;

    // Blocks cut before the last slip took effect are not tested
    assign header_test = block_valid & (block_epoch == epoch);
    assign header_invalid = block_header[0] == block_header[1];

    // Lock state machine (IEEE 802.3 section 49.2.13)
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            slip <= 1'b0;
            epoch <= 1'b0;
            locked <= 1'b0;
            header_count <= 6'd0;
            invalid_count <= 4'd0;
        end else begin
            slip <= 1'b0;
            if (header_test) begin
                if (header_invalid & (~locked | (invalid_count == 4'd15))) begin
                    slip <= 1'b1;
                    epoch <= ~epoch;
                    locked <= 1'b0;
                    header_count <= 6'd0;
                    invalid_count <= 4'd0;
                end else if (header_count == 6'd63) begin
                    if (~header_invalid & (invalid_count == 4'd0)) begin
                        locked <= 1'b1;
                    end
                    header_count <= 6'd0;
                    invalid_count <= 4'd0;
                end else begin
                    header_count <= header_count + 6'd1;
                    invalid_count <= invalid_count + {3'd0, header_invalid};
                end
            end
        end
    end

    // Bad header counter
    assign bad_header = header_test & header_invalid & locked;

    always_ff @(posedge clk_core) begin
        if (rst_core | counter_clear) begin
            bad_header_count <= 16'd0;
        end else if (bad_header & (bad_header_count != 16'hffff)) begin
            bad_header_count <= bad_header_count + 16'd1;
        end
    end

endmodule
