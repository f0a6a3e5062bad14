// Safety port on sclk: alarm output and status packets
//
// The alarm request from the main clock sets sfy_alarm, which stays set until the safety
// island clears it. A status request is passed on to the main clock as a held request
// with its context, and every response word comes back under its own request and
// acknowledge. A main reset ends an open packet with the error word, and after a safety
// reset no request is taken until the main side has dropped its response request.
module ife_safety_port
  import ife_pkg::*;
(
  input  logic        sclk,
  input  logic        srst,
  input  logic        main_reset,

  output logic        sfy_alarm,
  input  logic        sfy_alarm_clear,
  input  logic        sfy_req_valid,
  output logic        sfy_req_ready,
  input  logic [3:0]  sfy_req_ctx,
  output logic        sfy_rsp_valid,
  input  logic        sfy_rsp_ready,
  output logic [31:0] sfy_rsp_data,
  output logic        sfy_rsp_last,

  input  logic        alarm_request,
  output logic        alarm_acknowledge,
  output logic        status_request,
  output logic [3:0]  status_ctx,
  input  logic        response_request,
  input  logic [31:0] response_data,
  input  logic        response_last,
  output logic        response_acknowledge
);

  localparam logic [31:0] ERROR_WORD = 32'hffff_ffff;

  // Main reset, which asserts without regard to sclk. Every branch below that takes it must
  // see it at the same edge, so it passes a synchronizer first. The reset synchronizer ahead of
  // this port holds even a short pulse until the second sclk edge, which the first stage catches.
  logic main_reset_seen;

  ife_sync main_reset_sync (
    .clk      (sclk),
    .rst      (srst),
    .async_in (main_reset),
    .sync_out (main_reset_seen)
  );

  // Requests from the main clock
  logic alarm_request_seen;
  logic response_request_seen;

  ife_sync alarm_request_sync (
    .clk      (sclk),
    .rst      (srst),
    .async_in (alarm_request),
    .sync_out (alarm_request_seen)
  );

  ife_sync response_request_sync (
    .clk      (sclk),
    .rst      (srst),
    .async_in (response_request),
    .sync_out (response_request_seen)
  );

  // Alarm, a new request wins over a clear in the same cycle
  always_ff @(posedge sclk) begin
    if (srst) begin
      alarm_acknowledge <= 1'b0;
      sfy_alarm         <= 1'b0;
    end else begin
      alarm_acknowledge <= alarm_request_seen;
      sfy_alarm         <= (alarm_request_seen & ~alarm_acknowledge) | (sfy_alarm & ~sfy_alarm_clear);
    end
  end

  // After a safety reset the synchronizer reads 0 for two edges, so we wait for a real
  // sample of the response request before the port takes a new request
  logic       draining;
  logic [1:0] settle;

  always_ff @(posedge sclk) begin
    if (srst) begin
      draining <= 1'b1;
      settle   <= 2'd2;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end else if (!response_request_seen) begin
      draining <= 1'b0;
    end
  end

  // Status packets
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_SEND,
    PORT_ACK,
    PORT_CUT,
    PORT_FINAL
  } port_state_t;

  port_state_t state;
  logic        request_ready;
  logic        response_valid;
  logic        take;
  logic        sent;

  // Both handshake outputs fall as soon as the safety reset asserts, ahead of the next sclk edge,
  // so the port never takes or offers a transfer at an edge where it is in reset. A main reset
  // leaves this port running, and a request that it takes then is answered with the error word.
  assign sfy_req_ready = request_ready & !srst;
  assign sfy_rsp_valid = response_valid & !srst;

  assign take = sfy_req_valid & sfy_req_ready;
  assign sent = sfy_rsp_valid & sfy_rsp_ready;

  always_ff @(posedge sclk) begin
    if (srst) begin
      state                <= PORT_IDLE;
      request_ready        <= 1'b0;
      response_valid       <= 1'b0;
      sfy_rsp_data         <= '0;
      sfy_rsp_last         <= 1'b0;
      status_request       <= 1'b0;
      status_ctx           <= '0;
      response_acknowledge <= 1'b0;
    end else begin
      request_ready <= state == PORT_IDLE && !take && !main_reset_seen && !draining && !response_request_seen;

      case (state)
        PORT_IDLE: begin
          if (take) begin
            status_ctx <= sfy_req_ctx;
            if (main_reset_seen || sfy_req_ctx >= 4'(CONTEXTS)) begin
              response_valid <= 1'b1;
              sfy_rsp_data   <= ERROR_WORD;
              sfy_rsp_last   <= 1'b1;
              state          <= PORT_FINAL;
            end else begin
              status_request <= 1'b1;
              state          <= PORT_WAIT;
            end
          end
        end

        PORT_WAIT: begin
          if (main_reset_seen) begin
            status_request <= 1'b0;
            response_valid <= 1'b1;
            sfy_rsp_data   <= ERROR_WORD;
            sfy_rsp_last   <= 1'b1;
            state          <= PORT_FINAL;
          end else if (response_request_seen) begin
            response_valid <= 1'b1;
            sfy_rsp_data   <= response_data;
            sfy_rsp_last   <= response_last;
            state          <= PORT_SEND;
          end
        end

        // A word already presented is finished after a main reset, then the error word ends the packet
        PORT_SEND, PORT_CUT: begin
          if (main_reset_seen) begin
            status_request <= 1'b0;
          end
          if (sent) begin
            if (state == PORT_SEND && !main_reset_seen) begin
              response_valid       <= 1'b0;
              response_acknowledge <= 1'b1;
              state                <= PORT_ACK;
            end else if (sfy_rsp_last) begin
              response_valid <= 1'b0;
              state          <= PORT_IDLE;
            end else begin
              sfy_rsp_data <= ERROR_WORD;
              sfy_rsp_last <= 1'b1;
              state        <= PORT_FINAL;
            end
          end else if (main_reset_seen) begin
            state <= PORT_CUT;
          end
        end

        PORT_ACK: begin
          if (main_reset_seen) begin
            response_acknowledge <= 1'b0;
            status_request       <= 1'b0;
            if (sfy_rsp_last) begin
              state <= PORT_IDLE;
            end else begin
              response_valid <= 1'b1;
              sfy_rsp_data   <= ERROR_WORD;
              sfy_rsp_last   <= 1'b1;
              state          <= PORT_FINAL;
            end
          end else if (!response_request_seen) begin
            response_acknowledge <= 1'b0;
            if (sfy_rsp_last) begin
              status_request <= 1'b0;
              state          <= PORT_IDLE;
            end else begin
              state <= PORT_WAIT;
            end
          end
        end

        default: begin
          if (sent) begin
            response_valid <= 1'b0;
            state          <= PORT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
