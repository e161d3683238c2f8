// R2_GATES selects a netlist, whose named flip-flops are reached through the generated includes
// r1_gates.svh (the counters) and r2_gates.svh (the stall event, the request synchronizer and the
// core acknowledge); without it the RTL's registers are used. ERROR bit 6 is read through the
// register port alone, since a netlist may hold it in any flip-flop.
module lrc_r2_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_STALLS = 8'h06;
  localparam logic [7:0] REG_CONTROL = 8'h07;
  localparam logic [7:0] REG_PROF_ADDR = 8'h08;
  localparam logic [7:0] REG_PROF_PART0 = 8'h09;
  localparam logic [7:0] REG_PROF_COMMIT = 8'h0D;
  localparam logic [7:0] REG_REVISION = 8'h15;

  localparam int COUNTER_STALLS = 2;

  localparam logic [6:0] LOST = 7'h40;
  localparam logic [6:0] ERR_PROFILE = 7'h01;
  localparam logic [6:0] ERR_RANGE = 7'h02;
  localparam logic [6:0] ERR_OPCODE = 7'h04;
  localparam logic [6:0] ERR_PARITY_SET = 7'h08;
  localparam logic [6:0] ERR_TLAST = 7'h10;
  localparam logic [6:0] ERR_COMMIT = 7'h20;

  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
  localparam logic [31:0] IDENTITY = 32'h4C52_4304;
  localparam logic [31:0] REVISION = 32'h3;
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

  string test_name = "stall_lost_set";
  int error_count = 0;
  int check_count = 0;
  int core_cycle = 0;

  task automatic finish_test();
    if (error_count == 0 && check_count > 0) begin
      $display("R2 PASS %s (%0d checks, %0d core cycles)", test_name, check_count, core_cycle);
      $finish;
    end else begin
      if (check_count == 0)
        $display("R2 FAIL %s: no check was made", test_name);
      else
        $display("R2 FAIL %s: %0d of %0d checks failed", test_name, error_count, check_count);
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

  // named registers

`ifdef R2_GATES
  `include "r1_gates.svh"
  `include "r2_gates.svh"
`else
  function automatic logic [34:0] counter_state(int counter);
    return {dut.u_cfg_regs.gen_counter[2].gen_byte[2].gen_full.all_ones,
            dut.u_cfg_regs.gen_counter[2].gen_byte[1].gen_full.all_ones,
            dut.u_cfg_regs.gen_counter[2].gen_byte[0].gen_full.all_ones,
            dut.u_cfg_regs.gen_counter[2].gen_byte[3].value, dut.u_cfg_regs.gen_counter[2].gen_byte[2].value,
            dut.u_cfg_regs.gen_counter[2].gen_byte[1].value, dut.u_cfg_regs.gen_counter[2].gen_byte[0].value};
  endfunction

  task automatic write_counter(int counter, logic [34:0] state);
    {dut.u_cfg_regs.gen_counter[2].gen_byte[2].gen_full.all_ones,
     dut.u_cfg_regs.gen_counter[2].gen_byte[1].gen_full.all_ones,
     dut.u_cfg_regs.gen_counter[2].gen_byte[0].gen_full.all_ones,
     dut.u_cfg_regs.gen_counter[2].gen_byte[3].value, dut.u_cfg_regs.gen_counter[2].gen_byte[2].value,
     dut.u_cfg_regs.gen_counter[2].gen_byte[1].value, dut.u_cfg_regs.gen_counter[2].gen_byte[0].value} = state;
  endtask

  function automatic logic stall_event_state();
    return dut.u_cfg_regs.stall_event;
  endfunction

  function automatic logic request_first_state();
    return dut.u_cfg_regs.u_request_sync.meta;
  endfunction

  function automatic logic request_state();
    return dut.u_cfg_regs.u_request_sync.held;
  endfunction

  function automatic logic core_ack_state();
    return dut.u_cfg_regs.ack;
  endfunction

  // called a drive time after a core edge; the stall event register holds 1 from the next edge
  // to the one after it, and ends a drive time after the next edge
  task automatic stall_event_next_cycle();
    @(posedge core_clk);
    #(core_drive);
    dut.u_cfg_regs.stall_event = 1'b1;
  endtask
`endif

  function automatic logic [34:0] counter_word(logic [31:0] value);
    return {&value[23:16], &value[15:8], &value[7:0], value};
  endfunction

  // written in the low half of the core clock, well clear of both edges, and read back
  task automatic deposit_stalls(logic [31:0] value);
    logic [34:0] state = counter_word(value);
    @(negedge core_clk);
    #(core_period * 0.1);
    write_counter(COUNTER_STALLS, state);
    @(posedge core_clk);
    #(core_drive);
    if (counter_state(COUNTER_STALLS) !== state) begin
      fail($sformatf("deposit of %h into the stall counter reads back %h", state, counter_state(COUNTER_STALLS)));
      finish_test();
    end
  endtask

  // port sampling, a guard time before each edge

  logic s_core_rst_n;
  logic s_ing_tvalid;
  logic s_ing_tready;
  logic s_dsc_valid;
  logic s_dsc_ready;
  logic s_egr_tvalid;
  logic s_egr_tready;
  logic s_cfg_ack;
  logic [31:0] s_cfg_rdata;
  bit core_sampled = 1'b0;

  bit initialized = 1'b0;
  bit beats_allowed = 1'b0;
  int stall_edges = 0;
  int beat_edges = 0;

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
          if (initialized && s_ing_tvalid === 1'b1 && s_ing_tready === 1'b0)
            stall_edges++;
          if (s_ing_tvalid === 1'b1 && s_ing_tready === 1'b1) begin
            beat_edges++;
            if (!beats_allowed)
              fail("a beat was taken with no update descriptor");
          end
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
      s_cfg_ack = cfg_ack;
      s_cfg_rdata = cfg_rdata;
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

  // bit 6 is judged apart from bits 5 to 0, which revision 1 has as well
  function automatic void check_error_value(logic [31:0] value, logic [6:0] expected, string what);
    check(value[6] === expected[6], $sformatf("%s: ERROR bit 6 reads %b, expected %b", what, value[6], expected[6]));
    check(value[5:0] === expected[5:0], $sformatf("%s: ERROR bits 5 to 0 read %b, expected %b", what, value[5:0],
                                                  expected[5:0]));
    check(value[31:7] === '0, $sformatf("%s: ERROR bits 31 to 7 read %h", what, value[31:7]));
  endfunction

  task automatic expect_error(logic [6:0] expected, string what);
    logic [31:0] value;
    cfg_access(1'b0, REG_ERROR, '0, value);
    check_error_value(value, expected, what);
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

  // saturated by two stalls from FFFFFFFE, the second of which is lost
  task automatic saturate_and_lose();
    deposit_stalls(32'hFFFF_FFFE);
    stall(2);
    expect_register(REG_STALLS, SATURATED, "STALLS after 2 stalls from FFFFFFFE");
    expect_error(LOST, "ERROR after a stall at saturation");
  endtask

  // a write with the stall event register at 1 in exactly the cycle in which the core starts it,
  // found from the request synchronizer, and no stall at the ports
  task automatic write_with_stall_event(logic [7:0] address, logic [31:0] wdata);
    int first = stall_edges;
    int waited = 0;
    fork
      cfg_write_register(address, wdata);
      begin
        wait (cfg_req === 1'b1);
        do begin
          @(posedge core_clk);
          #(core_drive);
          waited++;
        end while (!(request_first_state() === 1'b1 && request_state() === 1'b0) && waited < 100);
        check(request_first_state() === 1'b1 && request_state() === 1'b0,
              "stall event deposit: the request never reached the synchronizer's first stage");
        check(core_ack_state() === 1'b0 && stall_event_state() === 1'b0,
              $sformatf("stall event deposit: acknowledge %b and stall event %b before the start cycle",
                        core_ack_state(), stall_event_state()));
        stall_event_next_cycle();
        check(request_state() === 1'b1 && core_ack_state() === 1'b0 && stall_event_state() === 1'b1,
              $sformatf("stall event deposit: request %b, acknowledge %b, stall event %b in the start cycle",
                        request_state(), core_ack_state(), stall_event_state()));
        @(posedge core_clk);
        #(core_drive);
        check(core_ack_state() === 1'b1 && stall_event_state() === 1'b0,
              $sformatf("stall event deposit: acknowledge %b, stall event %b after the start cycle",
                        core_ack_state(), stall_event_state()));
      end
    join
    check(stall_edges == first, $sformatf("stall event deposit: %0d stall cycles at the ports during the write",
                                          stall_edges - first));
  endtask

  // ingress traffic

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

  // early_last raises ing_tlast on the first beat as well
  task automatic send_beats(int count, bit early_last = 1'b0);
    int sent = 0;
    @(posedge core_clk);
    #(core_drive);
    while (sent < count) begin
      ing_tvalid = 1'b1;
      ing_tlast = (sent == count - 1) || (early_last && sent == 0);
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

  function automatic logic [63:0] update_descriptor(int window, int profile, int pass, int offset, int beats);
    return {37'd0, 8'(beats - 1), 8'(offset), 2'(pass), 6'(profile), 1'(window), 2'd0};
  endfunction

  task automatic update(int window, int profile, int pass, int offset, int beats, bit early_last = 1'b0);
    int first = beat_edges;
    beats_allowed = 1'b1;
    send_descriptor(update_descriptor(window, profile, pass, offset, beats));
    send_beats(beats, early_last);
    core_wait(8);
    beats_allowed = 1'b0;
    check(beat_edges - first == beats, $sformatf("%0d beats taken, %0d sent", beat_edges - first, beats));
  endtask

  // profile 0 with no engine and no group member, so that an accepted update writes no slot
  task automatic load_empty_profile();
    cfg_write_register(REG_PROF_ADDR, 32'd4);
    for (int part = 0; part < 4; part++)
      cfg_write_register(REG_PROF_PART0 + 8'(part), 32'd0);
    cfg_write_register(REG_PROF_COMMIT, 32'd0);
  endtask

  // error events of bits 5 to 0; window 0 takes parity set 0 from its first update, and window 1
  // from the first tlast event
  task automatic error_event(logic [6:0] flag);
    case (flag)
      ERR_PROFILE: update(0, 50, 0, 1, 1);
      ERR_RANGE: update(1, 0, 0, 255, 2);
      ERR_OPCODE: begin
        send_descriptor({61'd0, 1'b0, 2'd2});
        core_wait(8);
      end
      ERR_PARITY_SET: begin
        update(0, 0, 0, 10, 1);
        update(0, 0, 1, 11, 1);
      end
      ERR_TLAST: update(1, 0, 0, 20, 2, 1'b1);
      ERR_COMMIT: cfg_write_register(REG_PROF_COMMIT, 32'd0);
      default: fail($sformatf("no error event for flag %h", flag));
    endcase
  endtask

  // tests

  // a stall sets the flag only when the counter is already saturated
  task automatic test_stall_lost_set();
    logic [31:0] bases [5] = '{32'h7FFF_FFFE, 32'hFEFF_FFFE, 32'hFFFE_FFFE, 32'hFFFF_FEFE, 32'hFF7F_FFFE};
    deposit_stalls(32'hFFFF_FFFE);
    expect_register(REG_STALLS, 32'hFFFF_FFFE, "STALLS after the deposit");
    expect_error(7'h0, "ERROR after the deposit");
    stall(1);
    expect_register(REG_STALLS, SATURATED, "STALLS after 1 stall from FFFFFFFE");
    expect_error(7'h0, "ERROR after the stall that saturates STALLS");
    core_wait(50);
    expect_error(7'h0, "ERROR held at saturation with no stall");
    stall(1);
    expect_register(REG_STALLS, SATURATED, "STALLS after a stall at saturation");
    expect_error(LOST, "ERROR after a stall at saturation");
    cfg_write_register(REG_ERROR, 32'h40);
    expect_error(7'h0, "ERROR after a write of 40");

    deposit_stalls(32'hFFFF_FFFD);
    stall(2);
    expect_error(7'h0, "ERROR after 2 stalls from FFFFFFFD");
    stall(3);
    expect_error(LOST, "ERROR after 3 stalls at saturation");
    cfg_write_register(REG_ERROR, 32'h40);

    // one byte short of saturation at the second stall
    foreach (bases[index]) begin
      deposit_stalls(bases[index]);
      stall(2);
      expect_register(REG_STALLS, bases[index] + 32'd2, $sformatf("STALLS after 2 stalls from %h", bases[index]));
      expect_error(7'h0, $sformatf("ERROR after 2 stalls from %h", bases[index]));
    end
  endtask

  task automatic test_stall_lost_control();
    saturate_and_lose();
    cfg_write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_STALLS, SATURATED, "STALLS after CONTROL without bit 0");
    expect_error(LOST, "ERROR after CONTROL without bit 0");
    cfg_write_register(REG_CONTROL, 32'h1);
    expect_register(REG_STALLS, 32'h0, "STALLS after CONTROL bit 0");
    expect_error(LOST, "ERROR after CONTROL bit 0");
    stall(3);
    expect_register(REG_STALLS, 32'h3, "STALLS after 3 stalls from a clear");
    expect_error(LOST, "ERROR after 3 stalls from a clear");
    cfg_write_register(REG_CONTROL, 32'h1);
    expect_error(LOST, "ERROR after a second CONTROL bit 0");
    cfg_write_register(REG_ERROR, 32'h40);
    expect_error(7'h0, "ERROR after a write of 40");
  endtask

  task automatic test_stall_lost_clear();
    saturate_and_lose();
    cfg_write_register(REG_ERROR, 32'h3F);
    expect_error(LOST, "ERROR after a write of 3F");
    cfg_write_register(REG_ERROR, 32'hFFFF_FFBF);
    expect_error(LOST, "ERROR after a write of FFFFFFBF");
    cfg_write_register(REG_ERROR, 32'h80);
    expect_error(LOST, "ERROR after a write of 80");
    cfg_write_register(REG_STATUS, 32'hFFFF_FFFF);
    cfg_write_register(REG_STALLS, 32'hFFFF_FFFF);
    expect_error(LOST, "ERROR after writes of STATUS and STALLS");
    cfg_write_register(REG_ERROR, 32'h40);
    expect_error(7'h0, "ERROR after a write of 40");
    expect_register(REG_STALLS, SATURATED, "STALLS after a write of 40 to ERROR");
    core_wait(50);
    expect_error(7'h0, "ERROR 50 cycles after the clear with no stall");
    stall(1);
    expect_error(LOST, "ERROR after a stall at saturation following the clear");
    cfg_write_register(REG_ERROR, 32'hFFFF_FFFF);
    expect_error(7'h0, "ERROR after a write of FFFFFFFF");
  endtask

  // a write of 1 to bit 6 that meets a set keeps the bit; the stall event register is deposited
  // for the start cycle of the write alone, since a stall at the ports would last several cycles
  // and set the bit again after a clear
  task automatic test_stall_lost_priority();
    saturate_and_lose();
    write_with_stall_event(REG_ERROR, 32'h40);
    expect_error(LOST, "ERROR after a write of 40 that met a set");
    expect_register(REG_STALLS, SATURATED, "STALLS after the write");
    cfg_write_register(REG_ERROR, 32'h40);
    expect_error(7'h0, "ERROR after a write of 40 alone");

    write_with_stall_event(REG_ERROR, 32'h7F);
    expect_error(LOST, "ERROR after a write of 7F that met a set with the flag clear");
    cfg_write_register(REG_ERROR, 32'h40);
    expect_error(7'h0, "ERROR after a second write of 40 alone");

    write_with_stall_event(REG_PROF_ADDR, 32'h0);
    expect_error(LOST, "ERROR after a set during a write of PROF_ADDR");
  endtask

  task automatic test_stall_lost_resets();
    saturate_and_lose();
    cfg_reset(4);
    expect_error(LOST, "ERROR after a register port reset");
    expect_register(REG_STALLS, SATURATED, "STALLS after a register port reset");
    core_reset(8);
    expect_error(7'h0, "ERROR after a core reset");
    expect_register(REG_STALLS, 32'h0, "STALLS after a core reset");
    stall(3);
    expect_error(7'h0, "ERROR after 3 stalls from a core reset");
    saturate_and_lose();
    core_reset(8);
    expect_error(7'h0, "ERROR after a second core reset");
  endtask

  // the read data register keeps the last read's value on a write; STATUS reads 9, so bit 6 is 0
  task automatic test_write_read_data();
    logic [31:0] value;
    saturate_and_lose();
    expect_register(REG_STATUS, 32'h9, "STATUS before the writes");
    cfg_access(1'b1, REG_ERROR, 32'h0, value);
    check(value[6] === 1'b0, $sformatf("cfg_rdata bit 6 of a write of 0 to ERROR reads %b, expected 0", value[6]));
    expect_error(LOST, "ERROR after a write of 0");
    expect_register(REG_STATUS, 32'h9, "STATUS between the writes");
    cfg_access(1'b1, REG_ERROR, 32'h40, value);
    check(value[6] === 1'b0, $sformatf("cfg_rdata bit 6 of a write of 40 to ERROR reads %b, expected 0", value[6]));
    expect_error(7'h0, "ERROR after a write of 40");
    stall(1);
    expect_register(REG_STATUS, 32'h9, "STATUS before the third write");
    cfg_access(1'b1, REG_PROF_ADDR, 32'h0, value);
    check(value[6] === 1'b0, $sformatf("cfg_rdata bit 6 of a write of PROF_ADDR reads %b, expected 0", value[6]));
    expect_error(LOST, "ERROR after the third write");
  endtask

  // a core reset asserted after the core performed a read of ERROR and before cfg_ack rises;
  // it is held long enough for every core register to be reset before the port takes the
  // read data
  task automatic test_read_meets_reset();
    logic [31:0] value;
    int waited = 0;
    int reset_cycle = -1;
    int ack_cycle = -1;
    saturate_and_lose();
    expect_register(REG_STATUS, 32'h9, "STATUS before the read");
    fork
      cfg_access(1'b0, REG_ERROR, '0, value);
      begin
        wait (cfg_req === 1'b1);
        do begin
          @(posedge core_clk);
          #(core_drive);
          waited++;
        end while (core_ack_state() !== 1'b1 && waited < 100);
        check(core_ack_state() === 1'b1, "the core never performed the read");
        // the acknowledge synchronizer takes it at the next register clock edge
        @(posedge cfg_clk);
        @(posedge core_clk);
        #(core_drive);
        core_rst_n = 1'b0;
        reset_cycle = core_cycle;
        core_wait(8);
        #(core_drive);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge cfg_ack);
        ack_cycle = core_cycle;
      end
    join
    $display("core reset at cycle %0d, cfg_ack at %0d", reset_cycle, ack_cycle);
    check(ack_cycle - reset_cycle >= 3, $sformatf("core reset at cycle %0d, cfg_ack at %0d: the reset did not meet the read",
                                                  reset_cycle, ack_cycle));
    check(!initialized, "the read was acknowledged after the core initialized");
    check(value[6] === 1'b1, $sformatf("read met by a core reset: ERROR bit 6 reads %b, expected 1", value[6]));
    check(value[5:0] === 6'h0 && value[31:7] === '0,
          $sformatf("read met by a core reset: ERROR bits other than 6 read %h, expected 0", value));
    core_wait(2);
    wait_init();
    expect_error(7'h0, "ERROR after the core reset");
    expect_register(REG_STALLS, 32'h0, "STALLS after the core reset");
  endtask

  task automatic test_error_bits();
    logic [6:0] flags [6] = '{ERR_PROFILE, ERR_RANGE, ERR_OPCODE, ERR_PARITY_SET, ERR_TLAST, ERR_COMMIT};
    logic [6:0] expected;
    logic [6:0] others;
    load_empty_profile();
    expect_error(7'h0, "ERROR after the profile load");

    // each event alone
    foreach (flags[index]) begin
      others = ~flags[index] & 7'h3F;
      error_event(flags[index]);
      expect_error(flags[index], $sformatf("ERROR after the event of flag %h", flags[index]));
      cfg_write_register(REG_ERROR, {25'd0, others});
      expect_error(flags[index], $sformatf("ERROR after a write of %h", others));
      cfg_write_register(REG_ERROR, 32'(flags[index]));
      expect_error(7'h0, $sformatf("ERROR after a write of %h", flags[index]));
    end

    // all seven, cleared apart
    foreach (flags[index])
      error_event(flags[index]);
    deposit_stalls(32'hFFFF_FFFE);
    stall(2);
    expect_error(7'h7F, "ERROR after every event");
    cfg_write_register(REG_ERROR, 32'h40);
    expect_error(7'h3F, "ERROR after a write of 40 with every flag set");
    stall(1);
    expect_error(7'h7F, "ERROR after a stall at saturation");
    cfg_write_register(REG_ERROR, 32'h3F);
    expect_error(LOST, "ERROR after a write of 3F with every flag set");
    foreach (flags[index])
      error_event(flags[index]);
    expected = 7'h7F;
    for (int flag = 6; flag >= 0; flag--) begin
      cfg_write_register(REG_ERROR, 32'h1 << flag);
      expected[flag] = 1'b0;
      expect_error(expected, $sformatf("ERROR after a write of %h", 7'h1 << flag));
    end

    // resets
    foreach (flags[index])
      error_event(flags[index]);
    stall(1);
    expect_error(7'h7F, "ERROR before the resets");
    cfg_reset(4);
    expect_error(7'h7F, "ERROR after a register port reset");
    core_reset(8);
    expect_error(7'h0, "ERROR after a core reset");
  endtask

  task automatic test_revision();
    expect_register(REG_REVISION, REVISION, "REVISION");
    expect_register(REG_ID, IDENTITY, "ID");
    cfg_write_register(REG_REVISION, 32'hFFFF_FFFF);
    expect_register(REG_REVISION, REVISION, "REVISION after a write of all ones");
    cfg_write_register(REG_REVISION, 32'h0);
    expect_register(REG_REVISION, REVISION, "REVISION after a write of zero");
    expect_register(8'h14, 32'h0, "register 0x14");
    expect_register(8'h16, 32'h0, "register 0x16");
    expect_register(8'h35, 32'h0, "register 0x35");
    expect_register(8'h95, 32'h0, "register 0x95");
    cfg_write_register(REG_ID, 32'h0);
    expect_register(REG_ID, IDENTITY, "ID after the writes");
    saturate_and_lose();
    expect_register(REG_REVISION, REVISION, "REVISION with ERROR bit 6 set");
    core_reset(8);
    expect_register(REG_REVISION, REVISION, "REVISION after a core reset");
    expect_register(REG_ID, IDENTITY, "ID after a core reset");
    cfg_reset(4);
    expect_register(REG_REVISION, REVISION, "REVISION after a register port reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stall_lost_set";
    $display("test %s period %0.4f ns", test_name, core_period);

    power_on();

    case (test_name)
      "stall_lost_set": test_stall_lost_set();
      "stall_lost_control": test_stall_lost_control();
      "stall_lost_clear": test_stall_lost_clear();
      "stall_lost_priority": test_stall_lost_priority();
      "stall_lost_resets": test_stall_lost_resets();
      "write_read_data": test_write_read_data();
      "read_meets_reset": test_read_meets_reset();
      "error_bits": test_error_bits();
      "revision": test_revision();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_test();
  end

endmodule
