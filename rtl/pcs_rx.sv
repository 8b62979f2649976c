// ------------------------------------------------------------------
// pcs_rx.sv : eight-lane 64b/66b PCS receive block
// ------------------------------------------------------------------

module pcs_rx (
    input  logic          clk_core,
    input  logic          rst_n,
    input  logic [255:0]  pma_data,
    input  logic [7:0]    pma_valid,
    output logic [1023:0] mac_data,
    output logic [127:0]  mac_control,
    output logic [15:0]   mac_valid,
    output logic          mac_strobe,
    input  logic          ring_clk,
    input  logic          ring_rst_n,
    input  logic [7:0]    ring_in_data,
    input  logic          ring_in_frame,
    output logic [7:0]    ring_out_data,
    output logic          ring_out_frame,
    input  logic          scan_clk,
    input  logic          scan_en,
    input  logic          test_mode,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

    // ==============================================================
    // Clocks and resets
    // ==============================================================

    logic       clk_div4_root;
    logic       ring_clk_root;
    logic [7:0] lane_clk_core;
    logic [7:0] lane_clk_div2;
    logic [7:0] lane_clk_div4;
    logic       rst_core;
    logic       rst_div2;
    logic       rst_div4;
    logic       ring_rst;
    logic       div4_phase;
    logic [7:0] lane_clock_enable;
    logic [7:0] lane_reset;
    logic [7:0] lane_active;

    clock_reset u_clock_reset (
        .clk_core          (clk_core),
        .rst_n             (rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .scan_clk          (scan_clk),
        .test_mode         (test_mode),
        .lane_clock_enable (lane_clock_enable),
        .clk_core_root     (),
        .clk_div2_root     (),
        .clk_div4_root     (clk_div4_root),
        .ring_clk_root     (ring_clk_root),
        .lane_clk_core     (lane_clk_core),
        .lane_clk_div2     (lane_clk_div2),
        .lane_clk_div4     (lane_clk_div4),
        .rst_core          (rst_core),
        .rst_div2          (rst_div2),
        .rst_div4          (rst_div4),
        .ring_rst          (ring_rst),
        .div4_phase        (div4_phase),
        .mac_strobe        (mac_strobe)
    );

    // ==============================================================
    // Configuration and ring
    // ==============================================================

    logic [7:0]   lane_enable;
    logic [7:0]   port_start;
    logic [15:0]  marker_period;
    logic         config_valid;
    logic         counter_clear;
    logic         realign;
    logic [127:0] lane_status;
    logic [127:0] port_status_word;
    logic [127:0] bad_header_count;
    logic [127:0] bip_error_count;
    logic [255:0] decode_error_count;
    logic [127:0] align_loss_count;

    register_ring u_register_ring (
        .ring_clk           (ring_clk_root),
        .ring_rst           (ring_rst),
        .clk_div4           (clk_div4_root),
        .rst_div4           (rst_div4),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .lane_enable        (lane_enable),
        .port_start         (port_start),
        .marker_period      (marker_period),
        .config_valid       (config_valid),
        .config_load        (),
        .counter_clear      (counter_clear),
        .realign            (realign),
        .lane_status        (lane_status),
        .port_status        (port_status_word),
        .bad_header_count   (bad_header_count),
        .bip_error_count    (bip_error_count),
        .decode_error_count (decode_error_count),
        .align_loss_count   (align_loss_count)
    );

    lane_enable_control u_lane_enable_control (
        .clk_div4          (clk_div4_root),
        .rst_div4          (rst_div4),
        .lane_enable       (lane_enable),
        .config_valid      (config_valid),
        .lane_clock_enable (lane_clock_enable),
        .lane_reset        (lane_reset),
        .lane_active       (lane_active)
    );

    // ==============================================================
    // Lane front ends and deskew buffers
    // ==============================================================

    logic [7:0]   even_valid;
    logic [55:0]  even_index;
    logic [15:0]  even_header;
    logic [511:0] even_payload;
    logic [7:0]   even_after_marker;
    logic [7:0]   odd_valid;
    logic [55:0]  odd_index;
    logic [15:0]  odd_header;
    logic [511:0] odd_payload;
    logic [7:0]   odd_after_marker;
    logic [7:0]   block_lock;
    logic [7:0]   marker_lock;
    logic [23:0]  lane_identity;

    logic [7:0]   even_read_enable;
    logic [47:0]  even_read_address;
    logic [7:0]   odd_read_enable;
    logic [47:0]  odd_read_address;
    logic [15:0]  even_read_header;
    logic [511:0] even_read_payload;
    logic [15:0]  odd_read_header;
    logic [511:0] odd_read_payload;

    logic [7:0]   lane_aligned;
    logic [63:0]  lane_skew;
    logic [63:0]  port_status;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        logic lane_rst_core;
        logic lane_rst_div2;
        logic lane_rst_div4;

        assign lane_rst_core = rst_core | lane_reset[lane];
        assign lane_rst_div2 = rst_div2 | lane_reset[lane];
        assign lane_rst_div4 = rst_div4 | lane_reset[lane];

        pcs_lane u_lane (
            .clk_core          (lane_clk_core[lane]),
            .clk_div2          (lane_clk_div2[lane]),
            .clk_div4          (lane_clk_div4[lane]),
            .rst_core          (lane_rst_core),
            .rst_div2          (lane_rst_div2),
            .rst_div4          (lane_rst_div4),
            .div4_phase        (div4_phase),
            .marker_period     (marker_period),
            .counter_clear     (counter_clear),
            .pma_data          (pma_data[32 * lane +: 32]),
            .pma_valid         (pma_valid[lane]),
            .even_valid        (even_valid[lane]),
            .even_index        (even_index[7 * lane +: 7]),
            .even_header       (even_header[2 * lane +: 2]),
            .even_payload      (even_payload[64 * lane +: 64]),
            .even_after_marker (even_after_marker[lane]),
            .odd_valid         (odd_valid[lane]),
            .odd_index         (odd_index[7 * lane +: 7]),
            .odd_header        (odd_header[2 * lane +: 2]),
            .odd_payload       (odd_payload[64 * lane +: 64]),
            .odd_after_marker  (odd_after_marker[lane]),
            .block_lock        (block_lock[lane]),
            .marker_lock       (marker_lock[lane]),
            .lane_identity     (lane_identity[3 * lane +: 3]),
            .bad_header_count  (bad_header_count[16 * lane +: 16]),
            .bip_error_count   (bip_error_count[16 * lane +: 16])
        );

        deskew_buffer u_deskew_buffer (
            .clk_div4          (lane_clk_div4[lane]),
            .even_valid        (even_valid[lane]),
            .even_index        (even_index[7 * lane +: 7]),
            .even_header       (even_header[2 * lane +: 2]),
            .even_payload      (even_payload[64 * lane +: 64]),
            .odd_valid         (odd_valid[lane]),
            .odd_index         (odd_index[7 * lane +: 7]),
            .odd_header        (odd_header[2 * lane +: 2]),
            .odd_payload       (odd_payload[64 * lane +: 64]),
            .even_read_enable  (even_read_enable[lane]),
            .even_read_address (even_read_address[6 * lane +: 6]),
            .odd_read_enable   (odd_read_enable[lane]),
            .odd_read_address  (odd_read_address[6 * lane +: 6]),
            .even_read_header  (even_read_header[2 * lane +: 2]),
            .even_read_payload (even_read_payload[64 * lane +: 64]),
            .odd_read_header   (odd_read_header[2 * lane +: 2]),
            .odd_read_payload  (odd_read_payload[64 * lane +: 64])
        );

        // LANE_STATUS and PORT_STATUS words
        assign lane_status[16 * lane +: 16]      = {lane_skew[8 * lane +: 8], 1'b0, lane_active[lane], lane_aligned[lane], lane_identity[3 * lane +: 3], marker_lock[lane], block_lock[lane]};
        assign port_status_word[16 * lane +: 16] = {8'h00, port_status[8 * lane +: 8]};
    end

    // ==============================================================
    // Port alignment and read scheduling
    // ==============================================================

    logic [7:0]   lane_swap;
    logic [255:0] slot_select;
    logic [15:0]  slot_valid;
    logic [7:0]   first_slot;
    logic [127:0] history_select;
    logic [15:0]  slot_enable;

    deskew_control u_deskew_control (
        .clk_div4          (clk_div4_root),
        .rst_div4          (rst_div4),
        .even_valid        (even_valid),
        .even_index        (even_index),
        .even_after_marker (even_after_marker),
        .odd_valid         (odd_valid),
        .odd_index         (odd_index),
        .odd_after_marker  (odd_after_marker),
        .block_lock        (block_lock),
        .marker_lock       (marker_lock),
        .lane_identity     (lane_identity),
        .lane_active       (lane_active),
        .port_start        (port_start),
        .marker_period     (marker_period),
        .config_valid      (config_valid),
        .realign           (realign),
        .counter_clear     (counter_clear),
        .even_read_enable  (even_read_enable),
        .even_read_address (even_read_address),
        .odd_read_enable   (odd_read_enable),
        .odd_read_address  (odd_read_address),
        .lane_swap         (lane_swap),
        .slot_select       (slot_select),
        .slot_valid        (slot_valid),
        .first_slot        (first_slot),
        .history_select    (history_select),
        .slot_enable       (slot_enable),
        .lane_aligned      (lane_aligned),
        .lane_skew         (lane_skew),
        .port_status       (port_status),
        .align_loss_count  (align_loss_count)
    );

    // ==============================================================
    // Crossbar, descramblers and decoders
    // ==============================================================

    logic [15:0]   crossbar_valid;
    logic [31:0]   crossbar_header;
    logic [1023:0] crossbar_payload;
    logic [7:0]    crossbar_first_slot;
    logic [127:0]  crossbar_history_select;
    logic [927:0]  slot_history;

    lane_crossbar u_lane_crossbar (
        .clk_div4                (clk_div4_root),
        .even_read_header        (even_read_header),
        .even_read_payload       (even_read_payload),
        .odd_read_header         (odd_read_header),
        .odd_read_payload        (odd_read_payload),
        .lane_swap               (lane_swap),
        .slot_select             (slot_select),
        .slot_valid              (slot_valid),
        .first_slot              (first_slot),
        .history_select          (history_select),
        .slot_enable             (slot_enable),
        .crossbar_valid          (crossbar_valid),
        .crossbar_header         (crossbar_header),
        .crossbar_payload        (crossbar_payload),
        .crossbar_first_slot     (crossbar_first_slot),
        .crossbar_history_select (crossbar_history_select)
    );

    descrambler_history u_descrambler_history (
        .clk_div4                (clk_div4_root),
        .crossbar_payload        (crossbar_payload),
        .crossbar_first_slot     (crossbar_first_slot),
        .crossbar_history_select (crossbar_history_select),
        .slot_history            (slot_history)
    );

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic        descrambled_valid;
        logic [1:0]  descrambled_header;
        logic [63:0] descrambled_payload;

        descrambler u_descrambler (
            .clk_div4    (clk_div4_root),
            .slot_enable (slot_enable[slot]),
            .valid_in    (crossbar_valid[slot]),
            .header_in   (crossbar_header[2 * slot +: 2]),
            .payload_in  (crossbar_payload[64 * slot +: 64]),
            .history     (slot_history[58 * slot +: 58]),
            .valid_out   (descrambled_valid),
            .header_out  (descrambled_header),
            .payload_out (descrambled_payload)
        );

        block_decoder u_block_decoder (
            .clk_div4           (clk_div4_root),
            .rst_div4           (rst_div4),
            .slot_enable        (slot_enable[slot]),
            .counter_clear      (counter_clear),
            .valid_in           (descrambled_valid),
            .header_in          (descrambled_header),
            .payload_in         (descrambled_payload),
            .mac_valid          (mac_valid[slot]),
            .mac_data           (mac_data[64 * slot +: 64]),
            .mac_control        (mac_control[8 * slot +: 8]),
            .decode_error_count (decode_error_count[16 * slot +: 16])
        );
    end

    // ==============================================================
    // Scan
    // ==============================================================

    // Chains are stitched in the layout flow; the outputs stay low until then
    assign scan_out = 16'h0000;

endmodule
