`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.888;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam int CHECK_AFTER_CYCLES = 3;
  localparam int WAIT_LIMIT = 2000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic cfg_rst_n = 1'bx;

  logic         ing_tvalid = 1'bx;
  logic [511:0] ing_tdata = 'x;
  logic [15:0]  ing_tuser = 'x;
  logic         ing_tlast = 1'bx;
  logic         dsc_valid = 1'bx;
  logic [63:0]  dsc_data = 'x;
  logic         egr_tready = 1'bx;
  logic         cfg_req = 1'bx;
  logic         cfg_write = 1'bx;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;

  wire         ing_tready;
  wire         dsc_ready;
  wire         egr_tvalid;
  wire [127:0] egr_tdata;
  wire [31:0]  egr_tuser;
  wire         egr_tlast;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [15:0]  scan_out;

  lrc_updater dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .ing_tvalid (ing_tvalid),
    .ing_tready (ing_tready),
    .ing_tdata  (ing_tdata),
    .ing_tuser  (ing_tuser),
    .ing_tlast  (ing_tlast),
    .dsc_valid  (dsc_valid),
    .dsc_ready  (dsc_ready),
    .dsc_data   (dsc_data),
    .egr_tvalid (egr_tvalid),
    .egr_tready (egr_tready),
    .egr_tdata  (egr_tdata),
    .egr_tuser  (egr_tuser),
    .egr_tlast  (egr_tlast),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(1.3);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // checks on every cycle once both resets have been low a few cycles
  int core_low_cycles = 0;
  int cfg_low_cycles = 0;
  bit checking = 1'b0;
  int core_checks = 0;
  int cfg_checks = 0;
  int failures = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_low_cycles < CHECK_AFTER_CYCLES) begin
      core_low_cycles <= core_low_cycles + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0 && cfg_low_cycles < CHECK_AFTER_CYCLES) begin
      cfg_low_cycles <= cfg_low_cycles + 1;
    end
  end

  always @(negedge core_clk) begin
    if (core_low_cycles >= CHECK_AFTER_CYCLES && cfg_low_cycles >= CHECK_AFTER_CYCLES) begin
      checking <= 1'b1;
    end
    if (checking) begin
      core_checks++;
      if ($isunknown({ing_tready, dsc_ready, egr_tvalid, egr_tlast})) begin
        failures++;
        $error("RESET X: at %0t ps ing_tready %b dsc_ready %b egr_tvalid %b egr_tlast %b (core_rst_n %b)",
               $realtime, ing_tready, dsc_ready, egr_tvalid, egr_tlast, core_rst_n);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_checks++;
      if ($isunknown(cfg_ack)) begin
        failures++;
        $error("RESET X: at %0t ps cfg_ack %b (cfg_rst_n %b)", $realtime, cfg_ack, cfg_rst_n);
      end
    end
  end

  // egress is always ready and counts its beats
  int egress_beats = 0;
  int egress_lasts = 0;

  always @(posedge core_clk) begin
    if (egr_tvalid === 1'b1 && egr_tready === 1'b1) begin
      egress_beats++;
      egress_lasts += (egr_tlast === 1'b1);
    end
  end

  task automatic finish_run;
    if (egress_beats < 5 || core_checks < 300 || cfg_checks < 60) begin
      failures++;
      $error("RESET X: too little was exercised: %0d egress beats, %0d core and %0d cfg cycles checked",
             egress_beats, core_checks, cfg_checks);
    end
    $display("RESET X: %0d core and %0d cfg cycles checked, %0d egress beats, %0d flushes, %0d failures",
             core_checks, cfg_checks, egress_beats, egress_lasts, failures);
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ready;
    int waited = 0;
    while (dsc_ready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        failures++;
        $error("RESET X: dsc_ready did not rise within %0d cycles", WAIT_LIMIT);
        finish_run();
      end
    end
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 'x;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > WAIT_LIMIT) begin
        failures++;
        $error("RESET X: no cfg_ack for address %h", address);
        finish_run();
      end
    end
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > WAIT_LIMIT) begin
        failures++;
        $error("RESET X: cfg_ack did not fall for address %h", address);
        finish_run();
      end
    end
  endtask

  // valid is raised mid-cycle and ready, registered, is read there for the edge that follows
  task automatic send_descriptor(input logic [63:0] data);
    bit taken;
    int waited = 0;
    dsc_valid = 1'b1;
    dsc_data = data;
    do begin
      taken = (dsc_ready === 1'b1);
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        failures++;
        $error("RESET X: descriptor %h not taken", data);
        finish_run();
      end
    end while (!taken);
    dsc_valid = 1'b0;
    dsc_data = 'x;
  endtask

  task automatic send_beats(input int count);
    bit taken;
    int waited = 0;
    for (int beat = 0; beat < count; beat++) begin
      ing_tvalid = 1'b1;
      ing_tdata = {16{$urandom}};
      ing_tuser = 16'hFFFF;
      ing_tlast = (beat == count - 1);
      do begin
        taken = (ing_tready === 1'b1);
        @(negedge core_clk);
        if (++waited > WAIT_LIMIT) begin
          failures++;
        $error("RESET X: beat %0d of %0d not taken", beat, count);
          $finish;
        end
      end while (!taken);
    end
    ing_tvalid = 1'b0;
    ing_tdata = 'x;
    ing_tuser = 'x;
    ing_tlast = 1'bx;
  endtask

  task automatic wait_flushes(input int lasts);
    int waited = 0;
    while (egress_lasts < lasts) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        failures++;
        $error("RESET X: %0d of %0d flushes ended", egress_lasts, lasts);
        finish_run();
      end
    end
  endtask

  int lasts_before;

  initial begin
    // everything unknown, then both resets asserted on their own clocks
    wait_core(2);
    ing_tvalid = 1'b0;
    dsc_valid = 1'b0;
    egr_tready = 1'b1;
    core_rst_n = 1'b0;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_rst_n = 1'b0;

    // register clock released first, core clock later, initialization under check
    repeat (6) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_core(9);
    core_rst_n = 1'b1;
    wait_ready();

    // a flush of each clean window, a register read, a profile map and one short update
    send_descriptor(64'h1);
    send_descriptor(64'h5);
    register_access(1'b0, 8'h01, 'x);
    register_access(1'b1, 8'h08, 32'd4);
    register_access(1'b1, 8'h09, 32'h0000_0000);
    register_access(1'b1, 8'h0A, 32'h000F_0000);
    register_access(1'b1, 8'h0B, 32'h0000_0000);
    register_access(1'b1, 8'h0C, 32'h0000_0000);
    register_access(1'b1, 8'h0D, 32'd0);
    send_descriptor({37'd0, 8'd3, 8'd16, 2'd0, 6'd0, 1'b0, 2'd0});
    send_beats(4);
    send_descriptor(64'h1);
    wait_flushes(3);

    // core reset alone, in mid-flush
    send_descriptor({37'd0, 8'd7, 8'd64, 2'd0, 6'd0, 1'b1, 2'd0});
    send_beats(8);
    send_descriptor(64'h5);
    wait_core(3);
    core_rst_n = 1'b0;
    wait_core(8);
    core_rst_n = 1'b1;
    wait_ready();
    lasts_before = egress_lasts;
    send_descriptor(64'h5);
    wait_flushes(lasts_before + 1);

    // register port reset alone, then an access in its first cycle
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    register_access(1'b0, 8'h00, 'x);
    wait_core(64);

    finish_run();
  end

endmodule
