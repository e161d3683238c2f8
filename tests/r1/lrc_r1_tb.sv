// R1_GATES selects a netlist, whose counter flip-flops are reached through the generated
// include r1_gates.svh; without it the RTL's counter registers are used
module lrc_r1_tb;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BEATS = 8'h04;
  localparam logic [7:0] REG_ROWS = 8'h05;
  localparam logic [7:0] REG_STALLS = 8'h06;
  localparam logic [7:0] REG_CONTROL = 8'h07;

  localparam int COUNTER_BEATS = 0;
  localparam int COUNTER_ROWS = 1;
  localparam int COUNTER_STALLS = 2;

  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
  localparam int WATCHDOG_CYCLES = 40000;

  // clocks

  real core_period = 0.8888;
  real cfg_period = 4.0;
  real core_drive = 0.18;
  real core_guard = 0.09;
  real cfg_drive = 0.8;
  real cfg_guard = 0.4;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    core_drive = core_period * 0.2;
    core_guard = core_period * 0.1;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // the odd start keeps the register clock edges drifting against the core edges
  initial begin
    #1.37;
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  // design

  logic ing_tvalid = 1'b0;
  wire ing_tready;
  logic [511:0] ing_tdata = '0;
  logic [15:0] ing_tuser = '0;
  logic ing_tlast = 1'b0;
  logic dsc_valid = 1'b0;
  wire dsc_ready;
  logic [63:0] dsc_data = '0;
  wire egr_tvalid;
  logic egr_tready = 1'b1;
  wire [127:0] egr_tdata;
  wire [31:0] egr_tuser;
  wire egr_tlast;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lrc_updater dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .ing_tvalid(ing_tvalid),
    .ing_tready(ing_tready),
    .ing_tdata(ing_tdata),
    .ing_tuser(ing_tuser),
    .ing_tlast(ing_tlast),
    .dsc_valid(dsc_valid),
    .dsc_ready(dsc_ready),
    .dsc_data(dsc_data),
    .egr_tvalid(egr_tvalid),
    .egr_tready(egr_tready),
    .egr_tdata(egr_tdata),
    .egr_tuser(egr_tuser),
    .egr_tlast(egr_tlast),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results

  string test_name = "stalls_saturate";
  int error_count = 0;
  int check_count = 0;
  int core_cycle = 0;

  task automatic finish_test();
    if (error_count == 0 && check_count > 0) begin
      $display("R1 PASS %s (%0d checks, %0d core cycles)", test_name, check_count, core_cycle);
      $finish;
    end else begin
      if (check_count == 0)
        $display("R1 FAIL %s: no check was made", test_name);
      else
        $display("R1 FAIL %s: %0d of %0d checks failed", test_name, error_count, check_count);
      $fatal(1, "test %s failed", test_name);
    end
    // the simulator may finish the time step, so nothing after this may run
    wait (0);
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition)
      fail(message);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: still running after %0d core cycles", WATCHDOG_CYCLES));
    finish_test();
  end

  // counter registers

`ifdef R1_GATES
  `include "r1_gates.svh"
`else
  `define R1_COUNTER_STATE(which) {dut.u_cfg_regs.gen_counter[which].gen_byte[2].gen_full.all_ones, \
    dut.u_cfg_regs.gen_counter[which].gen_byte[1].gen_full.all_ones, \
    dut.u_cfg_regs.gen_counter[which].gen_byte[0].gen_full.all_ones, \
    dut.u_cfg_regs.gen_counter[which].gen_byte[3].value, dut.u_cfg_regs.gen_counter[which].gen_byte[2].value, \
    dut.u_cfg_regs.gen_counter[which].gen_byte[1].value, dut.u_cfg_regs.gen_counter[which].gen_byte[0].value}

  function automatic logic [34:0] counter_state(int counter);
    case (counter)
      COUNTER_BEATS: return `R1_COUNTER_STATE(0);
      COUNTER_ROWS: return `R1_COUNTER_STATE(1);
      default: return `R1_COUNTER_STATE(2);
    endcase
  endfunction

  task automatic write_counter(int counter, logic [34:0] state);
    case (counter)
      COUNTER_BEATS: `R1_COUNTER_STATE(0) = state;
      COUNTER_ROWS: `R1_COUNTER_STATE(1) = state;
      default: `R1_COUNTER_STATE(2) = state;
    endcase
  endtask
`endif

  function automatic logic [34:0] counter_word(logic [31:0] value);
    return {&value[23:16], &value[15:8], &value[7:0], value};
  endfunction

  // written in the low half of the core clock, well clear of both edges, and read back
  task automatic deposit(int counter, logic [31:0] value);
    logic [34:0] state = counter_word(value);
    @(negedge core_clk);
    #(core_period * 0.1);
    write_counter(counter, state);
    @(posedge core_clk);
    #(core_drive);
    if (counter_state(counter) !== state) begin
      fail($sformatf("deposit of %h into counter %0d reads back %h", state, counter, counter_state(counter)));
      finish_test();
    end
  endtask

  function automatic logic [31:0] saturating_sum(logic [31:0] base, int events);
    longint total = longint'(base) + longint'(events);
    return total > longint'(SATURATED) ? SATURATED : 32'(total);
  endfunction

  // port sampling, a guard time before each edge

  logic s_core_rst_n;
  logic s_ing_tvalid;
  logic s_ing_tready;
  logic s_dsc_valid;
  logic s_dsc_ready;
  logic s_egr_tvalid;
  logic s_egr_tready;
  logic s_cfg_rst_n;
  logic s_cfg_ack;
  logic [31:0] s_cfg_rdata;
  bit core_sampled = 1'b0;
  bit cfg_sampled = 1'b0;

  bit initialized = 1'b0;
  bit beats_allowed = 1'b0;
  int stall_edges = 0;
  int beat_edges = 0;
  int row_edges = 0;
  int last_stall_cycle = -1;

  initial begin
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_sampled) begin
        if (s_core_rst_n !== 1'b1)
          initialized = 1'b0;
        else begin
          if ($isunknown({s_ing_tready, s_dsc_ready, s_egr_tvalid}))
            fail($sformatf("handshake output unknown: ing_tready %b dsc_ready %b egr_tvalid %b",
                           s_ing_tready, s_dsc_ready, s_egr_tvalid));
          if (!initialized && s_dsc_ready === 1'b1)
            initialized = 1'b1;
          if (initialized && s_ing_tvalid === 1'b1 && s_ing_tready === 1'b0) begin
            stall_edges++;
            last_stall_cycle = core_cycle;
          end
          if (s_ing_tvalid === 1'b1 && s_ing_tready === 1'b1) begin
            beat_edges++;
            if (!beats_allowed)
              fail("a beat was taken with no update descriptor");
          end
          if (s_egr_tvalid === 1'b1 && s_egr_tready === 1'b1)
            row_edges++;
        end
      end
      #(core_period - core_guard);
      s_core_rst_n = core_rst_n;
      s_ing_tvalid = ing_tvalid;
      s_ing_tready = ing_tready;
      s_dsc_valid = dsc_valid;
      s_dsc_ready = dsc_ready;
      s_egr_tvalid = egr_tvalid;
      s_egr_tready = egr_tready;
      core_sampled = 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge cfg_clk);
      #(cfg_period - cfg_guard);
      s_cfg_rst_n = cfg_rst_n;
      s_cfg_ack = cfg_ack;
      s_cfg_rdata = cfg_rdata;
      cfg_sampled = 1'b1;
    end
  end

  // register port, four-phase

  task automatic cfg_access(bit write, logic [7:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge cfg_clk);
    #(cfg_drive);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_cfg_ack !== 1'b1 && waited < 400);
    if (s_cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within 400 cycles for %s of address %h", write ? "a write" : "a read", address));
      finish_test();
    end
    rdata = s_cfg_rdata;
    #(cfg_drive);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_cfg_ack !== 1'b0 && waited < 400);
    if (s_cfg_ack !== 1'b0) begin
      fail("cfg_ack did not fall after cfg_req fell");
      finish_test();
    end
  endtask

  task automatic cfg_write_register(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] ignored;
    cfg_access(1'b1, address, wdata, ignored);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // sequencing

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_init();
    int waited = 0;
    while (!initialized && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!initialized) begin
      fail("dsc_ready did not rise after the core reset");
      finish_test();
    end
    expect_register(REG_STATUS, 32'h9, "STATUS after initialization");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(cfg_drive);
    cfg_rst_n = 1'b1;
    core_wait(8);
    #(core_drive);
    core_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic core_reset(int hold);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    core_wait(hold);
    #(core_drive);
    core_rst_n = 1'b1;
    core_wait(2);
    wait_init();
  endtask

  task automatic cfg_reset(int hold);
    @(posedge cfg_clk);
    #(cfg_drive);
    cfg_rst_n = 1'b0;
    repeat (hold) @(posedge cfg_clk);
    #(cfg_drive);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
  endtask

  // ing_tvalid high for a number of cycles with no update descriptor, so ing_tready stays low
  task automatic stall(int cycles);
    int first = stall_edges;
    @(posedge core_clk);
    #(core_drive);
    ing_tvalid = 1'b1;
    core_wait(cycles);
    #(core_drive);
    ing_tvalid = 1'b0;
    core_wait(2);
    check(stall_edges - first == cycles, $sformatf("%0d stall cycles seen at the ports, %0d driven",
                                                    stall_edges - first, cycles));
  endtask

  // deposit just below saturation and count up to it
  task automatic saturate();
    deposit(COUNTER_STALLS, 32'hFFFF_FFFD);
    stall(5);
    expect_register(REG_STALLS, SATURATED, "STALLS after 5 stalls from FFFFFFFD");
  endtask

  task automatic send_descriptor(logic [63:0] descriptor);
    @(posedge core_clk);
    #(core_drive);
    dsc_valid = 1'b1;
    dsc_data = descriptor;
    do
      @(posedge core_clk);
    while (!(s_dsc_valid === 1'b1 && s_dsc_ready === 1'b1));
    #(core_drive);
    dsc_valid = 1'b0;
  endtask

  task automatic send_beats(int count);
    int sent = 0;
    @(posedge core_clk);
    #(core_drive);
    while (sent < count) begin
      ing_tvalid = 1'b1;
      ing_tlast = (sent == count - 1);
      ing_tdata = {16{$urandom}};
      ing_tuser = 16'($urandom);
      @(posedge core_clk);
      if (s_ing_tready === 1'b1)
        sent++;
      #(core_drive);
    end
    ing_tvalid = 1'b0;
    ing_tlast = 1'b0;
  endtask

  function automatic logic [63:0] update_descriptor(int window, int profile, int offset, int beats);
    return {37'd0, 8'(beats - 1), 8'(offset), 2'd0, 6'(profile), 1'(window), 2'd0};
  endfunction

  function automatic logic [63:0] flush_descriptor(int window);
    return {61'd0, 1'(window), 2'd1};
  endfunction

  // tests

  task automatic test_stalls_saturate();
    logic [31:0] base = 32'hFFFF_FEFC;
    int first = stall_edges;
    deposit(COUNTER_STALLS, base);
    expect_register(REG_STALLS, base, "STALLS after the deposit");
    stall(4);
    expect_register(REG_STALLS, 32'hFFFF_FF00, "STALLS after a carry into byte 1");
    stall(254);
    expect_register(REG_STALLS, 32'hFFFF_FFFE, "STALLS one below saturation");
    stall(1);
    expect_register(REG_STALLS, SATURATED, "STALLS at saturation");
    stall(40);
    expect_register(REG_STALLS, SATURATED, "STALLS after 40 stalls at saturation");
    check(counter_state(COUNTER_STALLS) === counter_word(SATURATED),
          $sformatf("stall counter registers %h at saturation", counter_state(COUNTER_STALLS)));
    check(saturating_sum(base, stall_edges - first) === SATURATED, "stall count below saturation");

    // stalls under the read itself
    fork
      stall(300);
      begin
        core_wait(40);
        expect_register(REG_STALLS, SATURATED, "STALLS read during stalls at saturation");
      end
    join
    expect_register(REG_STALLS, SATURATED, "STALLS after stalls during a read");
    expect_register(REG_BEATS, 32'h0, "BEATS after stalls");
    expect_register(REG_ROWS, 32'h0, "ROWS after stalls");
  endtask

  // all ones but one byte that is not: each must count on across its carries
  task automatic test_stalls_byte_terms();
    logic [31:0] bases [6] = '{32'hFEFF_FFFD, 32'h7FFF_FFFD, 32'hFFFE_FFFD, 32'hFFFF_FEFD, 32'hFF7F_FFFD,
                               32'hFFFF_FFFC};
    foreach (bases[index]) begin
      deposit(COUNTER_STALLS, bases[index]);
      stall(4);
      expect_register(REG_STALLS, saturating_sum(bases[index], 4),
                      $sformatf("STALLS after 4 stalls from %h", bases[index]));
      check(counter_state(COUNTER_STALLS) === counter_word(saturating_sum(bases[index], 4)),
            $sformatf("stall counter registers %h after 4 stalls from %h", counter_state(COUNTER_STALLS),
                      bases[index]));
    end
  endtask

  task automatic test_clear_saturated();
    saturate();
    cfg_write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_STALLS, SATURATED, "STALLS after CONTROL without bit 0");
    cfg_write_register(REG_CONTROL, 32'h1);
    expect_register(REG_STALLS, 32'h0, "STALLS after a clear at saturation");
    stall(3);
    expect_register(REG_STALLS, 32'h3, "STALLS after 3 stalls from a clear");
    saturate();
    stall(20);
    expect_register(REG_STALLS, SATURATED, "STALLS saturated a second time");
  endtask

  // a single stall is swept across the clear: an event taken on the clear's own edge is lost,
  // one taken after it counts from zero, and at least one must land on that edge
  task automatic test_clear_with_stall();
    int same_edge = 0;
    // the register clock drifts against the core clock, so a pass can step over the clear's
    // edge; passes repeat, up to three, until one has landed on it
    for (int trial = 0; trial < 30 && !(trial % 10 == 0 && same_edge > 0); trial++) begin
      int offset;
      int request_cycle;
      int clear_cycle;
      int stall_cycle;
      bit stop;
      offset = trial % 10;
      clear_cycle = -1;
      stall_cycle = -1;
      stop = 1'b0;
      saturate();
      fork
        cfg_write_register(REG_CONTROL, 32'h1);
        begin
          wait (cfg_req === 1'b1);
          request_cycle = core_cycle;
          core_wait(offset);
          stall(1);
          stall_cycle = last_stall_cycle;
        end
        begin
          wait (cfg_req === 1'b1);
          while (!stop) begin
            @(posedge core_clk);
            #(core_drive);
            if (clear_cycle < 0 && counter_state(COUNTER_STALLS) !== counter_word(SATURATED))
              clear_cycle = core_cycle;
          end
        end
        begin
          wait (cfg_req === 1'b1);
          wait (cfg_req === 1'b0);
          core_wait(2 * offset + 16);
          stop = 1'b1;
        end
      join
      if (clear_cycle < 0) begin
        fail($sformatf("offset %0d: the stall counter never left saturation after the clear", offset));
        continue;
      end
      // the counters take an event one cycle after it happens
      expect_register(REG_STALLS, (stall_cycle + 1 > clear_cycle) ? 32'h1 : 32'h0,
                      $sformatf("STALLS with the stall taken %0d cycles after the clear",
                                stall_cycle + 1 - clear_cycle));
      if (stall_cycle + 1 == clear_cycle)
        same_edge++;
      $display("offset %0d: request at cycle %0d, stall taken at %0d, clear at %0d", offset, request_cycle,
               stall_cycle + 1, clear_cycle);
    end
    check(same_edge > 0, "no stall was taken on the clear's edge");
  endtask

  task automatic test_reset_core();
    saturate();
    core_reset(8);
    expect_register(REG_STALLS, 32'h0, "STALLS after a core reset at saturation");
    check(counter_state(COUNTER_STALLS) === counter_word(32'h0),
          $sformatf("stall counter registers %h after a core reset", counter_state(COUNTER_STALLS)));
    stall(3);
    expect_register(REG_STALLS, 32'h3, "STALLS after 3 stalls from a core reset");
  endtask

  task automatic test_reset_cfg();
    saturate();
    cfg_reset(4);
    expect_register(REG_STALLS, SATURATED, "STALLS after a register port reset at saturation");
    stall(3);
    expect_register(REG_STALLS, SATURATED, "STALLS after 3 stalls from a register port reset");
    cfg_write_register(REG_CONTROL, 32'h1);
    expect_register(REG_STALLS, 32'h0, "STALLS cleared after a register port reset");
  endtask

  // with the stall counter saturated; refused updates (profile 50) take their beats without a
  // loaded profile, and a flush of a clean window sends one beat
  task automatic test_beats_rows_wrap();
    int beats_before;
    int rows_before;
    saturate();
    beats_before = beat_edges;
    rows_before = row_edges;
    deposit(COUNTER_BEATS, 32'hFFFF_FFFD);
    deposit(COUNTER_ROWS, 32'hFFFF_FFFE);
    expect_register(REG_BEATS, 32'hFFFF_FFFD, "BEATS after the deposit");
    expect_register(REG_ROWS, 32'hFFFF_FFFE, "ROWS after the deposit");

    beats_allowed = 1'b1;
    send_descriptor(update_descriptor(0, 50, 0, 5));
    send_beats(5);
    core_wait(8);
    beats_allowed = 1'b0;
    check(beat_edges - beats_before == 5, $sformatf("%0d beats taken, 5 sent", beat_edges - beats_before));
    expect_register(REG_BEATS, 32'h2, "BEATS after 5 beats from FFFFFFFD");

    for (int flush = 0; flush < 4; flush++)
      send_descriptor(flush_descriptor(flush % 2));
    core_wait(60);
    check(row_edges - rows_before == 4, $sformatf("%0d egress beats, 4 expected", row_edges - rows_before));
    expect_register(REG_ROWS, 32'h2, "ROWS after 4 egress beats from FFFFFFFE");
    check(counter_state(COUNTER_BEATS) === counter_word(32'h2),
          $sformatf("beat counter registers %h after wrapping", counter_state(COUNTER_BEATS)));
    check(counter_state(COUNTER_ROWS) === counter_word(32'h2),
          $sformatf("row counter registers %h after wrapping", counter_state(COUNTER_ROWS)));
    expect_register(REG_STALLS, SATURATED, "STALLS after the beats and rows");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stalls_saturate";
    $display("test %s period %0.4f ns", test_name, core_period);

    power_on();

    case (test_name)
      "stalls_saturate": test_stalls_saturate();
      "stalls_byte_terms": test_stalls_byte_terms();
      "clear_saturated": test_clear_saturated();
      "clear_with_stall": test_clear_with_stall();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "beats_rows_wrap": test_beats_rows_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_test();
  end

endmodule
