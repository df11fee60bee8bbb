// Self-checking top-level testbench of vdisp, one run per +test=NAME

module vdisp_tb;

  localparam int PACKET_WORDS = 355;
  localparam int WORKLOAD_FRAMES = 2;
  localparam int STIM_DEPTH   = 1 << 18;
  localparam int EXP_DEPTH    = 1 << 13;
  localparam int CFG_DEPTH    = 256;
  localparam logic [31:0] TRAILER = 32'hFFFF_FFFF;

  // Register map
  localparam logic [7:0] A_CTRL         = 8'h00;
  localparam logic [7:0] A_STATUS       = 8'h04;
  localparam logic [7:0] A_FRAME_COUNT  = 8'h08;
  localparam logic [7:0] A_DROPPED      = 8'h0C;
  localparam logic [7:0] A_ERROR        = 8'h10;
  localparam logic [7:0] A_CONF_MIN     = 8'h14;
  localparam logic [7:0] A_VOTE_MIN     = 8'h18;
  localparam logic [7:0] A_LINE_MIN     = 8'h1C;
  localparam logic [7:0] A_MOVE_COST    = 8'h20;
  localparam logic [7:0] A_PRIOR_WEIGHT = 8'h24;
  localparam logic [7:0] A_OBST_MIN     = 8'h28;
  localparam logic [7:0] A_INFO         = 8'h2C;
  localparam logic [7:0] INFO_VERSION   = 8'h02;

  localparam logic [31:0] ST_IDLE     = 32'h01;
  localparam logic [31:0] ST_COUNTING = 32'h02;
  localparam logic [31:0] ST_FITTING  = 32'h04;
  localparam logic [31:0] ST_SENDING  = 32'h08;
  localparam logic [31:0] ST_CLEARING = 32'h10;

  localparam logic [31:0] E_COL_OVERFLOW = 32'h01;
  localparam logic [31:0] E_ROW_OVERFLOW = 32'h02;
  localparam logic [31:0] E_SHORT_LINE   = 32'h04;
  localparam logic [31:0] E_SHORT_FRAME  = 32'h08;
  localparam logic [31:0] E_SATURATED    = 32'h10;
  localparam logic [31:0] E_NO_LINE      = 32'h20;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_clk = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [15:0] s_disp_tdata = '0;
  logic        s_disp_tvalid = 1'b0;
  logic        s_disp_tuser = 1'b0;
  logic        s_disp_tlast = 1'b0;
  wire  [31:0] m_res_tdata;
  wire         m_res_tvalid;
  logic        m_res_tready = 1'b0;
  wire         m_res_tlast;
  wire         m_res_tuser;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  vdisp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_disp_tdata   (s_disp_tdata),
    .s_disp_tvalid  (s_disp_tvalid),
    .s_disp_tuser   (s_disp_tuser),
    .s_disp_tlast   (s_disp_tlast),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tlast    (m_res_tlast),
    .m_res_tuser    (m_res_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  //
  // cycle is the number of the last rising edge of clk. axil_clk rises on the even
  // edges, so both clocks come from one process and share their edges exactly.
  real period_ns = 12.5;
  real drive_delay = 2.5;
  real clk_sample_delay = 8.75;
  real axil_sample_delay = 21.25;
  int  cycle = 0;

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns * 0.2;
    clk_sample_delay = period_ns * 0.7;
    axil_sample_delay = period_ns * 1.7;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      axil_clk = ~cycle[0];
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs change at a drive point, 0.2 period after an edge, and outputs are read at
  // the sample point, 0.1 period before the next edge. Every task below starts and
  // ends at a clk drive point.
  task automatic clk_next();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic axil_next();
    @(posedge axil_clk);
    #(drive_delay);
  endtask

  task automatic axil_sync();
    if (cycle[0]) axil_next();
  endtask

  // Reporting
  //
  // A directed check names itself in check_label, or passes its name to fail_in, and the
  // names of the checks that failed close the run.
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int    vote_lanes = 6;
  int    errors = 0;
  string check_label = "";
  string failed_checks [$];

  function automatic void fail_in(input string label, input string message);
    bit known;
    errors++;
    if (label != "") begin
      known = 0;
      foreach (failed_checks[n]) if (failed_checks[n] == label) known = 1;
      if (!known) failed_checks.push_back(label);
      message = {label, ": ", message};
    end
    if (errors <= 60) $display("ERROR [edge %0d] %s", cycle, message);
    if (errors == 60) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void fail(input string message);
    fail_in(check_label, message);
  endfunction

  function automatic string reg_name(input logic [7:0] address);
    case (address[7:2])
      6'h00: return "CTRL";
      6'h01: return "STATUS";
      6'h02: return "FRAME_COUNT";
      6'h03: return "DROPPED_FRAMES";
      6'h04: return "ERROR";
      6'h05: return "CONF_MIN";
      6'h06: return "VOTE_MIN";
      6'h07: return "LINE_MIN";
      6'h08: return "MOVE_COST";
      6'h09: return "PRIOR_WEIGHT";
      6'h0A: return "OBST_MIN";
      6'h0B: return "INFO";
      default: return $sformatf("0x%02h", address);
    endcase
  endfunction

  function automatic string word_name(input int index);
    if (index == 0) return "frame number";
    if (index == 1) return "frame status";
    if (index == 2) return "V sum";
    if (index == 3) return "U sum";
    if (index == 4) return "road line";
    if (index < 35) return $sformatf("profile, row groups %0d to %0d", 4 * (index - 5), 4 * (index - 5) + 3);
    if (index < 99) return $sformatf("columns %0d and %0d", 2 * (index - 35), 2 * (index - 35) + 1);
    return $sformatf("mask, column group %0d bins %0d to %0d", (index - 99) / 2,
                     32 * ((index - 99) % 2), 32 * ((index - 99) % 2) + 31);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Case files
  logic [31:0] stim     [0:STIM_DEPTH-1];
  logic [31:0] expected [0:EXP_DEPTH-1];
  logic [31:0] configs  [0:CFG_DEPTH-1];
  int stim_count = 0;
  int stim_index = 1;
  int expected_count = 0;
  int config_count = 0;

  function automatic int header_count(input logic [31:0] word, input int limit, input string file);
    if ($isunknown(word) || word > 32'(limit)) begin
      fail($sformatf("%s is missing or unreadable", file));
      return 0;
    end
    return int'(word);
  endfunction

  task automatic load_case(input string name, input bit with_stimulus);
    string file;
    if (with_stimulus) begin
      file = {cases_dir, "/", name, "_stim.hex"};
      $readmemh(file, stim);
      stim_count = header_count(stim[0], STIM_DEPTH - 2, file);
      if (stim[stim_count + 1] !== TRAILER) fail($sformatf("%s has no trailer", file));
      stim_index = 1;
    end
    file = {cases_dir, "/", name, "_pkt.hex"};
    $readmemh(file, expected);
    expected_count = header_count(expected[0], (EXP_DEPTH - 2) / PACKET_WORDS, file);
    if (expected[expected_count * PACKET_WORDS + 1] !== TRAILER) fail($sformatf("%s has no trailer", file));
    file = {cases_dir, "/", name, "_cfg.hex"};
    $readmemh(file, configs);
    config_count = header_count(configs[0], (CFG_DEPTH - 2) / 6, file);
    if (configs[config_count * 6 + 1] !== TRAILER) fail($sformatf("%s has no trailer", file));
  endtask

  function automatic logic [31:0] packet_word(input int packet, input int index);
    return expected[1 + packet * PACKET_WORDS + index];
  endfunction

  function automatic logic [31:0] config_word(input int set, input int field);
    if (set >= config_count) begin
      fail($sformatf("configuration set %0d is not in the case file", set));
      return '0;
    end
    return configs[1 + set * 6 + field];
  endfunction

  // Pixel stream
  int eol_count = 0;
  int eol960_edge = 0;
  int sof_edge = 0;

  function automatic void present_beat(input logic [15:0] data, input logic sof, input logic eol);
    s_disp_tdata = data;
    s_disp_tuser = sof;
    s_disp_tlast = eol;
    s_disp_tvalid = 1'b1;
    if (sof) begin
      eol_count = 0;
      sof_edge = cycle + 1;
    end
    if (eol) begin
      eol_count++;
      if (eol_count == 960) eol960_edge = cycle + 1;
    end
  endfunction

  function automatic void present_idle();
    s_disp_tvalid = 1'b0;
    s_disp_tuser = 1'b0;
    s_disp_tlast = 1'b0;
  endfunction

  task automatic beat(input logic [15:0] data, input logic sof = 1'b0, input logic eol = 1'b0);
    present_beat(data, sof, eol);
    clk_next();
    present_idle();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) clk_next();
  endtask

  // Makes the next beat land on an edge of the given parity (0: an axil_clk edge)
  task automatic align(input int parity);
    if (((cycle + 1) & 1) != parity) idle(1);
  endtask

  // Stimulus entry bits are [15:0] tdata, [16] tlast, [17] tuser, [18] valid,
  // [19] pause and [31:20] idle cycles after the entry.
  //
  // Every task call is inlined by Verilator, so the player, like the AXI4-Lite
  // master, runs once as a process and play() only posts a request to it.
  int play_requests = 0;
  int play_done = 0;

  initial begin : player
    logic [31:0] entry;
    forever begin
      wait (play_requests != play_done);
      forever begin
        if (stim_index > stim_count) begin
          fail("stimulus played past its end");
          break;
        end
        entry = stim[stim_index];
        stim_index++;
        if (entry[19]) break;
        if (entry[18]) beat(entry[15:0], entry[17], entry[16]);
        else idle(1);
        if (entry[31:20] != 0) idle(int'(entry[31:20]));
      end
      play_done++;
    end
  end

  // Plays the next segment of the case, up to its pause entry
  task automatic play();
    play_requests++;
    wait (play_done == play_requests);
  endtask

  // Workload scene, mirrored by the case generator
  function automatic logic [15:0] scene_pixel(input int frame, input int y, input int x,
                                              input logic [31:0] r);
    int horizon, car_left, person_left;
    logic [6:0] disparity;
    horizon = 420 + 8 * frame;
    car_left = 300 + 160 * frame;
    person_left = 1000 + 20 * frame;
    if (r[5:0] == 6'd0) return {r[31:24], 1'b1, r[22:16]};
    if (r[10:6] == 5'd0) disparity = r[22:16];
    else if (x >= car_left && x < car_left + 200 && y >= 700 && y < 846) disparity = 7'd80 + 7'(r[23]);
    else if (x >= person_left && x < person_left + 40 && y >= 560 && y < 686) disparity = 7'(50 + frame);
    else if (y >= horizon) disparity = 7'(((y - horizon) * 3 + int'(r[13:11])) >> 4);
    else disparity = {4'd0, r[18:16]};
    return {r[31:24], 1'b0, disparity};
  endfunction

  // The scene is driven from the falling edge of clk, like the result sink below, to keep
  // timing controls out of the per-beat work. The last frame stops after its active lines,
  // because its packet ends the run.
  bit          scene_running = 1'b0;
  int          scene_index = 0;
  int          scene_y = 0;
  int          scene_x = 0;
  logic [31:0] scene_state = '0;

  function automatic logic [31:0] scene_seed(input int frame);
    return 32'h2545_F491 ^ (32'(frame) * 32'h9E37_79B9);
  endfunction

  always @(negedge clk) begin : scene_player
    if (scene_running) begin
      if (scene_y < 960 && scene_x < 1280) begin
        scene_state = xorshift(scene_state);
        present_beat(scene_pixel(scene_index, scene_y, scene_x, scene_state), scene_y == 0 && scene_x == 0,
                     scene_x == 1279);
      end else begin
        present_idle();
      end
      scene_x++;
      if (scene_x == 1344) begin
        scene_x = 0;
        scene_y++;
      end
      if (scene_y == (scene_index < WORKLOAD_FRAMES - 1 ? 992 : 960)) begin
        scene_y = 0;
        scene_index++;
        scene_state = scene_seed(scene_index);
        if (scene_index == WORKLOAD_FRAMES) scene_running = 1'b0;
      end
    end
  end

  task automatic play_scene();
    scene_index = 0;
    scene_y = 0;
    scene_x = 0;
    scene_state = scene_seed(0);
    scene_running = 1'b1;
    wait (!scene_running);
    clk_next();
  endtask

  // Result sink
  int          pending[$];
  string       pending_labels[$];
  int          word_index = 0;
  int          packets_received = 0;
  int          packet_errors = 0;
  int          stray_words = 0;
  int          last_word_edge = 0;
  int          fit_cycles = 0;
  int          fit_cycles_max = 0;
  int          ready_mode = READY_HIGH;
  int          ready_low_run = 0;
  logic [31:0] ready_state = 32'h1234_5678;
  logic [31:0] received [0:PACKET_WORDS-1];

  function automatic logic next_ready();
    if (ready_mode == READY_LOW) return 1'b0;
    if (ready_mode != READY_RANDOM) return 1'b1;
    ready_state = xorshift(ready_state);
    if (ready_low_run > 0) begin
      ready_low_run--;
      return 1'b0;
    end
    if (ready_state[7:0] < 8'd5) begin
      ready_low_run = int'(ready_state[13:8]);
      return 1'b0;
    end
    return ready_state[9:8] != 2'b00;
  endfunction

  function automatic void take_word();
    logic [31:0] want;
    string       label;
    if (pending.size() == 0) begin
      stray_words++;
      fail($sformatf("result word with no packet expected: %08h tuser %0b tlast %0b",
                     m_res_tdata, m_res_tuser, m_res_tlast));
      return;
    end
    received[word_index] = m_res_tdata;
    label = pending_labels[0];
    if (m_res_tuser !== (word_index == 0))
      fail_in(label, $sformatf("packet %0d word %0d: m_res_tuser is %0b", packets_received + 1, word_index,
                               m_res_tuser));
    if (m_res_tlast !== (word_index == PACKET_WORDS - 1))
      fail_in(label, $sformatf("packet %0d word %0d: m_res_tlast is %0b", packets_received + 1, word_index,
                               m_res_tlast));
    want = expected[pending[0] + word_index];
    if (m_res_tdata !== want) begin
      packet_errors++;
      if (packet_errors <= 8)
        fail_in(label, $sformatf("packet %0d word %0d (%s): expected %08h, got %08h", packets_received + 1,
                                 word_index, word_name(word_index), want, m_res_tdata));
      else
        errors++;
    end
    word_index++;
    if (word_index == PACKET_WORDS) begin
      last_word_edge = cycle + 1;
      fit_cycles = last_word_edge - eol960_edge + 1;
      if (fit_cycles > fit_cycles_max) fit_cycles_max = fit_cycles;
      packets_received++;
      if (packet_errors > 0)
        $display("ERROR packet %0d%s: %0d of %0d words differ", packets_received,
                 label == "" ? "" : {" (", label, ")"}, packet_errors, PACKET_WORDS);
      else
        $display("packet %0d (frame %0d%s) matches, last word on edge %0d, %0d cycles after the 960th end of line",
                 packets_received, want_frame_number(), label == "" ? "" : {", ", label}, last_word_edge,
                 fit_cycles);
      void'(pending.pop_front());
      void'(pending_labels.pop_front());
      word_index = 0;
      packet_errors = 0;
    end
  endfunction

  function automatic int want_frame_number();
    return int'(received[0]);
  endfunction

  // The sink runs at the falling edge of clk, with no timing control of its own, because a
  // process that waits on every edge and delay costs most of the workload's simulation time.
  // TREADY set here and the word checked here both belong to the next rising edge.
  logic        sink_armed = 1'b0;
  logic        sink_reset_sampled = 1'b0;
  logic        sink_stalled = 1'b0;
  logic [33:0] sink_stalled_word = '0;

  always @(negedge clk) begin : sink
    logic reset_next;
    m_res_tready = next_ready();
    reset_next = !rst_n;
    if (sink_armed) begin
      if ($isunknown(m_res_tvalid)) fail("m_res_tvalid is unknown");
      if (sink_reset_sampled && m_res_tvalid !== 1'b0) fail("m_res_tvalid high after an edge that sampled rst_n low");
      if (sink_stalled && !sink_reset_sampled) begin
        if (m_res_tvalid !== 1'b1) fail("m_res_tvalid fell before the word was taken");
        else if ({m_res_tuser, m_res_tlast, m_res_tdata} !== sink_stalled_word)
          fail($sformatf("m_res word changed from %08h to %08h while waiting for TREADY",
                         sink_stalled_word[31:0], m_res_tdata));
      end
      if (m_res_tvalid === 1'b1 && m_res_tready) take_word();
      sink_stalled = m_res_tvalid === 1'b1 && !m_res_tready;
      sink_stalled_word = {m_res_tuser, m_res_tlast, m_res_tdata};
    end
    if (reset_next) sink_armed = 1'b1;
    sink_reset_sampled = reset_next;
  end

  task automatic expect_packet(input int packet, input string label = "");
    if (packet >= expected_count) begin
      fail_in(label, $sformatf("packet %0d is not in the case file", packet));
    end else begin
      pending.push_back(1 + packet * PACKET_WORDS);
      pending_labels.push_back(label);
    end
  endtask

  // Drops the packet that a core reset cut
  task automatic sink_cut();
    if (word_index > 0) begin
      $display("packet cut by the core reset after %0d words", word_index);
      void'(pending.pop_front());
      void'(pending_labels.pop_front());
      word_index = 0;
      packet_errors = 0;
    end
  endtask

  task automatic wait_packets(input int count, input int limit = 80000);
    int waited = 0;
    while (packets_received < count && waited < limit) begin
      clk_next();
      waited++;
    end
    if (packets_received < count)
      fail_in(pending_labels.size() > 0 ? pending_labels[0] : "",
              $sformatf("packet %0d did not complete within %0d cycles", packets_received + 1, limit));
  endtask

  task automatic wait_result_valid(input int limit = 80000);
    int waited = 0;
    while (m_res_tvalid !== 1'b1 && waited < limit) begin
      clk_next();
      waited++;
    end
    if (m_res_tvalid !== 1'b1) fail("no result word within the fit time");
  endtask

  function automatic logic [31:0] packet_status(input int packet);
    return packet_word(packet, 1);
  endfunction

  // AXI4-Lite master
  function automatic logic [1:0] expected_resp(input logic [7:0] address);
    return address[7:2] > 6'h0B ? SLVERR : OKAY;
  endfunction

  // The slave holds one write and one read, so the address and data channels of the
  // direction whose response waits must not accept
  task automatic check_ready_low_while_waiting(input bit write);
    if (write && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1))
      fail($sformatf("AWREADY %0b WREADY %0b while a write response waits", s_axil_awready, s_axil_wready));
    if (!write && s_axil_arready === 1'b1) fail("ARREADY high while a read response waits");
  endtask

  // Write channel agent
  //
  // AW and W start after their own delays and BREADY after its own, all in axil_clk
  // cycles. The accept edge is the edge on which the later of AW and W was taken.
  logic [7:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_aw_delay = 0;
  int          write_w_delay = 0;
  int          write_b_delay = 0;
  logic [1:0]  write_resp = '0;
  int          write_accept_edge = 0;
  bit          write_check = 0;
  int          write_requests = 0;
  int          write_done = 0;

  initial begin : write_agent
    int step, bvalid_step;
    bit aw_done, w_done, aw_fire, w_fire, responded, bvalid_seen, accepted;
    forever begin
      wait (write_requests != write_done);
      axil_sync();
      step = 0;
      aw_done = 0;
      w_done = 0;
      accepted = 1;
      write_resp = 2'bxx;
      write_accept_edge = -1;
      while (!(aw_done && w_done)) begin
        if (!aw_done && step == write_aw_delay) begin
          s_axil_awaddr = write_address;
          s_axil_awvalid = 1'b1;
        end
        if (!w_done && step == write_w_delay) begin
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strobe;
          s_axil_wvalid = 1'b1;
        end
        #(axil_sample_delay);
        aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
        w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
        if (s_axil_bvalid === 1'b1)
          fail($sformatf("BVALID before the write to %s was accepted", reg_name(write_address)));
        axil_next();
        if (aw_fire) begin
          s_axil_awvalid = 1'b0;
          aw_done = 1;
        end
        if (w_fire) begin
          s_axil_wvalid = 1'b0;
          w_done = 1;
        end
        if ((aw_fire || w_fire) && aw_done && w_done) write_accept_edge = cycle;
        step++;
        if (step > 64 + write_aw_delay + write_w_delay) begin
          fail($sformatf("write to %s not accepted (AW %0b, W %0b)", reg_name(write_address), aw_done, w_done));
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          accepted = 0;
          break;
        end
      end
      responded = 0;
      bvalid_seen = 0;
      bvalid_step = 0;
      for (int n = 0; accepted && n < 64 + write_b_delay && !responded; n++) begin
        if (n >= write_b_delay) s_axil_bready = 1'b1;
        #(axil_sample_delay);
        if (s_axil_bvalid === 1'b1 && !bvalid_seen) begin
          bvalid_seen = 1;
          bvalid_step = n;
        end else if (bvalid_seen && s_axil_bvalid !== 1'b1) begin
          fail("BVALID fell before BREADY took the response");
        end
        if (s_axil_bvalid === 1'b1 && !s_axil_bready) check_ready_low_while_waiting(1);
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          write_resp = s_axil_bresp;
          responded = 1;
        end
        axil_next();
      end
      s_axil_bready = 1'b0;
      if (accepted && !responded) fail($sformatf("no write response from %s", reg_name(write_address)));
      else if (bvalid_step > 1)
        fail($sformatf("BVALID rose %0d axil_clk cycles after the write to %s was accepted", bvalid_step + 1,
                       reg_name(write_address)));
      if (write_check && responded && write_resp !== expected_resp(write_address))
        fail($sformatf("write to %s answered %02b", reg_name(write_address), write_resp));
      write_check = 0;
      write_done++;
    end
  end

  task automatic axil_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int aw_delay, input int w_delay, input int b_delay,
                                  output logic [1:0] resp, output int accept_edge);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_check = 0;
    write_requests++;
    wait (write_done == write_requests);
    resp = write_resp;
    accept_edge = write_accept_edge;
  endtask

  // Read channel agent
  logic [7:0]  read_address = '0;
  int          read_r_delay = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;
  int          read_accept_edge = 0;
  bit          read_check = 0;
  bit          read_compare = 0;
  logic [31:0] read_expected = '0;
  int          read_requests = 0;
  int          read_done = 0;

  initial begin : read_agent
    bit ar_fire, responded, rvalid_seen;
    forever begin
      wait (read_requests != read_done);
      axil_sync();
      read_data = 'x;
      read_resp = 2'bxx;
      read_accept_edge = -1;
      s_axil_araddr = read_address;
      s_axil_arvalid = 1'b1;
      for (int n = 0; n < 64 && s_axil_arvalid; n++) begin
        #(axil_sample_delay);
        ar_fire = s_axil_arready === 1'b1;
        axil_next();
        if (ar_fire) begin
          s_axil_arvalid = 1'b0;
          read_accept_edge = cycle;
        end
      end
      responded = 0;
      rvalid_seen = 0;
      if (s_axil_arvalid) begin
        s_axil_arvalid = 1'b0;
        fail($sformatf("read of %s not accepted", reg_name(read_address)));
      end else begin
        for (int n = 0; n < 64 + read_r_delay && !responded; n++) begin
          if (n >= read_r_delay) s_axil_rready = 1'b1;
          #(axil_sample_delay);
          if (s_axil_rvalid === 1'b1) rvalid_seen = 1;
          else if (rvalid_seen) fail("RVALID fell before RREADY took the data");
          if (s_axil_rvalid === 1'b1 && !s_axil_rready) check_ready_low_while_waiting(0);
          if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
            read_data = s_axil_rdata;
            read_resp = s_axil_rresp;
            responded = 1;
          end
          axil_next();
        end
        s_axil_rready = 1'b0;
        if (!responded) fail($sformatf("no read response from %s", reg_name(read_address)));
      end
      if (read_check && responded && read_resp !== expected_resp(read_address))
        fail($sformatf("read of %s answered %02b", reg_name(read_address), read_resp));
      if (read_compare && read_data !== read_expected)
        fail($sformatf("%s reads %08h, expected %08h", reg_name(read_address), read_data, read_expected));
      read_check = 0;
      read_compare = 0;
      read_done++;
    end
  end

  task automatic axil_read_timed(input logic [7:0] address, input int r_delay, output logic [31:0] data,
                                 output logic [1:0] resp, output int accept_edge);
    read_address = address;
    read_r_delay = r_delay;
    read_check = 0;
    read_compare = 0;
    read_requests++;
    wait (read_done == read_requests);
    data = read_data;
    resp = read_resp;
    accept_edge = read_accept_edge;
  endtask

  // The agents check the response, and the read agent the value, so that each call
  // stays small once inlined
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aw_delay = 0;
    write_w_delay = 0;
    write_b_delay = 0;
    write_check = 1;
    write_requests++;
    wait (write_done == write_requests);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    read_address = address;
    read_r_delay = 0;
    read_check = 1;
    read_compare = 0;
    read_requests++;
    wait (read_done == read_requests);
    data = read_data;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want);
    read_address = address;
    read_r_delay = 0;
    read_check = 1;
    read_compare = 1;
    read_expected = want;
    read_requests++;
    wait (read_done == read_requests);
  endtask

  task automatic wait_status(input logic [31:0] want, input int max_reads = 20000);
    logic [31:0] status;
    for (int n = 0; n < max_reads; n++) begin
      reg_read(A_STATUS, status);
      if (status === want) return;
    end
    fail($sformatf("STATUS never read %08h (last %08h)", want, status));
  endtask

  function automatic logic [31:0] info_value();
    return {16'h0, INFO_VERSION, 4'h0, 4'(vote_lanes)};
  endfunction

  task automatic write_config(input int set);
    reg_write(A_CONF_MIN, config_word(set, 0));
    reg_write(A_VOTE_MIN, config_word(set, 1));
    reg_write(A_LINE_MIN, config_word(set, 2));
    reg_write(A_MOVE_COST, config_word(set, 3));
    reg_write(A_PRIOR_WEIGHT, config_word(set, 4));
    reg_write(A_OBST_MIN, config_word(set, 5));
  endtask

  // Resets
  //
  // Both resets are low from time zero. The core then clears its histograms, so the
  // first frame waits for STATUS.IDLE.
  task automatic release_resets();
    @(posedge clk);
    #(drive_delay);
    idle(8);
    axil_sync();
    axil_rst_n = 1'b1;
    rst_n = 1'b1;
    idle(2);
    wait_status(ST_IDLE);
  endtask

  task automatic start(input string name, input bit with_stimulus, input int set);
    load_case(name, with_stimulus);
    release_resets();
    write_config(set);
    reg_write(A_CTRL, 32'h1);
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] dropped, flags;
    start("workload", 0, 0);
    flags = '0;
    for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
      expect_packet(frame);
      flags |= packet_status(frame);
    end
    play_scene();
    wait_packets(WORKLOAD_FRAMES);
    reg_read(A_DROPPED, dropped);
    $display("FIGURE fit_cycles %0d", fit_cycles_max);
    $display("FIGURE dropped_frames %0d", dropped);
    if (dropped != 0) fail($sformatf("%0d frames dropped under the sustained workload", dropped));
    if (fit_cycles_max > 43008) fail($sformatf("fit took %0d cycles, over the blanking", fit_cycles_max));
    reg_expect(A_FRAME_COUNT, WORKLOAD_FRAMES);
    reg_expect(A_ERROR, flags);
  endtask

  task automatic run_forward();
    start("forward", 1, 0);
    expect_packet(0);
    play();
    wait_packets(1);
    wait_status(ST_IDLE);
    expect_packet(1);
    play();
    wait_packets(2);
    wait_status(ST_IDLE);
    // short frame ended by an early start of frame on the next cycle
    play();
    wait_status(ST_IDLE);
    reg_expect(A_DROPPED, 1);
    expect_packet(2);
    play();
    wait_packets(3);
    reg_expect(A_FRAME_COUNT, 4);
    reg_expect(A_ERROR, E_SHORT_FRAME | packet_status(0) | packet_status(1) | packet_status(2));

    // bin-0 beats beside counted beats of their word, and over 255 of them on one bin
    wait_status(ST_IDLE);
    write_config(1);
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    expect_packet(3, "bin0_forward");
    play();
    wait_packets(4);
    check_bin0_forward();
    check_label = "bin0_no_saturated";
    reg_expect(A_ERROR, packet_status(3));
    check_label = "";
    wait_status(ST_IDLE);

    // a counted bin saturates with a bin-0 beat beside every hit
    expect_packet(4, "bin0_beside_saturated");
    play();
    wait_packets(5);
    check_bin0_saturated();
    reg_expect(A_FRAME_COUNT, 6);
  endtask

  // Stated outcome of the forward case's bin-0 frames. The profile stays off bins 0 to 3
  // and OBST_MIN is 0, so the low four mask bits of a column group show which of these
  // bins hold a count there.
  localparam int BIN0_FORWARD_SUM = 980;
  localparam int BIN0_SATURATED_V_SUM = 960 + 255;
  localparam int BIN0_SATURATED_U_SUM = 960 + 300;

  function automatic string bin0_pattern_name(input int group);
    case (group)
      1, 2: return "bin0_between_same_word";
      3: return "bin0_then_bin1_distance1";
      4: return "bin1_then_bin0_distance1";
      5: return "bin0_then_bin1_distance2";
      6: return "bin1_then_bin0_distance2";
      7: return "bin0_then_bin1_over_idle";
      8: return "bin1_then_bin0_over_idle";
      9, 10: return "bin0_runs_beside_bin1";
      11: return "bin0_between_bin1_bin2";
      28, 29: return "bin0_column_advance";
      default: return "bin0_byte_zero";
    endcase
  endfunction

  function automatic logic [3:0] bin0_pattern_bins(input int group);
    case (group)
      1, 3, 4, 5, 6, 7, 8, 9, 10, 28: return 4'b0010;
      2, 29: return 4'b1000;
      11: return 4'b0110;
      default: return 4'b0000;
    endcase
  endfunction

  task automatic check_bin0_forward();
    logic [3:0] held;
    if (received[1] & E_SATURATED)
      fail_in("bin0_no_saturated", $sformatf("frame status %08h has SATURATED", received[1]));
    if (received[2] != BIN0_FORWARD_SUM || received[3] != BIN0_FORWARD_SUM)
      fail_in("bin0_sums", $sformatf("V sum %0d and U sum %0d, expected %0d", received[2], received[3],
                                     BIN0_FORWARD_SUM));
    for (int group = 0; group < 128; group++) begin
      held = received[99 + 2 * group][3:0];
      if (held !== bin0_pattern_bins(group))
        fail_in(bin0_pattern_name(group), $sformatf("column group %0d holds bins %04b of 0 to 3, expected %04b",
                                                    group, held, bin0_pattern_bins(group)));
    end
  endtask

  task automatic check_bin0_saturated();
    if (!(received[1] & E_SATURATED))
      fail_in("bin0_beside_saturated", $sformatf("frame status %08h lacks SATURATED", received[1]));
    if (received[2] != BIN0_SATURATED_V_SUM || received[3] != BIN0_SATURATED_U_SUM)
      fail_in("bin0_beside_saturated", $sformatf("V sum %0d and U sum %0d, expected %0d and %0d", received[2],
                                                 received[3], BIN0_SATURATED_V_SUM, BIN0_SATURATED_U_SUM));
    for (int group = 0; group < 128; group++)
      if (received[99 + 2 * group][0])
        fail_in("bin0_beside_saturated", $sformatf("column group %0d holds a bin-0 count", group));
  endtask

  task automatic run_core_reset();
    start("core_reset", 1, 0);

    // reset in mid-frame, with the rest of the line arriving during the reset
    play();
    rst_n = 1'b0;
    fork
      play();
      begin
        reg_expect(A_STATUS, 0);
        reg_expect(A_FRAME_COUNT, 0);
        reg_expect(A_DROPPED, 0);
        reg_expect(A_ERROR, 0);
        check_label = "info_in_core_reset";
        reg_expect(A_INFO, info_value());
        check_label = "";
        reg_expect(A_CTRL, 1);
        reg_expect(A_CONF_MIN, config_word(0, 0));
        reg_expect(A_MOVE_COST, config_word(0, 3));
        reg_write(A_OBST_MIN, config_word(0, 5));
        reg_expect(A_OBST_MIN, config_word(0, 5));
      end
    join

    // start of frame sampled on the first edge that sees rst_n high
    rst_n = 1'b1;
    fork
      play();
      reg_expect(A_STATUS, ST_CLEARING);
    join
    wait_status(ST_IDLE);
    reg_expect(A_DROPPED, 1);
    reg_expect(A_FRAME_COUNT, 0);
    reg_expect(A_ERROR, 0);

    // reset in mid-packet
    expect_packet(0);
    play();
    while (word_index < 100 && packets_received == 0) clk_next();
    if (packets_received != 0) fail("packet ended before the core reset could cut it");
    rst_n = 1'b0;
    idle(20);
    sink_cut();
    rst_n = 1'b1;
    idle(1);
    wait_status(ST_IDLE);
    reg_expect(A_FRAME_COUNT, 0);

    expect_packet(1);
    play();
    wait_packets(1);
    reg_expect(A_FRAME_COUNT, 1);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_ERROR, packet_status(1));
    wait_status(ST_IDLE);

    // reset of one cycle in mid-packet, which leaves no time for anything in flight to drain
    expect_packet(2);
    play();
    while (word_index < 40 && packets_received == 1) clk_next();
    if (packets_received != 1) fail("packet ended before the one-cycle core reset could cut it");
    rst_n = 1'b0;
    clk_next();
    rst_n = 1'b1;
    idle(2);
    sink_cut();
    wait_status(ST_IDLE);
    reg_expect(A_FRAME_COUNT, 0);

    expect_packet(3);
    play();
    wait_packets(2);
    reg_expect(A_FRAME_COUNT, 1);
  endtask

  // Presents a write to ERROR and a read together with the AXI4-Lite reset, so that
  // both handshakes fall on the edge that first samples the reset
  task automatic axil_reset_with_void_access();
    logic [31:0] data;
    bit ready;
    axil_sync();
    s_axil_awaddr = A_ERROR;
    s_axil_wdata = 32'h3F;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = A_CONF_MIN;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axil_rst_n = 1'b0;
    #(axil_sample_delay);
    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)
      fail("slave not ready on the edge that first samples the AXI4-Lite reset");
    axil_next();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    for (int n = 0; n < 6; n++) begin
      if (n == 5) axil_rst_n = 1'b1;
      #(axil_sample_delay);
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("in AXI4-Lite reset: AWREADY %0b WREADY %0b ARREADY %0b BVALID %0b RVALID %0b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      axil_next();
    end

    // a read in the first cycle after the reset is accepted on the next edge
    s_axil_araddr = A_CONF_MIN;
    s_axil_arvalid = 1'b1;
    #(axil_sample_delay);
    ready = s_axil_arready === 1'b1;
    if (!ready) fail("read presented in the first cycle after the AXI4-Lite reset not accepted on the next edge");
    axil_next();
    s_axil_arvalid = 1'b0;
    data = 'x;
    for (int n = 0; n < 8; n++) begin
      #(axil_sample_delay);
      if (s_axil_bvalid !== 1'b0) fail("write response for a write voided by the AXI4-Lite reset");
      if (s_axil_rvalid === 1'b1) data = s_axil_rdata;
      axil_next();
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (ready && data !== 32'h0) fail($sformatf("CONF_MIN reads %08h after the AXI4-Lite reset", data));
  endtask

  task automatic run_axil_reset();
    start("axil_reset", 1, 0);
    expect_packet(0);
    fork
      play();
      begin
        wait (eol_count >= 300);
        clk_next();
        axil_reset_with_void_access();
        reg_expect(A_CTRL, 0);
        reg_expect(A_CONF_MIN, 0);
        reg_expect(A_VOTE_MIN, 32'h08);
        reg_expect(A_LINE_MIN, 32'h100);
        reg_expect(A_MOVE_COST, 32'h10);
        reg_expect(A_PRIOR_WEIGHT, 32'h2);
        reg_expect(A_OBST_MIN, 32'h20);
        reg_expect(A_STATUS, ST_COUNTING);
        reg_expect(A_FRAME_COUNT, 1);
        if (eol_count >= 960) fail("frame ended before the AXI4-Lite reset checks");
      end
    join
    wait_packets(1);
    wait_status(ST_IDLE);
    reg_expect(A_ERROR, packet_status(0));
    reg_expect(A_DROPPED, 0);

    // CTRL.ENABLE is 0 after the reset, so the next frame is dropped
    play();
    idle(8);
    reg_expect(A_DROPPED, 1);
    reg_expect(A_FRAME_COUNT, 1);

    reg_write(A_CTRL, 32'h1);
    expect_packet(1);
    play();
    wait_packets(2);
    reg_expect(A_FRAME_COUNT, 2);
    reg_expect(A_DROPPED, 1);
  endtask

  // Two writes presented back to back, the second in the cycle after the first is
  // taken. BREADY is high throughout, or is dropped for four cycles once the first is
  // taken. The responses seen are collected in order.
  logic [1:0] responses_seen [$];

  task automatic write_pair(input logic [7:0] first_address, input logic [31:0] first_data,
                            input logic [7:0] second_address, input logic [31:0] second_data,
                            input bit drop_bready, output int first_edge, output int second_edge);
    bit aw_done, w_done, aw_fire, w_fire;
    int accept_edge [2];
    axil_sync();
    responses_seen.delete();
    s_axil_bready = 1'b1;
    for (int k = 0; k < 2; k++) begin
      s_axil_awaddr = k == 0 ? first_address : second_address;
      s_axil_wdata = k == 0 ? first_data : second_data;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      aw_done = 0;
      w_done = 0;
      accept_edge[k] = -1;
      for (int n = 0; n < 32 && !(aw_done && w_done); n++) begin
        #(axil_sample_delay);
        if (s_axil_bvalid === 1'b1 && s_axil_bready) responses_seen.push_back(s_axil_bresp);
        aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
        w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
        axil_next();
        if (aw_fire) begin
          s_axil_awvalid = 1'b0;
          aw_done = 1;
        end
        if (w_fire) begin
          s_axil_wvalid = 1'b0;
          w_done = 1;
        end
        if (aw_done && w_done) begin
          accept_edge[k] = cycle;
          if (drop_bready) s_axil_bready = 1'b0;
        end
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    for (int n = 0; n < 12; n++) begin
      if (n == 4) s_axil_bready = 1'b1;
      #(axil_sample_delay);
      if (s_axil_bvalid === 1'b1 && s_axil_bready) responses_seen.push_back(s_axil_bresp);
      axil_next();
    end
    s_axil_bready = 1'b0;
    first_edge = accept_edge[0];
    second_edge = accept_edge[1];
    if (first_edge < 0 || second_edge < 0) fail("back-to-back writes not accepted");
  endtask

  task automatic run_phase();
    logic [31:0] flags;
    int          first_edge, second_edge;
    start("phase", 1, 0);

    // taken frame with its start on an axil_clk edge, status read while counting
    expect_packet(0);
    align(0);
    fork
      play();
      begin
        wait (eol_count >= 20);
        clk_next();
        reg_expect(A_STATUS, ST_COUNTING);
      end
    join
    if (sof_edge % 2 != 0) fail("first start of frame not on an axil_clk edge");
    idle(16);
    reg_expect(A_STATUS, ST_FITTING);

    // dropped frames on both phases while the fit runs
    align(0);
    beat(16'hC810, 1'b1);
    beat(16'hC810, 1'b0, 1'b1);
    if (sof_edge % 2 != 0) fail("dropped start of frame not on an axil_clk edge");
    idle(8);
    reg_expect(A_DROPPED, 1);
    align(1);
    beat(16'hC812, 1'b1);
    beat(16'hC812, 1'b0, 1'b1);
    if (sof_edge % 2 != 1) fail("dropped start of frame not between axil_clk edges");
    idle(8);
    reg_expect(A_DROPPED, 2);
    reg_expect(A_FRAME_COUNT, 1);
    wait_packets(1);
    wait_status(ST_IDLE);

    // taken frame with its start between axil_clk edges
    expect_packet(1);
    align(1);
    play();
    if (sof_edge % 2 != 1) fail("second start of frame not between axil_clk edges");
    wait_packets(2);
    wait_status(ST_IDLE);
    reg_expect(A_FRAME_COUNT, 2);
    reg_expect(A_DROPPED, 2);

    reg_read(A_ERROR, flags);
    if ((flags & (E_COL_OVERFLOW | E_SHORT_LINE)) != (E_COL_OVERFLOW | E_SHORT_LINE))
      fail($sformatf("ERROR reads %08h, COL_OVERFLOW and SHORT_LINE expected", flags));
    write_pair(A_ERROR, E_COL_OVERFLOW, A_ERROR, E_SHORT_LINE, 0, first_edge, second_edge);
    if (second_edge != first_edge + 2)
      fail($sformatf("ERROR clears accepted on edges %0d and %0d, not on consecutive axil_clk edges",
                     first_edge, second_edge));
    if (responses_seen.size() != 2 || responses_seen[0] !== OKAY || responses_seen[1] !== OKAY)
      fail($sformatf("%0d responses to two ERROR clears", responses_seen.size()));
    reg_expect(A_ERROR, flags & ~(E_COL_OVERFLOW | E_SHORT_LINE));
  endtask

  task automatic run_tready();
    start("tready", 1, 0);

    // short stalls
    ready_mode = READY_LOW;
    expect_packet(0);
    play();
    wait_result_valid();
    idle(30);
    ready_mode = READY_RANDOM;
    wait_packets(1);
    ready_mode = READY_HIGH;
    wait_status(ST_IDLE);

    // a stall long enough that the next frame is dropped
    ready_mode = READY_LOW;
    expect_packet(1);
    play();
    wait_result_valid();
    reg_expect(A_STATUS, ST_SENDING);
    play();
    idle(8);
    reg_expect(A_DROPPED, 1);
    idle(2000);
    if (word_index != 0 || packets_received != 1) fail("result word taken while TREADY was low");
    reg_expect(A_STATUS, ST_SENDING);
    ready_mode = READY_HIGH;
    wait_packets(2);
    wait_status(ST_IDLE);

    expect_packet(2);
    play();
    wait_packets(3);
    reg_expect(A_FRAME_COUNT, 3);
    reg_expect(A_DROPPED, 1);
  endtask

  task automatic run_framing();
    start("framing", 1, 0);

    // beats before any start of frame are ignored
    play();
    idle(4);
    reg_expect(A_ERROR, 0);
    reg_expect(A_FRAME_COUNT, 0);
    reg_expect(A_STATUS, ST_IDLE);

    // a long line and rows past 959
    expect_packet(0);
    play();
    wait_packets(1);
    wait_status(ST_IDLE);
    reg_expect(A_ERROR, packet_status(0) | E_ROW_OVERFLOW);
    reg_write(A_ERROR, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(A_ERROR, packet_status(0) | E_ROW_OVERFLOW);
    reg_write(A_ERROR, E_COL_OVERFLOW | E_ROW_OVERFLOW);
    reg_expect(A_ERROR, packet_status(0) & ~E_COL_OVERFLOW);
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    reg_expect(A_ERROR, 0);

    // a short frame: the early start is dropped and the histograms are cleared
    play();
    idle(4);
    reg_expect(A_STATUS, ST_CLEARING);
    play();
    wait_status(ST_IDLE);
    reg_expect(A_ERROR, E_SHORT_FRAME | E_SHORT_LINE);
    reg_expect(A_DROPPED, 1);
    reg_expect(A_FRAME_COUNT, 2);

    expect_packet(1);
    play();
    wait_packets(2);
    reg_expect(A_FRAME_COUNT, 3);
    reg_expect(A_ERROR, E_SHORT_FRAME | E_SHORT_LINE | packet_status(1));

    // row 959 ends on a bin-0 beat, and a line past it follows at once
    wait_status(ST_IDLE);
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    expect_packet(2, "bin0_eol_row959");
    play();
    check_label = "bin0_eol_row959";
    if (eol_count != 961) fail($sformatf("%0d ends of line played, expected 961", eol_count));
    reg_expect(A_STATUS, ST_FITTING);
    wait_packets(3);
    reg_expect(A_ERROR, packet_status(2) | E_ROW_OVERFLOW);
    reg_expect(A_FRAME_COUNT, 4);
    check_label = "";
  endtask

  // Writes a register so that the write is accepted on a given axil_clk edge
  task automatic write_on_edge(input logic [7:0] address, input logic [31:0] data, input int target);
    logic [1:0] resp;
    int accept_edge;
    while (cycle + 2 < target) clk_next();
    if (cycle + 2 != target || cycle[0]) fail($sformatf("write for edge %0d set up late", target));
    axil_write_timed(address, data, 4'hF, 0, 0, 0, resp, accept_edge);
    if (accept_edge != target)
      fail($sformatf("write to %s accepted on edge %0d, not on edge %0d", reg_name(address), accept_edge, target));
  endtask

  // Starts the next segment so that its start of frame is sampled on a given edge
  task automatic play_on_edge(input int target);
    while (cycle + 1 < target) clk_next();
    play();
    if (sof_edge != target) fail($sformatf("start of frame on edge %0d, not on edge %0d", sof_edge, target));
  endtask

  task automatic run_regs();
    logic [31:0] data, old;
    logic [1:0]  resp;
    int          write_edge, read_edge, target;
    load_case("regs", 1);

    // reset values, read with the core still in reset
    @(posedge clk);
    #(drive_delay);
    idle(8);
    axil_sync();
    axil_rst_n = 1'b1;
    idle(2);
    reg_expect(A_CTRL, 0);
    reg_expect(A_STATUS, 0);
    reg_expect(A_FRAME_COUNT, 0);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_ERROR, 0);
    reg_expect(A_CONF_MIN, 0);
    reg_expect(A_VOTE_MIN, 32'h08);
    reg_expect(A_LINE_MIN, 32'h100);
    reg_expect(A_MOVE_COST, 32'h10);
    reg_expect(A_PRIOR_WEIGHT, 32'h2);
    reg_expect(A_OBST_MIN, 32'h20);
    reg_read(A_INFO, data);
    $display("INFO reads %08h: interface version %0d, %0d vote lanes", data, data[15:8], data[3:0]);
    if (data !== info_value()) fail_in("info_regs", $sformatf("INFO reads %08h, expected %08h", data, info_value()));
    old = data;
    rst_n = 1'b1;
    idle(2);
    reg_expect(A_STATUS, ST_CLEARING);
    wait_status(ST_IDLE);

    // field widths and reserved bits
    reg_write(A_CTRL, 32'hFFFF_FFFF);
    reg_write(A_CONF_MIN, 32'hFFFF_FFFF);
    reg_write(A_VOTE_MIN, 32'hFFFF_FFFF);
    reg_write(A_LINE_MIN, 32'hFFFF_FFFF);
    reg_write(A_MOVE_COST, 32'hFFFF_FFFF);
    reg_write(A_PRIOR_WEIGHT, 32'hFFFF_FFFF);
    reg_write(A_OBST_MIN, 32'hFFFF_FFFF);
    reg_expect(A_CTRL, 32'h1);
    reg_expect(A_CONF_MIN, 32'hFF);
    reg_expect(A_VOTE_MIN, 32'hFF);
    reg_expect(A_LINE_MIN, 32'hFFFF);
    reg_expect(A_MOVE_COST, 32'hFF);
    reg_expect(A_PRIOR_WEIGHT, 32'hF);
    reg_expect(A_OBST_MIN, 32'hFF);
    reg_write(A_CTRL, 0);
    reg_write(A_CONF_MIN, 32'h5A5A_5A00);
    reg_write(A_VOTE_MIN, 32'h0000_0003);
    reg_write(A_LINE_MIN, 32'h1234_0000);
    reg_write(A_MOVE_COST, 32'h0000_00C3);
    reg_write(A_PRIOR_WEIGHT, 32'h0000_0075);
    reg_write(A_OBST_MIN, 32'h0000_003C);
    reg_expect(A_CTRL, 0);
    reg_expect(A_CONF_MIN, 0);
    reg_expect(A_VOTE_MIN, 32'h03);
    reg_expect(A_LINE_MIN, 0);
    reg_expect(A_MOVE_COST, 32'hC3);
    reg_expect(A_PRIOR_WEIGHT, 32'h5);
    reg_expect(A_OBST_MIN, 32'h3C);

    // byte strobes
    reg_write(A_LINE_MIN, 32'h0000_8421);
    reg_write(A_LINE_MIN, 32'h7777_A5C3, 4'b0010);
    reg_expect(A_LINE_MIN, 32'hA521);
    reg_write(A_LINE_MIN, 32'h7777_3C5A, 4'b0001);
    reg_expect(A_LINE_MIN, 32'hA55A);
    reg_write(A_LINE_MIN, 32'hFFFF_FFFF, 4'b1100);
    reg_write(A_LINE_MIN, 32'hFFFF_FFFF, 4'b0000);
    reg_expect(A_LINE_MIN, 32'hA55A);
    reg_write(A_OBST_MIN, 32'hFFFF_FF00, 4'b1110);
    reg_expect(A_OBST_MIN, 32'h3C);
    reg_write(A_CTRL, 32'hFFFF_FFFF, 4'b1110);
    reg_write(A_CONF_MIN, 32'hFFFF_FFFF, 4'b1110);
    reg_write(A_VOTE_MIN, 32'hFFFF_FFFF, 4'b1110);
    reg_write(A_MOVE_COST, 32'hFFFF_FFFF, 4'b1110);
    reg_write(A_PRIOR_WEIGHT, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(A_CTRL, 0);
    reg_expect(A_CONF_MIN, 0);
    reg_expect(A_VOTE_MIN, 32'h03);
    reg_expect(A_MOVE_COST, 32'hC3);
    reg_expect(A_PRIOR_WEIGHT, 32'h5);

    // address bits [1:0] are ignored
    reg_write(A_VOTE_MIN | 8'h3, 32'h0000_0029);
    reg_expect(A_VOTE_MIN, 32'h29);
    reg_expect(A_VOTE_MIN | 8'h2, 32'h29);

    // addresses above INFO give SLVERR, read 0 and change nothing
    for (int address = 8'h30; address <= 8'hFC; address += 4) begin
      logic [31:0] value;
      if (address > 8'h40 && address % 32 != 0 && address != 8'hFC) continue;
      axil_read_timed(8'(address), 0, value, resp, read_edge);
      if (resp !== SLVERR || value !== 0)
        fail($sformatf("read of 0x%02h gives %02b and %08h", address, resp, value));
      axil_write_timed(8'(address), 32'hFFFF_FFFF, 4'hF, 0, 0, 0, resp, write_edge);
      if (resp !== SLVERR) fail($sformatf("write to 0x%02h gives %02b", address, resp));
    end
    reg_expect(A_CTRL, 0);
    reg_expect(A_ERROR, 0);
    reg_expect(A_CONF_MIN, 0);
    reg_expect(A_VOTE_MIN, 32'h29);
    reg_expect(A_LINE_MIN, 32'hA55A);
    reg_expect(A_MOVE_COST, 32'hC3);
    reg_expect(A_PRIOR_WEIGHT, 32'h5);
    reg_expect(A_OBST_MIN, 32'h3C);

    // read-only registers ignore writes with OKAY
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_write(A_FRAME_COUNT, 32'hFFFF_FFFF);
    reg_write(A_DROPPED, 32'hFFFF_FFFF);
    reg_write(A_INFO, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, ST_IDLE);
    reg_expect(A_FRAME_COUNT, 0);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_INFO, old);

    // AW before W, W before AW, both together, and slow response ready
    axil_write_timed(A_MOVE_COST, 32'h21, 4'hF, 0, 3, 0, resp, write_edge);
    reg_expect(A_MOVE_COST, 32'h21);
    axil_write_timed(A_MOVE_COST, 32'h22, 4'hF, 3, 0, 0, resp, write_edge);
    reg_expect(A_MOVE_COST, 32'h22);
    axil_write_timed(A_MOVE_COST, 32'h23, 4'hF, 2, 2, 4, resp, write_edge);
    if (resp !== OKAY) fail("write with a late BREADY not answered OKAY");
    reg_expect(A_MOVE_COST, 32'h23);
    axil_read_timed(A_MOVE_COST, 5, data, resp, read_edge);
    if (data !== 32'h23 || resp !== OKAY) fail($sformatf("read with a late RREADY gives %02b and %08h", resp, data));

    // second write taken while BREADY is low
    write_pair(A_MOVE_COST, 32'h31, 8'h30, 32'h55, 1, write_edge, read_edge);
    $display("back-to-back writes accepted on edges %0d and %0d with BREADY dropped", write_edge, read_edge);
    if (responses_seen.size() != 2 || responses_seen[0] !== OKAY || responses_seen[1] !== SLVERR)
      fail($sformatf("responses to an OKAY write and an SLVERR write: %0d seen, first %02b", responses_seen.size(),
                     responses_seen.size() > 0 ? responses_seen[0] : 2'bxx));
    reg_expect(A_MOVE_COST, 32'h31);
    write_pair(8'h30, 32'h55, A_MOVE_COST, 32'h33, 1, write_edge, read_edge);
    if (responses_seen.size() != 2 || responses_seen[0] !== SLVERR || responses_seen[1] !== OKAY)
      fail($sformatf("responses to an SLVERR write and an OKAY write: %0d seen, second %02b", responses_seen.size(),
                     responses_seen.size() > 1 ? responses_seen[1] : 2'bxx));
    reg_expect(A_MOVE_COST, 32'h33);

    // read and write of one register on the same edge
    fork
      axil_write_timed(A_OBST_MIN, 32'h77, 4'hF, 0, 0, 0, resp, write_edge);
      axil_read_timed(A_OBST_MIN, 0, data, resp, read_edge);
    join
    if (write_edge != read_edge) fail($sformatf("read accepted on edge %0d and write on edge %0d", read_edge, write_edge));
    else if (data !== 32'h3C) fail($sformatf("read on the write's edge returns %08h, expected the old 0000003c", data));
    reg_expect(A_OBST_MIN, 32'h77);

    // configuration writes against the start-of-frame copy
    reg_write(A_VOTE_MIN, 32'h08);
    reg_write(A_LINE_MIN, 32'h100);
    reg_write(A_MOVE_COST, 32'h10);
    reg_write(A_PRIOR_WEIGHT, 32'h2);
    reg_write(A_OBST_MIN, 32'h20);
    reg_write(A_CTRL, 32'h1);

    // write on the start-of-frame edge, which applies
    expect_packet(0);
    target = cycle + 24 + cycle % 2;
    fork
      write_on_edge(A_CONF_MIN, config_word(0, 0), target);
      play_on_edge(target);
    join
    idle(20);
    reg_expect(A_STATUS, ST_FITTING);
    wait_packets(1);
    wait_status(ST_IDLE);

    // start between axil_clk edges and write on the next edge, so the frame keeps the old value
    expect_packet(1);
    target = cycle + 25 + cycle % 2;
    fork
      write_on_edge(A_CONF_MIN, config_word(1, 0), target + 1);
      play_on_edge(target);
    join
    wait_packets(2);
    wait_status(ST_IDLE);

    // start on an axil_clk edge and write one axil_clk cycle later
    expect_packet(2);
    target = cycle + 24 + cycle % 2;
    fork
      write_on_edge(A_CONF_MIN, config_word(2, 0), target + 2);
      play_on_edge(target);
    join
    wait_packets(3);
    reg_expect(A_CONF_MIN, config_word(2, 0));
    reg_expect(A_FRAME_COUNT, 3);
  endtask

  function automatic logic [7:0] profile_state(input int row_group);
    logic [31:0] word;
    word = received[5 + row_group / 4];
    return word[8 * (row_group % 4) +: 8];
  endfunction

  // Stated outcome of a road frame: the profile follows the road and only the given
  // column group holds an obstacle
  task automatic check_road(input int obstacle_group, input logic [7:0] obstacle_bin, input logic [7:0] boundary);
    logic [15:0] want;
    logic [31:0] mask;
    for (int row_group = 60; row_group < 120; row_group++)
      if (profile_state(row_group) != 8'((row_group - 60) / 4))
        fail($sformatf("road profile at row group %0d is %0d, expected %0d", row_group,
                       profile_state(row_group), (row_group - 60) / 4));
    for (int group = 0; group < 128; group++) begin
      want = group == obstacle_group ? {obstacle_bin, boundary} : 16'hFFFF;
      if (received[35 + group / 2][16 * (group % 2) +: 16] !== want)
        fail($sformatf("column group %0d reads %04h, expected %04h", group,
                       received[35 + group / 2][16 * (group % 2) +: 16], want));
      for (int half = 0; half < 2; half++) begin
        mask = group == obstacle_group && obstacle_bin / 32 == half ? 32'h1 << (obstacle_bin % 32) : 32'h0;
        if (received[99 + 2 * group + half] !== mask)
          fail($sformatf("mask of column group %0d bins %0d to %0d reads %08h, expected %08h", group,
                         32 * half, 32 * half + 31, received[99 + 2 * group + half], mask));
      end
    end
  endtask

  task automatic run_road();
    start("road", 1, 0);
    expect_packet(0);
    play();
    wait_packets(1);
    check_road(-1, 8'hFF, 8'hFF);
    wait_status(ST_IDLE);
    expect_packet(1);
    play();
    wait_packets(2);
    check_road(5, 8'd30, 8'd119);
  endtask

  // Frames checked one after another against the model, with a new configuration set each
  task automatic run_frames(input string name);
    logic [31:0] flags;
    start(name, 1, 0);
    flags = '0;
    for (int frame = 0; frame < expected_count; frame++) begin
      if (frame > 0) begin
        wait_status(ST_IDLE);
        write_config(frame);
      end
      expect_packet(frame);
      flags |= packet_status(frame);
      play();
      wait_packets(frame + 1);
    end
    reg_expect(A_FRAME_COUNT, expected_count);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_ERROR, flags);
  endtask

  task automatic run_random(input int seed);
    ready_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (ready_state == 0) ready_state = 32'h1;
    ready_mode = READY_RANDOM;
    run_frames($sformatf("random_%0d", seed));
  endtask

  // Power-up from random contents
  //
  // Run with +verilator+rand+reset+2, which fills every register, latch and SRAM word with
  // random bits before the resets. The noise word has no initial value and reads zero when
  // the start was not randomized, so the run fails then instead of passing as a plain frame.
  logic [31:0] power_up_noise;

  task automatic run_power_up();
    if (power_up_noise == '0) fail("initial values are zero, not random: run with +verilator+rand+reset+2");
    start("forward", 1, 0);
    expect_packet(0);
    play();
    wait_packets(1);
    wait_status(ST_IDLE);
    reg_expect(A_FRAME_COUNT, 1);
    reg_expect(A_DROPPED, 0);
    reg_expect(A_ERROR, packet_status(0));
  endtask

  // Run selection and end of run
  task automatic finish_run();
    string names;
    if (pending.size() > 0) fail($sformatf("%0d expected packets did not arrive", pending.size()));
    if (stray_words > 0) fail($sformatf("%0d result words arrived with no packet expected", stray_words));
    $display("%0d packets checked in %0d cycles, %0d errors", packets_received, cycle, errors);
    names = "";
    foreach (failed_checks[n]) names = {names, n == 0 ? " in " : ", ", failed_checks[n]};
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors%s", errors, names);
    $finish;
  endtask

  function automatic int watchdog_cycles(input string name);
    if (name == "workload") return 2_800_000;
    if (name == "road") return 400_000;
    return 300_000;
  endfunction

  // Each run is a process of its own, so that it compiles as a function of its own
  bit selected = 0;
  int seed = 1;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("vote_lanes=%d", vote_lanes));
    @(posedge clk);
    $display("run %s, clk period %0.3f ns, cases from %s", test_name, period_ns, cases_dir);
    if (!(test_name inside {"workload", "forward", "core_reset", "axil_reset", "phase", "tready", "framing",
                            "regs", "road", "fit", "random", "power_up"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
    selected = 1;
    #(watchdog_cycles(test_name) * period_ns);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles(test_name)));
    finish_run();
  end

  initial begin : workload_run
    wait (selected);
    if (test_name == "workload") begin
      run_workload();
      idle(8);
      finish_run();
    end
  end

  initial begin : forward_run
    wait (selected);
    if (test_name == "forward") begin
      run_forward();
      idle(8);
      finish_run();
    end
  end

  initial begin : core_reset_run
    wait (selected);
    if (test_name == "core_reset") begin
      run_core_reset();
      idle(8);
      finish_run();
    end
  end

  initial begin : axil_reset_run
    wait (selected);
    if (test_name == "axil_reset") begin
      run_axil_reset();
      idle(8);
      finish_run();
    end
  end

  initial begin : phase_run
    wait (selected);
    if (test_name == "phase") begin
      run_phase();
      idle(8);
      finish_run();
    end
  end

  initial begin : tready_run
    wait (selected);
    if (test_name == "tready") begin
      run_tready();
      idle(8);
      finish_run();
    end
  end

  initial begin : framing_run
    wait (selected);
    if (test_name == "framing") begin
      run_framing();
      idle(8);
      finish_run();
    end
  end

  initial begin : regs_run
    wait (selected);
    if (test_name == "regs") begin
      run_regs();
      idle(8);
      finish_run();
    end
  end

  initial begin : road_run
    wait (selected);
    if (test_name == "road") begin
      run_road();
      idle(8);
      finish_run();
    end
  end

  initial begin : fit_run
    wait (selected);
    if (test_name == "fit") begin
      run_frames("fit");
      idle(8);
      finish_run();
    end
  end

  initial begin : random_run
    wait (selected);
    if (test_name == "random") begin
      run_random(seed);
      idle(8);
      finish_run();
    end
  end

  initial begin : power_up_run
    wait (selected);
    if (test_name == "power_up") begin
      run_power_up();
      idle(8);
      finish_run();
    end
  end

endmodule
