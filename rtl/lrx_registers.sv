// Register file and error counters in the core domain, reset by the chip reset only. Every CONTROL write
// loads all eight bits, the sample format select (bit 3) with the soft-reset bits. Status and event
// inputs arrive from units across the die and are registered once here, and the converter-domain underflow
// toggle is synchronized and edge-detected. The read multiplexer feeds the SPI slave's read capture.
module lrx_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_write,
  input  logic [6:0]  access_address,
  // CONTROL is the only writable register and uses the low eight of the sixteen data bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] read_value,
  output logic        link_reset,
  output logic        ret_reset,
  output logic        play_reset,
  output logic        offset_binary,
  output logic [3:0]  lane_reset,
  output logic        latency_clear,
  input  logic [3:0]  lane_sync,
  input  logic [3:0]  lane_error,
  input  logic [2:0]  link_width,
  input  logic [3:0]  lane_active,
  input  logic        aligned,
  input  logic        ev_idle_error,
  input  logic        ev_realign,
  input  logic        ev_lane_fail,
  input  logic [4:0]  expected_ackid,
  input  logic [1:0]  accept_state,
  input  logic [11:0] buffer_words,
  input  logic [7:0]  latency_last,
  input  logic [7:0]  latency_max,
  input  logic        ev_crc5_error,
  input  logic        ev_crc16_error,
  input  logic        ev_length_error,
  input  logic        ev_ackid_error,
  input  logic        ev_accepted,
  input  logic        ev_retried,
  input  logic        ev_discarded,
  input  logic        ev_stomp,
  input  logic        ev_play_drop,
  input  logic [5:0]  play_drops,
  input  logic        underflow_toggle,
  input  logic        ev_answer_drop
);

  localparam int COUNTERS = 18;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_ACKID = 7'h03;
  localparam logic [6:0] ADDRESS_BUFFER = 7'h04;
  localparam logic [6:0] ADDRESS_LATENCY = 7'h05;
  localparam logic [6:0] ADDRESS_FIRST_COUNTER = 7'h08;

  localparam logic [15:0] CHIP_ID = 16'h4C52;

  logic [7:0]  control;
  logic [13:0] status;
  logic [4:0]  ackid_status;
  logic [11:0] buffer_status;
  logic [15:0] latency_status;

  logic                underflow_synced;
  logic                underflow_seen;
  logic [COUNTERS-1:0] events;
  logic [5:0]          play_drop_step;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0]         counts [COUNTERS];
  logic [4:0]          counter_index;
  logic                counter_selected;

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      latency_clear <= 1'b0;
    end else begin
      if (access_write && access_address == ADDRESS_CONTROL) begin
        control <= access_data[7:0];
      end
      latency_clear <= access_write && access_address == ADDRESS_LATENCY;
    end
  end

  assign link_reset = control[0];
  assign ret_reset = control[1];
  assign play_reset = control[2];
  assign offset_binary = control[3];
  assign lane_reset = control[7:4];

  // Status input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      ackid_status <= '0;
      buffer_status <= '0;
      latency_status <= '0;
    end else begin
      status <= {accept_state, aligned, link_width, lane_active, lane_sync};
      ackid_status <= expected_ackid;
      buffer_status <= buffer_words;
      latency_status <= {latency_max, latency_last};
    end
  end

  // Underflow toggle crossing
  lrx_sync u_underflow_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(underflow_toggle),
    .q(underflow_synced)
  );

  // Event input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow_seen <= 1'b0;
      events <= '0;
      play_drop_step <= '0;
    end else begin
      underflow_seen <= underflow_synced;
      events <= {ev_answer_drop,
                 ev_play_drop,
                 underflow_synced ^ underflow_seen,
                 ev_lane_fail,
                 ev_realign,
                 ev_idle_error,
                 lane_error[3],
                 lane_error[2],
                 lane_error[1],
                 lane_error[0],
                 ev_stomp,
                 ev_discarded,
                 ev_retried,
                 ev_accepted,
                 ev_ackid_error,
                 ev_length_error,
                 ev_crc16_error,
                 ev_crc5_error};
      play_drop_step <= play_drops;
    end
  end

  // Error counters, one per address from 0x08
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = access_write && access_address == ADDRESS_FIRST_COUNTER + 7'(index);

    if (index == 16) begin : g_play_drops
      lrx_event_counter #(.STEP_WIDTH(6)) u_counter (
        .clk(clk),
        .rst_n(rst_n),
        .clear(counter_clear[index]),
        .event_valid(events[index]),
        .step(play_drop_step),
        .count(counts[index])
      );
    end else begin : g_single
      lrx_event_counter u_counter (
        .clk(clk),
        .rst_n(rst_n),
        .clear(counter_clear[index]),
        .event_valid(events[index]),
        .step(1'b1),
        .count(counts[index])
      );
    end
  end

  // Read multiplexer
  assign counter_index = 5'(access_address - ADDRESS_FIRST_COUNTER);
  assign counter_selected = access_address >= ADDRESS_FIRST_COUNTER
                            && access_address < ADDRESS_FIRST_COUNTER + 7'(COUNTERS);

  always_comb begin
    read_value = '0;
    if (counter_selected) begin
      read_value = counts[counter_index];
    end else begin
      case (access_address)
        ADDRESS_ID: read_value = CHIP_ID;
        ADDRESS_CONTROL: read_value = {8'd0, control};
        ADDRESS_STATUS: read_value = {2'd0, status};
        ADDRESS_ACKID: read_value = {11'd0, ackid_status};
        ADDRESS_BUFFER: read_value = {4'd0, buffer_status};
        ADDRESS_LATENCY: read_value = latency_status;
        default: read_value = '0;
      endcase
    end
  end

endmodule
