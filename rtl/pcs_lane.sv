// ------------------------------------------------------------------
// pcs_lane.sv : one lane from PMA word to clk_div4 slots
// ------------------------------------------------------------------

module pcs_lane (
    input  logic        clk_core,
    input  logic        clk_div2,
    input  logic        clk_div4,
    input  logic        rst_core,
    input  logic        rst_div2,
    input  logic        rst_div4,
    input  logic        div4_phase,
    input  logic [15:0] marker_period,
    input  logic        counter_clear,
    input  logic [31:0] pma_data,
    input  logic        pma_valid,
    output logic        even_valid,
    output logic [6:0]  even_index,
    output logic [1:0]  even_header,
    output logic [63:0] even_payload,
    output logic        even_after_marker,
    output logic        odd_valid,
    output logic [6:0]  odd_index,
    output logic [1:0]  odd_header,
    output logic [63:0] odd_payload,
    output logic        odd_after_marker,
    output logic        block_lock,
    output logic        marker_lock,
    output logic [2:0]  lane_identity,
    output logic [15:0] bad_header_count,
    output logic [15:0] bip_error_count
);

    logic [31:0] word;
    logic        word_valid;
    logic [65:0] block;
    logic        block_valid;
    logic        block_epoch;
    logic        slip;
    logic        core_block_lock;
    logic [15:0] core_bad_header_count;
    logic [65:0] div2_block;
    logic        div2_block_valid;
    logic        div2_block_lock;
    logic [65:0] compare_block;
    logic        compare_valid;
    logic        payload_valid;
    logic [1:0]  payload_header;
    logic [63:0] payload;
    logic        payload_after_marker;
    logic        marker_slot;
    logic        marker_good;
    logic        div2_marker_lock;
    logic [2:0]  div2_lane_identity;
    logic [15:0] div2_bip_error_count;

    // PMA input register
    always_ff @(posedge clk_core) begin
        word <= pma_data;
    end

    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= pma_valid;
        end
    end

    // Front end in clk_core
    gearbox gearbox (
        .clk_core    (clk_core),
        .rst_core    (rst_core),
        .word        (word),
        .word_valid  (word_valid),
        .slip        (slip),
        .block       (block),
        .block_valid (block_valid),
        .block_epoch (block_epoch)
    );

    block_lock block_lock_fsm (
        .clk_core         (clk_core),
        .rst_core         (rst_core),
        .counter_clear    (counter_clear),
        .block_header     (block[1:0]),
        .block_valid      (block_valid),
        .block_epoch      (block_epoch),
        .slip             (slip),
        .locked           (core_block_lock),
        .bad_header_count (core_bad_header_count)
    );

    core_div2_handoff handoff (
        .clk_core         (clk_core),
        .clk_div2         (clk_div2),
        .rst_core         (rst_core),
        .rst_div2         (rst_div2),
        .block            (block),
        .block_valid      (block_valid),
        .block_lock       (core_block_lock),
        .div2_block       (div2_block),
        .div2_block_valid (div2_block_valid),
        .div2_block_lock  (div2_block_lock)
    );

    // Alignment in clk_div2
    marker_lock marker_lock_fsm (
        .clk_div2             (clk_div2),
        .rst_div2             (rst_div2),
        .marker_period        (marker_period),
        .block                (div2_block),
        .block_valid          (div2_block_valid),
        .block_lock           (div2_block_lock),
        .compare_block        (compare_block),
        .compare_valid        (compare_valid),
        .payload_valid        (payload_valid),
        .payload_header       (payload_header),
        .payload              (payload),
        .payload_after_marker (payload_after_marker),
        .marker_slot          (marker_slot),
        .marker_good          (marker_good),
        .locked               (div2_marker_lock),
        .lane_identity        (div2_lane_identity)
    );

    bip_check bip (
        .clk_div2        (clk_div2),
        .rst_div2        (rst_div2),
        .counter_clear   (counter_clear),
        .block           (compare_block),
        .block_valid     (compare_valid),
        .marker_slot     (marker_slot),
        .marker_good     (marker_good),
        .marker_bip      (payload[31:24]),
        .bip_error_count (div2_bip_error_count)
    );

    // Even and odd slots into clk_div4
    lane_pairing pairing (
        .clk_div2          (clk_div2),
        .clk_div4          (clk_div4),
        .rst_div2          (rst_div2),
        .rst_div4          (rst_div4),
        .div4_phase        (div4_phase),
        .in_valid          (payload_valid),
        .in_header         (payload_header),
        .in_payload        (payload),
        .in_after_marker   (payload_after_marker),
        .even_valid        (even_valid),
        .even_index        (even_index),
        .even_header       (even_header),
        .even_payload      (even_payload),
        .even_after_marker (even_after_marker),
        .odd_valid         (odd_valid),
        .odd_index         (odd_index),
        .odd_header        (odd_header),
        .odd_payload       (odd_payload),
        .odd_after_marker  (odd_after_marker)
    );

    // Status copies in clk_div4
    always_ff @(posedge clk_div4) begin
        if (rst_div4) begin
            block_lock <= 1'b0;
            marker_lock <= 1'b0;
            lane_identity <= 3'd0;
            bad_header_count <= 16'd0;
            bip_error_count <= 16'd0;
        end else begin
            block_lock <= core_block_lock;
            marker_lock <= div2_marker_lock;
            lane_identity <= div2_lane_identity;
            bad_header_count <= core_bad_header_count;
            bip_error_count <= div2_bip_error_count;
        end
    end

endmodule
