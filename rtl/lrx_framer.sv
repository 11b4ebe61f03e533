// Framer: splits the deskewed columns into control symbols and packets. Control
// symbols are checked with CRC-5 and decoded; packet columns are counted against
// the sample count of column 1, folded into the CRC-16 a column per cycle and
// passed on to the buffer as they arrive. The verdict of a packet, and every
// symbol that ends one, is registered on the edge after its column (edge 1).
module lrx_framer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        col_valid,
  input  logic [31:0] col_data,
  input  logic [3:0]  col_k,
  input  logic [3:0]  col_err,

  output logic        length_valid,
  output logic [7:1]  length_count,
  output logic        last_column,

  output logic        write_valid,
  output logic [6:0]  write_index,
  output logic [31:0] write_data,
  output logic [6:0]  packet_words,

  output logic        end_packet,
  output logic        end_crc_ok,
  output logic        end_cut,
  output logic        end_overlength,
  output logic        symbol_stomp,
  output logic        symbol_restart,
  output logic        symbol_link_request,
  output logic        symbol_bad,
  output logic        symbol_in_packet,
  output logic        stray_data,
  output logic        event_header_seen,
  output logic [4:0]  event_ackid
);

  localparam logic [7:0] CHAR_SC = 8'h1C;
  localparam logic [7:0] CHAR_PD = 8'h7C;
  localparam logic [2:0] STYPE1_START = 3'd0;
  localparam logic [2:0] STYPE1_STOMP = 3'd1;
  localparam logic [2:0] STYPE1_RESTART = 3'd3;
  localparam logic [2:0] STYPE1_LINK_REQUEST = 3'd4;

  logic        in_packet;
  logic        skipping;
  logic        first_column;
  logic        length_known;
  logic        at_last;
  logic        corrupt;
  logic        header_seen;
  logic [6:0]  index;
  logic [6:0]  index_next;
  logic [6:0]  last_index;
  logic [15:0] crc_state;
  logic [4:0]  ackid;

  // Column decode
  logic        delimiter;
  logic        symbol_clean;
  logic [4:0]  crc5;
  logic        symbol_good;
  logic        byte0_broken;
  logic        is_symbol;
  logic        is_symbol_bad;
  logic        is_packet_column;
  logic        is_stray;
  logic        column_corrupt;
  logic [2:0]  stype1;

  assign delimiter = col_k[3] & ~col_err[3] & ((col_data[31:24] == CHAR_SC) | (col_data[31:24] == CHAR_PD));
  assign symbol_clean = ~(|col_k[2:0]) & ~(|col_err[2:0]);
  assign symbol_good = symbol_clean & (crc5 == col_data[4:0]);
  assign byte0_broken = col_err[3] | (col_k[3] & ~delimiter);
  assign stype1 = col_data[10:8];

  assign is_symbol = col_valid & delimiter & symbol_good;
  assign is_symbol_bad = col_valid & ((delimiter & ~symbol_good) | (~in_packet & byte0_broken));
  assign is_packet_column = col_valid & in_packet & ~delimiter;
  assign is_stray = col_valid & ~in_packet & ~delimiter & ~byte0_broken & ~skipping;
  assign column_corrupt = (|col_k) | (|col_err);

  lrx_crc5 u_crc5 (
    .data(col_data[23:5]),
    .crc(crc5)
  );

  // CRC-16 fold, seeded at column 0 with the first 6 bits taken as zero
  logic [15:0] crc_seeded;
  logic [31:0] crc_data;
  logic [15:0] crc_next;
  logic        crc_match;

  assign crc_seeded = first_column ? 16'hFFFF : crc_state;
  assign crc_data = first_column ? {6'b000000, col_data[25:0]} : col_data;
  assign crc_match = (crc_state == col_data[31:16]) & ~corrupt & ~(|col_k[3:2]) & ~(|col_err[3:2]);

  lrx_crc16 u_crc16 (
    .state(crc_seeded),
    .data(crc_data),
    .next(crc_next)
  );

  // Length and last column
  assign index_next = index + 7'd1;
  assign length_valid = is_packet_column & (index == 7'd1);
  assign length_count = col_data[23:17];
  assign last_column = is_packet_column & at_last;

  // Packet column stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_data <= '0;
    end else begin
      write_valid <= is_packet_column;
      if (is_packet_column) begin
        write_index <= index;
        write_data <= col_data;
      end
    end
  end

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      skipping <= 1'b0;
      first_column <= 1'b0;
      length_known <= 1'b0;
      at_last <= 1'b0;
      corrupt <= 1'b0;
      header_seen <= 1'b0;
      index <= '0;
      last_index <= '0;
      packet_words <= '0;
      crc_state <= '0;
      ackid <= '0;
    end else begin
      if (is_packet_column) begin
        first_column <= 1'b0;
        index <= index_next;
        at_last <= length_known & (index_next == last_index);
        crc_state <= crc_next;
        if (column_corrupt) begin
          corrupt <= 1'b1;
        end
        if (at_last) begin
          in_packet <= 1'b0;
        end
        if (first_column) begin
          ackid <= col_data[31:27];
          header_seen <= 1'b1;
        end
        if (index == 7'd1) begin
          if (col_data[23]) begin
            in_packet <= 1'b0;
            skipping <= 1'b1;
          end else begin
            length_known <= 1'b1;
            last_index <= {1'b0, col_data[22:17]} + 7'd3;
            packet_words <= {1'b0, col_data[22:17]} + 7'd4;
          end
        end
      end

      if (is_symbol_bad) begin
        in_packet <= 1'b0;
        skipping <= 1'b0;
      end

      if (is_symbol) begin
        skipping <= 1'b0;
        case (stype1)
          STYPE1_START: begin
            in_packet <= 1'b1;
            first_column <= 1'b1;
            length_known <= 1'b0;
            at_last <= 1'b0;
            corrupt <= 1'b0;
            header_seen <= 1'b0;
            index <= '0;
          end
          STYPE1_STOMP, STYPE1_RESTART, STYPE1_LINK_REQUEST: begin
            in_packet <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Verdicts and symbol events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_packet <= 1'b0;
      end_crc_ok <= 1'b0;
      end_cut <= 1'b0;
      end_overlength <= 1'b0;
      symbol_stomp <= 1'b0;
      symbol_restart <= 1'b0;
      symbol_link_request <= 1'b0;
      symbol_bad <= 1'b0;
      symbol_in_packet <= 1'b0;
      stray_data <= 1'b0;
      event_header_seen <= 1'b0;
      event_ackid <= '0;
    end else begin
      end_packet <= is_packet_column & at_last;
      end_crc_ok <= crc_match;
      end_cut <= is_symbol & in_packet & (stype1 == STYPE1_START);
      end_overlength <= is_packet_column & ~at_last & (index == 7'd1) & col_data[23];
      symbol_stomp <= is_symbol & (stype1 == STYPE1_STOMP);
      symbol_restart <= is_symbol & (stype1 == STYPE1_RESTART);
      symbol_link_request <= is_symbol & (stype1 == STYPE1_LINK_REQUEST);
      symbol_bad <= is_symbol_bad;
      symbol_in_packet <= in_packet;
      stray_data <= is_stray;
      if (col_valid) begin
        event_header_seen <= header_seen;
        event_ackid <= ackid;
      end
    end
  end

endmodule
