module lrc_cfg_regs #(
  parameter ENGINES = 4
) (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         initialized,

  // request from the register clock domain, address and data qualified by the request
  input  wire         cfg_req,
  input  wire         cfg_write,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output reg          ack,
  output reg          busy,
  output reg  [31:0]  read_data,

  // status and events
  input  wire         update_open,
  input  wire         flush_running,
  input  wire         queue_empty,
  input  wire         error_profile,
  input  wire         error_range,
  input  wire         error_opcode,
  input  wire         error_parity_set,
  input  wire         error_tlast,
  input  wire         beat_accepted,
  input  wire         row_sent,
  input  wire         stall_cycle,

  // profile store
  output wire         access_request,
  output wire         access_write,
  output wire [7:0]   access_address,
  output wire [127:0] access_write_data,
  input  wire         access_grant,
  input  wire         access_read_valid,
  input  wire [127:0] access_read_data
);

  localparam [31:0] IDENTITY = 32'h4C524300 + ENGINES;

  wire request;

  lrc_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (cfg_req),
    .data_out (request)
  );

  // registers
  // revision 2: ERROR bit 6 records a stall that the saturated stall counter could not count
  reg [6:0]  errors;
  wire       stall_lost;
  wire [31:0] beats;
  wire [31:0] rows;
  wire [31:0] stalls;
  reg [7:0]  profile_address;
  reg [31:0] part [0:3];
  reg [4:0]  written;

  // access sequence
  localparam STATE_IDLE = 2'd0;
  localparam STATE_GRANT = 2'd1;
  localparam STATE_DATA = 2'd2;
  localparam STATE_DONE = 2'd3;

  reg [1:0] state;

  wire start = request & !ack & initialized & (state == STATE_IDLE);
  wire is_write = cfg_write;
  wire store_read = !is_write & (cfg_addr[7:2] == 6'b000100);
  wire commit = is_write & (cfg_addr == 8'h0D);
  wire commit_ok = commit & (written == 5'b11111);
  wire direct = start & !store_read & !commit_ok;
  wire store_done = (state == STATE_GRANT) & access_grant & access_write;
  wire data_done = (state == STATE_DATA) & access_read_valid;

  // the register port can be reset and take a new request while a store access waits,
  // so the write flag and word are taken at the start and the held fields are not used after it
  reg       store_write;
  reg [1:0] store_word;

  always @(posedge clock) begin
    if (!reset_n) begin
      store_write <= 1'b0;
      store_word <= 2'd0;
    end else if (start) begin
      store_write <= is_write;
      store_word <= cfg_addr[1:0];
    end
  end

  // busy covers every state but idle, for the register port to hold off a new request
  always @(posedge clock) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= (store_read | commit_ok) ? STATE_GRANT : STATE_DONE;
            ack <= !(store_read | commit_ok);
            busy <= 1'b1;
          end
        end
        STATE_GRANT: begin
          if (access_grant) begin
            state <= access_write ? STATE_DONE : STATE_DATA;
            ack <= access_write;
          end
        end
        STATE_DATA: begin
          if (access_read_valid) begin
            state <= STATE_DONE;
            ack <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  assign access_request = (state == STATE_GRANT);
  assign access_write = store_write;
  assign access_address = profile_address;
  assign access_write_data = {part[3], part[2], part[1], part[0]};

  // writes
  wire write_now = direct & is_write;
  wire clear_counters = write_now & (cfg_addr == 8'h07) & cfg_wdata[0];

  always @(posedge clock) begin
    if (!reset_n) begin
      errors <= 7'd0;
      written <= 5'd0;
    end else begin
      errors <= (errors & ~((write_now && (cfg_addr == 8'h02)) ? cfg_wdata[6:0] : 7'd0)) | {stall_lost, commit & start & !commit_ok, error_tlast, error_parity_set, error_opcode, error_range, error_profile};
      if (write_now && (cfg_addr == 8'h08)) begin
        written[0] <= 1'b1;
      end
      if (write_now && (cfg_addr >= 8'h09) && (cfg_addr <= 8'h0C)) begin
        written[cfg_addr[2:0]] <= 1'b1;
      end
      if ((commit && start) || store_done) begin
        written <= 5'd0;
      end
    end
  end

  // the held registers change only in a reset, at the start of an access or with a
  // profile store read; the held request fields come from the register clock domain and
  // do not reach the gate
  wire register_clock;

  lrc_icg u_register_gate (
    .clock       (clock),
    .enable      (!reset_n | start | data_done),
    .scan_en     (scan_en),
    .gated_clock (register_clock)
  );

  always @(posedge register_clock) begin
    if (!reset_n) begin
      profile_address <= 8'd0;
      part[0] <= 32'd0;
      part[1] <= 32'd0;
      part[2] <= 32'd0;
      part[3] <= 32'd0;
    end else if (write_now) begin
      if (cfg_addr == 8'h08) begin
        profile_address <= cfg_wdata[7:0];
      end
      if ((cfg_addr >= 8'h09) && (cfg_addr <= 8'h0C)) begin
        part[cfg_addr[1:0] - 2'd1] <= cfg_wdata;
      end
    end
  end

  // counters, one cycle behind their events so that no port feeds an adder
  reg beat_event;
  reg row_event;
  reg stall_event;

  always @(posedge clock) begin
    if (!reset_n) begin
      beat_event <= 1'b0;
      row_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      beat_event <= beat_accepted;
      row_event <= row_sent;
      stall_event <= stall_cycle;
    end
  end

  // a flag per counter byte records that the byte is all ones, so that the carry
  // into a byte is a short AND and not a chain through every lower bit
  // revision 1: the stall counter saturates; its event is masked when the counter is all
  // ones (byte 3 all ones and the three lower flags set), ahead of all four carries, so
  // that no byte gate opens at saturation
  wire       stalls_saturated;
  wire [2:0] events = {stall_event & !stalls_saturated, row_event, beat_event};

  genvar which;
  genvar byte_index;
  generate
    for (which = 0; which < 3; which = which + 1) begin : gen_counter
      wire [31:0] counter;
      wire [2:0]  full;
      wire [3:0]  carry;
      wire [31:0] counter_next;

      assign carry[0] = events[which];
      assign carry[1] = events[which] & full[0];
      assign carry[2] = events[which] & full[0] & full[1];
      assign carry[3] = events[which] & full[0] & full[1] & full[2];
      assign counter_next[7:0] = counter[7:0] + {7'd0, carry[0]};
      assign counter_next[15:8] = counter[15:8] + {7'd0, carry[1]};
      assign counter_next[23:16] = counter[23:16] + {7'd0, carry[2]};
      assign counter_next[31:24] = counter[31:24] + {7'd0, carry[3]};

      // a gate a byte, open when a carry reaches the byte, in a reset or at the start
      // of an access, which covers a clear
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : gen_byte
        wire      byte_clock;
        reg [7:0] value;

        lrc_icg u_byte_gate (
          .clock       (clock),
          .enable      (carry[byte_index] | !reset_n | start),
          .scan_en     (scan_en),
          .gated_clock (byte_clock)
        );

        always @(posedge byte_clock) begin
          if (!reset_n || clear_counters) begin
            value <= 8'd0;
          end else begin
            value <= counter_next[8*byte_index +: 8];
          end
        end

        assign counter[8*byte_index +: 8] = value;

        if (byte_index < 3) begin : gen_full
          reg all_ones;

          always @(posedge byte_clock) begin
            if (!reset_n || clear_counters) begin
              all_ones <= 1'b0;
            end else begin
              all_ones <= &counter_next[8*byte_index +: 8];
            end
          end

          assign full[byte_index] = all_ones;
        end
      end
    end
  endgenerate

  assign beats = gen_counter[0].counter;
  assign rows = gen_counter[1].counter;
  assign stalls = gen_counter[2].counter;
  assign stalls_saturated = (&gen_counter[2].counter[31:24]) & (&gen_counter[2].full);

  // revision 2: a stall event that the saturated counter masks sets ERROR bit 6; the bit
  // is cleared like bits 5 to 0, by a write of 1 or a core reset, and a set wins over a clear
  // in the same cycle
  assign stall_lost = stall_event & stalls_saturated;

  // revision 1: the layout revision, from a pair of tie cells a bit
  wire [3:0] revision;

  lrc_revision u_revision (
    .revision (revision)
  );

  // read data, kept through a core reset so that a performed access can still be acknowledged
  reg [31:0] register_value;

  always @* begin
    case (cfg_addr)
      8'h00: register_value = IDENTITY;
      8'h01: register_value = {28'd0, queue_empty, flush_running, update_open, initialized};
      8'h02: register_value = {25'd0, errors};
      8'h04: register_value = beats;
      8'h05: register_value = rows;
      8'h06: register_value = stalls;
      8'h08: register_value = {24'd0, profile_address};
      8'h09: register_value = part[0];
      8'h0A: register_value = part[1];
      8'h0B: register_value = part[2];
      8'h0C: register_value = part[3];
      8'h0D: register_value = {27'd0, written};
      8'h15: register_value = {28'd0, revision};
      default: register_value = 32'd0;
    endcase
  end

  always @(posedge register_clock) begin
    if (direct && !is_write) begin
      read_data <= register_value;
    end else if (data_done) begin
      read_data <= access_read_data[32*store_word +: 32];
    end
  end

endmodule
