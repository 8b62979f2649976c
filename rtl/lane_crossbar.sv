// ------------------------------------------------------------------
// lane_crossbar.sv : read outputs to 16 registered slots
// ------------------------------------------------------------------

module lane_crossbar (
  input  logic          clk_div4,

  // buffer read outputs, lane i at field i
  input  logic [15:0]   even_read_header,
  input  logic [511:0]  even_read_payload,
  input  logic [15:0]   odd_read_header,
  input  logic [511:0]  odd_read_payload,

  // controls from deskew_control
  input  logic [7:0]    lane_swap,
  input  logic [255:0]  slot_select,
  input  logic [15:0]   slot_valid,
  input  logic [7:0]    first_slot,
  input  logic [127:0]  history_select,
  input  logic [15:0]   slot_enable,

  // registered slots
  output logic [15:0]   crossbar_valid,
  output logic [31:0]   crossbar_header,
  output logic [1023:0] crossbar_payload,
  output logic [7:0]    crossbar_first_slot,
  output logic [127:0]  crossbar_history_select
);

  // Same table as in deskew_control: only these sources are wired.
  function automatic logic [255:0] possible_sources();
    logic [255:0] possible;
    possible = '0;
    for (int size = 1; size <= 8; size = size * 2) begin
      for (int start = 0; start + size <= 8; start++) begin
        for (int lane = start; lane < start + size; lane++) begin
          for (int offset = 0; offset < 2 * size; offset++) begin
            possible[16 * (2 * start + offset) + 2 * lane + offset / size] = 1'b1;
          end
        end
      end
    end
    return possible;
  endfunction

  localparam logic [255:0] SOURCE_POSSIBLE = possible_sources();

  // Selects of sources that no port can use are not wired.
  logic unused_select;

  assign unused_select = ^(slot_select & ~SOURCE_POSSIBLE);

  // Earlier and later round of each lane
  logic [65:0] round_block [16];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_swap[lane]) begin
        round_block[2 * lane]     = {odd_read_payload[64 * lane +: 64], odd_read_header[2 * lane +: 2]};
        round_block[2 * lane + 1] = {even_read_payload[64 * lane +: 64], even_read_header[2 * lane +: 2]};
      end else begin
        round_block[2 * lane]     = {even_read_payload[64 * lane +: 64], even_read_header[2 * lane +: 2]};
        round_block[2 * lane + 1] = {odd_read_payload[64 * lane +: 64], odd_read_header[2 * lane +: 2]};
      end
    end
  end

  // One-hot AND-OR selection per slot
  logic [65:0] slot_block [16];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_block[slot] = '0;
      for (int source = 0; source < 16; source++) begin
        if (SOURCE_POSSIBLE[16 * slot + source]) begin
          slot_block[slot] = slot_block[slot] | ({66{slot_select[16 * slot + source]}} & round_block[source]);
        end
      end
    end
  end

  // Slot register. Its controls come from reset registers of
  // deskew_control, so it needs no reset.
  always_ff @(posedge clk_div4) begin
    crossbar_valid          <= slot_valid & slot_enable;
    crossbar_first_slot     <= first_slot;
    crossbar_history_select <= history_select;
    for (int slot = 0; slot < 16; slot++) begin
      crossbar_header[2 * slot +: 2]   <= slot_block[slot][1:0];
      crossbar_payload[64 * slot +: 64] <= slot_block[slot][65:2];
    end
  end

endmodule
