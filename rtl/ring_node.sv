// ------------------------------------------------------------------
// ring_node.sv : register ring frame forwarding and commands
// ------------------------------------------------------------------

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    output logic [7:0]  read_address,
    input  logic [15:0] read_value,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic [15:0] write_data
);

    localparam logic [2:0] LAST_POSITION = 3'd5;

    logic [7:0]  in_data_q;
    logic        in_frame_q;
    logic        frame_start;
    logic [7:0]  stage1_data_q;
    logic        stage1_frame_q;
    logic        stage1_pass_q;
    logic [2:0]  stage1_position_q;
    logic [7:0]  stage2_data_q;
    logic        stage2_pass_q;
    logic [7:0]  out_data_q;
    logic        out_frame_q;
    logic        hop_zero_q;
    logic        target_q;
    logic        write_q;
    logic [7:0]  address_q;
    logic [7:0]  data_low_q;
    logic [15:0] read_data_q;
    logic        target;
    logic        read_target;
    logic [7:0]  stage2_data_next;

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        in_data_q  <= ring_in_data;
        in_frame_q <= ring_in_frame;
    end

    // ------------------------------------------------------------------
    // Stage 1: byte position and acceptance
    // ------------------------------------------------------------------

    assign frame_start = in_frame_q & ~stage1_frame_q;

    always_ff @(posedge ring_clk) begin
        stage1_data_q  <= in_data_q;
        stage1_frame_q <= in_frame_q;

        if (frame_start) begin
            stage1_position_q <= 3'd0;
        end else if (stage1_position_q != LAST_POSITION) begin
            stage1_position_q <= stage1_position_q + 3'd1;
        end
    end

    // A frame is taken only from its first byte, whose low predecessor was
    // seen after the reset synchronizer had already caught the release. The
    // tail of a frame cut by ring_rst is neither forwarded nor performed.
    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            stage1_pass_q <= 1'b0;
        end else if (frame_start) begin
            stage1_pass_q <= 1'b1;
        end else begin
            stage1_pass_q <= stage1_pass_q & in_frame_q;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: command fields and byte rewrite
    // ------------------------------------------------------------------

    assign target      = hop_zero_q & ~stage1_data_q[7];
    assign read_target = target_q & ~write_q;

    always_ff @(posedge ring_clk) begin
        if (stage1_pass_q) begin
            case (stage1_position_q)
                3'd0: begin
                    hop_zero_q <= stage1_data_q == 8'h00;
                end
                3'd1: begin
                    target_q <= target;
                    write_q  <= stage1_data_q[0];
                end
                3'd2: begin
                    address_q   <= stage1_data_q;
                    read_data_q <= read_value;
                end
                3'd3: begin
                    data_low_q <= stage1_data_q;
                end
                default: begin
                end
            endcase
        end
    end

    always_comb begin
        stage2_data_next = stage1_data_q;
        case (stage1_position_q)
            3'd0: begin
                stage2_data_next = stage1_data_q - 8'd1;
            end
            3'd1: begin
                stage2_data_next[7] = stage1_data_q[7] | target;
            end
            3'd3: begin
                if (read_target) begin
                    stage2_data_next = read_data_q[7:0];
                end
            end
            3'd4: begin
                if (read_target) begin
                    stage2_data_next = read_data_q[15:8];
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge ring_clk) begin
        stage2_data_q <= stage2_data_next;
        if (ring_rst) begin
            stage2_pass_q <= 1'b0;
        end else begin
            stage2_pass_q <= stage1_pass_q;
        end
    end

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (ring_rst || !stage2_pass_q) begin
            out_data_q  <= 8'h00;
            out_frame_q <= 1'b0;
        end else begin
            out_data_q  <= stage2_data_q;
            out_frame_q <= 1'b1;
        end
    end

    assign ring_out_data  = out_data_q;
    assign ring_out_frame = out_frame_q;

    // ------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------

    // A write is performed with its fifth byte, so a short frame writes
    // nothing.
    assign read_address  = stage1_data_q;
    assign write_enable  = stage1_pass_q & (stage1_position_q == 3'd4) & target_q & write_q;
    assign write_address = address_q;
    assign write_data    = {stage1_data_q, data_low_q};

endmodule
