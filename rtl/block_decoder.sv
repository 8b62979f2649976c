// ------------------------------------------------------------------
// block_decoder.sv : Clause 49 block decoder and slot output register
// ------------------------------------------------------------------

module block_decoder (
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        slot_enable,
  input  logic        counter_clear,
  input  logic        valid_in,
  input  logic [1:0]  header_in,
  input  logic [63:0] payload_in,
  output logic        mac_valid,
  output logic [63:0] mac_data,
  output logic [7:0]  mac_control,
  output logic [15:0] decode_error_count
);

  // Character kinds
  localparam logic [2:0] DATA      = 3'd0;
  localparam logic [2:0] TAIL_DATA = 3'd1;
  localparam logic [2:0] CONTROL   = 3'd2;
  localparam logic [2:0] ORDER_0   = 3'd3;
  localparam logic [2:0] ORDER_4   = 3'd4;
  localparam logic [2:0] START     = 3'd5;
  localparam logic [2:0] TERMINATE = 3'd6;

  localparam logic [1:0] DATA_HEADER    = 2'b10;
  localparam logic [1:0] CONTROL_HEADER = 2'b01;

  // Kinds of characters 7 down to 0 for each block type (IEEE 802.3
  // Figure 49-7). DATA bytes follow the type byte at their own lane
  // position, TAIL_DATA bytes start right after the type byte.
  function automatic logic [24:0] type_layout(input logic [7:0] block_type);
    case (block_type)
      8'h1E:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL};
      8'h2D:   type_layout = {1'b1, DATA, DATA, DATA, ORDER_4, CONTROL, CONTROL, CONTROL, CONTROL};
      8'h33:   type_layout = {1'b1, DATA, DATA, DATA, START, CONTROL, CONTROL, CONTROL, CONTROL};
      8'h66:   type_layout = {1'b1, DATA, DATA, DATA, START, DATA, DATA, DATA, ORDER_0};
      8'h55:   type_layout = {1'b1, DATA, DATA, DATA, ORDER_4, DATA, DATA, DATA, ORDER_0};
      8'h78:   type_layout = {1'b1, DATA, DATA, DATA, DATA, DATA, DATA, DATA, START};
      8'h4B:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, CONTROL, DATA, DATA, DATA, ORDER_0};
      8'h87:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, TERMINATE};
      8'h99:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, TERMINATE, TAIL_DATA};
      8'hAA:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, CONTROL, CONTROL, TERMINATE, TAIL_DATA, TAIL_DATA};
      8'hB4:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, CONTROL, TERMINATE, TAIL_DATA, TAIL_DATA, TAIL_DATA};
      8'hCC:   type_layout = {1'b1, CONTROL, CONTROL, CONTROL, TERMINATE, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA};
      8'hD2:   type_layout = {1'b1, CONTROL, CONTROL, TERMINATE, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA};
      8'hE1:   type_layout = {1'b1, CONTROL, TERMINATE, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA};
      8'hFF:   type_layout = {1'b1, TERMINATE, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA, TAIL_DATA};
      default: type_layout = {1'b0, DATA, DATA, DATA, DATA, DATA, DATA, DATA, DATA};
    endcase
  endfunction

  // Block fields
  logic [7:0]  block_type;
  logic [3:0]  order_0_code;
  logic [3:0]  order_4_code;
  logic [6:0]  control_code [8];
  logic [7:0]  lane_byte [8];
  logic [7:0]  tail_byte [8];

  assign block_type       = payload_in[7:0];
  assign order_0_code     = payload_in[35:32];
  assign order_4_code     = payload_in[39:36];

  for (genvar lane = 0; lane < 8; lane++) begin : g_field
    assign control_code[lane] = payload_in[8 + 7 * lane +: 7];
    assign lane_byte[lane]    = payload_in[8 * lane +: 8];
    if (lane < 7) begin : g_tail
      assign tail_byte[lane] = payload_in[8 * lane + 8 +: 8];
    end else begin : g_last
      assign tail_byte[lane] = 8'h00;
    end
  end

  // Layout
  logic [24:0] layout;
  logic        layout_ok;

  always_comb begin
    case (header_in)
      DATA_HEADER:    layout = {1'b1, {8{DATA}}};
      CONTROL_HEADER: layout = type_layout(block_type);
      default:        layout = {1'b0, {8{DATA}}};
    endcase
  end

  assign layout_ok = layout[24];

  // Characters
  logic [63:0] characters;
  logic [7:0]  control_flags;
  logic [7:0]  character_bad;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] order_code;

      order_code = (layout[3 * lane +: 3] == ORDER_4) ? order_4_code : order_0_code;
      characters[8 * lane +: 8] = 8'h00;
      control_flags[lane] = 1'b1;
      character_bad[lane] = 1'b0;

      case (layout[3 * lane +: 3])
        DATA: begin
          characters[8 * lane +: 8] = lane_byte[lane];
          control_flags[lane] = 1'b0;
        end
        TAIL_DATA: begin
          characters[8 * lane +: 8] = tail_byte[lane];
          control_flags[lane] = 1'b0;
        end
        CONTROL: begin
          if (control_code[lane] == 7'h00) begin
            characters[8 * lane +: 8] = 8'h07;
          end else if (control_code[lane] == 7'h1E) begin
            characters[8 * lane +: 8] = 8'hFE;
          end else begin
            character_bad[lane] = 1'b1;
          end
        end
        ORDER_0, ORDER_4: begin
          if (order_code == 4'h0) begin
            characters[8 * lane +: 8] = 8'h9C;
          end else if (order_code == 4'hF) begin
            characters[8 * lane +: 8] = 8'h5C;
          end else begin
            character_bad[lane] = 1'b1;
          end
        end
        START: begin
          characters[8 * lane +: 8] = 8'hFB;
        end
        default: begin
          characters[8 * lane +: 8] = 8'hFD;
        end
      endcase
    end
  end

  // Output register and error count
  logic deliver;
  logic block_error;

  assign deliver     = valid_in & slot_enable;
  assign block_error = ~layout_ok | (|character_bad);

  // slot_enable is low from the first cycle of rst_div4, so the output
  // register clears in the next cycle without a reset of its own.
  always_ff @(posedge clk_div4) begin
    if (~deliver) begin
      mac_valid   <= 1'b0;
      mac_data    <= '0;
      mac_control <= '0;
    end else if (block_error) begin
      mac_valid   <= 1'b1;
      mac_data    <= {8{8'hFE}};
      mac_control <= 8'hFF;
    end else begin
      mac_valid   <= 1'b1;
      mac_data    <= characters;
      mac_control <= control_flags;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4 | counter_clear) begin
      decode_error_count <= '0;
    end else if (deliver & block_error & (decode_error_count != 16'hFFFF)) begin
      decode_error_count <= decode_error_count + 16'd1;
    end
  end

endmodule
