// Accept unit: answers every packet in the cycle after its verdict, from the
// verdict, the header ackID and the buffer's fit flag, and runs the
// normal / retry-stopped / error-stopped state of the link. The commit of an
// accepted packet goes to the buffer in the same cycle, so the committed pointer
// moves on the decision edge. The expected ackID survives link_reset.
module lrx_accept (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,

  input  logic       end_packet,
  input  logic       end_crc_ok,
  input  logic       end_cut,
  input  logic       end_overlength,
  input  logic       symbol_stomp,
  input  logic       symbol_restart,
  input  logic       symbol_link_request,
  input  logic       symbol_bad,
  input  logic       symbol_in_packet,
  input  logic       stray_data,
  input  logic       event_header_seen,
  input  logic [4:0] event_ackid,
  input  logic       fit,

  output logic       commit,
  output logic       packet_decided,
  output logic       write_allowed,

  output logic       answer_valid,
  output logic [1:0] answer_type,
  output logic [4:0] answer_ackid,
  output logic [4:0] answer_param,

  output logic [4:0] expected_ackid,
  output logic [1:0] accept_state,

  output logic       ev_crc5_error,
  output logic       ev_crc16_error,
  output logic       ev_length_error,
  output logic       ev_ackid_error,
  output logic       ev_accepted,
  output logic       ev_retried,
  output logic       ev_discarded,
  output logic       ev_stomp
);

  localparam logic [1:0] STATE_NORMAL = 2'd0;
  localparam logic [1:0] STATE_RETRY_STOPPED = 2'd1;
  localparam logic [1:0] STATE_ERROR_STOPPED = 2'd2;

  localparam logic [1:0] ANSWER_ACCEPTED = 2'd0;
  localparam logic [1:0] ANSWER_RETRY = 2'd1;
  localparam logic [1:0] ANSWER_NOT_ACCEPTED = 2'd2;
  localparam logic [1:0] ANSWER_LINK_RESPONSE = 2'd3;

  localparam logic [4:0] CAUSE_ACKID = 5'd1;
  localparam logic [4:0] CAUSE_SYMBOL = 5'd2;
  localparam logic [4:0] CAUSE_CRC = 5'd4;
  localparam logic [4:0] CAUSE_LENGTH = 5'd5;
  localparam logic [4:0] PORT_STATUS_OK = 5'b10000;

  logic       normal;
  logic [4:0] packet_ackid;
  logic       length_bad;
  logic       crc_bad;
  logic       ackid_bad;

  // Decision
  assign normal = (accept_state == STATE_NORMAL);
  assign packet_ackid = event_header_seen ? event_ackid : expected_ackid;
  assign packet_decided = end_packet | end_cut | end_overlength;
  assign length_bad = end_cut | end_overlength;
  assign crc_bad = ~end_crc_ok;
  assign ackid_bad = (packet_ackid != expected_ackid);
  assign commit = end_packet & normal & end_crc_ok & ~ackid_bad & fit;
  assign write_allowed = normal;

  // Expected ackID, chip reset only
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected_ackid <= '0;
    end else if (commit) begin
      expected_ackid <= expected_ackid + 5'd1;
    end
  end

  // State, answers and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_state <= STATE_NORMAL;
      answer_valid <= 1'b0;
      answer_type <= ANSWER_ACCEPTED;
      answer_ackid <= '0;
      answer_param <= '0;
      ev_crc5_error <= 1'b0;
      ev_crc16_error <= 1'b0;
      ev_length_error <= 1'b0;
      ev_ackid_error <= 1'b0;
      ev_accepted <= 1'b0;
      ev_retried <= 1'b0;
      ev_discarded <= 1'b0;
      ev_stomp <= 1'b0;
    end else begin
      answer_valid <= 1'b0;
      ev_crc5_error <= symbol_bad;
      ev_crc16_error <= 1'b0;
      ev_length_error <= stray_data;
      ev_ackid_error <= 1'b0;
      ev_accepted <= 1'b0;
      ev_retried <= 1'b0;
      ev_discarded <= 1'b0;
      ev_stomp <= symbol_stomp;

      // Packet at its end
      if (packet_decided) begin
        if (!normal) begin
          ev_discarded <= 1'b1;
        end else begin
          answer_valid <= 1'b1;
          answer_ackid <= packet_ackid;
          answer_param <= '0;
          if (length_bad) begin
            answer_type <= ANSWER_NOT_ACCEPTED;
            answer_param <= CAUSE_LENGTH;
            accept_state <= STATE_ERROR_STOPPED;
            ev_length_error <= 1'b1;
          end else if (crc_bad) begin
            answer_type <= ANSWER_NOT_ACCEPTED;
            answer_param <= CAUSE_CRC;
            accept_state <= STATE_ERROR_STOPPED;
            ev_crc16_error <= 1'b1;
          end else if (ackid_bad) begin
            answer_type <= ANSWER_NOT_ACCEPTED;
            answer_param <= CAUSE_ACKID;
            accept_state <= STATE_ERROR_STOPPED;
            ev_ackid_error <= 1'b1;
          end else if (!fit) begin
            answer_type <= ANSWER_RETRY;
            accept_state <= STATE_RETRY_STOPPED;
            ev_retried <= 1'b1;
          end else begin
            answer_type <= ANSWER_ACCEPTED;
            ev_accepted <= 1'b1;
          end
        end
      end

      // Bad control symbol
      if (symbol_bad) begin
        if (symbol_in_packet) begin
          ev_discarded <= 1'b1;
        end
        if (normal) begin
          answer_valid <= 1'b1;
          answer_type <= ANSWER_NOT_ACCEPTED;
          answer_ackid <= expected_ackid;
          answer_param <= CAUSE_SYMBOL;
          accept_state <= STATE_ERROR_STOPPED;
        end
      end

      // Stomp
      if (symbol_stomp && symbol_in_packet) begin
        if (normal) begin
          answer_valid <= 1'b1;
          answer_type <= ANSWER_RETRY;
          answer_ackid <= packet_ackid;
          answer_param <= '0;
          accept_state <= STATE_RETRY_STOPPED;
          ev_retried <= 1'b1;
        end else begin
          ev_discarded <= 1'b1;
        end
      end

      // Restart-from-retry
      if (symbol_restart) begin
        if (symbol_in_packet) begin
          ev_discarded <= 1'b1;
        end
        if (accept_state == STATE_RETRY_STOPPED) begin
          accept_state <= STATE_NORMAL;
        end
      end

      // Link-request, answered in every state
      if (symbol_link_request) begin
        if (symbol_in_packet) begin
          ev_discarded <= 1'b1;
        end
        answer_valid <= 1'b1;
        answer_type <= ANSWER_LINK_RESPONSE;
        answer_ackid <= expected_ackid;
        answer_param <= PORT_STATUS_OK;
        accept_state <= STATE_NORMAL;
      end
    end
  end

endmodule
