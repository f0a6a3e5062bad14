// Unit testbench of ife_safety_port: a main reset that its flops see at different sclk edges
`timescale 1ns/1fs

module ife_safety_port_tb;

  localparam int WORDS = 3;
  localparam int FLOPS = 7;
  localparam int SETS = 1 + 2 * FLOPS;
  localparam int HOLD_EDGES = 6;
  localparam int READY_EDGES = 50;
  localparam int ANSWER_EDGES = 200;
  localparam int SITUATIONS = 6;
  localparam int SHOWN_FAILURES = 30;
  localparam real LEAD_NS = 0.1;
  localparam logic [31:0] ERROR_WORD = 32'hffff_ffff;

  // Situations of the port just before edge k
  localparam int S_TAKEN = 0;
  localparam int S_WAITING = 1;
  localparam int S_PRESENTED = 2;
  localparam int S_TRANSFERRED = 3;
  localparam int S_ACKNOWLEDGED = 4;
  localparam int S_IDLE = 5;

  // Kinds of failure
  localparam int F_READY = 0;
  localparam int F_WORD = 1;
  localparam int F_ERROR_WORD = 2;
  localparam int F_PACKET = 3;
  localparam int KINDS = 4;

  // Stages of a trial
  localparam int T_SETUP = 0;
  localparam int T_PACKET = 1;
  localparam int T_RESET = 2;
  localparam int T_RELEASED = 3;

  logic       clk = 1'b0;
  logic       sclk = 1'b0;
  logic       srst = 1'b1;
  logic       main_side_reset = 1'b1;
  logic [1:0] main_reset = 2'b00;
  logic [1:0] req_valid = 2'b00;
  logic [1:0] rsp_ready = 2'b00;
  logic       new_trial = 1'b0;
  int         stage = T_SETUP;

  // Results
  int    errors = 0;
  int    trials = 0;
  int    failed_trials = 0;
  int    shown = 0;
  int    runs [SITUATIONS][SETS];
  int    fails [SITUATIONS][SETS];
  int    kind_count [KINDS];
  string kind_name [KINDS] = '{"sfy_req_ready not back after the release", "a word that the main side never offered",
                               "a wrong error word", "a packet or request out of order"};
  string situation_name [SITUATIONS] = '{"request taken at edge k", "waiting for a word", "word presented",
                                          "word transferred at edge k", "word acknowledged", "idle"};
  string flop_name [FLOPS] = '{"state", "request_ready", "response_valid", "status_request", "sfy_rsp_data",
                                "sfy_rsp_last", "response_acknowledge"};

  // Clocks, clk at 943 ps and sclk at 5 ns, never on a common edge
  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    #1.3005;
    forever begin
      #2.5 sclk = 1'b1;
      #2.5 sclk = 1'b0;
    end
  end

  // Lane 0 (A) sees the main reset before edge k and lane 1 (B) after it; the stimulus is otherwise the same
  for (genvar i = 0; i < 2; i++) begin : lane
    logic        sfy_alarm;
    logic        sfy_req_ready;
    logic        sfy_rsp_valid;
    logic [31:0] sfy_rsp_data;
    logic        sfy_rsp_last;
    logic        alarm_acknowledge;
    logic        status_request;
    logic [3:0]  status_ctx;
    logic        response_request;
    logic [31:0] response_data;
    logic        response_last;
    logic        response_acknowledge;

    ife_safety_port port (
      .sclk                (sclk),
      .srst                (srst),
      .main_reset          (main_reset[i]),
      .sfy_alarm           (sfy_alarm),
      .sfy_alarm_clear     (1'b0),
      .sfy_req_valid       (req_valid[i]),
      .sfy_req_ready       (sfy_req_ready),
      .sfy_req_ctx         (4'd3),
      .sfy_rsp_valid       (sfy_rsp_valid),
      .sfy_rsp_ready       (rsp_ready[i]),
      .sfy_rsp_data        (sfy_rsp_data),
      .sfy_rsp_last        (sfy_rsp_last),
      .alarm_request       (1'b0),
      .alarm_acknowledge   (alarm_acknowledge),
      .status_request      (status_request),
      .status_ctx          (status_ctx),
      .response_request    (response_request),
      .response_data       (response_data),
      .response_last       (response_last),
      .response_acknowledge(response_acknowledge)
    );

    // Main side
    // It answers a request with WORDS words under a four-phase handshake each. Like the compare, it is reset at
    // clk edges while the main reset is asserted, and takes no request after it until it has seen the request low.
    logic        request_seen_1;
    logic        request_seen_2;
    logic        acknowledge_seen_1;
    logic        acknowledge_seen_2;
    logic        armed;
    int          phase;
    int          word;
    int          countdown;
    int          serial = 0;
    logic [32:0] offered [$];

    // Main side, whose response word outlives its reset as the compare's does
    always @(posedge clk) begin
      if (main_side_reset) begin
        request_seen_1     <= 1'b0;
        request_seen_2     <= 1'b0;
        acknowledge_seen_1 <= 1'b0;
        acknowledge_seen_2 <= 1'b0;
        armed              <= 1'b0;
        phase              <= 0;
        response_request   <= 1'b0;
      end else begin
        request_seen_1     <= status_request;
        request_seen_2     <= request_seen_1;
        acknowledge_seen_1 <= response_acknowledge;
        acknowledge_seen_2 <= acknowledge_seen_1;
        if (!request_seen_2)
          armed <= 1'b1;
        case (phase)
          0: begin
            if (armed && request_seen_2) begin
              word      <= 0;
              countdown <= 6;
              phase     <= 1;
            end
          end
          1: begin
            if (countdown > 0) begin
              countdown <= countdown - 1;
            end else begin
              response_data    <= 32'h5a00_0000 | (32'(serial) << 8) | 32'(word);
              response_last    <= word == WORDS - 1;
              response_request <= 1'b1;
              offered.push_back({word == WORDS - 1, 32'h5a00_0000 | (32'(serial) << 8) | 32'(word)});
              phase            <= 2;
            end
          end
          2: begin
            if (acknowledge_seen_2) begin
              response_request <= 1'b0;
              phase            <= 3;
            end
          end
          3: begin
            if (!acknowledge_seen_2) begin
              if (response_last) begin
                serial <= serial + 1;
                phase  <= 4;
              end else begin
                word      <= word + 1;
                countdown <= 3;
                phase     <= 1;
              end
            end
          end
          default: begin
            if (!request_seen_2)
              phase <= 0;
          end
        endcase
      end
    end

    // Safety side
    // A word is taken at the third edge at which it is presented, so each word also waits for ready.
    bit    open;
    int    packet;
    int    received;
    int    packet_words;
    int    words_after_reset;
    int    presented;
    int    released_edges;
    int    ready_edge;
    bit    took;
    bit    done;
    bit    failed;
    int    failure_kind;
    string failure;

    always @(posedge new_trial) begin
      offered.delete();
      serial = 0;
      open = 1'b0;
      packet = 0;
      received = 0;
      packet_words = 0;
      words_after_reset = 0;
      presented = 0;
      released_edges = 0;
      ready_edge = -1;
      took = 1'b0;
      done = 1'b0;
      failed = 1'b0;
      failure = "";
    end

    task automatic lane_fail(input int kind, input string message);
      if (!failed) begin
        failure = $sformatf("lane %s: %s", i == 0 ? "A" : "B", message);
        failure_kind = kind;
      end
      failed = 1'b1;
      done = 1'b1;
    endtask

    task automatic word_taken();
      int found;
      if (!open) begin
        lane_fail(F_PACKET, $sformatf("word %h with no request open", sfy_rsp_data));
        return;
      end
      if (sfy_rsp_data == ERROR_WORD) begin
        if (!sfy_rsp_last)
          lane_fail(F_ERROR_WORD, "error word without sfy_rsp_last");
        else if (packet != 1 || stage < T_RESET)
          lane_fail(F_ERROR_WORD, $sformatf("error word in packet %0d, which no main reset cut", packet));
        open = 1'b0;
        return;
      end
      found = -1;
      for (int j = received; j < offered.size(); j++)
        if (offered[j] == {sfy_rsp_last, sfy_rsp_data}) begin
          found = j;
          break;
        end
      if (found < 0) begin
        lane_fail(F_WORD, $sformatf("word %h%s is no word that the main side offered since the last one sent", sfy_rsp_data,
                            sfy_rsp_last ? " (last)" : ""));
        return;
      end
      received = found + 1;
      packet_words++;
      if (packet == 1 && stage >= T_RESET) begin
        words_after_reset++;
        if (words_after_reset > 2)
          lane_fail(F_PACKET, "more than two words after the main reset before the packet ended");
      end
      if (sfy_rsp_last) begin
        open = 1'b0;
        if (packet == 2) begin
          if (packet_words != WORDS)
            lane_fail(F_PACKET, $sformatf("the request after the reset got %0d words, expected %0d", packet_words, WORDS));
          done = 1'b1;
        end
      end
    endtask

    // Judged on the levels just before the edge
    always @(posedge sclk) begin
      if (stage != T_SETUP && !done) begin
        if (req_valid[i] && sfy_req_ready) begin
          if (open)
            lane_fail(F_PACKET, "request taken while a packet is open");
          open = 1'b1;
          packet++;
          packet_words = 0;
          took = 1'b1;
        end
        if (sfy_rsp_valid && rsp_ready[i])
          word_taken();
        presented = sfy_rsp_valid && !rsp_ready[i] ? presented + 1 : 0;
        if (stage == T_RELEASED) begin
          released_edges++;
          if (ready_edge < 0 && sfy_req_ready) begin
            ready_edge = released_edges;
            if (open)
              lane_fail(F_PACKET, "sfy_req_ready high before the packet open at the reset has ended");
          end
          if (ready_edge < 0 && released_edges > READY_EDGES)
            lane_fail(F_READY, $sformatf("sfy_req_ready not high within %0d sclk edges of the release (sfy_rsp_valid %b, status_request %b)",
                                READY_EDGES, sfy_rsp_valid, status_request));
          else if (released_edges > ANSWER_EDGES)
            lane_fail(F_PACKET, $sformatf("the request after the reset not answered within %0d sclk edges", ANSWER_EDGES));
        end
      end
    end

    always @(negedge sclk) begin
      if (stage != T_SETUP) begin
        rsp_ready[i] = sfy_rsp_valid && presented >= 2;
        if (took) begin
          took = 1'b0;
          req_valid[i] = 1'b0;
        end
        if (stage == T_RELEASED && ready_edge >= 0 && packet == 1 && !req_valid[i])
          req_valid[i] = 1'b1;
      end
    end
  end

  // Deposits
  // Copying a flop of A into B right after edge k gives B that flop as if it alone had seen the reset at edge k.

  task automatic copy_flop(input int flop);
    case (flop)
      0: lane[1].port.state = lane[0].port.state;
      1: lane[1].port.request_ready = lane[0].port.request_ready;
      2: lane[1].port.response_valid = lane[0].port.response_valid;
      3: lane[1].port.status_request = lane[0].port.status_request;
      4: lane[1].port.sfy_rsp_data = lane[0].port.sfy_rsp_data;
      5: lane[1].port.sfy_rsp_last = lane[0].port.sfy_rsp_last;
      default: lane[1].port.response_acknowledge = lane[0].port.response_acknowledge;
    endcase
  endtask

  // Set 0 copies nothing, sets 1 to FLOPS copy one flop, and the rest every flop but one
  function automatic bit copies(input int set, input int flop);
    if (set == 0)
      return 1'b0;
    if (set <= FLOPS)
      return flop == set - 1;
    return flop != set - FLOPS - 1;
  endfunction

  function automatic string set_name(input int set);
    if (set == 0)
      return "nothing";
    if (set <= FLOPS)
      return flop_name[set - 1];
    return {"all but ", flop_name[set - FLOPS - 1]};
  endfunction

  function automatic int situation();
    if (req_valid[0] && lane[0].sfy_req_ready)
      return S_TAKEN;
    if (lane[0].sfy_rsp_valid && rsp_ready[0])
      return S_TRANSFERRED;
    if (lane[0].sfy_rsp_valid)
      return S_PRESENTED;
    if (lane[0].response_acknowledge)
      return S_ACKNOWLEDGED;
    if (lane[0].status_request)
      return S_WAITING;
    return S_IDLE;
  endfunction

  // Trials

  task automatic start_trial();
    stage = T_SETUP;
    srst = 1'b1;
    main_side_reset = 1'b1;
    main_reset = 2'b00;
    req_valid = 2'b00;
    rsp_ready = 2'b00;
    new_trial = 1'b1;
    #0.001;
    new_trial = 1'b0;
    repeat (3) @(posedge sclk);
    @(negedge sclk);
    srst = 1'b0;
    main_side_reset = 1'b0;
    for (int n = 0; !(lane[0].sfy_req_ready && lane[1].sfy_req_ready); n++) begin
      if (n > 20) begin
        $display("ERROR: the port did not become ready after its safety reset");
        errors++;
        finish();
      end
      @(negedge sclk);
    end
    stage = T_PACKET;
    req_valid = 2'b11;
  endtask

  // Edges from the request's raise until the packet has ended and the port is ready again, without a reset
  task automatic packet_edges(output int edges);
    start_trial();
    edges = 0;
    do begin
      @(posedge sclk);
      #0.01;
      edges++;
    end while ((lane[0].packet != 1 || lane[0].open || !lane[0].sfy_req_ready) && edges < ANSWER_EDGES);
    if (lane[0].failed || edges >= ANSWER_EDGES) begin
      $display("ERROR: a packet without a reset did not complete: %s", lane[0].failure);
      errors++;
      finish();
    end
  endtask

  task automatic trial(input int k, input int set);
    int where;
    bit bad;
    start_trial();
    if (k > 1) begin
      repeat (k - 1) @(posedge sclk);
      @(negedge sclk);
    end
    #(2.5 - LEAD_NS);
    where = situation();
    main_reset[0] = 1'b1;
    main_side_reset = 1'b1;
    @(posedge sclk);
    #(LEAD_NS / 2);
    for (int flop = 0; flop < FLOPS; flop++)
      if (copies(set, flop))
        copy_flop(flop);
    #(LEAD_NS / 2);
    main_reset[1] = 1'b1;
    stage = T_RESET;

    // rst_n rises between two edges, and each reset synchronizer releases at the second edge of its clock
    repeat (HOLD_EDGES) @(posedge sclk);
    @(negedge sclk);
    fork
      begin
        repeat (2) @(posedge clk);
        #0.05 main_side_reset = 1'b0;
      end
    join_none
    repeat (2) @(posedge sclk);
    #0.05;
    main_reset = 2'b00;
    stage = T_RELEASED;
    wait (lane[0].done && lane[1].done);

    trials++;
    runs[where][set]++;
    bad = lane[0].failed || lane[1].failed;
    if (bad) begin
      failed_trials++;
      fails[where][set]++;
      kind_count[lane[0].failed ? lane[0].failure_kind : lane[1].failure_kind]++;
      if (shown < SHOWN_FAILURES) begin
        shown++;
        $display("FAIL k %0d (%s), B given %s: %s", k, situation_name[where], set_name(set),
                 lane[0].failed ? lane[0].failure : lane[1].failure);
      end
    end
  endtask

  task automatic finish();
    $display("BENCH FAIL (%0d errors)", errors);
    $fatal(1, "safety port testbench failed");
  endtask

  initial begin
    int last_edge;
    string line;
    packet_edges(last_edge);
    $display("INFO a packet of %0d words ends and the port is ready again %0d sclk edges after the request",
             WORDS, last_edge);
    for (int k = 1; k <= last_edge + 2; k++)
      for (int set = 0; set < SETS; set++)
        trial(k, set);

    $display("INFO failed trials by situation at edge k and by what B was given (failed/run):");
    for (int s = 0; s < SITUATIONS; s++) begin
      line = "";
      for (int set = 0; set < SETS; set++)
        line = {line, $sformatf(" %0d/%0d", fails[s][set], runs[s][set])};
      $display("INFO   %-28s%s", situation_name[s], line);
    end
    $display("INFO columns: %s, then each flop alone, then all but each flop, in the order %s %s %s %s %s %s %s",
             set_name(0), flop_name[0], flop_name[1], flop_name[2], flop_name[3], flop_name[4], flop_name[5],
             flop_name[6]);

    for (int s = 0; s < S_IDLE; s++)
      if (runs[s][0] == 0) begin
        $display("ERROR: no trial had the port %s at edge k", situation_name[s]);
        errors++;
      end
    errors += failed_trials;
    $display("INFO %0d trials, %0d failed", trials, failed_trials);
    for (int kind = 0; kind < KINDS; kind++)
      $display("INFO   %0d with %s", kind_count[kind], kind_name[kind]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      finish();
    $finish;
  end

endmodule
