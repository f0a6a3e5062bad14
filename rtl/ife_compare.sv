// Golden compare, capture and the main side of the safety handshakes
//
// When a frame's last beat is accepted we read its context's golden set into registers.
// Each band that a MISR bank reports as final is compared with its golden value three
// edges after its last test beat left the tap, and a mismatch with valid goldens raises
// the alarm request one edge later. Once tap 4 has reported every band, the slot's status
// word and signatures are written to the captured memory, from which status packets are
// read word by word across to the safety clock.
module ife_compare
  import ife_pkg::*;
#(
  parameter int BANDS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  safety_reset,
  input  logic                  scan_enable,

  input  logic                  frame_end_valid,
  input  logic [3:0]            frame_end_ctx,
  output logic                  slot_busy,
  output logic                  prefetch_busy,

  input  logic                  golden_write,
  input  logic [7:0]            golden_address,
  input  logic [127:0]          golden_write_data,
  input  logic [CONTEXTS-1:0]   golden_valid,
  input  logic [CONTEXTS-1:0]   protocol_error,

  input  logic [TAPS-1:0]       final_valid,
  input  logic [TAPS-1:0][2:0]  final_band,
  input  logic [TAPS-1:0][63:0] signature,
  output logic [2:0]            read_band,

  output logic                  alarm_request,
  input  logic                  alarm_acknowledge,

  input  logic                  status_request,
  input  logic [3:0]            status_ctx,
  output logic                  response_request,
  output logic [31:0]           response_data,
  output logic                  response_last,
  input  logic                  response_acknowledge
);

  localparam int PAIRS = (BANDS + 1) / 2;
  localparam logic [2:0] LAST_TAP = 3'(TAPS - 1);
  localparam logic [1:0] LAST_PAIR = 2'(PAIRS - 1);
  localparam logic [2:0] LAST_BAND = 3'(BANDS - 1);

  // The alarm handshake outlives either reset alone, so that a mismatch found just before a
  // main reset still reaches the safety side. Both resets together, as at power-up, clear it.
  logic alarm_reset;

  assign alarm_reset = rst & safety_reset;

  // Safety reset, asserted without regard to clk, seen at one edge by the whole reply sequence
  logic safety_reset_seen;

  ife_sync safety_reset_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (safety_reset),
    .sync_out (safety_reset_seen)
  );

  // Handshakes from the safety clock
  logic alarm_acknowledge_seen;
  logic status_request_seen;
  logic response_acknowledge_seen;

  ife_sync alarm_acknowledge_sync (
    .clk      (clk),
    .rst      (alarm_reset),
    .async_in (alarm_acknowledge),
    .sync_out (alarm_acknowledge_seen)
  );

  ife_sync status_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (status_request),
    .sync_out (status_request_seen)
  );

  ife_sync response_acknowledge_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (response_acknowledge),
    .sync_out (response_acknowledge_seen)
  );

  // Slot of the last frame
  logic        slot_start;
  logic        slot_active;
  logic [3:0]  slot_ctx;
  logic [7:0]  slot_base;
  logic        slot_golden_valid;
  logic        slot_done;

  assign slot_start = frame_end_valid && frame_end_ctx < 4'(CONTEXTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_active       <= 1'b0;
      slot_ctx          <= '0;
      slot_base         <= '0;
      slot_golden_valid <= 1'b0;
    end else if (slot_start) begin
      slot_active       <= 1'b1;
      slot_ctx          <= frame_end_ctx;
      slot_base         <= {frame_end_ctx, 4'b0} + {2'b0, frame_end_ctx, 2'b0};
      slot_golden_valid <= golden_valid[frame_end_ctx];
    end else if (slot_done) begin
      slot_active       <= 1'b0;
    end
  end

  assign slot_busy = slot_active;

  // Golden macro port, writes before prefetch reads
  logic         golden_enable_q;
  logic         golden_write_q;
  logic [7:0]   golden_address_q;
  logic [127:0] golden_write_data_q;
  logic [127:0] golden_read_data;

  logic         prefetch_active;
  logic [2:0]   prefetch_tap;
  logic [1:0]   prefetch_pair;
  logic         prefetch_issue;
  logic         prefetch_last;
  logic         golden_read_issued;
  logic [2:0]   golden_read_tap;
  logic [1:0]   golden_read_pair;
  logic         golden_load;
  logic [2:0]   golden_load_tap;
  logic [1:0]   golden_load_pair;

  assign prefetch_issue = prefetch_active & ~golden_write;
  assign prefetch_last  = prefetch_tap == LAST_TAP && prefetch_pair == LAST_PAIR;

  always_ff @(posedge clk) begin
    if (rst) begin
      golden_enable_q     <= 1'b0;
      golden_write_q      <= 1'b0;
      golden_address_q    <= '0;
      golden_write_data_q <= '0;
    end else begin
      golden_enable_q     <= golden_write | prefetch_issue;
      golden_write_q      <= golden_write;
      golden_address_q    <= golden_write ? golden_address : slot_base + {3'b0, prefetch_tap, prefetch_pair};
      golden_write_data_q <= golden_write_data;
    end
  end

  ife_sram_256x128 golden_memory (
    .clk        (clk),
    .enable     (golden_enable_q),
    .write      (golden_write_q),
    .address    (golden_address_q),
    .write_data (golden_write_data_q),
    .read_data  (golden_read_data)
  );

  // The prefetch starts one edge after the slot, when slot_base is ready
  logic prefetch_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_request   <= 1'b0;
      prefetch_active    <= 1'b0;
      prefetch_tap       <= '0;
      prefetch_pair      <= '0;
      golden_read_issued <= 1'b0;
      golden_read_tap    <= '0;
      golden_read_pair   <= '0;
      golden_load        <= 1'b0;
      golden_load_tap    <= '0;
      golden_load_pair   <= '0;
      prefetch_busy      <= 1'b0;
    end else begin
      prefetch_request <= slot_start;
      if (prefetch_request) begin
        prefetch_active <= 1'b1;
        prefetch_tap    <= '0;
        prefetch_pair   <= '0;
      end else if (prefetch_issue) begin
        if (prefetch_last) begin
          prefetch_active <= 1'b0;
        end
        if (prefetch_pair == LAST_PAIR) begin
          prefetch_pair <= '0;
          prefetch_tap  <= prefetch_tap + 3'd1;
        end else begin
          prefetch_pair <= prefetch_pair + 2'd1;
        end
      end

      golden_read_issued <= prefetch_issue;
      golden_read_tap    <= prefetch_tap;
      golden_read_pair   <= prefetch_pair;
      golden_load        <= golden_read_issued;
      golden_load_tap    <= golden_read_tap;
      golden_load_pair   <= golden_read_pair;

      prefetch_busy <= slot_start | prefetch_request | (prefetch_active & ~(prefetch_issue & prefetch_last))
                       | prefetch_issue | golden_read_issued;
    end
  end

  // Golden registers, one clock gate per memory word
  logic [TAPS-1:0][BANDS-1:0][63:0] golden;
  logic [TAPS*PAIRS-1:0]            golden_loaded;

  for (genvar t = 0; t < TAPS; t++) begin : golden_tap
    for (genvar p = 0; p < PAIRS; p++) begin : golden_pair
      logic enable;
      logic gated_clock;

      assign enable = rst | (golden_load && golden_load_tap == 3'(t) && golden_load_pair == 2'(p));

      ife_clock_gate gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_enable),
        .gated_clk   (gated_clock)
      );

      for (genvar h = 0; h < 2 && 2 * p + h < BANDS; h++) begin : golden_half
        logic [63:0] value;

        always_ff @(posedge gated_clock) begin
          if (rst) begin
            value <= '0;
          end else begin
            value <= golden_read_data[64 * h +: 64];
          end
        end

        assign golden[t][2 * p + h] = value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      golden_loaded <= '0;
    end else if (slot_start) begin
      golden_loaded <= '0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        for (int p = 0; p < PAIRS; p++) begin
          if (golden_load && golden_load_tap == 3'(t) && golden_load_pair == 2'(p)) begin
            golden_loaded[t * PAIRS + p] <= 1'b1;
          end
        end
      end
    end
  end

  // Capture reads seen at the compare, used for bands that were final before their golden word
  logic       capture_seen_valid;
  logic [2:0] capture_seen_tap;
  logic [2:0] capture_seen_band;

  // Compare, five taps side by side
  logic [TAPS*8-1:0]    late;
  logic [TAPS-1:0]      compare_valid;
  logic [TAPS-1:0]      compare_event;
  logic [TAPS-1:0][2:0] compare_band;
  logic [TAPS-1:0]      compare_late;
  logic [TAPS-1:0]      compare_differ;

  for (genvar t = 0; t < TAPS; t++) begin : compare_tap
    logic        check;
    logic [2:0]  band;
    logic [63:0] expected;
    logic        loaded;

    assign check = capture_seen_valid && capture_seen_tap == 3'(t) && late[{3'(t), capture_seen_band}];
    assign band  = final_valid[t] ? final_band[t] : capture_seen_band;

    always_comb begin
      expected = '0;
      loaded   = 1'b0;
      for (int b = 0; b < BANDS; b++) begin
        if (band == 3'(b)) begin
          expected = golden[t][b];
          loaded   = golden_loaded[t * PAIRS + b / 2];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        compare_valid[t]  <= 1'b0;
        compare_event[t]  <= 1'b0;
        compare_band[t]   <= '0;
        compare_late[t]   <= 1'b0;
        compare_differ[t] <= 1'b0;
      end else begin
        compare_valid[t]  <= final_valid[t] | check;
        compare_event[t]  <= final_valid[t];
        compare_band[t]   <= band;
        compare_late[t]   <= final_valid[t] & ~loaded;
        compare_differ[t] <= signature[t] != expected;
      end
    end
  end

  // Results of the slot
  logic [TAPS-1:0]      mismatch;
  logic [TAPS*8-1:0]    mismatch_map;
  logic [TAPS*8-1:0]    seen;
  logic                 all_seen;
  logic                 alarm_event;

  assign mismatch    = compare_valid & ~compare_late & compare_differ;
  assign alarm_event = slot_golden_valid & (|mismatch);

  always_comb begin
    all_seen = 1'b1;
    for (int t = 0; t < TAPS; t++) begin
      for (int b = 0; b < BANDS; b++) begin
        all_seen &= seen[8 * t + b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_map <= '0;
      seen         <= '0;
      late         <= '0;
    end else if (slot_start) begin
      mismatch_map <= '0;
      seen         <= '0;
      late         <= '0;
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        if (mismatch[t]) begin
          mismatch_map[{3'(t), compare_band[t]}] <= 1'b1;
        end
        if (compare_event[t]) begin
          seen[{3'(t), compare_band[t]}] <= 1'b1;
        end
        if (compare_event[t] && compare_late[t]) begin
          late[{3'(t), compare_band[t]}] <= 1'b1;
        end
      end
    end
  end

  // Slot counts and captured flags
  logic [CONTEXTS-1:0][15:0] slot_count;
  logic [CONTEXTS-1:0]       captured;
  logic [15:0]               capture_count;

  // Capture sequence
  typedef enum logic [2:0] {
    CAPTURE_IDLE,
    CAPTURE_STATUS_BUSY,
    CAPTURE_READ,
    CAPTURE_DRAIN,
    CAPTURE_STATUS_FINAL
  } capture_state_t;

  capture_state_t capture_state;
  logic [2:0]     capture_tap;
  logic [1:0]     capture_pair;
  logic           capture_half;
  logic [1:0]     capture_drain;
  logic           capture_start;
  logic           capture_read_last;

  logic           capture_issued_valid;
  logic [2:0]     capture_issued_tap;
  logic [1:0]     capture_issued_pair;
  logic           capture_issued_half;
  logic [1:0]     capture_seen_pair;
  logic           capture_seen_half;

  assign capture_start     = capture_state == CAPTURE_IDLE && slot_active && all_seen && !prefetch_busy;
  assign capture_read_last = capture_tap == LAST_TAP && capture_pair == LAST_PAIR && capture_half;
  assign slot_done         = capture_state == CAPTURE_STATUS_FINAL;
  assign capture_seen_band = {capture_seen_pair, capture_seen_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_state        <= CAPTURE_IDLE;
      capture_tap          <= '0;
      capture_pair         <= '0;
      capture_half         <= 1'b0;
      capture_drain        <= '0;
      read_band            <= '0;
      capture_issued_valid <= 1'b0;
      capture_issued_tap   <= '0;
      capture_issued_pair  <= '0;
      capture_issued_half  <= 1'b0;
      capture_seen_valid   <= 1'b0;
      capture_seen_tap     <= '0;
      capture_seen_pair    <= '0;
      capture_seen_half    <= 1'b0;
      slot_count           <= '0;
      captured             <= '0;
      capture_count        <= '0;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (capture_start) begin
            slot_count[slot_ctx] <= slot_count[slot_ctx] + 16'd1;
            capture_count        <= slot_count[slot_ctx] + 16'd1;
            captured[slot_ctx]   <= 1'b1;
            capture_state        <= CAPTURE_STATUS_BUSY;
          end
        end
        CAPTURE_STATUS_BUSY: begin
          capture_tap   <= '0;
          capture_pair  <= '0;
          capture_half  <= 1'b0;
          capture_state <= CAPTURE_READ;
        end
        CAPTURE_READ: begin
          capture_half <= ~capture_half;
          if (capture_half) begin
            if (capture_pair == LAST_PAIR) begin
              capture_pair <= '0;
              capture_tap  <= capture_tap + 3'd1;
            end else begin
              capture_pair <= capture_pair + 2'd1;
            end
          end
          if (capture_read_last) begin
            capture_drain <= 2'd2;
            capture_state <= CAPTURE_DRAIN;
          end
        end
        // The last read still has the bank register and the compare ahead of it
        CAPTURE_DRAIN: begin
          capture_drain <= capture_drain - 2'd1;
          if (capture_drain == 2'd0) begin
            capture_state <= CAPTURE_STATUS_FINAL;
          end
        end
        default: begin
          capture_state <= CAPTURE_IDLE;
        end
      endcase

      read_band            <= capture_state == CAPTURE_READ ? {capture_pair, capture_half} : 3'd0;
      capture_issued_valid <= capture_state == CAPTURE_READ;
      capture_issued_tap   <= capture_tap;
      capture_issued_pair  <= capture_pair;
      capture_issued_half  <= capture_half;
      capture_seen_valid   <= capture_issued_valid;
      capture_seen_tap     <= capture_issued_tap;
      capture_seen_pair    <= capture_issued_pair;
      capture_seen_half    <= capture_issued_half;
    end
  end

  // Status word of the slot
  logic [63:0] status_word;
  logic        capture_status_write;
  logic        capture_signature_write;
  logic        capture_write;
  logic [63:0] capture_signature;

  assign status_word = {5'b0, slot_golden_valid, 1'b0, capture_state == CAPTURE_STATUS_BUSY,
                        capture_count, mismatch_map};

  assign capture_status_write    = capture_state == CAPTURE_STATUS_BUSY || capture_state == CAPTURE_STATUS_FINAL;
  assign capture_signature_write = capture_seen_valid & capture_seen_half;
  assign capture_write           = capture_status_write | capture_signature_write;

  always_comb begin
    capture_signature = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (capture_seen_tap == 3'(t)) begin
        capture_signature = signature[t];
      end
    end
  end

  // Status packets, main side
  typedef enum logic [2:0] {
    REPLY_SETTLE,
    REPLY_IDLE,
    REPLY_READ,
    REPLY_MACRO,
    REPLY_CAPTURE,
    REPLY_PRESENT,
    REPLY_HIGH,
    REPLY_DONE
  } reply_state_t;

  typedef enum logic [1:0] {
    PART_STATUS_FIRST,
    PART_SIGNATURES,
    PART_STATUS_LAST
  } reply_part_t;

  reply_state_t reply_state;
  reply_part_t  reply_part;
  logic [1:0]   reply_settle;
  logic [3:0]   reply_ctx;
  logic [7:0]   reply_base;
  logic [2:0]   reply_tap;
  logic [2:0]   reply_band;
  logic         reply_half;
  logic [1:0]   reply_lane;
  logic         reply_zero;
  logic         reply_captured;
  logic         reply_error;
  logic         reply_status;
  logic         reply_last;
  logic         reply_read;
  logic         reply_grant;
  logic [7:0]   reply_address;
  logic [127:0] reply_read_data;
  logic [31:0]  reply_word;

  always_comb begin
    reply_captured = 1'b0;
    reply_error    = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reply_ctx == 4'(c)) begin
        reply_captured = captured[c];
        reply_error    = protocol_error[c];
      end
    end
  end

  assign reply_status  = reply_part != PART_SIGNATURES;
  assign reply_last    = reply_part == PART_STATUS_LAST && reply_half;
  assign reply_address = reply_status ? {4'hf, reply_ctx} : reply_base + {3'b0, reply_tap, reply_band[2:1]};
  assign reply_read    = reply_state == REPLY_READ && reply_captured;
  assign reply_grant   = reply_read & ~capture_write;

  always_comb begin
    case (reply_lane)
      2'd0:    reply_word = reply_read_data[31:0];
      2'd1:    reply_word = reply_read_data[63:32];
      2'd2:    reply_word = reply_read_data[95:64];
      default: reply_word = reply_read_data[127:96];
    endcase
    if (reply_zero) begin
      reply_word = '0;
    end

    // Bit 57 of the status word is the protocol error as it is now
    if (reply_status && reply_half) begin
      reply_word[25] = reply_error;
    end
  end

  // After either reset we wait for a real sample of the status request low, because the
  // request of a packet from before the reset can still be high on the safety side.
  logic response_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_state      <= REPLY_SETTLE;
      reply_settle     <= 2'd2;
      reply_part       <= PART_STATUS_FIRST;
      reply_ctx        <= '0;
      reply_base       <= '0;
      reply_tap        <= '0;
      reply_band       <= '0;
      reply_half       <= 1'b0;
      reply_lane       <= '0;
      reply_zero       <= 1'b0;
      response_request <= 1'b0;
    end else if (safety_reset_seen) begin
      reply_state      <= REPLY_SETTLE;
      response_request <= 1'b0;
    end else if (reply_state != REPLY_SETTLE && reply_state != REPLY_IDLE && !status_request_seen) begin
      // The safety port drops its request when a main reset ends the packet there, which it sees
      // two sclk edges late, so a short reset can leave us answering a packet already ended
      reply_state      <= REPLY_IDLE;
      response_request <= 1'b0;
    end else begin
      case (reply_state)
        REPLY_SETTLE: begin
          if (reply_settle != 2'd0) begin
            reply_settle <= reply_settle - 2'd1;
          end else if (!status_request_seen) begin
            reply_state <= REPLY_IDLE;
          end
        end
        REPLY_IDLE: begin
          if (status_request_seen) begin
            reply_ctx   <= status_ctx;
            reply_base  <= {status_ctx, 4'b0} + {2'b0, status_ctx, 2'b0};
            reply_part  <= PART_STATUS_FIRST;
            reply_tap   <= '0;
            reply_band  <= '0;
            reply_half  <= 1'b0;
            reply_state <= REPLY_READ;
          end
        end
        REPLY_READ: begin
          reply_lane <= reply_status ? {1'b0, reply_half} : {reply_band[0], reply_half};
          reply_zero <= ~reply_captured;
          if (!reply_captured) begin
            reply_state <= REPLY_PRESENT;
          end else if (reply_grant) begin
            reply_state <= REPLY_MACRO;
          end
        end
        REPLY_MACRO: begin
          reply_state <= REPLY_CAPTURE;
        end
        REPLY_CAPTURE: begin
          reply_state <= REPLY_PRESENT;
        end
        REPLY_PRESENT: begin
          if (!response_acknowledge_seen) begin
            response_request <= 1'b1;
            reply_state      <= REPLY_HIGH;
          end
        end
        REPLY_HIGH: begin
          if (response_acknowledge_seen) begin
            response_request <= 1'b0;
            reply_half       <= ~reply_half;
            if (reply_last) begin
              reply_state <= REPLY_DONE;
            end else begin
              reply_state <= REPLY_READ;
            end
            if (reply_half) begin
              case (reply_part)
                PART_STATUS_FIRST: begin
                  reply_part <= PART_SIGNATURES;
                end
                PART_SIGNATURES: begin
                  if (reply_band == LAST_BAND) begin
                    reply_band <= '0;
                    reply_tap  <= reply_tap + 3'd1;
                    if (reply_tap == LAST_TAP) begin
                      reply_part <= PART_STATUS_LAST;
                    end
                  end else begin
                    reply_band <= reply_band + 3'd1;
                  end
                end
                default: begin
                  reply_part <= PART_STATUS_FIRST;
                end
              endcase
            end
          end
        end
        // REPLY_DONE waits for the request to fall, which the branch above takes
        default: begin
        end
      endcase
    end
  end

  // The response word is loaded where the sequence above raises its request. A main reset alone
  // keeps it, since the safety port sees that reset two sclk edges late and can still take the
  // word offered before it; both resets together, as at power-up, clear it.
  assign response_load = !rst && !safety_reset_seen && status_request_seen &&
                         reply_state == REPLY_PRESENT && !response_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (alarm_reset) begin
      response_data <= '0;
      response_last <= 1'b0;
    end else if (response_load) begin
      response_data <= reply_word;
      response_last <= reply_last;
    end
  end

  // Captured macro port, capture writes before status reads
  logic         captured_enable_q;
  logic         captured_write_q;
  logic [7:0]   captured_address_q;
  logic [127:0] captured_write_data_q;
  logic [127:0] captured_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured_enable_q     <= 1'b0;
      captured_write_q      <= 1'b0;
      captured_address_q    <= '0;
      captured_write_data_q <= '0;
    end else begin
      captured_enable_q <= capture_write | reply_grant;
      captured_write_q  <= capture_write;
      if (capture_status_write) begin
        captured_address_q    <= {4'hf, slot_ctx};
        captured_write_data_q <= {64'h0, status_word};
      end else if (capture_signature_write) begin
        captured_address_q            <= slot_base + {3'b0, capture_seen_tap, capture_seen_pair};
        captured_write_data_q[127:64] <= capture_signature;
      end else begin
        captured_address_q <= reply_address;
        if (capture_seen_valid) begin
          captured_write_data_q[63:0] <= capture_signature;
        end
      end
    end
  end

  ife_sram_256x128 captured_memory (
    .clk        (clk),
    .enable     (captured_enable_q),
    .write      (captured_write_q),
    .address    (captured_address_q),
    .write_data (captured_write_data_q),
    .read_data  (captured_read_data)
  );

  logic read_enable;
  logic read_clock;

  assign read_enable = rst | (reply_state == REPLY_CAPTURE);

  ife_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst) begin
      reply_read_data <= '0;
    end else begin
      reply_read_data <= captured_read_data;
    end
  end

  // Alarm request, held until the safety side acknowledges it
  logic alarm_pending;
  logic alarm_waiting;

  always_ff @(posedge clk) begin
    if (alarm_reset) begin
      alarm_request <= 1'b0;
      alarm_pending <= 1'b0;
      alarm_waiting <= 1'b0;
    end else if (alarm_request) begin
      if (alarm_acknowledge_seen) begin
        alarm_request <= 1'b0;
        alarm_waiting <= 1'b1;
      end
    end else if (alarm_waiting || alarm_acknowledge_seen) begin
      alarm_pending <= alarm_pending | alarm_event;
      if (!alarm_acknowledge_seen) begin
        alarm_waiting <= 1'b0;
      end
    end else if (alarm_event || alarm_pending) begin
      alarm_request <= 1'b1;
      alarm_pending <= 1'b0;
    end
  end

endmodule
