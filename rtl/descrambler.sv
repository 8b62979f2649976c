// ------------------------------------------------------------------
// descrambler.sv : one slot's descrambler register
// ------------------------------------------------------------------

module descrambler (
  input  logic        clk_div4,
  input  logic        slot_enable,
  input  logic        valid_in,
  input  logic [1:0]  header_in,
  input  logic [63:0] payload_in,
  input  logic [57:0] history,
  output logic        valid_out,
  output logic [1:0]  header_out,
  output logic [63:0] payload_out
);

  // Scrambled bits in line order, the 58 older ones first
  logic [121:0] stream;
  logic [63:0]  clear;

  assign stream = {payload_in, history};

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      clear[bit_index] = stream[bit_index + 58] ^ stream[bit_index + 19] ^ stream[bit_index];
    end
  end

  // slot_enable is low from the first cycle of rst_div4, which clears
  // valid_out without a reset of its own.
  always_ff @(posedge clk_div4) begin
    valid_out   <= valid_in & slot_enable;
    header_out  <= header_in;
    payload_out <= clear;
  end

endmodule
