module lrc_egress_fifo #(
  parameter DEPTH = 5
) (
  input  wire         clock,
  input  wire         reset_n,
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

  // entry 0 is the port register, later entries move down on every pop
  reg [160:0] entry [0:DEPTH-1];
  reg [2:0]   count;
  reg         occupied;

  wire [2:0]  count_after_pop = count - {2'd0, pop};
  wire [160:0] incoming = {push_last, push_user, push_data};
  integer     index;

  assign pop = egr_tvalid & egr_tready;

  always @(posedge clock) begin
    if (!reset_n) begin
      count <= 3'd0;
      occupied <= 1'b0;
    end else begin
      count <= count_after_pop + {2'd0, push};
      occupied <= (count_after_pop != 3'd0) | push;
    end
  end

  always @(posedge clock) begin
    for (index = 0; index < DEPTH; index = index + 1) begin
      if (push && (count_after_pop == index[2:0])) begin
        entry[index] <= incoming;
      end else if (pop && (index < DEPTH - 1)) begin
        entry[index] <= entry[index + 1];
      end
    end
  end

  assign egr_tvalid = occupied & port_reset_n;
  assign egr_tdata = entry[0][127:0];
  assign egr_tuser = entry[0][159:128];
  assign egr_tlast = entry[0][160];

endmodule
