module lrc_engine (
  input  wire          clock,
  input  wire          scan_en,
  input  wire          stage1_valid,
  input  wire [255:0]  deltas,
  input  wire [127:0]  coefficients,
  output reg  [15:0]   parity_delta
);

  wire [255:0] products;
  wire [63:0]  quad_sum;
  reg  [63:0]  quad_row;

  // one multiplier pair a lane
  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : gen_lane
      lrc_gf_mul u_low (
        .coefficient (coefficients[8*lane +: 8]),
        .data        (deltas[16*lane +: 8]),
        .product     (products[16*lane +: 8])
      );
      lrc_gf_mul u_high (
        .coefficient (coefficients[8*lane +: 8]),
        .data        (deltas[16*lane+8 +: 8]),
        .product     (products[16*lane+8 +: 8])
      );
    end
  endgenerate

  // quad partial rows, stage 1
  genvar quad;
  generate
    for (quad = 0; quad < 4; quad = quad + 1) begin : gen_quad
      assign quad_sum[16*quad +: 16] = products[64*quad +: 16] ^ products[64*quad+16 +: 16] ^ products[64*quad+32 +: 16] ^ products[64*quad+48 +: 16];
    end
  endgenerate

  // each stage loads only behind a valid beat
  reg  stage2_valid;
  wire quad_clock;
  wire root_clock;

  always @(posedge clock) begin
    stage2_valid <= stage1_valid;
  end

  lrc_icg u_quad_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .scan_en     (scan_en),
    .gated_clock (quad_clock)
  );

  lrc_icg u_root_gate (
    .clock       (clock),
    .enable      (stage2_valid),
    .scan_en     (scan_en),
    .gated_clock (root_clock)
  );

  always @(posedge quad_clock) begin
    quad_row <= quad_sum;
  end

  // root, stage 2
  always @(posedge root_clock) begin
    parity_delta <= quad_row[15:0] ^ quad_row[31:16] ^ quad_row[47:32] ^ quad_row[63:48];
  end

endmodule
