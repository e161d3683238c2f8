module lrc_profile_ram (
  input  wire         clock,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         write_enable,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  wire macro_clock;

  lrc_icg u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_en     (scan_en),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
