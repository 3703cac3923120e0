// Self-checking top-level testbench of tarakihi_olc, driven by the case files in tests/cases
`timescale 1ns/1ps

module tb_tarakihi_olc;

  // Reset lengths and latencies at the pins, in cycles of the pin's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int CORE_RESET_ENTRY = 4;
  localparam int FAB_RESET_ENTRY = 4;
  localparam int CORE_RESET_EXIT = 8;
  localparam int FAB_RESET_EXIT = 8;
  // The logic behind a port samples its reset from the 4th edge after the pin falls
  localparam int CORE_RESET_LOGIC = 4;
  localparam int FAB_RESET_LOGIC = 4;

  // Case memories
  localparam int CMD_DEPTH = 16384;
  localparam int EXP_DEPTH = 16384;
  localparam int SLOTS = 16;
  localparam int MAX_ERRORS = 8;
  localparam logic [127:0] CASE_MAGIC = 128'h7461_7261_6b69_6869_2d6f_6c63_0000_0001;

  // Opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_BEAT = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_WAIT_FAB = 8'h05;
  localparam logic [7:0] OP_POSE = 8'h06;
  localparam logic [7:0] OP_REQ = 8'h07;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h08;
  localparam logic [7:0] OP_IDLE = 8'h09;
  localparam logic [7:0] OP_READY = 8'h0a;
  localparam logic [7:0] OP_RESET = 8'h0b;
  localparam logic [7:0] OP_ARM = 8'h0c;
  localparam logic [7:0] OP_FIGURE = 8'h0d;
  localparam logic [7:0] OP_BEFORE = 8'h0e;
  localparam logic [7:0] OP_STALLED = 8'h0f;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         pose_valid = 1'b0;
  logic [15:0]  pose_yaw_cos = 16'd16384;
  logic [15:0]  pose_yaw_sin = '0;
  logic [15:0]  pose_offset_x = '0;
  logic [15:0]  pose_offset_y = '0;
  logic [15:0]  pose_pitch = '0;
  logic         strip_req = 1'b0;
  logic [8:0]   strip_index = '0;
  logic         strip_ready;
  logic [255:0] pix_data;
  logic         pix_valid;
  logic         pix_first;
  logic         pix_last;
  logic         pix_ready = 1'b0;
  logic [8:0]   pix_strip;
  logic         pix_overflow;
  logic [8:0]   pix_culled;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  tarakihi_olc dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pose_valid(pose_valid),
    .pose_yaw_cos(pose_yaw_cos),
    .pose_yaw_sin(pose_yaw_sin),
    .pose_offset_x(pose_offset_x),
    .pose_offset_y(pose_offset_y),
    .pose_pitch(pose_pitch),
    .strip_req(strip_req),
    .strip_index(strip_index),
    .strip_ready(strip_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .pix_strip(pix_strip),
    .pix_overflow(pix_overflow),
    .pix_culled(pix_culled),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.0;
  real fab_period_ns = 2.5;
  real fab_phase_ns = 0.3;
  real core_skew_ns = 0.1;
  real fab_skew_ns = 0.05;

  initial begin
    real fab_ratio;
    real fab_phase;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("fab_ratio=%f", fab_ratio)) fab_ratio = 2.5;
    if (!$value$plusargs("fab_phase=%f", fab_phase)) fab_phase = 0.3;
    fab_period_ns = fab_ratio * period_ns;
    fab_phase_ns = fab_phase * period_ns;
    core_skew_ns = 0.1 * period_ns;
    fab_skew_ns = 0.05 * period_ns;
  end

  initial begin
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(0.001);
    #(fab_phase_ns);
    forever begin
      #(fab_period_ns / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // Case data
  string test_name;
  logic [159:0] cmd_mem [CMD_DEPTH];
  logic [287:0] exp_mem [EXP_DEPTH];
  int cmd_pc = 0;
  longint watchdog_cycles = 100000;

  // Bench state
  longint cycle = 0;
  int errors = 0;
  int posted_words = 0;
  int received_words = 0;
  int checked_words = 0;
  int accepted_strips = 0;
  int beats_sent = 0;
  bit started = 1'b0;
  bit core_aligned = 1'b0;

  // Strip request hand-over to the monitor
  int request_words = 0;
  int request_slot = -1;
  bit accepted_last = 1'b0;

  // Measurements
  longint accept_cycle [SLOTS];
  longint first_cycle [SLOTS];
  int first_word [SLOTS];

  // Pixel ready pattern
  int ready_mode = 0;
  int ready_hold = 0;
  logic [31:0] ready_pattern = '1;
  int ready_length = 1;
  int ready_phase = 0;
  logic [15:0] ready_lfsr = 16'hace1;
  int ready_threshold = 128;

  // Reset tracking
  int core_reset_count = 0;
  int fab_reset_count = 0;
  int core_release_count = 1000;
  int fab_release_count = 1000;
  bit core_ready_seen = 1'b1;
  bit fab_ready_seen = 1'b1;

  // Rising edges that have sampled each reset pin low
  int core_low_edges = 0;
  int fab_low_edges = 0;
  int core_port_checks = 0;
  int fab_port_checks = 0;

  always @(posedge clk_core) core_low_edges = (rst_core_n === 1'b0) ? core_low_edges + 1 : 0;
  always @(posedge clk_fab) fab_low_edges = (rst_fab_n === 1'b0) ? fab_low_edges + 1 : 0;

  // Previous pixel cycle, for the hold rules
  bit pix_stalled = 1'b0;
  logic [255:0] held_data;
  logic [20:0] held_side;

  // Beat sender queue
  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic trigger;
    logic [7:0] gap;
  } beat_t;

  beat_t beat_queue [$];
  bit beat_presenting = 1'b0;
  int beat_gap = 0;
  bit gap_loaded = 1'b0;
  bit trigger_seen = 1'b0;

  function automatic string side_text(logic [20:0] side);
    return $sformatf("first %0d last %0d strip %0d overflow %0d culled %0d",
                     side[0], side[1], side[10:2], side[11], side[20:12]);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, command %0d)", text, cycle, cmd_pc);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [20:0] pix_side();
    return {pix_culled, pix_overflow, pix_strip, pix_last, pix_first};
  endfunction

  // Core-side monitor: pixel ready, word checks, handshakes, reset rules.
  // It runs a little after the falling edge so that the command process has
  // already driven its inputs for the coming rising edge.
  always begin
    @(negedge clk_core);
    #(core_skew_ns);
    cycle++;

    if (rst_core_n === 1'b0) begin
      core_reset_count++;
      core_release_count = 0;
      core_ready_seen = 1'b0;
    end else begin
      core_reset_count = 0;
      if (core_release_count < 1000) core_release_count++;
    end

    // Pixel ready pattern
    if (ready_hold > 0) begin
      pix_ready = 1'b0;
      ready_hold--;
    end else begin
      case (ready_mode)
        0: pix_ready = 1'b1;
        1: begin
          pix_ready = ready_pattern[ready_phase];
          ready_phase = (ready_phase + 1) % ready_length;
        end
        2: begin
          ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[14] ^ ready_lfsr[12] ^ ready_lfsr[3]};
          pix_ready = (int'(ready_lfsr[7:0]) < ready_threshold);
        end
        default: pix_ready = 1'b0;
      endcase
    end

    if (started) begin
      // Unknown control outputs
      if (core_reset_count == 0 && core_release_count > CORE_RESET_EXIT) begin
        if ($isunknown(pix_valid)) fail("pix_valid unknown");
        if ($isunknown(strip_ready)) fail("strip_ready unknown");
      end

      // No handshake at an edge where the logic behind the port is in reset
      if (rst_core_n === 1'b0 && core_low_edges >= CORE_RESET_LOGIC - 1) begin
        if (core_low_edges == CORE_RESET_LOGIC - 1) core_port_checks++;
        if (strip_ready !== 1'b0)
          fail($sformatf("strip_ready high at clk_core edge %0d after rst_core_n fell, where strip control is in reset", core_low_edges + 1));
      end

      // Quiet outputs while the core is in reset
      if (core_reset_count > CORE_RESET_ENTRY) begin
        if (pix_valid !== 1'b0) fail("pix_valid not low while rst_core_n is asserted");
        if (strip_ready !== 1'b0) fail("strip_ready not low while rst_core_n is asserted");
      end

      // strip_ready must come back after a core reset, but not at once
      if (rst_core_n === 1'b1) begin
        if (core_release_count == 1 && strip_ready !== 1'b0)
          fail("strip_ready high in the first cycle after the core reset release");
        if (strip_ready === 1'b1) core_ready_seen = 1'b1;
        if (core_release_count == CORE_RESET_EXIT + 1 && !core_ready_seen)
          fail($sformatf("strip_ready not high within %0d cycles of the core reset release", CORE_RESET_EXIT));
      end

      // strip_ready is registered and falls after an acceptance
      if (accepted_last && rst_core_n === 1'b1 && strip_ready !== 1'b0)
        fail("strip_ready still high in the cycle after an acceptance");
      accepted_last = 1'b0;

      // Acceptance
      if (strip_req && strip_ready === 1'b1 && rst_core_n === 1'b1) begin
        if (request_slot >= 0) begin
          accept_cycle[request_slot] = cycle;
          first_word[request_slot] = posted_words;
          first_cycle[request_slot] = -1;
        end
        posted_words += request_words;
        accepted_strips++;
        accepted_last = 1'b1;
      end

      // Hold rules while stalled
      if (pix_stalled && core_reset_count == 0 && core_release_count > CORE_RESET_EXIT) begin
        if (pix_valid !== 1'b1)
          fail("pix_valid fell without a transfer");
        else if (pix_data !== held_data || pix_side() !== held_side)
          fail("pix_data or sideband changed while pix_valid was high and pix_ready low");
      end

      // Transfer
      if (pix_valid === 1'b1 && pix_ready) begin
        if (received_words >= posted_words) begin
          fail($sformatf("unexpected word, %s", side_text(pix_side())));
        end else begin
          logic [287:0] expected;
          expected = exp_mem[received_words];
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (first_word[slot] == received_words && first_cycle[slot] < 0) first_cycle[slot] = cycle;
          end
          if (pix_data !== expected[255:0] || pix_side() !== expected[276:256]) begin
            int pixel;
            pixel = 0;
            for (int p = 7; p >= 0; p--) begin
              if (pix_data[32*p +: 32] !== expected[32*p +: 32]) pixel = p;
            end
            fail($sformatf("word %0d: got pixel %0d %h, %s; expected %h, %s", received_words, pixel,
                           pix_data[32*pixel +: 32], side_text(pix_side()), expected[32*pixel +: 32],
                           side_text(expected[276:256])));
          end
          checked_words++;
          received_words++;
        end
      end

      pix_stalled = (pix_valid === 1'b1) && !pix_ready && rst_core_n === 1'b1;
      held_data = pix_data;
      held_side = pix_side();
    end

    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d cycles at command %0d (opcode %h), %0d of %0d words, %0d beats queued",
               cycle, cmd_pc, cmd_mem[cmd_pc][159:152], received_words, posted_words, beat_queue.size());
      $finish;
    end
  end

  // Fab-side sender and reset rules, a little after the falling edge of clk_fab
  always begin
    @(negedge clk_fab);
    #(fab_skew_ns);

    if (rst_fab_n === 1'b0) begin
      fab_reset_count++;
      fab_release_count = 0;
      fab_ready_seen = 1'b0;
    end else begin
      fab_reset_count = 0;
      if (fab_release_count < 1000) fab_release_count++;
    end

    if (started) begin
      if (fab_reset_count == 0 && fab_release_count > FAB_RESET_EXIT && $isunknown(s_axis_tready))
        fail("s_axis_tready unknown");
      if (fab_reset_count > FAB_RESET_ENTRY && s_axis_tready !== 1'b0)
        fail("s_axis_tready not low while rst_fab_n is asserted");
      if (rst_fab_n === 1'b0 && fab_low_edges >= FAB_RESET_LOGIC - 1) begin
        if (fab_low_edges == FAB_RESET_LOGIC - 1) fab_port_checks++;
        if (s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high at clk_fab edge %0d after rst_fab_n fell, where the FIFO write side is in reset", fab_low_edges + 1));
      end
      if (rst_fab_n === 1'b1) begin
        if (fab_release_count == 1 && s_axis_tready !== 1'b0)
          fail("s_axis_tready high in the first cycle after the fab reset release");
        if (s_axis_tready === 1'b1) fab_ready_seen = 1'b1;
        if (fab_release_count == FAB_RESET_EXIT + 1 && !fab_ready_seen)
          fail($sformatf("s_axis_tready not high within %0d cycles of the fab reset release", FAB_RESET_EXIT));
      end
    end

    if (rst_fab_n === 1'b0) begin
      // The fabric restarts with the block, so queued beats are abandoned
      beat_queue.delete();
      beat_presenting = 1'b0;
      gap_loaded = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end else begin
      if (!beat_presenting && beat_queue.size() > 0) begin
        if (!gap_loaded) begin
          beat_gap = int'(beat_queue[0].gap);
          gap_loaded = 1'b1;
        end
        if (beat_gap > 0) begin
          beat_gap--;
        end else begin
          s_axis_tdata = beat_queue[0].data;
          s_axis_tlast = beat_queue[0].last;
          s_axis_tvalid = 1'b1;
          beat_presenting = 1'b1;
          if (beat_queue[0].trigger) trigger_seen = 1'b1;
        end
      end

      // A beat whose tvalid meets tready here moves at the next rising edge
      if (beat_presenting && s_axis_tready === 1'b1) begin
        void'(beat_queue.pop_front());
        beat_presenting = 1'b0;
        gap_loaded = 1'b0;
        beats_sent++;
      end else if (!beat_presenting) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end
    end
  end

  // Alignment of the command process
  task automatic align_core();
    if (!core_aligned) begin
      @(negedge clk_core);
      core_aligned = 1'b1;
    end
  endtask

  task automatic next_core(input int count);
    repeat (count) @(negedge clk_core);
    core_aligned = 1'b1;
  endtask

  task automatic next_fab(input int count);
    repeat (count) @(negedge clk_fab);
    #(2.0 * fab_skew_ns);
    core_aligned = 1'b0;
  endtask

  // Commands
  task automatic post_beat(input logic [23:0] arg, input logic [127:0] data);
    beat_t beat;
    beat.data = data;
    beat.last = arg[0];
    beat.trigger = arg[1];
    beat.gap = arg[15:8];
    if (arg[1]) trigger_seen = 1'b0;
    beat_queue.push_back(beat);
  endtask

  function automatic bit sender_busy();
    return beat_queue.size() > 0 || beat_presenting;
  endfunction

  task automatic drain(input int limit);
    int waited;
    align_core();
    waited = 0;
    while (sender_busy()) begin
      if (limit > 0 && waited >= limit) begin
        fail($sformatf("%0d beats still queued after %0d cycles", beat_queue.size(), limit));
        break;
      end
      next_core(1);
      waited++;
    end
  endtask

  task automatic set_pose(input logic [127:0] data);
    pose_yaw_cos = data[15:0];
    pose_yaw_sin = data[31:16];
    pose_offset_x = data[47:32];
    pose_offset_y = data[63:48];
    pose_pitch = data[79:64];
  endtask

  task automatic present_pose(input logic [127:0] data);
    align_core();
    set_pose(data);
    pose_valid = 1'b1;
    next_core(1);
    pose_valid = 1'b0;
  endtask

  // A request is held until strip_ready; the monitor counts the acceptance
  task automatic request_strip(input logic [23:0] arg, input logic [127:0] data);
    align_core();
    request_words = int'(data[95:80]);
    request_slot = arg[10] ? int'(arg[15:12]) : -1;
    strip_index = arg[8:0];
    strip_req = 1'b1;
    if (arg[9]) begin
      set_pose(data);
      pose_valid = 1'b1;
    end
    while (strip_ready !== 1'b1 || rst_core_n !== 1'b1) next_core(1);
    next_core(1);
    strip_req = 1'b0;
    pose_valid = 1'b0;
    request_slot = -1;
  endtask

  task automatic wait_words(input int count);
    align_core();
    while (received_words < count) next_core(1);
  endtask

  task automatic set_ready(input logic [23:0] arg, input logic [127:0] data);
    align_core();
    ready_mode = int'(arg[3:0]);
    ready_hold = int'(arg[23:8]);
    ready_pattern = data[31:0];
    ready_length = (data[39:32] == 0) ? 1 : int'(data[39:32]);
    ready_phase = 0;
    ready_lfsr = (data[63:48] == 0) ? 16'hace1 : data[63:48];
    ready_threshold = int'(data[71:64]);
  endtask

  // Both pins fall at once; each is held for its own length and released on its falling edge
  task automatic apply_reset(input bit core, input bit fab, input int core_length, input int fab_length);
    int core_cycles;
    int fab_cycles;
    realtime core_release;
    realtime fab_release;
    core_cycles = (core_length == 0) ? CORE_RESET_CYCLES : core_length;
    fab_cycles = (fab_length == 0) ? FAB_RESET_CYCLES : fab_length;
    if (core) rst_core_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    fork
      if (core) begin
        repeat (core_cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release = $realtime;
        // Strips accepted before the reset are never sent
        received_words = posted_words;
      end
      if (fab) begin
        repeat (fab_cycles) @(negedge clk_fab);
        rst_fab_n = 1'b1;
        fab_release = $realtime;
      end
    join
    core_aligned = core && !(fab && fab_release > core_release);
  endtask

  task automatic report_figure(input logic [23:0] arg, input logic [127:0] data);
    int slot_a;
    int slot_b;
    longint cycles_a;
    longint cycles_b;
    slot_a = int'(arg[11:8]);
    slot_b = int'(arg[15:12]);
    if (first_cycle[slot_a] < 0 || (arg[3:0] == 1 && first_cycle[slot_b] < 0)) begin
      fail("figure requested before its strips were sent");
      return;
    end
    // The scanout starts a slot only after its last ring write, so this count is an upper
    // bound on acceptance to last ring write, high by the scanout's fixed latency.
    cycles_a = first_cycle[slot_a] - accept_cycle[slot_a];
    if (arg[3:0] == 0) begin
      $display("FIGURE strip_cycles %0d", cycles_a);
    end else begin
      real rate;
      string text;
      int composites_a;
      int composites_b;
      composites_a = int'(data[31:0]);
      composites_b = int'(data[63:32]);
      cycles_b = first_cycle[slot_b] - accept_cycle[slot_b];
      $display("tb: strip of %0d composites in %0d cycles, strip of %0d composites in %0d cycles",
               composites_a, cycles_a, composites_b, cycles_b);
      rate = real'(cycles_a - cycles_b) / real'(composites_a - composites_b);
      text = $sformatf("%0.2f", rate);
      $display("FIGURE compositor_cycles_per_primitive %s", text);
      if (text != "1.00") fail($sformatf("compositor rate %s cycles per primitive, not 1.00", text));
    end
  endtask

  // A margin above one needs slot_a's first word to have left already
  task automatic check_before(input logic [23:0] arg, input logic [127:0] data);
    int slot_a;
    int slot_b;
    longint margin;
    slot_a = int'(arg[11:8]);
    slot_b = int'(arg[15:12]);
    margin = (data[31:0] == 0) ? 1 : longint'(data[31:0]);
    if (margin > 1 && first_cycle[slot_a] < 0)
      fail($sformatf("margin check before the first word of slot %0d", slot_a));
    else if (first_cycle[slot_a] >= 0 && first_cycle[slot_a] - accept_cycle[slot_b] < margin)
      fail($sformatf("strip of slot %0d accepted at cycle %0d, not %0d cycles before the first word of slot %0d (cycle %0d)",
                     slot_b, accept_cycle[slot_b], margin, slot_a, first_cycle[slot_a]));
  endtask

  // With data[16] set, the beats still queued must number exactly data[15:0]
  task automatic check_stalled(input int count, input logic [127:0] data);
    align_core();
    next_core(count);
    if (!sender_busy())
      fail($sformatf("every beat was taken within %0d cycles although no bank was free", count));
    else if (data[16] && beat_queue.size() != int'(data[15:0]))
      fail($sformatf("%0d beats left queued at the stalled parser, expected %0d", beat_queue.size(), data[15:0]));
  endtask

  task automatic finish_case();
    align_core();
    while (received_words < posted_words || sender_busy()) next_core(1);
    next_core(64);
    if (checked_words == 0) fail("no pixel word was checked");
    $display("tb: %s: %0d words of %0d strips checked, %0d beats sent, %0d cycles",
             test_name, checked_words, accepted_strips, beats_sent, cycle);
    $display("tb: ready checked at the reset entry edge: %0d core, %0d fab", core_port_checks, fab_port_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Command process
  initial begin
    string cmd_file;
    string exp_file;
    logic [7:0] opcode;
    logic [23:0] arg;
    logic [127:0] data;

    for (int i = 0; i < SLOTS; i++) begin
      accept_cycle[i] = 0;
      first_cycle[i] = -1;
      first_word[i] = -1;
    end
    for (int i = 0; i < CMD_DEPTH; i++) cmd_mem[i] = '0;
    for (int i = 0; i < EXP_DEPTH; i++) exp_mem[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    cmd_file = {"tests/cases/", test_name, ".cmd.hex"};
    exp_file = {"tests/cases/", test_name, ".exp.hex"};
    $readmemh(cmd_file, cmd_mem);
    $readmemh(exp_file, exp_mem);
    if (cmd_mem[0][159:152] != OP_HEADER || cmd_mem[0][127:0] != CASE_MAGIC) begin
      $display("BENCH FAIL no case file %s", cmd_file);
      $finish;
    end
    watchdog_cycles = 1024 * longint'(cmd_mem[0][151:128]);

    // Power-on reset: both pins low from time zero. The design's own assertions are
    // switched off until it has acted, because flops start in any state.
    $assertoff;
    @(negedge clk_core);
    apply_reset(1'b1, 1'b1, 0, 0);
    $asserton;
    received_words = 0;
    posted_words = 0;
    started = 1'b1;
    core_aligned = 1'b0;

    for (cmd_pc = 1; cmd_pc < CMD_DEPTH; cmd_pc++) begin
      opcode = cmd_mem[cmd_pc][159:152];
      arg = cmd_mem[cmd_pc][151:128];
      data = cmd_mem[cmd_pc][127:0];
      case (opcode)
        OP_END: finish_case();
        OP_BEAT: post_beat(arg, data);
        OP_DRAIN: drain(int'(arg));
        OP_WAIT: begin
          align_core();
          next_core(int'(arg));
        end
        OP_WAIT_FAB: next_fab(int'(arg));
        OP_POSE: present_pose(data);
        OP_REQ: request_strip(arg, data);
        OP_WAIT_WORDS: wait_words(int'(arg));
        OP_IDLE: begin
          align_core();
          while (received_words < posted_words) next_core(1);
        end
        OP_READY: set_ready(arg, data);
        OP_RESET: apply_reset(arg[0], arg[1], int'(arg[15:8]), int'(arg[23:16]));
        OP_ARM: begin
          while (!trigger_seen) next_fab(1);
        end
        OP_FIGURE: report_figure(arg, data);
        OP_BEFORE: check_before(arg, data);
        OP_STALLED: check_stalled(int'(arg), data);
        default: begin
          $display("BENCH FAIL unknown opcode %h at command %0d", opcode, cmd_pc);
          $finish;
        end
      endcase
    end
    $display("BENCH FAIL case file %s has no end", cmd_file);
    $finish;
  end

endmodule
