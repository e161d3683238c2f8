module lrc_gf_mul (
  input  wire [7:0] coefficient,
  input  wire [7:0] data,
  output wire [7:0] product
);

  localparam [14:0] POLYNOMIAL = 15'h011D;

  reg [14:0] wide;
  reg [14:0] reduced;
  integer    bit_index;

  // carry-less product, then fold bits 14..8 back with x^8 = x^4 + x^3 + x^2 + 1
  always @* begin
    wide = 15'd0;
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      wide = wide ^ ({7'd0, coefficient & {8{data[bit_index]}}} << bit_index);
    end
    reduced = wide;
    for (bit_index = 14; bit_index >= 8; bit_index = bit_index - 1) begin
      reduced = reduced ^ ({15{reduced[bit_index]}} & (POLYNOMIAL << (bit_index - 8)));
    end
  end

  assign product = reduced[7:0];

endmodule
