module model_vectors_tb;

  import msec_reference_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic byte_queue_t hex_bytes(string text);
    byte_queue_t result;
    int value;
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      value = text.substr(i, i + 1).atohex();
      result.push_back(8'(value));
    end
    return result;
  endfunction

  function automatic string bytes_hex(byte_queue_t data);
    string text = "";
    foreach (data[i])
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic void check_block(string name, block_t actual, block_t expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: got %032x expected %032x", name, actual, expected);
    end
  endfunction

  function automatic void check_bytes(string name, byte_queue_t actual, byte_queue_t expected);
    checks++;
    if (actual != expected) begin
      failures++;
      $display("FAIL %s: got %s expected %s", name, bytes_hex(actual), bytes_hex(expected));
    end
  endfunction

  function automatic void check_true(string name, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $display("FAIL %s", name);
    end
  endfunction

  // FIPS-197 "Advanced Encryption Standard (AES)", Appendix B and Appendix C.1
  task automatic check_aes();
    check_block("FIPS-197 Appendix B",
                aes_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734),
                128'h3925841d02dc09fbdc118597196a0b32);
    check_block("FIPS-197 Appendix C.1",
                aes_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff),
                128'h69c4e0d86a7b0430d8cdb78070b4c55a);
  endtask

  // "The Galois/Counter Mode of Operation (GCM)", Appendix B, test cases 1 to 4
  task automatic check_gcm_case(string name, block_t key, logic [95:0] iv, string plaintext_text, string aad_text,
                                block_t expected_hash_subkey, string ciphertext_text, block_t expected_tag);
    block_t hash_subkey;
    byte_queue_t ciphertext;
    byte_queue_t recovered;
    block_t tag;
    logic tag_valid;

    hash_subkey = aes_encrypt(key, '0);
    check_block({name, " H"}, hash_subkey, expected_hash_subkey);
    gcm_encrypt(key, hash_subkey, iv, hex_bytes(aad_text), hex_bytes(plaintext_text), ciphertext, tag);
    check_bytes({name, " C"}, ciphertext, hex_bytes(ciphertext_text));
    check_block({name, " T"}, tag, expected_tag);

    gcm_decrypt(key, hash_subkey, iv, hex_bytes(aad_text), ciphertext, tag, recovered, tag_valid);
    check_bytes({name, " decrypt"}, recovered, hex_bytes(plaintext_text));
    check_true({name, " tag accepted"}, tag_valid);
    gcm_decrypt(key, hash_subkey, iv, hex_bytes(aad_text), ciphertext, tag ^ 128'h1, recovered, tag_valid);
    check_true({name, " bad tag refused"}, !tag_valid);
  endtask

  task automatic check_gcm();
    string long_plaintext = {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                             "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"};
    string long_ciphertext = {"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                              "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"};

    check_gcm_case("GCM test case 1", '0, '0, "", "", 128'h66e94bd4ef8a2c3b884cfa59ca342b2e, "",
                   128'h58e2fccefa7e3061367f1d57a4e7455a);
    check_gcm_case("GCM test case 2", '0, '0, "00000000000000000000000000000000", "",
                   128'h66e94bd4ef8a2c3b884cfa59ca342b2e, "0388dace60b6a392f328c2b971b2fe78",
                   128'hab6e47d42cec13bdf53a67b21257bddf);
    check_gcm_case("GCM test case 3", 128'hfeffe9928665731c6d6a8f9467308308, 96'hcafebabefacedbaddecaf888,
                   long_plaintext, "", 128'hb83b533708bf535d0aa6e52980d53b78, long_ciphertext,
                   128'h4d5c2af327cd64a62cf35abd2ba6fab4);
    check_gcm_case("GCM test case 4", 128'hfeffe9928665731c6d6a8f9467308308, 96'hcafebabefacedbaddecaf888,
                   long_plaintext.substr(0, 119), "feedfacedeadbeeffeedfacedeadbeefabaddad2",
                   128'hb83b533708bf535d0aa6e52980d53b78, long_ciphertext.substr(0, 119),
                   128'h5bc94fbc3221a5db94fae95ae7121a47);
  endtask

  function automatic byte_queue_t test_frame(int length, int seed);
    byte_queue_t frame;
    for (int i = 0; i < length; i++)
      frame.push_back(8'((i * 37 + seed * 11 + (i >> 3)) & 8'hff));
    return frame;
  endfunction

  function automatic association_t test_association(logic xpn, logic sc);
    association_t association;
    association.key = 128'hfeffe9928665731c6d6a8f9467308308;
    association.hash_subkey = aes_encrypt(association.key, '0);
    association.salt = 96'h0123456789abcdef02468ace;
    association.ssci = 32'h51525354;
    association.xpn = xpn;
    association.sc = sc;
    association.es = 1'b0;
    association.scb = 1'b1;
    association.an = 2'd2;
    return association;
  endfunction

  // SecTAG and IV construction, checked against GCM itself with the IV written out by hand
  task automatic check_sectag_and_iv();
    byte_queue_t frame = test_frame(40, 1);
    byte_queue_t expected;
    byte_queue_t protected_frame;
    byte_queue_t aad;
    byte_queue_t tag_bytes;
    byte_queue_t ciphertext;
    block_t tag;
    association_t association;
    logic [63:0] sci = 64'h0011223344556677;

    association = test_association(1'b0, 1'b1);
    check_bytes("SecTAG with SCI, short frame", sectag(association, 40, 64'h0000_0000_8000_0001, sci),
                hex_bytes("88e53e1c800000010011223344556677"));
    association.sc = 1'b0;
    association.es = 1'b1;
    association.an = 2'd1;
    check_bytes("SecTAG without SCI, long frame", sectag(association, 60, 64'h0000_0000_0000_0102, sci),
                hex_bytes("88e55d0000000102"));
    check_true("IV of GCM-AES-128", gcm_iv(sci, 64'hAAAA_BBBB_1234_5678) == 96'h0011223344556677_12345678);
    check_true("IV of GCM-AES-XPN-128",
               xpn_iv(32'h51525354, 96'h0123456789abcdef02468ace, 64'h000000A5_FFFFFFF0) ==
               96'h5071163389abcd4afdb9753e);

    association = test_association(1'b1, 1'b0);
    protected_frame = protect_frame(frame, association, sci, 64'h000000A5_FFFFFFF0);
    tag_bytes = sectag(association, 40, 64'h000000A5_FFFFFFF0, sci);
    aad = frame[0:11];
    foreach (tag_bytes[i])
      aad.push_back(tag_bytes[i]);
    gcm_encrypt(association.key, association.hash_subkey, 96'h5071163389abcd4afdb9753e, aad, frame[12:$], ciphertext,
                tag);
    expected = aad;
    foreach (ciphertext[i])
      expected.push_back(ciphertext[i]);
    for (int i = 0; i < 16; i++)
      expected.push_back(tag[127 - 8 * i -: 8]);
    check_bytes("XPN frame against GCM with the equivalent IV", protected_frame, expected);
    check_true("XPN SecTAG carries PN[31:0]", protected_frame[16:19] == hex_bytes("fffffff0"));
  endtask

  task automatic check_round_trips();
    byte_queue_t frame;
    byte_queue_t protected_frame;
    byte_queue_t recovered;
    association_t association;
    logic [63:0] sci = 64'h8000_0000_0000_0001;
    logic [63:0] pn;
    int flipped;
    int bad = 0;

    for (int suite = 0; suite < 2; suite++) begin
      for (int sc = 0; sc < 2; sc++) begin
        association = test_association(suite[0], sc[0]);
        for (int length = MIN_FRAME_LENGTH; length <= 100; length++) begin
          frame = test_frame(length, length + suite);
          pn = {32'(suite), 32'(length)};
          protected_frame = protect_frame(frame, association, sci, pn);
          if (protected_frame.size() != length + sectag_length(sc[0]) + 16)
            bad++;
          if (!unprotect_frame(protected_frame, association, sci, pn, recovered) || recovered != frame)
            bad++;
          flipped = protected_frame.size() - 20;
          protected_frame[flipped] ^= 8'h01;
          if (unprotect_frame(protected_frame, association, sci, pn, recovered))
            bad++;
        end
      end
    end
    check_true("protect and unprotect, lengths 14 to 100", bad == 0);
  endtask

  task automatic check_one_step();
    byte_queue_t frame = test_frame(64, 3);
    byte_queue_t result;
    association_t association = test_association(1'b0, 1'b1);
    logic [63:0] old_field = 64'h0000_0000_0123_4000;
    logic [63:0] sample = 64'h0000_1234_5678_9ABC;
    logic [63:0] ingress = 64'h0000_1234_5000_0000;
    logic [31:0] step = 32'h0001_0000;
    logic [31:0] offset = 32'h0004_8000;

    frame[12] = 8'h88;
    frame[13] = 8'hF7;
    frame[14] = 8'h10;
    frame[20] = 8'h00;
    frame = with_correction_field(frame, old_field);
    check_true("Sync detected", is_one_step_sync(frame));
    check_true("beats 3, 4, 5", correction_beat(0, 0) == 3 && correction_beat(1, 0) == 4 && correction_beat(1, 1) == 5);
    check_true("correction at beat 3", corrected_field(old_field, sample, step, offset, ingress, 3) == 64'h7a45abc);
    check_true("correction at beat 4", corrected_field(old_field, sample, step, offset, ingress, 4) == 64'h7a05abc);
    check_true("correction at beat 5", corrected_field(old_field, sample, step, offset, ingress, 5) == 64'h79c5abc);
    check_true("sample recovered", sample_from_field(64'h79c5abc, old_field, step, offset, ingress, 5) == sample);
    check_true("correction wraps",
               corrected_field(64'hFFFF_FFFF_FFFF_FFFF, 64'h2, step, 0, 0, 3) == 64'h0000_0000_0004_0001);

    result = egress_frame(frame, 0, association, 0, 0, 1, sample, step, offset, ingress);
    check_true("unprotected Sync patched", correction_field(result) == 64'h7a45abc &&
               result[0:21] == frame[0:21] && result[30:$] == frame[30:$]);
    result = egress_frame(frame, 0, association, 0, 0, 0, sample, step, offset, ingress);
    check_bytes("one-step disabled", result, frame);

    frame[20] = 8'h02;
    check_true("two-step Sync not corrected", !is_one_step_sync(frame));
    frame[20] = 8'h00;
    frame[14] = 8'h18;
    check_true("Follow_Up not corrected", !is_one_step_sync(frame));
    frame[14] = 8'h10;
    check_true("57 bytes not corrected", !is_one_step_sync(frame[0:56]));

    frame[12] = 8'h81;
    frame[13] = 8'h00;
    frame[16] = 8'h88;
    frame[17] = 8'hF7;
    frame[18] = 8'h00;
    frame[24] = 8'h00;
    check_true("VLAN-tagged Sync recognised", is_tagged_one_step_sync(frame) && !is_one_step_sync(frame));
    check_bytes("VLAN-tagged Sync unchanged",
                egress_frame(frame, 0, association, 0, 0, 1, sample, step, offset, ingress),
                frame);
  endtask

  initial begin
    check_aes();
    check_gcm();
    check_sectag_and_iv();
    check_round_trips();
    check_one_step();
    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("MODEL VECTORS PASS");
    else
      $display("MODEL VECTORS FAIL");
    $finish;
  end

endmodule
