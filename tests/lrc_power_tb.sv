module lrc_power_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_BEATS = 8'h04;
  localparam logic [7:0] REG_ROWS = 8'h05;
  localparam logic [7:0] REG_CONTROL = 8'h07;
  localparam logic [7:0] REG_PROF_ADDR = 8'h08;
  localparam logic [7:0] REG_PROF_PART0 = 8'h09;
  localparam logic [7:0] REG_PROF_COMMIT = 8'h0D;

  localparam int INIT_LIMIT = 160;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int IDLE_TIMEOUT = 4000;

  typedef struct packed {
    logic last;
    logic [15:0] user;
    logic [511:0] data;
  } ingress_beat_t;

  typedef struct packed {
    logic [31:0] mask;
    logic last;
    logic [31:0] user;
    logic [127:0] data;
  } egress_beat_t;

  // clocks

  real core_period = 0.8888;
  real cfg_period = 4.0;
  real core_drive;
  real core_guard;
  real cfg_drive = 0.8;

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
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // results

  int error_count = 0;
  int core_cycle = 0;
  string test_name = "p1_idle_flush";
  int seed = 1;
  int rows_checked = 0;

  task automatic finish_bench();
    $display("%0d egress rows checked in %0d core cycles", rows_checked, core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, WATCHDOG_CYCLES));
    finish_bench();
  end

  // reference model

  class power_model;

    int engines = 4;
    bit [127:0] prof_word [256];
    bit [127:0] row [2][256];
    bit dirty [2][256];
    bit [15:0] lanes [2][32];
    bit [3:0] groups [2][32];
    bit latch_full [2];
    bit [1:0] latch_set [2];
    bit [7:0] gf_product [256][256];

    logic [63:0] dsc_queue [$];
    ingress_beat_t beat_queue [$];
    egress_beat_t egr_expect [$];

    function new();
      bit [7:0] product;
      bit [7:0] x;
      for (int a = 0; a < 256; a++)
        for (int b = 0; b < 256; b++) begin
          product = '0;
          x = 8'(a);
          for (int i = 0; i < 8; i++) begin
            if (b[i])
              product ^= x;
            x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
          end
          gf_product[a][b] = product;
        end
      clear_window(0);
      clear_window(1);
    endfunction

    function int parity_set(int pass);
      if (engines == 3)
        return pass;
      return (engines * pass) / 4;
    endfunction

    function int global_slot(int pass, int engine);
      if (engines == 3)
        return engine;
      return (engines * pass + engine) % 4;
    endfunction

    function void clear_window(int window);
      for (int offset = 0; offset < 256; offset++) begin
        row[window][offset] = '0;
        dirty[window][offset] = 1'b0;
      end
      for (int block = 0; block < 32; block++) begin
        lanes[window][block] = '0;
        groups[window][block] = '0;
      end
      latch_full[window] = 1'b0;
      latch_set[window] = '0;
    endfunction

    // the core loses every queued operation and row in a reset
    function void core_reset();
      dsc_queue.delete();
      beat_queue.delete();
      egr_expect.delete();
      clear_window(0);
      clear_window(1);
    endfunction

    function void beat(int window, int profile, int pass, int offset, bit [15:0] mask, bit [511:0] data);
      bit [127:0] map = prof_word[5 * profile + 4];
      bit [127:0] coefficients;
      bit [127:0] contribution = '0;
      bit [15:0] delta;
      bit [3:0] hit_groups = '0;
      int slot;
      int group;
      for (int engine = 0; engine < engines; engine++) begin
        if (map[48 + engine]) begin
          slot = global_slot(pass, engine);
          coefficients = prof_word[5 * profile + engine];
          for (int lane = 0; lane < 16; lane++)
            if (mask[lane]) begin
              delta = data[32 * lane +: 16] ^ data[32 * lane + 16 +: 16];
              contribution[16 * slot +: 8] ^= gf_product[coefficients[8 * lane +: 8]][delta[7:0]];
              contribution[16 * slot + 8 +: 8] ^= gf_product[coefficients[8 * lane +: 8]][delta[15:8]];
            end
        end
      end
      if (pass == 0)
        for (int lane = 0; lane < 16; lane++)
          if (mask[lane] && map[3 * lane + 2]) begin
            group = map[3 * lane +: 2];
            delta = data[32 * lane +: 16] ^ data[32 * lane + 16 +: 16];
            contribution[64 + 16 * group +: 16] ^= delta;
            hit_groups[group] = 1'b1;
          end
      row[window][offset] ^= contribution;
      dirty[window][offset] = 1'b1;
      lanes[window][offset / 8] |= mask;
      groups[window][offset / 8] |= hit_groups;
    endfunction

    // a pass whose parity set the window's latch accepts
    function int any_pass(int window);
      int pass;
      do
        pass = $urandom_range(3);
      while (latch_full[window] && parity_set(pass) != latch_set[window]);
      return pass;
    endfunction

    // mask 0 draws a random lane mask a beat; returns 0 for an update that would be refused
    function bit update(int window, int profile, int pass, int offset, int beats, bit [15:0] mask, bit old_zero);
      logic [63:0] descriptor = {$urandom, $urandom};
      bit [511:0] data;
      bit [15:0] beat_lanes;
      if (offset + beats > 256 || (latch_full[window] && latch_set[window] != 2'(parity_set(pass))))
        return 1'b0;
      descriptor[1:0] = 2'd0;
      descriptor[2] = window[0];
      descriptor[8:3] = profile[5:0];
      descriptor[10:9] = pass[1:0];
      descriptor[18:11] = offset[7:0];
      descriptor[26:19] = 8'(beats - 1);
      dsc_queue.push_back(descriptor);
      if (!latch_full[window]) begin
        latch_full[window] = 1'b1;
        latch_set[window] = 2'(parity_set(pass));
      end
      for (int index = 0; index < beats; index++) begin
        beat_lanes = (mask == 16'h0) ? 16'($urandom) : mask;
        for (int lane = 0; lane < 16; lane++) begin
          data[32 * lane +: 16] = 16'($urandom);
          data[32 * lane + 16 +: 16] = old_zero ? 16'h0 : 16'($urandom);
        end
        beat_queue.push_back({index == beats - 1, beat_lanes, data});
        beat(window, profile, pass, offset + index, beat_lanes, data);
      end
      return 1'b1;
    endfunction

    function void flush(int window);
      logic [63:0] descriptor = {$urandom, $urandom};
      egress_beat_t expected;
      int last_offset = -1;
      descriptor[1:0] = 2'd1;
      descriptor[2] = window[0];
      dsc_queue.push_back(descriptor);
      for (int offset = 0; offset < 256; offset++)
        if (dirty[window][offset])
          last_offset = offset;
      expected.mask = '1;
      if (last_offset < 0) begin
        expected.last = 1'b1;
        expected.user = {4'h0, 16'h0, 1'b1, 2'b00, window[0], 8'h00};
        expected.data = '0;
        egr_expect.push_back(expected);
      end
      for (int offset = 0; offset <= last_offset; offset++)
        if (dirty[window][offset]) begin
          expected.last = (offset == last_offset);
          expected.user = {groups[window][offset / 8], lanes[window][offset / 8], 1'b0,
                           latch_set[window], window[0], offset[7:0]};
          expected.data = row[window][offset];
          egr_expect.push_back(expected);
        end
      clear_window(window);
    endfunction

  endclass

  power_model model = new();

  function automatic void op_update(int window, int profile, int pass, int offset, int beats,
                                    bit [15:0] mask = 16'hFFFF, bit old_zero = 1'b0);
    if (!model.update(window, profile, pass, offset, beats, mask, old_zero))
      fail($sformatf("bench error: update of window %0d offset %0d, %0d beats, pass %0d would be refused",
                     window, offset, beats, pass));
  endfunction

  function automatic void op_flush(int window);
    model.flush(window);
  endfunction

  function automatic int any_pass(int window);
    return model.any_pass(window);
  endfunction

  // port driver and monitor, outputs sampled a guard time before each edge

  bit core_sampled = 1'b0;
  logic s_core_rst_n;
  logic s_ing_tvalid;
  logic s_ing_tready;
  logic s_dsc_valid;
  logic s_dsc_ready;
  logic s_egr_tvalid;
  logic s_egr_tready;
  logic [127:0] s_egr_tdata;
  logic [31:0] s_egr_tuser;
  logic s_egr_tlast;

  bit reset_seen = 1'b0;
  bit in_reset = 1'b0;
  bit init_pending = 1'b1;
  bit init_late = 1'b0;
  int release_cycle = 0;

  bit ing_fired = 1'b0;
  bit dsc_fired = 1'b0;
  bit ing_enable = 1'b1;
  bit dsc_enable = 1'b1;
  int egr_ready_pct = 100;
  bit egr_hold = 1'b0;
  bit egr_held = 1'b0;
  logic [160:0] egr_held_beat;

  int owned_beats = 0;
  int taken_beats = 0;
  int beats_taken_total = 0;
  int egress_last_cycle = 0;

  function automatic void egress_beat(logic [127:0] data, logic [31:0] user, logic last);
    egress_beat_t expected;
    if (model.egr_expect.size() == 0) begin
      fail($sformatf("unexpected egress beat: user %h data %h last %b", user, data, last));
      return;
    end
    expected = model.egr_expect.pop_front();
    rows_checked++;
    if (data !== expected.data || ((user ^ expected.user) & expected.mask) !== 32'h0 || last !== expected.last)
      fail($sformatf("egress window %0d offset %0d: got user %h data %h last %b, expected user %h data %h last %b",
                     expected.user[8], expected.user[7:0], user, data, last,
                     expected.user, expected.data, expected.last));
  endfunction

  function automatic void core_edge();
    if (s_core_rst_n !== 1'b1) begin
      if (reset_seen && (s_ing_tready !== 1'b0 || s_dsc_ready !== 1'b0 || s_egr_tvalid !== 1'b0))
        fail($sformatf("handshake output not low with core_rst_n low: ing_tready %b dsc_ready %b egr_tvalid %b",
                       s_ing_tready, s_dsc_ready, s_egr_tvalid));
      reset_seen = 1'b1;
      in_reset = 1'b1;
      init_pending = 1'b1;
      init_late = 1'b0;
      egr_held = 1'b0;
      ing_fired = 1'b0;
      dsc_fired = 1'b0;
      owned_beats = 0;
      taken_beats = 0;
      return;
    end
    if (!reset_seen)
      return;
    if (in_reset) begin
      in_reset = 1'b0;
      release_cycle = core_cycle;
    end
    if ($isunknown({s_ing_tready, s_dsc_ready, s_egr_tvalid}))
      fail($sformatf("handshake output unknown: ing_tready %b dsc_ready %b egr_tvalid %b",
                     s_ing_tready, s_dsc_ready, s_egr_tvalid));

    // initialization
    if (init_pending) begin
      if (s_ing_tready === 1'b1 || s_egr_tvalid === 1'b1)
        fail($sformatf("ing_tready %b or egr_tvalid %b high before initialization ended", s_ing_tready, s_egr_tvalid));
      if (s_dsc_ready === 1'b1)
        init_pending = 1'b0;
      else begin
        if (core_cycle - release_cycle > INIT_LIMIT && !init_late) begin
          fail($sformatf("dsc_ready still low %0d cycles after core_rst_n rose", INIT_LIMIT));
          init_late = 1'b1;
        end
        ing_fired = 1'b0;
        dsc_fired = 1'b0;
        return;
      end
    end

    // descriptors
    dsc_fired = (s_dsc_valid === 1'b1 && s_dsc_ready === 1'b1);
    if (dsc_fired && model.dsc_queue.size() != 0) begin
      if (model.dsc_queue[0][1:0] == 2'd0)
        owned_beats += int'(model.dsc_queue[0][26:19]) + 1;
      void'(model.dsc_queue.pop_front());
    end

    // ingress
    ing_fired = (s_ing_tvalid === 1'b1 && s_ing_tready === 1'b1);
    if (ing_fired) begin
      if (taken_beats >= owned_beats)
        fail($sformatf("ingress beat accepted while no accepted update owns it (%0d owned, %0d taken)",
                       owned_beats, taken_beats));
      taken_beats++;
      beats_taken_total++;
      if (model.beat_queue.size() != 0)
        void'(model.beat_queue.pop_front());
    end

    // egress
    if (egr_held && (s_egr_tvalid !== 1'b1 || {s_egr_tlast, s_egr_tuser, s_egr_tdata} !== egr_held_beat))
      fail("egr_tvalid or the egress payload changed before the transfer");
    if (s_egr_tvalid !== 1'b1 && s_egr_tlast !== 1'b0)
      fail("egr_tlast high while egr_tvalid is low");
    egr_held = (s_egr_tvalid === 1'b1 && s_egr_tready !== 1'b1);
    egr_held_beat = {s_egr_tlast, s_egr_tuser, s_egr_tdata};
    if (s_egr_tvalid === 1'b1 && s_egr_tready === 1'b1) begin
      if ($isunknown({s_egr_tlast, s_egr_tuser, s_egr_tdata}))
        fail("egress payload unknown at a transfer");
      egress_beat(s_egr_tdata, s_egr_tuser, s_egr_tlast);
      egress_last_cycle = core_cycle;
    end
  endfunction

  function automatic void core_drive_inputs();
    if (!(ing_tvalid && !ing_fired && model.beat_queue.size() != 0)) begin
      if (model.beat_queue.size() != 0 && ing_enable)
        ing_tvalid = 1'b1;
      else begin
        ing_tvalid = 1'b0;
        {ing_tlast, ing_tuser, ing_tdata} = {1'($urandom), 16'($urandom), {16{$urandom}}};
      end
    end
    if (ing_tvalid)
      {ing_tlast, ing_tuser, ing_tdata} = model.beat_queue[0];

    if (!(dsc_valid && !dsc_fired && model.dsc_queue.size() != 0)) begin
      if (model.dsc_queue.size() != 0 && dsc_enable)
        dsc_valid = 1'b1;
      else begin
        dsc_valid = 1'b0;
        dsc_data = {$urandom, $urandom};
      end
    end
    if (dsc_valid)
      dsc_data = model.dsc_queue[0];

    if (egr_hold)
      egr_tready = 1'b0;
    else if (egr_ready_pct >= 100)
      egr_tready = 1'b1;
    else
      egr_tready = ($urandom_range(99) < egr_ready_pct);
  endfunction

  function automatic void core_sample();
    s_core_rst_n = core_rst_n;
    s_ing_tvalid = ing_tvalid;
    s_ing_tready = ing_tready;
    s_dsc_valid = dsc_valid;
    s_dsc_ready = dsc_ready;
    s_egr_tvalid = egr_tvalid;
    s_egr_tready = egr_tready;
    s_egr_tdata = egr_tdata;
    s_egr_tuser = egr_tuser;
    s_egr_tlast = egr_tlast;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      core_cycle++;
      if (core_sampled)
        core_edge();
      #(core_drive);
      core_drive_inputs();
      #(core_period - core_drive - core_guard);
      core_sample();
      core_sampled = 1'b1;
    end
  end

  // register port, one access at a time from the test sequence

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
      #(cfg_drive);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within 400 cycles for address %h", address));
      finish_bench();
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(cfg_drive);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 400);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack did not fall after cfg_req fell");
      finish_bench();
    end
  endtask

  task automatic load_word(int address, bit [127:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, REG_PROF_ADDR, 32'(address), unused);
    for (int part = 0; part < 4; part++)
      cfg_access(1'b1, REG_PROF_PART0 + 8'(part), value[32 * part +: 32], unused);
    cfg_access(1'b1, REG_PROF_COMMIT, $urandom, unused);
    model.prof_word[address] = value;
  endtask

  // members[i] puts lane i in group groups[2i+1:2i]
  task automatic load_profile(int profile, bit [3:0] engine_mask, bit [15:0] members, bit [31:0] groups);
    bit [127:0] map = {$urandom, $urandom, $urandom, $urandom};
    for (int row = 0; row < 4; row++)
      load_word(5 * profile + row, {$urandom, $urandom, $urandom, $urandom});
    for (int lane = 0; lane < 16; lane++) begin
      map[3 * lane + 2] = members[lane];
      map[3 * lane +: 2] = groups[2 * lane +: 2];
    end
    map[51:48] = engine_mask;
    load_word(5 * profile + 4, map);
  endtask

  task automatic check_no_errors(string where);
    logic [31:0] value;
    cfg_access(1'b0, REG_ERROR, '0, value);
    if (value !== 32'h0)
      fail($sformatf("ERROR reads %h after %s, expected 0 (an update was refused or a beat misframed)", value, where));
  endtask

  // sequencing

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit traffic_pending();
    return model.dsc_queue.size() != 0 || model.beat_queue.size() != 0 || model.egr_expect.size() != 0;
  endfunction

  task automatic wait_idle(string where, int quiet = 24);
    int waited = 0;
    while (traffic_pending() && waited < IDLE_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (traffic_pending()) begin
      fail($sformatf("%s: stuck with %0d descriptors, %0d beats and %0d egress rows outstanding after %0d cycles",
                     where, model.dsc_queue.size(), model.beat_queue.size(), model.egr_expect.size(), IDLE_TIMEOUT));
      finish_bench();
    end
    core_wait(quiet);
  endtask

  task automatic wait_init();
    int waited = 0;
    core_wait(2);
    while (init_pending && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (init_pending) begin
      fail("the core did not finish initialization");
      finish_bench();
    end
  endtask

  // the reference loses every queued operation and row with the core
  task automatic core_reset(int hold = 4, bit open_egress = 1'b0);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    if (open_egress)
      egr_hold = 1'b0;
    model.core_reset();
    core_wait(hold);
    #(core_drive);
    core_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic power_on();
    logic [31:0] id;
    cfg_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(cfg_drive);
    cfg_rst_n = 1'b1;
    core_wait(8);
    #(core_drive);
    core_rst_n = 1'b1;
    wait_init();
    cfg_access(1'b0, REG_ID, '0, id);
    if (id[31:8] !== 24'h4C5243 || id[7:0] < 2 || id[7:0] > 4)
      fail($sformatf("ID reads %h", id));
    else
      model.engines = id[7:0];
  endtask

  // profile 0 has every engine and lane in groups of four; profile 1 has two engines
  // and half the lanes in groups, so that beats write different slot sets
  task automatic load_profiles();
    bit [31:0] quarters;
    for (int lane = 0; lane < 16; lane++)
      quarters[2 * lane +: 2] = 2'(lane / 4);
    load_profile(0, 4'hF, 16'hFFFF, quarters);
    load_profile(1, 4'b0101, 16'h0F0F, {$urandom});
    core_wait(8);
  endtask

  // egress must stay quiet once every expected row has left
  task automatic expect_quiet(string where, int cycles = 48);
    int start_count = rows_checked;
    core_wait(cycles);
    if (s_egr_tvalid !== 1'b0)
      fail($sformatf("%s: egr_tvalid still high %0d cycles after the last expected row", where, cycles));
    if (rows_checked != start_count)
      fail($sformatf("%s: %0d egress beats after the last expected row", where, rows_checked - start_count));
  endtask

  // P1: flush engine and egress FIFO gated while no flush runs

  // each flush starts from an idle engine and FIFO, with a window label other than 0 where the engines allow
  task automatic test_p1_idle_flush();
    int window;
    int offset;
    int beats;
    op_update(0, 0, 3, 10, 3);
    wait_idle("update before the first flush", 40);
    op_flush(0);
    wait_idle("first flush from idle");
    expect_quiet("first flush from idle");

    op_update(1, 1, 2, 200, 1);
    wait_idle("single-row update", 40);
    op_flush(1);
    wait_idle("single-row flush from idle");
    expect_quiet("single-row flush from idle");

    op_flush(0);
    wait_idle("flush of a clean window from idle");
    expect_quiet("flush of a clean window from idle");

    for (int round = 0; round < 6; round++) begin
      window = round % 2;
      beats = $urandom_range(1, 12);
      offset = $urandom_range(256 - beats);
      op_update(window, round % 2, any_pass(window), offset, beats, 16'h0);
      if (round % 3 == 2)
        op_update(window, 0, any_pass(window), 255 - offset / 2, 1);
      wait_idle("update", 40);
      op_flush(window);
      wait_idle("flush from idle");
    end
    expect_quiet("flushes from idle");
  endtask

  // every flush sends one row with egr_tready high throughout, and the row must not repeat
  task automatic test_p1_one_row();
    egr_ready_pct = 100;
    for (int round = 0; round < 6; round++) begin
      op_update(round % 2, round % 2, any_pass(round % 2), ((round / 2) % 2) * 128 + $urandom_range(127), 1, 16'h0);
      wait_idle("single-beat update", 40);
      op_flush(round % 2);
      wait_idle("one-row flush", 0);
      expect_quiet("one-row flush with egr_tready high");
    end
  endtask

  // eight to ten flushes of either window, each from idle or behind another, with and without backpressure
  task automatic many_flushes(int ready_pct, bit hold_bursts);
    int window;
    int beats;
    int offset;
    int flushes = 0;
    egr_ready_pct = ready_pct;
    for (int round = 0; round < 10; round++) begin
      window = $urandom_range(1);
      if (round % 4 != 3) begin
        beats = $urandom_range(1, 6);
        offset = $urandom_range(256 - beats);
        op_update(window, $urandom_range(1), any_pass(window), offset, beats, 16'h0);
        if (round % 2 == 0)
          op_update(window, 0, any_pass(window), (offset + 128) % 250, 2);
      end
      if (round % 3 == 1)
        wait_idle("update before a flush", 30);
      op_flush(window);
      flushes++;
      if (hold_bursts && round % 3 == 0) begin
        egr_hold = 1'b1;
        core_wait($urandom_range(20, 60));
        egr_hold = 1'b0;
      end
      if (round % 2 == 1)
        wait_idle("flush", 30);
    end
    wait_idle("many flushes");
    egr_ready_pct = 100;
    expect_quiet("many flushes");
    $display("%0d flushes, egr_tready high %0d%% of cycles", flushes, ready_pct);
  endtask

  // P2: a core reset while a gated bank idles

  // fills both halves of each window that the reset follows, so that a stale cleared count shows on either
  task automatic fill_halves(int window, int profile);
    op_update(window, profile, any_pass(window), 3, 4, 16'h0);
    op_update(window, profile, any_pass(window), 130, 3, 16'h0);
  endtask

  task automatic update_and_flush_after_reset(string where);
    for (int window = 0; window < 2; window++) begin
      op_update(window, window, any_pass(window), 3, 4, 16'h0);
      op_update(window, 1 - window, any_pass(window), 125, 6, 16'h0);
      op_flush(window);
    end
    wait_idle(where);
    expect_quiet(where);
    for (int round = 0; round < 6; round++) begin
      op_update(round % 2, 0, any_pass(round % 2), 8 * round, 3, 16'h0);
      op_flush(round % 2);
      wait_idle($sformatf("%s, flush %0d", where, round));
    end
    expect_quiet(where);
  endtask

  task automatic test_p2_reset_idle_flush();
    for (int window = 0; window < 2; window++)
      fill_halves(window, 0);
    op_flush(0);
    op_flush(1);
    wait_idle("flushes before the reset", 60);
    core_reset();
    update_and_flush_after_reset("after a reset following flushes of both windows");

    // one flushed window, the other with rows lost in the reset
    fill_halves(0, 1);
    fill_halves(1, 0);
    op_flush(0);
    wait_idle("flush of window 0 before the reset", 60);
    core_reset();
    update_and_flush_after_reset("after a reset following a flush of window 0");
  endtask

  // descriptors and beat credit outstanding when the reset comes, then beats offered ahead of any descriptor
  task automatic test_p2_reset_credit();
    int start_count;

    // accepted descriptors with none of their beats
    ing_enable = 1'b0;
    op_update(0, 0, any_pass(0), 0, 20);
    op_update(1, 1, any_pass(1), 40, 30);
    op_flush(0);
    op_update(0, 0, any_pass(0), 130, 10);
    wait (model.dsc_queue.size() <= 1);
    core_wait(20);
    core_reset();
    ing_enable = 1'b1;
    beats_before_descriptor("credit of accepted descriptors");

    // an update cut halfway through its beats
    op_update(0, 1, any_pass(0), 100, 40, 16'h0);
    op_update(1, 0, any_pass(1), 10, 8);
    while (model.beat_queue.size() > 28)
      @(posedge core_clk);
    core_reset();
    beats_before_descriptor("an update cut by the reset");
    update_and_flush_after_reset("after a reset with beat credit outstanding");
  endtask

  task automatic beats_before_descriptor(string where);
    int start_count;
    dsc_enable = 1'b0;
    op_update(0, 0, any_pass(0), 60, 8, 16'h0);
    op_update(1, 1, any_pass(1), 200, 5, 16'h0);
    op_flush(0);
    op_flush(1);
    start_count = beats_taken_total;
    core_wait(40);
    if (beats_taken_total != start_count)
      fail($sformatf("%s: %0d beats taken after the reset before any descriptor", where, beats_taken_total - start_count));
    dsc_enable = 1'b1;
    wait_idle(where);
    expect_quiet(where);
  endtask

  // egress held off by egr_tready low when the reset comes, then taken at once afterwards
  task automatic test_p2_reset_egress_held();
    for (int round = 0; round < 2; round++) begin
      egr_hold = 1'b1;
      op_update(0, 0, any_pass(0), 5, 3 + 4 * round, 16'h0);
      op_update(0, 1, any_pass(0), 140, 2);
      op_flush(0);
      if (round == 1) begin
        op_update(1, 1, any_pass(1), 17, 5);
        op_flush(1);
      end
      while (model.dsc_queue.size() != 0 || model.beat_queue.size() != 0)
        @(posedge core_clk);
      core_wait(40);
      if (s_egr_tvalid !== 1'b1)
        fail("egress not holding a row before the reset");
      core_reset(4, 1'b1);
      expect_quiet("egress after a reset with a held row", 32);
      update_and_flush_after_reset("after a reset with egress held");
    end
  endtask

  // P4: accumulator reads skipped for rows known clean

  // updates of a half right behind its flush, from offset 0 and from the flush's last row
  task automatic test_p4_after_flush();
    int window;
    int beats;
    for (int round = 0; round < 8; round++) begin
      window = round % 2;
      beats = $urandom_range(6, 30);
      op_update(window, round % 2, any_pass(window), 0, beats, 16'h0);
      op_update(window, 0, any_pass(window), 120, 8);
      op_update(window, 1, any_pass(window), 200, 10, 16'h0);
      op_flush(window);
      op_update(window, 0, any_pass(window), 0, $urandom_range(1, 8), 16'h0);
      op_update(window, 1, any_pass(window), 127, 2);
      op_update(window, 0, any_pass(window), 128, 3, 16'h0);
      if (round % 2 == 1)
        op_update(window, 0, any_pass(window), 209, 4);
      op_flush(window);
      if (round % 4 == 3)
        wait_idle("updates behind a flush");
    end
    wait_idle("updates behind flushes");

    // the same after the flush has finished and the read registers hold its last rows
    for (int round = 0; round < 4; round++) begin
      window = round % 2;
      op_update(window, 0, any_pass(window), 0, 4, 16'h0);
      op_update(window, 1, any_pass(window), 127, 3, 16'h0);
      op_flush(window);
      wait_idle("flush before an update", 30);
      op_update(window, round % 2, any_pass(window), 0, 2, 16'h0);
      op_update(window, 0, any_pass(window), 128, 2, 16'h0);
      op_flush(window);
      wait_idle("update after a finished flush");
    end
    expect_quiet("updates after flushes");
  endtask

  // rows clean and dirty in one block, before and after the block's write-back
  task automatic test_p4_clean_rows();
    int window;
    int base;
    int offset;
    int beats;
    for (int round = 0; round < 6; round++) begin
      window = round % 2;
      base = 8 * $urandom_range(31);
      for (int row = 0; row < 8; row += 2)
        op_update(window, 0, any_pass(window), base + row, 1, 16'h0);
      if (round % 2 == 0)
        wait_idle("even rows of a block", 8);
      op_update(window, 1, any_pass(window), base + 1, 1, 16'h0);
      op_update(window, 0, any_pass(window), base + 3, 3, 16'h0);
      op_update(window, 1, any_pass(window), base + 7, 1);
      for (int update = 0; update < 6; update++) begin
        beats = $urandom_range(1, 8);
        offset = $urandom_range(base > 8 ? base - 8 : 0, base + 8 > 256 - beats ? 256 - beats : base + 8);
        op_update(window, $urandom_range(1), any_pass(window), offset, beats, 16'h0);
      end
      op_flush(window);
    end
    wait_idle("clean rows in dirty blocks");
    expect_quiet("clean rows in dirty blocks");
  endtask

  // update pairs that meet on a row at distances 1 to 6, with clean rows before and after
  task automatic test_p4_forwarding();
    int window;
    int base;
    for (int round = 0; round < 2; round++) begin
      for (int distance = 1; distance <= 6; distance++) begin
        window = (distance + round) % 2;
        base = 16 * distance + 128 * round;
        op_update(window, round, any_pass(window), base, 6, 16'h0);
        op_update(window, 1 - round, any_pass(window), base + 6 - distance, 8, 16'h0);
      end
      for (int repeat_count = 0; repeat_count < 4; repeat_count++)
        op_update(round, repeat_count % 2, any_pass(round), 250, 1, 16'h0);
      op_update(0, 0, any_pass(0), 60, 6, 16'h0);
      op_update(0, 1, any_pass(0), 60, 6, 16'h0);
      op_update(0, 0, any_pass(0), 61, 6, 16'h0);
      op_flush(0);
      op_flush(1);
      wait_idle("forwarding pairs");
    end
    expect_quiet("forwarding pairs");
  endtask

  // a random mix of short updates and flushes under egress backpressure
  task automatic test_p4_random();
    int window;
    int beats;
    int offset;
    egr_ready_pct = 70;
    for (int operation = 0; operation < 90; operation++) begin
      window = $urandom_range(1);
      if ($urandom_range(9) == 0)
        op_flush(window);
      else begin
        beats = $urandom_range(1, 10);
        offset = ($urandom_range(3) == 0) ? $urandom_range(256 - beats) : 8 * $urandom_range(3) + $urandom_range(4);
        if ($urandom_range(1))
          offset = 255 - offset - beats + 1;
        op_update(window, $urandom_range(1), any_pass(window), offset, beats, 16'h0);
      end
      if ($urandom_range(7) == 0)
        core_wait($urandom_range(1, 30));
    end
    op_flush(0);
    op_flush(1);
    wait_idle("random mix");
    egr_ready_pct = 100;
    expect_quiet("random mix");
  endtask

  // main

  // counters on gated bytes

  // after a clear, the beat and row counters count through the carry into their second byte
  task automatic test_counter_carry();
    logic [31:0] value;
    int rows_before;

    cfg_access(1'b1, REG_CONTROL, 32'h1, value);
    rows_before = rows_checked;
    op_update(0, 0, any_pass(0), 0, 256);
    op_update(1, 1, any_pass(1), 0, 100);
    wait_idle("updates after a counter clear", 40);
    cfg_access(1'b0, REG_BEATS, '0, value);
    if (value !== 32'd356)
      fail($sformatf("BEATS reads %0d after 356 beats since the clear", value));

    op_flush(0);
    op_flush(1);
    wait_idle("flushes after a counter clear");
    cfg_access(1'b0, REG_ROWS, '0, value);
    if (rows_checked - rows_before != 356)
      fail($sformatf("%0d egress rows after the clear, expected 356", rows_checked - rows_before));
    if (value !== 32'(rows_checked - rows_before))
      fail($sformatf("ROWS reads %0d after %0d egress rows since the clear", value, rows_checked - rows_before));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "p1_idle_flush";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.4f ns", test_name, seed, core_period);

    power_on();
    load_profiles();

    case (test_name)
      "p1_idle_flush": test_p1_idle_flush();
      "p1_one_row": test_p1_one_row();
      "p1_many_flushes": many_flushes(100, 1'b0);
      "p1_many_backpressure": many_flushes(40, 1'b1);
      "p2_reset_idle_flush": test_p2_reset_idle_flush();
      "p2_reset_credit": test_p2_reset_credit();
      "p2_reset_egress_held": test_p2_reset_egress_held();
      "p4_after_flush": test_p4_after_flush();
      "p4_clean_rows": test_p4_clean_rows();
      "p4_forwarding": test_p4_forwarding();
      "p4_random": test_p4_random();
      "counter_carry": test_counter_carry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    check_no_errors($sformatf("test %s", test_name));
    if (traffic_pending())
      fail("traffic left over at the end of the test");
    if (rows_checked == 0)
      fail("no egress row was checked");
    finish_bench();
  end

endmodule
