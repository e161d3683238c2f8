module lrc_dispatch #(
  parameter ENGINES = 4,
  parameter GRADE = 1125
) (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        initialized,

  input  wire        dsc_valid,
  input  wire [63:0] dsc_data,
  input  wire        dsc_ready_port,
  output reg         dsc_ready_reg,

  output reg         credit_add,
  output reg  [8:0]  credit_count,

  input  wire        advance,
  output wire        cur_valid,
  output wire        cur_accepted,
  output wire        cur_window,
  output wire [1:0]  cur_pass,
  output wire [7:0]  cur_offset,
  output wire        cur_last_beat,
  output wire [2:0]  cur_flush_count,
  output wire        cur_set,
  output wire [1:0]  cur_generation,
  output wire        cur_last_half,

  output wire        load_request,
  output wire [7:0]  load_base,
  output wire        load_set,
  output wire [1:0]  load_generation,
  input  wire        load_take,

  input  wire        flush_room,
  output wire        flush_push,
  output wire        flush_window,
  output wire [1:0]  flush_parity_set,
  output wire [2:0]  flush_sequence,

  output wire        error_profile,
  output wire        error_range,
  output wire        error_opcode,
  output wire        error_parity_set,
  output wire        queue_empty,
  output wire        update_open
);

  localparam DEPTH = 4;
  localparam ENTRY_WIDTH = 36;

  // update queue entry fields
  localparam F_ACCEPTED = 0;
  localparam F_WINDOW = 1;
  localparam F_PASS = 2;
  localparam F_OFFSET = 4;
  localparam F_LEFT = 12;
  localparam F_FCOUNT = 20;
  localparam F_SET = 23;
  localparam F_GEN = 24;
  localparam F_BASE = 26;
  localparam F_LAST_HALF = 34;
  localparam F_LOAD_STARTED = 35;

  // descriptor queue
  wire [27*DEPTH-1:0] descriptors;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  count;

  wire       push = dsc_valid & dsc_ready_port;
  wire       head_valid = (count != 3'd0);
  wire [26:0] head = descriptors[27*read_pointer +: 27];
  wire [1:0]  head_opcode = head[1:0];
  wire        head_window = head[2];
  wire [5:0]  head_profile = head[8:3];
  wire [1:0]  head_pass = head[10:9];
  wire [7:0]  head_offset = head[18:11];
  wire [7:0]  head_count = head[26:19];

  // current update, which owns the next ingress beat, and two pending updates behind it
  reg [ENTRY_WIDTH-1:0] current;
  reg                   current_valid;
  reg [ENTRY_WIDTH-1:0] pending [0:1];
  reg [1:0]             pending_count;

  // window state
  reg [1:0] set_latch [0:1];
  reg [1:0] latch_full;
  reg [2:0] flushes_dispatched [0:1];
  reg       next_set;
  reg [1:0] next_generation;

  // head decode
  wire [8:0] end_sum = {1'b0, head_offset} + {1'b0, head_count};
  wire [1:0] parity_set = (ENGINES == 2) ? {1'b0, head_pass[1]} : head_pass;
  wire       bad_profile = (head_profile >= 6'd48);
  wire       bad_range = end_sum[8];
  wire       bad_parity_set = latch_full[head_window] & (set_latch[head_window] != parity_set);
  wire       refused = bad_profile | bad_range | bad_parity_set;

  wire is_update = head_valid & (head_opcode == 2'd0);
  wire is_flush = head_valid & (head_opcode == 2'd1);
  wire is_reserved = head_valid & head_opcode[1];

  wire take_update = is_update & (pending_count != 2'd2);
  wire take_flush = is_flush & flush_room & (pending_count == 2'd0);
  wire pop = take_update | take_flush | is_reserved;
  wire accept_update = take_update & !refused;

  wire [ENTRY_WIDTH-1:0] new_entry;

  assign new_entry[F_ACCEPTED] = !refused;
  assign new_entry[F_WINDOW] = head_window;
  assign new_entry[F_PASS +: 2] = head_pass;
  assign new_entry[F_OFFSET +: 8] = head_offset;
  assign new_entry[F_LEFT +: 8] = head_count;
  assign new_entry[F_FCOUNT +: 3] = flushes_dispatched[head_window];
  assign new_entry[F_SET] = next_set;
  assign new_entry[F_GEN +: 2] = next_generation;
  assign new_entry[F_BASE +: 8] = {head_profile, 2'b00} + {2'b00, head_profile};
  assign new_entry[F_LAST_HALF] = end_sum[7];
  assign new_entry[F_LOAD_STARTED] = 1'b0;

  // the updates in order: current, then the pending ones
  wire [ENTRY_WIDTH-1:0] first_pending = pending[0];
  wire [ENTRY_WIDTH-1:0] second_pending = pending[1];
  wire                   first_present = (pending_count != 2'd0);
  wire                   second_present = (pending_count == 2'd2);
  wire                   cur_done = advance & (current[F_LEFT +: 8] == 8'd0);

  // profile load request, oldest accepted update not yet loading; its set is free once no
  // earlier update uses it, and the update leaving this cycle does not count
  wire want_current = current_valid & current[F_ACCEPTED] & !current[F_LOAD_STARTED];
  wire want_first = first_present & first_pending[F_ACCEPTED] & !first_pending[F_LOAD_STARTED];
  wire want_second = second_present & second_pending[F_ACCEPTED] & !second_pending[F_LOAD_STARTED];

  wire current_holds_first = current_valid & current[F_ACCEPTED] & (current[F_SET] == first_pending[F_SET]) & !cur_done;
  wire current_holds_second = current_valid & current[F_ACCEPTED] & (current[F_SET] == second_pending[F_SET]) & !cur_done;
  wire first_holds_second = first_pending[F_ACCEPTED] & (first_pending[F_SET] == second_pending[F_SET]);

  reg [1:0]             request_slot;
  reg                   request_found;
  reg                   set_busy;
  reg [ENTRY_WIDTH-1:0] requested;

  always @* begin
    request_found = 1'b1;
    request_slot = 2'd0;
    set_busy = 1'b0;
    requested = current;
    if (want_current) begin
      request_slot = 2'd0;
    end else if (want_first) begin
      request_slot = 2'd1;
      requested = first_pending;
      set_busy = current_holds_first;
    end else if (want_second) begin
      request_slot = 2'd2;
      requested = second_pending;
      set_busy = current_holds_second | first_holds_second;
    end else begin
      request_found = 1'b0;
    end
  end

  wire mark_load = load_request & load_take;

  assign load_request = request_found & !set_busy;
  assign load_base = requested[F_BASE +: 8];
  assign load_set = requested[F_SET];
  assign load_generation = requested[F_GEN +: 2];

  // current update
  wire move_up = (!current_valid | cur_done) & first_present;

  reg [ENTRY_WIDTH-1:0] current_next;

  always @* begin
    current_next = current;
    if (advance) begin
      current_next[F_OFFSET +: 8] = current[F_OFFSET +: 8] + 8'd1;
      current_next[F_LEFT +: 8] = current[F_LEFT +: 8] - 8'd1;
    end
    if (mark_load && (request_slot == 2'd0)) begin
      current_next[F_LOAD_STARTED] = 1'b1;
    end
    if (move_up) begin
      current_next = first_pending;
      if (mark_load && (request_slot == 2'd1)) begin
        current_next[F_LOAD_STARTED] = 1'b1;
      end
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
    end else if (move_up) begin
      current_valid <= 1'b1;
    end else if (cur_done) begin
      current_valid <= 1'b0;
    end
  end

  // the update entries can change only while an update is current, pending or queued
  wire current_clock;
  wire pending_clock;

  lrc_icg u_current_gate (
    .clock       (clock),
    .enable      (current_valid | first_present),
    .scan_en     (scan_en),
    .gated_clock (current_clock)
  );

  lrc_icg u_pending_gate (
    .clock       (clock),
    .enable      (first_present | head_valid),
    .scan_en     (scan_en),
    .gated_clock (pending_clock)
  );

  always @(posedge current_clock) begin
    current <= current_next;
  end

  // pending updates, oldest in entry 0
  wire [1:0] pending_after_move = pending_count - {1'b0, move_up};
  wire       mark_second = mark_load & (request_slot == 2'd2);

  always @(posedge clock) begin
    if (!reset_n) begin
      pending_count <= 2'd0;
    end else begin
      pending_count <= pending_after_move + {1'b0, take_update};
    end
  end

  always @(posedge pending_clock) begin
    if (move_up) begin
      pending[0] <= second_pending;
      pending[0][F_LOAD_STARTED] <= second_pending[F_LOAD_STARTED] | mark_second;
    end else if (mark_load && (request_slot == 2'd1)) begin
      pending[0][F_LOAD_STARTED] <= 1'b1;
    end
    if (mark_second) begin
      pending[1][F_LOAD_STARTED] <= 1'b1;
    end
    if (take_update) begin
      pending[pending_after_move[0]] <= new_entry;
    end
  end

  // descriptor queue registers
  wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

  // ready for the next cycle; the faster grade works out both outcomes from the count and
  // the pop alone, so that the port's valid, which comes late, only selects between them
  // (the count never exceeds DEPTH, and a pop needs a queued descriptor)
  wire       ready_next;
  generate
    if (GRADE == 1250) begin : g_ready_early
      wire [2:0] count_kept = count - {2'd0, pop};
      wire       ready_pushed = (count_kept < DEPTH - 1);
      wire       ready_kept = (count_kept < DEPTH);
      assign ready_next = push ? ready_pushed : ready_kept;
    end else begin : g_ready
      assign ready_next = (count_next < DEPTH);
    end
  endgenerate

  always @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      dsc_ready_reg <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      dsc_ready_reg <= initialized & ready_next;
    end
  end

  // the free slot takes the port's data on every cycle, so that dsc_valid reaches
  // only the pointer, the count and the ready flop; each entry has a gate that the
  // pointer and the count open, and never the port's valid, which comes too late for it
  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_entry
      localparam [1:0] SLOT = slot;

      wire       entry_clock;
      reg [26:0] entry;

      lrc_icg u_entry_gate (
        .clock       (clock),
        .enable      ((count != DEPTH) & (write_pointer == SLOT)),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= dsc_data[26:0];
      end

      assign descriptors[27*slot +: 27] = entry;
    end
  endgenerate

  // beats owned by each queued update
  always @(posedge clock) begin
    if (!reset_n) begin
      credit_add <= 1'b0;
    end else begin
      credit_add <= push & (dsc_data[1:0] == 2'd0);
    end
    credit_count <= {1'b0, dsc_data[26:19]} + 9'd1;
  end

  // parity-set latches and flush counts
  always @(posedge clock) begin
    if (!reset_n) begin
      latch_full <= 2'b00;
      set_latch[0] <= 2'd0;
      set_latch[1] <= 2'd0;
      flushes_dispatched[0] <= 3'd0;
      flushes_dispatched[1] <= 3'd0;
      next_set <= 1'b0;
      next_generation <= 2'd0;
    end else begin
      if (accept_update) begin
        next_set <= !next_set;
        next_generation <= next_generation + 2'd1;
        if (!latch_full[head_window]) begin
          latch_full[head_window] <= 1'b1;
          set_latch[head_window] <= parity_set;
        end
      end
      if (take_flush) begin
        latch_full[head_window] <= 1'b0;
        flushes_dispatched[head_window] <= flushes_dispatched[head_window] + 3'd1;
      end
    end
  end

  assign flush_push = take_flush;
  assign flush_window = head_window;
  assign flush_parity_set = latch_full[head_window] ? set_latch[head_window] : 2'd0;
  assign flush_sequence = flushes_dispatched[head_window];

  assign error_profile = take_update & bad_profile;
  assign error_range = take_update & bad_range;
  assign error_parity_set = take_update & bad_parity_set;
  assign error_opcode = is_reserved;

  assign cur_valid = current_valid;
  assign cur_accepted = current[F_ACCEPTED];
  assign cur_window = current[F_WINDOW];
  assign cur_pass = current[F_PASS +: 2];
  assign cur_offset = current[F_OFFSET +: 8];
  assign cur_last_beat = (current[F_LEFT +: 8] == 8'd0);
  assign cur_flush_count = current[F_FCOUNT +: 3];
  assign cur_set = current[F_SET];
  assign cur_generation = current[F_GEN +: 2];
  assign cur_last_half = current[F_LAST_HALF];

  assign queue_empty = (count == 3'd0);
  assign update_open = cur_valid;

endmodule
