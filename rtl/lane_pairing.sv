// ------------------------------------------------------------------
// lane_pairing.sv : block numbering and even and odd slots
// ------------------------------------------------------------------

module lane_pairing (
    input  logic        clk_div2,
    input  logic        clk_div4,
    input  logic        rst_div2,
    input  logic        rst_div4,
    input  logic        div4_phase,
    input  logic        in_valid,
    input  logic [1:0]  in_header,
    input  logic [63:0] in_payload,
    input  logic        in_after_marker,
    output logic        even_valid,
    output logic [6:0]  even_index,
    output logic [1:0]  even_header,
    output logic [63:0] even_payload,
    output logic        even_after_marker,
    output logic        odd_valid,
    output logic [6:0]  odd_index,
    output logic [1:0]  odd_header,
    output logic [63:0] odd_payload,
    output logic        odd_after_marker
);

    logic        second_half;
    logic [6:0]  block_number;
    logic        even_write;
    logic        odd_write;
    logic        even_ready;
    logic        odd_ready;
    logic [5:0]  even_hold_index;
    logic [1:0]  even_hold_header;
    logic [63:0] even_hold_payload;
    logic        even_hold_after_marker;
    logic [5:0]  odd_hold_index;
    logic [1:0]  odd_hold_header;
    logic [63:0] odd_hold_payload;
    logic        odd_hold_after_marker;

    // Half of the clk_div4 cycle
    // div4_phase taken at a clk_div2 edge is 0 exactly when clk_div4 rises
    // at that edge, so second_half is 1 in the cycle that ends at clk_div4.
    always_ff @(posedge clk_div2) begin
        second_half <= div4_phase;
    end

    // Block numbering
    assign even_write = in_valid & ~block_number[0];
    assign odd_write = in_valid & block_number[0];

    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            block_number <= 7'd0;
        end else if (in_valid) begin
            block_number <= block_number + 7'd1;
        end
    end

    // Slot hold registers
    // A block written in the first half is kept through the second half,
    // and every slot empties at the clk_div4 edge that takes it.
    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            even_ready <= 1'b0;
            odd_ready <= 1'b0;
        end else begin
            even_ready <= even_write | (even_ready & ~second_half);
            odd_ready <= odd_write | (odd_ready & ~second_half);
        end
    end

    always_ff @(posedge clk_div2) begin
        if (even_write) begin
            even_hold_index <= block_number[6:1];
            even_hold_header <= in_header;
            even_hold_payload <= in_payload;
            even_hold_after_marker <= in_after_marker;
        end
    end

    always_ff @(posedge clk_div2) begin
        if (odd_write) begin
            odd_hold_index <= block_number[6:1];
            odd_hold_header <= in_header;
            odd_hold_payload <= in_payload;
            odd_hold_after_marker <= in_after_marker;
        end
    end

    // Slot registers in clk_div4
    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            even_valid <= 1'b0;
            odd_valid <= 1'b0;
        end else begin
            even_valid <= even_ready;
            odd_valid <= odd_ready;
        end
    end

    always_ff @(posedge clk_div4) begin
        even_index <= {even_hold_index, 1'b0};
        even_header <= even_hold_header;
        even_payload <= even_hold_payload;
        even_after_marker <= even_hold_after_marker;
        odd_index <= {odd_hold_index, 1'b1};
        odd_header <= odd_hold_header;
        odd_payload <= odd_hold_payload;
        odd_after_marker <= odd_hold_after_marker;
    end

endmodule
