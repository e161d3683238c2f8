module lrc_local_xor (
  input  wire          clock,
  input  wire          scan_en,
  input  wire          stage1_valid,
  input  wire [1023:0] local_deltas,
  output reg  [63:0]   group_delta
);

  wire [255:0] quad_sum;
  reg  [255:0] quad_row;

  // quad partial rows, stage 1
  genvar quad;
  generate
    for (quad = 0; quad < 4; quad = quad + 1) begin : gen_quad
      assign quad_sum[64*quad +: 64] = local_deltas[256*quad +: 64] ^ local_deltas[256*quad+64 +: 64] ^ local_deltas[256*quad+128 +: 64] ^ local_deltas[256*quad+192 +: 64];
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
    group_delta <= quad_row[63:0] ^ quad_row[127:64] ^ quad_row[191:128] ^ quad_row[255:192];
  end

endmodule
