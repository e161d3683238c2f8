module lrc_acc_ram (
  input  wire        clock,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  wire read_clock;
  wire write_clock;

  // each port is clocked only in the cycles in which it is enabled, because the macro
  // draws clock power on every edge. the gate must take the pin's own enable, so that
  // no edge that the macro would act on is removed.
  lrc_icg u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  lrc_icg u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
