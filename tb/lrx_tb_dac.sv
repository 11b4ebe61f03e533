// DAC scoreboard: every sample at the converter pins against the packets the chip accepted
`timescale 1ns/1ps

module lrx_tb_dac (
  input logic        dac_clk_out,
  input logic [15:0] dac_d,
  input logic        dac_frame
);
  import lrx_tb_pkg::*;

  // Settings from the test
  bit enabled = 0;
  bit script_mode = 0;
  bit gap_allowed = 0;
  bit cut_allowed = 0;
  expected_sample_t expected[$];

  // Packet being played
  bit in_packet = 0;
  int seq = 0;
  int index = 0;
  int count = 0;
  logic [15:0] last_value = 16'h0000;
  int next_seq = -1;
  bit lost = 0;

  // Sample format at the pins, 1 for offset binary (bit 15 inverted). While a written change is pending,
  // each sample is taken in the old format if it fits there and in the new one otherwise, and the first
  // sample in the new format ends the change, so a return to the old format is a mismatch.
  bit format = 0;
  bit format_pending = 0;
  int unsigned format_changes = 0;
  int unsigned format_changes_in_packet = 0;
  logic [15:0] sample;

  // Results
  int unsigned samples = 0;
  int unsigned packets = 0;
  int unsigned holds = 0;
  int unsigned skipped_packets = 0;
  int unsigned cut_packets = 0;
  int last_seq = -1;
  realtime first_sample_time[int];

  // Throughput window
  realtime window_start = 0;
  realtime window_end = 0;
  int unsigned window_samples = 0;
  int unsigned window_holds = 0;

  function automatic bit in_window();
    return $realtime >= window_start && $realtime < window_end;
  endfunction

  function automatic void count_sample();
    samples++;
    if (in_window())
      window_samples++;
  endfunction

  function automatic void start_packet(logic [15:0] value);
    int new_seq;
    if (in_packet && index < count) begin
      if (cut_allowed)
        cut_packets++;
      else
        fail($sformatf("packet %0d cut after %0d of %0d samples", seq, index, count));
    end
    new_seq = int'(value ^ 16'h5A5A);
    if (!count_by_seq.exists(new_seq)) begin
      fail($sformatf("frame with sample %04h starts no packet that was sent", value));
      in_packet = 0;
      return;
    end
    if (next_seq >= 0 && new_seq != next_seq) begin
      if (gap_allowed && new_seq > next_seq)
        skipped_packets += new_seq - next_seq;
      else
        fail($sformatf("packet %0d played, expected packet %0d", new_seq, next_seq));
    end
    seq = new_seq;
    count = count_by_seq[seq];
    index = 1;
    in_packet = 1;
    next_seq = seq + 1;
    last_seq = seq;
    packets++;
    first_sample_time[seq] = $realtime;
    count_sample();
  endfunction

  // Sample format
  function automatic logic [15:0] format_mask();
    return {format, 15'h0000};
  endfunction

  function automatic void expect_format(bit offset);
    if (enabled) begin
      format_pending = offset != format;
    end else begin
      format = offset;
      format_pending = 0;
    end
  endfunction

  function automatic bit fits(logic [15:0] value, logic frame);
    if (script_mode)
      return (expected.size() > 0 && expected[0].sample == value && expected[0].first == frame) ||
             (!frame && value == last_value);
    if (frame)
      return count_by_seq.exists(int'(value ^ 16'h5A5A));
    return value == last_value || (in_packet && index < count && value == sample_value(seq, index));
  endfunction

  function automatic logic [15:0] decode(logic [15:0] pins, logic frame);
    if (format_pending && !fits(pins ^ format_mask(), frame) && fits(pins ^ format_mask() ^ 16'h8000, frame)) begin
      if (in_packet && index < count && !frame)
        format_changes_in_packet++;
      format = !format;
      format_pending = 0;
      format_changes++;
    end
    return pins ^ format_mask();
  endfunction

  // Script mode: the model's sample list
  function automatic void script_sample(logic [15:0] value, logic frame);
    expected_sample_t head;
    if (!frame && value == last_value && !(in_packet && expected.size() > 0 && !expected[0].first
                                           && expected[0].sample == value)) begin
      if (in_packet) begin
        holds++;
        if (in_window())
          window_holds++;
      end
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("sample %04h (frame %b) played, none expected", value, frame));
      return;
    end
    head = expected.pop_front();
    if (head.first != frame || head.sample != value)
      fail($sformatf("sample %04h frame %b, model expects %04h frame %b", value, frame, head.sample, head.first));
    in_packet = !head.last;
    if (head.first)
      packets++;
    count_sample();
  endfunction

  // After a mismatch the samples up to the next frame are not judged again
  function automatic void link_sample(logic [15:0] value, logic frame);
    if (frame) begin
      lost = 0;
      start_packet(value);
    end else if (in_packet && index < count) begin
      if (value == sample_value(seq, index)) begin
        index++;
        count_sample();
      end else if (value == last_value) begin
        holds++;
        if (in_window())
          window_holds++;
      end else if (cut_allowed) begin
        cut_packets++;
        in_packet = 0;
      end else begin
        fail($sformatf("packet %0d sample %0d is %04h, expected %04h", seq, index, value,
                       sample_value(seq, index)));
        in_packet = 0;
        lost = 1;
      end
    end else if (value != last_value && !cut_allowed && !lost) begin
      fail($sformatf("sample %04h without a frame outside a packet", value));
      lost = 1;
    end
  endfunction

  always @(posedge dac_clk_out) begin
    if (enabled && !$isunknown({dac_d, dac_frame})) begin
      sample = decode(dac_d, dac_frame);
      if (script_mode)
        script_sample(sample, dac_frame);
      else
        link_sample(sample, dac_frame);
    end else if (enabled) begin
      fail($sformatf("DAC pins unknown: %h %b", dac_d, dac_frame));
    end
    last_value = dac_d ^ format_mask();
  end

  function automatic bit packet_done();
    return !in_packet || index >= count;
  endfunction

endmodule
