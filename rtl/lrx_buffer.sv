// Buffer manager: eight single-port banks form one 2048-word ring (bank =
// address[2:0]) with committed, read and 12-bit wrap-bit pointers. Packet words
// are written from the committed pointer only when the packet fits the free
// space and the link is in the normal state; an accept moves the committed
// pointer to the packet's end. Each bank has an input register and a read
// register beside its pins; a write wins a bank conflict and the read waits.
module lrx_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        play_rst_n,

  input  logic        length_valid,
  input  logic [7:1]  length_count,
  output logic        fit,

  input  logic [6:0]  packet_words,
  input  logic        commit,

  input  logic        write_valid,
  input  logic [6:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        write_allowed,

  input  logic        read_request,
  input  logic [10:0] read_address,
  input  logic [6:0]  read_request_tag,
  output logic        read_grant,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic [6:0]  read_tag,

  output logic        packet_available,
  output logic        ring_empty,
  output logic [10:0] read_base,
  input  logic        free_packet,
  input  logic [6:0]  free_words,

  output logic [11:0] buffer_words,
  output logic        ev_play_drop,
  output logic [5:0]  play_drops
);

  // Ring pointers
  logic [11:0] committed;
  logic [11:0] commit_target;
  logic [11:0] read_pointer;
  logic [11:0] free_space;
  logic        fit_packet;
  logic        play_reset_active;
  logic        play_reset_seen;
  logic [9:0]  packet_count;
  logic [9:0]  drops_pending;
  logic [6:0]  needed_words;

  lrx_sync u_play_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(~play_rst_n),
    .q(play_reset_active)
  );

  assign needed_words = {1'b0, length_count[6:1]} + 7'd4;
  assign fit = fit_packet & ~play_reset_active;
  assign packet_available = (committed != read_pointer) & ~play_reset_active;
  assign ring_empty = (committed == read_pointer);
  assign read_base = read_pointer[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      commit_target <= '0;
      read_pointer <= '0;
      free_space <= 12'd2048;
      buffer_words <= '0;
      fit_packet <= 1'b0;
    end else begin
      commit_target <= committed + {5'b00000, packet_words};
      if (commit) begin
        committed <= commit_target;
      end
      if (play_reset_active) begin
        read_pointer <= committed;
      end else if (free_packet) begin
        read_pointer <= read_pointer + {5'b00000, free_words};
      end
      free_space <= {~read_pointer[11], read_pointer[10:0]} - committed;
      buffer_words <= committed - read_pointer;
      // A play_reset seen after column 1 spoils the fit, since it has suppressed some of the writes
      if (length_valid) begin
        fit_packet <= ~length_count[7] & ({5'b00000, needed_words} <= free_space) & ~play_reset_active;
      end else if (play_reset_active) begin
        fit_packet <= 1'b0;
      end
    end
  end

  // Packet count and play_reset drops
  logic [9:0] drops_now;

  assign drops_now = (drops_pending > 10'd63) ? 10'd63 : drops_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count <= '0;
      drops_pending <= '0;
      play_reset_seen <= 1'b0;
      ev_play_drop <= 1'b0;
      play_drops <= '0;
    end else begin
      play_reset_seen <= play_reset_active;
      if (play_reset_active && !play_reset_seen) begin
        drops_pending <= packet_count;
        packet_count <= '0;
      end else begin
        drops_pending <= drops_pending - drops_now;
        if (commit && !free_packet) begin
          packet_count <= packet_count + 10'd1;
        end else if (free_packet && !commit) begin
          packet_count <= packet_count - 10'd1;
        end
      end
      ev_play_drop <= (drops_now != '0);
      play_drops <= drops_now[5:0];
    end
  end

  // Write address stage
  logic        stage_valid;
  logic [2:0]  stage_bank;
  logic [7:0]  stage_row;
  logic [31:0] stage_data;
  logic [10:0] write_address;
  logic        stage_write;

  assign write_address = committed[10:0] + {4'b0000, write_index};
  assign stage_write = stage_valid & write_allowed & fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_bank <= '0;
      stage_row <= '0;
      stage_data <= '0;
    end else begin
      stage_valid <= write_valid;
      if (write_valid) begin
        stage_bank <= write_address[2:0];
        stage_row <= write_address[10:3];
        stage_data <= write_data;
      end
    end
  end

  // Bank arbitration, the write wins
  logic [7:0] write_hit;
  logic [7:0] read_hit;

  for (genvar b = 0; b < 8; b++) begin : g_hit
    assign write_hit[b] = stage_write & (stage_bank == b[2:0]);
    assign read_hit[b] = read_request & (read_address[2:0] == b[2:0]) & ~write_hit[b];
  end

  assign read_grant = read_request & ~(stage_write & (stage_bank == read_address[2:0]));

  // Bank input registers beside the pins
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [7:0]  bank_address [8];
  logic [31:0] bank_wdata [8];
  logic [7:0]  bank_reading;
  logic [31:0] bank_rdata [8];
  logic [31:0] bank_read_register [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_reading <= '0;
      for (int b = 0; b < 8; b++) begin
        bank_address[b] <= '0;
        bank_wdata[b] <= '0;
      end
    end else begin
      bank_enable <= write_hit | read_hit;
      bank_write <= write_hit;
      bank_reading <= bank_enable & ~bank_write;
      for (int b = 0; b < 8; b++) begin
        if (write_hit[b]) begin
          bank_address[b] <= stage_row;
          bank_wdata[b] <= stage_data;
        end else if (read_hit[b]) begin
          bank_address[b] <= read_address[10:3];
        end
      end
    end
  end

  // Bank read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++) begin
        bank_read_register[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_reading[b]) begin
          bank_read_register[b] <= bank_rdata[b];
        end
      end
    end
  end

  // Banks
  lrx_sram_bank u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  lrx_sram_bank u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  lrx_sram_bank u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .addr(bank_address[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  lrx_sram_bank u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .addr(bank_address[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  lrx_sram_bank u_bank4 (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .addr(bank_address[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  lrx_sram_bank u_bank5 (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .addr(bank_address[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  lrx_sram_bank u_bank6 (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .addr(bank_address[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  lrx_sram_bank u_bank7 (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .addr(bank_address[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // Read tags follow the bank pipeline: input register, SRAM edge, read register
  logic       tag_valid [3];
  logic [7:0] tag_bank [3];
  logic [6:0] tag_word [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        tag_valid[s] <= 1'b0;
        tag_bank[s] <= '0;
        tag_word[s] <= '0;
      end
    end else begin
      tag_valid[0] <= read_grant;
      tag_bank[0] <= read_hit;
      tag_word[0] <= read_request_tag;
      for (int s = 1; s < 3; s++) begin
        tag_valid[s] <= tag_valid[s - 1];
        tag_bank[s] <= tag_bank[s - 1];
        tag_word[s] <= tag_word[s - 1];
      end
    end
  end

  // Read mux; the playout registers its output (the read mux register)
  always_comb begin
    read_data = '0;
    for (int b = 0; b < 8; b++) begin
      read_data = read_data | (bank_read_register[b] & {32{tag_bank[2][b]}});
    end
  end

  assign read_valid = tag_valid[2];
  assign read_tag = tag_word[2];

endmodule
