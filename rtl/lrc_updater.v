`ifndef LRC_GRADE
`define LRC_GRADE 1125
`endif

// GRADE is the speed grade in MHz: 1125 builds release 1.2's logic, 1250 the faster grade's
module lrc_updater #(
  parameter ENGINES = 4,
  parameter GRADE = `LRC_GRADE
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,

  input  wire         ing_tvalid,
  output wire         ing_tready,
  input  wire [511:0] ing_tdata,
  input  wire [15:0]  ing_tuser,
  input  wire         ing_tlast,

  input  wire         dsc_valid,
  output wire         dsc_ready,
  input  wire [63:0]  dsc_data,

  output wire         egr_tvalid,
  input  wire         egr_tready,
  output wire [127:0] egr_tdata,
  output wire [31:0]  egr_tuser,
  output wire         egr_tlast,

  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // core reset and initialization
  wire reset_n;
  wire initialized;
  wire init_clear;
  wire init_dirty_clear;
  wire [6:0] init_address;

  lrc_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (reset_n)
  );

  lrc_init u_init (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .clear       (init_clear),
    .dirty_clear (init_dirty_clear),
    .address     (init_address),
    .initialized (initialized)
  );

  // descriptor queue and dispatcher
  wire       dsc_ready_reg;
  wire       credit_add;
  wire [8:0] credit_count;
  wire       advance;
  wire       cur_valid;
  wire       cur_accepted;
  wire       cur_window;
  wire [1:0] cur_pass;
  wire [7:0] cur_offset;
  wire       cur_last_beat;
  wire [2:0] cur_flush_count;
  wire       cur_set;
  wire [1:0] cur_generation;
  wire       cur_last_half;
  wire       load_request;
  wire [7:0] load_base;
  wire       load_set;
  wire [1:0] load_generation;
  wire       load_take;
  wire       flush_room;
  wire       flush_push;
  wire       flush_window;
  wire [1:0] flush_parity_set;
  wire [2:0] flush_sequence;
  wire       error_profile;
  wire       error_range;
  wire       error_opcode;
  wire       error_parity_set;
  wire       error_tlast;
  wire       queue_empty;
  wire       update_open;

  assign dsc_ready = dsc_ready_reg & core_rst_n;

  lrc_dispatch #(
    .ENGINES (ENGINES),
    .GRADE   (GRADE)
  ) u_dispatch (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .initialized       (initialized),
    .dsc_valid         (dsc_valid),
    .dsc_data          (dsc_data),
    .dsc_ready_port    (dsc_ready),
    .dsc_ready_reg     (dsc_ready_reg),
    .credit_add        (credit_add),
    .credit_count      (credit_count),
    .advance           (advance),
    .cur_valid         (cur_valid),
    .cur_accepted      (cur_accepted),
    .cur_window        (cur_window),
    .cur_pass          (cur_pass),
    .cur_offset        (cur_offset),
    .cur_last_beat     (cur_last_beat),
    .cur_flush_count   (cur_flush_count),
    .cur_set           (cur_set),
    .cur_generation    (cur_generation),
    .cur_last_half     (cur_last_half),
    .load_request      (load_request),
    .load_base         (load_base),
    .load_set          (load_set),
    .load_generation   (load_generation),
    .load_take         (load_take),
    .flush_room        (flush_room),
    .flush_push        (flush_push),
    .flush_window      (flush_window),
    .flush_parity_set  (flush_parity_set),
    .flush_sequence    (flush_sequence),
    .error_profile     (error_profile),
    .error_range       (error_range),
    .error_opcode      (error_opcode),
    .error_parity_set  (error_parity_set),
    .queue_empty       (queue_empty),
    .update_open       (update_open)
  );

  // profile loader and profile store
  wire                   access_request;
  wire                   access_write;
  wire [7:0]             access_address;
  wire [127:0]           access_write_data;
  wire                   access_grant;
  wire                   access_read_valid;
  wire [127:0]           access_read_data;
  wire                   profile_ready;
  wire [3:0]             engine_mask;
  wire                   map_bypass;
  wire [47:0]            group_map_bus;
  wire [128*ENGINES-1:0] coefficients_a;
  wire [128*ENGINES-1:0] coefficients_b;
  wire [47:0]            group_map_a;
  wire [47:0]            group_map_b;

  lrc_profile_loader #(
    .ENGINES (ENGINES)
  ) u_loader (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .load_request      (load_request),
    .load_base         (load_base),
    .load_set          (load_set),
    .load_generation   (load_generation),
    .load_take         (load_take),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_grant      (access_grant),
    .access_read_valid (access_read_valid),
    .access_read_data  (access_read_data),
    .cur_set           (cur_set),
    .cur_generation    (cur_generation),
    .profile_ready     (profile_ready),
    .engine_mask       (engine_mask),
    .map_bypass        (map_bypass),
    .group_map_bus     (group_map_bus),
    .coefficients_a    (coefficients_a),
    .coefficients_b    (coefficients_b),
    .group_map_a       (group_map_a),
    .group_map_b       (group_map_b)
  );

  // hazard tracker, stage 0 control and dirty state
  wire        ready_reg;
  wire        bank_enable;
  wire        head_select;
  wire        head_valid;
  wire [11:0] cleared_count;
  wire        stage1_valid;
  wire        stage1_window;
  wire [7:0]  stage1_offset;
  wire [1:0]  stage1_pass;
  wire        stage1_prompt;
  wire [2:0]  stage1_age;
  wire [15:0] stage1_lanes;
  wire [3:0]  stage1_groups;
  wire        dirty_request;
  wire        dirty_write;
  wire [5:0]  dirty_address;
  wire        dirty_grant;
  wire        dirty_read_valid;
  wire [27:0] dirty_read_data;
  wire [63:0] block_dirty;
  wire [3:0]  writeback_busy;
  wire [3:0]  stage1_busy;
  wire        stage1_clean;

  assign ing_tready = ready_reg & core_rst_n;

  lrc_hazard u_hazard (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .initialized       (initialized),
    .ing_tvalid        (ing_tvalid),
    .ing_tlast         (ing_tlast),
    .ing_tready_port   (ing_tready),
    .ready_reg         (ready_reg),
    .bank_enable       (bank_enable),
    .head_select       (head_select),
    .head_valid        (head_valid),
    .credit_add        (credit_add),
    .credit_count      (credit_count),
    .cur_valid         (cur_valid),
    .cur_accepted      (cur_accepted),
    .cur_window        (cur_window),
    .cur_pass          (cur_pass),
    .cur_offset        (cur_offset),
    .cur_last_beat     (cur_last_beat),
    .cur_flush_count   (cur_flush_count),
    .profile_ready     (profile_ready),
    .cleared_count     (cleared_count),
    .advance           (advance),
    .error_tlast       (error_tlast),
    .stage1_valid      (stage1_valid),
    .stage1_window     (stage1_window),
    .stage1_offset     (stage1_offset),
    .stage1_pass       (stage1_pass),
    .stage1_prompt     (stage1_prompt),
    .stage1_age        (stage1_age),
    .stage1_lanes      (stage1_lanes),
    .stage1_groups     (stage1_groups),
    .stage1_busy       (stage1_busy),
    .init_dirty_write  (init_dirty_clear),
    .init_address      (init_address[5:0]),
    .flush_request     (dirty_request),
    .flush_write       (dirty_write),
    .flush_address     (dirty_address),
    .flush_grant       (dirty_grant),
    .flush_read_valid  (dirty_read_valid),
    .dirty_read_data   (dirty_read_data),
    .block_dirty       (block_dirty),
    .writeback_busy    (writeback_busy),
    .stage1_clean      (stage1_clean)
  );

  // lane band
  wire [255:0]            deltas;
  wire [1023:0]           local_deltas;
  wire [128*ENGINES-1:0]  lane_coefficients;
  wire [63:0]             lane_group_hits;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : gen_lane
      lrc_lane #(
        .ENGINES (ENGINES)
      ) u_lane (
        .clock          (core_clk),
        .scan_en        (scan_en),
        .bank_enable    (bank_enable),
        .head_select    (head_select),
        .stage_enable   (head_valid),
        .slice_in       (ing_tdata[32*lane +: 32]),
        .mask_in        (ing_tuser[lane]),
        .set_in         (cur_set),
        .pass_zero_in   (cur_pass == 2'd0),
        .coefficients_a (coefficients_a[8*ENGINES*lane +: 8*ENGINES]),
        .coefficients_b (coefficients_b[8*ENGINES*lane +: 8*ENGINES]),
        .group_map_a    (group_map_a[3*lane +: 3]),
        .group_map_b    (group_map_b[3*lane +: 3]),
        .map_bypass     (map_bypass),
        .group_map_bus  (group_map_bus[3*lane +: 3]),
        .delta          (deltas[16*lane +: 16]),
        .coefficients   (lane_coefficients[8*ENGINES*lane +: 8*ENGINES]),
        .local_delta    (local_deltas[64*lane +: 64]),
        .group_hit      (lane_group_hits[4*lane +: 4]),
        .lane_enabled   (stage1_lanes[lane])
      );
    end
  endgenerate

  reg [3:0] group_hits;
  integer   hit_lane;

  always @* begin
    group_hits = 4'd0;
    for (hit_lane = 0; hit_lane < 16; hit_lane = hit_lane + 1) begin
      group_hits = group_hits | lane_group_hits[4*hit_lane +: 4];
    end
  end

  assign stage1_groups = group_hits;

  // global engines
  wire [16*ENGINES-1:0] engine_deltas;

  genvar engine;
  generate
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin : gen_engine
      wire [127:0] column;

      for (lane = 0; lane < 16; lane = lane + 1) begin : gen_column
        assign column[8*lane +: 8] = lane_coefficients[8*(ENGINES*lane+engine) +: 8];
      end

      lrc_engine u_engine (
        .clock        (core_clk),
        .scan_en      (scan_en),
        .stage1_valid (stage1_valid),
        .deltas       (deltas),
        .coefficients (column),
        .parity_delta (engine_deltas[16*engine +: 16])
      );
    end
  endgenerate

  // local groups
  wire [63:0] group_deltas;

  lrc_local_xor u_local (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .stage1_valid (stage1_valid),
    .local_deltas (local_deltas),
    .group_delta  (group_deltas)
  );

  // accumulator
  wire         flush_read;
  wire [1:0]   flush_read_half;
  wire [6:0]   flush_read_address;
  wire [127:0] flush_row;
  wire [3:0]   pipe_busy;

  lrc_accumulator #(
    .ENGINES (ENGINES)
  ) u_accumulator (
    .clock               (core_clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .stage1_valid        (stage1_valid),
    .stage1_window       (stage1_window),
    .stage1_offset       (stage1_offset),
    .stage1_pass         (stage1_pass),
    .engine_mask         (engine_mask),
    .group_hits          (group_hits),
    .stage1_prompt       (stage1_prompt),
    .stage1_age          (stage1_age),
    .stage1_clean        (stage1_clean),
    .engine_deltas       (engine_deltas),
    .group_deltas        (group_deltas),
    .flush_read          (flush_read),
    .flush_read_half     (flush_read_half),
    .flush_read_address  (flush_read_address),
    .flush_row           (flush_row),
    .init_clear          (init_clear),
    .init_address        (init_address),
    .pipe_busy           (pipe_busy)
  );

  // flush engine and egress
  wire         egress_push;
  wire [127:0] egress_data;
  wire [31:0]  egress_user;
  wire         egress_last;
  wire         egress_pop;
  wire         flush_running;

  lrc_flush u_flush (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .flush_push        (flush_push),
    .flush_window      (flush_window),
    .flush_parity_set  (flush_parity_set),
    .flush_sequence    (flush_sequence),
    .flush_room        (flush_room),
    .cur_valid         (cur_valid),
    .cur_accepted      (cur_accepted),
    .cur_window        (cur_window),
    .cur_flush_count   (cur_flush_count),
    .cur_first_half    (!cur_offset[7]),
    .cur_last_half     (cur_last_half),
    .pipe_busy         (pipe_busy | stage1_busy),
    .writeback_busy    (writeback_busy),
    .block_dirty       (block_dirty),
    .dirty_request     (dirty_request),
    .dirty_write       (dirty_write),
    .dirty_address     (dirty_address),
    .dirty_grant       (dirty_grant),
    .dirty_read_valid  (dirty_read_valid),
    .dirty_read_data   (dirty_read_data),
    .read_valid        (flush_read),
    .read_half         (flush_read_half),
    .read_address      (flush_read_address),
    .row_data          (flush_row),
    .egress_push       (egress_push),
    .egress_data       (egress_data),
    .egress_user       (egress_user),
    .egress_last       (egress_last),
    .egress_pop        (egress_pop),
    .cleared_count     (cleared_count),
    .running           (flush_running)
  );

  lrc_egress_fifo u_egress (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .push         (egress_push),
    .push_data    (egress_data),
    .push_user    (egress_user),
    .push_last    (egress_last),
    .egr_tready   (egr_tready),
    .port_reset_n (core_rst_n),
    .egr_tvalid   (egr_tvalid),
    .egr_tdata    (egr_tdata),
    .egr_tuser    (egr_tuser),
    .egr_tlast    (egr_tlast),
    .pop          (egress_pop)
  );

  // register port
  wire        request_held;
  wire        write_held;
  wire [7:0]  address_held;
  wire [31:0] data_held;
  wire        core_ack;
  wire        core_busy;
  wire [31:0] core_read_data;

  lrc_cfg_regs #(
    .ENGINES (ENGINES)
  ) u_cfg_regs (
    .clock             (core_clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .initialized       (initialized),
    .cfg_req           (request_held),
    .cfg_write         (write_held),
    .cfg_addr          (address_held),
    .cfg_wdata         (data_held),
    .ack               (core_ack),
    .busy              (core_busy),
    .read_data         (core_read_data),
    .update_open       (update_open),
    .flush_running     (flush_running),
    .queue_empty       (queue_empty),
    .error_profile     (error_profile),
    .error_range       (error_range),
    .error_opcode      (error_opcode),
    .error_parity_set  (error_parity_set),
    .error_tlast       (error_tlast),
    .beat_accepted     (ing_tvalid & ing_tready),
    .row_sent          (egress_pop),
    .stall_cycle       (ing_tvalid & !ing_tready & initialized),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_grant      (access_grant),
    .access_read_valid (access_read_valid),
    .access_read_data  (access_read_data)
  );

  lrc_cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .request_held   (request_held),
    .write_held     (write_held),
    .address_held   (address_held),
    .data_held      (data_held),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_initializing (!initialized),
    .core_read_data (core_read_data)
  );

endmodule
