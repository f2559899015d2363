`timescale 1ns / 1ps

module transmit_path_tb #(
  parameter int GHASH_DIGIT = 32
);


  class frame_record;
    int          length;
    bit          protect;
    bit          xpn;
    bit          channel;
    bit          es;
    bit          scb;
    bit [1:0]    an;
    bit [127:0]  key;
    bit [127:0]  hash_key;
    bit [95:0]   salt;
    bit [31:0]   ssci;
    bit [63:0]   packet_number;
    bit [63:0]   timestamp;
    bit [7:0]    data [];
    bit          sync;
    bit          tagged_sync;
    int          index;
  endclass

  // clocks, divider and time of day
  logic        clk_1g = 1'b0;
  logic        clk_250 = 1'b0;
  logic        clk_parser = 1'b0;
  logic        clk_cipher = 1'b0;
  logic        clk_tx = 1'b0;
  logic        clk_tx_slow = 1'b0;
  logic [1:0]  divider_count;
  logic        rst_n = 1'b0;
  logic        rst_slow_n = 1'b0;
  bit          gating;
  bit          trace;
  longint      cycle = 0;
  int          errors = 0;

  logic [63:0] tod_counter = 64'd0;
  logic [63:0] tod_top;
  logic [63:0] tod_q;
  logic [31:0] tod_step;
  bit          tod_jumps;
  logic [63:0] tod_history [longint];

  logic        parser_active;
  logic        cipher_active;
  logic        tx_active;

  always begin
    #0.5;
    clk_1g = 1'b0;
    clk_parser = 1'b0;
    clk_cipher = 1'b0;
    clk_tx = 1'b0;
    if (divider_count == 2'd3) begin
      clk_250 = 1'b0;
      clk_tx_slow = 1'b0;
    end
    #0.5;
    clk_1g = 1'b1;
    clk_parser = !gating || !rst_n || parser_active;
    clk_cipher = !gating || !rst_n || cipher_active;
    clk_tx = !gating || !rst_n || tx_active;
    if (divider_count == 2'd1) begin
      clk_250 = 1'b1;
      clk_tx_slow = !gating || !rst_slow_n || tx_active;
    end
    divider_count <= divider_count + 2'd1;
  end

  always @(posedge clk_1g) begin
    tod_history[cycle] = tod_counter;
    cycle <= cycle + 1;
    if (tod_jumps && $urandom_range(0, 499) == 0) begin
      tod_counter <= {$urandom(), $urandom()};
    end else begin
      tod_counter <= tod_counter + {32'd0, tod_step};
    end
    tod_top <= tod_counter;
    tod_q <= tod_top;
  end

  // configuration
  logic [63:0] sci;
  logic [31:0] depart_offset;
  logic        one_step_enable = 1'b1;

  // frame store model
  frame_record pending [$];
  frame_record expected [$];
  frame_record current;
  logic [127:0] lines [$];
  logic         frame_avail;
  logic [10:0]  frame_length;
  logic         frame_take;
  logic         line_valid = 1'b0;
  logic         line_ready;
  logic [127:0] line_data;
  logic         line_head;
  logic         line_last;
  int           line_number;
  int           line_total;
  int           line_gap;

  assign frame_avail = pending.size() != 0;
  assign frame_length = (pending.size() != 0) ? 11'(pending[0].length) : 11'd0;

  always @(posedge clk_1g) begin
    if (frame_take && rst_n) begin
      if (pending.size() == 0 || line_total != 0) begin
        $display("ERROR frame_take without a frame or during a frame at cycle %0d", cycle);
        errors++;
      end else begin
        current = pending.pop_front();
        build_lines(current);
        line_number = 0;
        line_total = lines.size();
        line_gap = 1 + $urandom_range(0, 4);
      end
    end
    if (line_valid && line_ready) begin
      line_number = line_number + 1;
      line_gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0;
      if (line_number == line_total) begin
        line_total = 0;
      end
    end else if (line_gap != 0) begin
      line_gap = line_gap - 1;
    end
    if (line_total != 0 && line_gap == 0) begin
      line_valid <= 1'b1;
      line_data <= lines[line_number];
      line_head <= line_number < 5;
      line_last <= line_number == line_total - 1;
    end else begin
      line_valid <= 1'b0;
      line_data <= {4{$urandom()}};
      line_head <= 1'b0;
      line_last <= 1'b0;
    end
  end

  task automatic build_lines(frame_record f);
    logic [127:0] line;
    lines.delete();
    lines.push_back(f.key);
    lines.push_back(f.hash_key);
    lines.push_back({f.salt, f.ssci});
    lines.push_back({f.packet_number, f.timestamp});
    lines.push_back({121'd0, f.an, f.scb, f.es, f.channel, f.xpn, f.protect});
    for (int n = 0; n < (f.length + 15) / 16; n++) begin
      line = {4{$urandom()}};
      for (int i = 0; i < 16; i++) begin
        if (16 * n + i < f.length) begin
          line[8*i +: 8] = f.data[16 * n + i];
        end
      end
      lines.push_back(line);
    end
  endtask

  // MAC model
  logic        tx_tvalid;
  logic [63:0] tx_tdata;
  logic [7:0]  tx_tkeep;
  logic        tx_tlast;
  logic        tx_tready = 1'b0;
  int          ready_delay;
  bit [7:0]    received [$];
  longint      beat_cycles [$];
  longint      tx_edge = 0;
  longint      last_beat_edge;
  int          maximum_ready_delay = 3;
  int          reset_edges = 0;
  int          resets_done = 0;

  always @(posedge clk_250) begin
    tx_edge <= tx_edge + 1;
    reset_edges <= rst_slow_n ? 0 : reset_edges + 1;
    if (reset_edges != 0 && tx_tvalid) begin
      $display("ERROR tx_tvalid high in reset at cycle %0d", cycle);
      errors++;
    end
    if (tx_tvalid && !tx_tready && rst_slow_n) begin
      $display("ERROR beat offered while tx_tready is low at cycle %0d", cycle);
      errors++;
    end
    if (tx_tvalid && tx_tready && rst_slow_n) begin
      if (beat_cycles.size() != 0 && tx_edge != last_beat_edge + 1) begin
        $display("ERROR gap inside a frame at cycle %0d", cycle);
        errors++;
      end
      last_beat_edge = tx_edge;
      beat_cycles.push_back(cycle);
      for (int i = 0; i < 8; i++) begin
        if (tx_tkeep[i]) begin
          received.push_back(tx_tdata[8*i +: 8]);
        end
      end
      if (!tx_tlast && tx_tkeep != 8'hFF) begin
        $display("ERROR partial tkeep before tlast at cycle %0d", cycle);
        errors++;
      end
      if (tx_tlast) begin
        check_frame();
        received.delete();
        beat_cycles.delete();
        ready_delay = $urandom_range(0, maximum_ready_delay);
        if (ready_delay != 0) begin
          tx_tready <= 1'b0;
        end
      end
    end else if (ready_delay != 0) begin
      ready_delay = ready_delay - 1;
      if (ready_delay == 0) begin
        tx_tready <= 1'b1;
      end
    end
  end

  // device under test
  transmit_path #(
    .GHASH_DIGIT (GHASH_DIGIT)
  ) u_dut (
    .clk_parser           (clk_parser),
    .clk_cipher           (clk_cipher),
    .clk_tx               (clk_tx),
    .clk_tx_slow          (clk_tx_slow),
    .clk_tx_free          (clk_250),
    .rst_n                (rst_n),
    .rst_slow_n           (rst_slow_n),
    .divider_count        (divider_count),
    .tod_q                (tod_q),
    .sci                  (sci),
    .depart_offset        (depart_offset),
    .one_step_enable      (one_step_enable),
    .frame_avail          (frame_avail),
    .frame_length         (frame_length),
    .frame_take           (frame_take),
    .line_valid           (line_valid),
    .line_ready           (line_ready),
    .line_data            (line_data),
    .line_head            (line_head),
    .line_last            (line_last),
    .count_tx_frame       (count_tx_frame),
    .count_sync_corrected (count_sync_corrected),
    .count_sync_tagged    (count_sync_tagged),
    .tx_tvalid            (tx_tvalid),
    .tx_tdata             (tx_tdata),
    .tx_tkeep             (tx_tkeep),
    .tx_tlast             (tx_tlast),
    .tx_tready            (tx_tready),
    .parser_active        (parser_active),
    .cipher_active        (cipher_active),
    .tx_active            (tx_active)
  );

  logic count_tx_frame;
  logic count_sync_corrected;
  logic count_sync_tagged;
  int   counted_frames = 0;
  int   counted_corrected = 0;
  int   counted_tagged = 0;

  always @(posedge clk_1g) begin
    if (rst_n) begin
      counted_frames <= counted_frames + int'(count_tx_frame);
      counted_corrected <= counted_corrected + int'(count_sync_corrected);
      counted_tagged <= counted_tagged + int'(count_sync_tagged);
    end
  end

  // AES-128 and GHASH reference
  bit [7:0] sbox [256];

  function automatic bit [7:0] gf_multiply(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
    end
    return product;
  endfunction

  task automatic build_sbox();
    for (int x = 0; x < 256; x++) begin
      bit [7:0] inverse = 8'd0;
      bit [7:0] value;
      for (int y = 1; y < 256; y++) begin
        if (x != 0 && gf_multiply(8'(x), 8'(y)) == 8'd1) begin
          inverse = 8'(y);
        end
      end
      value = inverse;
      for (int i = 0; i < 8; i++) begin
        value[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      end
      sbox[x] = value ^ 8'h63;
    end
  endtask

  function automatic bit [127:0] aes_encrypt(bit [127:0] key, bit [127:0] block);
    bit [7:0]  state [16];
    bit [7:0]  round_key [16];
    bit [7:0]  next_state [16];
    bit [7:0]  rcon = 8'h01;
    bit [7:0]  temp [4];
    bit [127:0] result;
    for (int i = 0; i < 16; i++) begin
      round_key[i] = key[127 - 8*i -: 8];
      state[i] = block[127 - 8*i -: 8] ^ round_key[i];
    end
    for (int round = 1; round <= 10; round++) begin
      temp[0] = sbox[round_key[13]] ^ rcon;
      temp[1] = sbox[round_key[14]];
      temp[2] = sbox[round_key[15]];
      temp[3] = sbox[round_key[12]];
      for (int i = 0; i < 16; i++) begin
        round_key[i] = round_key[i] ^ ((i < 4) ? temp[i] : round_key[i - 4]);
      end
      rcon = gf_multiply(rcon, 8'h02);
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          next_state[4*column + row] = sbox[state[4*((column + row) % 4) + row]];
        end
      end
      if (round != 10) begin
        for (int column = 0; column < 4; column++) begin
          bit [7:0] s0 = next_state[4*column];
          bit [7:0] s1 = next_state[4*column + 1];
          bit [7:0] s2 = next_state[4*column + 2];
          bit [7:0] s3 = next_state[4*column + 3];
          next_state[4*column] = gf_multiply(s0, 8'h02) ^ gf_multiply(s1, 8'h03) ^ s2 ^ s3;
          next_state[4*column + 1] = s0 ^ gf_multiply(s1, 8'h02) ^ gf_multiply(s2, 8'h03) ^ s3;
          next_state[4*column + 2] = s0 ^ s1 ^ gf_multiply(s2, 8'h02) ^ gf_multiply(s3, 8'h03);
          next_state[4*column + 3] = gf_multiply(s0, 8'h03) ^ s1 ^ s2 ^ gf_multiply(s3, 8'h02);
        end
      end
      for (int i = 0; i < 16; i++) begin
        state[i] = next_state[i] ^ round_key[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[127 - 8*i -: 8] = state[i];
    end
    return result;
  endfunction

  function automatic bit [127:0] ghash_multiply(bit [127:0] x, bit [127:0] h);
    bit [127:0] z = 128'd0;
    bit [127:0] v = h;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z ^= v;
      end
      v = v[0] ? ((v >> 1) ^ {8'hE1, 120'd0}) : (v >> 1);
    end
    return z;
  endfunction

  // expected frame
  function automatic bit [95:0] frame_iv(frame_record f);
    return f.xpn ? {f.ssci ^ f.salt[95:64], f.packet_number ^ f.salt[63:0]} : {sci, f.packet_number[31:0]};
  endfunction

  function automatic int beat_shift(frame_record f);
    return f.protect ? (f.channel ? 2 : 1) : 0;
  endfunction

  task automatic expected_bytes(frame_record f, bit [7:0] plain [], output bit [7:0] result [$],
                                output bit [7:0] aad [$], output bit [7:0] keystream [$]);
    bit [95:0]  iv;
    bit [127:0] block;
    bit [127:0] y;
    bit [127:0] counter_block;
    bit [127:0] mask;
    int         text_length;
    int         aad_length;
    result.delete();
    aad.delete();
    keystream.delete();
    if (!f.protect) begin
      for (int i = 0; i < f.length; i++) begin
        result.push_back(plain[i]);
      end
      return;
    end
    iv = frame_iv(f);
    for (int i = 0; i < 12; i++) begin
      aad.push_back(plain[i]);
    end
    aad.push_back(8'h88);
    aad.push_back(8'hE5);
    aad.push_back({1'b0, f.es, f.channel, f.scb, 2'b11, f.an});
    aad.push_back((f.length < 60) ? 8'(f.length - 12) : 8'd0);
    for (int i = 0; i < 4; i++) begin
      aad.push_back(f.packet_number[31 - 8*i -: 8]);
    end
    if (f.channel) begin
      for (int i = 0; i < 8; i++) begin
        aad.push_back(sci[63 - 8*i -: 8]);
      end
    end
    aad_length = aad.size();
    text_length = f.length - 12;
    foreach (aad[i]) begin
      result.push_back(aad[i]);
    end
    for (int j = 0; j < (text_length + 15) / 16; j++) begin
      counter_block = {iv, 32'(j + 2)};
      mask = aes_encrypt(f.key, counter_block);
      for (int i = 0; i < 16; i++) begin
        keystream.push_back(mask[127 - 8*i -: 8]);
      end
    end
    for (int i = 0; i < text_length; i++) begin
      result.push_back(plain[12 + i] ^ keystream[i]);
    end
    y = 128'd0;
    for (int j = 0; j < (aad_length + 15) / 16; j++) begin
      block = 128'd0;
      for (int i = 0; i < 16; i++) begin
        if (16 * j + i < aad_length) begin
          block[127 - 8*i -: 8] = aad[16 * j + i];
        end
      end
      y = ghash_multiply(y ^ block, f.hash_key);
    end
    for (int j = 0; j < (text_length + 15) / 16; j++) begin
      block = 128'd0;
      for (int i = 0; i < 16; i++) begin
        if (16 * j + i < text_length) begin
          block[127 - 8*i -: 8] = result[aad_length + 16 * j + i];
        end
      end
      y = ghash_multiply(y ^ block, f.hash_key);
    end
    y = ghash_multiply(y ^ {64'(aad_length * 8), 64'(text_length * 8)}, f.hash_key);
    y ^= aes_encrypt(f.key, {iv, 32'd1});
    for (int i = 0; i < 16; i++) begin
      result.push_back(y[127 - 8*i -: 8]);
    end
  endtask

  // frame check
  int      checked = 0;
  int      corrected = 0;
  int      latency_minimum = 1000;
  int      latency_maximum = -1;
  int      dump_file;

  task automatic check_frame();
    frame_record f;
    bit [7:0]    plain [];
    bit [7:0]    result [$];
    bit [7:0]    aad [$];
    bit [7:0]    keystream [$];
    bit [63:0]   old_correction;
    bit [63:0]   new_correction;
    bit [63:0]   sampled;
    bit [63:0]   expected_time;
    int          k;
    int          correction_offset;
    longint      sample_cycle;
    int          latency;
    if (expected.size() == 0) begin
      $display("ERROR unexpected frame at cycle %0d", cycle);
      errors++;
      return;
    end
    f = expected.pop_front();
    plain = f.data;
    k = 3 + beat_shift(f);
    correction_offset = 22 + 8 * beat_shift(f);
    if (f.sync) begin
      old_correction = {f.data[22], f.data[23], f.data[24], f.data[25], f.data[26], f.data[27], f.data[28], f.data[29]};
      sample_cycle = beat_cycles[k] - 16;
      new_correction = old_correction + tod_history[sample_cycle] + 64'(longint'(16 - 4 * k) * longint'(tod_step))
                     + {32'd0, depart_offset} - f.timestamp;
      for (int i = 0; i < 8; i++) begin
        plain[22 + i] = new_correction[63 - 8*i -: 8];
      end
      expected_bytes(f, plain, result, aad, keystream);
      if (received.size() == result.size()) begin
        for (int i = 0; i < 8; i++) begin
          sampled[63 - 8*i -: 8] = received[correction_offset + i] ^ (f.protect ? keystream[10 + i] : 8'd0);
        end
        expected_time = sampled - old_correction - 64'(longint'(16 - 4 * k) * longint'(tod_step))
                      - {32'd0, depart_offset} + f.timestamp;
        latency = -1;
        for (int back = 0; back < 40; back++) begin
          if (tod_history.exists(beat_cycles[k] - back) && tod_history[beat_cycles[k] - back] == expected_time) begin
            latency = back;
          end
        end
        latency_minimum = (latency < latency_minimum) ? latency : latency_minimum;
        latency_maximum = (latency > latency_maximum) ? latency : latency_maximum;
      end
      corrected++;
    end else begin
      expected_bytes(f, plain, result, aad, keystream);
    end
    if (f.protect && dump_file != 0 && received.size() == result.size()) begin
      $fwrite(dump_file, "%032x %024x ", f.key, frame_iv(f));
      foreach (aad[i]) $fwrite(dump_file, "%02x", aad[i]);
      $fwrite(dump_file, " ");
      for (int i = 12; i < f.length; i++) $fwrite(dump_file, "%02x", plain[i]);
      $fwrite(dump_file, " ");
      for (int i = aad.size(); i < received.size(); i++) $fwrite(dump_file, "%02x", received[i]);
      $fwrite(dump_file, "\n");
    end
    checked++;
    if (received.size() != result.size()) begin
      $display("ERROR frame %0d length %0d: received %0d bytes, expected %0d", f.index, f.length, received.size(), result.size());
      errors++;
      return;
    end
    foreach (result[i]) begin
      if (received[i] != result[i]) begin
        $display("ERROR frame %0d length %0d protect %0d sc %0d xpn %0d sync %0d: byte %0d is %02x, expected %02x",
                 f.index, f.length, f.protect, f.channel, f.xpn, f.sync, i, received[i], result[i]);
        errors++;
        return;
      end
    end
  endtask

  // core reset in mid-traffic
  // Frames in flight are lost. The model forgets them and checks only the frames that follow.
  task automatic core_reset(int length);
    rst_n <= 1'b0;
    rst_slow_n <= 1'b0;
    repeat (length) @(posedge clk_1g);
    pending.delete();
    expected.delete();
    received.delete();
    beat_cycles.delete();
    line_total = 0;
    line_gap = 0;
    rst_n <= 1'b1;
    rst_slow_n <= 1'b1;
    resets_done++;
  endtask

  // frame generation
  int frame_count = 0;

  function automatic frame_record make_frame(int length, bit protect, bit channel, bit xpn, int kind);
    frame_record f = new();
    f.index = frame_count++;
    f.length = length;
    f.protect = protect;
    f.channel = protect && channel;
    f.xpn = protect && xpn;
    f.es = protect && $urandom_range(0, 1);
    f.scb = protect && $urandom_range(0, 1);
    f.an = protect ? 2'($urandom()) : 2'd0;
    f.key = protect ? {4{$urandom()}} : 128'd0;
    f.hash_key = protect ? aes_encrypt(f.key, 128'd0) : 128'd0;
    f.salt = protect ? {3{$urandom()}} : 96'd0;
    f.ssci = protect ? $urandom() : 32'd0;
    f.packet_number = protect ? (xpn ? {$urandom(), $urandom()} : {32'd0, $urandom()}) : 64'd0;
    f.timestamp = {$urandom(), $urandom()};
    f.data = new[length];
    foreach (f.data[i]) begin
      f.data[i] = 8'($urandom());
    end
    f.sync = 1'b0;
    f.tagged_sync = 1'b0;
    if (kind == 1 && length >= 58) begin
      f.data[12] = 8'h88;
      f.data[13] = 8'hF7;
      f.data[14] = {4'($urandom()), 4'h0};
      f.data[20] = f.data[20] & 8'hFD;
      f.sync = one_step_enable;
    end
    if (kind == 2 && length >= 58) begin
      f.data[12] = 8'h88;
      f.data[13] = 8'hF7;
      f.data[14] = {4'($urandom()), 4'h0};
      f.data[20] = f.data[20] | 8'h02;
    end
    if (kind == 3 && length >= 62) begin
      f.data[12] = 8'h81;
      f.data[13] = 8'h00;
      f.data[16] = 8'h88;
      f.data[17] = 8'hF7;
      f.data[18] = {4'($urandom()), 4'h0};
      f.data[24] = f.data[24] & 8'hFD;
      f.tagged_sync = one_step_enable;
    end
    return f;
  endfunction

  task automatic queue_frame(frame_record f);
    pending.push_back(f);
    expected.push_back(f);
  endtask

  // schedule trace
  always @(posedge clk_1g) begin
    if (trace && u_dut.u_tag.ghash_valid && u_dut.u_tag.ghash_ready) begin
      $display("GHASH %0d block %032x", cycle, u_dut.u_tag.ghash_block);
    end
    if (trace && u_dut.u_scheduler.launch) begin
      $display("LAUNCH %0d", cycle);
    end
    if (trace && u_dut.u_scheduler.capture) begin
      $display("CAPTURE %0d", cycle);
    end
    if (trace && u_dut.u_stamp.capture_done) begin
      $display("PATCH %0d", cycle);
    end
    if (trace && u_dut.u_tag.phase == 3'd5 && u_dut.u_tag.ghash_ready && !u_dut.u_tag.ghash_valid && !u_dut.u_tag.icv_valid) begin
      $display("TAG %0d", cycle);
    end
  end

  always @(posedge clk_250) begin
    if (trace && u_dut.load_beat) begin
      $display("BEAT %0d index %0d insert %0d", cycle, u_dut.u_scheduler.beat_index, u_dut.beat_insert);
    end
    if (trace && tx_tvalid && tx_tready) begin
      $display("TAKE %0d", cycle);
    end
  end

  // tag margin before the first ICV beat
  longint tag_cycle;
  int     tag_margin = 1000;
  int     sync_tag_margin = 1000;

  always @(posedge clk_1g) begin
    if (u_dut.u_tag.phase == 3'd5 && u_dut.u_tag.ghash_ready && !u_dut.u_tag.ghash_valid && !u_dut.u_tag.icv_valid) begin
      tag_cycle = cycle;
    end
  end

  always @(posedge clk_250) begin
    if (rst_n && u_dut.load_beat && u_dut.beat_insert == 3'd3) begin
      if (int'(cycle - tag_cycle) < tag_margin) begin
        tag_margin = int'(cycle - tag_cycle);
      end
      if (u_dut.u_scheduler.sync && int'(cycle - tag_cycle) < sync_tag_margin) begin
        sync_tag_margin = int'(cycle - tag_cycle);
      end
    end
  end

  // transmit buffer peak
  int fifo_peak = 0;

  always @(posedge clk_1g) begin
    if (rst_n && int'(u_dut.read_count) > fifo_peak) begin
      fifo_peak = int'(u_dut.read_count);
    end
  end

  // throughput
  longint first_block = -1;
  longint last_block = 0;
  longint block_total = 0;
  bit     measure_blocks = 1'b0;

  always @(posedge clk_1g) begin
    if (measure_blocks && u_dut.aes_start) begin
      if (first_block < 0) begin
        first_block = cycle;
      end
      last_block = cycle;
      block_total++;
    end
  end

  // test sequences
  string test_name;
  int    seed;
  int    phase;
  int    frames;
  int    expected_tagged;
  int    throughput_length;
  bit    length_given;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mix";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("frames=%d", frames)) frames = 200;
    length_given = $value$plusargs("length=%d", throughput_length);
    if (!length_given) throughput_length = 1518;
    gating = $test$plusargs("gating");
    trace = $test$plusargs("trace");
    tod_jumps = $test$plusargs("jumps");
    if ($test$plusargs("dump")) dump_file = $fopen("gcm_frames.txt", "w");
    void'($urandom(seed));
    divider_count = 2'(phase);
    tod_step = 32'h0001_0000 + ($urandom() & 32'h0000_0FFF);
    sci = {$urandom(), $urandom()};
    depart_offset = $urandom();
    build_sbox();
    line_total = 0;
    line_gap = 0;
    ready_delay = 0;
    expected_tagged = 0;

    repeat (8) @(posedge clk_1g);
    rst_n <= 1'b1;
    rst_slow_n <= 1'b1;
    repeat ($urandom_range(4, 20)) @(posedge clk_1g);
    @(posedge clk_250);
    tx_tready <= 1'b1;

    case (test_name)
      "lengths": begin
        for (int length = 14; length <= 1522; length++) begin
          automatic int format = length % 5;
          queue_frame(make_frame(length, format != 4, format == 1 || format == 2, format == 1 || format == 3, 0));
          while (pending.size() >= 2) @(posedge clk_1g);
        end
      end
      "sync": begin
        for (int n = 0; n < frames; n++) begin
          automatic int format = $urandom_range(0, 2);
          automatic int length = ($urandom_range(0, 3) == 0) ? $urandom_range(58, 400) : $urandom_range(58, 96);
          queue_frame(make_frame(length_given ? throughput_length : length, format != 0, format == 2, $urandom_range(0, 1), 1));
          if ($urandom_range(0, 3) == 0) begin
            queue_frame(make_frame($urandom_range(14, 200), $urandom_range(0, 1), $urandom_range(0, 1), $urandom_range(0, 1), 0));
          end
          while (pending.size() >= 3) @(posedge clk_1g);
        end
      end
      "reset": begin
        fork
          begin
            for (int n = 0; n < frames; n++) begin
              queue_frame(make_frame($urandom_range(14, 300), $urandom_range(0, 3) != 0, $urandom_range(0, 1),
                                     $urandom_range(0, 1), $urandom_range(0, 1)));
              while (pending.size() >= 3) @(posedge clk_1g);
            end
          end
          begin
            for (int n = 0; n < 6; n++) begin
              repeat ($urandom_range(300, 3000)) @(posedge clk_1g);
              core_reset(8 + $urandom_range(0, 3));
            end
          end
        join
      end
      "throughput": begin
        if (!$value$plusargs("delay=%d", maximum_ready_delay)) maximum_ready_delay = 0;
        for (int n = 0; n < frames; n++) begin
          queue_frame(make_frame(throughput_length, 1'b1, 1'b1, 1'b0, 0));
          if (n == 2) measure_blocks = 1'b1;
          if (n == frames - 2) measure_blocks = 1'b0;
          while (pending.size() >= 2) @(posedge clk_1g);
        end
      end
      default: begin
        for (int n = 0; n < frames; n++) begin
          automatic int kind = $urandom_range(0, 9);
          automatic int length = ($urandom_range(0, 2) == 0) ? $urandom_range(14, 1522) : $urandom_range(14, 130);
          kind = (kind < 6) ? 0 : kind - 5;
          if (kind == 3) begin
            expected_tagged += int'(length >= 62);
          end
          queue_frame(make_frame(length, $urandom_range(0, 3) != 0, $urandom_range(0, 1), $urandom_range(0, 1),
                                 (kind == 4) ? 1 : kind));
          while (pending.size() >= 3) @(posedge clk_1g);
        end
      end
    endcase

    while (expected.size() != 0) @(posedge clk_1g);
    repeat (100) @(posedge clk_1g);

    if (test_name == "reset") begin
      $display("%0d resets in mid-traffic", resets_done);
    end else if (counted_frames != checked) begin
      $display("ERROR count_tx_frame gave %0d, %0d frames received", counted_frames, checked);
      errors++;
    end
    if (test_name != "reset" && counted_corrected != corrected) begin
      $display("ERROR count_sync_corrected gave %0d, %0d corrected frames", counted_corrected, corrected);
      errors++;
    end
    if (test_name == "mix" && counted_tagged != expected_tagged) begin
      $display("ERROR count_sync_tagged gave %0d, expected %0d", counted_tagged, expected_tagged);
      errors++;
    end
    if (corrected != 0) begin
      $display("FIGURE stamp_cycles %0d to %0d over %0d corrected frames", latency_minimum, latency_maximum, corrected);
      if (latency_minimum != 16 || latency_maximum != 16) begin
        $display("ERROR stamp latency is not 16 cycles for every frame");
        errors++;
      end
    end
    if (block_total > 1) begin
      $display("FIGURE block_gbps %0.2f (%0d blocks over %0d cycles)",
               real'((block_total - 1) * 128) / real'(last_block - first_block), block_total - 1, last_block - first_block);
    end
    $display("transmit buffer peak %0d beats", fifo_peak);
    $display("tag margin %0d cycles, %0d for corrected Sync frames", tag_margin, sync_tag_margin);
    if (dump_file != 0) $fclose(dump_file);
    $display("%s: %0d frames checked, %0d corrected, phase %0d, seed %0d, gating %0d, %0d errors",
             (errors == 0) ? "PASS" : "FAIL", checked, corrected, phase, seed, gating, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout with %0d frames outstanding", expected.size());
    $display("pointers header %0d cipher %0d composer %0d tag %0d head %0d, tag phase %0d, permit %0d, fifo %0d, active %b%b%b",
             u_dut.header_pointer, u_dut.u_cipher.frame_pointer, u_dut.composer_pointer, u_dut.tag_pointer, u_dut.head_pointer,
             u_dut.u_tag.phase, u_dut.u_scheduler.permit, u_dut.read_count, parser_active, cipher_active, tx_active);
    $finish;
  end

endmodule
