// ------------------------------------------------------------------
// register_ring.sv : ring node, configuration and status registers
// ------------------------------------------------------------------

module register_ring (
    input  logic         ring_clk,
    input  logic         ring_rst,
    input  logic         clk_div4,
    input  logic         rst_div4,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,
    output logic [7:0]   lane_enable,
    output logic [7:0]   port_start,
    output logic [15:0]  marker_period,
    output logic         config_valid,
    output logic         config_load,
    output logic         counter_clear,
    output logic         realign,
    input  logic [127:0] lane_status,
    input  logic [127:0] port_status,
    input  logic [127:0] bad_header_count,
    input  logic [127:0] bip_error_count,
    input  logic [255:0] decode_error_count,
    input  logic [127:0] align_loss_count
);

    // register map
    localparam logic [7:0]  ADDRESS_ID            = 8'h00;
    localparam logic [7:0]  ADDRESS_LANE_ENABLE   = 8'h01;
    localparam logic [7:0]  ADDRESS_PORT_START    = 8'h02;
    localparam logic [7:0]  ADDRESS_MARKER_PERIOD = 8'h03;
    localparam logic [7:0]  ADDRESS_CONTROL       = 8'h04;
    localparam logic [4:0]  BLOCK_LANE_STATUS     = 5'h02;
    localparam logic [4:0]  BLOCK_PORT_STATUS     = 5'h03;
    localparam logic [4:0]  BLOCK_BAD_HEADER      = 5'h04;
    localparam logic [4:0]  BLOCK_BIP_ERRORS      = 5'h05;
    localparam logic [4:0]  BLOCK_DECODE_LOW      = 5'h06;
    localparam logic [4:0]  BLOCK_DECODE_HIGH     = 5'h07;
    localparam logic [4:0]  BLOCK_ALIGN_LOSSES    = 5'h08;

    localparam logic [15:0] BLOCK_ID              = 16'h5052;
    localparam logic [15:0] MARKER_PERIOD_MIN     = 16'd256;
    localparam logic [7:0]  LANE_ENABLE_RESET     = 8'hFF;
    localparam logic [7:1]  PORT_START_RESET      = 7'h00;
    localparam logic [15:0] MARKER_PERIOD_RESET   = 16'h4000;

    // snapshot layout
    localparam int STATUS_WIDTH = 896;
    localparam int LANE_BASE    = 0;
    localparam int PORT_BASE    = 128;
    localparam int HEADER_BASE  = 256;
    localparam int BIP_BASE     = 384;
    localparam int DECODE_BASE  = 512;
    localparam int ALIGN_BASE   = 768;

    logic [7:0]              read_address;
    logic [15:0]             read_value;
    logic                    write_enable;
    logic [7:0]              write_address;
    logic [15:0]             write_data;
    logic [7:0]              lane_enable_q;
    logic [7:1]              port_start_q;
    logic [15:0]             marker_period_q;
    logic                    load_request;
    logic                    clear_request;
    logic                    realign_request;
    logic [STATUS_WIDTH-1:0] status;
    logic [STATUS_WIDTH-1:0] snapshot;

    // ------------------------------------------------------------------
    // Ring node
    // ------------------------------------------------------------------

    ring_node u_node (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .read_address   (read_address),
        .read_value     (read_value),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data)
    );

    // ------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            lane_enable_q   <= LANE_ENABLE_RESET;
            port_start_q    <= PORT_START_RESET;
            marker_period_q <= MARKER_PERIOD_RESET;
        end else if (write_enable) begin
            case (write_address)
                ADDRESS_LANE_ENABLE: begin
                    lane_enable_q <= write_data[7:0];
                end
                ADDRESS_PORT_START: begin
                    port_start_q <= write_data[7:1];
                end
                ADDRESS_MARKER_PERIOD: begin
                    if (write_data < MARKER_PERIOD_MIN) begin
                        marker_period_q <= MARKER_PERIOD_MIN;
                    end else begin
                        marker_period_q <= write_data;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // every write to a configuration or CONTROL address sends a load
    assign load_request    = write_enable & (write_address >= ADDRESS_LANE_ENABLE) & (write_address <= ADDRESS_CONTROL);
    assign clear_request   = write_enable & (write_address == ADDRESS_CONTROL) & write_data[0];
    assign realign_request = write_enable & (write_address == ADDRESS_CONTROL) & write_data[1];

    config_transfer u_config_transfer (
        .ring_clk           (ring_clk),
        .ring_rst           (ring_rst),
        .clk_div4           (clk_div4),
        .rst_div4           (rst_div4),
        .ring_lane_enable   (lane_enable_q),
        .ring_port_start    (port_start_q),
        .ring_marker_period (marker_period_q),
        .load_request       (load_request),
        .clear_request      (clear_request),
        .realign_request    (realign_request),
        .lane_enable        (lane_enable),
        .port_start         (port_start),
        .marker_period      (marker_period),
        .config_valid       (config_valid),
        .config_load        (config_load),
        .counter_clear      (counter_clear),
        .realign            (realign)
    );

    // ------------------------------------------------------------------
    // Status snapshots
    // ------------------------------------------------------------------

    assign status = {align_loss_count, decode_error_count, bip_error_count, bad_header_count, port_status, lane_status};

    status_transfer #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_transfer (
        .clk_div4   (clk_div4),
        .rst_div4   (rst_div4),
        .status_in  (status),
        .ring_clk   (ring_clk),
        .status_out (snapshot)
    );

    // ------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------

    always_comb begin
        read_value = 16'h0000;
        case (read_address[7:3])
            5'h00: begin
                case (read_address)
                    ADDRESS_ID: begin
                        read_value = BLOCK_ID;
                    end
                    ADDRESS_LANE_ENABLE: begin
                        read_value = {8'h00, lane_enable_q};
                    end
                    ADDRESS_PORT_START: begin
                        read_value = {8'h00, port_start_q, 1'b1};
                    end
                    ADDRESS_MARKER_PERIOD: begin
                        read_value = marker_period_q;
                    end
                    default: begin
                    end
                endcase
            end
            BLOCK_LANE_STATUS: begin
                read_value = snapshot[LANE_BASE + 16 * read_address[2:0] +: 16];
            end
            BLOCK_PORT_STATUS: begin
                read_value = snapshot[PORT_BASE + 16 * read_address[2:0] +: 16];
            end
            BLOCK_BAD_HEADER: begin
                read_value = snapshot[HEADER_BASE + 16 * read_address[2:0] +: 16];
            end
            BLOCK_BIP_ERRORS: begin
                read_value = snapshot[BIP_BASE + 16 * read_address[2:0] +: 16];
            end
            BLOCK_DECODE_LOW, BLOCK_DECODE_HIGH: begin
                read_value = snapshot[DECODE_BASE + 16 * read_address[3:0] +: 16];
            end
            BLOCK_ALIGN_LOSSES: begin
                read_value = snapshot[ALIGN_BASE + 16 * read_address[2:0] +: 16];
            end
            default: begin
            end
        endcase
    end

endmodule
