// Self-checking testbench of ife, driven by the scripts in tests/cases
`timescale 1ns/1fs

module ife_tb;

  localparam int SCRIPT_WORDS = 8192;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_PACKETS = 256;
  localparam int MAX_WORDS = 96;
  localparam int MAX_REQUESTS = 1024;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ANSWER_CYCLES = 5000;
  localparam int SLOT_CYCLES = 4400;

  // Record kinds
  localparam int K_HEADER = 'h01;
  localparam int K_CMD = 'h02;
  localparam int K_LOAD = 'h03;
  localparam int K_FRAME = 'h04;
  localparam int K_RUN = 'h05;
  localparam int K_EXPECT = 'h06;
  localparam int K_IDLE = 'h07;
  localparam int K_MODE = 'h08;
  localparam int K_WAIT = 'h09;
  localparam int K_REQ = 'h0A;
  localparam int K_PACKET = 'h0B;
  localparam int K_RESET = 'h0C;
  localparam int K_RESUME = 'h0D;
  localparam int K_CLEAR = 'h0E;
  localparam int K_SHIFT = 'h0F;
  localparam int K_STALL = 'h10;
  localparam int K_LABEL = 'h11;
  localparam int K_SWEEP = 'h12;
  localparam int K_END = 'h13;

  localparam int NO_PACKET = 'hFFFF;
  localparam int ERROR_PACKET = 'hFFFE;

  // Reset triggers
  localparam int T_AT_ONCE = 0;
  localparam int T_INPUT_BEATS = 1;
  localparam int T_OUTPUT_BEATS = 2;
  localparam int T_RESPONSE_WORDS = 3;
  localparam int T_AFTER_EOF = 4;
  localparam int T_AFTER_ALARM = 5;
  localparam int T_SCLK_EDGES = 6;
  localparam int T_REQUEST_RAISED = 7;

  // Alarm expectation
  localparam int A_NONE = 0;
  localparam int A_EXPECTED = 1;
  localparam int A_OPTIONAL = 2;
  localparam int A_HIGH = 3;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [47:0] pix_in_data = '0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_in_eof = 1'b0;
  logic        pix_in_cfg = 1'b0;
  logic [3:0]  pix_in_ctx = '0;
  logic        pix_out_valid;
  logic        pix_out_ready = 1'b0;
  logic [55:0] pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        pix_out_eof;
  logic [3:0]  pix_out_ctx;
  logic        sclk = 1'b0;
  logic        srst_n = 1'b1;
  logic        sfy_alarm;
  logic        sfy_alarm_clear = 1'b0;
  logic        sfy_req_valid = 1'b0;
  logic        sfy_req_ready;
  logic [3:0]  sfy_req_ctx = '0;
  logic        sfy_rsp_valid;
  logic        sfy_rsp_ready = 1'b0;
  logic [31:0] sfy_rsp_data;
  logic        sfy_rsp_last;
  logic [8:0]  scan_out;

  ife dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_eof     (pix_in_eof),
    .pix_in_cfg     (pix_in_cfg),
    .pix_in_ctx     (pix_in_ctx),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .pix_out_eof    (pix_out_eof),
    .pix_out_ctx    (pix_out_ctx),
    .sclk           (sclk),
    .srst_n         (srst_n),
    .sfy_alarm      (sfy_alarm),
    .sfy_alarm_clear(sfy_alarm_clear),
    .sfy_req_valid  (sfy_req_valid),
    .sfy_req_ready  (sfy_req_ready),
    .sfy_req_ctx    (sfy_req_ctx),
    .sfy_rsp_valid  (sfy_rsp_valid),
    .sfy_rsp_ready  (sfy_rsp_ready),
    .sfy_rsp_data   (sfy_rsp_data),
    .sfy_rsp_last   (sfy_rsp_last),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  // Run settings
  string test;
  real period_ns;
  real sclk_phase_ns;
  real clk_high_ns;
  real clk_low_ns;
  real sclk_stretch_ns = 0.0;
  int alarm_phases = 0;
  logic [127:0] script [0:SCRIPT_WORDS-1];
  int bands;
  longint cycle_limit;

  // Progress and failures
  longint cycle = 0;
  realtime cycle_time = 0.0;
  longint last_progress = 0;
  int errors = 0;
  int step = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;

  // Expected frames
  int exp_ctx [MAX_FRAMES];
  int exp_width [MAX_FRAMES];
  int exp_lines [MAX_FRAMES];
  int exp_flags [MAX_FRAMES];
  logic [63:0] exp_checksum [MAX_FRAMES];
  longint in_eof_edge [MAX_FRAMES];
  int expected_count = 0;
  int out_queue [$];
  int current_frame = -1;

  // Output state
  int out_index = 0;
  logic [63:0] out_checksum = '0;
  bit out_bad = 1'b0;
  longint last_stall_edge = -1;
  longint out_beats_total = 0;
  longint out_frames_total = 0;
  longint last_eof_edge = 0;
  longint slot_end = 0;
  int frames_checked = 0;
  int stall_left = 0;
  bit stall_armed = 1'b0;
  longint stall_delay = 0;
  longint stall_length = 0;
  longint stall_from = -1;
  longint stall_until = -1;

  // Input state
  longint in_beats_total = 0;
  longint in_taken_edge = -1;
  bit in_frame = 1'b0;
  longint measure_start = -1;
  longint last_frame_start = -1;
  longint frame_cycles = -1;
  bit measure_pending = 1'b0;

  // Pacing
  int bubble_percent = 0;
  int stall_percent = 0;
  int response_stall_percent = 0;
  int burst = 1;
  int unsigned random_state = 32'h1234_5678;

  // Figures
  longint selftest_max = -1;
  longint alarm_max = -1;
  int slots_measured = 0;
  int alarms_measured = 0;

  // Packets
  logic [31:0] packet_word [MAX_PACKETS][MAX_WORDS];
  int packet_length [MAX_PACKETS];

  // Status requests
  int req_ctx [MAX_REQUESTS];
  int req_first [MAX_REQUESTS];
  int req_second [MAX_REQUESTS];
  int req_flags [MAX_REQUESTS];
  longint req_due [MAX_REQUESTS];
  int req_state [MAX_REQUESTS];
  bit req_reset_seen [MAX_REQUESTS];
  bit req_error_alone [MAX_REQUESTS];
  int req_words_at_reset [MAX_REQUESTS];
  int req_step [MAX_REQUESTS];
  int request_count = 0;
  int req_pending [$];
  int requests_queued = 0;
  int requests_taken = 0;
  int req_open [$];
  int req_current = 0;
  bit req_driving = 1'b0;
  bit request_dropped = 1'b0;
  longint request_raises_total = 0;
  longint reset_base_raises = 0;
  realtime request_raise_time = 0.0;
  logic [31:0] rsp_words [$];
  longint response_words_total = 0;
  longint requests_accepted_total = 0;
  int packets_checked = 0;
  int packets_marked = 0;
  int packets_cut = 0;
  int packets_refused = 0;
  bit error_word_due = 1'b0;

  // Alarm state
  int alarm_state = A_NONE;
  longint alarm_t0 = 0;
  longint alarm_deadline = 0;
  bit alarm_measure = 1'b0;
  bit alarm_previous = 1'b0;
  bit clear_window = 1'b0;
  bit safety_window = 1'b0;
  longint alarm_rises_total = 0;

  // sclk phase of the measured alarms
  bit sclk_place = 1'b0;
  bit sclk_rise_due = 1'b0;
  realtime sclk_request_time = 0.0;
  realtime sclk_rise_target = 0.0;
  bit phase_placed = 1'b0;
  real phase_lead_ns = 0.0;
  int phase_next = 0;
  string phase_cycles = "";

  // Clear pulses against a new alarm request
  bit sweep_armed = 1'b0;
  bit sweep_start = 1'b0;
  bit sweep_window = 1'b0;
  int sweep_position = 0;
  longint sweep_request_edge = 0;
  int sweep_positions [$];
  byte sweep_outcomes [$];

  // Resets
  bit reset_armed = 1'b0;
  bit reset_wake = 1'b0;
  bit reset_done = 1'b0;
  logic [127:0] reset_record;
  bit main_abort = 1'b0;
  int safety_reset_edges = 0;
  bit started = 1'b0;

  // A port is in reset at an edge of its clock if its reset port was low at any moment since the previous edge,
  // because the reset synchronizer cannot have released by then
  bit main_reset_before_clk = 1'b0;
  bit safety_reset_before_sclk = 1'b0;

  // The safety port keeps running through a main reset, which it sees through a two-stage synchronizer.
  // sfy_req_ready may still be high at the first three sclk edges after rst_n falls, and must then stay low up to
  // and including the fifth sclk edge after rst_n rises. A request taken at one of those three edges gets the error
  // word alone, presented by the fourth edge.
  bit main_episode = 1'b0;
  bit main_hold_sclk = 1'b0;
  bit main_error_word_due = 1'b0;
  int main_fall_sclk_edges = 0;
  int main_release_sclk_edges = 0;

  // Helpers

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int percent();
    return int'(random32() % 100);
  endfunction

  function automatic logic [11:0] pixel(input int unsigned seed, input int unsigned r, input int unsigned c);
    int unsigned h;
    h = seed * 32'h9E37_79B1 + r * 32'h85EB_CA77 + c * 32'hC2B2_AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    if (((h >> 16) & 63) == 0)
      return 12'hFFF;
    if (((h >> 16) & 63) == 1)
      return 12'h000;
    return h[11:0];
  endfunction

  function automatic logic [47:0] pixel_beat(input int unsigned seed, input int unsigned r, input int unsigned beat);
    return {pixel(seed, r, 4 * beat + 3), pixel(seed, r, 4 * beat + 2), pixel(seed, r, 4 * beat + 1),
            pixel(seed, r, 4 * beat)};
  endfunction

  function automatic logic [63:0] misr(input logic [63:0] m, input logic [63:0] d);
    return {m[62:0], 1'b0} ^ (m[63] ? 64'h1b : 64'h0) ^ d;
  endfunction

  function automatic int kind_of(input logic [127:0] r);
    return int'(r[127:120]);
  endfunction

  function automatic int flags_of(input logic [127:0] r);
    return int'(r[119:112]);
  endfunction

  function automatic int ctx_of(input logic [127:0] r);
    return int'(r[111:108]);
  endfunction

  function automatic int a_of(input logic [127:0] r);
    return int'(r[107:96]);
  endfunction

  function automatic int b_of(input logic [127:0] r);
    return int'(r[95:80]);
  endfunction

  function automatic int c_of(input logic [127:0] r);
    return int'(r[79:64]);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR step %0d cycle %0d: %s", step, cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("INFO frames %0d, packets %0d (%0d marked, %0d cut by a reset, %0d refused in a reset), %s",
             frames_checked, packets_checked, packets_marked, packets_cut, packets_refused,
             $sformatf("alarms measured %0d, slots measured %0d", alarms_measured, slots_measured));
    if (alarm_phases > 0)
      $display("INFO alarm cycles at sclk phases 1 to %0d:%s", alarm_phases, phase_cycles);
    if (frame_cycles >= 0)
      $display("FIGURE frame_cycles %0d", frame_cycles);
    if (selftest_max >= 0)
      $display("FIGURE selftest_cycles %0d", selftest_max);
    if (alarm_max >= 0)
      $display("FIGURE alarm_cycles %0d", alarm_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The half-picosecond offset keeps every sclk edge off every clk edge. A placed rise keeps it too, because its
  // target lies half a picosecond off the clk grid.
  initial begin : sclk_source
    real high_ns;
    real lead_ns;
    if (!$value$plusargs("sclk_phase_ns=%f", sclk_phase_ns))
      sclk_phase_ns = 1.3;
    #(sclk_phase_ns + 0.0005);
    forever begin
      #(2.5) sclk = 1'b1;
      high_ns = 2.5 + sclk_stretch_ns;
      lead_ns = sclk_rise_target - $realtime - 5.0;
      if (sclk_place && lead_ns >= 0.0)
        high_ns = 2.5 + lead_ns - 5.0 * $floor(lead_ns / 5.0);
      sclk_place = 1'b0;
      #(high_ns) sclk = 1'b0;
      sclk_stretch_ns = 0.0;
    end
  end

  // Cycle count, alarm, watchdog and the pixel ports

  // Every transfer is judged at the rising edge itself. The bench drives at falling edges, but a ready or valid
  // output can fall with a reset in between, so a falling-edge sample is not enough. These two processes wake on
  // the edge and read the ports before the design's nonblocking updates, which gives the levels just before it.
  // No reset port ever changes at a clock edge, so their levels here are not in a race either.
  always @(posedge clk) begin
    bit in_reset;
    cycle = cycle + 1;
    cycle_time = $realtime;
    in_reset = main_reset_before_clk;
    main_reset_before_clk = !rst_n;
    alarm_sample();
    if (in_reset) begin
      if (pix_in_ready)
        fail("pix_in_ready high at a clk edge where the main domain is in reset");
      if (pix_out_valid)
        fail("pix_out_valid high at a clk edge where the main domain is in reset");
    end else begin
      if (pix_in_valid && pix_in_ready)
        in_taken_edge = cycle;
      if (started)
        output_edge();
    end
    if (!finished && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (!finished && cycle > cycle_limit && cycle_limit > 0) begin
      fail($sformatf("run exceeded its limit of %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Safety port

  always @(posedge sclk) begin
    bit safety_in_reset;
    bit first_after_main_reset;
    bit main_hold;
    safety_in_reset = safety_reset_before_sclk;
    safety_reset_before_sclk = !srst_n;
    main_hold = main_hold_sclk;
    if (main_episode) begin
      main_fall_sclk_edges++;
      if (rst_n)
        main_release_sclk_edges++;
    end
    first_after_main_reset = main_episode && main_fall_sclk_edges <= 3;
    main_hold_sclk = main_episode && main_fall_sclk_edges >= 3 && main_release_sclk_edges < 5;
    if (main_episode && main_fall_sclk_edges == 4 && main_error_word_due) begin
      main_error_word_due = 1'b0;
      if (!safety_in_reset && !sfy_rsp_valid)
        fail("error word not presented by the fourth sclk edge after rst_n falls, for a request taken before it");
    end
    if (main_episode && main_fall_sclk_edges >= 3 && main_release_sclk_edges >= 5)
      main_episode = 1'b0;
    if (!srst_n)
      safety_reset_edges++;
    else
      safety_reset_edges = 0;
    if (safety_in_reset) begin
      if (sfy_req_ready)
        fail("sfy_req_ready high at an sclk edge where the safety port is in reset");
      if (sfy_rsp_valid)
        fail("sfy_rsp_valid high at an sclk edge where the safety port is in reset");
    end
    if (main_hold && sfy_req_ready)
      fail("sfy_req_ready high at an sclk edge after the third of a main reset, up to the fifth after rst_n rises");
    if (error_word_due && !safety_in_reset && !sfy_rsp_valid)
      fail("error word not presented at the sclk edge after the request it answers");
    error_word_due = 1'b0;
    if (started && !safety_in_reset)
      response_edge();
    if (sclk_rise_due && $realtime > sclk_request_time) begin
      sclk_rise_due = 1'b0;
      if ($realtime - sclk_rise_target > 0.00001 || sclk_rise_target - $realtime > 0.00001)
        fail($sformatf("first sclk rise after an alarm request %.4f ns after it, placed at %.4f ns",
                       $realtime - sclk_request_time, phase_lead_ns));
    end
    if (!safety_in_reset && sfy_req_valid && sfy_req_ready)
      request_taken(first_after_main_reset);
  end

  // Reset levels at every moment

  // The gated handshake outputs fall with their reset port, not at the next edge. We look 0.1 ps after the port
  // falls, which is before the next edge of either clock because the bench keeps reset changes 0.25 ps or more away
  // from them, and again at every rise of an output while a reset is held.
  always @(negedge rst_n) begin
    main_reset_before_clk = 1'b1;
    main_release_sclk_edges = 0;
    if (!main_episode) begin
      main_episode = 1'b1;
      main_fall_sclk_edges = 0;
    end
    #(0.0001);
    reset_levels();
  end

  always @(negedge srst_n) begin
    safety_reset_before_sclk = 1'b1;
    #(0.0001);
    reset_levels();
  end

  always @(posedge pix_in_ready or posedge pix_out_valid or posedge sfy_req_ready or posedge sfy_rsp_valid)
    reset_levels();

  task automatic reset_levels();
    if (!rst_n && pix_in_ready)
      fail("pix_in_ready high while rst_n is asserted");
    if (!rst_n && pix_out_valid)
      fail("pix_out_valid high while rst_n is asserted");
    if (main_hold_sclk && sfy_req_ready)
      fail("sfy_req_ready high after the third sclk edge of a main reset, before the sixth after rst_n rises");
    if (!srst_n && sfy_req_ready)
      fail("sfy_req_ready high while srst_n is asserted");
    if (!srst_n && sfy_rsp_valid)
      fail("sfy_rsp_valid high while srst_n is asserted");
  endtask

  task automatic alarm_sample();
    bit level;
    level = sfy_alarm;
    if (!started) begin
      alarm_previous = level;
      return;
    end
    if (level && !alarm_previous && sweep_window) begin
      alarm_rises_total++;
      alarm_state = A_HIGH;
    end else if (level && !alarm_previous) begin
      alarm_rises_total++;
      case (alarm_state)
        A_EXPECTED: begin
          if (alarm_measure) begin
            alarms_measured++;
            if (cycle - alarm_t0 > alarm_max)
              alarm_max = cycle - alarm_t0;
            if (phase_placed) begin
              $display("INFO alarm %0d cycles after the last test beat at tap 4, sclk rising %.4f ns after the request",
                       cycle - alarm_t0, phase_lead_ns);
              phase_cycles = $sformatf("%s %0d", phase_cycles, cycle - alarm_t0);
              phase_next++;
            end else begin
              $display("INFO alarm %0d cycles after the last test beat at tap 4", cycle - alarm_t0);
            end
          end
          alarm_state = A_HIGH;
        end
        A_OPTIONAL: alarm_state = A_HIGH;
        default: fail("sfy_alarm rose without a mismatch against a valid golden set");
      endcase
    end
    if (!level && alarm_previous) begin
      if (!clear_window && !safety_window)
        fail("sfy_alarm fell without sfy_alarm_clear or srst_n");
      alarm_state = A_NONE;
    end
    if (alarm_state == A_EXPECTED && cycle > alarm_deadline) begin
      fail("sfy_alarm did not rise after a mismatching slot");
      alarm_state = A_NONE;
    end
    if (alarm_state == A_OPTIONAL && cycle > alarm_deadline)
      alarm_state = A_NONE;
    alarm_previous = level;
  endtask

  // Output side

  task automatic output_beat(input longint edge_index);
    int frame;
    int beats;
    logic [63:0] d;
    bit sof;
    bit eol;
    bit eof;
    out_beats_total++;
    last_progress = cycle;
    if (out_queue.size() == 0) begin
      fail($sformatf("output beat with no frame expected (sof %0b eof %0b ctx %0d)", pix_out_sof, pix_out_eof,
                     pix_out_ctx));
      return;
    end
    frame = out_queue[0];
    beats = exp_width[frame] * exp_lines[frame];
    sof = (out_index == 0);
    eol = ((out_index + 1) % exp_width[frame] == 0);
    eof = (out_index + 1 == beats);
    if (out_index == 0) begin
      out_checksum = '0;
      out_bad = 1'b0;
    end
    if (!out_bad && (pix_out_sof != sof || pix_out_eol != eol || pix_out_eof != eof || pix_out_ctx != exp_ctx[frame]))
    begin
      fail($sformatf("frame %0d beat %0d: sof/eol/eof/ctx %0b%0b%0b/%0d, expected %0b%0b%0b/%0d (frame %0dx%0d)",
                     frame, out_index, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_ctx, sof, eol, eof,
                     exp_ctx[frame], exp_width[frame], exp_lines[frame]));
      out_bad = 1'b1;
    end
    d = {5'b0, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_data};
    out_checksum = misr(out_checksum, d);
    out_index++;
    if (out_index < beats)
      return;

    if (out_checksum != exp_checksum[frame])
      fail($sformatf("frame %0d (ctx %0d, %0dx%0d): checksum %h, model %h", frame, exp_ctx[frame], exp_width[frame],
                     exp_lines[frame], out_checksum, exp_checksum[frame]));
    frames_checked++;
    out_frames_total++;
    last_eof_edge = edge_index;
    void'(out_queue.pop_front());
    out_index = 0;
    if (exp_flags[frame][0])
      slot_completed(frame, edge_index);
  endtask

  task automatic slot_completed(input int frame, input longint edge_index);
    int width;
    bit held;
    longint cycles;
    width = exp_width[frame];
    held = in_eof_edge[frame] > 0 && last_stall_edge < in_eof_edge[frame] && width % 2 == 0;
    if (edge_index + 4 * width + 1 + (width % 2 ? 16 : 0) > slot_end)
      slot_end = edge_index + 4 * width + 1 + (width % 2 ? 16 : 0);
    if (held) begin
      cycles = edge_index + 4 * width + 1 - in_eof_edge[frame];
      slots_measured++;
      if (cycles > selftest_max)
        selftest_max = cycles;
      $display("INFO selftest_cycles %0d for frame %0d (ctx %0d, %0dx%0d)", cycles, frame, exp_ctx[frame], width,
               exp_lines[frame]);
      if (cycles > SLOT_CYCLES)
        fail($sformatf("frame %0d (ctx %0d, %0dx%0d): compare ended %0d cycles after its last beat was accepted, limit %0d",
                       frame, exp_ctx[frame], width, exp_lines[frame], cycles, SLOT_CYCLES));
    end
    if (exp_flags[frame][1] && alarm_state == A_EXPECTED) begin
      alarm_t0 = edge_index + 4 * width - 2;
      alarm_measure = held && exp_flags[frame][2];
      alarm_deadline = edge_index + 4 * width + (held ? 300 : 3000);
      phase_placed = alarm_measure && alarm_phases > 0 && !sweep_armed;
      if (phase_placed)
        place_sclk(edge_index + 4 * width + 2);
    end
    if (sweep_armed) begin
      sweep_armed = 1'b0;
      if (!held) begin
        fail("a clear pulse needs the output ready held high through the slot");
      end else begin
        sweep_request_edge = edge_index + 4 * width + 2;
        sweep_start = 1'b1;
      end
    end
  endtask

  // The alarm latency grows with the time from the alarm request to the next sclk rise, so we step that time
  // through alarm_phases points of the sclk period on the measured slots. The last point is half a picosecond short
  // of a whole period, where the request just misses a rise. One sclk high phase is stretched to move the rise,
  // well before the request, and the rise is checked when it comes.
  task automatic place_sclk(input longint request_edge);
    sclk_request_time = cycle_time + real'(request_edge - cycle) * (clk_low_ns + clk_high_ns);
    phase_lead_ns = ($floor(5000.0 * real'(phase_next % alarm_phases + 1) / real'(alarm_phases)) - 0.5) / 1000.0;
    sclk_rise_target = sclk_request_time + phase_lead_ns;
    sclk_place = 1'b1;
    sclk_rise_due = 1'b1;
  endtask

  // We place the pulse by the timing rules alone. The alarm request rises at the fourth edge after the last test
  // beat passes tap 4, and sclk edges are counted from the first one after it. A pulse leaves the alarm held when
  // the clear meets the request, raised again when the clear comes first, or cleared when the request comes first.
  initial begin : clear_sweep
    realtime request_time;
    int index;
    bit level_before;
    bit level_after;
    bit level_later;
    forever begin
      wait (sweep_start);
      sweep_start = 1'b0;
      sweep_window = 1'b1;
      request_time = cycle_time + real'(sweep_request_edge - cycle) * (clk_low_ns + clk_high_ns);
      do begin
        @(negedge sclk);
        index = int'($ceil(($realtime + 2.5 - request_time) / 5.0)) - 1;
      end while (index < sweep_position);
      if (index > sweep_position)
        fail($sformatf("clear pulse for sclk edge %0d placed at edge %0d", sweep_position, index));
      level_before = sfy_alarm;
      if (!level_before)
        fail("sfy_alarm low before a clear pulse that needs it high from the previous slot");
      clear_window = 1'b1;
      sfy_alarm_clear = 1'b1;
      @(negedge sclk);
      sfy_alarm_clear = 1'b0;
      level_after = sfy_alarm;
      repeat (2) @(posedge clk);
      clear_window = 1'b0;
      repeat (12) @(negedge sclk);
      level_later = sfy_alarm;
      sweep_window = 1'b0;
      sweep_positions.push_back(sweep_position);
      sweep_outcomes.push_back(level_after ? "h" : level_later ? "r" : "c");
      last_progress = cycle;
    end
  end

  task automatic check_sweep();
    string outcomes;
    int held_count;
    int held_at;
    bit ordered;
    outcomes = "";
    held_count = 0;
    held_at = -1;
    ordered = 1'b1;
    foreach (sweep_outcomes[i]) begin
      outcomes = {outcomes, string'(sweep_outcomes[i])};
      if (sweep_outcomes[i] == "h") begin
        held_count++;
        held_at = i;
      end
    end
    foreach (sweep_outcomes[i]) begin
      if (held_at >= 0 && i < held_at && sweep_outcomes[i] != "r")
        ordered = 1'b0;
      if (held_at >= 0 && i > held_at && sweep_outcomes[i] != "c")
        ordered = 1'b0;
    end
    $display("INFO clear pulses at sclk edges %0d to %0d of the request: %s (h held, r raised again, c cleared)",
             sweep_positions.size() > 0 ? sweep_positions[0] : 0,
             sweep_positions.size() > 0 ? sweep_positions[$] : 0, outcomes);
    if (held_count != 1 || !ordered)
      fail($sformatf("clear pulses against a new alarm request gave %s; the alarm must be raised again, then held at exactly one edge, then cleared",
                     outcomes));
  endtask

  // A band of an early tap is compared as soon as the test rows have passed it, so the alarm can rise before the
  // frame's last beat leaves the pipe. The expectation is therefore armed when the frame's last beat is accepted.
  task automatic expect_alarm();
    if (alarm_state == A_HIGH) begin
      fail("a mismatching slot found sfy_alarm still high from an earlier one");
      return;
    end
    alarm_state = A_EXPECTED;
    alarm_measure = 1'b0;
    alarm_deadline = cycle + 1_000_000;
  endtask

  task automatic choose_ready();
    if (cycle + 1 >= stall_from && cycle + 1 < stall_until) begin
      pix_out_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      pix_out_ready = 1'b0;
    end else if (stall_percent > 0 && percent() < stall_percent) begin
      stall_left = int'(random32() % burst);
      pix_out_ready = 1'b0;
    end else begin
      pix_out_ready = 1'b1;
    end
  endtask

  logic        hold_valid = 1'b0;
  logic [63:0] hold_beat;

  always @(negedge clk) begin
    if (!started) begin
      pix_out_ready = 1'b0;
    end else begin
      output_side();
    end
  end

  task automatic output_side();
    choose_ready();
    if (!pix_out_ready)
      last_stall_edge = cycle + 1;
  endtask

  task automatic output_edge();
    logic [63:0] beat;
    beat = {pix_out_ctx, 1'b0, pix_out_sof, pix_out_eol, pix_out_eof, pix_out_data};
    if (hold_valid && (!pix_out_valid || beat != hold_beat))
      fail("pix_out beat changed before it was taken");
    hold_valid = 1'b0;
    if (!pix_out_valid)
      return;
    if (pix_out_ready) begin
      output_beat(cycle);
    end else begin
      hold_valid = 1'b1;
      hold_beat = beat;
    end
  endtask

  // Input side

  task automatic bubble();
    int n;
    if (bubble_percent == 0 || percent() >= bubble_percent)
      return;
    n = 1 + int'(random32() % burst);
    pix_in_valid = 1'b0;
    repeat (n) begin
      @(negedge clk);
      if (main_abort)
        return;
    end
  endtask

  // Drives one beat until it is taken, and returns at the negedge after the edge that took it.
  task automatic send_beat(input bit cfg, input bit sof, input bit eol, input bit eof, input int ctx,
                           input logic [47:0] data);
    longint edge_index;
    bubble();
    if (main_abort)
      return;
    pix_in_valid = 1'b1;
    pix_in_cfg = cfg;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_eof = eof;
    pix_in_ctx = 4'(ctx);
    pix_in_data = data;
    if (clk)
      @(negedge clk);
    forever begin
      if (main_abort) begin
        pix_in_valid = 1'b0;
        return;
      end
      edge_index = cycle + 1;
      @(negedge clk);
      if (main_abort) begin
        pix_in_valid = 1'b0;
        return;
      end
      if (in_taken_edge == edge_index)
        break;
    end
    in_beats_total++;
    last_progress = cycle;
    if (trace && !cfg && (sof || eof))
      $display("TRACE %t cycle %0d: input %s accepted at edge %0d", $realtime, cycle, sof ? "sof" : "eof", edge_index);
    if (!cfg) begin
      if (sof && !in_frame) begin
        if (measure_pending) begin
          frame_cycles = edge_index - measure_start;
          measure_pending = 1'b0;
        end
      end
      if (sof)
        in_frame = 1'b1;
      if (eof) begin
        in_frame = 1'b0;
        if (stall_armed) begin
          stall_armed = 1'b0;
          stall_from = edge_index + stall_delay;
          stall_until = stall_from + stall_length;
        end
        if (current_frame >= 0 && in_eof_edge[current_frame] == 0) begin
          in_eof_edge[current_frame] = edge_index;
          if (exp_flags[current_frame][1])
            expect_alarm();
        end
      end
    end
    pix_in_valid = 1'b0;
  endtask

  task automatic idle(input longint cycles);
    pix_in_valid = 1'b0;
    for (longint i = 0; i < cycles; i++) begin
      @(negedge clk);
      last_progress = cycle;
      if (main_abort)
        return;
    end
  endtask

  task automatic send_frame(input logic [127:0] r);
    int width;
    int lines;
    int pause;
    int unsigned seed;
    bit measure;
    width = a_of(r);
    lines = b_of(r);
    pause = c_of(r);
    seed = r[63:32];
    measure = flags_of(r) & 1;
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < width; beat++) begin
        send_beat(1'b0, line == 0 && beat == 0, beat == width - 1, beat == width - 1 && line == lines - 1,
                  ctx_of(r), pixel_beat(seed, line, beat));
        if (main_abort)
          return;
        if (line == 0 && beat == 0) begin
          if (flags_of(r)[1] && last_frame_start >= 0)
            $display("INFO frame period %0d cycles", cycle - last_frame_start);
          last_frame_start = cycle;
          if (measure) begin
            measure_start = cycle;
            measure_pending = 1'b1;
          end
          if (pause > 0)
            idle(pause);
        end
      end
    end
  endtask

  task automatic send_run(input logic [127:0] r);
    int count;
    int first;
    int unsigned seed;
    int flags;
    count = a_of(r);
    first = c_of(r);
    seed = r[63:32];
    flags = flags_of(r);
    for (int i = 0; i < count; i++) begin
      send_beat(1'b0, flags[0] && i == 0, flags[1] && i == count - 1, flags[2] && i == count - 1, ctx_of(r),
                pixel_beat(seed, b_of(r), first + i));
      if (main_abort)
        return;
    end
  endtask

  task automatic send_load(input logic [127:0] r, input logic [127:0] value);
    for (int q = 0; q < a_of(r); q++) begin
      send_beat(1'b1, 1'b0, 1'b0, 1'b0, ctx_of(r), {4'd2, 12'(q), value[32 * q +: 32]});
      if (main_abort)
        return;
    end
    send_beat(1'b1, 1'b0, 1'b0, 1'b0, ctx_of(r), r[47:0]);
  endtask

  // Status requests

  task automatic queue_request(input logic [127:0] r);
    int id;
    id = request_count++;
    req_ctx[id] = ctx_of(r);
    req_first[id] = b_of(r);
    req_second[id] = c_of(r);
    req_flags[id] = flags_of(r);
    req_due[id] = cycle + longint'(r[31:0]);
    req_state[id] = 0;
    req_reset_seen[id] = 1'b0;
    req_error_alone[id] = 1'b0;
    req_words_at_reset[id] = 0;
    req_step[id] = step;
    req_pending.push_back(id);
    requests_queued++;
    if (flags_of(r) & 1) begin
      while (req_state[id] < 3 && !main_abort) begin
        @(negedge clk);
        last_progress = cycle;
      end
    end
  endtask

  initial begin : request_driver
    int id;
    forever begin
      wait (requests_queued != requests_taken);
      requests_taken++;
      id = req_pending[0];
      while (cycle < req_due[id])
        @(negedge clk);
      if (req_flags[id][2])
        wait (srst_n);
      else
        while (!srst_n)
          @(negedge sclk);
      if (req_flags[id][3])
        @(negedge sclk);
      void'(req_pending.pop_front());
      req_state[id] = 1;
      req_current = id;
      req_driving = 1'b1;
      request_dropped = 1'b0;
      request_raise_time = $realtime;
      request_raises_total++;
      if (trace)
        $display("TRACE %t cycle %0d: request %0d for ctx %0d raised", $realtime, cycle, id, req_ctx[id]);
      sfy_req_ctx = 4'(req_ctx[id]);
      sfy_req_valid = 1'b1;
      if (req_flags[id][2])
        fork
          begin
            automatic int bound_id = id;
            automatic longint bound_start = cycle;
            while (req_state[bound_id] < 3 && cycle < bound_start + ANSWER_CYCLES)
              @(negedge clk);
            if (req_state[bound_id] < 3)
              request_timed_out(bound_id, bound_start);
          end
        join_none
      // The requester is reset by any srst_n pulse, even one that ends between two sclk edges. A request taken at
      // a rising edge is withdrawn at the next falling edge.
      forever begin
        if (!srst_n || request_dropped) begin
          if (req_state[id] == 1)
            req_state[id] = 4;
          break;
        end
        if (req_state[id] == 2)
          break;
        @(negedge sclk or posedge request_dropped);
      end
      sfy_req_valid = 1'b0;
      req_driving = 1'b0;
    end
  end

  // A request taken at one of the first three sclk edges after rst_n falls gets the error word alone, whatever the
  // model's packet.
  task automatic request_taken(input bit in_main_reset);
    int id;
    id = req_current;
    if (!req_driving || req_state[id] != 1) begin
      fail("status request taken while none was raised");
      return;
    end
    if (req_open.size() > 0)
      fail($sformatf("status request for ctx %0d accepted before the previous packet's last word", req_ctx[id]));
    req_state[id] = 2;
    req_error_alone[id] = in_main_reset;
    error_word_due = !in_main_reset && req_first[id] == ERROR_PACKET;
    if (in_main_reset)
      main_error_word_due = 1'b1;
    if (trace)
      $display("TRACE %t cycle %0d: request %0d for ctx %0d accepted%s", $realtime, cycle, id, req_ctx[id],
               in_main_reset ? " at one of the first three sclk edges of a main reset" : "");
    req_open.push_back(id);
    requests_accepted_total++;
  endtask

  task automatic request_timed_out(input int id, input longint start);
    fail($sformatf("status request for ctx %0d (step %0d), raised at cycle %0d, %s after %0d cycles: sfy_req_ready %b, sfy_rsp_valid %b, %0d words",
                   req_ctx[id], req_step[id], start, req_state[id] == 1 ? "not taken" : "not answered",
                   ANSWER_CYCLES, sfy_req_ready, sfy_rsp_valid, req_state[id] == 2 ? rsp_words.size() : 0));
    if (req_state[id] == 1) begin
      request_dropped = 1'b1;
      sfy_req_valid = 1'b0;
    end else begin
      foreach (req_open[i])
        if (req_open[i] == id) begin
          if (i == 0)
            rsp_words.delete();
          req_open.delete(i);
          break;
        end
      req_state[id] = 4;
    end
  endtask

  function automatic bit prefix_matches(input int pid, input int n);
    if (pid == NO_PACKET || pid == ERROR_PACKET || n > packet_length[pid])
      return 1'b0;
    for (int i = 0; i < n; i++)
      if (rsp_words[i] != packet_word[pid][i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit packet_matches(input int pid);
    return pid != NO_PACKET && pid != ERROR_PACKET && rsp_words.size() == packet_length[pid]
           && prefix_matches(pid, rsp_words.size());
  endfunction

  task automatic check_packet(input int id);
    int n;
    int first;
    int second;
    int length;
    bit consistent;
    string where;
    n = rsp_words.size();
    first = req_first[id];
    second = req_second[id];
    where = $sformatf("status packet for ctx %0d (requested at step %0d)", req_ctx[id], req_step[id]);
    packets_checked++;
    if (req_error_alone[id]) begin
      packets_refused++;
      where = {where, ", taken at one of the first three sclk edges of a main reset"};
    end
    if (first == ERROR_PACKET || req_error_alone[id]) begin
      if (n != 1 || rsp_words[0] != 32'hFFFF_FFFF)
        fail($sformatf("%s: expected the error word alone, got %0d words starting %h", where, n, rsp_words[0]));
      return;
    end
    length = packet_length[first];
    if (rsp_words[n - 1] == 32'hFFFF_FFFF) begin
      if (!req_reset_seen[id]) begin
        fail($sformatf("%s: error word after %0d words with no main reset", where, n - 1));
        return;
      end
      packets_cut++;
      if (trace)
        $display("TRACE %t cycle %0d: %s cut after %0d words", $realtime, cycle, where, n - 1);
      if (n > 1 && !prefix_matches(first, n - 1) && !prefix_matches(second, n - 1))
        fail($sformatf("%s: the %0d words before the error word match no expected packet", where, n - 1));
      if (n - 1 - req_words_at_reset[id] > 2)
        fail($sformatf("%s: %0d words after rst_n before the error word", where, n - 1 - req_words_at_reset[id]));
      return;
    end
    if (packet_matches(first) || packet_matches(second)) begin
      if (trace)
        $display("TRACE %t cycle %0d: %s matches packet %0d", $realtime, cycle, where,
                 packet_matches(first) ? first : second);
      return;
    end
    consistent = n == length && rsp_words[0] == rsp_words[n - 2] && rsp_words[1] == rsp_words[n - 1]
                 && !rsp_words[1][24] && !rsp_words[n - 1][24];
    if (n == length && !consistent && (second != NO_PACKET || req_reset_seen[id])) begin
      if (trace)
        $display("TRACE %t cycle %0d: %s marked", $realtime, cycle, where);
      packets_marked++;
      return;
    end
    if (n != length) begin
      fail($sformatf("%s: %0d words, expected %0d", where, n, length));
      return;
    end
    for (int i = 0; i < n; i++) begin
      if (rsp_words[i] != packet_word[first][i]) begin
        fail($sformatf("%s: word %0d is %h, model %h%s", where, i, rsp_words[i], packet_word[first][i],
                       consistent ? "" : " (packet marked, but no capture was expected)"));
        break;
      end
    end
  endtask

  logic        rsp_hold_valid = 1'b0;
  logic [32:0] rsp_hold;

  always @(negedge sclk) begin
    if (started)
      response_side();
  end

  task automatic response_side();
    sfy_rsp_ready = !(response_stall_percent > 0 && percent() < response_stall_percent);
    if (safety_reset_edges >= 1 && sfy_alarm)
      fail("sfy_alarm high while srst_n is asserted");
  endtask

  task automatic response_edge();
    int id;
    if (rsp_hold_valid && (!sfy_rsp_valid || {sfy_rsp_last, sfy_rsp_data} != rsp_hold))
      fail("sfy_rsp word changed before it was taken");
    rsp_hold_valid = 1'b0;
    if (sfy_rsp_valid) begin
      if (sfy_rsp_ready) begin
        response_words_total++;
        last_progress = cycle;
        if (req_open.size() == 0) begin
          fail($sformatf("response word %h with no status request open", sfy_rsp_data));
        end else begin
          id = req_open[0];
          if (trace)
            $display("TRACE %t cycle %0d: word %h%s", $realtime, cycle, sfy_rsp_data, sfy_rsp_last ? " last" : "");
          rsp_words.push_back(sfy_rsp_data);
          if (sfy_rsp_last || req_error_alone[id] || rsp_words.size() >= MAX_WORDS) begin
            if (!sfy_rsp_last)
              fail(req_error_alone[id] ? "the answer to a request taken in a main reset has no sfy_rsp_last"
                                       : "status packet without sfy_rsp_last");
            check_packet(id);
            rsp_words.delete();
            req_state[id] = 3;
            void'(req_open.pop_front());
          end
        end
      end else begin
        rsp_hold_valid = 1'b1;
        rsp_hold = {sfy_rsp_last, sfy_rsp_data};
      end
    end
  endtask

  // Resets

  function automatic bit trigger_reached(input int kind, input longint count, input longint base,
                                         input longint base_requests, input longint base_frames,
                                         inout longint mark);
    case (kind)
      T_AT_ONCE: return 1'b1;
      T_INPUT_BEATS: return in_beats_total >= base + count;
      T_OUTPUT_BEATS: return out_beats_total >= base + count;
      T_RESPONSE_WORDS: return requests_accepted_total > base_requests && response_words_total >= base + count;
      T_AFTER_EOF: begin
        if (mark < 0 && out_frames_total > base_frames)
          mark = last_eof_edge;
        return mark >= 0 && cycle >= mark + count;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic main_reset_begins(input bit alarm_may);
    main_abort = 1'b1;
    out_queue.delete();
    out_index = 0;
    hold_valid = 1'b0;
    in_frame = 1'b0;
    measure_pending = 1'b0;

    // Only a request already taken can be cut. One raised or queued now waits for ready and gets a whole packet.
    foreach (req_open[i]) begin
      req_reset_seen[req_open[i]] = 1'b1;
      req_words_at_reset[req_open[i]] = req_open[i] == req_open[0] ? rsp_words.size() : 0;
    end

    if (alarm_may && alarm_state == A_EXPECTED) begin
      alarm_state = A_OPTIONAL;
      alarm_deadline = cycle + 3000;
    end
  endtask

  task automatic safety_reset_begins();
    safety_window = 1'b1;
    if (req_driving) begin
      request_dropped = 1'b1;
      sfy_req_valid = 1'b0;
    end
    foreach (req_open[i])
      req_state[req_open[i]] = 4;
    req_open.delete();
    rsp_words.delete();
    rsp_hold_valid = 1'b0;
  endtask

  initial begin : reset_driver
    logic [127:0] r;
    longint base;
    longint base_requests;
    longint base_frames;
    longint mark;
    longint rises;
    bit main;
    forever begin
      while (!reset_armed)
        @(negedge clk or posedge reset_wake);
      reset_wake = 1'b0;
      r = reset_record;
      main = flags_of(r) & 1;
      base_requests = requests_accepted_total;
      base_frames = out_frames_total;
      rises = alarm_rises_total;
      mark = -1;
      case (a_of(r))
        T_INPUT_BEATS: base = in_beats_total;
        T_OUTPUT_BEATS: base = out_beats_total;
        T_RESPONSE_WORDS: base = response_words_total;
        default: base = 0;
      endcase
      if (a_of(r) == T_AFTER_ALARM) begin
        while (alarm_rises_total == rises)
          @(negedge clk);
        repeat (r[63:32]) @(negedge sclk);
      end else if (a_of(r) == T_SCLK_EDGES) begin
        repeat (r[63:32]) @(negedge sclk);
      end else if (a_of(r) == T_REQUEST_RAISED) begin
        wait (request_raises_total > reset_base_raises);
      end else if (a_of(r) == T_RESPONSE_WORDS) begin
        while (!trigger_reached(a_of(r), longint'(r[63:32]), base, base_requests, base_frames, mark))
          @(negedge sclk);
      end else begin
        while (!trigger_reached(a_of(r), longint'(r[63:32]), base, base_requests, base_frames, mark))
          @(negedge clk);
      end
      // This trigger counts its delay from the request's rise, which may have come before the record was seen here
      if (a_of(r) == T_REQUEST_RAISED) begin
        if ($realtime - request_raise_time > c_of(r) / 1000.0)
          fail("a reset placed after a request's rise came too late");
        else
          #(c_of(r) / 1000.0 + 0.00025 - ($realtime - request_raise_time));
      end else begin
        #(c_of(r) / 1000.0 + 0.00025);
      end
      if (trace)
        $display("TRACE %t cycle %0d: %s asserted for %0d ps", $realtime, cycle, main ? "rst_n" : "srst_n", b_of(r));
      if (main) begin
        rst_n = 1'b0;
        main_reset_begins(flags_of(r)[1]);
      end else begin
        srst_n = 1'b0;
        safety_reset_begins();
      end
      #(b_of(r) / 1000.0);
      if (main) begin
        rst_n = 1'b1;
      end else begin
        srst_n = 1'b1;
        if (flags_of(r)[2]) begin
          alarm_state = A_EXPECTED;
          alarm_measure = 1'b0;
          alarm_deadline = cycle + 400;
        end else if (flags_of(r)[1]) begin
          alarm_state = A_OPTIONAL;
          alarm_deadline = cycle + 400;
        end else begin
          alarm_state = A_NONE;
        end
      end
      reset_armed = 1'b0;
      reset_done = 1'b1;
      last_progress = cycle;
      if (!main)
        fork
          begin
            repeat (3) @(posedge sclk);
            safety_window = 1'b0;
          end
        join_none
    end
  end

  // Alarm clear

  task automatic clear_alarm(input logic [127:0] r);
    if (flags_of(r) & 1) begin
      @(negedge sclk);
      sfy_alarm_clear = flags_of(r)[1];
      if (flags_of(r)[1]) begin
        clear_window = 1'b1;
      end else begin
        repeat (4) @(negedge sclk);
        clear_window = 1'b0;
        if (sfy_alarm)
          fail("sfy_alarm high after the clear was released");
      end
      return;
    end
    clear_window = 1'b1;
    @(negedge sclk);
    sfy_alarm_clear = 1'b1;
    repeat (r[31:0]) @(negedge sclk);
    sfy_alarm_clear = 1'b0;
    repeat (3) @(negedge sclk);
    if (sfy_alarm)
      fail("sfy_alarm still high after sfy_alarm_clear");
    if (alarm_state == A_OPTIONAL)
      alarm_state = A_NONE;
    clear_window = 1'b0;
    last_progress = cycle;
  endtask

  // Waits

  task automatic wait_settled(input logic [127:0] r);
    pix_in_valid = 1'b0;
    forever begin
      if (main_abort)
        return;
      if (out_queue.size() == 0 && cycle >= slot_end + longint'(r[31:0]) && alarm_state != A_EXPECTED
          && (!(flags_of(r) & 1) || (req_pending.size() == 0 && !req_driving && req_open.size() == 0)))
        return;
      @(negedge clk);
    end
  endtask

  // Script

  task automatic load_script();
    string path;
    int count;
    int pid;
    int length;
    path = $sformatf("tests/cases/%s.hex", test);
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh(path, script);
    if (kind_of(script[0]) != K_HEADER) begin
      $display("cannot read %s", path);
      fail("no script");
      finish_run();
    end
    bands = b_of(script[0]);
    cycle_limit = longint'(script[0][63:32]);
    count = int'(script[0][31:0]);
    for (int i = 1; i < count; i++) begin
      if (kind_of(script[i]) == K_LOAD) begin
        i++;
      end else if (kind_of(script[i]) == K_PACKET) begin
        pid = b_of(script[i]);
        length = a_of(script[i]);
        packet_length[pid] = length;
        for (int w = 0; w < length; w++)
          packet_word[pid][w] = script[i + 1 + w / 4][32 * (w % 4) +: 32];
        i += (length + 3) / 4;
      end
    end
  endtask

  task automatic expect_frame(input logic [127:0] r);
    int id;
    id = expected_count++;
    exp_ctx[id] = ctx_of(r);
    exp_width[id] = a_of(r);
    exp_lines[id] = b_of(r);
    exp_flags[id] = flags_of(r);
    exp_checksum[id] = r[63:0];
    in_eof_edge[id] = 0;
    current_frame = id;
    out_queue.push_back(id);
  endtask

  task automatic execute(input logic [127:0] r, inout int i);
    case (kind_of(r))
      K_CMD: send_beat(1'b1, flags_of(r)[0], flags_of(r)[1], flags_of(r)[2], ctx_of(r), r[47:0]);
      K_LOAD: begin
        send_load(r, script[i + 1]);
        i++;
      end
      K_FRAME: send_frame(r);
      K_RUN: send_run(r);
      K_EXPECT: expect_frame(r);
      K_IDLE: idle(longint'(r[31:0]));
      K_MODE: begin
        bubble_percent = int'(r[7:0]);
        stall_percent = int'(r[15:8]);
        response_stall_percent = int'(r[23:16]);
        burst = r[31:24] > 0 ? int'(r[31:24]) : 1;
      end
      K_WAIT: wait_settled(r);
      K_REQ: queue_request(r);
      K_PACKET: i += (a_of(r) + 3) / 4;
      K_RESET: begin
        reset_record = r;
        reset_base_raises = request_raises_total;
        reset_done = 1'b0;
        reset_armed = 1'b1;
        reset_wake = a_of(r) == T_REQUEST_RAISED;
      end
      K_CLEAR: clear_alarm(r);
      K_SHIFT: sclk_stretch_ns = real'(r[31:0]) / 1000.0;
      K_STALL: begin
        stall_delay = longint'(c_of(r));
        stall_length = longint'(r[31:0]);
        stall_armed = 1'b1;
      end
      K_SWEEP: begin
        if (flags_of(r) & 1) begin
          check_sweep();
        end else begin
          sweep_position = int'(r[31:0]);
          sweep_armed = 1'b1;
        end
      end
      K_LABEL: step = int'(r[31:0]);
      default: begin
        fail($sformatf("unknown record %h", r));
      end
    endcase
  endtask

  initial begin : script_driver
    int count;
    int i;
    logic [127:0] r;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("alarm_phases=%d", alarm_phases))
      alarm_phases = 0;
    random_state = 32'h9E37_79B9;
    for (int k = 0; k < test.len(); k++)
      random_state = random_state * 33 + test[k];
    if (random_state == 0)
      random_state = 1;
    load_script();
    count = int'(script[0][31:0]);

    // Both resets at start, asserted and released apart from either clock's edges
    #(0.20025);
    rst_n = 1'b0;
    srst_n = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    #(3.1);
    srst_n = 1'b1;
    started = 1'b1;

    i = 1;
    while (i < count && !finished) begin
      r = script[i];
      if (main_abort && kind_of(r) != K_RESUME) begin
        if (kind_of(r) == K_LOAD)
          i++;
        if (kind_of(r) == K_PACKET)
          i += (a_of(r) + 3) / 4;
        i++;
        continue;
      end
      if (kind_of(r) == K_RESUME) begin
        pix_in_valid = 1'b0;
        wait (reset_done);
        reset_done = 1'b0;
        main_abort = 1'b0;
        last_progress = cycle;
        i++;
        continue;
      end
      if (kind_of(r) == K_END)
        break;
      execute(r, i);
      last_progress = cycle;
      i++;
    end

    wait_settled({8'(K_WAIT), 8'd1, 48'd0, 64'd100});
    if (alarm_state == A_HIGH)
      fail("sfy_alarm left high at the end of the run");
    if (phase_next < alarm_phases)
      fail($sformatf("alarm measured at %0d of %0d sclk phases", phase_next, alarm_phases));
    if (measure_start >= 0 && frame_cycles < 0)
      fail("frame_cycles not measured: no frame's first beat followed the measured frame");
    finish_run();
  end

endmodule
