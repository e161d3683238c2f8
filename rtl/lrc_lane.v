module lrc_lane #(
  parameter ENGINES = 4
) (
  input  wire                   clock,
  input  wire                   scan_en,
  input  wire                   bank_enable,
  input  wire                   head_select,
  input  wire                   stage_enable,
  input  wire [31:0]            slice_in,
  input  wire                   mask_in,
  input  wire                   set_in,
  input  wire                   pass_zero_in,
  input  wire [8*ENGINES-1:0]   coefficients_a,
  input  wire [8*ENGINES-1:0]   coefficients_b,
  input  wire [2:0]             group_map_a,
  input  wire [2:0]             group_map_b,
  input  wire                   map_bypass,
  input  wire [2:0]             group_map_bus,
  output wire [15:0]            delta,
  output reg  [8*ENGINES-1:0]   coefficients,
  output wire [63:0]            local_delta,
  output wire [3:0]             group_hit,
  output wire                   lane_enabled
);

  wire       bank_clock;
  reg [32:0] entry_new;
  reg [32:0] entry_old;
  reg [15:0] stage1_delta;
  reg        stage1_mask;
  reg        stage1_pass_zero;
  reg [2:0]  group_map;

  // stage 0 bank
  lrc_icg u_bank_gate (
    .clock       (clock),
    .enable      (bank_enable),
    .scan_en     (scan_en),
    .gated_clock (bank_clock)
  );

  // the bank shifts on every gated edge, so the newest beat is always in entry_new
  always @(posedge bank_clock) begin
    entry_new <= {mask_in, slice_in};
    entry_old <= entry_new;
  end

  wire [32:0] head = head_select ? entry_old : entry_new;

  // stage 1 bank, loaded only while a beat waits in stage 0
  wire stage_clock;

  lrc_icg u_stage_gate (
    .clock       (clock),
    .enable      (stage_enable),
    .scan_en     (scan_en),
    .gated_clock (stage_clock)
  );

  // stage 1 register, delta with the lane mask applied
  always @(posedge stage_clock) begin
    stage1_delta <= (head[15:0] ^ head[31:16]) & {16{head[32]}};
    stage1_mask <= head[32];
    stage1_pass_zero <= pass_zero_in;
  end

  // coefficients of the beat in stage 1, taken from its set as the beat enters
  always @(posedge stage_clock) begin
    coefficients <= set_in ? coefficients_b : coefficients_a;
    if (map_bypass) begin
      group_map <= group_map_bus;
    end else begin
      group_map <= set_in ? group_map_b : group_map_a;
    end
  end

  // local steering
  wire member = group_map[2] & stage1_pass_zero;

  assign delta = stage1_delta;
  assign lane_enabled = stage1_mask;

  genvar group_index;
  generate
    for (group_index = 0; group_index < 4; group_index = group_index + 1) begin : gen_group
      wire selected = member & (group_map[1:0] == group_index);
      assign local_delta[16*group_index +: 16] = delta & {16{selected}};
      assign group_hit[group_index] = selected & stage1_mask;
    end
  endgenerate

endmodule
