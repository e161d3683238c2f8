module lrc_accumulator #(
  parameter ENGINES = 4
) (
  input  wire                    clock,
  input  wire                    reset_n,
  input  wire                    scan_en,

  // stage 1
  input  wire                    stage1_valid,
  input  wire                    stage1_window,
  input  wire [7:0]              stage1_offset,
  input  wire [1:0]              stage1_pass,
  input  wire [3:0]              engine_mask,
  input  wire [3:0]              group_hits,
  input  wire                    stage1_prompt,
  input  wire [2:0]              stage1_age,
  input  wire                    stage1_clean,

  // row delta, registered at the end of stage 2
  input  wire [16*ENGINES-1:0]   engine_deltas,
  input  wire [63:0]             group_deltas,

  // flush engine
  input  wire                    flush_read,
  input  wire [1:0]              flush_read_half,
  input  wire [6:0]              flush_read_address,
  output wire [127:0]            flush_row,

  // initialization
  input  wire                    init_clear,
  input  wire [6:0]              init_address,

  output wire [3:0]              pipe_busy
);

  // stage 1 slot mask
  wire [3:0] global_slots;

  generate
    if (ENGINES == 4) begin : gen_slots4
      assign global_slots = engine_mask;
    end else if (ENGINES == 3) begin : gen_slots3
      assign global_slots = {1'b0, engine_mask[2:0]};
    end else begin : gen_slots2
      assign global_slots = stage1_pass[0] ? {engine_mask[1:0], 2'b00} : {2'b00, engine_mask[1:0]};
    end
  endgenerate

  wire [3:0] local_slots = (stage1_pass == 2'd0) ? group_hits : 4'd0;

  // stage 2, read address at the macro pins
  reg       stage2_valid;
  reg       stage2_skip;
  reg [8:0] stage2_row;
  reg [1:0] stage2_pass;
  reg [7:0] stage2_slots;
  reg       stage2_prompt;
  reg [2:0] stage2_age;

  // reads that the merge will not use
  reg       stage3_valid;
  reg [8:0] stage3_row;

  wire [8:0] stage1_row = {stage1_window, stage1_offset};
  wire       forward_ahead = (stage2_valid & (stage2_row == stage1_row)) | (stage3_valid & (stage3_row == stage1_row));

  // stage2_skip marks a valid beat whose read clock stays shut; the skip counting
  // bench reads it and stage2_valid by name, so both names must stay
  always @(posedge clock) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_skip <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_skip <= stage1_valid & (forward_ahead | stage1_clean);
    end
    stage2_row <= {stage1_window, stage1_offset};
    stage2_pass <= stage1_pass;
    stage2_slots <= {local_slots, global_slots};
    stage2_prompt <= stage1_prompt;
    stage2_age <= stage1_age + 3'd1;
  end

  // stage 3
  reg       stage3_skip;
  reg       stage3_take4;
  reg       stage3_take5;
  reg       stage3_take_read;
  reg [1:0] stage3_pass;
  reg [7:0] stage3_slots;
  reg       stage3_prompt;
  reg [2:0] stage3_age;

  always @(posedge clock) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_skip <= stage2_skip;
    stage3_row <= stage2_row;
    stage3_pass <= stage2_pass;
    stage3_slots <= stage2_slots;
    stage3_prompt <= stage2_prompt;
    stage3_age <= stage2_age + 3'd1;
  end

  // stage 4 write register and stage 5 forward register
  reg         stage4_valid;
  reg [8:0]   stage4_row;
  reg [127:0] stage4_data;
  reg         stage4_prompt;
  reg [2:0]   stage4_age;
  reg         stage5_valid;
  reg [8:0]   stage5_row;
  reg [127:0] stage5_data;

  // merge selects, registered one stage early because stages 3 to 5 never hold,
  // so that the row compares stay off the 128-bit merge
  wire stage2_ahead3 = stage3_valid & (stage3_row == stage2_row);
  wire stage2_ahead4 = stage4_valid & (stage4_row == stage2_row);

  always @(posedge clock) begin
    stage3_take4 <= stage2_ahead3;
    stage3_take5 <= !stage2_ahead3 & stage2_ahead4;
    stage3_take_read <= !stage2_ahead3 & !stage2_ahead4 & !stage2_skip;
  end

  // macro read data by window half, local half above global
  wire [127:0] half_read [0:3];

  // row delta
  wire [63:0] global_delta;

  generate
    if (ENGINES == 4) begin : gen_delta4
      assign global_delta = engine_deltas;
    end else if (ENGINES == 3) begin : gen_delta3
      assign global_delta = {16'd0, engine_deltas};
    end else begin : gen_delta2
      assign global_delta = stage3_pass[0] ? {engine_deltas, 32'd0} : {32'd0, engine_deltas};
    end
  endgenerate

  wire [127:0] row_delta = {group_deltas, global_delta};

  // stage 3 merge, whole rows forwarded from stage 4 or stage 5
  // a skipped read leaves the macro output on whatever it read last (a flushed row,
  // for instance), so a skipped beat that no forward covers must take zero
  wire         from_stage4 = stage4_valid & (stage4_row == stage3_row);
  wire         from_stage5 = stage5_valid & (stage5_row == stage3_row);
  wire         take_read = stage3_take_read;
  wire [127:0] read_row = half_read[{stage3_row[8], stage3_row[7]}];
  wire [127:0] base = ({128{stage3_take4}} & stage4_data) | ({128{stage3_take5}} & stage5_data) | ({128{take_read}} & read_row);
  wire [127:0] slot_bits;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : gen_slot
      assign slot_bits[16*slot +: 16] = {16{stage3_slots[slot]}};
    end
  endgenerate

  wire [127:0] merged = base ^ (row_delta & slot_bits);

  always @(posedge clock) begin
    if (!reset_n) begin
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
    stage4_row <= stage3_row;
    stage4_data <= merged;
    stage4_prompt <= stage3_prompt;
    stage4_age <= stage3_age + 3'd1;
    stage5_row <= stage4_row;
    stage5_data <= stage4_data;
  end

  // macro pins, eight macros as {window, half, global or local}
  reg [1:0] flush_half_read;

  always @(posedge clock) begin
    flush_half_read <= flush_read_half;
  end

  assign flush_row = half_read[flush_half_read];

  // a flush zeroes each row one cycle after reading it
  wire [6:0] zero_address = init_clear ? init_address : flush_read_address;
  wire [3:0] zero_pending;
  wire [3:0] update_clocked;

  genvar window;
  genvar half;
  genvar part;
  generate
    for (window = 0; window < 2; window = window + 1) begin : gen_window
      for (half = 0; half < 2; half = half + 1) begin : gen_half
        localparam [1:0] HERE = 2*window + half;

        wire update_read = stage2_valid & !stage2_skip & (stage2_row[8:7] == HERE);
        wire flush_reads_here = flush_read & (flush_read_half == HERE);
        wire read_enable = update_read | flush_reads_here;
        wire [6:0] read_address = flush_reads_here ? flush_read_address : stage2_row[6:0];
        wire update_next = stage3_valid & (stage3_row[8:7] == HERE);
        wire zero_next = init_clear | flush_reads_here;

        // write controls are registered beside each macro, so that the clear and the
        // flush reach the macro pins from a local flop and not through a wide fanout
        for (part = 0; part < 2; part = part + 1) begin : gen_part
          wire [3:0] slots_next = stage3_slots[4*part +: 4];
          reg        write_enable;
          reg        write_zero;
          reg [6:0]  write_address;
          reg [3:0]  write_slots;
          wire [63:0] write_mask;
          wire [63:0] write_data = write_zero ? 64'd0 : stage4_data[64*part +: 64];

          always @(posedge clock) begin
            write_enable <= zero_next | (update_next & (slots_next != 4'd0));
            write_zero <= zero_next;
            write_address <= zero_next ? zero_address : stage3_row[6:0];
            write_slots <= zero_next ? 4'hF : slots_next;
          end

          for (slot = 0; slot < 4; slot = slot + 1) begin : gen_mask
            assign write_mask[16*slot +: 16] = {16{write_slots[slot]}};
          end

          lrc_acc_ram u_ram (
            .clock         (clock),
            .scan_en       (scan_en),
            .read_enable   (read_enable),
            .read_address  (read_address),
            .read_data     (half_read[HERE][64*part +: 64]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .write_mask    (write_mask)
          );
        end

        assign zero_pending[HERE] = gen_part[0].write_zero;

        // read clock opened for the update's own address, for the merge check
        reg read_taken;

        always @(posedge clock) begin
          read_taken <= read_enable & (read_address == stage2_row[6:0]) & stage2_valid & (stage2_row[8:7] == HERE);
        end

        assign update_clocked[HERE] = read_taken;
      end
    end
  endgenerate

  // halves with a beat in stages 2 to 4, registered from the stages one step earlier
  reg [3:0] pipe_halves;

  always @(posedge clock) begin
    if (!reset_n) begin
      pipe_halves <= 4'd0;
    end else begin
      pipe_halves <= ({4{stage1_valid}} & (4'd1 << {stage1_window, stage1_offset[7]})) | ({4{stage2_valid}} & (4'd1 << stage2_row[8:7])) | ({4{stage3_valid}} & (4'd1 << stage3_row[8:7]));
    end
  end

  assign pipe_busy = pipe_halves;

  // read taken on the same edge as a write of the same row
  reg stage3_collided;

  always @(posedge clock) begin
    stage3_collided <= stage2_valid & stage2_ahead4;
  end

  // pipeline checks: an undefined read is never merged, a merged read was clocked for
  // the beat's own row, an uncontended beat is written 5 cycles after its ingress register
  // (bound 7), and a half being flushed is never read or written by the pipeline
  always @(posedge clock) begin
    if (reset_n) begin
      assert (!(stage3_valid && stage3_collided && !from_stage4 && !from_stage5));
      assert (!(stage3_valid && ((stage3_take4 != from_stage4) || (stage3_take5 != (from_stage5 && !from_stage4)))));
      assert (!(stage3_valid && take_read && (from_stage4 || from_stage5 || stage3_skip)));
      assert (!(stage3_valid && take_read && !update_clocked[stage3_row[8:7]]));
      assert (!(stage4_valid && stage4_prompt && (stage4_age != 3'd4)));
      assert (!(stage4_valid && zero_pending[stage4_row[8:7]]));
      assert (!(stage2_valid && zero_pending[stage2_row[8:7]]));
    end
  end

endmodule
