module lrc_cfg_port (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  input  wire        core_ack,
  input  wire        core_in_reset,
  input  wire [31:0] core_read_data
);

  wire reset_n;
  wire ack_synced;
  wire core_reset_synced;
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

  lrc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clock    (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (core_in_reset),
    .data_out (core_reset_synced)
  );

  // a write of 1 to reset seen is noted when the request rises and takes effect with its acknowledge
  reg  request_seen;
  reg  clear_pending;
  wire request_start = cfg_req & !request_seen;
  wire clear_seen = clear_pending & ack_synced;

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      request_seen <= cfg_req;
      if (request_start) begin
        clear_pending <= cfg_write & (cfg_addr == 8'h03) & cfg_wdata[0];
      end else if (ack_synced) begin
        clear_pending <= 1'b0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= core_reset_synced | (reset_seen & !clear_seen);
    end
  end

  // the address is stable for the whole request, so its decode can be registered
  reg reset_seen_selected;

  always @(posedge cfg_clk) begin
    reset_seen_selected <= (cfg_addr == 8'h03);
  end

  assign cfg_ack = ack_synced & cfg_rst_n;
  assign cfg_rdata = reset_seen_selected ? {31'd0, reset_seen} : core_read_data;

endmodule
