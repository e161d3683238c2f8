`ifndef POWER_BENCH
`define POWER_BENCH lrc_updater_tb
`endif

module power_check;

  `POWER_BENCH bench ();

  localparam CHECKS = 18;

  localparam READ_FORWARD = 0;
  localparam READ_CLEAN = 1;
  localparam READ_NEEDED = 2;
  localparam READ_IDLE = 3;
  localparam READ_WRITTEN_ROW = 4;
  localparam LANE_STAGE0 = 5;
  localparam LANE_STAGE1 = 6;
  localparam ENGINE_QUAD = 7;
  localparam ENGINE_ROOT = 8;
  localparam LOADER_ROW = 9;
  localparam LOADER_MAP = 10;
  localparam DESCRIPTOR_ENTRY = 11;
  localparam WRITEBACK_ENTRY = 12;
  localparam FLUSH_HELD = 13;
  localparam EGRESS_ENTRY = 14;
  localparam EGRESS_PORT = 15;
  localparam REGISTER_BLOCK = 16;
  localparam COUNTER_BYTE = 17;

  string names [CHECKS] = '{"read_forward", "read_clean", "read_needed", "read_idle", "read_written_row",
                            "lane_stage0", "lane_stage1", "engine_quad", "engine_root", "loader_row",
                            "loader_map", "descriptor_entry", "writeback_entry", "flush_held",
                            "egress_entry", "egress_port", "register_block", "counter_byte"};

  // read checks count beats or half-cycles judged; gate checks count allowed openings
  // and the gate-cycles in which the rule forbids an opening
  longint judged [CHECKS];
  longint forbidden [CHECKS];
  longint violations [CHECKS];

  int reported = 0;

  function automatic void violation(int check, string what);
    violations[check]++;
    if (reported < 20) begin
      $display("POWER VIOLATION %s at %0t: %s", names[check], $time, what);
      reported++;
    end
  endfunction

  // a gate may open only where its rule allows
  function automatic void judge_gate(int check, bit opened, bit allowed, string what);
    if (allowed && opened)
      judged[check]++;
    if (!allowed) begin
      forbidden[check]++;
      if (opened)
        violation(check, what);
    end
  endfunction

  wire clock = bench.dut.core_clk;
  wire reset_n = bench.dut.u_accumulator.reset_n;

  // judged only after the core reset has been seen
  bit started = 1'b0;

  always @(posedge clock)
    if (reset_n === 1'b0)
      started <= 1'b1;

  // gate enables, gathered by bank
  wire [3:0]  read_open_any;
  wire [3:0]  read_open_all;
  wire [3:0]  zero_write;
  wire [6:0]  zero_address [4];
  wire [15:0] lane_stage0_open;
  wire [15:0] lane_stage1_open;
  wire [3:0]  engine_quad_open;
  wire [3:0]  engine_root_open;
  wire [3:0]  loader_set0_open;
  wire [3:0]  loader_set1_open;
  wire [3:0]  descriptor_open;
  wire [3:0]  egress_entry_open;
  wire [3:0]  counter_open [3];
  wire [31:0] counter_value [3];

  genvar index;
  genvar part;
  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_half
      wire part0 = bench.dut.u_accumulator.gen_window[index / 2].gen_half[index % 2].gen_part[0].u_ram.u_read_gate.enable;
      wire part1 = bench.dut.u_accumulator.gen_window[index / 2].gen_half[index % 2].gen_part[1].u_ram.u_read_gate.enable;
      assign read_open_any[index] = part0 | part1;
      assign read_open_all[index] = part0 & part1;
      assign zero_write[index] = bench.dut.u_accumulator.gen_window[index / 2].gen_half[index % 2].gen_part[0].write_enable
                               & bench.dut.u_accumulator.gen_window[index / 2].gen_half[index % 2].gen_part[0].write_zero;
      assign zero_address[index] = bench.dut.u_accumulator.gen_window[index / 2].gen_half[index % 2].gen_part[0].write_address;
    end

    for (index = 0; index < 16; index = index + 1) begin : gen_lane
      assign lane_stage0_open[index] = bench.dut.gen_lane[index].u_lane.u_bank_gate.enable;
      assign lane_stage1_open[index] = bench.dut.gen_lane[index].u_lane.u_stage_gate.enable;
    end

    for (index = 0; index < 4; index = index + 1) begin : gen_four
      assign engine_quad_open[index] = bench.dut.gen_engine[index].u_engine.u_quad_gate.enable;
      assign engine_root_open[index] = bench.dut.gen_engine[index].u_engine.u_root_gate.enable;
      assign loader_set0_open[index] = bench.dut.u_loader.gen_row[index].u_set0_gate.enable;
      assign loader_set1_open[index] = bench.dut.u_loader.gen_row[index].u_set1_gate.enable;
      assign descriptor_open[index] = bench.dut.u_dispatch.gen_entry[index].u_entry_gate.enable;
      assign egress_entry_open[index] = bench.dut.u_egress.gen_entry[index].u_entry_gate.enable;
    end

    for (index = 0; index < 3; index = index + 1) begin : gen_counter
      assign counter_value[index] = bench.dut.u_cfg_regs.gen_counter[index].counter;
      for (part = 0; part < 4; part = part + 1) begin : gen_byte
        assign counter_open[index][part] = bench.dut.u_cfg_regs.gen_counter[index].gen_byte[part].u_byte_gate.enable;
      end
    end
  endgenerate

  // stage 1 judgement carried to stage 2 with the beat
  bit       carried_valid = 1'b0;
  bit [8:0] carried_row;
  bit       carried_clean;
  bit       carried_written;

  // rows that a beat has passed stage 1 for since the row was last zeroed
  bit written_row [512];

  // the roots load the quad rows of the beat that stage 1 held on the previous edge, even
  // when a core reset has since cleared stage 2, because their valid copy has no reset
  bit stage1_before = 1'b0;

  always @(posedge clock) begin
    bit       stage2_valid;
    bit [8:0] stage2_row;
    bit       forward;
    bit [3:0] beat_half;
    bit [3:0] flush_half;
    bit       stage1_valid;
    bit [8:0] stage1_row;
    bit [5:0] block;
    bit       held;
    bit [2:0] events;

    if (reset_n !== 1'b1) begin
      foreach (written_row[row])
        written_row[row] = 1'b0;
    end

    if (started) begin
      // accumulator read gates, stage 2
      stage2_valid = bench.dut.u_accumulator.stage2_valid;
      stage2_row = bench.dut.u_accumulator.stage2_row;
      forward = (bench.dut.u_accumulator.stage3_valid && bench.dut.u_accumulator.stage3_row == stage2_row)
             || (bench.dut.u_accumulator.stage4_valid && bench.dut.u_accumulator.stage4_row == stage2_row);
      beat_half = stage2_valid ? (4'd1 << stage2_row[8:7]) : 4'd0;
      flush_half = bench.dut.u_accumulator.flush_read ? (4'd1 << bench.dut.u_accumulator.flush_read_half) : 4'd0;

      if (stage2_valid && !(carried_valid && carried_row == stage2_row))
        violation(READ_NEEDED, $sformatf("stage 2 beat of row %h was not seen in stage 1", stage2_row));

      if (stage2_valid && !flush_half[stage2_row[8:7]]) begin
        if (forward) begin
          judged[READ_FORWARD]++;
          if (read_open_any[stage2_row[8:7]])
            violation(READ_FORWARD, $sformatf("row %h opened its read clock under a forward", stage2_row));
        end else if (carried_clean) begin
          judged[READ_CLEAN]++;
          if (read_open_any[stage2_row[8:7]])
            violation(READ_CLEAN, $sformatf("known clean row %h opened its read clock", stage2_row));
        end else begin
          judged[READ_NEEDED]++;
          if (!read_open_all[stage2_row[8:7]])
            violation(READ_NEEDED, $sformatf("row %h did not open its read clock", stage2_row));
        end
        if (!forward && carried_written) begin
          judged[READ_WRITTEN_ROW]++;
          if (!read_open_all[stage2_row[8:7]])
            violation(READ_WRITTEN_ROW, $sformatf("row %h, written before, skipped its read", stage2_row));
        end
      end

      for (int half = 0; half < 4; half++) begin
        if (!beat_half[half] && !flush_half[half]) begin
          judged[READ_IDLE]++;
          if (read_open_any[half])
            violation(READ_IDLE, $sformatf("half %0d read clock open with no beat and no flush read", half));
        end
      end

      // stage 1 judgement by the known clean rule
      stage1_valid = bench.dut.u_hazard.stage1_valid;
      stage1_row = {bench.dut.u_hazard.stage1_window, bench.dut.u_hazard.stage1_offset};
      block = stage1_row[8:3];
      held = bench.dut.u_hazard.block_valid && bench.dut.u_hazard.block_address == block
          && bench.dut.u_hazard.block_rows[stage1_row[2:0]];
      // the flush zeroes its last row on the edge that ends the first later beat's stage 1,
      // a cycle ahead of that beat's read, so the zero counts before the beat is judged
      // (Specification, Skipped accumulator reads)
      for (int half = 0; half < 4; half++)
        if (zero_write[half])
          written_row[{half[1:0], zero_address[half]}] = 1'b0;

      carried_valid = stage1_valid;
      carried_row = stage1_row;
      carried_clean = !bench.dut.u_hazard.summary[block] && !held;
      carried_written = written_row[stage1_row];
      if (stage1_valid)
        written_row[stage1_row] = 1'b1;

      // lanes
      for (int lane = 0; lane < 16; lane++) begin
        judge_gate(LANE_STAGE0, lane_stage0_open[lane],
                   !bench.dut.u_hazard.valid_old && (bench.dut.u_hazard.ready_reg || bench.dut.u_hazard.valid_new),
                   $sformatf("lane %0d stage 0 bank with the old entry full or no beat to come", lane));
        judge_gate(LANE_STAGE1, lane_stage1_open[lane],
                   bench.dut.u_hazard.valid_new || bench.dut.u_hazard.valid_old,
                   $sformatf("lane %0d stage 1 bank with stage 0 empty", lane));
      end

      // engines and local groups
      for (int engine = 0; engine < 5; engine++) begin
        bit quad;
        bit root;
        quad = (engine < 4) ? engine_quad_open[engine] : bench.dut.u_local.u_quad_gate.enable;
        root = (engine < 4) ? engine_root_open[engine] : bench.dut.u_local.u_root_gate.enable;
        judge_gate(ENGINE_QUAD, quad, bench.dut.u_hazard.stage1_valid,
                   $sformatf("quad rows of %s with stage 1 empty", engine < 4 ? $sformatf("engine %0d", engine) : "the local groups"));
        judge_gate(ENGINE_ROOT, root, stage1_before,
                   $sformatf("root of %s with no beat in stage 1 before", engine < 4 ? $sformatf("engine %0d", engine) : "the local groups"));
      end
      stage1_before = bench.dut.u_hazard.stage1_valid;

      // profile loader rows and map words
      for (int row = 0; row < 4; row++) begin
        judge_gate(LOADER_ROW, loader_set0_open[row],
                   bench.dut.u_loader.bus_valid && bench.dut.u_loader.bus_row == row && !bench.dut.u_loader.bus_set,
                   $sformatf("set 0 row %0d without its word on the bus", row));
        judge_gate(LOADER_ROW, loader_set1_open[row],
                   bench.dut.u_loader.bus_valid && bench.dut.u_loader.bus_row == row && bench.dut.u_loader.bus_set,
                   $sformatf("set 1 row %0d without its word on the bus", row));
      end
      judge_gate(LOADER_MAP, bench.dut.u_loader.u_map0_gate.enable,
                 bench.dut.u_loader.bus_valid && bench.dut.u_loader.bus_row == 4 && !bench.dut.u_loader.bus_set,
                 "set 0 map word without the map on the bus");
      judge_gate(LOADER_MAP, bench.dut.u_loader.u_map1_gate.enable,
                 bench.dut.u_loader.bus_valid && bench.dut.u_loader.bus_row == 4 && bench.dut.u_loader.bus_set,
                 "set 1 map word without the map on the bus");

      // descriptor queue and write-back queue
      for (int slot = 0; slot < 4; slot++)
        judge_gate(DESCRIPTOR_ENTRY, descriptor_open[slot],
                   bench.dut.u_dispatch.count != 3'd4 && bench.dut.u_dispatch.write_pointer == slot,
                   $sformatf("descriptor entry %0d with the queue full or the write pointer elsewhere", slot));
      judge_gate(WRITEBACK_ENTRY, bench.dut.u_hazard.u_entry_gate.enable,
                 bench.dut.u_hazard.queue_push || bench.dut.u_hazard.writeback_writing,
                 "write-back entries with no push or pop");

      // flush engine and egress
      judge_gate(FLUSH_HELD, bench.dut.u_flush.u_held_gate.enable, bench.dut.u_flush.tag1_valid,
                 "held row with no row one cycle from it");
      for (int entry = 0; entry < 4; entry++)
        judge_gate(EGRESS_ENTRY, egress_entry_open[entry],
                   bench.dut.u_egress.push && bench.dut.u_egress.write_pointer == entry,
                   $sformatf("egress entry %0d with no push at it", entry));
      judge_gate(EGRESS_PORT, bench.dut.u_egress.u_port_gate.enable,
                 bench.dut.u_egress.occupied || bench.dut.u_egress.stored != 3'd0 || bench.dut.u_egress.push,
                 "port slices with the port empty and nothing to refill it");

      // register block: a reset, the start of an access or a profile store read
      judge_gate(REGISTER_BLOCK, bench.dut.u_cfg_regs.u_register_gate.enable,
                 !bench.dut.u_cfg_regs.reset_n || bench.dut.u_cfg_regs.start || bench.dut.u_cfg_regs.data_done,
                 "register block with no reset, access start or store read");

      // counter bytes: the bytes below all ones and an event, a reset or the start of an access
      events = {bench.dut.u_cfg_regs.stall_event, bench.dut.u_cfg_regs.row_event, bench.dut.u_cfg_regs.beat_event};
      for (int counter = 0; counter < 3; counter++)
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          bit lower_ones;
          lower_ones = 1'b1;
          for (int bit_index = 0; bit_index < 8 * byte_index; bit_index++)
            lower_ones &= counter_value[counter][bit_index];
          judge_gate(COUNTER_BYTE, counter_open[counter][byte_index],
                     !bench.dut.u_cfg_regs.reset_n || bench.dut.u_cfg_regs.start || (events[counter] && lower_ones),
                     $sformatf("counter %0d byte %0d with no carry into it", counter, byte_index));
        end
    end
  end

  final begin
    longint total;
    total = 0;
    foreach (names[check]) begin
      $display("power check %s judged %0d forbidden %0d violations %0d", names[check], judged[check],
               forbidden[check], violations[check]);
      total += violations[check];
    end
    if (!started)
      $display("POWER CHECK FAIL the core reset was never seen");
    else if (total != 0)
      $display("POWER CHECK FAIL %0d violations", total);
    else
      $display("power check run clean");
  end

endmodule
