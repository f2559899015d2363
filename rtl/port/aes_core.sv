module aes_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] key,
  input  logic [127:0] block_in,
  output logic         ready,
  output logic         done,
  output logic [127:0] block_out
);

  logic         busy;
  logic [3:0]   state_idle;
  logic [3:0]   key_idle;
  logic         final_round;
  logic [3:0]   round;
  logic [7:0]   rcon;
  logic [127:0] state;
  logic [127:0] round_key;

  logic [127:0] state_in;
  logic [127:0] key_in;
  logic [7:0]   rcon_in;
  logic [127:0] next_key;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] next_state;
  logic [127:0] last_state;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  assign ready = !busy;

  // round input select
  // The select follows copies of the idle flag, not start. This holds because start is only given while ready, and an
  // idle core loads its round registers on start alone. Each copy drives one column, and keep stops their merging.
  for (genvar column = 0; column < 4; column++) begin : g_input_select
    assign state_in[32*column +: 32] = state_idle[column] ? (block_in[32*column +: 32] ^ key[32*column +: 32]) : state[32*column +: 32];
    assign key_in[32*column +: 32] = key_idle[column] ? key[32*column +: 32] : round_key[32*column +: 32];
  end

  assign rcon_in = key_idle[3] ? 8'h01 : rcon;

  // key expansion
  logic [31:0] rotated_word;
  logic [31:0] substituted_word;
  logic [31:0] key_word;
  logic [31:0] prefix_01;
  logic [31:0] prefix_012;
  logic [31:0] prefix_0123;

  assign rotated_word = {key_in[23:0], key_in[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    aes_sbox u_sbox (
      .data_in  (rotated_word[8*i +: 8]),
      .data_out (substituted_word[8*i +: 8])
    );
  end

  assign key_word = substituted_word ^ {rcon_in, 24'h000000};

  // the word prefixes bypass the s-box so that only one xor follows it
  assign prefix_01 = key_in[127:96] ^ key_in[95:64];
  assign prefix_012 = prefix_01 ^ key_in[63:32];
  assign prefix_0123 = prefix_012 ^ key_in[31:0];

  assign next_key[127:96] = key_in[127:96] ^ key_word;
  assign next_key[95:64] = prefix_01 ^ key_word;
  assign next_key[63:32] = prefix_012 ^ key_word;
  assign next_key[31:0] = prefix_0123 ^ key_word;

  // sub bytes
  for (genvar i = 0; i < 16; i++) begin : g_state_sbox
    aes_sbox u_sbox (
      .data_in  (state_in[127 - 8*i -: 8]),
      .data_out (substituted[127 - 8*i -: 8])
    );
  end

  // shift rows
  for (genvar column = 0; column < 4; column++) begin : g_shift
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[127 - 8*(4*column + row) -: 8] = substituted[127 - 8*(4*((column + row) % 4) + row) -: 8];
    end
  end

  // mix columns
  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] s2;
    logic [7:0] s3;

    assign s0 = shifted[127 - 32*column -: 8];
    assign s1 = shifted[119 - 32*column -: 8];
    assign s2 = shifted[111 - 32*column -: 8];
    assign s3 = shifted[103 - 32*column -: 8];

    assign mixed[127 - 32*column -: 8] = xtime(s0 ^ s1) ^ s1 ^ s2 ^ s3;
    assign mixed[119 - 32*column -: 8] = xtime(s1 ^ s2) ^ s2 ^ s3 ^ s0;
    assign mixed[111 - 32*column -: 8] = xtime(s2 ^ s3) ^ s3 ^ s0 ^ s1;
    assign mixed[103 - 32*column -: 8] = xtime(s3 ^ s0) ^ s0 ^ s1 ^ s2;
  end

  // add round key
  assign next_state = mixed ^ next_key;
  assign last_state = shifted ^ next_key;

  // round control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && final_round;
      if (start) begin
        busy <= 1'b1;
      end else if (final_round) begin
        busy <= 1'b0;
      end
    end
  end

  // idle copies
  for (genvar column = 0; column < 4; column++) begin : g_idle
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_idle[column] <= 1'b1;
      end else if (start) begin
        state_idle[column] <= 1'b0;
      end else if (final_round) begin
        state_idle[column] <= 1'b1;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_idle[column] <= 1'b1;
      end else if (start) begin
        key_idle[column] <= 1'b0;
      end else if (final_round) begin
        key_idle[column] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      round <= 4'd2;
      final_round <= 1'b0;
    end else if (busy) begin
      round <= round + 4'd1;
      final_round <= (round == 4'd9);
    end
  end

  // round datapath
  always_ff @(posedge clk) begin
    if (start || busy) begin
      state <= next_state;
      round_key <= next_key;
      rcon <= xtime(rcon_in);
    end
  end

  always_ff @(posedge clk) begin
    if (busy && final_round) begin
      block_out <= last_state;
    end
  end

endmodule
