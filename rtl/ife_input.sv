// West edge: port registers, skid buffer, beat parser and command decoder.
// The parser keeps every frame at the width of its first line, padding short
// lines with zero beats and cutting long ones, and copies the context's
// parameters onto the frame's first beat. Commands go to the context banks
// between frames, and only while no earlier segment can still see their effect.
module ife_input
  import ife_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [47:0] pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,
  input  logic        pix_in_cfg,
  input  logic [3:0]  pix_in_ctx,

  output logic [3:0]  bank_ctx,
  input  params_t     bank_params,

  output logic        command_valid,
  output logic [3:0]  command_op,
  output logic [11:0] command_address,
  output logic [31:0] command_value,
  output logic [3:0]  command_ctx,

  output logic        error_valid,
  output logic [3:0]  error_ctx,

  input  logic        command_hold,
  input  logic        slot_busy,
  output logic        frame_end_valid,
  output logic [3:0]  frame_end_ctx,

  output logic        out_valid,
  input  logic        out_ready,
  output beat_t       out_beat,
  output params_t     out_params
);

  localparam int SKID_DEPTH = 4;
  localparam logic [8:0] LAST_COLUMN_MAX = 9'd511;
  localparam logic [8:0] LAST_COLUMN_MIN = 9'd3;

  typedef struct packed {
    logic [47:0] data;
    logic        sof;
    logic        eol;
    logic        eof;
    logic        cfg;
    logic [3:0]  ctx;
  } port_beat_t;

  // Port register
  logic       port_valid;
  port_beat_t port_beat;
  logic       port_ready;

  // Ready falls as soon as the reset asserts, ahead of the next edge, so no beat is taken at an
  // edge where the input stage is in reset. A frame's last beat also waits at the port, not
  // inside, while an earlier last beat or its slot is still in progress, because the self-test
  // budget runs from the beat's acceptance.
  logic eof_hold;

  assign pix_in_ready = port_ready & !rst & !(pix_in_eof & eof_hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_beat  <= '0;
    end else begin
      port_valid     <= pix_in_valid & pix_in_ready;
      port_beat.data <= pix_in_data;
      port_beat.sof  <= pix_in_sof;
      port_beat.eol  <= pix_in_eol;
      port_beat.eof  <= pix_in_eof;
      port_beat.cfg  <= pix_in_cfg;
      port_beat.ctx  <= pix_in_ctx;
    end
  end

  // Skid buffer, shifting so that the parser reads its head straight from
  // flops. The write lands after the shift, at the first free entry.
  port_beat_t skid [SKID_DEPTH];
  logic [2:0] skid_count;
  logic [2:0] skid_count_next;
  logic [1:0] skid_write;
  logic       pop;
  logic       head_valid;
  port_beat_t head;

  assign head_valid      = skid_count != 3'd0;
  assign head            = skid[0];
  assign skid_count_next = skid_count + {2'd0, port_valid} - {2'd0, pop};
  assign skid_write      = 2'(pop ? skid_count - 3'd1 : skid_count);

  // Ready stays up only while the buffer has room for the beat in the port
  // register and for one more taken at the next edge
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int entry = 0; entry < SKID_DEPTH; entry++) begin
        skid[entry] <= '0;
      end
      skid_count   <= '0;
      port_ready   <= 1'b0;
    end else begin
      if (pop) begin
        for (int entry = 0; entry < SKID_DEPTH - 1; entry++) begin
          skid[entry] <= skid[entry + 1];
        end
      end
      if (port_valid) begin
        skid[skid_write] <= port_beat;
      end
      skid_count   <= skid_count_next;
      port_ready   <= ({1'b0, skid_count_next} + {3'd0, port_ready}) < 4'(SKID_DEPTH);
    end
  end

  // Parser state
  logic        in_frame;
  logic        discard;
  logic        first_line;
  logic        padding;
  logic        pad_end;
  logic        cutting;
  logic [3:0]  frame_ctx;
  logic [8:0]  column;
  logic [8:0]  last_column;
  logic [47:0] held_data;
  params_t     frame_params;

  logic        in_frame_next;
  logic        discard_next;
  logic        first_line_next;
  logic        padding_next;
  logic        pad_end_next;
  logic        cutting_next;
  logic [3:0]  frame_ctx_next;
  logic [8:0]  column_next;
  logic [8:0]  last_column_next;

  // Parser decisions
  logic        head_command;
  logic        head_pixel;
  logic        line_end;
  logic        line_full;
  logic        line_short;
  logic        pad_last;
  logic        command_clear;
  logic        out_free;
  logic        step;

  logic        take;
  logic        start_frame;
  logic        pixel_step;
  logic        finish_frame;
  logic        hold_beat;
  logic        issue_command;
  logic        raise_error;
  logic [3:0]  raise_ctx;
  logic        emit;
  logic        emit_sos;
  logic        emit_eol;
  logic        emit_eos;
  logic [47:0] emit_data;

  assign head_command = head_valid & head.cfg;
  assign head_pixel   = head_valid & !head.cfg;
  assign line_end     = head.eol | head.eof;
  assign line_full    = column == (first_line ? LAST_COLUMN_MAX : last_column);
  assign line_short   = first_line ? (column < LAST_COLUMN_MIN) : (column != last_column);
  assign pad_last     = column == last_column;

  // Last beat in progress
  logic eof_in_buffer;

  always_comb begin
    eof_in_buffer = port_valid & port_beat.eof & !port_beat.cfg;
    for (int entry = 0; entry < SKID_DEPTH; entry++) begin
      eof_in_buffer |= 3'(entry) < skid_count && skid[entry].eof && !skid[entry].cfg;
    end
  end

  assign eof_hold = eof_in_buffer | (padding & pad_end) | frame_end_valid | slot_busy;

  // A beat in the output register belongs to a segment that has started. The
  // last beat of a frame is still there while frame_end_valid is up, which
  // covers the cycle before the golden prefetch shows busy.
  assign command_clear = !command_hold & !out_valid;

  assign bank_ctx = head.ctx;

  // Every decision that emits a beat waits for the output register, which is
  // applied last because out_ready comes from the next unit
  assign out_free = !out_valid | out_ready;
  assign step     = !emit | out_free;

  always_comb begin
    in_frame_next    = in_frame;
    discard_next     = discard;
    first_line_next  = first_line;
    padding_next     = padding;
    pad_end_next     = pad_end;
    cutting_next     = cutting;
    frame_ctx_next   = frame_ctx;
    column_next      = column;
    last_column_next = last_column;

    take          = 1'b0;
    start_frame   = 1'b0;
    pixel_step    = 1'b0;
    finish_frame  = 1'b0;
    hold_beat     = 1'b0;
    issue_command = 1'b0;
    raise_error   = 1'b0;
    raise_ctx     = in_frame ? frame_ctx : head.ctx;
    emit          = 1'b0;
    emit_sos      = 1'b0;
    emit_eol      = 1'b0;
    emit_eos      = 1'b0;
    emit_data     = head.data;

    // Between frames
    if (!in_frame) begin
      if (head_command) begin
        if (command_clear) begin
          take          = 1'b1;
          issue_command = 1'b1;
        end
      end else if (head_pixel) begin
        if (!head.sof) begin
          take        = 1'b1;
          raise_error = 1'b1;
        end else if (head.ctx >= 4'(CONTEXTS)) begin
          if (!head.eof) begin
            take           = 1'b1;
            in_frame_next  = 1'b1;
            discard_next   = 1'b1;
            frame_ctx_next = head.ctx;
          end else begin
            take = 1'b1;
          end
        end else if (!command_valid) begin
          // The bank write of a command issued in the previous cycle is not yet visible
          start_frame    = 1'b1;
          pixel_step     = 1'b1;
          in_frame_next  = 1'b1;
          discard_next   = 1'b0;
          frame_ctx_next = head.ctx;
        end
      end

    // Frame of context 12 to 15
    end else if (discard) begin
      if (head_pixel && head.eof) begin
        take         = 1'b1;
        finish_frame = 1'b1;
      end else if (head_valid) begin
        take = 1'b1;
      end

    // Zero beats up to the frame width
    end else if (padding) begin
      emit      = 1'b1;
      emit_data = '0;
      emit_eol  = pad_last;
      emit_eos  = pad_last & pad_end;
      if (pad_last) begin
        column_next  = '0;
        padding_next = 1'b0;
        finish_frame = pad_end;
      end else begin
        column_next = column + 9'd1;
      end

    // Dropping the tail of a long line
    end else if (cutting) begin
      if (head_command) begin
        take        = 1'b1;
        raise_error = 1'b1;
      end else if (head_pixel) begin
        if (!line_end) begin
          take        = 1'b1;
          raise_error = head.sof;
        end else begin
          take         = 1'b1;
          raise_error  = head.sof;
          emit         = 1'b1;
          emit_data    = held_data;
          emit_eol     = 1'b1;
          emit_eos     = head.eof;
          column_next  = '0;
          cutting_next = 1'b0;
          finish_frame = head.eof;
        end
      end

    // Inside a frame
    end else if (head_command) begin
      take        = 1'b1;
      raise_error = 1'b1;
    end else if (head_pixel) begin
      pixel_step = 1'b1;
    end

    // Pixel beat of a frame, including its first
    if (pixel_step) begin
      if (head.sof && in_frame) begin
        raise_error = 1'b1;
      end
      if (line_end && line_short) begin
        take         = 1'b1;
        raise_error  = 1'b1;
        emit         = 1'b1;
        emit_sos     = first_line && column == '0;
        column_next  = column + 9'd1;
        padding_next = 1'b1;
        pad_end_next = head.eof;
        if (first_line) begin
          first_line_next  = 1'b0;
          last_column_next = LAST_COLUMN_MIN;
        end
      end else if (line_end) begin
        take         = 1'b1;
        emit         = 1'b1;
        emit_eol     = 1'b1;
        emit_eos     = head.eof;
        column_next  = '0;
        finish_frame = head.eof;
        if (first_line) begin
          first_line_next  = 1'b0;
          last_column_next = column;
        end
      end else if (line_full) begin
        take         = 1'b1;
        raise_error  = 1'b1;
        hold_beat    = 1'b1;
        cutting_next = 1'b1;
        if (first_line) begin
          first_line_next  = 1'b0;
          last_column_next = LAST_COLUMN_MAX;
        end
      end else begin
        take        = 1'b1;
        emit        = 1'b1;
        emit_sos    = first_line && column == '0;
        column_next = column + 9'd1;
      end
    end

    if (finish_frame) begin
      in_frame_next   = 1'b0;
      discard_next    = 1'b0;
      first_line_next = 1'b1;
      column_next     = '0;
    end
  end

  assign pop = take & step;

  // Parser registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame     <= 1'b0;
      discard      <= 1'b0;
      first_line   <= 1'b1;
      padding      <= 1'b0;
      pad_end      <= 1'b0;
      cutting      <= 1'b0;
      frame_ctx    <= '0;
      column       <= '0;
      last_column  <= LAST_COLUMN_MIN;
      held_data    <= '0;
      frame_params <= '0;
    end else if (step) begin
      in_frame    <= in_frame_next;
      discard     <= discard_next;
      first_line  <= first_line_next;
      padding     <= padding_next;
      pad_end     <= pad_end_next;
      cutting     <= cutting_next;
      frame_ctx   <= frame_ctx_next;
      column      <= column_next;
      last_column <= last_column_next;
      if (hold_beat) begin
        held_data <= head.data;
      end
      if (start_frame) begin
        frame_params <= bank_params;
      end
    end
  end

  // Output register, 12-bit pixels in 14-bit lanes
  logic [55:0] emit_pixels;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : widen
    assign emit_pixels[14*pixel +: 14] = {2'b00, emit_data[12*pixel +: 12]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_beat  <= '0;
    end else begin
      if (emit && out_free) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (emit && out_free) begin
        out_beat.data <= emit_pixels;
        out_beat.sos  <= emit_sos;
        out_beat.eol  <= emit_eol;
        out_beat.eos  <= emit_eos;
        out_beat.test <= 1'b0;
        out_beat.ctx  <= frame_ctx_next;
      end
    end
  end

  assign out_params = frame_params;

  // Commands, errors and the frame end event
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid   <= 1'b0;
      command_op      <= '0;
      command_address <= '0;
      command_value   <= '0;
      command_ctx     <= '0;
      error_valid     <= 1'b0;
      error_ctx       <= '0;
      frame_end_valid <= 1'b0;
      frame_end_ctx   <= '0;
    end else begin
      command_valid <= issue_command;
      if (issue_command) begin
        command_op      <= head.data[47:44];
        command_address <= head.data[43:32];
        command_value   <= head.data[31:0];
        command_ctx     <= head.ctx;
      end
      error_valid     <= pop && raise_error && raise_ctx < 4'(CONTEXTS);
      error_ctx       <= raise_ctx;
      frame_end_valid <= step && finish_frame && !discard && frame_params.inject;
      frame_end_ctx   <= frame_ctx;
    end
  end

endmodule
