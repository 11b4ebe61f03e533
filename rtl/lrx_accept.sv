// Accept unit: answers every packet in the cycle after its verdict, from the
// verdict, the header ackID and the buffer's fit flag, and runs the
// normal / retry-stopped / error-stopped state of the link. The commit of an
// accepted packet goes to the buffer in the same cycle, so the committed pointer
// moves on the decision edge. Only the link state is cleared by link_reset; the
// expected ackID, the answer and the events of a verdict take the chip reset.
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
  logic [1:0] state_next;
  logic       answer_next;
  logic [1:0] type_next;
  logic [4:0] ackid_next;
  logic [4:0] param_next;
  logic       crc5_next;
  logic       crc16_next;
  logic       length_next;
  logic       ackid_error_next;
  logic       accepted_next;
  logic       retried_next;
  logic       discarded_next;
  logic       stomp_next;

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

  // Verdicts on this cycle's packet ends and symbols
  always_comb begin
    state_next = accept_state;
    answer_next = 1'b0;
    type_next = answer_type;
    ackid_next = answer_ackid;
    param_next = answer_param;
    crc5_next = symbol_bad;
    crc16_next = 1'b0;
    length_next = stray_data;
    ackid_error_next = 1'b0;
    accepted_next = 1'b0;
    retried_next = 1'b0;
    discarded_next = 1'b0;
    stomp_next = symbol_stomp;

    // Packet at its end
    if (packet_decided) begin
      if (!normal) begin
        discarded_next = 1'b1;
      end else begin
        answer_next = 1'b1;
        ackid_next = packet_ackid;
        param_next = '0;
        if (length_bad) begin
          type_next = ANSWER_NOT_ACCEPTED;
          param_next = CAUSE_LENGTH;
          state_next = STATE_ERROR_STOPPED;
          length_next = 1'b1;
        end else if (crc_bad) begin
          type_next = ANSWER_NOT_ACCEPTED;
          param_next = CAUSE_CRC;
          state_next = STATE_ERROR_STOPPED;
          crc16_next = 1'b1;
        end else if (ackid_bad) begin
          type_next = ANSWER_NOT_ACCEPTED;
          param_next = CAUSE_ACKID;
          state_next = STATE_ERROR_STOPPED;
          ackid_error_next = 1'b1;
        end else if (!fit) begin
          type_next = ANSWER_RETRY;
          state_next = STATE_RETRY_STOPPED;
          retried_next = 1'b1;
        end else begin
          type_next = ANSWER_ACCEPTED;
          accepted_next = 1'b1;
        end
      end
    end

    // Bad control symbol
    if (symbol_bad) begin
      if (symbol_in_packet) begin
        discarded_next = 1'b1;
      end
      if (normal) begin
        answer_next = 1'b1;
        type_next = ANSWER_NOT_ACCEPTED;
        ackid_next = expected_ackid;
        param_next = CAUSE_SYMBOL;
        state_next = STATE_ERROR_STOPPED;
      end
    end

    // Stomp
    if (symbol_stomp && symbol_in_packet) begin
      if (normal) begin
        answer_next = 1'b1;
        type_next = ANSWER_RETRY;
        ackid_next = packet_ackid;
        param_next = '0;
        state_next = STATE_RETRY_STOPPED;
        retried_next = 1'b1;
      end else begin
        discarded_next = 1'b1;
      end
    end

    // Restart-from-retry
    if (symbol_restart) begin
      if (symbol_in_packet) begin
        discarded_next = 1'b1;
      end
      if (accept_state == STATE_RETRY_STOPPED) begin
        state_next = STATE_NORMAL;
      end
    end

    // Link-request, answered in every state
    if (symbol_link_request) begin
      if (symbol_in_packet) begin
        discarded_next = 1'b1;
      end
      answer_next = 1'b1;
      type_next = ANSWER_LINK_RESPONSE;
      ackid_next = expected_ackid;
      param_next = PORT_STATUS_OK;
      state_next = STATE_NORMAL;
    end
  end

  // Link state, cleared by link_reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_state <= STATE_NORMAL;
    end else begin
      accept_state <= state_next;
    end
  end

  // Answers and events take the chip reset, as the expected ackID does, so that a link_reset just after a
  // verdict can't clear them before they are counted or queued
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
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
      answer_valid <= answer_next;
      answer_type <= type_next;
      answer_ackid <= ackid_next;
      answer_param <= param_next;
      ev_crc5_error <= crc5_next;
      ev_crc16_error <= crc16_next;
      ev_length_error <= length_next;
      ev_ackid_error <= ackid_error_next;
      ev_accepted <= accepted_next;
      ev_retried <= retried_next;
      ev_discarded <= discarded_next;
      ev_stomp <= stomp_next;
    end
  end

endmodule
