// ------------------------------------------------------------------
// deskew_buffer.sv : one lane's even and odd block stores
// ------------------------------------------------------------------

module deskew_buffer (
  input  logic        clk_div4,

  input  logic        even_valid,
  input  logic [6:0]  even_index,
  input  logic [1:0]  even_header,
  input  logic [63:0] even_payload,
  input  logic        odd_valid,
  input  logic [6:0]  odd_index,
  input  logic [1:0]  odd_header,
  input  logic [63:0] odd_payload,

  input  logic        even_read_enable,
  input  logic [5:0]  even_read_address,
  input  logic        odd_read_enable,
  input  logic [5:0]  odd_read_address,

  output logic [1:0]  even_read_header,
  output logic [63:0] even_read_payload,
  output logic [1:0]  odd_read_header,
  output logic [63:0] odd_read_payload
);

  logic [1:0] even_headers [64];
  logic [1:0] odd_headers  [64];

  // Bit 0 of a block number only repeats the slot parity.
  logic unused_parity;

  assign unused_parity = even_index[0] ^ odd_index[0];

  // Payload macros
  sram_64x64 u_even_sram (
    .clk           (clk_div4),
    .write_enable  (even_valid),
    .write_address (even_index[6:1]),
    .write_data    (even_payload),
    .read_enable   (even_read_enable),
    .read_address  (even_read_address),
    .read_data     (even_read_payload)
  );

  sram_64x64 u_odd_sram (
    .clk           (clk_div4),
    .write_enable  (odd_valid),
    .write_address (odd_index[6:1]),
    .write_data    (odd_payload),
    .read_enable   (odd_read_enable),
    .read_address  (odd_read_address),
    .read_data     (odd_read_payload)
  );

  // Sync headers beside the macros
  always_ff @(posedge clk_div4) begin
    if (even_valid) begin
      even_headers[even_index[6:1]] <= even_header;
    end
    if (odd_valid) begin
      odd_headers[odd_index[6:1]] <= odd_header;
    end
  end

  // Header reads, timed like the macro output
  always_ff @(posedge clk_div4) begin
    if (even_read_enable) begin
      even_read_header <= even_headers[even_read_address];
    end
    if (odd_read_enable) begin
      odd_read_header <= odd_headers[odd_read_address];
    end
  end

endmodule
