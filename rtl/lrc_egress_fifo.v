module lrc_egress_fifo (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire [127:0] push_data,
  input  wire [31:0]  push_user,
  input  wire         push_last,
  input  wire         egr_tready,
  input  wire         port_reset_n,
  output wire         egr_tvalid,
  output wire [127:0] egr_tdata,
  output wire [31:0]  egr_tuser,
  output wire         egr_tlast,
  output wire         pop
);

  // port register, refilled from a ring of four entries that never shifts
  wire [159:0] port_entry;
  reg          port_last;
  reg          occupied;
  wire [643:0] store;
  reg [1:0]   read_pointer;
  reg [1:0]   write_pointer;
  reg [2:0]   stored;

  wire [160:0] incoming = {push_last, push_user, push_data};
  wire         store_empty = (stored == 3'd0);
  wire [160:0] refill = store_empty ? incoming : store[161*read_pointer +: 161];
  wire         refill_valid = !store_empty | push;

  // egr_tready only picks between values formed from flops
  wire take = !occupied | egr_tready;

  assign pop = egr_tvalid & egr_tready;

  wire bypass = take & store_empty;
  wire store_push = push & !bypass;
  wire store_pop = take & !store_empty;

  always @(posedge clock) begin
    if (!reset_n) begin
      occupied <= 1'b0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      stored <= 3'd0;
    end else begin
      if (take) begin
        occupied <= refill_valid;
      end
      if (store_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      stored <= stored + {2'd0, store_push} - {2'd0, store_pop};
    end
  end

  // the port slices load only while a beat is on the port or one is ready to refill it, so
  // the data of an idle port is not held at the last beat sent and has no meaning
  wire port_clock;

  lrc_icg u_port_gate (
    .clock       (clock),
    .enable      (occupied | refill_valid),
    .scan_en     (scan_en),
    .gated_clock (port_clock)
  );

  // the port register is split into eight slices, each with its own copy of the
  // occupied flag, so that egr_tready drives eight gates and not 160 mux selects;
  // an empty refill is loaded too, because egr_tvalid falls with it
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
      reg        occupied_copy;
      reg [19:0] data;

      wire take_here = !occupied_copy | egr_tready;

      always @(posedge clock) begin
        if (!reset_n) begin
          occupied_copy <= 1'b0;
        end else if (take_here) begin
          occupied_copy <= refill_valid;
        end
      end

      always @(posedge port_clock) begin
        if (take_here) begin
          data <= refill[20*slice +: 20];
        end
      end

      assign port_entry[20*slice +: 20] = data;
    end
  endgenerate

  // egr_tlast is reset so that no control output is unknown after a reset
  always @(posedge clock) begin
    if (!reset_n) begin
      port_last <= 1'b0;
    end else if (take) begin
      port_last <= refill_valid & refill[160];
    end
  end

  // a push always lands in the free slot; it counts only when the port register does not take it
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : gen_entry
      localparam [1:0] ENTRY = entry;

      wire        entry_clock;
      reg [160:0] content;

      lrc_icg u_entry_gate (
        .clock       (clock),
        .enable      (push & (write_pointer == ENTRY)),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        content <= incoming;
      end

      assign store[161*entry +: 161] = content;
    end
  endgenerate

  assign egr_tvalid = occupied & port_reset_n;
  assign egr_tdata = port_entry[127:0];
  assign egr_tuser = port_entry[159:128];
  assign egr_tlast = port_last;

endmodule
