module lrc_cfg_port (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  output reg         request_held,
  output reg         write_held,
  output reg  [7:0]  address_held,
  output reg  [31:0] data_held,
  input  wire        core_ack,
  input  wire        core_busy,
  input  wire        core_initializing,
  input  wire [31:0] core_read_data
);

  wire reset_n;
  wire ack_synced;
  wire busy_synced;
  wire core_initializing_synced;
  reg  reset_seen;

  lrc_reset_sync u_reset_sync (
    .clock       (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (reset_n)
  );

  lrc_sync u_ack_sync (
    .clock    (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (core_ack),
    .data_out (ack_synced)
  );

  // the busy synchronizer resets to 1, so that after a register port reset no request
  // is taken before the core has been seen idle
  lrc_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clock    (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (core_busy),
    .data_out (busy_synced)
  );

  // the core's initialization lasts at least 128 core cycles from any core reset, so every
  // reset is long enough to be seen on the register clock
  lrc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_init_sync (
    .clock    (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (core_initializing),
    .data_out (core_initializing_synced)
  );

  // request capture
  // a new request is taken only once the core is idle with its acknowledge low, so that
  // the held fields never change under an access that the core is still doing, even one
  // that a register port reset interrupted
  wire request_start = cfg_req & !request_held & !ack_synced & !busy_synced;

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      request_held <= 1'b0;
    end else begin
      request_held <= request_held ? cfg_req : request_start;
    end
  end

  // the held fields have no reset, so a register port reset leaves an access in the core intact
  always @(posedge cfg_clk) begin
    if (request_start) begin
      write_held <= cfg_write;
      address_held <= cfg_addr;
      data_held <= cfg_wdata;
    end
  end

  // a write of 1 to reset seen is noted when the request starts and takes effect with its acknowledge
  reg  clear_pending;
  wire clear_seen = clear_pending & ack_synced;

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      clear_pending <= 1'b0;
    end else if (request_start) begin
      clear_pending <= cfg_write & (cfg_addr == 8'h03) & cfg_wdata[0];
    end else if (ack_synced) begin
      clear_pending <= 1'b0;
    end
  end

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= core_initializing_synced | (reset_seen & !clear_seen);
    end
  end

  // read data and acknowledge
  // the read register loads on the first cycle of the synchronized acknowledge, and
  // cfg_ack rises from the same edge, so cfg_rdata never changes while cfg_ack is high
  // an acknowledge with no request held ends an access that a register port reset
  // interrupted, and is ignored
  reg        ack_returned;
  reg [31:0] read_held;
  wire       ack_valid = ack_synced & request_held;
  wire       read_load = ack_valid & !ack_returned;
  wire       reset_seen_selected = (address_held == 8'h03);

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      ack_returned <= 1'b0;
      read_held <= 32'd0;
    end else begin
      ack_returned <= ack_valid;
      if (read_load) begin
        read_held <= reset_seen_selected ? {31'd0, reset_seen} : core_read_data;
      end
    end
  end

  assign cfg_ack = ack_returned & cfg_rst_n;
  assign cfg_rdata = read_held;

endmodule
