package msec_reference_pkg;

  typedef logic [7:0] byte_queue_t[$];
  typedef logic [127:0] block_t;
  typedef logic [7:0] sbox_table_t [256];

  typedef struct packed {
    logic [127:0] key;
    logic [127:0] hash_subkey;
    logic [95:0] salt;
    logic [31:0] ssci;
    logic xpn;
    logic sc;
    logic es;
    logic scb;
    logic [1:0] an;
  } association_t;

  localparam logic [63:0] GCM_LAST_PN = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] XPN_LAST_PN = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int MIN_FRAME_LENGTH = 14;
  localparam int MAX_FRAME_LENGTH = 1522;
  localparam int MIN_SYNC_LENGTH = 58;
  localparam int STAMP_LATENCY = 16;

  // aes

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= term;
      term = xtime(term);
    end
    return product;
  endfunction

  function automatic sbox_table_t build_sbox();
    sbox_table_t table_values;
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] result;
    for (int value = 0; value < 256; value++) begin
      inverse = 8'h00;
      if (value != 0) begin
        power = 8'(value);
        inverse = 8'h01;
        // x^254 is the multiplicative inverse in GF(2^8)
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (bit_index != 0)
            inverse = gf8_multiply(inverse, power);
          power = gf8_multiply(power, power);
        end
      end
      for (int i = 0; i < 8; i++)
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^
                    inverse[(i + 7) % 8];
      table_values[value] = result ^ 8'h63;
    end
    return table_values;
  endfunction

  localparam sbox_table_t SBOX = build_sbox();

  function automatic logic [7:0] sbox(logic [7:0] value);
    return SBOX[value];
  endfunction


  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  function automatic block_t aes_encrypt(block_t key, block_t plaintext);
    // verilator no_inline_task
    logic [31:0] words [44];
    logic [7:0] rcon = 8'h01;
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [31:0] temp;
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    for (int i = 0; i < 4; i++)
      words[i] = key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      words[i] = words[i - 4] ^ temp;
    end

    for (int i = 0; i < 16; i++)
      state[i] = plaintext[127 - 8 * i -: 8] ^ words[i / 4][31 - 8 * (i % 4) -: 8];

    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++)
        state[i] = sbox(state[i]);

      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++)
          shifted[row + 4 * column] = state[row + 4 * ((column + row) % 4)];

      for (int column = 0; column < 4; column++) begin
        a0 = shifted[4 * column];
        a1 = shifted[4 * column + 1];
        a2 = shifted[4 * column + 2];
        a3 = shifted[4 * column + 3];
        if (round != 10) begin
          state[4 * column] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          state[4 * column + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end else begin
          state[4 * column] = a0;
          state[4 * column + 1] = a1;
          state[4 * column + 2] = a2;
          state[4 * column + 3] = a3;
        end
      end

      for (int i = 0; i < 16; i++)
        state[i] ^= words[4 * round + i / 4][31 - 8 * (i % 4) -: 8];
    end

    for (int i = 0; i < 16; i++)
      aes_encrypt[127 - 8 * i -: 8] = state[i];
  endfunction

  // ghash and gcm

  function automatic block_t gf_multiply(block_t x, block_t y);
    // verilator no_inline_task
    block_t product = '0;
    block_t term = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i])
        product ^= term;
      if (term[0])
        term = (term >> 1) ^ {8'he1, 120'h0};
      else
        term = term >> 1;
    end
    return product;
  endfunction

  function automatic block_t block_at(byte_queue_t data, int offset);
    // verilator no_inline_task
    block_t block = '0;
    for (int i = 0; i < 16; i++)
      if (offset + i < data.size())
        block[127 - 8 * i -: 8] = data[offset + i];
    return block;
  endfunction

  function automatic block_t ghash(block_t hash_subkey, byte_queue_t aad, byte_queue_t ciphertext);
    // verilator no_inline_task
    block_t digest = '0;
    for (int offset = 0; offset < aad.size(); offset += 16)
      digest = gf_multiply(digest ^ block_at(aad, offset), hash_subkey);
    for (int offset = 0; offset < ciphertext.size(); offset += 16)
      digest = gf_multiply(digest ^ block_at(ciphertext, offset), hash_subkey);
    digest = gf_multiply(digest ^ {64'(aad.size()) * 64'd8, 64'(ciphertext.size()) * 64'd8}, hash_subkey);
    return digest;
  endfunction

  function automatic byte_queue_t gcm_counter_mode(block_t key, logic [95:0] iv, byte_queue_t data);
    // verilator no_inline_task
    byte_queue_t result;
    logic [31:0] counter = 32'd1;
    block_t keystream;
    for (int offset = 0; offset < data.size(); offset += 16) begin
      counter = counter + 32'd1;
      keystream = aes_encrypt(key, {iv, counter});
      for (int i = 0; i < 16 && offset + i < data.size(); i++)
        result.push_back(data[offset + i] ^ keystream[127 - 8 * i -: 8]);
    end
    return result;
  endfunction

  function automatic block_t gcm_tag(block_t key, block_t hash_subkey, logic [95:0] iv, byte_queue_t aad,
                                    byte_queue_t ciphertext);
    // verilator no_inline_task
    return ghash(hash_subkey, aad, ciphertext) ^ aes_encrypt(key, {iv, 32'd1});
  endfunction

  function automatic void gcm_encrypt(input block_t key, input block_t hash_subkey, input logic [95:0] iv,
                                      input byte_queue_t aad, input byte_queue_t plaintext,
                                      output byte_queue_t ciphertext, output block_t tag);
    // verilator no_inline_task
    ciphertext = gcm_counter_mode(key, iv, plaintext);
    tag = gcm_tag(key, hash_subkey, iv, aad, ciphertext);
  endfunction

  function automatic void gcm_decrypt(input block_t key, input block_t hash_subkey, input logic [95:0] iv,
                                      input byte_queue_t aad, input byte_queue_t ciphertext, input block_t tag,
                                      output byte_queue_t plaintext, output logic tag_valid);
    // verilator no_inline_task
    plaintext = gcm_counter_mode(key, iv, ciphertext);
    tag_valid = gcm_tag(key, hash_subkey, iv, aad, ciphertext) == tag;
  endfunction

  function automatic logic [95:0] gcm_iv(logic [63:0] sci, logic [63:0] pn);
    return {sci, pn[31:0]};
  endfunction

  function automatic logic [95:0] xpn_iv(logic [31:0] ssci, logic [95:0] salt, logic [63:0] pn);
    return {ssci ^ salt[95:64], pn ^ salt[63:0]};
  endfunction

  function automatic logic [95:0] association_iv(association_t association, logic [63:0] sci, logic [63:0] pn);
    return association.xpn ? xpn_iv(association.ssci, association.salt, pn) : gcm_iv(sci, pn);
  endfunction

  function automatic logic [63:0] last_pn(logic xpn);
    return xpn ? XPN_LAST_PN : GCM_LAST_PN;
  endfunction

  // sectag

  function automatic int sectag_length(logic sc);
    return sc ? 16 : 8;
  endfunction

  function automatic byte_queue_t sectag(association_t association, int frame_length, logic [63:0] pn,
                                         logic [63:0] sci);
    // verilator no_inline_task
    byte_queue_t tag;
    tag.push_back(8'h88);
    tag.push_back(8'hE5);
    tag.push_back({1'b0, association.es, association.sc, association.scb, 1'b1, 1'b1, association.an});
    tag.push_back((frame_length - 12) < 48 ? 8'(frame_length - 12) : 8'h00);
    for (int i = 3; i >= 0; i--)
      tag.push_back(pn[8 * i +: 8]);
    if (association.sc)
      for (int i = 7; i >= 0; i--)
        tag.push_back(sci[8 * i +: 8]);
    return tag;
  endfunction

  function automatic byte_queue_t protect_frame(byte_queue_t frame, association_t association, logic [63:0] sci,
                                                logic [63:0] pn);
    // verilator no_inline_task
    byte_queue_t header;
    byte_queue_t plaintext;
    byte_queue_t ciphertext;
    byte_queue_t tag_bytes;
    byte_queue_t result;
    block_t icv;

    header = frame[0:11];
    tag_bytes = sectag(association, frame.size(), pn, sci);
    foreach (tag_bytes[i])
      header.push_back(tag_bytes[i]);
    plaintext = frame[12:$];

    gcm_encrypt(association.key, association.hash_subkey, association_iv(association, sci, pn), header, plaintext,
                ciphertext, icv);

    result = header;
    foreach (ciphertext[i])
      result.push_back(ciphertext[i]);
    for (int i = 0; i < 16; i++)
      result.push_back(icv[127 - 8 * i -: 8]);
    return result;
  endfunction

  // The full packet number comes from the caller, because an XPN frame carries only its lower half.
  function automatic logic unprotect_frame(input byte_queue_t protected_frame, input association_t association,
                                           input logic [63:0] sci, input logic [63:0] pn, output byte_queue_t frame);
    // verilator no_inline_task
    byte_queue_t aad;
    byte_queue_t ciphertext;
    byte_queue_t plaintext;
    block_t icv = '0;
    int header_length;
    int data_end;
    logic tag_valid;

    frame = {};
    if (protected_frame.size() < 12 + 8 + 16)
      return 0;
    if (protected_frame[12] != 8'h88 || protected_frame[13] != 8'hE5)
      return 0;
    header_length = 12 + sectag_length(protected_frame[14][5]);
    data_end = protected_frame.size() - 16;
    if (data_end < header_length)
      return 0;

    aad = protected_frame[0:header_length - 1];
    if (header_length < data_end)
      ciphertext = protected_frame[header_length:data_end - 1];
    for (int i = 0; i < 16; i++)
      icv[127 - 8 * i -: 8] = protected_frame[data_end + i];

    gcm_decrypt(association.key, association.hash_subkey, association_iv(association, sci, pn), aad, ciphertext, icv,
                plaintext, tag_valid);

    frame = protected_frame[0:11];
    foreach (plaintext[i])
      frame.push_back(plaintext[i]);
    return tag_valid;
  endfunction

  // one-step correction

  function automatic logic is_one_step_sync(byte_queue_t frame);
    // verilator no_inline_task
    if (frame.size() < MIN_SYNC_LENGTH)
      return 0;
    return frame[12] == 8'h88 && frame[13] == 8'hF7 && frame[14][3:0] == 4'h0 && frame[20][1] == 1'b0;
  endfunction

  function automatic logic is_tagged_one_step_sync(byte_queue_t frame);
    // verilator no_inline_task
    if (frame.size() < MIN_SYNC_LENGTH + 4)
      return 0;
    return frame[12] == 8'h81 && frame[13] == 8'h00 && frame[16] == 8'h88 && frame[17] == 8'hF7 &&
           frame[18][3:0] == 4'h0 && frame[24][1] == 1'b0;
  endfunction

  function automatic int correction_beat(logic protect, logic sc);
    int offset = protect ? sectag_length(sc) : 0;
    return (29 + offset) / 8;
  endfunction

  function automatic logic [63:0] correction_field(byte_queue_t frame);
    // verilator no_inline_task
    logic [63:0] value = '0;
    for (int i = 0; i < 8; i++)
      value = {value[55:0], frame[22 + i]};
    return value;
  endfunction

  function automatic byte_queue_t with_correction_field(byte_queue_t frame, logic [63:0] value);
    // verilator no_inline_task
    byte_queue_t result = frame;
    for (int i = 0; i < 8; i++)
      result[22 + i] = value[63 - 8 * i -: 8];
    return result;
  endfunction

  // residence term for the beat that holds the correctionField; it is negative beyond beat 4
  function automatic logic [63:0] beat_term(int beat, logic [31:0] step);
    logic signed [63:0] factor = 64'(STAMP_LATENCY - 4 * beat);
    return factor * $signed({32'h0, step});
  endfunction

  function automatic logic [63:0] corrected_field(logic [63:0] old_field, logic [63:0] sample, logic [31:0] step,
                                                   logic [31:0] depart_offset, logic [63:0] ingress_timestamp,
                                                   int beat);
    return old_field + sample + beat_term(beat, step) + {32'h0, depart_offset} - ingress_timestamp;
  endfunction

  function automatic logic [63:0] sample_from_field(logic [63:0] new_field, logic [63:0] old_field, logic [31:0] step,
                                                     logic [31:0] depart_offset, logic [63:0] ingress_timestamp,
                                                     int beat);
    return new_field - old_field - beat_term(beat, step) - {32'h0, depart_offset} + ingress_timestamp;
  endfunction

  // whole frame

  function automatic byte_queue_t egress_frame(byte_queue_t frame, logic protect, association_t association,
                                               logic [63:0] sci, logic [63:0] pn, logic one_step_enable,
                                               logic [63:0] sample, logic [31:0] step, logic [31:0] depart_offset,
                                               logic [63:0] ingress_timestamp);
    // verilator no_inline_task
    byte_queue_t plain = frame;
    if (one_step_enable && is_one_step_sync(frame))
      plain = with_correction_field(frame,
                                    corrected_field(correction_field(frame), sample, step, depart_offset,
                                                    ingress_timestamp, correction_beat(protect, association.sc)));
    if (!protect)
      return plain;
    return protect_frame(plain, association, sci, pn);
  endfunction

endpackage
