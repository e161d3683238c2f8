module lrc_profile_loader #(
  parameter ENGINES = 4
) (
  input  wire                     clock,
  input  wire                     reset_n,
  input  wire                     scan_en,

  // load requests from the dispatcher
  input  wire                     load_request,
  input  wire [7:0]               load_base,
  input  wire                     load_set,
  input  wire [1:0]               load_generation,
  output wire                     load_take,

  // register port access to the profile store
  input  wire                     access_request,
  input  wire                     access_write,
  input  wire [7:0]               access_address,
  input  wire [127:0]             access_write_data,
  output wire                     access_grant,
  output reg                      access_read_valid,
  output wire [127:0]             access_read_data,

  // coefficient sets
  input  wire                     cur_set,
  input  wire [1:0]               cur_generation,
  output wire                     profile_ready,
  output reg  [3:0]               engine_mask,
  output wire                     map_bypass,
  output wire [47:0]              group_map_bus,
  output wire [128*ENGINES-1:0]   coefficients_a,
  output wire [128*ENGINES-1:0]   coefficients_b,
  output wire [47:0]              group_map_a,
  output wire [47:0]              group_map_b
);

  localparam [2:0] LAST_WORD = ENGINES[2:0];

  // read sequence: coefficient rows 0 to ENGINES-1, then the map word
  reg       busy;
  reg [2:0] word;
  reg [7:0] base;
  reg       target_set;
  reg [1:0] target_generation;

  assign load_take = load_request & !busy;
  assign access_grant = access_request & !busy & !load_request;

  wire [2:0] row_of_word = (word == LAST_WORD) ? 3'd4 : word;

  always @(posedge clock) begin
    if (!reset_n) begin
      busy <= 1'b0;
      word <= 3'd0;
    end else if (load_take) begin
      busy <= 1'b1;
      word <= 3'd1;
    end else if (busy) begin
      word <= word + 3'd1;
      busy <= (word != LAST_WORD);
    end
  end

  always @(posedge clock) begin
    if (load_take) begin
      base <= load_base;
      target_set <= load_set;
      target_generation <= load_generation;
    end
  end

  // macro pins
  reg        pin_enable;
  reg        pin_write;
  reg [7:0]  pin_address;
  reg        pin_load;
  reg [2:0]  pin_row;
  reg        pin_set;
  reg [1:0]  pin_generation;

  always @(posedge clock) begin
    if (!reset_n) begin
      pin_enable <= 1'b0;
      pin_load <= 1'b0;
    end else begin
      pin_enable <= load_take | busy | access_grant;
      pin_load <= load_take | busy;
    end
    if (load_take) begin
      pin_write <= 1'b0;
      pin_address <= load_base;
      pin_row <= 3'd0;
      pin_set <= load_set;
      pin_generation <= load_generation;
    end else if (busy) begin
      pin_write <= 1'b0;
      pin_address <= base + {5'd0, row_of_word};
      pin_row <= row_of_word;
      pin_set <= target_set;
      pin_generation <= target_generation;
    end else if (access_grant) begin
      pin_write <= access_write;
      pin_address <= access_address;
    end
  end

  wire [127:0] read_data;

  lrc_profile_ram u_profile_store (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (pin_enable),
    .write_enable (pin_write),
    .address      (pin_address),
    .write_data   (access_write_data),
    .read_data    (read_data)
  );

  // word tag, one cycle behind the pins
  reg       read_load;
  reg [2:0] read_row;
  reg       read_set;
  reg [1:0] read_generation;

  always @(posedge clock) begin
    if (!reset_n) begin
      read_load <= 1'b0;
      access_read_valid <= 1'b0;
    end else begin
      read_load <= pin_load;
      access_read_valid <= pin_enable & !pin_load & !pin_write;
    end
    read_row <= pin_row;
    read_set <= pin_set;
    read_generation <= pin_generation;
  end

  assign access_read_data = read_data;

  // bus register on its way west to the lanes
  reg         bus_valid;
  reg [2:0]   bus_row;
  reg         bus_set;
  reg [1:0]   bus_generation;
  reg [127:0] bus_data;

  wire bus_clock;

  lrc_icg u_bus_gate (
    .clock       (clock),
    .enable      (read_load),
    .scan_en     (scan_en),
    .gated_clock (bus_clock)
  );

  always @(posedge clock) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= read_load;
    end
  end

  always @(posedge bus_clock) begin
    bus_row <= read_row;
    bus_set <= read_set;
    bus_generation <= read_generation;
    bus_data <= read_data;
  end

  wire bus_final = bus_valid & (bus_row == 3'd4);

  // coefficient sets, two of them so that the next update loads while the current one streams
  wire [128*ENGINES-1:0] coefficients_set0;
  wire [128*ENGINES-1:0] coefficients_set1;
  reg [47:0]            group_map_set0;
  reg [47:0]            group_map_set1;
  reg [3:0]             engine_mask_set0;
  reg [3:0]             engine_mask_set1;
  reg [1:0]             generation_set0;
  reg [1:0]             generation_set1;
  reg [1:0]             set_ready;

  // one gate a coefficient row of each set, and one a map word, each open only for its word
  genvar row;
  genvar lane;
  generate
    for (row = 0; row < ENGINES; row = row + 1) begin : gen_row
      localparam [2:0] ROW = row;

      wire        row_loads = bus_valid & (bus_row == ROW);
      wire        set0_clock;
      wire        set1_clock;
      reg [127:0] set0_row;
      reg [127:0] set1_row;

      lrc_icg u_set0_gate (
        .clock       (clock),
        .enable      (row_loads & !bus_set),
        .scan_en     (scan_en),
        .gated_clock (set0_clock)
      );

      lrc_icg u_set1_gate (
        .clock       (clock),
        .enable      (row_loads & bus_set),
        .scan_en     (scan_en),
        .gated_clock (set1_clock)
      );

      always @(posedge set0_clock) begin
        set0_row <= bus_data;
      end

      always @(posedge set1_clock) begin
        set1_row <= bus_data;
      end

      // lane-major order for the lanes
      for (lane = 0; lane < 16; lane = lane + 1) begin : gen_lane
        assign coefficients_set0[8*(ENGINES*lane+row) +: 8] = set0_row[8*lane +: 8];
        assign coefficients_set1[8*(ENGINES*lane+row) +: 8] = set1_row[8*lane +: 8];
      end
    end
  endgenerate

  wire map0_clock;
  wire map1_clock;

  lrc_icg u_map0_gate (
    .clock       (clock),
    .enable      (bus_final & !bus_set),
    .scan_en     (scan_en),
    .gated_clock (map0_clock)
  );

  lrc_icg u_map1_gate (
    .clock       (clock),
    .enable      (bus_final & bus_set),
    .scan_en     (scan_en),
    .gated_clock (map1_clock)
  );

  always @(posedge map0_clock) begin
    group_map_set0 <= bus_data[47:0];
    engine_mask_set0 <= bus_data[51:48];
    generation_set0 <= bus_generation;
  end

  always @(posedge map1_clock) begin
    group_map_set1 <= bus_data[47:0];
    engine_mask_set1 <= bus_data[51:48];
    generation_set1 <= bus_generation;
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      set_ready <= 2'b00;
    end else begin
      if (bus_final) begin
        set_ready[bus_set] <= 1'b1;
      end
      if (load_take) begin
        set_ready[load_set] <= 1'b0;
      end
    end
  end

  // ready now, or with the map word that is written at this edge
  wire [1:0] cur_set_generation = cur_set ? generation_set1 : generation_set0;
  wire       ready_now = set_ready[cur_set] & (cur_set_generation == cur_generation);
  wire       ready_next = bus_final & (bus_set == cur_set) & (bus_generation == cur_generation);

  assign profile_ready = ready_now | ready_next;

  // the map word written at this edge goes straight to the stage 1 registers of an entering beat,
  // which lets updates of 6 beats follow each other without a gap
  assign map_bypass = ready_next;
  assign group_map_bus = bus_data[47:0];

  always @(posedge clock) begin
    if (ready_next) begin
      engine_mask <= bus_data[51:48];
    end else begin
      engine_mask <= cur_set ? engine_mask_set1 : engine_mask_set0;
    end
  end

  assign coefficients_a = coefficients_set0;
  assign coefficients_b = coefficients_set1;
  assign group_map_a = group_map_set0;
  assign group_map_b = group_map_set1;

endmodule
