module lrc_flush (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_en,

  // flushes from the dispatcher
  input  wire         flush_push,
  input  wire         flush_window,
  input  wire [1:0]   flush_parity_set,
  input  wire [2:0]   flush_sequence,
  output wire         flush_room,

  // work still ahead of a flush
  input  wire         cur_valid,
  input  wire         cur_accepted,
  input  wire         cur_window,
  input  wire [2:0]   cur_flush_count,
  input  wire         cur_first_half,
  input  wire         cur_last_half,
  input  wire [3:0]   pipe_busy,
  input  wire [3:0]   writeback_busy,
  input  wire [63:0]  block_dirty,

  // dirty state port
  output wire         dirty_request,
  output wire         dirty_write,
  output wire [5:0]   dirty_address,
  input  wire         dirty_grant,
  input  wire         dirty_read_valid,
  input  wire [27:0]  dirty_read_data,

  // accumulator ports of the half being flushed
  output reg          read_valid,
  output reg  [1:0]   read_half,
  output reg  [6:0]   read_address,
  input  wire [127:0] row_data,

  // egress
  output reg          egress_push,
  output reg  [127:0] egress_data,
  output reg  [31:0]  egress_user,
  output reg          egress_last,
  input  wire         egress_pop,

  output wire [11:0]  cleared_count,
  output wire         running
);

  // flush queue
  reg       queue_window [0:1];
  reg [1:0] queue_set [0:1];
  reg [2:0] queue_sequence [0:1];
  reg [1:0] queue_fetched;
  reg [1:0] queue_count;

  wire queue_pop;

  assign flush_room = (queue_count != 2'd2);

  always @(posedge clock) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, flush_push} - {1'b0, queue_pop};
    end
  end

  // halves cleared by each window's flushes, counted modulo 8
  reg [2:0] cleared [0:3];

  assign cleared_count = {cleared[3], cleared[2], cleared[1], cleared[0]};

  // fetcher: reads the dirty words of a half into the word buffer
  localparam FETCH_WAIT = 2'd0;
  localparam FETCH_SCAN = 2'd1;
  localparam FETCH_CAPTURE = 2'd2;
  localparam FETCH_ZERO = 2'd3;

  reg [1:0]  fetch_state;
  reg        fetch_half;
  reg        fetch_window;
  reg [15:0] fetch_blocks;
  reg [3:0]  fetch_block;
  reg [5:0]  zero_address;

  wire       target_valid = (queue_count != 2'd0) & !(queue_fetched[0] & (queue_count == 2'd1)) & !(queue_fetched[0] & queue_fetched[1]);
  wire       target = queue_fetched[0];
  wire       target_window = queue_window[target];
  wire [2:0] target_sequence = queue_sequence[target];
  wire [1:0] target_half = {target_window, fetch_half};

  // the half may start once every earlier update and flush of the window is done with it
  wire earlier_update = cur_valid & cur_accepted & (cur_window == target_window) & (cur_flush_count == target_sequence) & (fetch_half ? cur_last_half : cur_first_half);
  wire earlier_flush = (cleared[target_half] != target_sequence);
  wire half_free = !earlier_update & !earlier_flush & !pipe_busy[target_half] & !writeback_busy[target_half];

  reg [3:0] lowest_block;
  integer   scan;

  always @* begin
    lowest_block = 4'd0;
    for (scan = 15; scan >= 0; scan = scan - 1) begin
      if (fetch_blocks[scan]) begin
        lowest_block = scan[3:0];
      end
    end
  end

  // word buffer, two entries
  localparam W_ROWS = 0;
  localparam W_LANES = 8;
  localparam W_GROUPS = 24;
  localparam W_BLOCK = 28;
  localparam W_HALF = 32;
  localparam W_LAST_HALF = 33;
  localparam W_LAST_FLUSH = 34;
  localparam W_MARKER = 35;
  localparam W_SINGLE = 36;

  function at_most_one(input [7:0] rows);
    at_most_one = ((rows & (rows - 8'd1)) == 8'd0);
  endfunction

  reg  [36:0] word [0:1];
  reg  [1:0]  word_count;
  wire        word_room = (word_count != 2'd2);
  wire        blocks_left = (fetch_blocks != 16'd0);

  wire        push_marker = (fetch_state == FETCH_SCAN) & !blocks_left & word_room;
  wire        push_word = (fetch_state == FETCH_CAPTURE) & dirty_read_valid;
  wire        half_fetched = push_marker | (push_word & !blocks_left);
  wire [36:0] new_word;

  assign new_word[W_ROWS +: 8] = push_word ? dirty_read_data[7:0] : 8'd0;
  assign new_word[W_LANES +: 16] = dirty_read_data[23:8];
  assign new_word[W_GROUPS +: 4] = dirty_read_data[27:24];
  assign new_word[W_BLOCK +: 4] = fetch_block;
  assign new_word[W_HALF] = fetch_half;
  assign new_word[W_LAST_HALF] = !blocks_left;
  assign new_word[W_LAST_FLUSH] = !blocks_left & fetch_half;
  assign new_word[W_MARKER] = push_marker;
  assign new_word[W_SINGLE] = push_marker | at_most_one(dirty_read_data[7:0]);

  assign dirty_request = ((fetch_state == FETCH_SCAN) & blocks_left & word_room) | (fetch_state == FETCH_ZERO);
  assign dirty_write = (fetch_state == FETCH_ZERO);
  assign dirty_address = (fetch_state == FETCH_ZERO) ? zero_address : {fetch_window, fetch_half, lowest_block};

  always @(posedge clock) begin
    if (!reset_n) begin
      fetch_state <= FETCH_WAIT;
      fetch_half <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_WAIT: begin
          if (target_valid && half_free) begin
            fetch_state <= FETCH_SCAN;
          end
        end
        FETCH_SCAN: begin
          if (push_marker) begin
            fetch_state <= FETCH_WAIT;
            fetch_half <= !fetch_half;
          end else if (dirty_grant) begin
            fetch_state <= FETCH_CAPTURE;
          end
        end
        FETCH_CAPTURE: begin
          if (dirty_read_valid) begin
            fetch_state <= FETCH_ZERO;
            if (!blocks_left) begin
              fetch_half <= !fetch_half;
            end
          end
        end
        default: begin
          if (dirty_grant) begin
            fetch_state <= blocks_left ? FETCH_SCAN : FETCH_WAIT;
          end
        end
      endcase
    end
  end

  // the buffer rests while no half is waiting to be fetched
  wire fetch_clock;

  lrc_icg u_fetch_gate (
    .clock       (clock),
    .enable      ((fetch_state != FETCH_WAIT) | target_valid),
    .scan_en     (scan_en),
    .gated_clock (fetch_clock)
  );

  always @(posedge fetch_clock) begin
    // the buffer follows the target while waiting, so that the start condition
    // does not reach its enable
    if (fetch_state == FETCH_WAIT) begin
      fetch_window <= target_window;
      fetch_blocks <= block_dirty[16*target_half +: 16];
    end else if ((fetch_state == FETCH_SCAN) && dirty_grant) begin
      fetch_blocks <= fetch_blocks & ~(16'd1 << lowest_block);
      fetch_block <= lowest_block;
      zero_address <= {fetch_window, fetch_half, lowest_block};
    end
  end

  // streamer: one row read a cycle from the head word
  reg [2:0] credit;

  wire [36:0] head = word[0];
  wire        head_valid = (word_count != 2'd0);
  wire        head_marker = head_valid & head[W_MARKER];
  wire [7:0]  head_rows = head[W_ROWS +: 8];
  wire        stream_window = queue_window[0];
  wire [1:0]  stream_set = queue_set[0];

  reg [2:0] lowest_row;
  integer   row_scan;

  always @* begin
    lowest_row = 3'd0;
    for (row_scan = 7; row_scan >= 0; row_scan = row_scan - 1) begin
      if (head_rows[row_scan]) begin
        lowest_row = row_scan[2:0];
      end
    end
  end

  wire [7:0] rows_after = head_rows & ~(8'd1 << lowest_row);

  // each word carries a flag that it has at most one row left, so that the word's
  // pop does not wait for the row search
  wire last_row = head[W_SINGLE];

  // rows on their way to the held register
  reg         tag0_valid;
  reg         tag0_final;
  reg [31:0]  tag0_user;
  reg         tag1_valid;
  reg         tag1_final;
  reg [31:0]  tag1_user;

  reg         held_valid;
  reg         held_last;
  reg [127:0] held_data;
  reg [31:0]  held_user;

  wire in_flight = tag0_valid | tag1_valid;
  wire final_marker = head_marker & head[W_LAST_FLUSH];
  wire finish_ready = !in_flight & !(held_valid & held_last) & (held_valid | (credit != 3'd0));

  // the last row of a half waits for the zero write of its dirty word to be granted, because
  // that row clears the half for later beats, whose write-back must read the zeroed word
  wire zero_waiting = (fetch_state == FETCH_ZERO) & !dirty_grant;
  wire clears_half = last_row & head[W_LAST_HALF];
  wire issue_row = head_valid & !head_marker & (credit != 3'd0) & !(clears_half & zero_waiting);
  wire row_word_done = issue_row & last_row;
  wire marker_done = head_marker & (!head[W_LAST_FLUSH] | finish_ready);
  wire word_pop = row_word_done | marker_done;
  wire half_done = (row_word_done & head[W_LAST_HALF]) | marker_done;
  wire empty_beat = final_marker & finish_ready & !held_valid;

  assign queue_pop = (row_word_done & head[W_LAST_FLUSH]) | (marker_done & head[W_LAST_FLUSH]);

  // word buffer registers
  wire [1:0] words_after_pop = word_count - {1'b0, word_pop};

  always @(posedge clock) begin
    if (!reset_n) begin
      word_count <= 2'd0;
    end else begin
      word_count <= words_after_pop + {1'b0, push_marker | push_word};
    end
  end

  // the buffer can change only with a word in it or a fetch under way; the pop itself
  // is too deep a signal for a gate
  wire word_clock;

  lrc_icg u_word_gate (
    .clock       (clock),
    .enable      (head_valid | (fetch_state == FETCH_SCAN) | (fetch_state == FETCH_CAPTURE)),
    .scan_en     (scan_en),
    .gated_clock (word_clock)
  );

  always @(posedge word_clock) begin
    if (word_pop) begin
      word[0] <= word[1];
    end else if (issue_row) begin
      word[0][W_ROWS +: 8] <= rows_after;
      word[0][W_SINGLE] <= at_most_one(rows_after);
    end
    if (push_marker || push_word) begin
      word[words_after_pop[0]] <= new_word;
    end
  end

  // queue registers
  wire [1:0] count_after_queue_pop = queue_count - {1'b0, queue_pop};
  wire       queue_slot = count_after_queue_pop[0];

  wire queue_clock;

  lrc_icg u_queue_gate (
    .clock       (clock),
    .enable      (queue_pop | flush_push),
    .scan_en     (scan_en),
    .gated_clock (queue_clock)
  );

  always @(posedge queue_clock) begin
    if (queue_pop) begin
      queue_window[0] <= queue_window[1];
      queue_set[0] <= queue_set[1];
      queue_sequence[0] <= queue_sequence[1];
    end
    if (flush_push) begin
      queue_window[queue_slot] <= flush_window;
      queue_set[queue_slot] <= flush_parity_set;
      queue_sequence[queue_slot] <= flush_sequence;
    end
  end

  reg [1:0] fetched_next;

  always @* begin
    fetched_next = queue_fetched;
    if (half_fetched && fetch_half) begin
      fetched_next[target] = 1'b1;
    end
    if (queue_pop) begin
      fetched_next = {1'b0, fetched_next[1]};
    end
    if (flush_push) begin
      fetched_next[queue_slot] = 1'b0;
    end
  end

  always @(posedge clock) begin
    if (!reset_n) begin
      queue_fetched <= 2'b00;
    end else begin
      queue_fetched <= fetched_next;
    end
  end

  // cleared halves
  wire [1:0] done_half = {stream_window, head[W_HALF]};

  always @(posedge clock) begin
    if (!reset_n) begin
      cleared[0] <= 3'd0;
      cleared[1] <= 3'd0;
      cleared[2] <= 3'd0;
      cleared[3] <= 3'd0;
    end else if (half_done) begin
      cleared[done_half] <= cleared[done_half] + 3'd1;
    end
  end

  // row read, zeroed by the accumulator one cycle later
  always @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      tag0_valid <= 1'b0;
      tag1_valid <= 1'b0;
    end else begin
      read_valid <= issue_row;
      tag0_valid <= issue_row;
      tag1_valid <= tag0_valid;
    end
  end

  // address and label of each row move only with the row
  wire tag0_clock;
  wire tag1_clock;

  lrc_icg u_tag0_gate (
    .clock       (clock),
    .enable      (issue_row),
    .scan_en     (scan_en),
    .gated_clock (tag0_clock)
  );

  lrc_icg u_tag1_gate (
    .clock       (clock),
    .enable      (tag0_valid),
    .scan_en     (scan_en),
    .gated_clock (tag1_clock)
  );

  always @(posedge tag0_clock) begin
    read_half <= {stream_window, head[W_HALF]};
    read_address <= {head[W_BLOCK +: 4], lowest_row};
    tag0_final <= head[W_LAST_FLUSH] & last_row;
    tag0_user <= {head[W_GROUPS +: 4], head[W_LANES +: 16], 1'b0, stream_set, stream_window, head[W_HALF], head[W_BLOCK +: 4], lowest_row};
  end

  always @(posedge tag1_clock) begin
    tag1_final <= tag0_final;
    tag1_user <= tag0_user;
  end

  // held row, so that the last row of a flush can carry tlast
  always @(posedge clock) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else if (tag1_valid) begin
      held_valid <= 1'b1;
      held_last <= tag1_final;
    end else if (held_valid && held_last) begin
      held_valid <= 1'b0;
      held_last <= 1'b0;
    end else if (final_marker && finish_ready) begin
      held_last <= held_valid;
    end
  end

  wire held_clock;

  lrc_icg u_held_gate (
    .clock       (clock),
    .enable      (tag1_valid),
    .scan_en     (scan_en),
    .gated_clock (held_clock)
  );

  always @(posedge held_clock) begin
    held_data <= row_data;
    held_user <= tag1_user;
  end

  always @* begin
    egress_push = (held_valid & (tag1_valid | held_last)) | empty_beat;
    egress_data = held_valid ? held_data : 128'd0;
    egress_user = held_valid ? held_user : {20'd0, 1'b1, stream_set, stream_window, 8'd0};
    egress_last = held_valid ? held_last : 1'b1;
  end

  // egress credits, one a FIFO entry; the port's pop only picks the sum
  wire [2:0] credit_spent = credit - {2'd0, issue_row | empty_beat};
  wire [2:0] credit_returned = credit_spent + 3'd1;

  always @(posedge clock) begin
    if (!reset_n) begin
      credit <= 3'd5;
    end else begin
      credit <= egress_pop ? credit_returned : credit_spent;
    end
  end

  assign running = (queue_count != 2'd0) | held_valid | egress_push;

endmodule
