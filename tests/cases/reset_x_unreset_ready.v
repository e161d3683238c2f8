module lrc_updater #(
  parameter ENGINES = 4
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

  reg ready;

  always @(posedge core_clk) begin
    ready <= ready | ing_tvalid;
  end

  assign ing_tready = ready & core_rst_n;
  assign dsc_ready = 1'b0;
  assign egr_tvalid = 1'b0;
  assign egr_tdata = 128'd0;
  assign egr_tuser = 32'd0;
  assign egr_tlast = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 32'd0;
  assign scan_out = 16'd0;

endmodule
