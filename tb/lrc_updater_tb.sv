module lrc_updater_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_ERROR = 8'h02;
  localparam logic [7:0] REG_RESET_SEEN = 8'h03;
  localparam logic [7:0] REG_BEATS = 8'h04;
  localparam logic [7:0] REG_ROWS = 8'h05;
  localparam logic [7:0] REG_STALLS = 8'h06;
  localparam logic [7:0] REG_CONTROL = 8'h07;
  localparam logic [7:0] REG_PROF_ADDR = 8'h08;
  localparam logic [7:0] REG_PROF_PART0 = 8'h09;
  localparam logic [7:0] REG_PROF_COMMIT = 8'h0D;
  localparam logic [7:0] REG_PROF_DATA0 = 8'h10;

  localparam int ERR_PROFILE = 0;
  localparam int ERR_RANGE = 1;
  localparam int ERR_OPCODE = 2;
  localparam int ERR_PARITY_SET = 3;
  localparam int ERR_TLAST = 4;
  localparam int ERR_COMMIT = 5;

  localparam int INIT_CYCLES = 128;
  localparam int INIT_LIMIT = 160;
  localparam int WATCHDOG_CYCLES = 60000;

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
  logic egr_tready = 1'b0;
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

  int error_count = 0;
  int core_cycle = 0;
  string test_name = "workload";
  int seed = 1;

  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    else if (error_count == 41)
      $display("ERROR further errors not shown");
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, WATCHDOG_CYCLES));
    finish_bench();
  end

  // scoreboard

  class stripe_model;

    int engines = 4;
    bit [127:0] prof_word [256];
    bit prof_loaded [256];
    bit [127:0] model_row [2][256];
    bit model_dirty [2][256];
    bit [15:0] model_lanes [2][32];
    bit [3:0] model_groups [2][32];
    bit latch_full [2];
    bit [1:0] latch_set [2];
    bit [5:0] error_expect = '0;

    ingress_beat_t beat_queue [$];
    int beat_tag [$];
    int updates = 0;
    logic [63:0] dsc_queue [$];
    egress_beat_t egr_expect [$];

    bit [7:0] gf_product [256][256];

    function void gf_fill();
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

    function void model_clear_window(int window);
      for (int offset = 0; offset < 256; offset++) begin
        model_row[window][offset] = '0;
        model_dirty[window][offset] = 1'b0;
      end
      for (int block = 0; block < 32; block++) begin
        model_lanes[window][block] = '0;
        model_groups[window][block] = '0;
      end
      latch_full[window] = 1'b0;
      latch_set[window] = '0;
    endfunction

    function void reset_state();
      model_clear_window(0);
      model_clear_window(1);
      error_expect = '0;
    endfunction

    function void model_beat(int window, int profile, int pass, int offset, bit [15:0] lanes, bit [511:0] data);
      bit [127:0] map = prof_word[5 * profile + 4];
      bit [127:0] coefficients;
      bit [127:0] contribution = '0;
      bit [15:0] delta;
      bit [3:0] groups = '0;
      int slot;
      int group;
      for (int engine = 0; engine < engines; engine++) begin
        if (map[48 + engine]) begin
          slot = global_slot(pass, engine);
          coefficients = prof_word[5 * profile + engine];
          for (int lane = 0; lane < 16; lane++) begin
            if (lanes[lane]) begin
              delta = data[32 * lane +: 16] ^ data[32 * lane + 16 +: 16];
              contribution[16 * slot +: 8] ^= gf_product[coefficients[8 * lane +: 8]][delta[7:0]];
              contribution[16 * slot + 8 +: 8] ^= gf_product[coefficients[8 * lane +: 8]][delta[15:8]];
            end
          end
        end
      end
      if (pass == 0) begin
        for (int lane = 0; lane < 16; lane++) begin
          if (lanes[lane] && map[3 * lane + 2]) begin
            group = map[3 * lane +: 2];
            delta = data[32 * lane +: 16] ^ data[32 * lane + 16 +: 16];
            contribution[64 + 16 * group +: 16] ^= delta;
            groups[group] = 1'b1;
          end
        end
      end
      model_row[window][offset] ^= contribution;
      model_dirty[window][offset] = 1'b1;
      model_lanes[window][offset / 8] |= lanes;
      model_groups[window][offset / 8] |= groups;
    endfunction


    // tlast_mode 1 raises ing_tlast on an earlier beat as well, 2 leaves it off the last beat
    function void update(int window, int profile, int pass, int offset, int beats,
                             bit [15:0] mask = 16'hFFFF, bit mask_random = 1'b0,
                             bit old_zero = 1'b1, int tlast_mode = 0);
      logic [63:0] descriptor;
      bit [511:0] data;
      bit [15:0] lanes;
      bit last;
      bit refused = 1'b0;
      int set = parity_set(pass);
      int early_beat = (beats > 1) ? $urandom_range(beats - 2) : 0;

      descriptor = {$urandom, $urandom};
      descriptor[1:0] = 2'd0;
      descriptor[2] = window[0];
      descriptor[8:3] = profile[5:0];
      descriptor[10:9] = pass[1:0];
      descriptor[18:11] = offset[7:0];
      descriptor[26:19] = 8'(beats - 1);

      if (profile >= 48) begin
        refused = 1'b1;
        error_expect[ERR_PROFILE] = 1'b1;
      end
      if (offset + beats > 256) begin
        refused = 1'b1;
        error_expect[ERR_RANGE] = 1'b1;
      end
      if (latch_full[window] && latch_set[window] != 2'(set)) begin
        refused = 1'b1;
        error_expect[ERR_PARITY_SET] = 1'b1;
      end
      if (tlast_mode != 0)
        error_expect[ERR_TLAST] = 1'b1;
      if (!refused && !latch_full[window]) begin
        latch_full[window] = 1'b1;
        latch_set[window] = 2'(set);
      end
      dsc_queue.push_back(descriptor);
      updates++;

      for (int beat = 0; beat < beats; beat++) begin
        lanes = mask_random ? (16'($urandom) & mask) : mask;
        for (int lane = 0; lane < 16; lane++) begin
          data[32 * lane +: 16] = 16'($urandom);
          data[32 * lane + 16 +: 16] = old_zero ? 16'h0 : 16'($urandom);
        end
        last = (beat == beats - 1);
        if (tlast_mode == 1 && beat == early_beat)
          last = 1'b1;
        if (tlast_mode == 2 && beat == beats - 1)
          last = 1'b0;
        beat_queue.push_back({last, lanes, data});
      beat_tag.push_back((updates << 9) | (window << 8) | ((offset + beat) & 255));
        if (!refused)
          model_beat(window, profile, pass, offset + beat, lanes, data);
      end
    endfunction

    function void flush(int window);
      logic [63:0] descriptor;
      egress_beat_t row;
      int last_offset = -1;

      descriptor = {$urandom, $urandom};
      descriptor[1:0] = 2'd1;
      descriptor[2] = window[0];
      dsc_queue.push_back(descriptor);

      for (int offset = 0; offset < 256; offset++)
        if (model_dirty[window][offset])
          last_offset = offset;

      // the set field of the empty beat carries no meaning, so it is masked
      if (last_offset < 0) begin
        row.mask = ~32'h0000_0600;
        row.last = 1'b1;
        row.user = {4'h0, 16'h0, 1'b1, 2'b00, window[0], 8'h00};
        row.data = '0;
        egr_expect.push_back(row);
      end

      for (int offset = 0; offset < 256; offset++) begin
        if (model_dirty[window][offset]) begin
          row.mask = '1;
          row.last = (offset == last_offset);
          row.user = {model_groups[window][offset / 8], model_lanes[window][offset / 8], 1'b0,
                      latch_set[window], window[0], offset[7:0]};
          row.data = model_row[window][offset];
          egr_expect.push_back(row);
        end
      end
      model_clear_window(window);
    endfunction

    function void reserved(int opcode);
      logic [63:0] descriptor = {$urandom, $urandom};
      descriptor[1:0] = opcode[1:0];
      dsc_queue.push_back(descriptor);
      error_expect[ERR_OPCODE] = 1'b1;
    endfunction

    function new();
      for (int address = 0; address < 256; address++) begin
        prof_word[address] = '0;
        prof_loaded[address] = 1'b0;
      end
      gf_fill();
      reset_state();
    endfunction

  endclass

  stripe_model model = new();

  function automatic void op_update(int window, int profile, int pass, int offset, int beats,
                                    bit [15:0] mask = 16'hFFFF, bit mask_random = 1'b0,
                                    bit old_zero = 1'b1, int tlast_mode = 0);
    model.update(window, profile, pass, offset, beats, mask, mask_random, old_zero, tlast_mode);
  endfunction

  function automatic void op_flush(int window);
    model.flush(window);
  endfunction

  function automatic void op_reserved(int opcode);
    model.reserved(opcode);
  endfunction

  // core port driver and monitor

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

  bit core_reset_seen = 1'b0;
  bit core_in_reset = 1'b0;
  bit init_pending = 1'b1;
  int release_cycle = 0;
  realtime init_end_time = 0;
  bit init_late_reported = 1'b0;

  bit ing_fired = 1'b0;
  bit dsc_fired = 1'b0;
  bit ing_enable = 1'b1;
  bit dsc_enable = 1'b1;
  int ing_bubble_pct = 0;
  int dsc_bubble_pct = 0;
  int egr_ready_pct = 100;
  bit egr_hold = 1'b0;

  bit egr_held = 1'b0;
  logic [160:0] egr_held_beat;
  bit egr_in_packet = 1'b0;
  int egr_packet_rows = 0;

  int bench_beats = 0;
  int bench_rows = 0;
  int bench_stalls = 0;

  bit meas_on = 1'b0;
  int meas_beats = 0;
  int meas_first = 0;
  int meas_last = 0;
  int meas_stalls = 0;
  int meas_cycles [$];

  bit gap_on = 1'b0;
  int gap_last = -1;
  int gap_max = 0;

  int dsc_accept_cycle = -1;
  int ing_accept_cycle = -1;

  // beats owned by accepted update descriptors, refused ones included
  int owned_beats = 0;
  int taken_beats = 0;
  int dsc_pass_limit = -1;

  function automatic void egress_beat(logic [127:0] data, logic [31:0] user, logic last);
    egress_beat_t expected;
    if (model.egr_expect.size() == 0) begin
      fail($sformatf("unexpected egress beat: user %h data %h last %b", user, data, last));
      return;
    end
    expected = model.egr_expect.pop_front();
    if (data !== expected.data || ((user ^ expected.user) & expected.mask) !== 32'h0 || last !== expected.last)
      fail($sformatf("egress window %0d offset %0d: got user %h data %h last %b, expected user %h data %h last %b",
                     expected.user[8], expected.user[7:0], user, data, last,
                     expected.user, expected.data, expected.last));
  endfunction

  function automatic void core_edge();
    if (s_core_rst_n !== 1'b1) begin
      if (core_reset_seen && (s_ing_tready !== 1'b0 || s_dsc_ready !== 1'b0 || s_egr_tvalid !== 1'b0))
        fail($sformatf("handshake output not low at an edge with core_rst_n low: ing_tready %b dsc_ready %b egr_tvalid %b",
                       s_ing_tready, s_dsc_ready, s_egr_tvalid));
      core_reset_seen = 1'b1;
      core_in_reset = 1'b1;
      init_pending = 1'b1;
      init_late_reported = 1'b0;
      egr_held = 1'b0;
      egr_in_packet = 1'b0;
      egr_packet_rows = 0;
      ing_fired = 1'b0;
      dsc_fired = 1'b0;
      owned_beats = 0;
      taken_beats = 0;
      return;
    end
    if (!core_reset_seen)
      return;
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_cycle = core_cycle;
    end

    if ($isunknown({s_ing_tready, s_dsc_ready, s_egr_tvalid}))
      fail($sformatf("handshake output unknown: ing_tready %b dsc_ready %b egr_tvalid %b",
                     s_ing_tready, s_dsc_ready, s_egr_tvalid));

    // initialization
    if (init_pending) begin
      if (s_ing_tready === 1'b1 || s_egr_tvalid === 1'b1)
        fail("ing_tready or egr_tvalid high before dsc_ready rose after a core reset");
      if (s_dsc_ready === 1'b1) begin
        init_pending = 1'b0;
        init_end_time = $realtime;
        if (core_cycle - release_cycle < INIT_CYCLES)
          fail($sformatf("dsc_ready rose %0d cycles after core_rst_n rose, before the %0d-cycle clear",
                         core_cycle - release_cycle, INIT_CYCLES));
      end else begin
        if (core_cycle - release_cycle > INIT_LIMIT && !init_late_reported) begin
          fail($sformatf("dsc_ready still low %0d cycles after core_rst_n rose", INIT_LIMIT));
          init_late_reported = 1'b1;
        end
        ing_fired = 1'b0;
        dsc_fired = 1'b0;
        return;
      end
    end

    // descriptors
    dsc_fired = (s_dsc_valid === 1'b1 && s_dsc_ready === 1'b1);
    if (dsc_fired) begin
      if (model.dsc_queue.size() != 0) begin
        if (model.dsc_queue[0][1:0] == 2'd0)
          owned_beats += int'(model.dsc_queue[0][26:19]) + 1;
        void'(model.dsc_queue.pop_front());
      end
      if (dsc_pass_limit > 0)
        dsc_pass_limit--;
      dsc_accept_cycle = core_cycle;
    end

    // ingress
    ing_fired = (s_ing_tvalid === 1'b1 && s_ing_tready === 1'b1);
    if (ing_fired) begin
      if (taken_beats >= owned_beats)
        fail($sformatf("ingress beat accepted while no accepted update descriptor owns it (%0d beats owned, %0d taken)",
                       owned_beats, taken_beats));
      taken_beats++;
      if (model.beat_queue.size() != 0)
        void'(model.beat_queue.pop_front());
      if (model.beat_tag.size() != 0)
        void'(model.beat_tag.pop_front());
      ing_accept_cycle = core_cycle;
      bench_beats++;
      if (meas_on) begin
        if (meas_beats == 0)
          meas_first = core_cycle;
        meas_last = core_cycle;
        meas_beats++;
        meas_cycles.push_back(core_cycle);
      end
    end else if (s_ing_tvalid === 1'b1) begin
      bench_stalls++;
      if (meas_on && meas_beats != 0) begin
        meas_stalls++;
        if (meas_stalls <= 8 && model.beat_tag.size() != 0)
          $display("stall at core cycle %0d before the beat of update %0d, window %0d offset %0d",
                   core_cycle, (model.beat_tag[0] >> 9) - 1, model.beat_tag[0][8], model.beat_tag[0][7:0]);
      end
    end

    // egress
    if (egr_held && (s_egr_tvalid !== 1'b1 || {s_egr_tlast, s_egr_tuser, s_egr_tdata} !== egr_held_beat))
      fail("egr_tvalid or the egress payload changed before the transfer");
    egr_held = (s_egr_tvalid === 1'b1 && s_egr_tready !== 1'b1);
    egr_held_beat = {s_egr_tlast, s_egr_tuser, s_egr_tdata};
    if (s_egr_tvalid === 1'b1 && s_egr_tready === 1'b1) begin
      if ($isunknown({s_egr_tlast, s_egr_tuser, s_egr_tdata}))
        fail("egress payload unknown at a transfer");
      egress_beat(s_egr_tdata, s_egr_tuser, s_egr_tlast);
      bench_rows++;
      if (gap_on) begin
        if (gap_last >= 0 && core_cycle - gap_last - 1 > gap_max)
          gap_max = core_cycle - gap_last - 1;
        gap_last = core_cycle;
      end
      egr_in_packet = (s_egr_tlast !== 1'b1);
      egr_packet_rows = egr_in_packet ? egr_packet_rows + 1 : 0;
    end
  endfunction

  function automatic void core_drive_inputs();
    ingress_beat_t beat;

    if (!(ing_tvalid && !ing_fired && model.beat_queue.size() != 0)) begin
      if (model.beat_queue.size() != 0 && ing_enable && $urandom_range(99) >= ing_bubble_pct) begin
        ing_tvalid = 1'b1;
      end else begin
        ing_tvalid = 1'b0;
        beat = {1'($urandom), 16'($urandom), {16{$urandom}}};
        {ing_tlast, ing_tuser, ing_tdata} = beat;
      end
    end
    if (ing_tvalid) begin
      beat = model.beat_queue[0];
      {ing_tlast, ing_tuser, ing_tdata} = beat;
    end

    if (!(dsc_valid && !dsc_fired && model.dsc_queue.size() != 0)) begin
      if (model.dsc_queue.size() != 0 && dsc_enable && dsc_pass_limit != 0 && $urandom_range(99) >= dsc_bubble_pct)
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

  // outputs are sampled a guard time before each edge, which is race free in every simulator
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

  // register port monitor

  bit cfg_sampled = 1'b0;
  logic s_cfg_rst_n;
  logic s_cfg_ack;
  logic s_cfg_req;
  logic cfg_req_before;
  logic [31:0] s_cfg_rdata;
  bit cfg_reset_seen = 1'b0;
  bit rdata_zero_expected = 1'b0;
  bit ack_was_high = 1'b0;
  logic [31:0] ack_rdata;

  initial begin
    forever begin
      @(posedge cfg_clk);
      if (cfg_sampled) begin
        if (s_cfg_rst_n !== 1'b1) begin
          if (cfg_reset_seen && s_cfg_ack !== 1'b0)
            fail("cfg_ack not low at a cfg_clk edge with cfg_rst_n low");
          cfg_reset_seen = 1'b1;
          rdata_zero_expected = 1'b1;
          ack_was_high = 1'b0;
        end else if (cfg_reset_seen) begin
          if ($isunknown(s_cfg_ack))
            fail("cfg_ack unknown");

          // an acknowledge rises only under a held request
          if (s_cfg_ack === 1'b1 && !ack_was_high && cfg_req_before !== 1'b1)
            fail("cfg_ack rose with no request held");

          // read data held through the acknowledge
          if (s_cfg_ack === 1'b1) begin
            if (ack_was_high && s_cfg_rdata !== ack_rdata)
              fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", ack_rdata, s_cfg_rdata));
            ack_rdata = s_cfg_rdata;
            rdata_zero_expected = 1'b0;
          end
          ack_was_high = (s_cfg_ack === 1'b1);

          // zero from the reset to the first acknowledge
          if (rdata_zero_expected && s_cfg_rdata !== 32'h0)
            fail($sformatf("cfg_rdata reads %h after a register port reset, before any acknowledge", s_cfg_rdata));
        end
      end
      #(cfg_period - cfg_guard);
      s_cfg_rst_n = cfg_rst_n;
      s_cfg_ack = cfg_ack;
      cfg_req_before = s_cfg_req;
      s_cfg_req = cfg_req;
      s_cfg_rdata = cfg_rdata;
      cfg_sampled = 1'b1;
    end
  end

  // register access

  typedef struct {
    int id;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    bit check;
    bit now;
    int timeout;
    int hold;
    string what;
  } register_op_t;

  class register_queue;
    register_op_t ops [$];
    int issued = 0;

    function int push(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] mask,
                      bit check, bit now, int timeout, string what, int hold = 0);
      register_op_t op;
      issued++;
      op.id = issued;
      op.write = write;
      op.address = address;
      op.data = data;
      op.mask = mask;
      op.check = check;
      op.now = now;
      op.timeout = timeout;
      op.what = what;
      op.hold = hold;
      ops.push_back(op);
      return op.id;
    endfunction

    function int load_word(int address, bit [127:0] value, bit reverse);
      void'(push(1'b1, REG_PROF_ADDR, 32'(address), '0, 1'b0, 1'b0, 300, ""));
      for (int index = 0; index < 4; index++) begin
        int part = reverse ? 3 - index : index;
        void'(push(1'b1, REG_PROF_PART0 + 8'(part), value[32 * part +: 32], '0, 1'b0, 1'b0, 300, ""));
      end
      return push(1'b1, REG_PROF_COMMIT, $urandom, '0, 1'b0, 1'b0, 300, "");
    endfunction
  endclass

  register_queue regs = new();
  int register_completed = 0;
  int register_timeouts = 0;
  logic [31:0] register_result [int];
  realtime register_ack_time [int];

  // one process runs every handshake in order, so the handshake code is built once
  initial begin
    register_op_t op;
    logic [31:0] rdata;
    int waited;
    forever begin
      wait (regs.ops.size() != 0);
      op = regs.ops[0];
      if (!op.now) begin
        @(posedge cfg_clk);
        #(cfg_drive);
      end
      cfg_req = 1'b1;
      cfg_write = op.write;
      cfg_addr = op.address;
      cfg_wdata = op.write ? op.data : $urandom;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (s_cfg_ack !== 1'b1 && waited < op.timeout);
      rdata = s_cfg_rdata;
      register_ack_time[op.id] = $realtime;
      if (s_cfg_ack !== 1'b1) begin
        fail($sformatf("no cfg_ack within %0d cycles for %s of address %h", op.timeout,
                       op.write ? "a write" : "a read", op.address));
        register_timeouts++;
        if (register_timeouts >= 3)
          finish_bench();
      end
      else if (!op.write && $isunknown(rdata))
        fail($sformatf("cfg_rdata unknown for address %h", op.address));
      else if (op.check && ((rdata ^ op.data) & op.mask) !== 32'h0)
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", op.what, op.address, rdata, op.data, op.mask));
      register_result[op.id] = rdata;
      repeat (op.hold) @(posedge cfg_clk);
      #(cfg_drive);
      cfg_req = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = $urandom;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (s_cfg_ack !== 1'b0 && waited < op.timeout);
      if (s_cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack did not fall within %0d cycles after cfg_req fell", op.timeout));
      void'(regs.ops.pop_front());
      register_completed = op.id;
    end
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 1'b0, input int timeout = 300);
    int id = regs.push(write, address, wdata, '0, 1'b0, now, timeout, "");
    wait (register_completed >= id);
    rdata = register_result[id];
  endtask

  task automatic cfg_wr(logic [7:0] address, logic [31:0] wdata);
    int id = regs.push(1'b1, address, wdata, '0, 1'b0, 1'b0, 300, "");
    wait (register_completed >= id);
  endtask

  task automatic cfg_rd(logic [7:0] address, output logic [31:0] rdata);
    int id = regs.push(1'b0, address, '0, '0, 1'b0, 1'b0, 300, "");
    wait (register_completed >= id);
    rdata = register_result[id];
  endtask

  task automatic expect_reg(logic [7:0] address, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    int id = regs.push(1'b0, address, expected, mask, 1'b1, 1'b0, 300, what);
    wait (register_completed >= id);
  endtask

  task automatic check_errors(string where);
    expect_reg(REG_ERROR, {26'h0, model.error_expect}, $sformatf("ERROR after %s", where));
  endtask

  task automatic clear_errors();
    cfg_wr(REG_ERROR, 32'h3F);
    model.error_expect = '0;
    check_errors("clearing every flag");
  endtask

  // profiles

  task automatic load_word(int address, bit [127:0] value);
    int id = regs.load_word(address, value, 1'($urandom));
    model.prof_word[address] = value;
    model.prof_loaded[address] = 1'b1;
    wait (register_completed >= id);
  endtask

  task automatic read_word(int address, output bit [127:0] value);
    logic [31:0] part_value;
    cfg_wr(REG_PROF_ADDR, 32'(address));
    for (int part = 0; part < 4; part++) begin
      cfg_rd(REG_PROF_DATA0 + 8'(part), part_value);
      value[32 * part +: 32] = part_value;
    end
  endtask

  task automatic expect_word(int address, bit [127:0] expected, string what);
    bit [127:0] value;
    read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s: profile word %0d reads %h, expected %h", what, address, value, expected));
  endtask

  // members[i] puts lane i in group groups[2i+1:2i], and the bits that updates ignore are random
  function automatic bit [127:0] map_word(bit [15:0] members, bit [31:0] groups, bit [3:0] engine_mask);
    bit [127:0] word = {$urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < 16; lane++) begin
      word[3 * lane + 2] = members[lane];
      word[3 * lane +: 2] = groups[2 * lane +: 2];
    end
    word[51:48] = engine_mask;
    return word;
  endfunction

  // only the rows of engines that the mask enables are written, to keep the loads short
  task automatic load_profile(int profile, bit [3:0] engine_mask, bit [15:0] members, bit [31:0] groups);
    for (int row = 0; row < 4; row++)
      if (engine_mask[row] && row < model.engines)
        load_word(5 * profile + row, {$urandom, $urandom, $urandom, $urandom});
    load_word(5 * profile + 4, map_word(members, groups, engine_mask));
  endtask

  function automatic bit [31:0] quarter_groups();
    bit [31:0] groups;
    for (int lane = 0; lane < 16; lane++)
      groups[2 * lane +: 2] = 2'(lane / 4);
    return groups;
  endfunction

  // sequencing

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  function automatic bit traffic_pending();
    return model.dsc_queue.size() != 0 || model.beat_queue.size() != 0 || model.egr_expect.size() != 0;
  endfunction

  task automatic wait_idle(string where, int timeout = 12000);
    int waited = 0;
    while (traffic_pending() && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (traffic_pending()) begin
      fail($sformatf("%s: traffic stuck with %0d descriptors, %0d beats and %0d egress rows outstanding",
                     where, model.dsc_queue.size(), model.beat_queue.size(), model.egr_expect.size()));
      finish_bench();
    end
    core_wait(24);
  endtask

  task automatic wait_init(int timeout = 1000);
    int waited = 0;
    while (init_pending && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (init_pending) begin
      fail("the core did not finish initialization");
      finish_bench();
    end
  endtask

  task automatic drain(string where);
    op_flush(0);
    op_flush(1);
    wait_idle(where);
  endtask

  task automatic meas_start();
    meas_beats = 0;
    meas_stalls = 0;
    meas_first = 0;
    meas_last = 0;
    meas_cycles.delete();
    meas_on = 1'b1;
  endtask

  // the first update of a stream may stall while its profile loads, so the stream is held until then
  task automatic held_stream_start();
    core_wait(24);
    meas_start();
    ing_enable = 1'b1;
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    model.dsc_queue.delete();
    model.beat_queue.delete();
    model.beat_tag.delete();
    model.egr_expect.delete();
    model.reset_state();
  endtask

  task automatic core_reset_release(int hold);
    core_wait(hold);
    #(core_drive);
    core_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_wait(4);
    #(cfg_drive);
    cfg_rst_n = 1'b1;
    core_wait(8);
    #(core_drive);
    core_rst_n = 1'b1;
    wait_init();
  endtask

  task automatic read_engines();
    logic [31:0] id;
    cfg_rd(REG_ID, id);
    if (id[31:8] !== 24'h4C5243 || id[7:0] < 2 || id[7:0] > 4) begin
      fail($sformatf("ID reads %h, expected 4C5243 followed by ENGINES 2 to 4", id));
      model.engines = 4;
    end else
      model.engines = id[7:0];
    $display("ENGINES %0d", model.engines);
  endtask

  // a pass whose parity set differs from pass 0
  function automatic int other_set_pass();
    for (int pass = 1; pass < 4; pass++)
      if (model.parity_set(pass) != model.parity_set(0))
        return pass;
    return 1;
  endfunction

  // tests

  task automatic test_workload();
    real rate;
    int start_cycle;
    load_profile(0, 4'hF, 16'hFFFF, quarter_groups());
    egr_ready_pct = 100;
    start_cycle = core_cycle;
    meas_start();
    for (int update = 0; update < 4; update++) begin
      op_update(update % 2, 0, 0, 0, 256);
      op_flush(update % 2);
    end
    wait_idle("workload");
    meas_on = 1'b0;
    rate = 100.0 * meas_beats / (meas_last - meas_first + 1);
    $display("FIGURE ingress_rate_pct %0.1f", rate);
    $display("workload: %0d beats in %0d cycles, %0d stall cycles, %0d cycles from the first descriptor",
             meas_beats, meas_last - meas_first + 1, meas_stalls, core_cycle - start_cycle);
    if (meas_beats != 1024)
      fail($sformatf("workload accepted %0d beats, expected 1024", meas_beats));
    if (rate < 99.0)
      fail($sformatf("ingress rate %0.1f%% below 99%%", rate));
    check_errors("the workload");
  endtask

  task automatic test_sparse();
    int window;
    int beats;
    int offset;
    bit [15:0] mask;
    load_profile(0, 4'hF, 16'hFFFF, quarter_groups());
    egr_ready_pct = 100;
    for (int update = 0; update < 80; update++) begin
      window = $urandom_range(1);
      beats = $urandom_range(4, 1);
      offset = $urandom_range(256 - beats);
      mask = '0;
      repeat ($urandom_range(3, 1))
        mask[$urandom_range(15)] = 1'b1;
      op_update(window, 0, 0, offset, beats, mask, 1'b0, 1'b0);
      if (update % 16 == 15)
        op_flush(window);
      if (update % 4 == 3)
        core_wait(6);
    end
    drain("sparse");
    check_errors("the sparse workload");
  endtask

  // pairs of 6-beat updates that meet on every row at the given distance
  task automatic hazard_pair(int index, int distance, int profile_a, bit [15:0] mask_a,
                             int profile_b, bit [15:0] mask_b);
    int window = index / 20;
    int base = (index % 20) * 12;
    op_update(window, profile_a, 0, base, 6, mask_a, 1'b0, 1'b0);
    op_update(window, profile_b, 0, base + 6 - distance, 6, mask_b, 1'b0, 1'b0);
  endtask

  task automatic test_hazard();
    bit [31:0] groups = quarter_groups();
    int index = 0;
    int waited;
    int owned_before;
    int window;
    int first_block;
    int second_block;
    load_profile(0, 4'hF, 16'hFFFF, groups);
    load_profile(1, 4'h3, 16'h0000, groups);
    load_profile(2, 4'hC, 16'hFF00, groups);
    load_profile(3, 4'h0, 16'hFFFF, groups);
    egr_ready_pct = 100;

    // every pair streams without a bubble
    ing_enable = 1'b0;
    for (int distance = 1; distance <= 4; distance++) begin
      hazard_pair(index++, distance, 1, 16'hFFFF, 1, 16'hFFFF);
      hazard_pair(index++, distance, 1, 16'hFFFF, 2, 16'h00FF);
      hazard_pair(index++, distance, 3, 16'h0F0F, 3, 16'hF0F0);
      hazard_pair(index++, distance, 3, 16'h000F, 3, 16'h00F0);
      hazard_pair(index++, distance, 1, 16'hFFFF, 3, 16'hFFFF);
      hazard_pair(index++, distance, 0, 16'h1234, 3, 16'h4321);
      hazard_pair(index++, distance, 0, 16'hFFFF, 0, 16'hFFFF);
      hazard_pair(index++, distance, 2, 16'hFF00, 0, 16'h00FF);
    end
    held_stream_start();
    wait_idle("hazard pairs");
    meas_on = 1'b0;
    $display("hazard: %0d beats in %0d cycles, %0d stall cycles", meas_beats, meas_last - meas_first + 1, meas_stalls);
    if (meas_stalls != 0)
      fail($sformatf("hazard: ingress stalled %0d cycles on same-row updates of at least 6 beats", meas_stalls));
    drain("hazard pairs");

    // two cycles apart on rows 6 and 7, group 0 then group 1
    ing_enable = 1'b0;
    op_update(0, 3, 0, 2, 6, 16'h000F, 1'b0, 1'b0);
    op_update(0, 3, 0, 6, 6, 16'h00F0, 1'b0, 1'b0);
    held_stream_start();
    wait_idle("group 0 and group 1 two cycles apart");
    meas_on = 1'b0;
    if (meas_cycles.size() != 12 || meas_cycles[6] - meas_cycles[4] != 2 || meas_cycles[7] - meas_cycles[5] != 2)
      fail("the group 1 update did not reach rows 6 and 7 two cycles after the group 0 update");
    op_update(0, 3, 0, 6, 2, 16'h000F, 1'b0, 1'b0);
    op_update(0, 3, 0, 6, 2, 16'h00F0, 1'b0, 1'b0);
    op_update(1, 3, 0, 6, 2, 16'h000F, 1'b0, 1'b0);
    op_update(1, 3, 0, 6, 6, 16'h00F0, 1'b0, 1'b0);
    drain("group 0 and group 1 two cycles apart");

    // back-to-back single rows of one window at distances 1 to 4
    for (int beat = 0; beat < 24; beat++)
      op_update(0, 0, 0, 40 + (beat % 4), 1, 16'($urandom), 1'b0, 1'b0);
    for (int beat = 0; beat < 24; beat++)
      op_update(1, 0, 0, 200 + (beat % 3), 1, 16'($urandom), 1'b0, 1'b0);
    drain("single-beat updates of one row");

    // beats of the next update offered right behind the last owned beat, its descriptor held back
    for (int beats = 1; beats <= 4; beats++) begin
      waited = 0;
      owned_before = owned_beats;
      dsc_pass_limit = 1;
      op_update(beats % 2, 0, 0, 16 * beats, beats, 16'($urandom), 1'b0, 1'b0);
      op_update(beats % 2, 0, 0, 16 * beats + 3, 6, 16'($urandom), 1'b0, 1'b0);
      while (taken_beats - owned_before < beats && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      core_wait(16);
      if (taken_beats - owned_before != beats || model.beat_queue.size() != 6)
        fail($sformatf("%0d-beat update with the next descriptor held: %0d beats taken, %0d of the next update still offered",
                       beats, taken_beats - owned_before, model.beat_queue.size()));
      dsc_pass_limit = -1;
      wait_idle("beats offered ahead of their descriptor");
    end
    drain("beats offered ahead of their descriptor");

    // block-crossing updates of 6 to 9 beats from every start in a block, each followed at once by
    // one that starts on the last row of another block, so that up to three write-backs fall in a row
    ing_enable = 1'b0;
    for (int start = 0; start < 8; start++)
      for (int length = 6; length <= 9; length++) begin
        window = (start * 4 + length) % 2;
        first_block = $urandom_range(29);
        do
          second_block = $urandom_range(29);
        while (second_block >= first_block - 1 && second_block <= first_block + 1);
        op_update(window, 0, 0, 8 * first_block + start, length, 16'($urandom), 1'b0, 1'b0);
        op_update(window, 0, 0, 8 * second_block + 7, 6 + (start + length) % 4, 16'($urandom), 1'b0, 1'b0);
      end
    held_stream_start();
    wait_idle("write-backs in a row");
    meas_on = 1'b0;
    $display("hazard: block-crossing pairs, %0d beats in %0d cycles, %0d stall cycles",
             meas_beats, meas_last - meas_first + 1, meas_stalls);
    if (meas_stalls != 0)
      fail($sformatf("hazard: ingress stalled %0d cycles on block-crossing updates of 6 to 9 beats", meas_stalls));
    drain("write-backs in a row");
    check_errors("the hazard test");
  endtask

  task automatic test_flush();
    int offset;
    int beats;
    int other_pass = other_set_pass();
    int gap_cycles;
    load_profile(0, 4'hF, 16'hFFFF, quarter_groups());
    egr_ready_pct = 100;

    // single row then a flush of its window, every block position in both halves
    for (int half = 0; half < 2; half++)
      for (int position = 0; position < 8; position++) begin
        offset = half * 128 + 8 * $urandom_range(15) + position;
        op_update(position % 2, 0, 0, offset, 1, 16'($urandom), 1'b0, 1'b0);
        op_flush(position % 2);
      end
    wait_idle("single-beat update and flush");

    // a new parity set right behind a flush of the window
    op_update(0, 0, 0, 0, 16, 16'hFFFF, 1'b1, 1'b0);
    op_flush(0);
    op_update(0, 0, other_pass, 8, 16, 16'hFFFF, 1'b1, 1'b0);
    op_flush(0);
    op_update(1, 0, 0, 100, 40);
    op_flush(1);
    op_update(1, 0, other_pass, 90, 40);
    op_flush(1);
    wait_idle("update behind a flush with another parity set");

    // egress held low for 400 cycles while the other window streams
    op_update(0, 0, 0, 0, 64);
    op_flush(0);
    egr_hold = 1'b1;
    while (model.beat_queue.size() != 0)
      @(posedge core_clk);
    ing_enable = 1'b0;
    op_update(1, 0, 0, 20, 200);
    op_update(1, 0, 0, 100, 100, 16'h0F0F);
    held_stream_start();
    core_wait(376);
    meas_on = 1'b0;
    if (meas_beats != 300 || meas_stalls != 0)
      fail($sformatf("egress backpressure: %0d of 300 beats of the other window, %0d stall cycles", meas_beats, meas_stalls));
    egr_hold = 1'b0;
    op_flush(1);
    wait_idle("egress backpressure");

    // short updates crossing blocks while a flush runs
    op_update(0, 0, 0, 0, 256);
    op_flush(0);
    while (model.beat_queue.size() != 0)
      @(posedge core_clk);
    ing_enable = 1'b0;
    for (int block = 0; block < 16; block++)
      op_update(1, 0, 0, 8 * block + 7, 6, 16'($urandom), 1'b0, 1'b0);
    held_stream_start();
    wait_idle("short updates during a flush");
    meas_on = 1'b0;
    $display("flush: %0d short-update beats in %0d cycles, %0d stall cycles", meas_beats, meas_last - meas_first + 1, meas_stalls);
    if (meas_beats != 96 || meas_stalls != 0)
      fail($sformatf("short updates during a flush: %0d of 96 beats, %0d stall cycles", meas_beats, meas_stalls));
    op_flush(1);
    wait_idle("flush of the short updates");

    // back-to-back flushes
    op_update(0, 0, 0, 0, 256, 16'hFFFF, 1'b1);
    op_update(1, 0, 0, 0, 256, 16'hFFFF, 1'b1);
    wait_idle("filling both windows");
    gap_last = -1;
    gap_max = 0;
    gap_on = 1'b1;
    op_flush(0);
    op_flush(1);
    op_flush(0);
    op_flush(1);
    wait_idle("back-to-back flushes");
    gap_on = 1'b0;
    gap_cycles = gap_max;
    $display("flush: longest egress gap %0d cycles", gap_cycles);
    if (gap_cycles > 2)
      fail($sformatf("back-to-back flushes left %0d idle egress cycles, more than 2", gap_cycles));

    // an update entering a half that a flush has just cleared, from the other half, its beats held
    // back by 6 to 28 cycles
    for (int last = 128; last < 136; last += 3)
      for (int delay = 6; delay <= 28; delay++) begin
        op_update(0, 0, 0, last, 1, 16'($urandom), 1'b0, 1'b0);
        op_flush(0);
        while (model.beat_queue.size() != 0)
          @(posedge core_clk);
        ing_enable = 1'b0;
        op_update(0, 0, 0, 127, last - 126, 16'($urandom), 1'b0, 1'b0);
        op_flush(0);
        core_wait(delay);
        ing_enable = 1'b1;
        wait_idle("an update entering a half just cleared by a flush");
      end

    // short updates crowding two blocks, among flushes of their window
    egr_ready_pct = 70;
    ing_bubble_pct = 10;
    for (int update = 0; update < 2000; update++) begin
      beats = $urandom_range(3, 1);
      offset = ($urandom_range(1) ? 8 * 12 : 8 * 31) + $urandom_range(7);
      if (offset + beats > 256)
        beats = 256 - offset;
      op_update(0, 0, 0, offset, beats, 16'($urandom), 1'b0, 1'b0);
      if ($urandom_range(5) == 0)
        op_flush(0);
      if ($urandom_range(24) == 0)
        op_update(1, 0, 0, $urandom_range(249), $urandom_range(6, 1), 16'($urandom), 1'b0, 1'b0);
    end
    op_flush(0);
    op_flush(1);
    wait_idle("short updates among flushes", 40000);
    ing_bubble_pct = 0;
    egr_ready_pct = 100;
    check_errors("the flush test");
  endtask

  task automatic test_errors();
    int other_pass = other_set_pass();
    int stream_beats;
    load_profile(0, 4'hF, 16'hFFFF, quarter_groups());
    egr_ready_pct = 100;

    op_update(0, 50, 0, 10, 4);
    op_update(0, 0, 0, 20, 3, 16'hFFFF, 1'b0, 1'b0);
    wait_idle("profile 50");
    check_errors("an update of profile 50");
    clear_errors();

    op_update(1, 0, 0, 250, 10);
    op_update(1, 0, 0, 255, 1);
    op_update(1, 0, 0, 0, 256, 16'h8001, 1'b1, 1'b0);
    wait_idle("range");
    check_errors("an update past offset 255");
    clear_errors();

    op_update(0, 63, 1, 200, 100);
    op_update(0, 48, 0, 1, 2);
    wait_idle("profile and range");
    check_errors("an update with a bad profile and range");
    clear_errors();

    op_reserved(2);
    op_update(0, 0, 0, 30, 2);
    op_reserved(3);
    op_update(0, 0, 0, 31, 2);
    wait_idle("reserved opcodes");
    check_errors("reserved opcodes");
    clear_errors();

    op_update(1, 0, 0, 40, 4, 16'hFFFF, 1'b0, 1'b0, 1);
    op_update(1, 0, 0, 50, 1);
    wait_idle("early tlast");
    check_errors("an early ing_tlast");
    clear_errors();

    op_update(1, 0, 0, 60, 3, 16'hFFFF, 1'b0, 1'b0, 2);
    op_update(1, 0, 0, 70, 2);
    wait_idle("late tlast");
    check_errors("a missing ing_tlast");
    clear_errors();

    op_update(0, 49, 0, 80, 5, 16'hFFFF, 1'b0, 1'b0, 1);
    op_update(0, 0, 0, 80, 5, 16'hFFFF, 1'b0, 1'b0);
    wait_idle("tlast of a refused update");
    check_errors("a refused update with an early ing_tlast");
    clear_errors();
    drain("first error group");

    // two passes of one code on one window, refused without a flush between them
    op_update(0, 0, 0, 100, 8);
    op_update(0, 0, other_pass, 100, 8);
    op_update(0, 0, 0, 104, 8);
    wait_idle("two passes without a flush");
    check_errors("a second pass without a flush");
    clear_errors();
    op_flush(0);
    op_update(0, 0, other_pass, 100, 8);
    op_flush(0);
    op_update(1, 50, other_pass, 0, 4);
    op_update(1, 0, 0, 0, 4);
    wait_idle("two passes with a flush");
    check_errors("a second pass after a flush");
    clear_errors();
    drain("passes with and without a flush");

    // refused updates inside a stream of updates of at least 6 beats, which must not stall
    ing_enable = 1'b0;
    op_update(0, 0, 0, 0, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 0, other_pass, 3, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 0, 0, 5, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, 0, 130, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 52, 0, 8, 7, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, 0, 133, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 0, 0, 9, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, other_pass, 128, 8, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 0, 0, 252, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 0, 0, 12, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, 0, 136, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, other_pass, 139, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(0, 0, 0, 14, 6, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, 0, 140, 6, 16'hFFFF, 1'b1, 1'b0);
    held_stream_start();
    wait_idle("refused updates in a stream");
    meas_on = 1'b0;
    $display("errors: refused updates in a stream, %0d beats in %0d cycles, %0d stall cycles",
             meas_beats, meas_last - meas_first + 1, meas_stalls);
    if (meas_beats != 87 || meas_stalls != 0)
      fail($sformatf("refused updates in a stream: %0d of 87 beats, %0d stall cycles", meas_beats, meas_stalls));
    check_errors("refused updates in a stream");
    clear_errors();
    drain("refused updates in a stream");

    // refused updates of 2 to 5 beats between 6-beat updates, for parity set, profile and range in
    // turn. They need no profile, so the load for the update behind one must not wait for it.
    ing_enable = 1'b0;
    stream_beats = 0;
    op_update(0, 0, 0, 0, 6, 16'hFFFF, 1'b1, 1'b0);
    stream_beats += 6;
    for (int beats = 2; beats <= 5; beats++) begin
      case (beats % 3)
        2: op_update(beats % 2, 0, other_pass, 40 + 8 * beats, beats, 16'hFFFF, 1'b1, 1'b0);
        0: op_update(beats % 2, 48 + $urandom_range(15), 0, 140 + 8 * beats, beats, 16'hFFFF, 1'b1, 1'b0);
        default: op_update(beats % 2, 0, 0, 257 - beats, beats, 16'hFFFF, 1'b1, 1'b0);
      endcase
      op_update(beats % 2, 0, 0, 6 * beats, 6, 16'hFFFF, 1'b1, 1'b0);
      stream_beats += beats + 6;
    end
    for (int update = 0; update < 3; update++) begin
      op_update(update % 2, 0, 0, 100 + 6 * update, 6, 16'hFFFF, 1'b1, 1'b0);
      stream_beats += 6;
    end
    held_stream_start();
    wait_idle("short refused updates in a stream");
    meas_on = 1'b0;
    $display("errors: short refused updates in a stream, %0d beats in %0d cycles, %0d stall cycles",
             meas_beats, meas_last - meas_first + 1, meas_stalls);
    if (meas_beats != stream_beats || meas_stalls != 0)
      fail($sformatf("short refused updates in a stream: %0d of %0d beats, %0d stall cycles",
                     meas_beats, stream_beats, meas_stalls));
    check_errors("short refused updates in a stream");
    clear_errors();
    drain("short refused updates in a stream");

    // flags clear one at a time
    op_update(0, 55, 0, 250, 20, 16'hFFFF, 1'b0, 1'b0, 2);
    op_reserved(3);
    wait_idle("every flag");
    check_errors("four flags at once");
    cfg_wr(REG_ERROR, 32'h0);
    check_errors("a write of zero to ERROR");
    cfg_wr(REG_ERROR, 32'h1);
    model.error_expect[ERR_PROFILE] = 1'b0;
    check_errors("clearing the profile flag");
    cfg_wr(REG_ERROR, 32'hFFFF_FFC4);
    model.error_expect[ERR_OPCODE] = 1'b0;
    check_errors("clearing the opcode flag");
    clear_errors();
    drain("error test");
    check_errors("the error test");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    bit [127:0] word;
    bit [127:0] old_word;
    int address;
    int expected_stalls;
    logic [7:0] unmapped [8] = '{8'h0E, 8'h0F, 8'h14, 8'h1F, 8'h20, 8'h7F, 8'h80, 8'hFF};

    expect_reg(REG_STATUS, 32'h9, "STATUS when idle");
    expect_reg(REG_RESET_SEEN, 32'h1, "RESET_SEEN after power-on");
    cfg_wr(REG_RESET_SEEN, 32'hFFFF_FFFE);
    expect_reg(REG_RESET_SEEN, 32'h1, "RESET_SEEN after a write of zero to bit 0");
    cfg_wr(REG_RESET_SEEN, 32'h1);
    expect_reg(REG_RESET_SEEN, 32'h0, "RESET_SEEN after clearing");

    // unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      cfg_wr(unmapped[index], $urandom);
      expect_reg(unmapped[index], 32'h0, "an unmapped address");
    end
    cfg_wr(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'h4C524300 + 32'(model.engines), "ID after a write");
    cfg_wr(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h9, "STATUS after a write");

    // profile word registers, cleared by the power-on core reset
    expect_reg(REG_PROF_ADDR, 32'h0, "PROF_ADDR after a core reset");
    for (int part = 0; part < 4; part++)
      expect_reg(REG_PROF_PART0 + 8'(part), 32'h0, $sformatf("PROF_PART%0d after a core reset", part));
    expect_reg(REG_PROF_COMMIT, 32'h0, "written flags after a core reset");
    cfg_wr(REG_PROF_ADDR, 32'hFFFF_FFA5);
    expect_reg(REG_PROF_ADDR, 32'hA5, "PROF_ADDR");
    expect_reg(REG_PROF_COMMIT, 32'h1, "written flags after PROF_ADDR");
    word = {$urandom, $urandom, $urandom, $urandom};
    for (int part = 0; part < 4; part++) begin
      cfg_wr(REG_PROF_PART0 + 8'(part), word[32 * part +: 32]);
      expect_reg(REG_PROF_PART0 + 8'(part), word[32 * part +: 32], "PROF_PART read back");
    end
    expect_reg(REG_PROF_COMMIT, 32'h1F, "written flags after every part");
    cfg_wr(REG_PROF_COMMIT, 32'h0);
    model.prof_word[8'hA5] = word;
    expect_reg(REG_PROF_COMMIT, 32'h0, "written flags after a commit");
    expect_word(8'hA5, word, "a committed word");
    check_errors("a complete commit");

    // every bit of every part at both values, with a pattern of its own in each part
    for (int polarity = 0; polarity < 2; polarity++) begin
      address = (polarity == 1) ? 'hC3 : 'h3C;
      word = {32'h0FF0_9669, 32'h33CC_A55A, 32'h5A5A_F00F, 32'hC3C3_6996};
      if (polarity == 1)
        word = ~word;
      cfg_wr(REG_PROF_ADDR, 32'(address));
      for (int part = 0; part < 4; part++)
        cfg_wr(REG_PROF_PART0 + 8'(part), word[32 * part +: 32]);
      for (int part = 0; part < 4; part++)
        expect_reg(REG_PROF_PART0 + 8'(part), word[32 * part +: 32], $sformatf("PROF_PART%0d pattern", part));
      cfg_wr(REG_PROF_COMMIT, 32'h0);
      model.prof_word[address] = word;
      expect_word(address, word, "a committed pattern");
      for (int part = 0; part < 4; part++)
        expect_reg(REG_PROF_PART0 + 8'(part), word[32 * part +: 32], $sformatf("PROF_PART%0d after its commit", part));
    end
    check_errors("the pattern commits");

    for (int index = 0; index < 4; index++) begin
      address = $urandom_range(255);
      load_word(address, {$urandom, $urandom, $urandom, $urandom});
    end
    load_word(0, {$urandom, $urandom, $urandom, $urandom});
    load_word(255, {$urandom, $urandom, $urandom, $urandom});
    for (int index = 0; index < 256; index++)
      if (index == 0 || index == 255 || index == 8'hA5)
        expect_word(index, model.prof_word[index], "read-back");

    // incomplete commits, one written flag missing at a time
    for (int missing = 0; missing < 5; missing++) begin
      address = 200 + missing;
      old_word = {$urandom, $urandom, $urandom, $urandom};
      load_word(address, old_word);
      word = ~old_word;
      if (missing != 0)
        cfg_wr(REG_PROF_ADDR, 32'(address));
      for (int part = 0; part < 4; part++)
        if (missing != part + 1)
          cfg_wr(REG_PROF_PART0 + 8'(part), word[32 * part +: 32]);
      expect_reg(REG_PROF_COMMIT, 32'h1F & ~(32'h1 << missing), "written flags before an incomplete commit");
      cfg_wr(REG_PROF_COMMIT, 32'h0);
      model.error_expect[ERR_COMMIT] = 1'b1;
      expect_reg(REG_PROF_COMMIT, 32'h0, "written flags after an incomplete commit");
      check_errors($sformatf("a commit without written flag %0d", missing));
      expect_word(address, old_word, "a word after an incomplete commit");
      clear_errors();
    end

    // counters
    load_profile(0, 4'h1, 16'h00FF, quarter_groups());
    cfg_wr(REG_CONTROL, 32'h1);
    bench_beats = 0;
    bench_rows = 0;
    bench_stalls = 0;
    expect_reg(REG_BEATS, 32'h0, "BEATS after CONTROL");
    expect_reg(REG_ROWS, 32'h0, "ROWS after CONTROL");
    expect_reg(REG_STALLS, 32'h0, "STALLS after CONTROL");
    dsc_enable = 1'b0;
    op_update(0, 0, 0, 16, 12);
    op_update(1, 0, 0, 3, 5);
    core_wait(30);
    dsc_enable = 1'b1;
    op_flush(0);
    op_flush(1);
    op_flush(0);
    wait_idle("counters");
    expected_stalls = bench_stalls;
    if (expected_stalls < 30)
      fail($sformatf("only %0d stall cycles seen with beats offered before their descriptor", expected_stalls));
    expect_reg(REG_BEATS, 32'(bench_beats), "BEATS");
    expect_reg(REG_ROWS, 32'(bench_rows), "ROWS");
    expect_reg(REG_STALLS, 32'(bench_stalls), "STALLS");
    cfg_wr(REG_CONTROL, 32'hFFFF_FFFE);
    expect_reg(REG_BEATS, 32'(bench_beats), "BEATS after CONTROL without bit 0");
    expect_reg(REG_ROWS, 32'(bench_rows), "ROWS after CONTROL without bit 0");
    expect_reg(REG_STALLS, 32'(bench_stalls), "STALLS after CONTROL without bit 0");
    cfg_wr(REG_CONTROL, 32'h1);
    expect_reg(REG_BEATS, 32'h0, "BEATS after the second CONTROL");
    expect_reg(REG_ROWS, 32'h0, "ROWS after the second CONTROL");
    expect_reg(REG_STALLS, 32'h0, "STALLS after the second CONTROL");

    // status while an update is open and while a flush is held
    ing_enable = 1'b0;
    op_update(0, 0, 0, 100, 4);
    op_update(0, 0, 0, 110, 4);
    op_update(0, 0, 0, 120, 4);
    core_wait(20);
    expect_reg(REG_STATUS, 32'h3, "STATUS with an update open", 32'h7);
    ing_enable = 1'b1;
    wait_idle("open update");
    expect_reg(REG_STATUS, 32'h9, "STATUS after the update");
    egr_hold = 1'b1;
    op_flush(0);
    core_wait(20);
    expect_reg(REG_STATUS, 32'hD, "STATUS with a flush held by egress");
    egr_hold = 1'b0;
    wait_idle("held flush");
    expect_reg(REG_STATUS, 32'h9, "STATUS after the flush");
    drain("register test");
    check_errors("the register test");
  endtask

  // a read of ERROR cut by a core reset must never return the cleared flags before the clear ends
  task automatic reset_during_read(int delay);
    int id;
    logic [31:0] value;
    op_reserved(2);
    wait_idle("reserved opcode before a reset");
    id = regs.push(1'b0, REG_ERROR, '0, '0, 1'b0, 1'b0, 600, "");
    core_wait(delay);
    core_reset_assert();
    core_reset_release(4);
    wait_init();
    wait (register_completed >= id);
    value = register_result[id];
    if (register_ack_time[id] < init_end_time)
      $display("read of ERROR cut by a reset after %0d cycles: acknowledged before initialization ended, data %h", delay, value);
    else
      $display("read of ERROR cut by a reset after %0d cycles: acknowledged after initialization ended, data %h", delay, value);
    if (register_ack_time[id] < init_end_time && value !== 32'h4)
      fail($sformatf("read of ERROR acknowledged before initialization ended with %h, expected 4", value));
    else if (value !== 32'h4 && value !== 32'h0)
      fail($sformatf("read of ERROR across a core reset gave %h, expected 4 or 0", value));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit [127:0] word;
    bit [127:0] new_word;
    bit committed;
    int first_cycle;
    int id;
    int other_pass = other_set_pass();

    load_profile(0, 4'hF, 16'hFFFF, quarter_groups());
    load_word(241, {$urandom, $urandom, $urandom, $urandom});
    load_word(242, {$urandom, $urandom, $urandom, $urandom});
    load_word(243, {$urandom, $urandom, $urandom, $urandom});
    expect_reg(REG_RESET_SEEN, 32'h1, "RESET_SEEN after power-on");
    cfg_wr(REG_RESET_SEEN, 32'h1);
    expect_reg(REG_RESET_SEEN, 32'h0, "RESET_SEEN after clearing");

    // reset in mid-traffic
    egr_ready_pct = 50;
    op_reserved(3);
    op_update(1, 0, 0, 0, 32);
    op_flush(1);
    op_update(0, 0, 0, 0, 256);
    op_flush(0);
    op_update(1, 0, 0, 0, 32);
    for (int update = 0; update < 12; update++)
      op_update(update % 2, 0, 0, 64 + 8 * update, 2);
    while (!(egr_in_packet && egr_packet_rows >= 3))
      @(posedge core_clk);
    $display("reset in mid-traffic: %0d beats and %0d descriptors still offered",
             model.beat_queue.size(), model.dsc_queue.size());
    if (model.beat_queue.size() == 0)
      fail("reset test: ingress idle when the reset came");
    void'(regs.push(1'b0, REG_BEATS, '0, '0, 1'b0, 1'b0, 600, ""));
    core_wait(2);
    core_reset_assert();
    egr_ready_pct = 100;
    // offered through reset so that each port transfers in its first allowed cycle
    op_update(0, 0, other_pass, 10, 20);
    op_flush(1);
    op_flush(0);
    core_reset_release(6);
    wait_init();
    if (dsc_accept_cycle != core_cycle)
      fail("the first descriptor after initialization was not accepted at the first dsc_ready");
    first_cycle = core_cycle;
    while (ing_accept_cycle < first_cycle && core_cycle - first_cycle < 16)
      @(posedge core_clk);
    $display("first beat after initialization accepted %0d cycles after the first descriptor", ing_accept_cycle - first_cycle);
    if (ing_accept_cycle < first_cycle)
      fail("no beat accepted within 16 cycles of the first descriptor after initialization");
    wait_idle("traffic after a core reset");
    expect_reg(REG_RESET_SEEN, 32'h1, "RESET_SEEN after a core reset");

    // accesses that hold cfg_req 8 cycles past cfg_ack
    // the clearing write changes RESET_SEEN under its own acknowledge, which cfg_rdata must not follow
    id = regs.push(1'b1, REG_RESET_SEEN, 32'h1, '0, 1'b0, 1'b0, 300, "", 8);
    wait (register_completed >= id);
    expect_reg(REG_RESET_SEEN, 32'h0, "RESET_SEEN after a held clearing write");

    // a core reset under the acknowledge of a held read, which keeps the value loaded before cfg_ack rose
    id = regs.push(1'b0, REG_RESET_SEEN, '0, '0, 1'b0, 1'b0, 300, "", 8);
    while (!register_result.exists(id))
      @(posedge core_clk);
    core_reset_assert();
    core_reset_release(4);
    wait_init();
    wait (register_completed >= id);
    if (register_result[id] !== 32'h0)
      fail($sformatf("held read of RESET_SEEN with a core reset under its cfg_ack gave %h, expected 0", register_result[id]));
    expect_reg(REG_RESET_SEEN, 32'h1, "RESET_SEEN after a core reset under a held read");
    cfg_wr(REG_RESET_SEEN, 32'h1);
    expect_reg(REG_RESET_SEEN, 32'h0, "RESET_SEEN after clearing");
    expect_reg(REG_STATUS, 32'h9, "STATUS after a core reset");
    check_errors("a core reset in mid-traffic");

    // reads of ERROR cut by a core reset at several points
    for (int delay = 0; delay < 30; delay += 3)
      reset_during_read(delay);
    check_errors("reads across core resets");

    // core resets of one to three cycles, each recorded in RESET_SEEN
    for (int length = 1; length <= 3; length++)
      for (int trial = 0; trial < 16; trial++) begin
        cfg_wr(REG_RESET_SEEN, 32'h1);
        expect_reg(REG_RESET_SEEN, 32'h0, "RESET_SEEN after clearing");
        core_wait($urandom_range(9));
        core_reset_assert();
        core_reset_release(length);
        wait_init();
        expect_reg(REG_RESET_SEEN, 32'h1, $sformatf("RESET_SEEN after a core reset of %0d cycles", length));
      end
    check_errors("short core resets");

    // reset between PROF_ADDR and the parts
    word = {$urandom, $urandom, $urandom, $urandom};
    cfg_wr(REG_PROF_ADDR, 32'd242);
    core_reset_assert();
    core_reset_release(4);
    wait_init();
    for (int part = 0; part < 4; part++)
      cfg_wr(REG_PROF_PART0 + 8'(part), word[32 * part +: 32]);
    cfg_wr(REG_PROF_COMMIT, 32'h0);
    model.error_expect[ERR_COMMIT] = 1'b1;
    check_errors("a commit after a reset that followed PROF_ADDR");
    clear_errors();

    // reset between two parts
    cfg_wr(REG_PROF_ADDR, 32'd241);
    cfg_wr(REG_PROF_PART0, word[31:0]);
    cfg_wr(REG_PROF_PART0 + 8'd1, word[63:32]);
    core_reset_assert();
    core_reset_release(4);
    wait_init();
    expect_reg(REG_PROF_ADDR, 32'h0, "PROF_ADDR after a core reset between parts");
    for (int part = 0; part < 4; part++)
      expect_reg(REG_PROF_PART0 + 8'(part), 32'h0, $sformatf("PROF_PART%0d after a core reset between parts", part));
    cfg_wr(REG_PROF_PART0 + 8'd2, word[95:64]);
    cfg_wr(REG_PROF_PART0 + 8'd3, word[127:96]);
    cfg_wr(REG_PROF_COMMIT, 32'h0);
    model.error_expect[ERR_COMMIT] = 1'b1;
    check_errors("a commit after a reset between parts");
    clear_errors();

    // reset while a commit is on its way
    for (int delay = 0; delay < 24; delay += 4) begin
      new_word = {$urandom, $urandom, $urandom, $urandom};
      cfg_wr(REG_PROF_ADDR, 32'd243);
      for (int part = 0; part < 4; part++)
        cfg_wr(REG_PROF_PART0 + 8'(part), new_word[32 * part +: 32]);
      void'(regs.push(1'b1, REG_PROF_COMMIT, '0, '0, 1'b0, 1'b0, 600, ""));
      core_wait(delay);
      core_reset_assert();
      core_reset_release(4);
      wait_init();
      cfg_wait(40);
      read_word(243, word);
      cfg_rd(REG_ERROR, value);
      // a commit performed before the reset may be repeated after the clear, which then flags it
      committed = (word === new_word);
      if (!(committed && (value === 32'h0 || value === 32'h20)) && !(word === model.prof_word[243] && value === 32'h20))
        fail($sformatf("commit cut by a reset: word 243 %h with ERROR %h, expected %h, or %h with ERROR 20",
                       word, value, new_word, model.prof_word[243]));
      if (committed)
        $display("commit cut by a reset after %0d cycles: written, ERROR %h", delay, value);
      else
        $display("commit cut by a reset after %0d cycles: not written, ERROR %h", delay, value);
      if (committed)
        model.prof_word[243] = new_word;
      cfg_wr(REG_ERROR, 32'h3F);
    end

    // every written word survives, and the kept profile still encodes
    for (int address = 0; address < 5; address++)
      if (model.prof_loaded[address])
        expect_word(address, model.prof_word[address], "a profile word after core resets");
    expect_word(241, model.prof_word[241], "word 241 after core resets");
    expect_word(242, model.prof_word[242], "word 242 after core resets");
    expect_word(243, model.prof_word[243], "word 243 after core resets");
    op_update(0, 0, 0, 0, 40, 16'hFFFF, 1'b1, 1'b0);
    op_update(1, 0, other_pass, 200, 40, 16'hFFFF, 1'b1, 1'b0);
    drain("core reset test");
    check_errors("the core reset test");
  endtask

  task automatic cfg_reset_pulse(int hold);
    @(posedge cfg_clk);
    #(cfg_drive);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_wait(hold);
    #(cfg_drive);
    cfg_rst_n = 1'b1;
  endtask

  // the reset comes while a read of the profile store waits behind the loads of short updates
  task automatic cut_read_while_loading(int delay);
    bit [127:0] kept = {$urandom, $urandom, $urandom, $urandom};
    bit [127:0] parts = {$urandom, $urandom, $urandom, $urandom};
    int word_address = 245;
    int new_address = 246 + delay % 8;
    int id;
    realtime request_time;

    load_word(word_address, kept);
    cfg_wr(REG_PROF_ADDR, 32'(word_address));
    for (int part = 0; part < 4; part++)
      cfg_wr(REG_PROF_PART0 + 8'(part), parts[32 * part +: 32]);

    for (int update = 0; update < 40; update++)
      op_update(update % 2, update % 2, 0, $urandom_range(252), $urandom_range(4, 1), 16'hFFFF, 1'b1, 1'b0);
    core_wait(20);

    @(posedge cfg_clk);
    #(cfg_drive);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = REG_PROF_DATA0;
    cfg_wdata = $urandom;
    cfg_wait(delay);
    if (s_cfg_ack === 1'b1)
      fail($sformatf("read of PROF_DATA0 acknowledged within %0d cycles, so it never waited for the store", delay));
    cfg_reset_pulse(1);
    if (model.dsc_queue.size() == 0 && model.beat_queue.size() == 0)
      fail("the short updates had all been taken before the register port reset");

    // the requester starts again in the first cycle after the release
    request_time = $realtime;
    id = regs.push(1'b1, REG_PROF_ADDR, 32'(new_address), '0, 1'b0, 1'b1, 600, "");
    wait (register_completed >= id);
    $display("PROF_ADDR write after a reset under a waiting read (held %0d cycles): cfg_ack after %0.1f cfg_clk cycles",
             delay, (register_ack_time[id] - request_time) / cfg_period);
    wait_idle("short updates across a register port reset");

    expect_reg(REG_PROF_ADDR, 32'(new_address), "PROF_ADDR written after a reset under a waiting read");
    expect_reg(REG_PROF_COMMIT, 32'h1F, "written flags after a reset under a waiting read");
    cfg_wr(REG_PROF_COMMIT, 32'h0);
    model.prof_word[new_address] = parts;
    model.prof_loaded[new_address] = 1'b1;
    expect_word(word_address, kept, "word left uncommitted across a reset under a waiting read");
    expect_word(new_address, parts, "word committed after a reset under a waiting read");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] old_address;
    logic [31:0] new_address;
    load_profile(0, 4'h5, 16'hF0F0, quarter_groups());
    load_profile(1, 4'hA, 16'h0FFF, quarter_groups());
    cfg_wr(REG_PROF_ADDR, 32'h11);
    old_address = 32'h11;

    // core traffic keeps going through every register port reset
    egr_ready_pct = 70;
    ing_bubble_pct = 10;
    for (int update = 0; update < 24; update++) begin
      op_update(update % 2, 0, 0, $urandom_range(200), $urandom_range(40, 1), 16'hFFFF, 1'b1, 1'b0);
      if (update % 6 == 5)
        op_flush(update % 2);
    end

    // between accesses, with an access in the first cycle after the release
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      cfg_reset_pulse(3 + repeat_index);
      cfg_access(1'b0, REG_ID, '0, value, 1'b1);
      if (value !== 32'h4C524300 + 32'(model.engines))
        fail($sformatf("ID read in the first cycle after cfg_rst_n rose gave %h", value));
    end

    // in mid-access at every phase of the handshake
    for (int delay = 0; delay < 14; delay++) begin
      new_address = 32'h40 + 32'(delay);
      @(posedge cfg_clk);
      #(cfg_drive);
      cfg_req = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = REG_PROF_ADDR;
      cfg_wdata = new_address;
      for (int cycle = 0; cycle < delay; cycle++) begin
        @(posedge cfg_clk);
        if (s_cfg_ack === 1'b1) begin
          #(cfg_drive);
          cfg_req = 1'b0;
        end
      end
      #(cfg_drive);
      cfg_rst_n = 1'b0;
      cfg_req = 1'b0;
      cfg_wait(3);
      #(cfg_drive);
      cfg_rst_n = 1'b1;
      cfg_access(1'b0, REG_PROF_ADDR, '0, value, 1'b1);
      if (value !== old_address && value !== new_address)
        fail($sformatf("PROF_ADDR after a register port reset in mid-write reads %h, expected %h or %h",
                       value, old_address, new_address));
      else
        old_address = value;
      expect_reg(REG_ID, 32'h4C524300 + 32'(model.engines), "ID after a register port reset");
    end

    // a read cut by the reset
    for (int delay = 1; delay < 8; delay++) begin
      @(posedge cfg_clk);
      #(cfg_drive);
      cfg_req = 1'b1;
      cfg_write = 1'b0;
      cfg_addr = REG_ID;
      cfg_wait(delay);
      cfg_reset_pulse(2);
      cfg_access(1'b1, REG_PROF_ADDR, 32'h77, value, 1'b1);
      expect_reg(REG_PROF_ADDR, 32'h77, "PROF_ADDR written after a register port reset");
    end

    wait_idle("register port resets");
    ing_bubble_pct = 0;
    egr_ready_pct = 100;

    // a reset under a read that waits for the profile store
    for (int delay = 2; delay <= 6; delay += 2)
      cut_read_while_loading(delay);

    drain("register port reset test");
    check_errors("the register port reset test");
  endtask

  task automatic random_phase(int operations, bit [5:0] profiles_loaded);
    int window;
    int profile;
    int pass;
    int beats;
    int offset;
    int choice;
    int tlast_mode;
    int last_window = 0;
    int last_end = -1;
    bit [15:0] mask;
    for (int operation = 0; operation < operations; operation++) begin
      choice = $urandom_range(99);
      if (choice < 75) begin
        window = $urandom_range(1);
        do
          profile = $urandom_range(5);
        while (!profiles_loaded[profile]);
        if ($urandom_range(99) < 3)
          profile = $urandom_range(63, 48);
        pass = $urandom_range(3);
        if (model.latch_full[window] && $urandom_range(99) < 85)
          for (int candidate = 0; candidate < 4; candidate++)
            if (model.parity_set(candidate) == model.latch_set[window] && $urandom_range(1))
              pass = candidate;
        if (model.latch_full[window] && model.parity_set(pass) != model.latch_set[window] && $urandom_range(99) < 80)
          for (int candidate = 3; candidate >= 0; candidate--)
            if (model.parity_set(candidate) == model.latch_set[window])
              pass = candidate;
        choice = $urandom_range(99);
        beats = choice < 45 ? $urandom_range(8, 1) : choice < 85 ? $urandom_range(40, 9) : $urandom_range(128, 41);
        offset = ($urandom_range(99) < 95) ? $urandom_range(256 - beats) : $urandom_range(255);
        // a third of the updates meet the rows that the previous update ended on
        if (last_end >= 0 && $urandom_range(2) == 0) begin
          window = last_window;
          offset = last_end - $urandom_range(4);
          if (offset < 0)
            offset = 0;
          if (offset + beats > 256)
            offset = 256 - beats;
          if (model.latch_full[window])
            for (int candidate = 3; candidate >= 0; candidate--)
              if (model.parity_set(candidate) == model.latch_set[window])
                pass = candidate;
        end
        last_window = window;
        last_end = offset + beats - 1;
        choice = $urandom_range(99);
        mask = choice < 30 ? 16'hFFFF : 16'($urandom);
        if (choice >= 75) begin
          mask = '0;
          repeat ($urandom_range(3, 1))
            mask[$urandom_range(15)] = 1'b1;
        end
        choice = $urandom_range(99);
        tlast_mode = choice < 2 ? 1 : choice < 4 ? 2 : 0;
        if (beats == 1 && tlast_mode == 1)
          tlast_mode = 2;
        op_update(window, profile, pass, offset, beats, mask, $urandom_range(99) < 30,
                  $urandom_range(99) < 40, tlast_mode);
      end else if (choice < 97) begin
        op_flush($urandom_range(1));
      end else begin
        op_reserved($urandom_range(3, 2));
      end
    end
  endtask

  task automatic background_reads(ref bit stop);
    logic [31:0] value;
    int choice;
    while (!stop) begin
      choice = $urandom_range(3);
      case (choice)
        0: expect_reg(REG_ID, 32'h4C524300 + 32'(model.engines), "ID during traffic");
        1: expect_reg(REG_STATUS, 32'h1, "STATUS during traffic", 32'hFFFF_FFF1);
        2: begin
          cfg_rd(REG_ERROR, value);
          if ((value & ~{26'h0, model.error_expect}) !== 32'h0)
            fail($sformatf("ERROR reads %h during traffic, more than the expected %h", value, model.error_expect));
        end
        default: begin
          int part = $urandom_range(3);
          expect_reg(REG_PROF_DATA0 + 8'(part), model.prof_word[4][32 * part +: 32], "PROF_DATA of word 4 during traffic");
        end
      endcase
    end
  endtask

  task automatic test_random();
    bit stop;
    bit [15:0] members;
    members = 16'($urandom);
    load_profile(0, 4'hF, 16'hFFFF, {$urandom});
    load_profile(5, 4'($urandom_range(15, 1)), members, {$urandom});
    cfg_wr(REG_PROF_ADDR, 32'd4);

    for (int phase = 0; phase < 3; phase++) begin
      ing_bubble_pct = phase == 0 ? 0 : $urandom_range(40);
      dsc_bubble_pct = phase == 0 ? 0 : $urandom_range(40);
      egr_ready_pct = phase == 0 ? 100 : $urandom_range(100, 30);
      random_phase(40, 6'b100001);
      stop = 1'b0;
      fork
        begin
          wait_idle($sformatf("random phase %0d", phase), 20000);
          stop = 1'b1;
        end
        background_reads(stop);
      join
      if (phase == 1) begin
        egr_hold = 1'b1;
        op_update(0, 0, 0, 0, 16);
        op_flush(0);
        core_wait(150);
        egr_hold = 1'b0;
        wait_idle("egress hold in the random test");
      end
      expect_word(4, model.prof_word[4], "a profile word after traffic");
      check_errors($sformatf("random phase %0d", phase));
      clear_errors();
    end
    ing_bubble_pct = 0;
    egr_ready_pct = 100;
    drain("random test");
    check_errors("the random test");
  endtask

  // vectors from the reference model

  localparam int VECTOR_DESCRIPTORS = 4096;
  localparam int VECTOR_BEATS = 16384;
  localparam int VECTOR_ROWS = 16384;

  logic [31:0] vector_count [0:3];
  logic [63:0] vector_dsc [0:VECTOR_DESCRIPTORS - 1];
  logic [547:0] vector_ing [0:VECTOR_BEATS - 1];
  logic [163:0] vector_egr [0:VECTOR_ROWS - 1];
  logic [135:0] vector_prof [0:255];

  function automatic bit vector_file_present(string name);
    int handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s is missing", name));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_vectors();
    string folder = "tests/cases/model/";
    bit present = 1'b1;
    egress_beat_t row;
    int descriptors;
    int beats;
    int rows;
    int words;

    present &= vector_file_present({folder, "count.hex"});
    present &= vector_file_present({folder, "dsc.hex"});
    present &= vector_file_present({folder, "ing.hex"});
    present &= vector_file_present({folder, "egr.hex"});
    present &= vector_file_present({folder, "profile.hex"});
    if (!present)
      return;
    $readmemh({folder, "count.hex"}, vector_count);
    descriptors = vector_count[0];
    beats = vector_count[1];
    rows = vector_count[2];
    words = vector_count[3];
    if ($isunknown({vector_count[0], vector_count[1], vector_count[2], vector_count[3]}) ||
        descriptors > VECTOR_DESCRIPTORS || beats > VECTOR_BEATS || rows > VECTOR_ROWS || words > 256 ||
        rows == 0) begin
      fail($sformatf("count.hex gives %0d descriptors, %0d beats, %0d rows, %0d profile words, outside the bench's capacity",
                     descriptors, beats, rows, words));
      return;
    end
    $readmemh({folder, "dsc.hex"}, vector_dsc, 0, descriptors - 1);
    if (beats > 0)
      $readmemh({folder, "ing.hex"}, vector_ing, 0, beats - 1);
    $readmemh({folder, "egr.hex"}, vector_egr, 0, rows - 1);
    if (words > 0)
      $readmemh({folder, "profile.hex"}, vector_prof, 0, words - 1);
    $display("vectors: %0d descriptors, %0d beats, %0d egress rows, %0d profile words", descriptors, beats, rows, words);

    for (int word = 0; word < words; word++) begin
      if ($isunknown(vector_prof[word])) begin
        fail($sformatf("profile.hex line %0d unreadable", word + 1));
        return;
      end
      load_word(vector_prof[word][135:128], vector_prof[word][127:0]);
    end
    for (int index = 0; index < descriptors; index++)
      model.dsc_queue.push_back(vector_dsc[index]);
    for (int index = 0; index < beats; index++) begin
      model.beat_queue.push_back(vector_ing[index][528:0]);
      model.beat_tag.push_back(0);
    end
    for (int index = 0; index < rows; index++) begin
      row.mask = '1;
      {row.last, row.user, row.data} = vector_egr[index][160:0];
      model.egr_expect.push_back(row);
    end
    if ($isunknown(vector_dsc[descriptors - 1]) || $isunknown(vector_egr[rows - 1]) ||
        (beats > 0 && $isunknown(vector_ing[beats - 1])))
      fail("a vector file holds fewer lines than count.hex gives");
    ing_bubble_pct = 10;
    egr_ready_pct = 80;
    wait_idle("vectors", 40000);
  endtask

  task automatic test_passes();
    bit [31:0] groups = {$urandom};
    load_profile(1, 4'b0101, 16'hFFFF, groups);
    load_profile(2, 4'b1011, 16'h5A5A, groups);
    egr_ready_pct = 100;

    // window 0 runs passes 0 to 3, window 1 runs them backwards
    for (int step = 0; step < 4; step++) begin
      for (int window = 0; window < 2; window++) begin
        int pass = window == 0 ? step : 3 - step;
        if (model.latch_full[window] && model.latch_set[window] != 2'(model.parity_set(pass)))
          op_flush(window);
        op_update(window, 1, pass, 16 * step, 20, 16'hFFFF, 1'b1, 1'b0);
        op_update(window, 2, pass, 16 * step + 8, 20, 16'($urandom), 1'b0, 1'b0);
      end
    end
    drain("passes");

    // local groups stay untouched after pass 0 in the same block
    for (int pass = 1; pass < 4; pass++) begin
      op_update(0, 1, 0, 64, 8);
      if (model.parity_set(pass) != model.parity_set(0))
        op_flush(0);
      op_update(0, 2, pass, 64, 8, 16'hFFFF, 1'b0, 1'b0);
      op_update(1, 2, pass, 128, 8, 16'hFFFF, 1'b0, 1'b0);
      op_flush(0);
      op_flush(1);
    end
    wait_idle("passes after pass 0");
    check_errors("the pass test");
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    power_on();
    read_engines();

    case (test_name)
      "workload": test_workload();
      "sparse": test_sparse();
      "hazard": test_hazard();
      "flush": test_flush();
      "errors": test_errors();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "random": test_random();
      "vectors": test_vectors();
      "passes": test_passes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (traffic_pending())
      fail("traffic left over at the end of the test");
    finish_bench();
  end

endmodule
