// ------------------------------------------------------------------
// core_div2_handoff.sv : held block register from clk_core to clk_div2
// ------------------------------------------------------------------

module core_div2_handoff (
    input  logic        clk_core,
    input  logic        clk_div2,
    input  logic        rst_core,
    input  logic        rst_div2,
    input  logic [65:0] block,
    input  logic        block_valid,
    input  logic        block_lock,
    output logic [65:0] div2_block,
    output logic        div2_block_valid,
    output logic        div2_block_lock
);

    logic [65:0] held_block;
    logic        held_valid;
    logic        held_first;
    logic        write;

    // Held block in clk_core
    // The gearbox completes at most one block in two cycles, so each block
    // stays for exactly two clk_core cycles and one clk_div2 edge takes it.
    assign write = block_valid & block_lock;

    always_ff @(posedge clk_core) begin
        if (write) begin
            held_block <= block;
        end
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            held_first <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            held_first <= write;
            held_valid <= write | held_first;
        end
    end

    // Capture in clk_div2
    always_ff @(posedge clk_div2) begin
        div2_block <= held_block;
    end

    always_ff @(posedge clk_div2) begin
        if (rst_div2) begin
            div2_block_valid <= 1'b0;
            div2_block_lock <= 1'b0;
        end else begin
            div2_block_valid <= held_valid;
            div2_block_lock <= block_lock;
        end
    end

endmodule
