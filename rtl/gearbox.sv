// ------------------------------------------------------------------
// gearbox.sv : 32-bit words to 66-bit blocks with slip
// ------------------------------------------------------------------

module gearbox (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic [31:0] word,
    input  logic        word_valid,
    input  logic        slip,
    output logic [65:0] block,
    output logic        block_valid,
    output logic        block_epoch
);

    logic [64:0] history;
    logic [96:0] window;
    logic [6:0]  start;
    logic [6:0]  start_step;
    logic        epoch;
    logic        emit;
    logic [72:0] coarse;
    logic [2:0]  fine_shift;
    logic        coarse_valid;
    logic        coarse_epoch;

    // Window and block start
    // start is the window bit at which the next block begins once the next
    // valid word is in the window. A block is complete when it ends inside
    // the window (start at most 31), so two blocks are always at least two
    // valid words apart.
    assign window = {word, history};
    assign emit = word_valid & (start[6:5] == 2'b00);

    always_comb begin
        start_step = start;
        if (emit) begin
            start_step = start + 7'd34;
        end else if (word_valid) begin
            start_step = start - 7'd32;
        end
    end

    // Start pointer and slip epoch
    // A slip delays the next block by one bit. The epoch toggles with every
    // slip, so blocks cut before the slip took effect can be told apart.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            start <= 7'd65;
            epoch <= 1'b0;
        end else begin
            start <= start_step + {6'd0, slip};
            epoch <= epoch ^ slip;
        end
    end

    // Word history
    always_ff @(posedge clk_core) begin
        if (word_valid) begin
            history <= window[96:32];
        end
    end

    // Coarse shift by multiples of eight
    always_ff @(posedge clk_core) begin
        coarse <= window[{2'b00, start[4:3], 3'b000} +: 73];
        fine_shift <= start[2:0];
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            coarse_valid <= 1'b0;
        end else begin
            coarse_valid <= emit;
        end
    end

    always_ff @(posedge clk_core) begin
        coarse_epoch <= epoch;
    end

    // Fine shift
    always_ff @(posedge clk_core) begin
        block <= coarse[{4'd0, fine_shift} +: 66];
        block_epoch <= coarse_epoch;
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= coarse_valid;
        end
    end

endmodule
