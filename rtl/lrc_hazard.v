module lrc_hazard (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        initialized,

  // ingress handshake
  input  wire        ing_tvalid,
  input  wire        ing_tlast,
  input  wire        ing_tready_port,
  output reg         ready_reg,
  output wire        bank_enable,
  output wire        head_select,
  output wire        head_valid,

  // owned beats
  input  wire        credit_add,
  input  wire [8:0]  credit_count,

  // current update
  input  wire        cur_valid,
  input  wire        cur_accepted,
  input  wire        cur_window,
  input  wire [1:0]  cur_pass,
  input  wire [7:0]  cur_offset,
  input  wire        cur_last_beat,
  input  wire [2:0]  cur_flush_count,
  input  wire        profile_ready,
  input  wire [11:0] cleared_count,
  output wire        advance,
  output wire        error_tlast,

  // stage 1
  output reg         stage1_valid,
  output reg         stage1_window,
  output reg  [7:0]  stage1_offset,
  output reg  [1:0]  stage1_pass,
  output reg         stage1_prompt,
  output reg  [2:0]  stage1_age,
  input  wire [15:0] stage1_lanes,
  input  wire [3:0]  stage1_groups,
  output wire [3:0]  stage1_busy,

  // dirty state port
  input  wire        init_dirty_write,
  input  wire [5:0]  init_address,
  input  wire        flush_request,
  input  wire        flush_write,
  input  wire [5:0]  flush_address,
  output wire        flush_grant,
  output reg         flush_read_valid,
  output wire [27:0] dirty_read_data,
  output wire [63:0] block_dirty,
  output wire [3:0]  writeback_busy,
  output wire        stage1_clean
);

  // stage 0 skid, two entries that shift together on the gated bank clock
  reg valid_new;
  reg valid_old;
  reg last_new;
  reg last_old;

  wire accept = ing_tvalid & ing_tready_port;
  wire head_last = valid_old ? last_old : last_new;

  // the bank opens only when a beat can arrive or the new entry must move to the old one,
  // and never on ing_tvalid, which arrives too late for a gate
  assign head_valid = valid_new | valid_old;
  assign bank_enable = !valid_old & (ready_reg | valid_new);
  assign head_select = valid_old;

  // write-back queue state, needed by the stall check
  reg  [33:0] queue_entry [0:1];
  reg  [1:0]  queue_count;
  reg         op_valid;
  reg         op_write;
  reg  [1:0]  op_source;
  reg  [5:0]  op_address;
  reg         stage1_push;
  reg         queue_push;

  localparam SOURCE_WRITEBACK = 2'd0;
  localparam SOURCE_FLUSH = 2'd1;
  localparam SOURCE_INIT = 2'd2;

  // flags of the write-back operation on the port, kept beside the op registers so
  // that the stall check starts from flops
  reg writeback_reading;
  reg writeback_writing;

  wire writeback_pop = writeback_writing;

  // stall check
  wire [2:0] cleared_here = cleared_count[3*{cur_window, cur_offset[7]} +: 3];
  wire       half_clear = (cleared_here == cur_flush_count);
  wire       needs_push = (cur_offset[2:0] == 3'd7) | cur_last_beat;
  wire       op_writeback_read = writeback_reading;

  // the beat pushes its entry from stage 1 one cycle later, on the edge that writes and
  // pops an entry being read now, so that pop is counted as well
  wire [2:0] queue_after = {1'b0, queue_count} + {2'd0, queue_push} - {2'd0, writeback_pop} - {2'd0, op_writeback_read};
  wire       queue_room = !needs_push | (queue_after < 3'd2);
  wire       beat_may_go = !cur_accepted | (half_clear & profile_ready & queue_room);

  assign advance = initialized & head_valid & cur_valid & beat_may_go;
  assign error_tlast = advance & (head_last != cur_last_beat);

  // skid and ready
  wire valid_old_next = !advance & (valid_old | valid_new);

  always @(posedge clock) begin
    if (!reset_n) begin
      valid_new <= 1'b0;
      valid_old <= 1'b0;
    end else begin
      valid_old <= valid_old_next;
      if (!valid_old) begin
        valid_new <= accept;
      end
    end
  end

  always @(posedge clock) begin
    if (!valid_old) begin
      last_new <= ing_tlast;
      last_old <= last_new;
    end
  end

  // cycles each beat has spent in stage 0, for the latency assertion
  reg [2:0] age_new;
  reg [2:0] age_old;

  wire [2:0] head_age = valid_old ? age_old : age_new;

  always @(posedge clock) begin
    if (!valid_old) begin
      age_new <= 3'd0;
      age_old <= (age_new == 3'd7) ? 3'd7 : age_new + 3'd1;
    end else begin
      age_new <= (age_new == 3'd7) ? 3'd7 : age_new + 3'd1;
      age_old <= (age_old == 3'd7) ? 3'd7 : age_old + 3'd1;
    end
  end

  // the counter takes each accepted beat one cycle late, so that ing_tvalid reaches
  // only the ready flop through a gate or two
  reg  [11:0] credit;
  reg         accepted;
  wire [11:0] credit_left = credit - {11'd0, accepted};
  wire        credit_many = (credit_left > 12'd1);
  wire        credit_one = (credit_left == 12'd1);
  wire        owned_next = credit_add | credit_many | (credit_one & !accept);

  always @(posedge clock) begin
    if (!reset_n) begin
      credit <= 12'd0;
      accepted <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      credit <= credit_left + (credit_add ? {3'd0, credit_count} : 12'd0);
      accepted <= accept;
      ready_reg <= initialized & !valid_old_next & owned_next;
    end
  end

  // stage 1 control
  always @(posedge clock) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      queue_push <= 1'b0;
    end else begin
      stage1_valid <= advance & cur_accepted;
      queue_push <= advance & cur_accepted & needs_push;
    end
    stage1_window <= cur_window;
    stage1_offset <= cur_offset;
    stage1_pass <= cur_pass;
    stage1_push <= needs_push;
    stage1_prompt <= (head_age == 3'd0);
    stage1_age <= (head_age == 3'd7) ? 3'd7 : head_age + 3'd1;
  end

  // a copy of the stage 1 half, so that the flush engine's start does not load stage1_valid
  reg [3:0] stage1_halves;

  always @(posedge clock) begin
    if (!reset_n) begin
      stage1_halves <= 4'd0;
    end else begin
      stage1_halves <= {4{advance & cur_accepted}} & (4'd1 << {cur_window, cur_offset[7]});
    end
  end

  assign stage1_busy = stage1_halves;

  // current block dirty register
  reg        block_valid;
  reg [7:0]  block_rows;
  reg [15:0] block_lanes;
  reg [3:0]  block_groups;
  reg [5:0]  block_address;

  wire [1:0] block_half = block_address[5:4];

  wire [7:0]  beat_row = 8'd1 << stage1_offset[2:0];
  wire [27:0] merged;
  wire [5:0]  beat_block = {stage1_window, stage1_offset[7:3]};

  assign merged[7:0] = beat_row | (block_valid ? block_rows : 8'd0);
  assign merged[23:8] = stage1_lanes | (block_valid ? block_lanes : 16'd0);
  assign merged[27:24] = stage1_groups | (block_valid ? block_groups : 4'd0);

  always @(posedge clock) begin
    if (!reset_n) begin
      block_valid <= 1'b0;
    end else if (stage1_valid) begin
      block_valid <= !stage1_push;
    end
    if (stage1_valid) begin
      block_rows <= merged[7:0];
      block_lanes <= merged[23:8];
      block_groups <= merged[27:24];
      block_address <= beat_block;
    end
  end

  // write-back queue
  wire [33:0] push_entry = {beat_block, merged};
  wire [1:0]  count_after_pop = queue_count - {1'b0, writeback_pop};

  always @(posedge clock) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= count_after_pop + {1'b0, queue_push};
    end
  end

  wire entry_clock;

  lrc_icg u_entry_gate (
    .clock       (clock),
    .enable      (writeback_pop | queue_push),
    .scan_en     (scan_en),
    .gated_clock (entry_clock)
  );

  always @(posedge entry_clock) begin
    if (writeback_pop) begin
      queue_entry[0] <= queue_entry[1];
    end
    if (queue_push) begin
      queue_entry[count_after_pop[0]] <= push_entry;
    end
  end

  // block summary, one bit a dirty-state word
  reg [63:0] summary;

  always @(posedge clock) begin
    if (!reset_n) begin
      summary <= 64'd0;
    end else begin
      if (queue_push) begin
        summary[beat_block] <= 1'b1;
      end
      if (flush_grant && flush_write) begin
        summary[flush_address] <= 1'b0;
      end
    end
  end

  assign block_dirty = summary;

  // stage 1 row known to hold zero, from flops only
  wire row_in_block = block_valid & (block_address == beat_block) & block_rows[stage1_offset[2:0]];

  assign stage1_clean = !summary[beat_block] & !row_in_block;

  // port arbiter: initialization, then write-back, then flush
  // an entry pushed into an empty queue is read on the same edge, to avoid a third
  // entry when a block end, an update end and a new block end follow each other
  wire more_writeback = (count_after_pop != 2'd0) | queue_push;
  wire [5:0] writeback_address = (count_after_pop == 2'd0) ? beat_block : (writeback_pop ? queue_entry[1][33:28] : queue_entry[0][33:28]);

  assign flush_grant = !init_dirty_write & !op_writeback_read & !more_writeback & flush_request;

  always @(posedge clock) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
      writeback_reading <= 1'b0;
      writeback_writing <= 1'b0;
      flush_read_valid <= 1'b0;
    end else begin
      flush_read_valid <= op_valid & !op_write & (op_source == SOURCE_FLUSH);
      writeback_reading <= !init_dirty_write & !op_writeback_read & more_writeback;
      writeback_writing <= !init_dirty_write & op_writeback_read;
      if (init_dirty_write) begin
        op_valid <= 1'b1;
        op_write <= 1'b1;
        op_source <= SOURCE_INIT;
        op_address <= init_address;
      end else if (op_writeback_read) begin
        op_valid <= 1'b1;
        op_write <= 1'b1;
        op_source <= SOURCE_WRITEBACK;
      end else if (more_writeback) begin
        op_valid <= 1'b1;
        op_write <= 1'b0;
        op_source <= SOURCE_WRITEBACK;
        op_address <= writeback_address;
      end else if (flush_request) begin
        op_valid <= 1'b1;
        op_write <= flush_write;
        op_source <= SOURCE_FLUSH;
        op_address <= flush_address;
      end else begin
        op_valid <= 1'b0;
      end
    end
  end

  wire [27:0] read_data;
  wire [27:0] write_data = (op_source == SOURCE_WRITEBACK) ? (read_data | queue_entry[0][27:0]) : 28'd0;

  lrc_dirty_ram u_dirty_state (
    .clock        (clock),
    .scan_en      (scan_en),
    .enable       (op_valid),
    .write_enable (op_write),
    .address      (op_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  assign dirty_read_data = read_data;

  // dirty state still on its way to the SRAM, by window half
  genvar half;
  generate
    for (half = 0; half < 4; half = half + 1) begin : gen_busy
      wire in_block = block_valid & (block_half == half);
      wire in_first = (queue_count != 2'd0) & (queue_entry[0][33:32] == half);
      wire in_second = (queue_count == 2'd2) & (queue_entry[1][33:32] == half);
      assign writeback_busy[half] = in_block | in_first | in_second;
    end
  endgenerate

endmodule
