`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 65536;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire ing_tready;
  wire dsc_ready;
  wire egr_tvalid;
  wire [127:0] egr_tdata;
  wire [31:0] egr_tuser;
  wire egr_tlast;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  lrc_updater dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .ing_tvalid (1'b0),
    .ing_tready (ing_tready),
    .ing_tdata  (512'd0),
    .ing_tuser  (16'd0),
    .ing_tlast  (1'b0),
    .dsc_valid  (1'b0),
    .dsc_ready  (dsc_ready),
    .dsc_data   (64'd0),
    .egr_tvalid (egr_tvalid),
    .egr_tready (1'b0),
    .egr_tdata  (egr_tdata),
    .egr_tuser  (egr_tuser),
    .egr_tlast  (egr_tlast),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clock ports at the shift period, in phase
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  string stimulus_file;
  string record_file;
  int cycles;
  int record;
  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("record=%s", record_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +stimulus, +record and +cycles (1 to %0d) are required", MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $display("SCAN ERROR: stimulus line %0d is missing or unknown", cycle + 1);
        $fatal(1);
      end
    end
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $display("SCAN ERROR: cannot write %s", record_file);
      $fatal(1);
    end

    // raised after time 0 because the clock gate model latches its enable only on an event
    #(PERIOD_NS / 4) scan_en = 1'b1;

    // scan_out is sampled before each new bit is applied, half a period from the edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(record, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle == 2) begin
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      @(negedge core_clk);
    end
    $fwrite(record, "%b\n", scan_out);
    $fclose(record);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
