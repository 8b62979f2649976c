// ------------------------------------------------------------------
// descrambler_history.sv : per-port history and slot history selection
// ------------------------------------------------------------------

module descrambler_history (
  input  logic          clk_div4,
  input  logic [1023:0] crossbar_payload,
  input  logic [7:0]    crossbar_first_slot,
  input  logic [127:0]  crossbar_history_select,
  output logic [927:0]  slot_history
);

  // Slots that can end a port's rounds in one cycle
  function automatic logic [127:0] possible_history();
    logic [127:0] possible;
    possible = '0;
    for (int size = 1; size <= 8; size = size * 2) begin
      for (int start = 0; start + size <= 8; start++) begin
        possible[16 * start + 2 * start + size - 1] = 1'b1;
        possible[16 * start + 2 * start + 2 * size - 1] = 1'b1;
      end
    end
    return possible;
  endfunction

  localparam logic [127:0] HISTORY_POSSIBLE = possible_history();

  logic unused_select;

  assign unused_select = ^(crossbar_history_select & ~HISTORY_POSSIBLE);

  // Last 58 scrambled bits of each port's latest block
  logic [57:0] port_history [8];
  logic [57:0] history_next [8];
  logic [7:0]  history_load;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      history_next[port] = '0;
      history_load[port] = 1'b0;
      for (int slot = 0; slot < 16; slot++) begin
        if (HISTORY_POSSIBLE[16 * port + slot]) begin
          history_next[port] = history_next[port] | ({58{crossbar_history_select[16 * port + slot]}} & crossbar_payload[64 * slot + 6 +: 58]);
          history_load[port] = history_load[port] | crossbar_history_select[16 * port + slot];
        end
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    for (int port = 0; port < 8; port++) begin
      if (history_load[port]) begin
        port_history[port] <= history_next[port];
      end
    end
  end

  // First slot of a port from its register, others from the slot below
  always_comb begin
    slot_history[57:0] = port_history[0];
    for (int slot = 1; slot < 16; slot++) begin
      if ((slot % 2 == 0) && crossbar_first_slot[slot / 2]) begin
        slot_history[58 * slot +: 58] = port_history[slot / 2];
      end else begin
        slot_history[58 * slot +: 58] = crossbar_payload[64 * (slot - 1) + 6 +: 58];
      end
    end
  end

endmodule
